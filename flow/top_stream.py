# Top GDS from the final DEF, with the cells' and the slices' own layouts merged in

import os

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "rack_top"
def_file = os.environ["STREAM_DEF"]
gds_file = os.environ["STREAM_GDS"]
slice_gds = os.environ["STREAM_SLICE_GDS"]
view_lefs = os.environ["STREAM_VIEWS"].split()

# The platform's technology gives the layer map. Its LEF paths are relative to
# the DEF's folder, so they are replaced here by absolute ones: a LEF that is
# not found costs the routing its vias, with a warning only.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.produce_regions = False
config.produce_placement_blockages = False
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
)] + view_lefs

# Standard cells from the kit's GDS, the slices from their own GDS. The PLL
# and the slices' register files have no layout and stay empty cells, which
# the checks take as black boxes drawn by their LEF pins.
black_boxes = ("rack_pll", "fakeregfile_128x64", "fakeregfile_32x46")
libraries = []
for vt in ("R", "L", "SL"):
    library = db.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    libraries.append(library)
library = db.Layout()
library.read(slice_gds)
libraries.append(library)

config.macro_resolution_mode = 0
config.macro_layouts = libraries
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"{def_file} holds no cell {design}")

missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in black_boxes)
if missing:
    raise RuntimeError(f"cells without a layout: {' '.join(missing[:10])}")
slices = [cell.name for cell in layout.each_cell() if cell.name == "rack_slice"]
if not slices or layout.cell("rack_slice").bbox().empty():
    raise RuntimeError("the slice layout was not merged")

# Pin shapes are on datatype 251 alone. They are copied to the drawn metal
# (datatype 0) of the top cell, so that a wire of the top that ends on a pin
# meets metal there.
copied = 0
for info in [layout.get_info(index) for index in layout.layer_indexes()]:
    if info.datatype != 251:
        continue
    source = top.shapes(layout.layer(info))
    target = top.shapes(layout.layer(info.layer, 0))
    for shape in source.each(db.Shapes.SBoxes | db.Shapes.SPolygons):
        target.insert(shape)
        copied += 1

layout.write(gds_file)
print(f"stream: {gds_file}, {layout.cells()} cells, {copied} pin shapes copied to drawn metal")
