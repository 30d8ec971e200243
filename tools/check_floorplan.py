#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile

DESIGN = "barnstaple_rtx"
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
WITHDRAWN_MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACRO_COUNT = 8
START_UTILIZATION = 0.45
# the outline is fixed at RTL freeze, so later netlists may drift this far from the start
UTILIZATION_DRIFT = 0.03
NOTCH_WIDTH_SHARE = (0.25, 0.42)
NOTCH_HEIGHT_SHARE = (0.40, 0.60)
MACRO_CHANNEL = 60.0
MACRO_ORIENTATIONS = {"N", "S", "FN", "FS"}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
ALL_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
BLOCKED_LAYERS = ["met1", "met2", "met3", "met4", "met5"]
SCAN_CHAINS = {"core_clk": 6, "axis_clk": 1, "ring_clk": 1}
CHAIN_CLOCK = ["core_clk"] * 6 + ["axis_clk", "ring_clk"]
EDGE_TOLERANCE = 1.0
OUTLINE_TOLERANCE = 0.005
SETTINGS = ["start_utilization", "notch_width_share", "notch_height_share", "macro_channel",
            "min_routing_layer", "max_routing_layer", "scan_chains", "pin_layer_horizontal",
            "pin_layer_vertical", "site_width", "row_height", "macro_grid", "macro_top_offset",
            "core_width", "core_height", "core_margin", "notch_clearance"]


class Failure(Exception):
    pass


class Table:
    def __init__(self):
        self.rows = []

    def add(self, check, passed, detail):
        self.rows.append((check, "pass" if passed else "FAIL", detail))

    def failed(self):
        return any(row[1] != "pass" for row in self.rows)

    def show(self):
        width = max(len(row[0]) for row in self.rows)
        print(f"{'check':<{width}}  result  detail")
        for check, result, detail in self.rows:
            print(f"{check:<{width}}  {result:<6}  {detail}")


# lef

def read_lef(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"no LEF {path}")
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise Failure(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                rects = []
                layer = None
                for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                    if token.group(1):
                        layer = token.group(1)
                    else:
                        rects.append((layer, tuple(float(value) for value in token.groups()[1:])))
                pins[pin.group(1)] = {"direction": direction.group(1) if direction else "INOUT", "rects": rects}
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
    return macros


# def

def def_name(token):
    return token.replace("\\", "")


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^\s*END\s+\1", text, re.S | re.M):
        sections[match.group(1)] = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
    return sections


def read_def(path):
    if not os.path.isfile(path):
        raise Failure(f"no DEF {path}")
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    elif len(points) < 4:
        raise Failure(f"{path}: DIEAREA has {len(points)} points")
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    design = {"scale": scale, "die_points": points, "die": (min(xs), min(ys), max(xs), max(ys))}

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, lines, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, count, lines, step_x / scale, step_y / scale))
    design["rows"] = rows

    tracks = {}
    for match in re.finditer(r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        tracks[(layer, axis)] = (int(start) / scale, int(count), int(step) / scale)
    design["tracks"] = tracks

    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise Failure(f"{path}: no {name} section")
    design["components"] = [parse_component(statement, scale, path) for statement in sections["COMPONENTS"]]
    design["pins"] = [parse_pin(statement, scale, path) for statement in sections["PINS"]]
    design["blockages"] = [parse_blockage(statement, scale, path) for statement in sections.get("BLOCKAGES", [])]
    design["nets"] = [parse_net(statement, scale, False, path) for statement in sections["NETS"]]
    design["special_nets"] = [parse_net(statement, scale, True, path) for statement in sections.get("SPECIALNETS", [])]
    return design


def parse_component(statement, scale, path):
    match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
    if not match:
        raise Failure(f"{path}: unparsed component '{statement[:80]}'")
    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
    component = {"name": def_name(match.group(1)), "master": match.group(2), "placed": place is not None}
    if place:
        component["x"] = int(place.group(2)) / scale
        component["y"] = int(place.group(3)) / scale
        component["orient"] = place.group(4)
    return component


def parse_pin(statement, scale, path):
    match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$", statement, re.S)
    if not match:
        raise Failure(f"{path}: unparsed pin '{statement[:80]}'")
    rest = match.group(3)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
    use = re.search(r"\+\s+USE\s+(\w+)", rest)
    layers = re.findall(r"\+\s+LAYER\s+(\S+)", rest)
    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
    pin = {"name": def_name(match.group(1)), "net": def_name(match.group(2)),
           "direction": direction.group(1) if direction else "",
           "use": use.group(1) if use else "SIGNAL", "layers": layers, "placed": place is not None}
    if place:
        pin["x"] = int(place.group(2)) / scale
        pin["y"] = int(place.group(3)) / scale
    return pin


def parse_blockage(statement, scale, path):
    match = re.match(r"-\s+(PLACEMENT|LAYER)\s*(.*)$", statement, re.S)
    if not match:
        raise Failure(f"{path}: unparsed blockage '{statement[:80]}'")
    kind, rest = match.groups()
    layer = None
    if kind == "LAYER":
        layer = rest.split()[0]
    soft = "+ SOFT" in rest or "+ PARTIAL" in rest
    rects = []
    for values in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest):
        x1, y1, x2, y2 = (int(value) / scale for value in values)
        rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if not rects:
        raise Failure(f"{path}: blockage without a rectangle '{statement[:80]}'")
    return {"kind": kind, "layer": layer, "soft": soft, "rects": rects}


