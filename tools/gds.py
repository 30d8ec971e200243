import os
import sys

import klayout.db as db

design, def_file, gds_file = sys.argv[1:4]
pdk = os.environ["PDK_ROOT"] + "/sky130A"
cells = pdk + "/libs.ref/sky130_fd_sc_hd"
kit = os.environ.get("KIT_DIR", "build/kit")
lefs = [
    cells + "/techlef/sky130_fd_sc_hd__nom.tlef",
    cells + "/lef/sky130_fd_sc_hd.lef",
    os.path.abspath(kit + "/sky130_sram_1kbyte_1rw1r_32x256_8.lef"),
]
streams = [
    cells + "/gds/sky130_fd_sc_hd.gds",
    os.path.abspath(kit + "/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"),
]

# DEF with the kit's layer map
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = pdk + "/libs.tech/klayout/tech/sky130A.map"
config.lef_files = lefs
config.read_lef_with_def = False
config.dbu = 0.001
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit("gds: no cell %s in %s" % (design, def_file))

# The LEF abstracts are emptied, so the cells' own layouts fill them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in streams:
    layout.read(stream)

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        print("gds: cell %s has no layout" % cell.name)
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print("gds: orphan cell %s" % cell.name)
        errors += 1
if errors:
    sys.exit("gds: %d cells without layout" % errors)
final.write(gds_file)
print("gds: %s with %d cells" % (gds_file, final.cells()))
