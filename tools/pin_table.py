#!/usr/bin/env python3
"""Outline, pin, supply and bank tables of the integration notes and the bank map, read from a database."""
import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys
import tempfile

DESIGN = "barnstaple_rtx"
EDGE_TOLERANCE = 1.0
BANK_USE = {
    "u_queue/u_queue0/u_macro": "staging queue of class 0",
    "u_queue/u_queue1/u_macro": "staging queue of class 1",
    "u_queue/u_queue2/u_macro": "staging queue of class 2",
    "u_queue/u_queue3/u_macro": "staging queue of class 3",
    "u_fbuf/u_fbuf_a0/u_macro": "frame A, words 0 to 255",
    "u_fbuf/u_fbuf_a1/u_macro": "frame A, words 256 to 511",
    "u_fbuf/u_fbuf_b0/u_macro": "frame B, words 0 to 255",
    "u_fbuf/u_fbuf_b1/u_macro": "frame B, words 256 to 511",
}
# DEF orientation names, as the LEF and the DEF give them
ORIENTATIONS = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}

DUMP = r"""
read_db {%(database)s}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open {%(target)s} w]
puts $out "units $units"
foreach {label polygon} [list die [$block getDieAreaPolygon] core [$block getCoreAreaPolygon]] {
    set points [$polygon getPoints]
    set corners {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend corners [$point getX] [$point getY]
    }
    puts $out "$label $corners"
}
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    puts $out "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] $boxes"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out "bank [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $out
"""


class Failure(Exception):
    pass


def dump(database, folder):
    target = os.path.join(folder, "dump.txt")
    script = os.path.join(folder, "dump.tcl")
    with open(script, "w") as handle:
        handle.write(DUMP % {"database": os.path.abspath(database), "target": target})
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                            capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or not os.path.isfile(target):
        raise Failure(f"openroad could not read {database}: {result.stderr.strip()[-200:]}")
    units = None
    layout = {"pins": [], "banks": []}
    for line in open(target):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "units":
            units = float(fields[1])
        elif fields[0] in ("die", "core"):
            values = [int(value) / units for value in fields[1:]]
            points = []
            for index in range(0, len(values), 2):
                point = (values[index], values[index + 1])
                if not points or point != points[-1]:
                    points.append(point)
            if len(points) > 1 and points[0] == points[-1]:
                points.pop()
            layout[fields[0]] = corners_of(points)
        elif fields[0] == "pin":
            name, direction, use = fields[1:4]
            rest = fields[4:]
            boxes = [(rest[index], tuple(int(value) / units for value in rest[index + 1:index + 5])) for index in range(0, len(rest), 5)]
            layout["pins"].append({"name": name.replace("\\", ""), "direction": direction, "use": use, "boxes": boxes})
        elif fields[0] == "bank":
            name, master, orient = fields[1:4]
            box = tuple(int(value) / units for value in fields[4:8])
            layout["banks"].append({"name": name.replace("\\", ""), "master": master, "orient": orient, "box": box})
    if units is None or "die" not in layout:
        raise Failure(f"{target}: no units or die")
    return layout


def corners_of(points):
    changed = True
    while changed and len(points) > 4:
        changed = False
        for index, point in enumerate(points):
            before, after = points[index - 1], points[(index + 1) % len(points)]
            if before[0] == point[0] == after[0] or before[1] == point[1] == after[1]:
                points = points[:index] + points[index + 1:]
                changed = True
                break
    return points


def l_notch(points):
    x1, y1 = min(x for x, y in points), min(y for x, y in points)
    x2, y2 = max(x for x, y in points), max(y for x, y in points)
    rest = set(points) - {(x1, y1), (x2, y1), (x1, y2)}
    if len(points) != 6 or len(rest) != 3 or (x2, y2) in points:
        raise Failure(f"the die is not an L with its notch at the northeast corner ({len(points)} corners)")
    return (x1, y1, x2, y2), (min(x for x, y in rest), min(y for x, y in rest), x2, y2)


def edge_of(box, die, notch):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    edges = [
        ("south", "x", x, die[1], die[0], die[2]),
        ("east", "y", y, die[2], die[1], notch[1]),
        ("notch south", "x", x, notch[1], notch[0], die[2]),
        ("notch west", "y", y, notch[0], notch[1], die[3]),
        ("north", "x", x, die[3], die[0], notch[0]),
        ("west", "y", y, die[0], die[1], die[3]),
    ]
    for name, axis, along, line, start, end in edges:
        near = box[1] <= line + EDGE_TOLERANCE and box[3] >= line - EDGE_TOLERANCE if axis == "x" else \
            box[0] <= line + EDGE_TOLERANCE and box[2] >= line - EDGE_TOLERANCE
        if near and start - EDGE_TOLERANCE <= along <= end + EDGE_TOLERANCE:
            return name, along
    raise Failure(f"pin box {box} is on no edge of the L")


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return "\n".join(lines) + "\n"


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def header_line(database):
    digest = hashlib.md5()
    with open(database, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(database), datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    return (f".. Generated by tools/pin_table.py from {database}. Do not edit: run make integration-tables.\n\n"
            f"Read from ``{database}`` (written {stamp}, md5 ``{digest.hexdigest()[:12]}``).\n\n")


def write_outline(path, header, layout):
    die, notch = l_notch(layout["die"])
    text = header
    rows = [[f"{index}", f"{x:.2f}", f"{y:.2f}"] for index, (x, y) in enumerate(sorted_outline(layout["die"]), 1)]
    text += table(["Die corner", "x (um)", "y (um)"], rows) + "\n"
    core = layout.get("core", [])
    core_shape = "an L" if len(core) == 6 else f"a polygon of {len(core)} corners"
    rows = [
        ["bounding box", f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f}", f"({die[0]:.2f}, {die[1]:.2f}) to ({die[2]:.2f}, {die[3]:.2f})"],
        ["notch", f"{notch[2] - notch[0]:.2f} x {notch[3] - notch[1]:.2f}", f"({notch[0]:.2f}, {notch[1]:.2f}) to ({notch[2]:.2f}, {notch[3]:.2f})"],
        ["die area", f"{(die[2] - die[0]) * (die[3] - die[1]) - (notch[2] - notch[0]) * (notch[3] - notch[1]):,.0f} um2",
         "bounding box less the notch"],
    ]
    if core:
        xs = [x for x, y in core]
        ys = [y for x, y in core]
        rows.append(["core bounding box", f"{max(xs) - min(xs):.2f} x {max(ys) - min(ys):.2f}",
                     f"({min(xs):.2f}, {min(ys):.2f}) to ({max(xs):.2f}, {max(ys):.2f}), {core_shape}"])
    text += table(["Figure", "Size (um)", "Position (um)"], rows)
    open(path, "w").write(text)
    return die, notch


def sorted_outline(points):
    start = min(range(len(points)), key=lambda index: (points[index][1], points[index][0]))
    ordered = points[start:] + points[:start]
    # counter-clockwise from the southwest corner
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(ordered, ordered[1:] + ordered[:1]))
    return ordered if area > 0 else [ordered[0]] + ordered[:0:-1]