def parse_net(statement, scale, special, path):
    match = re.match(r"-\s+(\S+)(.*)$", statement, re.S)
    if not match:
        raise Failure(f"{path}: unparsed net '{statement[:80]}'")
    body = match.group(2)
    head, _, wiring = body.partition("+")
    connections = [(def_name(inst), def_name(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    segments = []
    for route in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", "+" + wiring)[1:]:
        tokens = route.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] not in ALL_LAYERS:
            continue
        layer = tokens[0]
        half_width = 0.0
        index = 1
        if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
            half_width = int(tokens[index]) / scale / 2
        points = []
        while index < len(tokens):
            if tokens[index] == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = points[-1][0] if values[0] == "*" and points else int(values[0]) / scale if values[0] != "*" else 0.0
                y = points[-1][1] if values[1] == "*" and points else int(values[1]) / scale if values[1] != "*" else 0.0
                points.append((x, y))
                index = end + 1
            elif tokens[index] == "+":
                break
            else:
                index += 1
        for first, second in zip(points, points[1:]):
            segments.append((layer, half_width, first, second))
        if len(points) == 1:
            segments.append((layer, half_width, points[0], points[0]))
    return {"name": def_name(match.group(1)), "connections": connections, "segments": segments}


def odb_to_def(odb, folder):
    target = os.path.join(folder, "placed.def")
    core_file = os.path.join(folder, "core.txt")
    script = os.path.join(folder, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{odb}}}\nwrite_def {{{target}}}\n"
                     "set core [[ord::get_db_block] getCoreArea]\n"
                     f"set handle [open {{{core_file}}} w]\n"
                     "puts $handle \"[$core xMin] [$core yMin] [$core xMax] [$core yMax]\"\n"
                     "set points [[[ord::get_db_block] getCoreAreaPolygon] getPoints]\n"
                     "for {set index 0} {$index < [$points size]} {incr index} {\n"
                     "    set point [$points get $index]\n"
                     "    puts -nonewline $handle \"[$point getX] [$point getY] \"\n"
                     "}\n"
                     "puts $handle \"\"\n"
                     "close $handle\n")
    print(f"openroad: read_db {odb}, write_def, core area")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                            capture_output=True, text=True, timeout=60)
    if result.returncode != 0 or not os.path.isfile(target) or not os.path.isfile(core_file):
        raise Failure(f"openroad could not write a DEF from {odb}: {result.stderr.strip()[-200:]}")
    lines = open(core_file).read().splitlines()
    values = lines[0].split() if lines else []
    corners = lines[1].split() if len(lines) > 1 else []
    if len(values) != 4 or len(corners) < 8 or len(corners) % 2:
        raise Failure(f"openroad gave no core area for {odb}")
    polygon = [(int(corners[index]), int(corners[index + 1])) for index in range(0, len(corners), 2)]
    return target, {"box": tuple(int(value) for value in values), "polygon": polygon}


# geometry

def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def intersection(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))


def overlaps(first, second):
    box = intersection(first, second)
    return box[2] > box[0] + 1e-6 and box[3] > box[1] + 1e-6


