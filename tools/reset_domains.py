#!/usr/bin/env python3
import argparse
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict, deque

RULES = """
Yosys reads the RTL listed in design.json, flattens it and ties test_mode and scan_en
to 0 (func mode). The analysis works on single bits.

Reset sources. Each asynchronous reset or set pin is traced back through buffers,
inverters and AND/OR gates to reset ports and to the flip-flops that drive it. Any
other gate, or an input that design.json does not list as a reset, fails the check.
A port asserts asynchronously, and so does a source flip-flop while its own
asynchronous reset is asserted. Otherwise a source flip-flop asserts only at an edge
of its own clock, and never when its data input is tied to the released level
through earlier stages with the same reset (a reset synchronizer).

Crossings. From every flip-flop F with an asynchronous reset or set, the
combinational logic is followed to the first registers and output ports. A register
G is reached through its data input, a clock-gate enable on its clock path, or a
memory's address, data or enable. F crosses to G when a reset port, or a source
flip-flop on a clock other than G's, can put F into reset while G stays out of
reset. An output port counts as a register of its clock's domain, reset by that
domain's reset (core_clk by core_rst_n). A register or memory without a reset keeps
a wrong value until it is loaded again, so it is judged by the reset registers and
output ports that its value reaches through further such registers, leaving out a
source flip-flop on its own clock. The stages of a reset synchronizer are never
sinks.

Waivers. One line each: source register, sink register, the resets under which the
crossing is safe (comma-separated, as on the report's "on" line, where name@clock is a
source flip-flop asserting at an edge of its clock) and the reason. A * in a name
matches any characters, and # starts a comment. The check fails on a crossing with a
reset that no waiver accepts, on a line that does not parse and on a waiver that
accepts nothing.
"""

STUBS = """
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule

(* blackbox *)
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input clk0, input csb0, input web0, input [3:0] wmask0, input [7:0] addr0, input [31:0] din0,
    output [31:0] dout0, input clk1, input csb1, input [7:0] addr1, output [31:0] dout1);
endmodule
"""

CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
MACRO = re.compile(r"^sky130_sram_\w+$")
MACRO_CLOCKS = {"clk0", "clk1"}
FLOPS = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
         "$dlatch", "$adlatch", "$dlatchsr"}
GATES = {"$_BUF_", "$_NOT_", "$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_",
         "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_",
         "$_MUX4_", "$_MUX8_", "$_MUX16_"}
RESET_GATES = {"$_BUF_", "$_NOT_", "$_AND_", "$_OR_", "$_NAND_", "$_NOR_", "$_ANDNOT_", "$_ORNOT_"}
TIES = {"test_mode": 0, "scan_en": 0}
YOSYS_SECONDS = 900


class Failure(Exception):
    pass


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def bit_of(value, index):
    text = value if isinstance(value, str) else format(value, "b")
    return text[len(text) - 1 - index] if index < len(text) else "0"


def run_yosys(design_file, work, yosys):
    if not os.path.isfile(design_file):
        raise Failure(f"no design file {design_file}")
    design = json.load(open(design_file))
    root = os.path.dirname(os.path.abspath(design_file))
    files = [os.path.join(root, name) for name in design["files"]]
    for name in files:
        if not os.path.isfile(name):
            raise Failure(f"no RTL file {name}")
    if shutil.which(yosys) is None:
        raise Failure(f"no {yosys} on PATH")
    top = design["top"]
    resets = [design["reset"]] + design.get("more_resets", [])

    os.makedirs(work, exist_ok=True)
    stubs = os.path.join(work, "cells.v")
    with open(stubs, "w") as handle:
        handle.write(STUBS)
    netlist = os.path.join(work, "reset_domains.json")
    if os.path.exists(netlist):
        os.remove(netlist)

    includes = " ".join(f"-I{os.path.join(root, name)}" for name in design.get("inc", []))
    flops = " ".join("t:" + name for name in sorted(FLOPS))
    commands = [f"read_verilog -lib {stubs}",
                f"read_verilog -sv {includes} " + " ".join(files),
                f"hierarchy -check -top {top}",
                "proc",
                "rename -wire " + flops,
                "flatten",
                f"delete -port " + " ".join(f"{top}/{name}" for name in TIES)]
    commands += [f"connect -nounset -set {name} 1'b{value}" for name, value in TIES.items()]
    commands += ["opt_expr", "opt_clean", f"select -set flops {flops}"]

    # one pass maps only the cells that existed before it
    commands += ["techmap @flops %n"] * 3
    commands += ["opt_expr", "opt_clean", f"write_json {netlist}"]
    script = os.path.join(work, "reset_domains.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")

    log = os.path.join(work, "yosys.log")
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        result = subprocess.run([yosys, "-q", "-l", log, script], env=environment, stdout=subprocess.DEVNULL,
                                stderr=subprocess.PIPE, text=True, timeout=YOSYS_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f"yosys ran longer than {YOSYS_SECONDS} s")
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise Failure(f"yosys failed ({result.returncode}), see {log}: {result.stderr.strip()[-400:]}")
    print(f"reset_domains: {len(files)} files of {design_file}, top {top}, "
          + ", ".join(f"{name} = {value}" for name, value in TIES.items()))
    return json.load(open(netlist))["modules"][top], resets


