# klayout -zz -r flow/gds.py -rd layout_def=DEF -rd out=GDS [-rd blocks=LEF:GDS,...]
import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
memories = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# A level without memories (the rotation unit partition) is given -rd memory_layouts=none, so that nothing but
# the cells' layouts is merged into it
if globals().get("memory_layouts", "all") == "none":
    memories = []


def platform_view(folder, name):
    """The platform's view of a memory where it has one, else the kit's, as in the layout."""
    path = os.path.join(platform, folder, name)
    return path if os.path.exists(path) else os.path.join(kit, "sg13g2_sram", folder, name)


lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [platform_view("lef", name + ".lef") for name in memories]
layouts = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
layouts += [platform_view("gds", name + ".gds") for name in memories]

# A hardened partition comes as its own abstract and merged layout (-rd blocks=LEF:GDS,...)
for entry in filter(None, globals().get("blocks", "").split(",")):
    block_lef, block_gds = entry.split(":")
    lefs.append(os.path.abspath(block_lef))
    layouts.append(os.path.abspath(block_gds))

# DEF AND LEF
# Wires, vias and pins by the platform's layer map, which puts pin shapes on the kit's pin datatype; cells
# come in as their drawn layouts, with every path absolute so that nothing is looked up beside the DEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = lefs
config.macro_layout_files = layouts
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# DRAWN CELLS
# Every placed cell must have come from a drawn layout, since a LEF abstract in the GDS would pass unnoticed
drawn = set()
for path in layouts:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
placed = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in placed if name not in drawn and not name.startswith("VIA_"))
if missing:
    print("cells without a drawn layout: %s" % ", ".join(missing[:10]))
    sys.exit(1)

layout.write(out)
print("wrote %s: %d cells placed, %d drawn layouts read" % (out, len(placed), len(layouts)))
