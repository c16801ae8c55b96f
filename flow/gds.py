import os
import pya

build = os.environ["BUILD"]
level = os.environ["LEVEL"]
platform = os.environ["PLATFORM_DIR"]

# the platform's layer map, with the LEF files named in full: the technology file names them
# relative to the DEF's folder, and a DEF read from elsewhere would lose its vias
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ.get("MACRO_LEFS", "").split()
lefdef.macro_layout_files = os.environ["CELL_GDS"].split() + os.environ.get("MACRO_GDS", "").split()
lefdef.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(os.path.join(build, "final", level + ".def"), options)

# every cell that the design places must come from a layout file, not from its LEF
top = layout.cell(level)
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty():
        missing.append(cell.name)
if missing:
    raise SystemExit("cells without a layout: " + " ".join(sorted(missing)[:10]))

layout.write(os.path.join(build, "final", level + ".gds"))
print("gds: %s with %d cells" % (level, layout.cells()))