class Flop:
    def __init__(self, name, label, clock, data, controls):
        self.name = name
        self.label = label
        self.clock = clock
        self.data = data
        self.controls = controls
        self.root = None
        self.gates = []


class Design:
    def __init__(self, module, resets):
        self.module = module
        self.reset_level = {reset["port"]: 0 if reset["active"] == "low" else 1 for reset in resets}
        self.driver = {}
        self.port_of = {}
        self.outputs = []
        self.flops = []
        self.flop_of = {}
        self.gates = {}
        self.storage = []
        self.clock_gate = {}
        self.read_names()
        self.read_ports()
        self.read_cells()
        for flop in self.flops:
            flop.root, flop.gates = self.clock_root(flop.clock)

    def read_names(self):
        self.names = {}
        for name, net in self.module["netnames"].items():
            if net.get("hide_name"):
                continue
            depth = name.count(".")
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    best = self.names.get(bit)
                    if best is None or depth > best[0]:
                        self.names[bit] = (depth, label)

    def net_name(self, bit):
        return self.names[bit][1] if bit in self.names else f"net {bit}"

    def read_ports(self):
        for name, port in self.module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if not isinstance(bit, int):
                    continue
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, label)
                    self.port_of[bit] = name
                elif port["direction"] == "output":
                    self.outputs.append((name, label, bit))

    def read_cells(self):
        memories = defaultdict(lambda: {"in": [], "out": []})
        for name, cell in self.module["cells"].items():
            kind = cell["type"]
            pins = cell["connections"]
            parameters = cell.get("parameters", {})
            if kind in FLOPS:
                self.read_flop(name, kind, pins, parameters)
            elif kind in GATES:
                self.gates[pins["Y"][0]] = (kind, name, [pins[pin][0] for pin in sorted(pins) if pin != "Y"])
                self.driver[pins["Y"][0]] = ("gate", name)
            elif kind in ("$memrd", "$memrd_v2", "$memwr", "$memwr_v2"):
                memory = memories[parameters["MEMID"]]
                if kind.startswith("$memrd"):
                    memory["in"] += pins["ADDR"] + pins["EN"]
                    memory["out"] += pins["DATA"]
                else:
                    memory["in"] += pins["ADDR"] + pins["DATA"] + pins["EN"]
            elif kind in ("$meminit", "$meminit_v2", "$scopeinfo"):
                continue
            elif CLOCK_GATE.match(kind):
                self.clock_gate[pins["GCLK"][0]] = (name, pins["CLK"][0], pins["GATE"][0])
                self.driver[pins["GCLK"][0]] = ("clock gate", name)
            elif MACRO.match(kind):
                directions = cell["port_directions"]
                inputs = [bit for pin, bits in pins.items() if directions[pin] == "input" and pin not in MACRO_CLOCKS
                          for bit in bits]
                outputs = [bit for pin, bits in pins.items() if directions[pin] == "output" for bit in bits]
                self.storage.append((name, inputs, outputs))
            else:
                raise Failure(f"cell {name} of type {kind} is not understood")
        for memory, sides in memories.items():
            rom = re.match(r"^\$flatten\\(.*)\.\$auto\$proc_rom\S*\$(\d+)$", memory)
            self.storage.append((f"{rom.group(1)}.rom{rom.group(2)}" if rom else memory.lstrip("\\"),
                                 sides["in"], sides["out"]))
        for name, inputs, outputs in self.storage:
            for bit in outputs:
                if isinstance(bit, int):
                    self.driver[bit] = ("storage", name)

    def read_flop(self, name, kind, pins, parameters):
        register = re.sub(r"\$\w+$", "", name)
        clock_pin = "EN" if kind.startswith("$dlatch") or kind == "$adlatch" else "CLK"
        width = number(parameters["WIDTH"])
        for index in range(width):
            data = [pins["D"][index]]
            if "EN" in pins and clock_pin != "EN":
                data.append(pins["EN"][0])
            if "SRST" in pins:
                data.append(pins["SRST"][0])
            controls = []
            if "ARST" in pins:
                controls.append((pins["ARST"][0], number(parameters["ARST_POLARITY"]),
                                 int(bit_of(parameters["ARST_VALUE"], index))))
            if "SET" in pins:
                controls.append((pins["SET"][index], number(parameters["SET_POLARITY"]), 1))
                controls.append((pins["CLR"][index], number(parameters["CLR_POLARITY"]), 0))
            controls = [control for control in controls if control[0] not in ("0", "1") or
                        int(control[0]) == control[1]]
            label = register if width == 1 else f"{register}[{index}]"
            if register.startswith("$"):
                label = self.net_name(pins["Q"][index])
                register = re.sub(r"\[\d+\]$", "", label)
            flop = Flop(register, label, pins[clock_pin][0], data, controls)
            self.flops.append(flop)
            self.flop_of[pins["Q"][index]] = flop
            self.driver[pins["Q"][index]] = ("flop", flop)

    def clock_root(self, bit):
        gates = []
        while True:
            if bit in self.clock_gate:
                name, clock, gate = self.clock_gate[bit]
                gates.append(gate)
                bit = clock
            elif bit in self.gates and self.gates[bit][0] in ("$_BUF_", "$_NOT_"):
                bit = self.gates[bit][2][0]
            else:
                break
        if bit in self.port_of:
            return self.port_of[bit], gates
        return self.net_name(bit), gates