def covered(target, rects):
    xs = sorted({target[0], target[2]} | {value for rect in rects for value in (rect[0], rect[2]) if target[0] < value < target[2]})
    ys = sorted({target[1], target[3]} | {value for rect in rects for value in (rect[1], rect[3]) if target[1] < value < target[3]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (bottom + top) / 2)
            if not any(rect[0] <= middle[0] <= rect[2] and rect[1] <= middle[1] <= rect[3] for rect in rects):
                return False
    return True


def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def corners_of(points):
    corners = [point for index, point in enumerate(points) if point != points[index - 1]]
    while len(corners) > 2 and corners[0] == corners[-1]:
        corners.pop()
    # drop points in the middle of a straight edge
    changed = True
    while changed and len(corners) > 2:
        changed = False
        for index, point in enumerate(corners):
            before, after = corners[index - 1], corners[(index + 1) % len(corners)]
            if (before[0] == point[0] == after[0]) or (before[1] == point[1] == after[1]):
                corners.pop(index)
                changed = True
                break
    return corners


def outline_shape(points):
    """('rectangle', None), ('L', notch box) for a notch at the northeast corner, or ('other', reason)"""
    corners = corners_of(points)
    edges = list(zip(corners, corners[1:] + corners[:1]))
    if any(first[0] != second[0] and first[1] != second[1] for first, second in edges):
        return "other", f"{len(corners)} corners with a slanted edge"
    x1, y1 = min(point[0] for point in corners), min(point[1] for point in corners)
    x2, y2 = max(point[0] for point in corners), max(point[1] for point in corners)
    if len(corners) == 4:
        return "rectangle", None
    if len(corners) != 6:
        return "other", f"{len(corners)} corners"
    rest = set(corners) - {(x1, y1), (x2, y1), (x1, y2)}
    if len(rest) != 3 or (x2, y2) in corners:
        return "other", "an L whose notch is not at the northeast corner"
    notch_x = min(point[0] for point in rest)
    notch_y = min(point[1] for point in rest)
    if rest != {(x2, notch_y), (notch_x, notch_y), (notch_x, y2)} or not (x1 < notch_x < x2 and y1 < notch_y < y2):
        return "other", "an L whose notch is not at the northeast corner"
    return "L", (notch_x, notch_y, x2, y2)


def gap(first, second):
    dx = max(0.0, max(first[0], second[0]) - min(first[2], second[2]))
    dy = max(0.0, max(first[1], second[1]) - min(first[3], second[3]))
    return math.hypot(dx, dy)


def placed_box(component, macros):
    master = macros[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def transform(component, macros, point):
    master = macros[component["master"]]
    width, height = master["width"], master["height"]
    x, y = point
    orient = component["orient"]
    if orient == "N":
        local = (x, y)
    elif orient == "S":
        local = (width - x, height - y)
    elif orient == "FN":
        local = (width - x, y)
    elif orient == "FS":
        local = (x, height - y)
    else:
        raise Failure(f"{component['name']}: orientation {orient} is not handled")
    return (component["x"] + local[0], component["y"] + local[1])


# checks

def check_withdrawn(table, netlists, def_paths):
    found = []
    for path in netlists + def_paths:
        if not os.path.isfile(path):
            raise Failure(f"no file {path}")
        count = len(re.findall(r"\b" + WITHDRAWN_MACRO + r"\b", open(path).read()))
        if count:
            found.append(f"{os.path.relpath(path)} {count}")
    table.add("no 512x32 macro", not found,
              "512x32 instances in " + ", ".join(found) if found else f"none in {len(netlists)} netlists and {len(def_paths)} DEFs")


def check_settings(table, settings_path):
    if not os.path.isfile(settings_path):
        raise Failure(f"no flow settings {settings_path}")
    script = f"source {{{settings_path}}}\n" + "".join(
        f"puts \"{name}=[expr {{[info exists {name}] ? ${name} : {{<unset>}}}}]\"\n" for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=20)
    if result.returncode != 0:
        raise Failure(f"tclsh could not read {settings_path}: {result.stderr.strip()[-200:]}")
    values = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    missing = [name for name in SETTINGS if values.get(name, "<unset>") == "<unset>"]
    if missing:
        raise Failure(f"{settings_path} does not set {' '.join(missing)}")
    problems = []
    if abs(float(values["start_utilization"]) - START_UTILIZATION) > 1e-6:
        problems.append(f"start_utilization {values['start_utilization']}")
    if not NOTCH_WIDTH_SHARE[0] <= float(values["notch_width_share"]) <= NOTCH_WIDTH_SHARE[1]:
        problems.append(f"notch_width_share {values['notch_width_share']}")
    if not NOTCH_HEIGHT_SHARE[0] <= float(values["notch_height_share"]) <= NOTCH_HEIGHT_SHARE[1]:
        problems.append(f"notch_height_share {values['notch_height_share']}")
    if float(values["macro_channel"]) < MACRO_CHANNEL:
        problems.append(f"macro_channel {values['macro_channel']}")
    if values["min_routing_layer"] != SIGNAL_LAYERS[0] or values["max_routing_layer"] != SIGNAL_LAYERS[-1]:
        problems.append(f"routing {values['min_routing_layer']}-{values['max_routing_layer']}")
    for name in ("pin_layer_horizontal", "pin_layer_vertical"):
        if values[name] not in SIGNAL_LAYERS:
            problems.append(f"{name} {values[name]}")
    chains = values["scan_chains"].split()
    if len(chains) % 2 or {chains[index]: int(chains[index + 1]) for index in range(0, len(chains), 2)} != SCAN_CHAINS:
        problems.append(f"scan_chains {{{values['scan_chains']}}}")
    table.add("flow settings", not problems, "; ".join(problems) if problems else
              f"utilization {values['start_utilization']}, channel {values['macro_channel']} um, "
              f"routing {values['min_routing_layer']}-{values['max_routing_layer']}, chains {values['scan_chains']}")
    return {name: values[name] for name in ("site_width", "row_height", "macro_grid", "macro_top_offset", "core_width",
                                            "core_height", "core_margin", "notch_width_share", "notch_height_share",
                                            "notch_clearance")}


def find_notch(design):
    shape, notch = outline_shape(design["die_points"])
    if shape == "L":
        return notch
    # Without an L the notch is taken from the blocked corner, so that the other rows still
    # report on the layout while the outline row fails.
    x1, y1, x2, y2 = design["die"]
    candidates = []
    for blockage in design["blockages"]:
        if blockage["kind"] != "PLACEMENT" or blockage["soft"]:
            continue
        for rect in blockage["rects"]:
            if abs(rect[2] - x2) <= EDGE_TOLERANCE and abs(rect[3] - y2) <= EDGE_TOLERANCE:
                candidates.append(rect)
    if not candidates:
        raise Failure("no hard placement blockage at the die's northeast corner, so the notch is not blocked")
    return max(candidates, key=area)


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def frozen_outline(grid):
    """die box, core box and the core's notch corner as the floorplan derives them from the frozen settings"""
    site_width, row_height = float(grid["site_width"]), float(grid["row_height"])
    core_width, core_height = float(grid["core_width"]), float(grid["core_height"])
    margin_x = snap_up(float(grid["core_margin"]), site_width)
    margin_y = snap_up(float(grid["core_margin"]), row_height)
    notch_width = snap_up(core_width * float(grid["notch_width_share"]), site_width)
    notch_height = snap_up(core_height * float(grid["notch_height_share"]), row_height)
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    return {"die": (0.0, 0.0, core_width + 2 * margin_x, core_height + 2 * margin_y), "core": core,
            "core_notch": (core[2] - notch_width, core[3] - notch_height),
            "die_notch": (core[2] - notch_width + float(grid["notch_clearance"]),
                          core[3] - notch_height + float(grid["notch_clearance"]))}


def check_outline(table, design, notch, grid, core_units):
    frozen = frozen_outline(grid)
    shape, detail = outline_shape(design["die_points"])
    problems = []
    if shape == "rectangle":
        problems.append("DIEAREA is a rectangle, the die must be the L polygon")
    elif shape != "L":
        problems.append(f"DIEAREA is {detail}, not an L")
    else:
        if any(abs(value - target) > OUTLINE_TOLERANCE for value, target in zip(design["die"], frozen["die"])):
            problems.append("die box ({:.2f}, {:.2f}) ({:.2f}, {:.2f}), frozen ({:.2f}, {:.2f}) ({:.2f}, {:.2f})".format(
                *design["die"], *frozen["die"]))
        if any(abs(value - target) > OUTLINE_TOLERANCE for value, target in zip(notch[:2], frozen["die_notch"])):
            problems.append("die notch corner ({:.2f}, {:.2f}), frozen ({:.2f}, {:.2f})".format(*notch[:2], *frozen["die_notch"]))
    if core_units:
        core_points = [(x / design["scale"], y / design["scale"]) for x, y in core_units["polygon"]]
        core_shape, core_notch = outline_shape(core_points)
        core = (min(x for x, y in core_points), min(y for x, y in core_points),
                max(x for x, y in core_points), max(y for x, y in core_points))
        if core_shape != "L":
            problems.append(f"core area is {'a rectangle' if core_shape == 'rectangle' else core_notch}, not an L")
        elif any(abs(value - target) > OUTLINE_TOLERANCE for value, target in zip(core + core_notch[:2], frozen["core"] + frozen["core_notch"])):
            problems.append("core box ({:.2f}, {:.2f}) ({:.2f}, {:.2f}) with notch corner ({:.2f}, {:.2f}), frozen "
                            "({:.2f}, {:.2f}) ({:.2f}, {:.2f}) with ({:.2f}, {:.2f})".format(
                                *core, *core_notch[:2], *frozen["core"], *frozen["core_notch"]))
    table.add("L outline", not problems, "; ".join(problems) if problems else
              "die L {:.2f} x {:.2f} um, notch from ({:.2f}, {:.2f}), core L with notch from ({:.2f}, {:.2f}){}".format(
                  design["die"][2] - design["die"][0], design["die"][3] - design["die"][1], *notch[:2],
                  *frozen["core_notch"], "" if core_units else ", core area not read from a DEF"))

    x1, y1, x2, y2 = design["die"]
    width_share = (notch[2] - notch[0]) / (x2 - x1)
    height_share = (notch[3] - notch[1]) / (y2 - y1)
    passed = NOTCH_WIDTH_SHARE[0] <= width_share <= NOTCH_WIDTH_SHARE[1] and NOTCH_HEIGHT_SHARE[0] <= height_share <= NOTCH_HEIGHT_SHARE[1]
    table.add("notch size", passed, f"die {x2 - x1:.1f} x {y2 - y1:.1f} um, notch {width_share:.0%} of the width and {height_share:.0%} of the height")


def check_notch(table, design, notch, macros):
    # An L die leaves the notch outside the block, so its blockages may be gone once the
    # finishing step has run. A rectangular die must block it on every layer.
    problems = []
    open_layers = []
    for layer in BLOCKED_LAYERS:
        rects = [rect for blockage in design["blockages"] if blockage["kind"] == "LAYER" and blockage["layer"] == layer
                 for rect in blockage["rects"]]
        if not covered(notch, rects):
            open_layers.append(layer)
    outside = outline_shape(design["die_points"])[0] == "L"
    if open_layers and not outside:
        problems.extend(f"{layer} not blocked" for layer in open_layers)
    unknown = [component["master"] for component in design["components"] if component["master"] not in macros]
    if unknown:
        raise Failure(f"component master {unknown[0]} has no LEF")
    inside = [component["name"] for component in design["components"]
              if component["placed"] and component["master"] in macros and overlaps(placed_box(component, macros), notch)]
    if inside:
        problems.append(f"{len(inside)} cells inside ({inside[0]})")
    interior = (notch[0] + EDGE_TOLERANCE, notch[1] + EDGE_TOLERANCE, notch[2], notch[3])
    wired = set()
    for net in design["nets"] + design["special_nets"]:
        for layer, half_width, first, second in net["segments"]:
            box = (min(first[0], second[0]) - half_width, min(first[1], second[1]) - half_width,
                   max(first[0], second[0]) + half_width, max(first[1], second[1]) + half_width)
            if box[2] > interior[0] and box[0] < interior[2] and box[3] > interior[1] and box[1] < interior[3]:
                wired.add(net["name"])
    if wired:
        problems.append(f"{len(wired)} nets wired inside ({sorted(wired)[0]})")
    blocked = (f"outside the die, not blocked on {' '.join(open_layers)}" if open_layers else
               f"blocked on {BLOCKED_LAYERS[0]}-{BLOCKED_LAYERS[-1]} and for cells")
    table.add("notch keep-out", not problems, "; ".join(problems) if problems else f"{blocked}, no cell or wire inside")


def row_box(row, site_width, row_height):
    x, y, columns, lines, step_x, step_y = row
    return (x, y, x + (columns * step_x if columns > 1 else site_width), y + (lines * step_y if lines > 1 else row_height))


def core_box(design, core_units, site_width, row_height):
    if core_units:
        return tuple(value / design["scale"] for value in core_units["box"]), "core area"
    # a DEF carries no core area, and the rows at the core's edges survive the cuts around the macros
    if not design["rows"]:
        raise Failure("the DEF has no rows to bound the core")
    boxes = [row_box(row, site_width, row_height) for row in design["rows"]]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)), "row bounding box"


