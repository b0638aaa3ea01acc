"""Placement picture of a level from its DEF: cells, macros, partitions, fences and signal pins."""

import os

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
# KLayout looks for relative LEF paths from the DEF's folder.
lefdef.lef_files = [os.path.abspath(path) for path in
                    [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
                    + [f"{view}.lef" for view in os.environ.get("PARTITION_VIEWS", "").split()]]
lefdef.read_lef_with_def = False

# outlines only: wires, vias and the power grid would hide the cells
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = False
lefdef.produce_regions = True
lefdef.region_layer = "REGIONS"
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_obstructions = True
lefdef.produce_lef_pins = False
lefdef.produce_pins = True
options.lefdef_config = lefdef

view = lay.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source
    outline = name.startswith("OUTLINE")
    blocked = name.startswith("M4.OBS")
    signal_pin = "PIN" in name and name.startswith(("M4", "M5", "M6"))
    node.visible = outline or blocked or signal_pin or name.startswith("REGIONS")
    node.fill_color = 0xbbbbbb if blocked else 0xcc4444
    node.frame_color = 0x223355
    node.dither_pattern = 1 if outline else 0
    layers.next()
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
width = int(os.environ.get("WIDTH", "800"))
view.save_image(os.environ["PICTURE"], width, int(width * box.height() / box.width()))
