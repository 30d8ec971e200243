#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

from sim_common import Failure, run

DESIGN = "barnstaple_rtx"
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
CHAIN_CLOCK = ["core_clk"] * 6 + ["axis_clk", "ring_clk"]
CLOCKS = ["core_clk", "axis_clk", "ring_clk"]
INACTIVE_HIGH = {"core_rst_n", "axis_rst_n", "ring_rst_n", "scan_en", "test_mode"}
PHYSICAL_CELLS = r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)_\d+|sky130_ef_sc_hd__decap_\d+"
SCAN_FLOP = re.compile(r"^\s*sky130_fd_sc_hd__s\w*df\w+\s+\\?(\S+)", re.M)
PERIOD = 50


def read_chains(path):
    if not os.path.isfile(path):
        raise Failure(f"no chain report {path}")
    print(f"read: chain report {path}")
    chains = {}
    lines = [line for line in open(path).read().splitlines() if line.strip()]
    if not lines or lines[0].split() != ["chain", "clock", "flops", "first", "last"]:
        raise Failure(f"{path}: no chain table header")
    for line in lines[1:]:
        match = re.fullmatch(r"\s*(\d+)\s+(\w+)\s+(\d+)\s+(\S+)\s+(\S+)\s*", line)
        if not match:
            raise Failure(f"{path}: unparsed line '{line.strip()}'")
        index, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
        if index in chains:
            raise Failure(f"{path}: chain {index} listed twice")
        chains[index] = {"clock": clock, "length": length, "first": match.group(4), "last": match.group(5)}
    if sorted(chains) != list(range(len(CHAIN_CLOCK))):
        raise Failure(f"{path}: chains {sorted(chains)}, not 0 to {len(CHAIN_CLOCK) - 1}")
    for index, clock in enumerate(CHAIN_CLOCK):
        if chains[index]["clock"] != clock:
            raise Failure(f"{path}: chain {index} is on {chains[index]['clock']}, not {clock}")
        if chains[index]["length"] < 1:
            raise Failure(f"{path}: chain {index} holds no flip-flop")
    return chains


def write_netlist(database, netlist, folder, timeout):
    if not os.path.isfile(database):
        raise Failure(f"no database {database}")
    print(f"read: database {database}")
    script = os.path.join(folder, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(database)}}}\n"
                     "set physical {}\n"
                     "foreach library [[ord::get_db] getLibs] {\n"
                     "    foreach master [$library getMasters] {\n"
                     f"        if {{[regexp {{^({PHYSICAL_CELLS})$}} [$master getName]]}} {{\n"
                     "            lappend physical [$master getName]\n"
                     "        }\n"
                     "    }\n"
                     "}\n"
                     f"write_verilog -remove_cells $physical {{{os.path.abspath(netlist)}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script], os.path.join(folder, "write_netlist.log"), timeout)
    if not os.path.isfile(netlist):
        raise Failure(f"openroad wrote no netlist {netlist}")


def read_used(path):
    if path is None:
        return set()
    if not os.path.isfile(path):
        raise Failure(f"no list of used spares {path}")
    print(f"read: used spares {path}")
    return {line.strip() for line in open(path) if line.strip() and not line.startswith("#")}


def read_ports(netlist, used):
    text = open(netlist).read()
    module = re.search(r"^\s*module\s+" + DESIGN + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise Failure(f"{netlist}: no module {DESIGN}")
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(1), re.M):
        ports[name] = (direction, int(high) - int(low) + 1 if high else 1)
    for name in CLOCKS + ["scan_in", "scan_out"] + sorted(INACTIVE_HIGH):
        if name not in ports:
            raise Failure(f"{netlist}: no port {name}")
    if ports["scan_in"][1] != len(CHAIN_CLOCK) or ports["scan_out"][1] != len(CHAIN_CLOCK):
        raise Failure(f"{netlist}: scan_in and scan_out are not {len(CHAIN_CLOCK)} bits wide")
    # unused spare flops are on no chain
    flops = [name for name in SCAN_FLOP.findall(module.group(1)) if not name.startswith("spare_") or name in used]
    return ports, len(flops), module.group(1).count(MACRO + " ")


