import os
import re
import pya

build = os.environ["BUILD"]
level = os.environ["LEVEL"]
platform = os.environ["PLATFORM_DIR"]
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# the platform's layer map, with the LEF and layout files named in full: the reader takes a
# relative name from the DEF's folder, and a DEF read from elsewhere would lose its vias
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
layouts = os.environ["CELL_GDS"].split() + os.environ["MACRO_GDS"].split()
lefdef.lef_files = [os.path.abspath(path) for path in lefs]
lefdef.macro_layout_files = [os.path.abspath(path) for path in layouts]
lefdef.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(os.path.join(build, "final", level + ".def"), options)

# Every placed cell comes from a layout file, but for the queue SRAM, which has none: it stays an
# empty cell under its own name, and sign-off takes it as a black box by its LEF.
top = layout.cell(level)
missing = []
emptied = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    name = re.sub(r"_LEF$", "", cell.name)
    if allow_empty.fullmatch(name):
        cell.clear()
        cell.name = name
        emptied.append(name)
    elif cell.is_empty() or cell.name.endswith("_LEF"):
        missing.append(cell.name)
if missing:
    raise SystemExit("cells without a layout: " + " ".join(sorted(missing)[:10]))

layout.write(os.path.join(build, "final", level + ".gds"))
print("gds: %s with %d cells, empty: %s" % (level, layout.cells(), " ".join(sorted(emptied))))