def check_utilization(table, design, notch, macros, netlist, core_units, site_width, row_height):
    if not os.path.isfile(netlist):
        raise Failure(f"no netlist {netlist}")
    text = open(netlist).read()
    module = re.search(r"^\s*module\s+" + DESIGN + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise Failure(f"{netlist}: no module {DESIGN}")
    cell_area = 0.0
    macro_area = 0.0
    count = 0
    for master in re.findall(r"^\s*(sky130_\w+)\s+\S+\s*\(", module.group(1), re.M):
        if master not in macros:
            raise Failure(f"{netlist}: cell {master} has no LEF")
        size = macros[master]["width"] * macros[master]["height"]
        if master in (MACRO, WITHDRAWN_MACRO):
            macro_area += size
        else:
            cell_area += size
        count += 1
    if not count:
        raise Failure(f"{netlist}: no cell instances")

    # The tap step removes the rows under the macros and their halos, so the core is taken as the
    # database's core polygon when it is an L, else as its bounding box less the notch clipped to it.
    core, source = core_box(design, core_units, site_width, row_height)
    if area(core) <= 0:
        raise Failure(f"empty core {core}")
    l_area = area(core) - area(intersection(core, notch))
    if core_units:
        core_points = [(x / design["scale"], y / design["scale"]) for x, y in core_units["polygon"]]
        if outline_shape(core_points)[0] == "L":
            l_area = polygon_area(corners_of(core_points))
            source = "core polygon"
    utilization = (cell_area + macro_area) / l_area
    row_area = sum(area(row_box(row, site_width, row_height)) for row in design["rows"])
    passed = abs(utilization - START_UTILIZATION) <= UTILIZATION_DRIFT
    table.add("utilization on the L", passed,
              f"{utilization:.1%} ({cell_area:.0f} um2 cells + {macro_area:.0f} um2 macros over {l_area:.0f} um2, "
              f"{source} {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um less the notch), "
              f"target {START_UTILIZATION:.0%} +- {UTILIZATION_DRIFT:.0%}, rows cover {row_area:.0f} um2")


def check_macros(table, design, notch, macros, macro_grid, macro_top_offset):
    banks = [component for component in design["components"] if component["master"] == MACRO]
    problems = []
    if len(banks) != MACRO_COUNT:
        problems.append(f"{len(banks)} macros, not {MACRO_COUNT}")
    unplaced = [bank["name"] for bank in banks if not bank["placed"]]
    if unplaced:
        raise Failure(f"macro {unplaced[0]} is not placed")
    badly_turned = [f"{bank['name']} {bank['orient']}" for bank in banks if bank["orient"] not in MACRO_ORIENTATIONS]
    if badly_turned:
        raise Failure(f"macro orientation {badly_turned[0]}, only {' '.join(sorted(MACRO_ORIENTATIONS))} are legal")
    boxes = {bank["name"]: placed_box(bank, macros) for bank in banks}

    # channels between macros
    names = sorted(boxes)
    narrow = []
    channels = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            distance = gap(boxes[first], boxes[second])
            if distance < MACRO_CHANNEL - 0.01:
                narrow.append(f"{first}-{second} {distance:.1f} um")
            a, b = boxes[first], boxes[second]
            if distance < 2 * MACRO_CHANNEL and (min(a[3], b[3]) > max(a[1], b[1]) or min(a[2], b[2]) > max(a[0], b[0])):
                if min(a[3], b[3]) > max(a[1], b[1]):
                    channels.append((min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3])))
                else:
                    channels.append((max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1])))
    soft = [rect for blockage in design["blockages"] if blockage["kind"] == "PLACEMENT" and blockage["soft"] for rect in blockage["rects"]]
    open_channels = [channel for channel in channels if channel[2] > channel[0] and channel[3] > channel[1] and not covered(channel, soft)]
    detail = f"{len(channels)} channels, narrowest {min((gap(boxes[a], boxes[b]) for i, a in enumerate(names) for b in names[i + 1:]), default=0):.1f} um"
    channel_problems = narrow[:2] + ([f"{len(open_channels)} channels without a soft blockage"] if open_channels else [])
    table.add("macro channels", not channel_problems, "; ".join(channel_problems) if channel_problems else detail)

    # grid
    off_grid = []
    for bank in banks:
        top = boxes[bank["name"]][3]
        steps = (top - macro_top_offset) / macro_grid
        if any(abs(value * 200 - round(value * 200)) > 1e-6 for value in (bank["x"], bank["y"])):
            off_grid.append(f"{bank['name']} off the manufacturing grid")
        elif abs(steps - round(steps)) * macro_grid > 0.0025:
            off_grid.append(f"{bank['name']} top edge {top:.3f} off the flow's macro grid")
    table.add("macros on grid", not off_grid, "; ".join(off_grid[:2]) if off_grid else
              f"{len(banks)} top edges {macro_top_offset} um above a multiple of {macro_grid} um")

    # groups
    queues = [bank for bank in banks if "u_queue" in bank["name"]]
    buffers = [bank for bank in banks if "u_fbuf" in bank["name"]]
    x1, y1, x2, y2 = design["die"]
    group_problems = []
    for label, group, inside in (
            ("queue", queues, lambda box: box[2] <= notch[0] and box[1] >= (y1 + y2) / 2 - MACRO_CHANNEL),
            ("frame buffer", buffers, lambda box: box[3] <= notch[1])):
        if len(group) != 4:
            group_problems.append(f"{len(group)} {label} banks")
            continue
        columns = {round(boxes[bank["name"]][0]) for bank in group}
        lines = {round(boxes[bank["name"]][1]) for bank in group}
        if len(columns) != 2 or len(lines) != 2:
            group_problems.append(f"{label} banks not 2 by 2")
        outside = [bank["name"] for bank in group if not inside(boxes[bank["name"]])]
        if outside:
            group_problems.append(f"{label} bank {outside[0]} out of its region")
    if len(buffers) == 4:
        middle = sum((boxes[bank["name"]][0] + boxes[bank["name"]][2]) / 2 for bank in buffers) / 4
        if not x1 + (x2 - x1) / 4 <= middle <= x2 - (x2 - x1) / 4:
            group_problems.append("frame buffer group not in the middle of the south arm")
    table.add("macro regions", not group_problems, "; ".join(group_problems) if group_problems else
              "queue banks 2 by 2 in the west arm's north half, frame-buffer banks 2 by 2 mid south arm")
    return queues


