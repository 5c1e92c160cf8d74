# Citrine-SRP GDS stream-out

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "")
PDK_ROOT = os.environ.get("PDK_ROOT", "")
PLATFORM_DIR = os.path.join(FLOW_HOME, "platforms", "sky130hd")
CELL_LIBRARY = os.path.join(PDK_ROOT, "sky130A", "libs.ref", "sky130_fd_sc_hd")
SRAM_LIBRARY = os.path.join(PDK_ROOT, "sky130A", "libs.ref", "sky130_sram_macros")
SRAM_MASTERS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
BUILD_DIR = os.environ.get("BUILD_DIR", "build/citrine_srp")
VIA_PREFIX = "VIA_"

# Fill shapes have no entry in the platform's layer map, so the reader would give them made-up layer
# numbers. Map them to the kit's fill layers instead.
FILL_LAYERS = {"li1": (56, 28), "met1": (36, 28), "met2": (41, 28), "met3": (34, 28), "met4": (51, 28),
               "met5": (59, 28)}

started = time.time()


class StreamError(Exception):
    pass


def step(message):
    print(f"gds: [{time.time() - started:6.1f} s] {message}", flush=True)


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts")
    parser.add_argument("--def", dest="def_file", default=f"{BUILD_DIR}/final/citrine_srp.def")
    parser.add_argument("--out", default=f"{BUILD_DIR}/final/citrine_srp.gds")
    parser.add_argument("--top", default="citrine_srp")
    parser.add_argument("--tech-lef", default=os.path.join(PLATFORM_DIR, "lef", "sky130_fd_sc_hd.tlef"))
    parser.add_argument("--lef", nargs="+",
                        default=[os.path.join(PLATFORM_DIR, "lef", "sky130_fd_sc_hd_merged.lef")]
                        + [f"{BUILD_DIR}/views/{master}.lef" for master in SRAM_MASTERS])
    parser.add_argument("--gds", nargs="+", default=[os.path.join(CELL_LIBRARY, "gds", "sky130_fd_sc_hd.gds")]
                        + [os.path.join(SRAM_LIBRARY, "gds", f"{master}.gds") for master in SRAM_MASTERS])
    parser.add_argument("--layer-tech", default=os.path.join(PLATFORM_DIR, "sky130hd.lyt"),
                        help="KLayout technology file whose LEF/DEF layer map is used")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", help="self-test folder, by default gds_self_test beside --out")
    return parser.parse_args(argv)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.M | re.S)
    return match.group(1) if match else ""


