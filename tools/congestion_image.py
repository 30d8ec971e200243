import collections
import os
import re
import sys

import klayout.lay as lay

def_file, floorplan_report, png_file = sys.argv[1:4]
window = float(sys.argv[4]) if len(sys.argv) > 4 else 800.0
gcell = 6.9
scale = 4
tech_lef = os.environ["PDK_ROOT"] + "/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"

# window centred on the inner corner of the L, where the notch of the core begins
notch = re.search(r"^notch .* from \(([\d.]+), ([\d.]+)\)", open(floorplan_report).read(), re.M)
if notch is None:
    sys.exit("congestion_image: no notch line in %s" % floorplan_report)
corner_x, corner_y = float(notch.group(1)), float(notch.group(2))
x0, y0 = corner_x - window / 2, corner_y - window / 2
columns = int(window / gcell)
rows = int(window / gcell)

# routing pitches from the technology LEF
pitches = {}
layer = None
for line in open(tech_lef):
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["PITCH"] and layer in ("met1", "met2", "met3", "met4"):
        pitches[layer] = float(words[1])

# Routed signal wires from the DEF, cut into gcells. A gcell's use on a layer is its wire length
# over the length of all its tracks there.
units = 1000.0
length = collections.Counter()
in_nets = False
layer = None
point = None
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    if not in_nets:
        continue
    for token in re.finditer(r"(ROUTED|NEW) (\w+)|\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line):
        if token.group(1):
            layer = token.group(2) if token.group(2) in pitches else None
            point = None
        elif token.group(3) and layer:
            x = point[0] if token.group(3) == "*" else float(token.group(3)) / units
            y = point[1] if token.group(4) == "*" else float(token.group(4)) / units
            if point is not None:
                (ax, ay), (bx, by) = point, (x, y)
                steps = max(1, int(abs(bx - ax + by - ay) / 0.5))
                piece = (abs(bx - ax) + abs(by - ay)) / steps
                for step in range(steps):
                    px = ax + (bx - ax) * (step + 0.5) / steps
                    py = ay + (by - ay) * (step + 0.5) / steps
                    column, row = int((px - x0) // gcell), int((py - y0) // gcell)
                    if 0 <= column < columns and 0 <= row < rows:
                        length[(layer, column, row)] += piece
            point = (x, y)
if not length:
    sys.exit("congestion_image: no routed wire of %s in the window of %s" % (" ".join(pitches), def_file))

image = lay.PixelBuffer(columns * scale, rows * scale)
worst = 0.0
for column in range(columns):
    for row in range(rows):
        usage = max(length[(name, column, row)] * pitch / (gcell * gcell) for name, pitch in pitches.items())
        worst = max(worst, usage)
        # blue at no use through yellow at half to red at full use
        level = min(usage, 1.0)
        red = int(255 * min(1.0, 2 * level))
        green = int(255 * min(2 * level, 2 - 2 * level, 1.0))
        blue = int(255 * max(0.0, 1 - 2 * level))
        color = 0xFF000000 | red << 16 | green << 8 | blue
        for dx in range(scale):
            for dy in range(scale):
                image.set_pixel(column * scale + dx, (rows - 1 - row) * scale + dy, color)
image.write_png(png_file)
print("congestion_image: %s, %.0f um square from (%.0f, %.0f), gcell %.1f um, highest track use %.2f" %
      (png_file, window, x0, y0, gcell, worst))
