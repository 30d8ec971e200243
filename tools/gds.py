import os
import sys

import klayout.db as db

design, def_file, gds_file = sys.argv[1:4]
pdk = os.environ["PDK_ROOT"] + "/sky130A"
cells = pdk + "/libs.ref/sky130_fd_sc_hd"
kit = os.environ.get("KIT_DIR", "build/kit")
lefs = [
    cells + "/techlef/sky130_fd_sc_hd__nom.tlef",
    os.path.abspath(kit + "/sky130_fd_sc_hd.lef"),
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

# Signal wiring reaches met4, so the routing's own via cells must carry every via layer up to via3.
via_layers = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44)}
placed = dict.fromkeys(via_layers, 0)
layers_of = {}
for inst in final_top.each_inst():
    cell = inst.cell
    if cell.name.startswith("sky130_"):
        continue
    if cell.cell_index() not in layers_of:
        layers_of[cell.cell_index()] = [
            name for name, (layer, datatype) in via_layers.items()
            if final.find_layer(layer, datatype) is not None
            and not cell.shapes(final.find_layer(layer, datatype)).is_empty()
        ]
    for name in layers_of[cell.cell_index()]:
        placed[name] += inst.na * inst.nb if inst.is_regular_array() else 1
print("gds: routing vias: " + ", ".join("%s %d" % item for item in placed.items()))
missing = [name for name, count in placed.items() if count == 0]
if missing:
    sys.exit("gds: no %s vias in %s" % (" or ".join(missing), design))

final.write(gds_file)
print("gds: %s with %d cells" % (gds_file, final.cells()))