def edges_of(design, notch):
    x1, y1, x2, y2 = design["die"]
    return {
        "south": ((x1, y1), (x2, y1)),
        "east": ((x2, y1), (x2, notch[1])),
        "notch south": ((notch[0], notch[1]), (x2, notch[1])),
        "notch west": ((notch[0], notch[1]), (notch[0], y2)),
        "north": ((x1, y2), (notch[0], y2)),
        "west": ((x1, y1), (x1, y2)),
    }


def edge_of(pin, edges):
    for name, (start, end) in edges.items():
        if start[0] == end[0]:
            if abs(pin["x"] - start[0]) <= EDGE_TOLERANCE and min(start[1], end[1]) - EDGE_TOLERANCE <= pin["y"] <= max(start[1], end[1]) + EDGE_TOLERANCE:
                return name
        elif abs(pin["y"] - start[1]) <= EDGE_TOLERANCE and min(start[0], end[0]) - EDGE_TOLERANCE <= pin["x"] <= max(start[0], end[0]) + EDGE_TOLERANCE:
            return name
    return None


def check_pins(table, design, notch):
    signals = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    if not signals:
        raise Failure("the DEF has no signal pins")
    unplaced = [pin["name"] for pin in signals if not pin["placed"]]
    if unplaced:
        raise Failure(f"pin {unplaced[0]} is not placed")
    edges = edges_of(design, notch)
    side = {pin["name"]: edge_of(pin, edges) for pin in signals}
    problems = []
    loose = [name for name, edge in side.items() if edge is None]
    if loose:
        problems.append(f"{len(loose)} pins off the L's edges ({loose[0]})")
    layers = [pin["name"] for pin in signals if not pin["layers"] or any(layer not in SIGNAL_LAYERS for layer in pin["layers"])]
    if layers:
        problems.append(f"{len(layers)} pins off {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]} ({layers[0]})")

    def group(prefix):
        return [pin for pin in signals if pin["name"].startswith(prefix)]

    inner = (notch[0], notch[1])
    reach = min(notch[2] - notch[0], notch[3] - notch[1]) / 2
    dac = group("dac_") + group("core_clk")
    far = [pin["name"] for pin in dac if side[pin["name"]] not in ("notch south", "notch west")
           or math.hypot(pin["x"] - inner[0], pin["y"] - inner[1]) > reach]
    if not group("dac_") or far:
        problems.append(f"dac_ and core_clk pins not on the notch edges next to the inner corner ({far[0] if far else 'none placed'})")
    elif {side[pin["name"]] for pin in group("dac_")} != {"notch south", "notch west"}:
        problems.append("dac_ pins use only one notch edge")
    x1, y1, x2, y2 = design["die"]
    axis = group("s_axis_")
    stray = [pin["name"] for pin in axis if side[pin["name"]] != "west" or not y1 + (y2 - y1) / 4 <= pin["y"] <= y2 - (y2 - y1) / 4]
    if not axis or stray:
        problems.append(f"s_axis_ pins not mid west edge ({stray[0] if stray else 'none placed'})")
    hub = group("hub_")
    western = group("ring_") + group("scan_")
    south = [pin["name"] for pin in hub + western if side[pin["name"]] != "south"]
    if not hub or not western or south:
        problems.append(f"hub_, ring_ and scan_ pins not on the south edge ({south[0] if south else 'none placed'})")
    elif min(pin["x"] for pin in hub) <= max(pin["x"] for pin in western):
        problems.append("hub_ pins are not all east of the ring_ and scan_ pins")
    table.add("pin sides", not problems, "; ".join(problems) if problems else
              f"{len(signals)} pins on {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}, dac_ on both notch edges, s_axis_ west, hub_ east of ring_ and scan_ on the south edge")
    return axis


