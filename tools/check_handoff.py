#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys
import tempfile

DESIGN = "barnstaple_rtx"
CORNERS = {"ss_100C_1v60": (1.60, 100.0), "tt_025C_1v80": (1.80, 25.0), "ff_n40C_1v95": (1.95, -40.0)}
MODES = {"func": ({"core_clk": 12.5, "axis_clk": 20.0, "ring_clk": 50.0}, "0"),
         "shift": ({"core_clk": 50.0, "axis_clk": 50.0, "ring_clk": 50.0}, "1")}
SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}
SUPPLY_LAYER = "met5"
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
TOLERANCE = 0.001
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_DIR = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_fd_sc_hd")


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


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"no file {path}")
    return open(path, errors="replace").read()


# outline

def read_outline(path):
    units = None
    die = []
    for line in read(path).splitlines():
        fields = line.split()
        if fields and fields[0] == "units":
            units = float(fields[1])
        elif fields and fields[0] == "die":
            die = [int(value) for value in fields[1:]]
    if not units or len(die) < 8 or len(die) % 2:
        raise Failure(f"{path}: no units or die polygon")
    points = []
    for index in range(0, len(die), 2):
        point = (die[index] / units, die[index + 1] / units)
        if not points or point != points[-1]:
            points.append(point)
    if points[0] == points[-1]:
        points.pop()
    x1, y1 = min(x for x, y in points), min(y for x, y in points)
    x2, y2 = max(x for x, y in points), max(y for x, y in points)
    rest = set(points) - {(x1, y1), (x2, y1), (x1, y2)}
    if len(points) != 6 or len(rest) != 3 or (x2, y2) in points:
        raise Failure(f"{path}: the die is not an L with its notch at the northeast corner ({len(points)} corners)")
    notch = (min(x for x, y in rest), min(y for x, y in rest), x2, y2)
    return (x1, y1, x2, y2), notch


# lef

def read_lef(path):
    text = read(path)
    macro = re.search(r"^\s*MACRO\s+" + DESIGN + r"\b(.*?)^\s*END\s+" + DESIGN + r"\s*$", text, re.S | re.M)
    if not macro:
        raise Failure(f"{path}: no MACRO {DESIGN}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise Failure(f"{path}: no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        pins[pin.group(1)] = {"direction": direction.group(1) if direction else "",
                              "use": use.group(1) if use else "SIGNAL", "shapes": shapes(pin.group(2), path)}
    obstructions = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    if not obstructions:
        raise Failure(f"{path}: no OBS")
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins,
            "obstructions": shapes(obstructions.group(1), path)}


def shapes(text, path):
    found = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "CLASS", "SHAPE"):
            if len(words) > 1 and words[-2] == "LAYER":
                layer = words[-1]
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [float(value) for value in words[1:] if value not in ("MASK",)]
            if len(values) != 4 or layer is None:
                raise Failure(f"{path}: unparsed '{statement.strip()}'")
            found.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                  max(values[0], values[2]), max(values[1], values[3]))))
        elif words[0] in ("POLYGON", "VIA", "PATH"):
            raise Failure(f"{path}: {words[0]} geometry is not handled")
        else:
            raise Failure(f"{path}: unparsed '{statement.strip()[:60]}'")
    return found


def overlaps(rect, box):
    return min(rect[2], box[2]) - max(rect[0], box[0]) > TOLERANCE and min(rect[3], box[3]) - max(rect[1], box[1]) > TOLERANCE


