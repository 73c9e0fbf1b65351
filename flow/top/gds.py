# Top GDS: the routed DEF with the cells, the fakerams and the slice merged in from their own GDS
#   klayout -zz -r gds.py -rd def_file=DEF -rd out=GDS -rd slice_lef=LEF -rd slice_gds=GDS

import glob
import os
import sys

import pya

platform = os.path.abspath(os.environ["PLATFORM_DIR"])
slice_lef = os.path.abspath(slice_lef)
slice_gds = os.path.abspath(slice_gds)

# Layer map and reader settings of the kit's technology file
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths are given whole, since the technology file counts them from the
# DEF's folder, and a GDS streamed from elsewhere would lose its vias.
config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    + [os.path.join(platform, "lef", "fakeram_256x64.lef"), os.path.join(platform, "lef", "fakeram_256x128.lef")]
    + [slice_lef]
)
config.read_lef_with_def = False

layouts = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
layouts = [path for path in layouts if "SRAM" not in path]
layouts += sorted(glob.glob(os.path.join(platform, "gds", "fakeram*.gds")))
if os.path.exists(slice_gds):
    layouts.append(slice_gds)
else:
    print("gds: no slice GDS at %s, its LEF abstract stands in" % slice_gds)
config.macro_layout_files = layouts
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The slice brings its own copy of every cell that it uses. Those copies go
# back onto the top's own cells, so that each cell stands once.
merged = 0
for cell in list(layout.each_cell()):
    name = cell.name
    if "$" not in name:
        continue
    base = layout.cell(name.split("$")[0])
    if base is None:
        continue
    # Repoint the live instances; a copy from each_parent_inst changes nothing,
    # and pruning the cell then drops every instance of it
    parents = {parent.parent_cell_index() for parent in cell.each_parent_inst()}
    for parent_index in parents:
        parent_cell = layout.cell(parent_index)
        instances = [inst for inst in parent_cell.each_inst() if inst.cell_index == cell.cell_index()]
        for inst in instances:
            inst.cell_index = base.cell_index()
    layout.delete_cell(cell.cell_index())
    merged += 1

# Every instance must have a layout: an empty cell means a missing GDS. The
# kit ships the fakerams as LEF and Liberty only, so they stay empty, as in
# the slice's own GDS.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
print("gds: %d cells, %d merged copies, top %s" % (layout.cells(), merged, top.name))
allowed = [name for name in empty if name.startswith("fakeram")]
if not os.path.exists(slice_gds):
    allowed += [name for name in empty if name == "mre_slice"]
if allowed:
    print("gds: left without layout: %s" % " ".join(sorted(allowed)))
missing = sorted(set(empty) - set(allowed))
if missing:
    print("gds: cells without layout: %s" % " ".join(missing[:20]))
    sys.exit(1)

layout.write(out)
print("gds: wrote %s" % out)
