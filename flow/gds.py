# Window buffer GDS stream

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = os.environ.get("FLOW_TOP", "window_buffer")
out = os.environ.get("FLOW_OUT", "build/flow")
def_file = os.path.join(out, "6_final.def")
gds_file = os.path.join(out, "6_final.gds")

# Read the DEF with the platform's layer map, pins on datatype 251 and labels on 2
# LEF paths are given in full, since the technology file's count from the DEF's folder and vias go missing without them.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef")]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.cell(design)

# Empty the cells drawn from LEF, keeping the vias, so that the kit's GDS fills them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform, "gds", name))

# Copy the design's tree alone into the output, cells kept as instances
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

# Stop on a cell that has no layout, except the SRAM, which the kit ships without GDS
errors = 0
for cell in output.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty():
        if cell.name.startswith("fakeram_"):
            print(f"gds: {cell.name} has no GDS and stays an empty cell (black box)")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is an orphan cell")
        errors += 1
if errors:
    sys.exit(1)

output.write(gds_file)
print(f"gds: wrote {gds_file}, {output.cells()} cells")