# reset pins in three values (0, 1, unknown) over the reset ports and source flip-flops
class Resets:
    def __init__(self, design):
        self.design = design
        self.sources = {}
        self.cone_cache = {}
        self.settled_cache = {}

    def cone(self, bit):
        if bit in self.cone_cache:
            if self.cone_cache[bit] is None:
                raise Failure(f"reset net {self.design.net_name(bit)} depends on itself")
            return self.cone_cache[bit]
        self.cone_cache[bit] = None
        ports, flops = set(), set()
        if bit not in ("0", "1"):
            kind = self.design.driver.get(bit)
            if kind is None:
                raise Failure(f"reset net {self.design.net_name(bit)} has no driver")
            if kind[0] == "port":
                if kind[1] not in self.design.reset_level:
                    raise Failure(f"input {kind[2]} reaches an asynchronous reset but is not a reset in design.json")
                ports.add(kind[1])
            elif kind[0] == "flop":
                flop = kind[1]
                flops.add(flop)
                self.sources[flop.label] = flop
                inputs = [control[0] for control in flop.controls]
            elif kind[0] == "gate" and self.design.gates[bit][0] in RESET_GATES:
                inputs = self.design.gates[bit][2]
            else:
                gate = self.design.gates[bit][0] if kind[0] == "gate" else kind[0]
                raise Failure(f"reset net {self.design.net_name(bit)} passes a {gate} ({kind[1]})")
            if kind[0] != "port":
                for pin in inputs:
                    inner_ports, inner_flops = self.cone(pin)
                    ports |= inner_ports
                    flops |= inner_flops
        self.cone_cache[bit] = (frozenset(ports), frozenset(flops))
        return self.cone_cache[bit]

    def settled(self, flop):
        # a reset synchronizer stage holds the released level out of reset, so its clock never asserts it
        if flop.label in self.settled_cache:
            return self.settled_cache[flop.label]
        self.settled_cache[flop.label] = None
        result = None
        if len(flop.data) == 1 and flop.controls:
            bit, inverted = flop.data[0], 0
            while bit in self.design.gates and self.design.gates[bit][0] in ("$_BUF_", "$_NOT_"):
                inverted ^= self.design.gates[bit][0] == "$_NOT_"
                bit = self.design.gates[bit][2][0]
            if bit in ("0", "1"):
                result = int(bit) ^ inverted
            elif bit in self.design.flop_of:
                previous = self.design.flop_of[bit]
                if previous.controls == flop.controls and self.settled(previous) is not None:
                    result = self.settled(previous) ^ inverted
        self.settled_cache[flop.label] = result
        return result

    def chains(self):
        members = set()
        for flop in self.sources.values():
            members |= self.feeding(flop) | {flop}
        return members

    def feeding(self, start):
        members = set()
        stack = [start]
        while stack:
            flop = stack.pop()
            if len(flop.data) != 1:
                continue
            bit = flop.data[0]
            while bit in self.design.gates and self.design.gates[bit][0] in ("$_BUF_", "$_NOT_"):
                bit = self.design.gates[bit][2][0]
            previous = self.design.flop_of.get(bit)
            if previous is not None and previous.controls and previous not in members and previous is not start:
                members.add(previous)
                stack.append(previous)
        return members

    def value(self, bit, ports, flops, memo):
        if bit in ("0", "1"):
            return int(bit)
        if bit in memo:
            return memo[bit]
        kind = self.design.driver[bit]
        if kind[0] == "port":
            result = ports[kind[1]]
        elif kind[0] == "flop":
            flop = kind[1]
            settled = self.settled(flop)
            result = flops[flop.label] if settled is None else settled
            for pin, level, reset_value in flop.controls:
                state = self.value(pin, ports, flops, memo)
                if state == level:
                    result = reset_value
                    break
                if state is None:
                    result = None
        else:
            gate, name, inputs = self.design.gates[bit]
            values = [self.value(pin, ports, flops, memo) for pin in inputs]
            result = logic(gate, values)
        memo[bit] = result
        return result

    def asserted(self, controls, ports, flops, memo):
        return any(self.value(pin, ports, flops, memo) == level for pin, level, reset_value in controls)

    def port_levels(self, asserted):
        return {port: level if port in asserted else 1 - level for port, level in self.design.reset_level.items()}

    def asserting_ports(self, controls):
        ports = set()
        for port in self.design.reset_level:
            flops = defaultdict(lambda: None)
            if self.asserted(controls, self.port_levels({port}), flops, {}):
                ports.add(port)
        return ports

    def crossing(self, source_controls, sink_controls, sink_root):
        # every single port or source edge that puts the source into reset while the sink stays out of it
        ports, flops = set(), set()
        for pin, level, value in list(source_controls) + list(sink_controls):
            inner_ports, inner_flops = self.cone(pin)
            ports |= inner_ports
            flops |= inner_flops
        ports = sorted(ports)
        flops = sorted((flop for flop in flops if self.settled(flop) is None), key=lambda flop: flop.label)
        events = [("port", port) for port in ports]
        events += [("flop", flop) for flop in flops if flop.root != sink_root]
        found = []
        for kind, item in events:
            label = item if kind == "port" else f"{item.label}@{item.root}"
            for port_values in itertools.product((0, 1), repeat=len(ports)):
                for flop_values in itertools.product((0, 1), repeat=len(flops)):
                    port_state = dict(zip(ports, port_values))
                    flop_state = {flop.label: value for flop, value in zip(flops, flop_values)}
                    if label in found or self.asserted(source_controls, port_state, flop_state, {}):
                        continue
                    if kind == "port":
                        port_state[item] ^= 1
                    else:
                        flop_state[item.label] ^= 1
                    memo = {}
                    if (self.asserted(source_controls, port_state, flop_state, memo) and
                            not self.asserted(sink_controls, port_state, flop_state, memo)):
                        found.append(label)
        return tuple(found)


