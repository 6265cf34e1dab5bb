# GDS merge

import fnmatch
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEF_FILES"].split() + os.environ["MACRO_LEF_FILES"].split()
gds_files = os.environ["CELL_GDS_FILES"].split()
allow_empty = os.environ["GDS_ALLOW_EMPTY"].split()

# Read the routed DEF with the platform's layer map
# The technology's own LEF list counts from the DEF's folder, so it is replaced by the full paths.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, {layout.cells()} cells")

# Replace each cell by its drawn layout
# The register files have no drawn layout and are left empty. Via cells from the DEF stay as
# they are.
masters = set()
for path in lef_files[1:]:
    with open(path) as lef:
        masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))
drawn = pya.Layout()
for path in gds_files:
    drawn.read(path)
names = {cell.name: cell for cell in drawn.each_cell()}
missing = []
replaced = 0
emptied = 0
for cell in list(layout.each_cell()):
    if cell.name not in masters:
        continue
    if cell.name in names:
        cell.clear()
        cell.copy_tree(names[cell.name])
        replaced += 1
    elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in allow_empty):
        cell.clear()
        emptied += 1
    else:
        missing.append(cell.name)
print(f"gds: {replaced} cells drawn from the kit, {emptied} left empty")
if missing:
    print(f"gds: no drawn layout for {len(missing)} cells, such as {missing[:5]}")
    sys.exit(1)

# Write the merged layout
layout.cleanup()
layout.write(gds_out)
print(f"gds: wrote {gds_out}")
