# GDS of the final layout, run as klayout -zz -rd NAME=VALUE ... -r merge_gds.py
# Variables: def_file, gds_file, lyt_file, lef_files, cell_gds

import sys

import pya

# The memories have a LEF view only and stay empty cells
EMPTY_ALLOWED = ("fakeram",)


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


# The technology's LEF path counts from the DEF's folder, and a wrong one
# loses every via with a warning only, so all LEF files are given here with
# their full paths.
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {top.child_instances()} instances")

# Cell layouts by name, from each library file
sources = {}
libraries = []
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        sources.setdefault(cell.name, cell)

# Macros of the LEF views; the other cells of the DEF are its vias
macros = set()
for path in lef_files.split():
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])

replaced = 0
empty = []
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    name = cell.name
    if name not in macros:
        continue
    if name in sources:
        cell.clear()
        cell.copy_tree(sources[name])
        replaced += 1
    elif name.startswith(EMPTY_ALLOWED):
        cell.clear()
        empty.append(name)
    else:
        missing.append(name)

if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# Only the top's tree goes out
out = pya.Layout()
out.dbu = layout.dbu
out_top = out.create_cell(top.name)
out_top.copy_tree(top)
out.write(gds_file)

print(f"{replaced} cells from their GDS, {len(empty)} left empty ({' '.join(sorted(empty))})")
print(f"wrote {gds_file}: {out.cells()} cells")