def check_orientation(table, design, queues, axis, macros):
    if not axis:
        raise Failure("no s_axis_ pins to locate the ingress")
    ingress = (sum(pin["x"] for pin in axis) / len(axis), sum(pin["y"] for pin in axis) / len(axis))
    wrong = []
    for bank in queues:
        centres = {0: [], 1: []}
        for name, pin in macros[MACRO]["pins"].items():
            port = re.search(r"(\d)(?:\[|$)", name)
            if pin["direction"] == "INOUT" or not port or not pin["rects"]:
                continue
            layer, rect = pin["rects"][0]
            centres[int(port.group(1))].append(transform(bank, macros, ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)))
        distance = {}
        for port, points in centres.items():
            if not points:
                raise Failure(f"the macro LEF has no port {port} pins")
            centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
            distance[port] = math.hypot(centre[0] - ingress[0], centre[1] - ingress[1])
        if distance[0] >= distance[1]:
            wrong.append(f"{bank['name']} {bank['orient']}")
    table.add("macro orientation", not wrong and len(queues) == 4,
              f"port 0 turned away from the ingress: {', '.join(wrong)}" if wrong else
              f"all of {' '.join(sorted(MACRO_ORIENTATIONS))}, queue port 0 toward the ingress")


def check_routing(table, design):
    layers = {}
    for net in design["nets"]:
        for layer, half_width, first, second in net["segments"]:
            if first != second:
                layers.setdefault(layer, net["name"])
    wrong = {layer: name for layer, name in layers.items() if layer not in SIGNAL_LAYERS}
    if wrong:
        detail = ", ".join(f"{layer} ({name})" for layer, name in sorted(wrong.items()))
        table.add("signal layers", False, f"signal wiring on {detail}")
    elif layers:
        table.add("signal layers", True, f"signal wiring on {' '.join(sorted(layers))}")
    else:
        table.add("signal layers", True, "no signal wiring yet, the flow's limit is checked above")