def logic(gate, values):
    def both(a, b, f):
        return None if a is None or b is None else f(a, b)

    def invert(a):
        return None if a is None else 1 - a

    def conjunction(a, b):
        if a == 0 or b == 0:
            return 0
        return both(a, b, lambda x, y: x & y)

    def disjunction(a, b):
        if a == 1 or b == 1:
            return 1
        return both(a, b, lambda x, y: x | y)

    a, b = values[0], values[1] if len(values) > 1 else None
    if gate == "$_BUF_":
        return a
    if gate == "$_NOT_":
        return invert(a)
    if gate == "$_AND_":
        return conjunction(a, b)
    if gate == "$_OR_":
        return disjunction(a, b)
    if gate == "$_NAND_":
        return invert(conjunction(a, b))
    if gate == "$_NOR_":
        return invert(disjunction(a, b))
    if gate == "$_ANDNOT_":
        return conjunction(a, invert(b))
    return disjunction(a, invert(b))


def build_graph(design):
    fanout = defaultdict(list)
    for output, (kind, name, inputs) in design.gates.items():
        for bit in inputs:
            fanout[bit].append(output)
    loads = defaultdict(list)
    gated = defaultdict(list)
    for flop in design.flops:
        for bit in flop.data:
            loads[bit].append(("flop", flop))
        for gate in flop.gates:
            gated[gate].append(flop)
    for gate, flops in gated.items():
        for flop in flops:
            loads[gate].append(("flop", flop))
    for name, inputs, outputs in design.storage:
        for bit in inputs:
            loads[bit].append(("storage", (name, tuple(outputs))))
    for name, label, bit in design.outputs:
        loads[bit].append(("port", name))
    return fanout, loads