def write_bench(path, ports, phases, seed):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = "1'b1" if name in INACTIVE_HIGH else "1'b0" if width == 1 else f"{width}'b0"
            lines.append(f"    reg {vector}{name} = {value};")
        else:
            lines.append(f"    wire {vector}{name};")
    lines += ["    integer cycle;", f"    integer seed = {seed};", ""]
    lines.append(f"    {DESIGN} dut (")
    lines.append(",\n".join(f"        .{name}({name})" for name in sorted(ports)))
    lines += ["    );", "", "    initial begin", "        #100;"]
    for clock, mask, cycles in phases:
        lines += [f"        $display(\"phase {clock} %0d\", {cycles});",
                  f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
                  f"            scan_in = $random(seed) & 8'b{mask:08b};",
                  f"            #{PERIOD // 5} {clock} = 1'b1;",
                  f"            #{PERIOD // 2} {clock} = 1'b0;",
                  f"            #{PERIOD // 5} $display(\"shift %0d %b %b\", cycle, scan_in, scan_out);",
                  f"            #{PERIOD - 2 * (PERIOD // 5) - PERIOD // 2};",
                  "        end"]
    lines += ["        $display(\"done\");", "        $finish;", "    end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_black_box(path):
    with open(path, "w") as handle:
        handle.write(f"module {MACRO} (\n"
                     "    input clk0, input csb0, input web0, input [3:0] wmask0, input [7:0] addr0,\n"
                     "    input [31:0] din0, output [31:0] dout0,\n"
                     "    input clk1, input csb1, input [7:0] addr1, output [31:0] dout1\n"
                     ");\n"
                     "endmodule\n")


def read_trace(log, phases):
    streams = {}
    current = None
    done = False
    for line in open(log).read().splitlines():
        if line.startswith("phase "):
            clock, cycles = line.split()[1:]
            current = clock
            streams[clock] = []
        elif line.startswith("shift "):
            fields = line.split()
            if current is None or len(fields) != 4 or int(fields[1]) != len(streams[current]):
                raise Failure(f"unparsed simulator line '{line}'")
            streams[current].append((fields[2], fields[3]))
        elif line == "done":
            done = True
        elif re.search(r": \$finish called at \d+", line) or not line.strip():
            continue
        else:
            raise Failure(f"unparsed simulator line '{line}'")
    if not done:
        raise Failure("the simulation did not reach its end")
    for clock, mask, cycles in phases:
        if len(streams.get(clock, [])) != cycles:
            raise Failure(f"phase {clock}: {len(streams.get(clock, []))} of {cycles} shift cycles in the log")
    return streams


def judge(index, length, samples, bits):
    # vectors print bit 7 first
    position = len(CHAIN_CLOCK) - 1 - index
    driven = [sample[0][position] for sample in samples]
    seen = [sample[1][position] for sample in samples]
    if any(bit not in "01" for bit in driven):
        raise Failure(f"chain {index}: the bench drove an unknown scan_in bit")

    def matches(lag, inverted):
        flip = {"0": "1", "1": "0"} if inverted else {"0": "0", "1": "1"}
        window = range(lag - 1, len(samples))
        return len(window) >= bits and all(seen[cycle] == flip[driven[cycle - lag + 1]] for cycle in window)

    expected = range(length - 1, len(samples))
    unknown = sum(1 for cycle in expected if seen[cycle] not in "01")
    wrong = sum(1 for cycle in expected if seen[cycle] in "01" and seen[cycle] != driven[cycle - length + 1])
    if not unknown and not wrong:
        return True, length, f"{len(expected)} bits out after {length} shifts"
    measured = next((lag for lag in range(1, len(samples) - bits + 2) if matches(lag, False)), None)
    inverted = next((lag for lag in range(1, len(samples) - bits + 2) if matches(lag, True)), None)
    if measured is not None:
        detail = f"pattern out after {measured} shifts, not {length}"
    elif inverted is not None:
        detail = f"pattern out inverted after {inverted} shifts"
    else:
        detail = f"pattern never out, {unknown} unknown and {wrong} wrong of {len(expected)} bits from shift {length}"
    return False, measured if measured is not None else inverted, detail


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of the gate-level netlist")
    parser.add_argument("database", nargs="?", default=f"build/{DESIGN}/final.odb")
    parser.add_argument("--netlist", help="netlist to simulate instead of the one written from the database")
    parser.add_argument("--chains", help="chain report, by default reports/scan_chains.txt beside the database")
    parser.add_argument("--used", help="spares in use, by default spares_used.txt beside the database where it exists")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--bits", type=int, default=128, help="pattern bits checked beyond each chain's length")
    parser.add_argument("--seed", type=int, default=20261222)
    parser.add_argument("--timeout", type=int, default=240)
    options = parser.parse_args()

    rows = []
    try:
        for tool in ("openroad", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not installed")
        models = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
        cell_files = [os.path.join(models, "primitives.v"), os.path.join(models, "sky130_fd_sc_hd.v")]
        for path in cell_files:
            if not os.path.isfile(path):
                raise Failure(f"no cell models {path}")
        os.makedirs(options.work, exist_ok=True)
        if not options.netlist and not os.path.isfile(options.database):
            raise Failure(f"no database {options.database}")
        chains = read_chains(options.chains or os.path.join(os.path.dirname(options.database), "reports", "scan_chains.txt"))

        if options.netlist:
            netlist = options.netlist
            if not os.path.isfile(netlist):
                raise Failure(f"no netlist {netlist}")
        else:
            netlist = os.path.join(options.work, f"{DESIGN}.v")
            write_netlist(options.database, netlist, options.work, options.timeout)
        print(f"read: netlist {netlist}")
        used_list = options.used or os.path.join(os.path.dirname(options.database), "spares_used.txt")
        used = read_used(used_list if options.used or os.path.isfile(used_list) else None)
        ports, scan_flops, banks = read_ports(netlist, used)
        total = sum(chain["length"] for chain in chains.values())
        if scan_flops != total:
            raise Failure(f"{netlist} holds {scan_flops} scan flip-flops, the chain report {total}")

        phases = []
        for clock in CLOCKS:
            members = [index for index in chains if chains[index]["clock"] == clock]
            mask = sum(1 << index for index in members)
            phases.append((clock, mask, max(chains[index]["length"] for index in members) + options.bits))
        bench = os.path.join(options.work, "scan_shift_tb.v")
        black_box = os.path.join(options.work, f"{MACRO}_black_box.v")
        write_bench(bench, ports, phases, options.seed)
        write_black_box(black_box)
        binary = os.path.join(options.work, "scan_shift.vvp")

        # The cell models give every flop and latch a 1 ns clock-to-output delay and the gates none,
        # so a flop behind more clock buffers cannot take its neighbour's new value in the same step.
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", binary,
             bench, netlist, black_box] + cell_files, os.path.join(options.work, "iverilog.log"), options.timeout)
        trace = os.path.join(options.work, "vvp.log")
        run(["vvp", "-n", binary], trace, options.timeout)
        streams = read_trace(trace, phases)

        for index, chain in sorted(chains.items()):
            passed, measured, detail = judge(index, chain["length"], streams[chain["clock"]], options.bits)
            rows.append((f"scan_in[{index}]", chain["clock"], str(chain["length"]),
                         str(measured) if measured is not None else "-", passed, detail))
        print(f"netlist: {scan_flops} scan flip-flops, {banks} SRAM banks as black boxes, "
              f"shift mode with scan_en = test_mode = 1 and every reset at 1, {PERIOD} ns clocks one at a time")
    except (Failure, OSError, ValueError) as error:
        rows.append(("run", "", "", "", False, str(error)))

    print(f"{'chain':<12} {'clock':<9} {'length':>6} {'shifts':>6}  result  detail")
    for chain, clock, length, measured, passed, detail in rows:
        print(f"{chain:<12} {clock:<9} {length:>6} {measured:>6}  {'pass' if passed else 'FAIL':<6}  {detail}")
    failed = not rows or not all(row[4] for row in rows) or len(rows) != len(CHAIN_CLOCK)
    print("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
