#!/usr/bin/env python3
"""Cut the block abstract to the L outline.

write_abstract_lef writes a rectangular abstract whose obstructions cover the whole bounding box,
notch included, even when the die is an L. This script reads the die polygon that flow/handoff.tcl
wrote from the database, removes the notch from every obstruction rectangle, and stops with an
error if a pin shape, a polygon or a die other than an L with its notch at the northeast corner
is found. SIZE stays the bounding box, as LEF requires.
"""
import argparse
import re
import sys

TOLERANCE = 1e-6


def read_outline(path):
    units = None
    die = None
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "units":
            units = float(fields[1])
        elif fields and fields[0] == "die":
            die = [int(value) for value in fields[1:]]
    if units is None or not die or len(die) % 2:
        raise ValueError(f"{path}: no units or die polygon")
    return [(die[index] / units, die[index + 1] / units) for index in range(0, len(die), 2)]


def l_notch(points):
    corners = []
    for point in points:
        if not corners or point != corners[-1]:
            corners.append(point)
    if len(corners) > 1 and corners[0] == corners[-1]:
        corners.pop()
    x1, y1 = min(x for x, y in corners), min(y for x, y in corners)
    x2, y2 = max(x for x, y in corners), max(y for x, y in corners)
    rest = set(corners) - {(x1, y1), (x2, y1), (x1, y2)}
    if len(corners) != 6 or len(rest) != 3 or (x2, y2) in corners:
        raise ValueError(f"the die is not an L with its notch at the northeast corner: {corners}")
    notch_x = min(x for x, y in rest)
    notch_y = min(y for x, y in rest)
    if rest != {(x2, notch_y), (notch_x, notch_y), (notch_x, y2)}:
        raise ValueError(f"the die is not an L with its notch at the northeast corner: {corners}")
    return (x1, y1, x2, y2), (notch_x, notch_y, x2, y2)


def inside(rect, notch):
    return (min(rect[2], notch[2]) - max(rect[0], notch[0]) > TOLERANCE
            and min(rect[3], notch[3]) - max(rect[1], notch[1]) > TOLERANCE)


def cut(rect, notch):
    if not inside(rect, notch):
        return [rect]
    x1, y1, x2, y2 = rect
    pieces = []
    # below the notch, full width
    if y1 < notch[1]:
        pieces.append((x1, y1, x2, min(y2, notch[1])))
    # west of the notch, above its south edge
    if x1 < notch[0] and y2 > notch[1]:
        pieces.append((x1, max(y1, notch[1]), min(x2, notch[0]), y2))
    # east or north of a notch that does not reach the die corner
    if x2 > notch[2] and y2 > notch[1]:
        pieces.append((notch[2], max(y1, notch[1]), x2, y2))
    if y2 > notch[3] and x2 > notch[0]:
        pieces.append((max(x1, notch[0]), notch[3], min(x2, notch[2]), y2))
    return [piece for piece in pieces if piece[2] - piece[0] > TOLERANCE and piece[3] - piece[1] > TOLERANCE]


def number(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def main():
    parser = argparse.ArgumentParser(description="cut the abstract's obstructions to the L outline")
    parser.add_argument("lef", help="abstract written by write_abstract_lef")
    parser.add_argument("outline", help="die polygon written by flow/handoff.tcl")
    parser.add_argument("output")
    options = parser.parse_args()

    try:
        box, notch = l_notch(read_outline(options.outline))
        lines = open(options.lef).read().splitlines()
    except (OSError, ValueError) as error:
        print(f"handoff_lef: {error}")
        return 1

    size = None
    section = None
    pin = None
    output = [f"# obstructions cut to the L outline by tools/handoff_lef.py, notch "
              f"{number(notch[0])} {number(notch[1])} {number(notch[2])} {number(notch[3])}"]
    cut_count = 0
    problems = []
    for line in lines:
        stripped = line.strip()
        if re.match(r"SIZE\s", stripped):
            values = re.findall(r"[-\d.]+", stripped)
            size = (float(values[0]), float(values[1]))
        elif re.match(r"PIN\s", stripped):
            section, pin = "pin", stripped.split()[1]
        elif stripped == "OBS":
            section = "obs"
        elif re.match(r"END\s+" + re.escape(pin or "\0") + r"$", stripped):
            section, pin = None, None
        elif stripped == "END" and section == "obs":
            section = None

        if stripped.startswith("POLYGON") and section:
            problems.append(f"a polygon in {'pin ' + pin if pin else 'the obstructions'}, which this script does not cut")
        elif stripped.startswith("RECT") and section:
            values = [float(value) for value in re.findall(r"[-\d.]+", stripped)]
            if len(values) != 4:
                problems.append(f"unparsed line '{stripped}'")
                continue
            rect = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
            if section == "pin":
                if inside(rect, notch):
                    problems.append(f"pin {pin} has a shape in the notch at {stripped}")
            else:
                pieces = cut(rect, notch)
                if pieces != [rect]:
                    cut_count += 1
                    indent = line[:len(line) - len(line.lstrip())]
                    for piece in pieces:
                        output.append(f"{indent}RECT  {' '.join(number(value) for value in piece)} ;")
                    continue
        output.append(line)

    if size is None:
        problems.append("no SIZE statement")
    elif abs(size[0] - (box[2] - box[0])) > 0.001 or abs(size[1] - (box[3] - box[1])) > 0.001:
        problems.append(f"SIZE {size[0]} BY {size[1]} is not the die's bounding box {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f}")
    if problems:
        for problem in problems:
            print(f"handoff_lef: {problem}")
        return 1
    with open(options.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"handoff_lef: {cut_count} obstruction rectangles cut to the L, notch from ({number(notch[0])}, {number(notch[1])}), "
          f"written {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