def write_pins(path, header, layout, die, notch):
    rows = []
    for pin in sorted((pin for pin in layout["pins"] if pin["use"] not in ("POWER", "GROUND")), key=lambda pin: bit_key(pin["name"])):
        if len(pin["boxes"]) != 1:
            raise Failure(f"pin {pin['name']} has {len(pin['boxes'])} shapes")
        layer, box = pin["boxes"][0]
        edge, along = edge_of(box, die, notch)
        rows.append([f"``{pin['name']}``", pin["direction"].lower(), edge, layer,
                     f"{(box[0] + box[2]) / 2:.2f}", f"{(box[1] + box[3]) / 2:.2f}"])
    if not rows:
        raise Failure("no signal pins")
    counts = {}
    for row in rows:
        counts[row[2]] = counts.get(row[2], 0) + 1
    text = header + f"{len(rows)} signal pins: " + ", ".join(
        f"{count} on the {edge.split()[-1]} edge of the notch" if edge.startswith("notch") else f"{count} on the {edge} edge"
        for edge, count in counts.items()) + ".\n\n"
    text += table(["Pin", "Direction", "Edge", "Layer", "x (um)", "y (um)"], rows)
    open(path, "w").write(text)


def write_supplies(path, header, layout):
    rows = []
    for pin in sorted((pin for pin in layout["pins"] if pin["use"] in ("POWER", "GROUND")), key=lambda pin: pin["name"]):
        layers = sorted({layer for layer, box in pin["boxes"]})
        widths = sorted({round(min(box[2] - box[0], box[3] - box[1]), 3) for layer, box in pin["boxes"]})
        lows = sorted({round(box[1], 3) for layer, box in pin["boxes"]})
        pitch = min((b - a for a, b in zip(lows, lows[1:])), default=0.0)
        rows.append([f"``{pin['name']}``", pin["use"].lower(), " ".join(layers), str(len(pin["boxes"])),
                     " ".join(f"{width:g}" for width in widths), f"{pitch:.2f}",
                     f"{lows[0]:.2f} to {max(box[3] for layer, box in pin['boxes']):.2f}"])
    if not rows:
        raise Failure("no supply pins")
    text = header + table(["Pin", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "Span in y (um)"], rows)
    open(path, "w").write(text)


def write_banks(path, header, layout):
    rows = []
    for bank in sorted(layout["banks"], key=lambda bank: list(BANK_USE).index(bank["name"]) if bank["name"] in BANK_USE else 99):
        if bank["name"] not in BANK_USE:
            raise Failure(f"macro {bank['name']} is not in the bank map")
        box = bank["box"]
        rows.append([f"``{bank['name']}``", BANK_USE[bank["name"]], f"{box[0]:.2f}", f"{box[1]:.2f}", f"{box[2]:.2f}",
                     f"{box[3]:.2f}", ORIENTATIONS.get(bank["orient"], bank["orient"])])
    if len(rows) != len(BANK_USE):
        raise Failure(f"{len(rows)} banks in the database, {len(BANK_USE)} in the bank map")
    text = header + table(["Instance", "Use", "x0 (um)", "y0 (um)", "x1 (um)", "y1 (um)", "Orientation"], rows)
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description="outline, pin, supply and bank tables from a database")
    parser.add_argument("--database", default=f"build/{DESIGN}/final.odb")
    parser.add_argument("--out", default="doc/generated")
    options = parser.parse_args()
    try:
        if not os.path.isfile(options.database):
            raise Failure(f"no database {options.database}")
        os.makedirs(options.out, exist_ok=True)
        with tempfile.TemporaryDirectory() as folder:
            layout = dump(options.database, folder)
        header = header_line(options.database)
        die, notch = write_outline(os.path.join(options.out, "outline.rst"), header, layout)
        write_pins(os.path.join(options.out, "pins.rst"), header, layout, die, notch)
        write_supplies(os.path.join(options.out, "supplies.rst"), header, layout)
        write_banks(os.path.join(options.out, "banks.rst"), header, layout)
    except (Failure, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"pin_table: {error}")
        return 1
    print(f"pin_table: outline, pins, supplies and banks from {options.database} in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
