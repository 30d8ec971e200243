#!/usr/bin/env python3
"""Deliberate layout fault: a 3 mm met3 stub on the first input port whose pin is on met3.

The stub runs outward from the pin, on a vertical edge of the die's outline, outside the die, so it meets no other shape and only lengthens the
port's net. Its side area alone is about 4,800 um2, far above what the technology LEF allows on the gate
area of a port's input cell. Writes the faulty GDS and prints the port's net.

Usage: antenna_stub.py FINAL_DEF FINAL_GDS FAULT_GDS
"""
import re
import sys

import klayout.db as db

STUB_UM = 3000.0
WIDTH_UM = 0.3


def main():
    def_path, gds_path, fault_path = sys.argv[1:4]
    text = open(def_path).read()
    scale = 1000.0 / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    outline = re.search(r"^DIEAREA(.*?);", text, re.M).group(1)
    edges = {int(x) for x, _ in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", outline)}
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in pins.split(";"):
        if "DIRECTION INPUT" not in entry or "USE SIGNAL" not in entry or "LAYER met3" not in entry:
            continue
        net = re.search(r"\+ NET (\S+)", entry).group(1)
        box = [int(v) for v in re.search(r"LAYER met3\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry).groups()]
        placed = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        x, y = int(placed.group(1)), int(placed.group(2))
        pin = db.Box(x + box[0], y + box[1], x + box[2], y + box[3])
        if placed.group(3) != "N" or (pin.left not in edges and pin.right not in edges):
            continue
        leftward = pin.left == min(edges)
        pin = db.Box(pin.left * scale, pin.bottom * scale, pin.right * scale, pin.top * scale)
        stub_length = int(STUB_UM * 1000)
        half = int(WIDTH_UM * 1000 / 2)
        centre = pin.center().y
        if leftward:
            stub = db.Box(pin.left - stub_length, centre - half, pin.right, centre + half)
        else:
            stub = db.Box(pin.left, centre - half, pin.right + stub_length, centre + half)
        break
    else:
        sys.exit("antenna_stub: no input port on met3 on a vertical edge of the die in %s" % def_path)
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    top.shapes(layout.layer(70, 20)).insert(stub)
    layout.write(fault_path)
    print("antenna_stub: %.0f um of met3 on port net %s at (%.2f %.2f)" % (STUB_UM, net, pin.center().x / 1000, pin.center().y / 1000))
    print(net)


if __name__ == "__main__":
    main()