def domain_controls(design, clock):
    reset = re.sub(r"_clk$", "_rst_n", clock)
    for name, port in design.module["ports"].items():
        if name == reset and port["direction"] == "input":
            return ((port["bits"][0], design.reset_level[reset], 0),)
    raise Failure(f"no reset port {reset} for the domain of {clock}")


def port_domains(design):
    fanin = defaultdict(list)
    for output, (kind, name, inputs) in design.gates.items():
        fanin[output] = inputs
    domains = {}
    for name, label, bit in design.outputs:
        roots = set()
        stack, seen = [bit], set()
        while stack:
            current = stack.pop()
            if current in seen or current in ("0", "1", "x", "z"):
                continue
            seen.add(current)
            if current in design.flop_of:
                roots.add(design.flop_of[current].root)
            stack += fanin.get(current, [])
        for root in roots:
            domains.setdefault(name, set()).add(root)
    for name, roots in domains.items():
        if len(roots) > 1:
            raise Failure(f"output {name} is driven from clocks " + ", ".join(sorted(roots)))
    return {name: roots.pop() for name, roots in domains.items()}


def downstream(design, loads, sink_class, chains):
    # sink classes that each net reaches through registers and memories without a reset
    reach = defaultdict(set)
    fanin = defaultdict(list)
    for output, (kind, name, inputs) in design.gates.items():
        fanin[output] = inputs
    storage_inputs = {}
    for name, inputs, outputs in design.storage:
        for bit in outputs:
            storage_inputs[bit] = inputs
    unreset = defaultdict(list)
    for flop in design.flops:
        if not flop.controls:
            for bit in flop.data + flop.gates:
                unreset[flop].append(bit)
    q_of = {flop: bit for bit, flop in design.flop_of.items()}

    queue = deque()
    for bit, items in loads.items():
        for kind, item in items:
            if kind == "flop" and item.controls and item not in chains:
                key = sink_class(("flop", item))
            elif kind == "port":
                key = sink_class(("port", item))
            else:
                continue
            if key not in reach[bit]:
                reach[bit].add(key)
                queue.append(bit)

    feeds = defaultdict(list)
    for flop, bits in unreset.items():
        for bit in bits:
            feeds[q_of[flop]].append(bit)
    for bit, inputs in storage_inputs.items():
        feeds[bit] += inputs
    while queue:
        bit = queue.popleft()
        for previous in fanin.get(bit, []) + feeds.get(bit, []):
            if previous in ("0", "1", "x", "z"):
                continue
            if not reach[bit] <= reach[previous]:
                reach[previous] |= reach[bit]
                queue.append(previous)
    return reach


