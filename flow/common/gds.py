# GDS stream

import re
import sys

import klayout.db as db

# Arguments: DEF, output GDS, the kit's KLayout technology, then LEF files
# (technology first) and GDS files
definition = sys.argv[1]
output = sys.argv[2]
lefs = [name for name in sys.argv[4:] if name.endswith(".lef")]
streams = [name for name in sys.argv[4:] if name.endswith(".gds")]
allowed_empty = re.compile(r"fakeram7?_.*")

# Read the DEF with the kit's layer map and every LEF named by absolute path, since
# the technology's own LEF paths count from the DEF's folder and lose the vias
technology = db.Technology()
technology.load(sys.argv[3])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
options.lefdef_config = config
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()
print(f"gds: read {definition}, top cell {top.name}")

# Load every stream on its own; a cell that the DEF names takes its layout from the
# first stream that has it, so cells shared between streams are never doubled
sources = []
for stream in streams:
    print(f"gds: reading {stream}")
    source = db.Layout()
    source.read(stream)
    sources.append(source)


def fill(target, source, source_cell):
    target.copy_shapes(source_cell)
    for instance in source_cell.each_inst():
        child = source.cell(instance.cell_index)
        mine = layout.cell(child.name)
        if mine is None:
            mine = layout.create_cell(child.name)
        if mine.is_empty():
            fill(mine, source, child)
        target.insert(db.DCellInstArray(mine.cell_index(), instance.dcplx_trans))


for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    cell.clear()
    for source in sources:
        source_cell = source.cell(cell.name)
        if source_cell is not None:
            fill(cell, source, source_cell)
            break

# Copy the top's tree alone into the output
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top.name)
final_top.copy_tree(layout.cell(top.name))
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and cell.name != top.name:
        if allowed_empty.match(cell.name):
            print(f"gds: {cell.name} stays empty (no layout in the kit)")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != top.name and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
final.write(output)
print(f"gds: wrote {output}, {errors} errors")
sys.exit(1 if errors else 0)
