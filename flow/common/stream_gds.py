import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", action="append", default=[], help="LEF of a block placed in the design")
parser.add_argument("--gds", action="append", default=[], help="layout of a block placed in the design")
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", "fakeram_256x64.lef")]
lef_files += [os.path.abspath(path) for path in arguments.lef]
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
gds_files += [os.path.abspath(path) for path in arguments.gds]

# The technology's reader settings give the layer map. Its LEF paths count
# from the DEF's folder, so they are replaced by full ones.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"{arguments.def_file} has no cell {arguments.top}")

macros = set()
for lef_file in lef_files:
    with open(lef_file) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))

# every cell with a layout of its own takes that in place of its LEF view
cells = {layout.cell(index).name: index for index in top.each_child_cell()}
cells = {name: index for name, index in cells.items() if name in macros}
replaced = set()
for gds_file in gds_files:
    library = db.Layout()
    library.read(gds_file)
    count = 0
    for name, index in cells.items():
        if name in replaced or not library.has_cell(name):
            continue
        target = layout.cell(index)
        target.clear()
        target.copy_tree(library.cell(name))
        replaced.add(name)
        count += 1
    print(f"{count} cell layouts from {os.path.basename(gds_file)}")

# A block without a layout, such as the SRAM, stays an empty black box for
# its own layout to fill at the merge. The SRAM's abstract puts every fourth
# signal pin 24 nm from the end of its own M4 supply rail, so drawing the
# abstract's pins would break M4 spacing inside the macro.
for name in sorted(set(cells) - replaced):
    layout.cell(cells[name]).clear()
    print(f"no layout for {name}: left empty")

layout.write(arguments.out)
print(f"wrote {arguments.out}: {len(replaced)} of {len(cells)} cells from their layouts")