# Via references in DEF routing: a via name follows a point, with an optional mask, orientation and array
VIA_REFERENCE = re.compile(
    r"\)\s*(?:MASK\s+\d+\s+)?(?!NEW\b|RECT\b|VIRTUAL\b|MASK\b)([^\s()+;]+)"
    r"(?:\s+(?:N|S|E|W|FN|FS|FE|FW)\b)?(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
ROUTE_STATEMENT = re.compile(
    r"(?:\+\s*(?:ROUTED|FIXED|COVER)|\bNEW)\s+[^\s()+;]+([^;]*?)"
    r"(?=\bNEW\b|;|\+\s*(?:ROUTED|FIXED|COVER|SHIELD|USE|SOURCE|WEIGHT|PROPERTY)\b)", re.S)
ROUTE_POINT = re.compile(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)")
ROUTE_RECT = re.compile(r"RECT\s*\([^)]*\)")


def count_wires(routing):
    # Each pair of successive points is one wire and each RECT one patch, as the reader streams them
    wires = 0
    for match in ROUTE_STATEMENT.finditer(routing):
        body = match.group(1)
        rects = len(ROUTE_RECT.findall(body))
        points = len(ROUTE_POINT.findall(ROUTE_RECT.sub("", body)))
        wires += rects + max(points - 1, 0)
    return wires


def scan_def(path):
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    components = def_section(text, "COMPONENTS")
    placed = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", components, re.M | re.S)
    unplaced = [name for name, master, rest in placed if not re.search(r"\+\s*(PLACED|FIXED|COVER)\b", rest)]
    pins = re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+", def_section(text, "PINS"), re.M)
    routing = def_section(text, "NETS") + def_section(text, "SPECIALNETS")
    vias = 0
    for match in VIA_REFERENCE.finditer(routing):
        columns, rows = match.group(2), match.group(3)
        vias += int(columns) * int(rows) if columns else 1
    return {
        "design": design.group(1) if design else None,
        "masters": {master for name, master, rest in placed},
        "components": len(placed),
        "unplaced": unplaced,
        "pins": [pin.replace("\\", "") for pin in pins],
        "vias": vias,
        "wires": count_wires(routing),
    }


def reader_options(layer_tech, lef_files, cell_layouts):
    technology = db.Technology()
    technology.load(layer_tech)
    load_options = technology.load_layout_options
    technology_config = load_options.lefdef_config
    map_text = technology_config.layer_map.to_string()
    if map_text.count(":") < 20:
        raise StreamError(f"{layer_tech} holds no LEF/DEF layer map")
    fill_text = "".join(f"\n{layer}.FILL : {number}/{datatype}"
                        for layer, (number, datatype) in FILL_LAYERS.items())
    layer_map = db.LayerMap.from_string(map_text + fill_text)

    config = db.LEFDEFReaderConfiguration()
    config.layer_map = layer_map
    config.create_other_layers = True
    config.dbu = 0.001

    # Give the LEF files as absolute paths and read no other. A relative LEF path counts from the DEF's
    # folder, and a LEF that is not found loses its vias with only a warning.
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.lef_files = lef_files

    # Take every macro from the kit's layouts and none from LEF geometry
    config.macro_resolution_mode = 2
    config.macro_layouts = cell_layouts

    # Name the produced layers after the platform's map
    config.produce_routing = True
    config.routing_suffix = ".drawing"
    config.routing_datatype = 20
    config.produce_special_routing = True
    config.special_routing_suffix = ".drawing"
    config.special_routing_datatype = 20
    config.produce_via_geometry = True
    config.via_geometry_suffix = ".drawing"
    config.via_geometry_datatype = 44
    config.via_cellname_prefix = VIA_PREFIX
    config.produce_pins = True
    config.pins_suffix = ".pin"
    config.pins_datatype = 16
    config.produce_fills = True
    config.fills_suffix = ".FILL"
    config.fills_datatype = 28
    config.produce_cell_outlines = True
    config.cell_outline_layer = "prBoundary.boundary"

    # Put the port labels on the pin layers, where Magic takes a label as a port
    config.produce_labels = True
    config.labels_suffix = ".pin"
    config.labels_datatype = 16

    # Leave out shapes that are no mask data. The platform maps mcon.blockage onto the contact layer itself.
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_net_names = False
    config.produce_inst_names = False

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    targets = re.findall(r":\s*(\d+)/(\d+)", layer_map.to_string())
    mapped = {(int(number), int(datatype)) for number, datatype in targets}
    return options, mapped


def merge_identical_copies(layout):
    # The memories share leaf cells by name, and the reader renames the second copy with a "$" suffix.
    # Point the instances back at the first copy where the two are the same, and rename the others.
    merged = 0
    renamed = set()
    for name in [cell.name for cell in layout.each_cell() if "$" in cell.name]:
        copy = layout.cell(name)
        original = layout.cell(name.split("$")[0])
        if copy is None:
            continue
        flags = db.LayoutDiff.Silent | db.LayoutDiff.SmartCellMapping
        if original is not None and db.LayoutDiff().compare(original, copy, flags):
            for parent_index in list(copy.each_parent_cell()):
                parent = layout.cell(parent_index)
                for instance in list(parent.each_inst()):
                    if instance.cell_index == copy.cell_index():
                        instance.cell_index = original.cell_index()
            if copy.parent_cells():
                raise StreamError(f"cell {name} is still referenced after merging it into {original.name}")
            layout.prune_cell(copy.cell_index(), -1)
            merged += 1
        else:
            base = name.replace("$", "_copy")
            copy.name = base if layout.cell(base) is None else layout.unique_cell_name(base)
            renamed.add(name.split("$")[0])
    return merged, renamed


def compare_with_kit(layout, cell_layouts, gds_files, sources, masters, renamed):
    # Hold every cell below each master to its kit original: instance count and shapes per layer
    checked = set()
    differences = []
    for kit, path in zip(cell_layouts, gds_files):
        kit_layers = [(index, kit.get_info(index)) for index in kit.layer_indexes()]
        for master in sorted(name for name in masters if sources.get(name) == path):
            root = kit.cell(master)
            for index in [root.cell_index()] + list(root.called_cells()):
                original = kit.cell(index)
                if original.name in checked or original.name in renamed:
                    continue
                checked.add(original.name)
                copy = layout.cell(original.name)
                if copy is None:
                    differences.append(f"{original.name} missing")
                    continue
                if copy.child_instances() != original.child_instances():
                    differences.append(f"{original.name} has {copy.child_instances()} instances, "
                                       f"the kit {original.child_instances()}")
                for layer_index, info in kit_layers:
                    streamed = layout.find_layer(info.layer, info.datatype)
                    count = copy.shapes(streamed).size() if streamed is not None else 0
                    if count != original.shapes(layer_index).size():
                        differences.append(f"{original.name} has {count} shapes on {info.layer}/{info.datatype}, "
                                           f"the kit {original.shapes(layer_index).size()}")
    return len(checked), differences


def stream(arguments):
    def_file = os.path.abspath(arguments.def_file)
    out_file = os.path.abspath(arguments.out)
    lef_files = [os.path.abspath(path) for path in [arguments.tech_lef] + arguments.lef]
    gds_files = [os.path.abspath(path) for path in arguments.gds]
    layer_tech = os.path.abspath(arguments.layer_tech)

    # Check the inputs exist
    missing = [path for path in [def_file, layer_tech] + lef_files + gds_files if not os.path.isfile(path)]
    if missing:
        raise StreamError("missing input file: " + ", ".join(missing))
    step(f"DEF {def_file}")
    step(f"layer map from {layer_tech}")
    for path in lef_files:
        step(f"LEF {path}")

    # Scan the DEF for masters, pins and vias
    expected = scan_def(def_file)
    step(f"DEF design {expected['design']}: {expected['components']} components of "
         f"{len(expected['masters'])} masters, {len(expected['pins'])} pins, {expected['wires']} wires, "
         f"{expected['vias']} vias")
    if expected["design"] != arguments.top:
        raise StreamError(f"DEF design is {expected['design']}, expected {arguments.top}")
    if expected["unplaced"]:
        raise StreamError(f"{len(expected['unplaced'])} components are not placed, first {expected['unplaced'][0]}")

    # Every master needs its LEF macro too. The reader only warns about one that is missing and then
    # places the cell by a dummy size, which shifts a mirrored macro.
    lef_macros = set()
    for path in lef_files:
        lef_macros.update(re.findall(r"^\s*MACRO\s+(\S+)", read_text(path), re.M))
    no_macro = sorted(expected["masters"] - lef_macros)
    if no_macro:
        raise StreamError(f"{len(no_macro)} DEF masters have no LEF macro: " + " ".join(no_macro))

    # Load the cell layouts
    cell_layouts = []
    sources = {}
    for path in gds_files:
        layout = db.Layout()
        layout.read(path)
        if abs(layout.dbu - 0.001) > 1e-9:
            raise StreamError(f"{path} has a database unit of {layout.dbu} um, expected 0.001")
        cell_layouts.append(layout)
        for cell in layout.each_cell():
            sources.setdefault(cell.name, path)
        step(f"GDS {path}: {layout.cells()} cells")
    no_layout = sorted(master for master in expected["masters"] if master not in sources)
    if no_layout:
        raise StreamError(f"{len(no_layout)} DEF masters have no GDS layout: " + " ".join(no_layout))

    # Read the DEF with the macros taken from the kit's layouts
    options, mapped_layers = reader_options(layer_tech, lef_files, cell_layouts)
    layout = db.Layout()
    layout.read(def_file, options)
    tops = layout.top_cells()
    step(f"read DEF: {layout.cells()} cells, top {' '.join(cell.name for cell in tops)}")
    if [cell.name for cell in tops] != [arguments.top]:
        found = " ".join(cell.name for cell in tops)
        raise StreamError(f"expected exactly one top cell {arguments.top}, found {found}")
    top = tops[0]

    # Move DEF fill into the top cell itself, since the reader puts it in a cell of its own
    fill_cell = layout.cell(f"{arguments.top}_DEF_FILL")
    fill_shapes = 0
    if fill_cell is not None:
        fill_shapes = sum(fill_cell.shapes(index).size() for index in layout.layer_indexes())
        for instance in list(top.each_inst()):
            if instance.cell_index == fill_cell.cell_index():
                instance.flatten(-1)
        layout.prune_cell(fill_cell.cell_index(), -1)
    step(f"fill: {fill_shapes} shapes moved into {arguments.top}")

    # Every master must hold its kit layout
    masters = {}
    vias = 0
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(VIA_PREFIX):
            vias += instance.size()
        else:
            masters[name] = masters.get(name, 0) + instance.size()
    ghosts = sorted(cell.name for cell in layout.each_cell()
                    if cell.is_ghost_cell() or (cell.is_empty() and cell.name in masters))
    if ghosts:
        raise StreamError(f"{len(ghosts)} cells have no GDS layout: " + " ".join(ghosts))
    unknown = sorted(set(masters) - set(sources))
    if unknown:
        raise StreamError(f"{len(unknown)} placed cells are not in the kit's GDS: " + " ".join(unknown))
    step(f"masters: {len(masters)} from GDS, {sum(masters.values())} instances")
    if sum(masters.values()) != expected["components"]:
        raise StreamError(f"{sum(masters.values())} instances streamed, the DEF places {expected['components']}")

    # Check the vias against the DEF's routing
    step(f"vias: {vias} streamed, {expected['vias']} in the DEF")
    if expected["vias"] == 0 and expected["wires"]:
        raise StreamError("the DEF is routed but names no via")
    if vias != expected["vias"]:
        raise StreamError(f"{vias} vias streamed, the DEF has {expected['vias']}; a via definition was not read")

    # Check every layer came out on a kit layer
    kit_layers = set(mapped_layers)
    for cell_layout in cell_layouts:
        for index in cell_layout.layer_indexes():
            info = cell_layout.get_info(index)
            kit_layers.add((info.layer, info.datatype))
    stray = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in kit_layers:
            if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
                stray.append(str(info))
    if stray:
        raise StreamError("shapes on layers outside the sky130 map: " + " ".join(stray))

    # Check the wires against the DEF's routing
    named_layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    wires = sum(top.shapes(index).size() for name, index in named_layers.items() if name.endswith(".drawing"))
    step(f"wires: {wires} streamed, {expected['wires']} in the DEF")
    if wires != expected["wires"]:
        raise StreamError(f"{wires} wires streamed, the DEF has {expected['wires']}")

    # Draw the port shapes on their metal as well, because a sky130 pin shape must lie over drawing
    ports = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if 67 <= info.layer <= 72 and info.datatype == 16:
            drawing = top.shapes(layout.layer(info.layer, 20))
            for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
                drawing.insert(shape)
                ports += 1
    step(f"ports: {ports} pin shapes drawn on their metal")

    # Check every port has its label on a pin layer
    labels = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == 16:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels.add(shape.text_string.replace("\\", ""))
    unlabelled = sorted(set(expected["pins"]) - labels)
    step(f"labels: {len(labels)} on pin layers for {len(expected['pins'])} pins")
    if unlabelled:
        raise StreamError(f"{len(unlabelled)} pins have no label: " + " ".join(unlabelled[:20]))

    # Share the memories' common leaf cells
    merged, renamed = merge_identical_copies(layout)
    step(f"leaf cells: {merged} duplicate copies merged, {len(renamed)} renamed")

    # Refuse an empty result, where the die outline alone does not count
    bbox = top.dbbox()
    outline = named_layers.get("prBoundary.boundary")
    shapes = sum(top.shapes(index).size() for index in layout.layer_indexes() if index != outline)
    if top.child_instances() == 0 and shapes == 0:
        raise StreamError(f"top cell {arguments.top} is empty: no cells, vias or wires")

    # Write the stream and read it back
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    save_options.write_context_info = False
    os.makedirs(os.path.dirname(out_file), exist_ok=True)
    partial_file = out_file + ".partial"
    layout.write(partial_file, save_options)
    check = db.Layout()
    check.read(partial_file)
    read_back = [cell.name for cell in check.top_cells()]
    if read_back != [arguments.top] or check.top_cell().child_instances() != top.child_instances():
        raise StreamError(f"{partial_file} does not read back as written")
    compared, differences = compare_with_kit(check, cell_layouts, gds_files, sources, masters, renamed)
    step(f"kit cells: {compared} compared with the kit's GDS, {len(differences)} differ")
    if differences:
        raise StreamError("streamed cells differ from the kit: " + "; ".join(differences[:10]))
    os.replace(partial_file, out_file)
    step(f"wrote {out_file} ({os.path.getsize(out_file) / 1e6:.1f} MB)")

    # Summarize
    print(f"gds: summary top {arguments.top}, {len(masters)} cells merged from GDS, "
          f"{sum(masters.values())} instances, {vias} vias, {len(labels)} pin labels, "
          f"{check.cells()} cells in the file")
    print(f"gds: summary bbox ({bbox.left:.3f}, {bbox.bottom:.3f}) ({bbox.right:.3f}, {bbox.top:.3f}) um")


# Self-test inputs: one inverter, two ports, two routed nets and a fill square
TEST_HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN citrine_srp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
"""
TEST_PINS = """PINS 2 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -240 ) ( 70 240 )
        + PLACED ( 2990 19760 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -240 ) ( 70 240 )
        + PLACED ( 8050 19760 ) N ;
