"""Citrine-SRP abstract and pin order."""

import argparse
import csv
import re
import sys
from pathlib import Path

import odb

SUPPLY_LAYERS = ("met4", "met5")
OBSTRUCTED_LAYERS = ("li1", "met1", "met2", "met3", "met4")
EDGES = ("west", "north", "east", "south")


def log(text):
    print(f"handoff_layout: {text}", flush=True)


def port_key(name):
    # Sort bus bits by number, not as text
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def edge_of(box, die):
    # The die edge that a pin shape touches
    touching = [edge for edge, hit in (("west", box[0] == die[0]), ("south", box[1] == die[1]),
                                       ("east", box[2] == die[2]), ("north", box[3] == die[3])) if hit]
    return touching


def merge_straps(boxes, vertical):
    # Join pieces of one strap that touch or overlap along its length
    groups = {}
    for box in boxes:
        key = (box[0], box[2]) if vertical else (box[1], box[3])
        groups.setdefault(key, []).append(box)
    merged = []
    for key, pieces in groups.items():
        start = 1 if vertical else 0
        pieces.sort(key=lambda box: box[start])
        current = list(pieces[0])
        for box in pieces[1:]:
            if box[start] <= current[start + 2]:
                current[start + 2] = max(current[start + 2], box[start + 2])
            else:
                merged.append(tuple(current))
                current = list(box)
        merged.append(tuple(current))
    return merged


def supply_straps(net, die):
    # Straps of one supply net on met4 and met5 that reach the die edge
    found = {layer: [] for layer in SUPPLY_LAYERS}
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            if layer in found:
                found[layer].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    straps = []
    for layer, boxes in found.items():
        vertical = layer == "met4"
        for box in merge_straps(boxes, vertical):
            reaches = (box[1] == die[1] or box[3] == die[3]) if vertical else (box[0] == die[0] or box[2] == die[2])
            if reaches:
                straps.append((layer, box))
    return straps


def subtract(area, holes):
    # Cover an area less a set of rectangles with rectangles, slab by slab in y
    x0, y0, x1, y1 = area
    cuts = sorted({y0, y1} | {y for hole in holes for y in (hole[1], hole[3]) if y0 < y < y1})
    slabs = []
    for low, high in zip(cuts, cuts[1:]):
        spans = sorted((hole[0], hole[2]) for hole in holes if hole[1] < high and hole[3] > low)
        free = []
        cursor = x0
        for start, end in spans:
            if start > cursor:
                free.append((cursor, start))
            cursor = max(cursor, end)
        if cursor < x1:
            free.append((cursor, x1))
        slabs.append((low, high, free))

    # Join slabs above one another that have the same spans
    rectangles = []
    open_spans = {}
    for low, high, free in slabs:
        still_open = {}
        for span in free:
            if span in open_spans and open_spans[span][3] == low:
                box = open_spans.pop(span)
                still_open[span] = (box[0], box[1], box[2], high)
            else:
                still_open[span] = (span[0], low, span[1], high)
        rectangles += list(open_spans.values())
        open_spans = still_open
    rectangles += list(open_spans.values())
    return sorted(rectangles, key=lambda box: (box[1], box[0]))


