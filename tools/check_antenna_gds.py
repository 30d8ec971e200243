#!/usr/bin/env python3
"""Antenna check on the GDS, with the metal, gates and diffusion inside the SRAMs and the cells.

check_antennas judges the routed wires by the LEF views, so it sees of a macro only the values that its
LEF states. This check traces the streamed layout itself. For each routing layer of the technology LEF,
from li1 to met5, the shapes are traced through that layer, every layer below it and the cut layer above
it (the partial model, ANTENNAMODEL OXIDE1). A net with gate area fails when the layer's side area
(perimeter times the LEF's THICKNESS) over the gate area is above the layer's ANTENNADIFFSIDEAREARATIO at
the net's diffusion area, or the cut's area over the gate area is above the cut's ANTENNADIFFAREARATIO.
Gate area is poly over diff. Diffusion area is diff outside poly that the traced layers reach, so a
driver or a diode counts only from the layer that joins it. A piecewise-linear ratio is interpolated
between its points and extended along its last segment, as OpenROAD reads it.

A failing net is named from the DEF: the instances whose boxes hold its gates, the nets that all of them
share, and where several remain, the one whose routed segments on the layer lie on the traced metal.

Usage: check_antenna_gds.py --gds GDS --top CELL --tech-lef TLEF [--def DEF --lef LEF...] [--report FILE]
The last line is ANTENNA PASS or ANTENNA FAIL; the exit code is 0 only for a pass.
"""
import argparse
import bisect
import re
import sys
import time

import klayout.db as db

# sky130 GDS layers (layer, datatype): drawing and pin shapes of each conductor
FRONT = {"diff": [(65, 20)], "poly": [(66, 20)], "licon": [(66, 44)]}
STACK = [  # routing layer, its GDS layers, the cut above it and that cut's GDS layers
    ("li1", [(67, 20), (67, 16)], "mcon", [(67, 44)]),
    ("met1", [(68, 20), (68, 16)], "via", [(68, 44)]),
    ("met2", [(69, 20), (69, 16)], "via2", [(69, 44)]),
    ("met3", [(70, 20), (70, 16)], "via3", [(70, 44)]),
    ("met4", [(71, 20), (71, 16)], "via4", [(71, 44)]),
    ("met5", [(72, 20), (72, 16)], None, []),
]
SUPPLY_NETS = {"VPWR", "VGND", "vccd1", "vssd1", "VDD", "VSS"}


class Failure(Exception):
    pass


# ---------------------------------------------------------------------------------------------------
# technology LEF
def read_pwl(text):
    points = [(float(a), float(b)) for a, b in re.findall(r"\(\s*([-0-9.eE]+)\s+([-0-9.eE]+)\s*\)", text)]
    if len(points) < 2:
        raise Failure("unparsed PWL: %s" % text)
    return points


def read_tech(path):
    """THICKNESS and diffusion ratios of every layer; any other antenna keyword fails the check."""
    layers = {}
    name = None
    known = {"ANTENNAMODEL", "ANTENNADIFFSIDEAREARATIO", "ANTENNADIFFAREARATIO"}
    for raw in open(path):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layers[name] = {}
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif name is not None:
            if words[0].startswith("ANTENNA") and words[0] not in known:
                raise Failure("technology LEF: antenna keyword %s on %s is not read by this check" % (words[0], name))
            if words[0] == "THICKNESS":
                layers[name]["thickness"] = float(words[1])
            elif words[0] == "ANTENNAMODEL":
                if words[1] != "OXIDE1":
                    raise Failure("technology LEF: %s has antenna model %s" % (name, words[1]))
            elif words[0] == "ANTENNADIFFSIDEAREARATIO":
                layers[name]["side"] = read_pwl(line)
            elif words[0] == "ANTENNADIFFAREARATIO":
                layers[name]["cut"] = read_pwl(line)
    for metal, _, cut, _ in STACK:
        rules = layers.get(metal, {})
        if "thickness" not in rules or "side" not in rules:
            raise Failure("technology LEF: %s lacks THICKNESS or ANTENNADIFFSIDEAREARATIO" % metal)
        if cut is not None and "cut" not in layers.get(cut, {}):
            raise Failure("technology LEF: %s lacks ANTENNADIFFAREARATIO" % cut)
    return layers


def pwl(points, x):
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if x1 <= x < x2:
            return y1 + (x - x1) * (y2 - y1) / (x2 - x1)
    if x < points[0][0]:
        return points[0][1]
    (x1, y1), (x2, y2) = points[-2], points[-1]
    return y2 + (x - x2) * (y2 - y1) / (x2 - x1)