END PINS
"""
TEST_FILLS = """FILLS 1 ;
    - LAYER met3 RECT ( 12000 2000 ) ( 14000 4000 ) ;
END FILLS
"""
TEST_NETS = """NETS 2 ;
    - in ( PIN in ) ( inverter A ) + USE SIGNAL
      + ROUTED met2 ( 2990 12070 ) ( * 19760 )
      NEW met1 ( 2990 12070 ) ( 5290 * )
      NEW met1 ( 2990 12070 ) {via}
      NEW li1 ( 5290 12070 ) L1M1_PR_MR ;
    - out ( PIN out ) ( inverter Y ) + USE SIGNAL
      + ROUTED met2 ( 8050 12070 ) ( * 19760 )
      NEW met1 ( 6210 12070 ) ( 8050 * )
      NEW met1 ( 8050 12070 ) M1M2_PR
      NEW li1 ( 6210 12070 ) L1M1_PR_MR ;
END NETS
"""


def test_def(components, pins=True, via="M1M2_PR"):
    lines = [TEST_HEADER, f"COMPONENTS {len(components)} ;\n"]
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;\n")
    lines.append("END COMPONENTS\n")
    if pins:
        lines.append(TEST_PINS)
        lines.append(TEST_FILLS)
        lines.append(TEST_NETS.format(via=via))
    lines.append("END DESIGN\n")
    return "".join(lines)


def self_test(arguments):
    work = arguments.work or os.path.join(os.path.dirname(os.path.abspath(arguments.out)), "gds_self_test")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    inverter = ("inverter", "sky130_fd_sc_hd__inv_1", 4600, 10880)
    cases = [
        ("good", test_def([inverter]), None),
        ("master without layout", test_def([inverter, ("diode", "sky130_ef_sc_hd__fakediode_2", 9200, 10880)]),
         "no GDS layout"),
        ("missing input", None, "missing input file"),
        ("empty result", test_def([], pins=False), "is empty"),
        ("lost via", test_def([inverter], via="M1M2_PR_UNDEFINED"), "vias streamed"),
    ]

    # Run each case in its own process and compare the outcome
    failures = 0
    for name, text, expected_error in cases:
        label = name.replace(" ", "_")
        def_file = os.path.join(work, f"{label}.def")
        if text is not None:
            with open(def_file, "w") as handle:
                handle.write(text)
        command = [sys.executable, os.path.abspath(__file__), "--def", def_file, "--out",
                   os.path.join(work, f"{label}.gds"), "--top", "citrine_srp", "--tech-lef", arguments.tech_lef,
                   "--lef", *arguments.lef, "--gds", *arguments.gds, "--layer-tech", arguments.layer_tech]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(work, f"{label}.log"), "w") as handle:
            handle.write(output)
        if expected_error is None:
            passed = result.returncode == 0 and os.path.isfile(os.path.join(work, f"{label}.gds"))
        else:
            passed = result.returncode != 0 and expected_error in output
        last = output.strip().splitlines()[-1] if output.strip() else "(no output)"
        print(f"gds: self-test {name}: {'as expected' if passed else 'WRONG'} (exit {result.returncode}: {last})")
        failures += 0 if passed else 1

    # Check the good case's stream holds the inverter, the met1-met2 vias, both labels and the fill
    if os.path.isfile(os.path.join(work, "good.gds")):
        layout = db.Layout()
        layout.read(os.path.join(work, "good.gds"))
        top = layout.cell("citrine_srp")
        children = sorted(layout.cell(index).name for index in top.each_child_cell())
        texts = {shape.text_string for index in layout.layer_indexes()
                 if layout.get_info(index).datatype == 16 for shape in top.shapes(index).each(db.Shapes.STexts)}
        content = "inverter" if "sky130_fd_sc_hd__inv_1" in children else "no inverter"
        cut = layout.find_layer(68, 44)
        cuts = sum(1 for _ in top.begin_shapes_rec(cut)) if cut is not None else 0
        fill = layout.find_layer(*FILL_LAYERS["met3"])
        fills = top.shapes(fill).size() if fill is not None else 0
        passed = content == "inverter" and cuts == 2 and texts == {"in", "out"} and fills == 1
        print(f"gds: self-test good stream: {content}, {cuts} via cuts, labels {sorted(texts)}, "
              f"{fills} met3 fill: {'as expected' if passed else 'WRONG'}")
        failures += 0 if passed else 1

    if failures:
        print(f"gds: self-test FAIL, {failures} cases wrong")
        return 1
    print("gds: self-test pass")
    return 0


def main(argv):
    arguments = parse_arguments(argv)
    if arguments.self_test:
        return self_test(arguments)
    try:
        stream(arguments)
    except (StreamError, RuntimeError) as error:
        print(f"gds: ERROR {error}", file=sys.stderr)
        for path in (arguments.out, arguments.out + ".partial"):
            if os.path.exists(path):
                os.remove(path)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
