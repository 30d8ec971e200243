import os
import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1:3]
size = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
tech = os.environ["PDK_ROOT"] + "/sky130A/libs.tech/klayout/tech"

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(tech + "/sky130A.lyp")
view.max_hier()

# Only the metals and vias are drawn, since the device layers would hide the routing at this scale.
shown = {"met1", "met2", "met3", "met4", "met5", "via", "via2", "via3", "via4"}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    label = node.name.split(" ")[0] if node.name else ""
    node.visible = label.endswith(".drawing") and label[: -len(".drawing")] in shown
    layer.next()

view.zoom_fit()
view.save_image(png_file, size, size)
print("layout_image: %s, %d x %d pixels" % (png_file, size, size))