# ---------------------------------------------------------------------------------------------------
# DEF names
class Names:
    def __init__(self, def_path, lef_paths):
        self.sizes = {}
        for path in lef_paths:
            macro = None
            for line in open(path):
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                    macro = None
        self.insts = {}       # name -> (master, box in dbu)
        self.pins = {}        # inst -> {pin: net}
        self.routes = {}      # net -> text of its ROUTED part
        text = open(def_path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise Failure("DEF %s has no UNITS line" % def_path)
        self.scale = 1000.0 / int(units.group(1))
        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
        if not components or not nets:
            raise Failure("DEF %s lacks COMPONENTS or NETS" % def_path)
        for entry in components.group(1).split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = words[1], words[2]
            if "PLACED" not in words and "FIXED" not in words:
                continue
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            x, y, orient = float(words[at + 2]), float(words[at + 3]), words[at + 5]
            if master not in self.sizes:
                raise Failure("DEF component %s of %s has no LEF size" % (name, master))
            w, h = self.sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            x, y = x * self.scale, y * self.scale
            self.insts[name] = (master, db.Box(int(x), int(y), int(x + w * 1000), int(y + h * 1000)))
        for entry in re.split(r"^\s*- ", nets.group(1), flags=re.M):
            if not entry.strip():
                continue
            net = entry.split()[0]
            head, _, routed = entry.partition("+ ROUTED")
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if inst != "PIN":
                    self.pins.setdefault(inst, {})[pin] = net
            self.routes[net] = routed
        # instance search by x in columns of 20 um
        self.step = 20000
        self.columns = {}
        for name, (_, box) in self.insts.items():
            for column in range(box.left // self.step, box.right // self.step + 1):
                self.columns.setdefault(column, []).append(name)

    def inst_at(self, point):
        found = []
        for name in self.columns.get(point.x // self.step, []):
            if self.insts[name][1].contains(point):
                found.append(name)
        return found

    def segments(self, net, layer):
        """Centre points of the net's routed segments on the layer, in dbu."""
        points = []
        current = None
        last = None
        for token in re.findall(r"NEW\s+\S+|ROUTED\s+\S+|\([^)]*\)|^\s*\S+", "ROUTED " + self.routes.get(net, "")):
            if token.startswith("NEW") or token.startswith("ROUTED"):
                current = token.split()[1]
                last = None
            elif token.startswith("("):
                coords = token[1:-1].split()
                if len(coords) < 2:
                    continue
                x = last[0] if coords[0] == "*" else float(coords[0]) * self.scale
                y = last[1] if coords[1] == "*" else float(coords[1]) * self.scale
                if last is not None and current == layer:
                    points.append(db.Point(int((x + last[0]) / 2), int((y + last[1]) / 2)))
                last = (x, y)
        return points


# ---------------------------------------------------------------------------------------------------
def extract(layout, top, upto, log):
    """Netlist of the front end and the stack up to layer index upto, with the cut above it."""
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    l2n.threads = 8

    def region(name, pairs):
        indexes = [layout.find_layer(layer, datatype) for layer, datatype in pairs]
        indexes = [index for index in indexes if index is not None]
        if len(indexes) <= 1:
            merged = l2n.make_layer(indexes[0], name) if indexes else l2n.make_layer(name)
        else:
            merged = None
            for number, index in enumerate(indexes):
                part = l2n.make_layer(index, "%s_%d" % (name, number))
                merged = part if merged is None else merged + part
            l2n.register(merged, name)
        l2n.connect(merged)
        return merged

    diff = region("diff", FRONT["diff"])
    poly = region("poly", FRONT["poly"])
    licon = region("licon", FRONT["licon"])
    gate = diff & poly
    l2n.register(gate, "gate")
    sd = diff - poly
    l2n.register(sd, "sd")
    l2n.connect(gate)
    l2n.connect(sd)
    l2n.connect(gate, poly)
    l2n.connect(poly, licon)
    l2n.connect(sd, licon)
    below = licon
    metal = cut = None
    for index in range(upto + 1):
        name, pairs, cut_name, cut_pairs = STACK[index]
        metal = region(name, pairs)
        l2n.connect(below, metal)
        if index < upto or cut_name is None:
            if cut_name is None:
                cut = None
                break
            below = region(cut_name, cut_pairs)
            l2n.connect(metal, below)
            cut = below
        else:
            cut = region(cut_name, cut_pairs)
            l2n.connect(metal, cut)
    start = time.time()
    l2n.extract_netlist()
    log("%s: traced in %.0f s" % (STACK[upto][0], time.time() - start))
    return l2n, gate, sd, metal, cut


def check_layer(layout, top, upto, tech, log):
    metal_name, _, cut_name, _ = STACK[upto]
    l2n, gate, sd, metal, cut = extract(layout, top, upto, log)
    side_floor = min(y for _, y in tech[metal_name]["side"])
    cut_floor = min(y for _, y in tech[cut_name]["cut"]) if cut_name else 0.0
    # The expression drops every net at or below half the lowest ratio of both rules; the rest are judged here.
    expression = ("var g = area; var s = perimeter(m) * thickness; var c = area(v); "
                  "put('gate', g); put('side', s); put('cut', c); put('diff', area(d)); "
                  "put('net', net.qname); skip(s <= side_floor * g && c <= cut_floor * g)")
    secondary = {"m": metal, "d": sd, "v": cut if cut is not None else l2n.make_layer("no_cut")}
    start = time.time()
    out = l2n.evaluate_nets(gate, secondary, expression,
                            {"thickness": tech[metal_name]["thickness"], "side_floor": side_floor / 2,
                             "cut_floor": cut_floor / 2})
    nets = {}
    for polygon in out.each():
        props = polygon.properties()
        key = props["net"]
        entry = nets.setdefault(key, {"gate": props["gate"], "side": props["side"], "cut": props["cut"],
                                      "diff": props["diff"], "gates": []})
        entry["gates"].append(polygon.bbox().center())
    log("%s: %d nets above half the lowest ratio, judged in %.0f s" % (metal_name, len(nets), time.time() - start))
    found = []
    worst = (0.0, None)
    for key, entry in nets.items():
        side_ratio = entry["side"] / entry["gate"]
        side_limit = pwl(tech[metal_name]["side"], entry["diff"])
        items = [(metal_name, side_ratio, side_limit)]
        if cut_name:
            items.append((cut_name, entry["cut"] / entry["gate"], pwl(tech[cut_name]["cut"], entry["diff"])))
        for layer, ratio, limit in items:
            worst = max(worst, (ratio / limit, layer))
            if ratio > limit:
                found.append(dict(entry, layer=layer, ratio=ratio, limit=limit, metal_name=metal_name))
    # the traced metal of each failing net, for its name
    for v in found:
        net = l2n.probe_net(gate, db.DPoint(v["gates"][0].x / 1000.0, v["gates"][0].y / 1000.0))
        v["shapes"] = l2n.shapes_of_net(net, metal, True) if net is not None else None
    return found, len(nets), worst


def name_violation(names, layout, v):
    """DEF net and gate pins of a violation."""
    gate_insts = []
    for point in v["gates"]:
        gate_insts.extend(names.inst_at(point))
    gate_insts = sorted(set(gate_insts))
    if not gate_insts:
        return "?", "gates at " + ", ".join("(%.2f %.2f)" % (p.x / 1000, p.y / 1000) for p in v["gates"][:4])
    common = None
    for inst in gate_insts:
        nets = {net for pin, net in names.pins.get(inst, {}).items() if net not in SUPPLY_NETS}
        common = nets if common is None else common & nets
    candidates = sorted(common or [])
    if len(candidates) > 1 and v["shapes"] is not None:
        kept = []
        for net in candidates:
            for point in names.segments(net, v["metal_name"]):
                if v["shapes"].interacting(db.Region(db.Box(point, point).enlarged(1, 1))).count():
                    kept.append(net)
                    break
        if kept:
            candidates = kept
    pins = []
    for inst in gate_insts:
        for pin, net in names.pins.get(inst, {}).items():
            if net in candidates:
                pins.append("%s/%s" % (inst, pin))
    plain = lambda name: name.replace("\\", "")
    return (" or ".join(plain(net) for net in candidates) if candidates else "?",
            ", ".join(sorted(plain(pin) for pin in pins)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report")
    options = parser.parse_args()
    lines = []

    def log(text):
        print(text, file=sys.stderr, flush=True)

    def show(text=""):
        lines.append(text)
        print(text, flush=True)

    failed = False
    try:
        tech = read_tech(options.tech_lef)
        layout = db.Layout()
        layout.read(options.gds)
        top = layout.cell(options.top)
        if top is None:
            raise Failure("no cell %s in %s" % (options.top, options.gds))
        names = Names(options.def_file, options.lef) if options.def_file else None
        show("antenna check on %s (%s), partial model, limits from %s" % (options.gds, options.top, options.tech_lef))
        show("judged: nets above half the lowest ratio of the layer or its cut; worst: highest ratio over its limit")
        show("%-10s %-6s %7s %6s  %s" % ("layers", "result", "judged", "worst", "detail"))
        violations = []
        for upto in range(len(STACK)):
            found, judged, worst = check_layer(layout, top, upto, tech, log)
            layers = STACK[upto][0] + ("+" + STACK[upto][2] if STACK[upto][2] else "")
            detail = "%d violations" % len(found) if found else "none above the limit"
            show("%-10s %-6s %7d %6s  %s" % (
                layers, "FAIL" if found else "pass", judged,
                "%.0f%%" % (100 * worst[0]) if worst[1] else "-", detail + (" (worst on %s)" % worst[1] if worst[1] else "")))
            for v in found:
                net, pins = name_violation(names, layout, v) if names else ("?", "")
                v["text"] = "  %s: net %s, ratio %.0f against %.0f (gate %.4f um2, %s %.2f um2, diffusion %.3f um2)%s" % (
                    v["layer"], net, v["ratio"], v["limit"], v["gate"],
                    "side area" if v["layer"] == STACK[upto][0] else "cut area",
                    v["side"] if v["layer"] == STACK[upto][0] else v["cut"], v["diff"],
                    ", gates " + pins if pins else "")
                violations.append(v)
            failed = failed or bool(found)
        if violations:
            show()
            show("violations:")
            for v in violations:
                show(v["text"])
    except Failure as error:
        show("antenna: %s" % error)
        failed = True
    show("ANTENNA FAIL" if failed else "ANTENNA PASS")
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