def covered(target, rects):
    xs = sorted({target[0], target[2]} | {value for rect in rects for value in (rect[0], rect[2]) if target[0] < value < target[2]})
    ys = sorted({target[1], target[3]} | {value for rect in rects for value in (rect[1], rect[3]) if target[1] < value < target[3]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (bottom + top) / 2)
            if not any(rect[0] <= middle[0] <= rect[2] and rect[1] <= middle[1] <= rect[3] for rect in rects):
                return False
    return True


def on_outline(rect, box, notch):
    edges = [((box[0], box[1]), (box[2], box[1])), ((box[2], box[1]), (box[2], notch[1])),
             ((notch[0], notch[1]), (box[2], notch[1])), ((notch[0], notch[1]), (notch[0], box[3])),
             ((box[0], box[3]), (notch[0], box[3])), ((box[0], box[1]), (box[0], box[3]))]
    for start, end in edges:
        if start[0] == end[0]:
            if (abs(rect[0] - start[0]) < TOLERANCE or abs(rect[2] - start[0]) < TOLERANCE) and rect[1] >= start[1] - TOLERANCE and rect[3] <= end[1] + TOLERANCE:
                return True
        elif (abs(rect[1] - start[1]) < TOLERANCE or abs(rect[3] - start[1]) < TOLERANCE) and rect[0] >= start[0] - TOLERANCE and rect[2] <= end[0] + TOLERANCE:
            return True
    return False


def netlist_ports(path):
    text = read(path)
    module = re.search(r"^\s*module\s+" + DESIGN + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise Failure(f"{path}: no module {DESIGN}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    return ports, module.group(1)


def check_abstract(table, lef_path, box, notch, ports):
    lef = read_lef(lef_path)
    problems = []
    if abs(lef["size"][0] - (box[2] - box[0])) > TOLERANCE or abs(lef["size"][1] - (box[3] - box[1])) > TOLERANCE:
        problems.append(f"SIZE {lef['size'][0]} BY {lef['size'][1]} is not the die box")
    arms = [(box[0], box[1], box[2], notch[1]), (box[0], notch[1], notch[0], box[3])]
    layers = sorted({layer for layer, rect in lef["obstructions"]})
    for layer in layers:
        rects = [rect for name, rect in lef["obstructions"] if name == layer]
        inside = [rect for rect in rects if overlaps(rect, notch)]
        if inside:
            problems.append(f"{layer} obstruction in the notch ({' '.join(f'{value:g}' for value in inside[0])})")
        if not all(covered(arm, rects) for arm in arms):
            problems.append(f"{layer} obstructions leave part of the L open")
    for layer in sorted(SIGNAL_LAYERS | {SUPPLY_LAYER}):
        if layer not in layers:
            problems.append(f"no {layer} obstruction")
    pinned = [name for name, pin in lef["pins"].items() for layer, rect in pin["shapes"] if overlaps(rect, notch)]
    if pinned:
        problems.append(f"{len(pinned)} pin shapes in the notch ({pinned[0]})")
    table.add("abstract outline", not problems, "; ".join(problems[:4]) if problems else
              f"{len(layers)} layers obstructed over the L only, notch from ({notch[0]:g}, {notch[1]:g}) clear, "
              f"SIZE {lef['size'][0]:g} BY {lef['size'][1]:g}")

    problems = []
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    if missing:
        problems.append(f"{len(missing)} ports missing ({missing[0]})")
    if extra:
        problems.append(f"{len(extra)} pins not in the netlist ({extra[0]})")
    turned = [name for name in signals if name in ports and signals[name]["direction"] != ports[name]]
    if turned:
        problems.append(f"{len(turned)} pins with another direction ({turned[0]})")
    off_edge = [name for name, pin in signals.items()
                if not pin["shapes"] or not any(on_outline(rect, box, notch) for layer, rect in pin["shapes"])]
    if off_edge:
        problems.append(f"{len(off_edge)} pins off the L's edges ({off_edge[0]})")
    off_layer = [name for name, pin in signals.items() if any(layer not in SIGNAL_LAYERS for layer, rect in pin["shapes"])]
    if off_layer:
        problems.append(f"{len(off_layer)} pins off met1-met4 ({off_layer[0]})")
    strap_count = {}
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use:
            problems.append(f"no supply pin {name} with USE {use}")
            continue
        if not pin["shapes"] or any(layer != SUPPLY_LAYER for layer, rect in pin["shapes"]):
            problems.append(f"{name} not on {SUPPLY_LAYER} alone")
        strap_count[name] = len(pin["shapes"])
    table.add("abstract pins", not problems, "; ".join(problems[:4]) if problems else
              f"{len(signals)} signal pins on the L's edges as in the netlist, "
              + ", ".join(f"{name} {count} {SUPPLY_LAYER} straps" for name, count in strap_count.items()))
    return len(lef["pins"])


# liberty

def liberty_delays(text):
    values = []
    for block in re.finditer(r"cell_rise\s*\(\w+\)\s*\{.*?values\(\"([^)]*)\"\)", text, re.S):
        values.extend(float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", block.group(1)))
    return values


def check_liberty(table, handoff, ports):
    problems = []
    means = {}
    for corner, (voltage, temperature) in CORNERS.items():
        path = os.path.join(handoff, f"{DESIGN}_{corner}.lib")
        text = read(path)
        if not re.search(r"^\s*library\s*\(\s*" + DESIGN + "_" + corner + r"\s*\)", text, re.M):
            problems.append(f"{corner}: library name")
        if not re.search(r"cell\s*\(\s*\"?" + DESIGN + r"\"?\s*\)", text):
            problems.append(f"{corner}: no cell {DESIGN}")
        nominal = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
        heat = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
        if not nominal or abs(float(nominal.group(1)) - voltage) > 1e-6 or not heat or abs(float(heat.group(1)) - temperature) > 1e-6:
            problems.append(f"{corner}: nominal {nominal.group(1) if nominal else '?'} V {heat.group(1) if heat else '?'} C")
        # write_timing_model gives the supplies as plain input pins
        names = set(re.findall(r"^\s*pin\s*\(\"?([^\")]+)\"?\)", text, re.M))
        if not set(SUPPLIES) <= names:
            problems.append(f"{corner}: no supply pins")
        names -= set(SUPPLIES)
        if names != set(ports):
            missing = sorted(set(ports) - names)
            problems.append(f"{corner}: pins differ from the netlist ({missing[0] if missing else sorted(names - set(ports))[0]})")
        delays = liberty_delays(text)
        if not delays:
            problems.append(f"{corner}: no cell_rise table")
        else:
            means[corner] = sum(delays) / len(delays)
    if len(means) == 3 and not means["ff_n40C_1v95"] < means["tt_025C_1v80"] < means["ss_100C_1v60"]:
        problems.append("the mean output delay does not rise from ff to tt to ss, so a view holds another corner's timing")
    table.add("liberty views", not problems, "; ".join(problems[:3]) if problems else
              "3 corners, pins as in the netlist with VPWR and VGND as inputs, mean cell_rise " + ", ".join(f"{corner} {value:.3f} ns" for corner, value in means.items()))


# parasitics

def check_parasitics(table, handoff):
    problems = []
    totals = {}
    for corner in CORNERS:
        path = os.path.join(handoff, f"{DESIGN}_{corner}.spef")
        if not os.path.isfile(path):
            problems.append(f"no {path}")
            continue
        nets = 0
        total = 0.0
        with open(path, errors="replace") as handle:
            head = handle.read(2000)
            if f'*DESIGN "{DESIGN}"' not in head or "*C_UNIT 1 PF" not in head:
                problems.append(f"{corner}: header")
            handle.seek(0)
            for line in handle:
                if line.startswith("*D_NET"):
                    fields = line.split()
                    nets += 1
                    total += float(fields[2])
        totals[corner] = (nets, total)
    if len(totals) == 3:
        caps = {corner: value[1] for corner, value in totals.items()}
        if len({value[0] for value in totals.values()}) != 1 or min(value[0] for value in totals.values()) < 1000:
            problems.append("net counts " + " ".join(str(value[0]) for value in totals.values()))
        if not caps["ff_n40C_1v95"] < caps["tt_025C_1v80"] < caps["ss_100C_1v60"]:
            problems.append("total capacitance does not fall from the max to the min RC corner")
    table.add("parasitics", not problems, "; ".join(problems) if problems else
              f"{next(iter(totals.values()))[0]} nets in each corner, total " +
              ", ".join(f"{corner} {value[1]:.1f} pF" for corner, value in totals.items()))


# netlist and constraints

def check_netlist(table, body, ports):
    cells = re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+\\?(\S+)\s*\(", body, re.M)
    # spare flops are on no chain
    spares = [cell for cell, name in cells if name.startswith("spare_") and re.match(r"sky130_fd_sc_hd__s?df", cell)]
    scan = [cell for cell, name in cells if re.match(r"sky130_fd_sc_hd__sdf", cell) and not name.startswith("spare_")]
    plain = [cell for cell, name in cells if re.match(r"sky130_fd_sc_hd__(df|edf|dfx|dfr|dfs)", cell) and not name.startswith("spare_")]
    macros = len(re.findall(r"^\s*sky130_sram_1kbyte_1rw1r_32x256_8\s+\S+\s*\(", body, re.M))
    scan_ports = [name for name in ports if re.match(r"scan_(in|out)\[\d\]$", name)]
    problems = []
    if not scan or plain:
        problems.append(f"{len(scan)} scan flip-flops, {len(plain)} without scan")
    if len(scan_ports) != 16:
        problems.append(f"{len(scan_ports)} scan ports, 16 expected")
    if macros != 8:
        problems.append(f"{macros} SRAM instances, 8 expected")
    table.add("netlist", not problems, "; ".join(problems) if problems else
              f"{len(cells)} cells, {len(scan)} scan flip-flops and none without, {len(spares)} spare flip-flops left out, "
              f"16 scan ports, {macros} SRAMs")


# spare map

def read_csv(path, header):
    read(path)
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != header:
        raise Failure(f"{path}: header is not {','.join(header)}")
    if any(len(row) != len(header) for row in rows[1:]):
        raise Failure(f"{path}: a row without {len(header)} fields")
    return rows[1:]


def check_spares(table, handoff, body, box, notch):
    groups = read_csv(os.path.join(handoff, "spare_map.csv"), ["group", "region", "x_um", "y_um", "cells", "area_um2"])
    cells = read_csv(os.path.join(handoff, "spare_map_cells.csv"), ["instance", "group", "kind", "master", "x_um", "y_um", "orient"])
    problems = []
    sizes = {}
    regions = {"west": 0, "east": 0}

    def outside(x, y):
        return not (box[0] <= x <= box[2] and box[1] <= y <= box[3]) or (x > notch[0] and y > notch[1])

    for name, region, x, y, count, area in groups:
        if outside(float(x), float(y)) or float(area) <= 0:
            problems.append(f"group {name} centred off the L or without area")
        if not re.fullmatch(r"spare_(west|east)_\d+", name) or not name.startswith(f"spare_{region}_"):
            problems.append(f"group {name} in region {region}")
            continue
        if name in sizes:
            problems.append(f"group {name} listed twice")
        sizes[name] = int(count)
        regions[region] += 1
    empty = [region for region, count in regions.items() if count == 0]
    if empty:
        problems.append(f"no {' or '.join(empty)} group")
    listed = {}
    for instance, group, kind, master, x, y, orient in cells:
        if outside(float(x), float(y)):
            problems.append(f"{instance} off the L")
        listed[group] = listed.get(group, 0) + 1
        if not instance.startswith(group + "_"):
            problems.append(f"{instance} listed under {group}")
    counted = [group for group in set(sizes) | set(listed) if sizes.get(group) != listed.get(group)]
    if counted:
        problems.append(f"cell counts differ from the cell list in {len(counted)} of the groups ({sorted(counted)[0]})")
    instances = {name for name in re.findall(r"^\s*\w+\s+\\?(spare_\S+)\s*\(", body, re.M)}
    mapped = {row[0] for row in cells}
    if instances != mapped:
        extra = sorted(instances - mapped) + sorted(mapped - instances)
        problems.append(f"{len(instances ^ mapped)} spare cells in only one of the netlist and the map ({extra[0]})")
    table.add("spare map", not problems, "; ".join(problems[:3]) if problems else
              f"{len(sizes)} groups (west {regions['west']}, east {regions['east']}) of {len(cells)} cells, "
              "the same spare cells as the netlist")


def check_constraints(table, handoff, netlist_body):
    instances = set(name.replace("\\", "") for name in re.findall(r"^\s*\w+\s+(\\?\S+)\s*\(", netlist_body, re.M))
    problems = []
    for mode, (periods, case) in MODES.items():
        text = read(os.path.join(handoff, f"{DESIGN}.{mode}.sdc"))
        for word in ("source", "at_mean_arrival", "/opt/signoff"):
            if re.search(r"(^|\W)" + re.escape(word) + r"\b", text, re.M):
                problems.append(f"{mode}: '{word}' left in")
        for clock, period in periods.items():
            match = re.search(r"create_clock\s+-name\s+" + clock + r"\s+-period\s+([\d.]+)", text)
            if not match or abs(float(match.group(1)) - period) > 1e-6:
                problems.append(f"{mode}: {clock} period {match.group(1) if match else 'missing'}")
        for port in ("scan_en", "test_mode"):
            if not re.search(r"set_case_analysis\s+" + case + r"\s+\[get_ports\s+\{?" + port + r"\}?\]", text):
                problems.append(f"{mode}: {port} not held at {case}")
        references = set(re.findall(r"-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]", text))
        unknown = [pin for pin in references if pin.rsplit("/", 1)[0] not in instances]
        if unknown:
            problems.append(f"{mode}: reference pin {unknown[0]} not in the netlist")
        if not references:
            problems.append(f"{mode}: no port budget is tied to a reference pin")
    table.add("constraints", not problems, "; ".join(problems[:3]) if problems else
              "func and shift without source or at_mean_arrival, periods and test controls as the modes, reference pins in the netlist")


def tool(command, script, timeout):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        name = handle.name
    try:
        result = subprocess.run(command + [name], capture_output=True, text=True, timeout=timeout)
    finally:
        os.unlink(name)
    return result


def check_reading(table, handoff, lef_path, macro_lef, macro_lib):
    problems = []
    details = []
    tech_lef = os.path.join(CELL_DIR, "techlef/sky130_fd_sc_hd__nom.tlef")
    cell_lib = os.path.join(CELL_DIR, "lib/sky130_fd_sc_hd__tt_025C_1v80.lib")
    for path in (tech_lef, cell_lib, macro_lef, macro_lib):
        if not os.path.isfile(path):
            raise Failure(f"no file {path}")
    script = (f"read_lef {{{tech_lef}}}\nread_lef {{{lef_path}}}\n"
              f"set master [[ord::get_db] findMaster {DESIGN}]\n"
              "puts \"abstract [llength [$master getMTerms]] pins [llength [$master getObstructions]] obstructions\"\n")
    result = tool(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2"], script, 120)
    match = re.search(r"^abstract (\d+) pins (\d+) obstructions", result.stdout, re.M)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if re.search(r"\[ERROR|^Error", line)]
    if result.returncode != 0 or not match or errors:
        problems.append(f"the abstract does not read: {(errors or [result.stderr.strip()[-120:]])[0]}")
    else:
        details.append(f"abstract read with {match.group(1)} pins and {match.group(2)} obstructions")

    for mode in MODES:
        script = (f"read_liberty {{{cell_lib}}}\nread_liberty {{{macro_lib}}}\n"
                  f"read_verilog {{{os.path.join(handoff, DESIGN + '.v')}}}\nlink_design {DESIGN}\n"
                  "puts \"constraints\"\n"
                  f"read_sdc {{{os.path.join(handoff, DESIGN + '.' + mode + '.sdc')}}}\n"
                  "puts \"clocks [llength [all_clocks]]\"\n")
        result = tool(["sta", "-no_init", "-no_splash", "-exit"], script, 600)
        output = result.stdout + result.stderr
        lines = output[output.find("constraints\n"):].splitlines() if "constraints\n" in output else []
        trouble = [line for line in lines if re.search(r"warning|error", line, re.I)]
        if result.returncode != 0 or not lines or trouble or not re.search(r"^clocks 3$", result.stdout, re.M):
            problems.append(f"{mode} constraints do not read alone: {(trouble or [result.stderr.strip()[-120:] or 'no clocks line'])[0]}")
        else:
            details.append(f"{mode} constraints read alone in sta over the netlist without a warning")
    table.add("views read", not problems, "; ".join(problems) if problems else ", ".join(details))


def check_layout(table, handoff, final_gds):
    target = os.path.join(handoff, f"{DESIGN}.gds")
    digests = []
    for path in (target, final_gds):
        if not os.path.isfile(path):
            raise Failure(f"no file {path}")
        digest = hashlib.md5()
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
        digests.append(digest.hexdigest())
    python = os.environ.get("PYTHON_EXE", "python3")
    script = ("import klayout.db as db, sys\nlayout = db.Layout()\nlayout.read(sys.argv[1])\n"
              "top = layout.top_cells()\nprint('tops', ' '.join(cell.name for cell in top))\n"
              "print('cells', layout.cells())\n"
              "print('srams', sum(1 for cell in layout.each_cell() if cell.name.startswith('sky130_sram_1kbyte')))\n")
    result = subprocess.run([python, "-c", script, target], capture_output=True, text=True, timeout=300)
    tops = re.search(r"^tops (.*)$", result.stdout, re.M)
    srams = re.search(r"^srams (\d+)$", result.stdout, re.M)
    problems = []
    if digests[0] != digests[1]:
        problems.append("not the same file as the final GDS")
    if result.returncode != 0 or not tops:
        problems.append(f"klayout could not read it: {result.stderr.strip()[-120:]}")
    elif tops.group(1).split() != [DESIGN]:
        problems.append(f"top cells {tops.group(1)}")
    elif not srams or int(srams.group(1)) < 1:
        problems.append("no SRAM cell merged")
    table.add("layout", not problems, "; ".join(problems) if problems else
              f"copy of the final GDS, one top cell {DESIGN}, SRAM layout merged")


def main():
    parser = argparse.ArgumentParser(description="hand-off views of the block")
    parser.add_argument("--handoff", default=f"build/{DESIGN}/handoff")
    parser.add_argument("--outline", default=f"build/{DESIGN}/reports/handoff_outline.txt")
    parser.add_argument("--lef", help="abstract to check, by default the one in the hand-off folder")
    parser.add_argument("--gds", default=f"build/{DESIGN}/final.gds", help="the final GDS that the hand-off copies")
    parser.add_argument("--macro-lef", default="build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef")
    parser.add_argument("--macro-lib", default="build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib")
    options = parser.parse_args()
    lef_path = options.lef or os.path.join(options.handoff, f"{DESIGN}.lef")

    table = Table()
    try:
        print(f"read: {options.handoff}, abstract {lef_path}, outline {options.outline}")
        box, notch = read_outline(options.outline)
        ports, body = netlist_ports(os.path.join(options.handoff, f"{DESIGN}.v"))
        check_abstract(table, lef_path, box, notch, ports)
        check_liberty(table, options.handoff, ports)
        check_parasitics(table, options.handoff)
        check_netlist(table, body, ports)
        check_constraints(table, options.handoff, body)
        check_reading(table, options.handoff, lef_path, options.macro_lef, options.macro_lib)
        check_layout(table, options.handoff, options.gds)
        check_spares(table, options.handoff, body, box, notch)
    except (Failure, OSError, ValueError, KeyError, IndexError, subprocess.TimeoutExpired) as error:
        table.add("run", False, str(error) if isinstance(error, Failure) else f"{type(error).__name__}: {error}")
    table.show()
    print("HANDOFF FAIL" if table.failed() else "HANDOFF PASS")
    return 1 if table.failed() else 0


if __name__ == "__main__":
    sys.exit(main())
