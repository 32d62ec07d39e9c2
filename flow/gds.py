import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--allow-empty", default="fakeregfile_", help="name prefix of cells that have no GDS")
args = parser.parse_args()

# LEF AND DEF
# The technology's LEF paths count from the DEF's folder, so every LEF is
# named here with its full path.
technology = db.Technology()
technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(args.platform, "lef", name) for name in ("fakeregfile_128x64.lef", "fakeregfile_64x64.lef")]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# Cells from the LEF stay empty, to be filled from the kit's GDS below.
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)

# CELL GDS
for gds in sorted(glob.glob(os.path.join(args.platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# The register files have no GDS and stay as empty boxes. Any other empty
# cell means a missing view.
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)
missing = []
for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.is_empty() and not cell.name.startswith(args.allow_empty):
        missing.append(cell.name)
if missing:
    sys.exit(f"{len(missing)} cells without GDS, such as {', '.join(sorted(missing)[:5])}")

merged.write(args.out)
empty = sorted({cell.name for cell in merged.each_cell() if cell.is_empty()})
print(f"gds: {args.out}, {merged.cells()} cells, left empty: {', '.join(empty)}")