def antenna_areas(net):
    # Gate and diffusion area that the block puts on a port's net
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        if model is not None:
            gate += sum(area for area, _ in model.getGateArea())
        diffusion += sum(area for area, _ in mterm.getDiffArea())
    return gate, diffusion


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="final database")
    parser.add_argument("--lef", required=True, help="abstract to write")
    parser.add_argument("--pins", required=True, help="pin order table to write")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    tech = database.getTech()
    unit = block.getDbUnitsPerMicron()
    die_box = block.getDieArea()
    die = (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax())
    if die[:2] != (0, 0):
        log(f"error: the die starts at {die[0] / unit}, {die[1] / unit} um, not at the origin")
        return 1

    def um(value):
        text = f"{value / unit:.3f}".rstrip("0").rstrip(".")
        return text if text not in ("", "-0") else "0"

    log(f"{args.database}: die {um(die[2])} x {um(die[3])} um")

    # Collect signal pins as placed
    signals = []
    for bterm in sorted(block.getBTerms(), key=lambda bterm: port_key(bterm.getName())):
        net = bterm.getNet()
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                  for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(shapes) != 1:
            log(f"error: {bterm.getName()} has {len(shapes)} pin shapes, one expected")
            return 1
        edges = edge_of(shapes[0][1], die)
        if len(edges) != 1:
            log(f"error: {bterm.getName()} touches {len(edges)} die edges")
            return 1
        signals.append((bterm.getName(), bterm.getIoType(), net, shapes[0][0], shapes[0][1], edges[0]))
    log(f"{len(signals)} signal pins")

    # Collect the supply straps that reach the edges
    supplies = []
    for name in ("vccd1", "vssd1"):
        net = block.findNet(name)
        if net is None or net.getSigType() not in ("POWER", "GROUND"):
            log(f"error: no supply net {name}")
            return 1
        straps = supply_straps(net, die)
        counts = {layer: sum(1 for strap in straps if strap[0] == layer) for layer in SUPPLY_LAYERS}
        if not all(counts.values()):
            log(f"error: {name} has straps at the edges on {counts}")
            return 1
        log(f"{name}: {counts['met4']} met4 and {counts['met5']} met5 straps at the edges")
        supplies.append((name, net.getSigType(), straps))

    # Write the abstract
    lines = [
        "# Citrine-SRP abstract",
        "# Generated by flow/handoff_layout.py from the final database: signal pins as placed, the supply straps",
        "# that reach the block edges as supply pins, and every layer up to met4 obstructed outside the pins.",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        f"  DATABASE MICRONS {unit} ;",
        "END UNITS",
        "",
        f"MACRO {block.getName()}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {block.getName()} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {um(die[2])} BY {um(die[3])} ;",
    ]
    rect = lambda box: f"        RECT {um(box[0])} {um(box[1])} {um(box[2])} {um(box[3])} ;"
    for name, direction, net, layer, box, edge in signals:
        gate, diffusion = antenna_areas(net)
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;"]
        if gate > 0:
            lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
        if diffusion > 0:
            lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
        lines += ["    PORT", f"      LAYER {layer} ;", rect(box), "    END", f"  END {name}"]
    for name, kind, straps in supplies:
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {kind} ;", "    PORT"]
        for layer in SUPPLY_LAYERS:
            lines.append(f"      LAYER {layer} ;")
            lines += [rect(box) for strap_layer, box in sorted(straps) if strap_layer == layer]
        lines += ["    END", f"  END {name}"]

    # Obstruct each layer up to met4 outside its pins, a spacing clear of them
    lines.append("  OBS")
    for layer_name in OBSTRUCTED_LAYERS:
        layer = tech.findLayer(layer_name)
        spacing = layer.getSpacing()
        holes = [box for _, _, _, pin_layer, box, _ in signals if pin_layer == layer_name]
        holes += [box for _, _, straps in supplies for strap_layer, box in straps if strap_layer == layer_name]
        holes = [(max(die[0], box[0] - spacing), max(die[1], box[1] - spacing),
                  min(die[2], box[2] + spacing), min(die[3], box[3] + spacing)) for box in holes]
        shapes = subtract(die, holes)
        log(f"{layer_name}: {len(holes)} pins kept clear, {len(shapes)} obstruction rectangles")
        lines.append(f"    LAYER {layer_name} ;")
        lines += [rect(box) for box in shapes]
    lines += ["  END", f"END {block.getName()}", "", "END LIBRARY", ""]
    Path(args.lef).write_text("\n".join(lines))
    log(f"abstract in {args.lef}")

    # Order the pins along each edge: west to east on the north and south edges, south to north on the others
    rows = []
    along = lambda edge, box: (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
    for name, direction, net, layer, box, edge in signals:
        rows.append({"port": name, "direction": direction.lower(), "kind": "signal", "edge": edge, "layer": layer,
                     "box": box, "position": along(edge, box)})
    for name, kind, straps in supplies:
        for layer, box in straps:
            for edge in edge_of(box, die):
                rows.append({"port": name, "direction": "inout", "kind": kind.lower(), "edge": edge, "layer": layer,
                             "box": box, "position": along(edge, box)})
    with open(args.pins, "w", newline="") as handle:
        handle.write("# Citrine-SRP pin order, generated by flow/handoff_layout.py from the final database\n")
        table = csv.writer(handle, lineterminator="\n")
        table.writerow(["port", "direction", "kind", "edge", "layer", "order", "position_um",
                        "x0_um", "y0_um", "x1_um", "y1_um"])
        for edge in EDGES:
            for group in ("signal", "supply"):
                members = [row for row in rows if row["edge"] == edge and (row["kind"] == "signal") == (group == "signal")]
                members.sort(key=lambda row: row["position"])
                for order, row in enumerate(members, 1):
                    table.writerow([row["port"], row["direction"], row["kind"], edge, row["layer"], order,
                                    um(row["position"]), *(um(value) for value in row["box"])])
    log(f"pin order of {len(rows)} pins in {args.pins}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
