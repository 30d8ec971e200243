#!/usr/bin/env python3
"""The antenna areas of a cell LEF against the cells' own layout.

Each cell of the GDS is traced through diff, poly, licon, li1, mcon and met1. For every signal pin that
its labels name, the gate area (poly over diff) and the diffusion area (diff outside poly) on the pin's
net are compared with the LEF's ANTENNAGATEAREA and ANTENNADIFFAREA. A stated area more than 1% above
the traced one makes the check too lenient and fails it, as does an input pin with traced gate area and
no ANTENNAGATEAREA. A pin whose name labels no net of the trace (the tie outputs, whose nets reach their
supply through li1 and take its name) is listed as not judged, with the areas that its LEF states.

Usage: cell_antenna.py --gds GDS --lef LEF
The last line is CELL ANTENNA PASS or CELL ANTENNA FAIL; the exit code is 0 only for a pass.
"""
import argparse
import re
import sys

import klayout.db as db

SUPPLIES = {"VPWR", "VGND", "VPB", "VNB"}
TOLERANCE = 0.01


def read_lef(path):
    pins = {}
    text = open(path).read()
    for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
        for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", macro.group(2), re.S | re.M):
            body = pin.group(2)
            direction = re.search(r"DIRECTION (\S+)", body)
            gate = re.search(r"ANTENNAGATEAREA ([0-9.]+)", body)
            diff = re.search(r"ANTENNADIFFAREA ([0-9.]+)", body)
            pins[(macro.group(1), pin.group(1))] = (
                direction.group(1) if direction else "?",
                float(gate.group(1)) if gate else None,
                float(diff.group(1)) if diff else None)
    return pins


def trace(layout, cell):
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))

    def conductor(name, layer, datatype):
        index = layout.find_layer(layer, datatype)
        region = l2n.make_layer(index, name) if index is not None else l2n.make_layer(name)
        l2n.connect(region)
        return region

    diff = conductor("diff", 65, 20)
    poly = conductor("poly", 66, 20)
    licon = conductor("licon", 66, 44)
    gate = diff & poly
    l2n.register(gate, "gate")
    l2n.connect(gate)
    sd = diff - poly
    l2n.register(sd, "sd")
    l2n.connect(sd)
    li1 = conductor("li1", 67, 20)
    li1_pin = conductor("li1_pin", 67, 16)
    mcon = conductor("mcon", 67, 44)
    met1 = conductor("met1", 68, 20)
    met1_pin = conductor("met1_pin", 68, 16)
    for a, b in ((gate, poly), (poly, licon), (sd, licon), (licon, li1), (li1, li1_pin), (li1, mcon),
                 (mcon, met1), (met1, met1_pin)):
        l2n.connect(a, b)
    for (layer, datatype), region in (((67, 5), li1), ((67, 16), li1_pin), ((68, 5), met1), ((68, 16), met1_pin)):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            l2n.connect(region, l2n.make_text_layer(index, "label_%d_%d" % (layer, datatype)))
    l2n.extract_netlist()
    circuit = l2n.netlist().circuit_by_name(cell.name)
    traced = {}
    if circuit is None:
        return traced
    for net in circuit.each_net():
        if net.name:
            traced[net.name] = (l2n.shapes_of_net(net, gate, True).merged().area() * 1e-6,
                                l2n.shapes_of_net(net, sd, True).merged().area() * 1e-6)
    return traced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    options = parser.parse_args()
    pins = read_lef(options.lef)
    layout = db.Layout()
    layout.read(options.gds)
    cells = sorted({cell for cell, _ in pins})
    failures, untraced, judged = [], [], 0
    for name in cells:
        cell = layout.cell(name)
        if cell is None:
            failures.append("%s: no layout in %s" % (name, options.gds))
            continue
        traced = trace(layout, cell)
        for (cell_name, pin), (direction, lef_gate, lef_diff) in sorted(pins.items()):
            if cell_name != name or pin in SUPPLIES or direction not in ("INPUT", "OUTPUT", "INOUT"):
                continue
            if pin not in traced:
                untraced.append((name, pin, lef_gate, lef_diff))
                continue
            judged += 1
            gate, diff = traced[pin]
            if lef_gate is not None and lef_gate > gate * (1 + TOLERANCE) + 1e-4:
                failures.append("%s/%s: ANTENNAGATEAREA %.4f, gate area in the layout %.4f" % (name, pin, lef_gate, gate))
            if lef_diff is not None and lef_diff > diff * (1 + TOLERANCE) + 1e-4:
                failures.append("%s/%s: ANTENNADIFFAREA %.4f, diffusion in the layout %.4f" % (name, pin, lef_diff, diff))
            if direction == "INPUT" and lef_gate is None and gate > 0:
                failures.append("%s/%s: input with gate area %.4f in the layout and no ANTENNAGATEAREA" % (name, pin, gate))
    print("cell antenna areas: %s against %s" % (options.lef, options.gds))
    print("%d cells, %d signal pins judged" % (len(cells), judged))
    for name, pin, lef_gate, lef_diff in untraced:
        stated = [label for label, value in (("ANTENNAGATEAREA", lef_gate), ("ANTENNADIFFAREA", lef_diff)) if value is not None]
        print("not judged: %s/%s, no traced net of that name%s" % (
            name, pin, "; the LEF states " + " and ".join(stated) if stated else ""))
    for failure in failures:
        print("FAIL " + failure)
    print("CELL ANTENNA FAIL" if failures else "CELL ANTENNA PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