def first_registers(fanout, loads, start):
    found = set()
    stack, seen = [start], set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for kind, item in loads.get(bit, []):
            if kind == "flop":
                found.add(("flop", item))
            elif kind == "storage":
                found.add(("storage", item))
            else:
                found.add(("port", item))
        stack += fanout.get(bit, [])
    return found


def example_sink(design, fanout, loads, start_bits, wanted, sink_class):
    unreset_q = {flop: bit for bit, flop in design.flop_of.items() if not flop.controls}
    queue, seen = deque(start_bits), set()
    while queue:
        bit = queue.popleft()
        if bit in seen:
            continue
        seen.add(bit)
        for kind, item in loads.get(bit, []):
            if kind == "flop" and item.controls and sink_class(("flop", item)) == wanted:
                return item.name
            if kind == "port" and sink_class(("port", item)) == wanted:
                return item
            if kind == "flop" and not item.controls:
                queue.append(unreset_q[item])
            if kind == "storage":
                queue.extend(bit for bit in item[1] if isinstance(bit, int))
        queue.extend(fanout.get(bit, []))
    return "?"


def read_waivers(path, events):
    if not os.path.isfile(path):
        raise Failure(f"no waiver file {path}")
    waivers, errors = [], []
    for line_number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split(None, 3)
        accepted = fields[2].split(",") if len(fields) > 2 else []
        if len(fields) < 4 or not all(event in events or "@" in event for event in accepted):
            errors.append(f"{path}:{line_number}: not a source, a sink, the resets and a reason")
            continue
        waivers.append((line_number, pattern(fields[0]), pattern(fields[1]), set(accepted), fields[3]))
    return waivers, errors