def check_scan(table, design, macros):
    masters = {component["name"]: component["master"] for component in design["components"]}
    drivers = {}
    loads = {}
    for net in design["nets"]:
        for inst, pin in net["connections"]:
            if inst == "PIN":
                port = next((item for item in design["pins"] if item["name"] == pin), None)
                if port is None:
                    raise Failure(f"net {net['name']} names an unknown pin {pin}")
                (drivers if port["direction"] == "INPUT" else loads).setdefault(net["name"], []).append(("PIN", pin))
                continue
            if inst not in masters or masters[inst] not in macros:
                raise Failure(f"net {net['name']} names instance {inst} without a known master")
            cell = macros[masters[inst]]
            if pin not in cell["pins"]:
                raise Failure(f"net {net['name']} names pin {pin} that {masters[inst]} lacks")
            (drivers if cell["pins"][pin]["direction"] == "OUTPUT" else loads).setdefault(net["name"], []).append((inst, pin))
    net_of = {}
    for net in design["nets"]:
        for inst, pin in net["connections"]:
            net_of[(inst, pin)] = net["name"]

    def passing(master):
        return re.search(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)", master) is not None

    def single_input(inst):
        pins = [name for name, pin in macros[masters[inst]]["pins"].items() if pin["direction"] == "INPUT"]
        return pins[0] if len(pins) == 1 else None

    # A boundary flop in mid-chain also drives its own output port, so only scan_out ports end a chain.
    def next_stages(net, seen):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("PIN", pin))
            elif pin == "SCD":
                found.append((inst, pin))
            elif passing(masters[inst]) and inst not in seen:
                seen.add(inst)
                for name, item in macros[masters[inst]]["pins"].items():
                    if item["direction"] == "OUTPUT" and (inst, name) in net_of:
                        found.extend(next_stages(net_of[(inst, name)], seen))
        return found

    def clock_of(inst):
        pin = next((name for name in ("CLK", "CLK_N") if (inst, name) in net_of), None)
        seen = set()
        while pin is not None:
            net = net_of[(inst, pin)]
            source = drivers.get(net, [])
            if len(source) != 1:
                return None
            inst, pin = source[0]
            if inst == "PIN":
                return pin
            if inst in seen:
                return None
            seen.add(inst)
            master = masters[inst]
            if "dlclkp" in master:
                pin = "CLK"
            elif passing(master):
                pin = single_input(inst)
            else:
                return None
            if (inst, pin) not in net_of:
                return None
        return None

    # spare flops are on no chain
    every_flop = [name for name, master in masters.items() if re.search(r"__s?e?df", master)]
    spares = [name for name in every_flop if name.startswith("spare_")]
    flops = [name for name in every_flop if not name.startswith("spare_")]
    scan_flops = {name for name in flops if re.search(r"__s", masters[name])}
    chains = []
    on_chain = set()
    problems = []
    for index in range(len(CHAIN_CLOCK)):
        port = f"scan_in[{index}]"
        net = next((pin["net"] for pin in design["pins"] if pin["name"] == port), None)
        if net is None:
            raise Failure(f"no port {port}")
        length = 0
        clocks = set()
        last = None
        ended = False
        while True:
            stages = next_stages(net, set())
            if len(stages) != 1:
                problems.append(f"{port}: {len(stages)} next stages after {length} flops")
                break
            inst, pin = stages[0]
            if inst == "PIN":
                ended = pin == f"scan_out[{index}]"
                if not ended:
                    problems.append(f"{port} ends on {pin}")
                break
            if inst in on_chain:
                problems.append(f"{port} meets {inst} twice")
                break
            on_chain.add(inst)
            length += 1
            last = inst
            clocks.add(clock_of(inst))
            outputs = [name for name, item in macros[masters[inst]]["pins"].items() if item["direction"] == "OUTPUT" and (inst, name) in net_of]
            if len(outputs) != 1:
                nets = [net_of[(inst, name)] for name in outputs if next_stages(net_of[(inst, name)], set())]
                if len(nets) != 1:
                    problems.append(f"{port}: {inst} has {len(nets)} scan outputs")
                    break
                net = nets[0]
            else:
                net = net_of[(inst, outputs[0])]
        if ended and length == 0:
            problems.append(f"{port} holds no flip-flop")
        if ended and last and re.search(r"stage1", last):
            problems.append(f"{port} ends on a synchronizer's first stage {last}")
        if None in clocks:
            problems.append(f"{port}: a flip-flop's clock was not traced to a port")
        if len(clocks) > 1:
            problems.append(f"{port} mixes {' '.join(sorted(str(clock) for clock in clocks))}")
        elif clocks and clocks != {CHAIN_CLOCK[index]}:
            problems.append(f"{port} is on {next(iter(clocks))}, not {CHAIN_CLOCK[index]}")
        chains.append((port, length, clocks))
    unscanned = len(flops) - len(scan_flops)
    loose = len(scan_flops - on_chain)
    if unscanned:
        problems.append(f"{unscanned} flip-flops without scan")
    if loose:
        problems.append(f"{loose} scan flip-flops on no chain")
    counts = {}
    for port, length, clocks in chains:
        if length and len(clocks) == 1:
            counts[next(iter(clocks))] = counts.get(next(iter(clocks)), 0) + 1
    if counts != SCAN_CHAINS and not problems:
        problems.append(f"chains by clock {counts}")
    lengths = [length for port, length, clocks in chains]
    table.add("scan chains", not problems, "; ".join(problems[:3]) if problems else
              f"8 chains of {min(lengths)} to {max(lengths)} flops, {len(scan_flops)} scan flops, by clock {counts}, "
              f"{len(spares)} spare flops left out")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed block")
    parser.add_argument("--layout", default=f"build/{DESIGN}/final.odb", help="placed design, .odb or .def")
    parser.add_argument("--netlist", default=f"build/{DESIGN}/synth.v", help="synthesized netlist for the starting utilization")
    parser.add_argument("--also", nargs="*", default=[], help="further netlists and DEFs searched for the 512x32 macro")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--cell-lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"))
    parser.add_argument("--macro-lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), f"sky130A/libs.ref/sky130_sram_macros/lef/{MACRO}.lef"))
    # the withdrawn macro's LEF only sizes a planted instance, so that it fails on its own row
    parser.add_argument("--withdrawn-lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), f"sky130A/libs.ref/sky130_sram_macros/lef/{WITHDRAWN_MACRO}.lef"))
    options = parser.parse_args()

    table = Table()
    try:
        with tempfile.TemporaryDirectory() as folder:
            layout = options.layout
            if not os.path.isfile(layout):
                raise Failure(f"no layout {layout}")
            if layout.endswith(".odb"):
                def_path, core_units = odb_to_def(os.path.abspath(layout), folder)
            else:
                def_path, core_units = layout, None
            print(f"read: layout {layout}, netlist {options.netlist}, settings {options.settings}")
            check_withdrawn(table, [options.netlist] + [path for path in options.also if not path.endswith(".def")],
                            [def_path] + [path for path in options.also if path.endswith(".def")])
            grid = check_settings(table, options.settings)
            macros = read_lef([options.cell_lef, options.macro_lef, options.withdrawn_lef])
            design = read_def(def_path)
            notch = find_notch(design)
            check_outline(table, design, notch, grid, core_units)
            check_notch(table, design, notch, macros)
            check_utilization(table, design, notch, macros, options.netlist, core_units,
                              float(grid["site_width"]), float(grid["row_height"]))
            queues = check_macros(table, design, notch, macros, float(grid["macro_grid"]), float(grid["macro_top_offset"]))
            axis = check_pins(table, design, notch)
            check_orientation(table, design, queues, axis, macros)
            check_routing(table, design)
            check_scan(table, design, macros)
    except (Failure, OSError, ValueError, KeyError, IndexError, subprocess.TimeoutExpired) as error:
        table.add("run", False, f"{type(error).__name__}: {error}" if not isinstance(error, Failure) else str(error))
    table.show()
    print("FLOORPLAN FAIL" if table.failed() else "FLOORPLAN PASS")
    return 1 if table.failed() else 0


if __name__ == "__main__":
    sys.exit(main())
