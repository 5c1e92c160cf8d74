# Citrine-SRP layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

build_dir = os.environ.get("BUILD_DIR", "build/citrine_srp")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")

# Read the placed DEF with the kit's and the memories' LEFs
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.join(build_dir, "views", "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
    os.path.join(build_dir, "views", "sky130_sram_1kbyte_1rw1r_32x256_8.lef"),
]
lefdef.produce_cell_outlines = True
lefdef.read_lef_with_def = False
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(os.path.join(build_dir, "reports", "placed.def"), options, True)
view.max_hier()

# Show cell outlines and pins, hide wiring and the supply grid
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    source = node.source.lower()
    if not ("outline" in source or "pin" in source or "label" in source):
        node.visible = False
    iterator.next()
view.zoom_fit()

# Save the picture
target = os.path.join(build_dir, "reports", "placed.png")
view.save_image(target, 1200, 1500)
print(f"picture: {target}")
sys.exit(0)