def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def controls_key(controls):
    return tuple(sorted({(pin, level, 0) for pin, level, value in controls}, key=repr))


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def check(arguments):
    module, resets = run_yosys(arguments.design, arguments.work, arguments.yosys)
    design = Design(module, resets)
    waivers, errors = read_waivers(arguments.waivers, design.reset_level)
    print(f"reset_domains: {len(waivers)} waivers in {arguments.waivers}")
    reset_view = Resets(design)
    fanout, loads = build_graph(design)
    domains = port_domains(design)

    reset_flops = [flop for flop in design.flops if flop.controls]
    for flop in reset_flops:
        for pin, level, value in flop.controls:
            reset_view.cone(pin)
    chains = reset_view.chains()
    print(f"reset_domains: {len(design.flops)} flip-flops, {len(reset_flops)} with an asynchronous reset or set, "
          f"{len(chains)} in reset synchronizers")

    def sources_of(controls):
        names = set()
        stack = [pin for pin, level, value in controls]
        while stack:
            bit = stack.pop()
            if bit in ("0", "1"):
                continue
            kind = design.driver[bit]
            if kind[0] == "port":
                names.add(kind[1])
            elif kind[0] == "flop":
                names.add(kind[1].name)
            else:
                stack += design.gates[bit][2]
        return sorted(names)

    def describe(controls):
        sources = sources_of(controls)
        ports = sorted(reset_view.asserting_ports(controls))
        return " ".join(ports) if sources == ports else " ".join(sources) + " (" + " ".join(ports) + ")"

    def sink_class(sink):
        kind, item = sink
        if kind == "port":
            return (controls_key(domain_controls(design, domains[item])), domains[item]) if item in domains else None
        return (controls_key(item.controls), item.root)

    # reset sources
    rows = [("source", "clock", "asserted by", "and at a clock edge by")]
    for name, flop in sorted(reset_view.sources.items()):
        direct = reset_view.asserting_ports(flop.controls)
        clocked = set()
        for stage in reset_view.feeding(flop):
            clocked |= reset_view.asserting_ports(stage.controls)
        rows.append((name, flop.root, " ".join(sorted(direct)) or "-", " ".join(sorted(clocked - direct)) or "-"))
    print("reset sources")
    table(rows)

    reach = downstream(design, loads, sink_class, chains)
    verdicts = {}

    def verdict(source_controls, key):
        if key is None:
            return ()
        if (source_controls, key) not in verdicts:
            verdicts[(source_controls, key)] = reset_view.crossing(source_controls, key[0], key[1])
        return verdicts[(source_controls, key)]

    # crossings, keyed by source and sink register
    unreset_q = {flop: bit for bit, flop in design.flop_of.items() if not flop.controls}
    crossings = {}

    def record(flop, sink, sink_resets, events):
        entry = crossings.setdefault((flop.name, sink), [flop, sink_resets, set()])
        entry[2] |= set(events)

    for bit, flop in design.flop_of.items():
        if not flop.controls:
            continue
        source_controls = controls_key(flop.controls)
        for kind, item in first_registers(fanout, loads, bit):
            if kind == "flop" and item in chains:
                continue
            if kind == "flop" and item.controls:
                events = verdict(source_controls, sink_class(("flop", item)))
                if events:
                    record(flop, item.name, describe(item.controls), events)
            elif kind == "port":
                key = sink_class(("port", item))
                events = verdict(source_controls, key)
                if events:
                    record(flop, item, f"{domains[item]} domain, {describe(key[0])}", events)
            else:
                if kind == "flop":
                    sink, outputs = item.name, [unreset_q[item]]
                else:
                    sink, outputs = item[0], [bit for bit in item[1] if isinstance(bit, int)]
                keys = set()
                for output in outputs:
                    keys |= reach.get(output, set())
                # a source asserted at an edge of the register's own clock is captured cleanly
                clock = item.root if kind == "flop" else None
                readers, found = [], set()
                for key in sorted(keys, key=repr):
                    events = tuple(event for event in verdict(source_controls, key) if event.split("@")[-1] != clock)
                    if events:
                        readers.append((key, events))
                        found |= set(events)
                if readers and (flop.name, sink) not in crossings:
                    examples = [example_sink(design, fanout, loads, outputs, key, sink_class) + " reset by " +
                                describe(key[0]) for key, events in readers]
                    record(flop, sink, "none, read by " + "; ".join(sorted(set(examples))), found)
                elif readers:
                    crossings[(flop.name, sink)][2] |= found

    # judgement
    used = set()
    failed = 0
    print("crossings")
    for (source, sink), (flop, sink_resets, events) in sorted(crossings.items()):
        accepted = {}
        for line_number, source_pattern, sink_pattern, resets, reason in waivers:
            if source_pattern.match(source) and sink_pattern.match(sink):
                for event in sorted(events & resets):
                    accepted.setdefault(event, line_number)
                    used.add(line_number)
        lines = sorted(set(accepted.values()))
        if set(accepted) == events:
            status = "waived, line " + ", ".join(str(line) for line in lines)
        else:
            status = "FAIL"
            failed += 1
        print(f"  {source} -> {sink}  {status}")
        print(f"    on      {','.join(sorted(events))}")
        print(f"    source  {describe(flop.controls)}")
        print(f"    sink    {sink_resets}")
        if accepted and status == "FAIL":
            print(f"    waived  {','.join(sorted(accepted))} by line " + ", ".join(str(line) for line in lines))
    if not crossings:
        print("  none")
    for waiver in waivers:
        if waiver[0] not in used:
            errors.append(f"{arguments.waivers}:{waiver[0]}: the waiver accepts nothing")
    for error in errors:
        print(f"{error}  FAIL")
    print(f"reset_domains: {len(crossings)} crossings, {len(crossings) - failed} waived, {failed} not waived, "
          f"{len(errors)} waiver errors")
    return failed == 0 and not errors


def main():
    parser = argparse.ArgumentParser(description="Reset-domain crossings of the RTL.", epilog=RULES,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", default="design.json", help="design.json beside the RTL folder")
    parser.add_argument("--waivers", default="flow/reset_waivers.txt", help="accepted crossings")
    parser.add_argument("--work", default="build/checks/reset_domains",
                        help="folder for the Yosys script, log and netlist")
    parser.add_argument("--yosys", default="yosys")
    arguments = parser.parse_args()
    try:
        passed = check(arguments)
    except Failure as error:
        print(f"reset_domains: {error}")
        passed = False
    except Exception as error:
        print(f"reset_domains: crashed, {type(error).__name__}: {error}")
        passed = False
    print("RESET DOMAINS PASS" if passed else "RESET DOMAINS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
