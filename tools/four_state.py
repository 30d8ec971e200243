#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

from sim_common import Failure, run

DESIGN = "barnstaple_rtx"
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
CONTROL = ["s_axis_tready", "dac_valid", "hub_cmd_ack", "hub_cmd_reject", "hub_mode", "hub_carrier_on",
           "hub_frame_start", "ring_out_frame"]
DATA = ["dac_i", "dac_q", "ring_out_data", "hub_frame_modcod"]
HALF_PERIODS = {"core_clk": 6.25, "axis_clk": 10.0, "ring_clk": 25.0}
RESETS = ["core_rst_n", "axis_rst_n", "ring_rst_n"]
# released between clock edges, after twenty ring cycles in reset
RELEASE_NS = 1003
# every reset synchronizer and synchronized copy has settled well within twenty ring cycles
SETTLE_NS = 1000


def read_netlist(netlist):
    if not os.path.isfile(netlist):
        raise Failure(f"no netlist {netlist}")
    print(f"read: netlist {netlist}")
    text = open(netlist).read()
    module = re.search(r"^\s*module\s+" + DESIGN + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise Failure(f"{netlist}: no module {DESIGN}")
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(1), re.M):
        ports[name] = (direction, int(high) - int(low) + 1 if high else 1)
    for name in list(HALF_PERIODS) + RESETS + ["scan_en", "test_mode"] + CONTROL + DATA:
        if name not in ports:
            raise Failure(f"{netlist}: no port {name}")
    banks = re.findall(r"^\s*" + MACRO + r"\s+(\\\S+|\w+)\s*\(", module.group(1), re.M)
    return ports, banks


def write_bench(path, ports, banks, end_ns):
    lines = ["`timescale 1ns/1ps", "", "module four_state_tb;"]
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"    reg {vector}{name} = {width}'b0;")
        else:
            lines.append(f"    wire {vector}{name};")
    lines += ["", f"    {DESIGN} dut ("]
    lines.append(",\n".join(f"        .{name}({name})" for name in sorted(ports)))
    lines += ["    );", ""]

    # quiet sram models
    for bank in banks:
        lines.append(f"    defparam dut.{bank} .VERBOSE = 0;")
    lines.append("")

    for clock, half in HALF_PERIODS.items():
        lines.append(f"    always #{half} {clock} = ~{clock};")
    outputs = CONTROL + DATA
    lines += ["",
              "    initial begin",
              f"        #{RELEASE_NS};",
              "        " + " ".join(f"{name} = 1'b1;" for name in RESETS),
              "    end",
              "",
              "    always @(negedge core_clk)",
              "        $display(\"sample %0t " + " ".join("%b" for name in outputs) + "\", $realtime, "
              + ", ".join(outputs) + ");",
              "",
              "    initial begin",
              f"        #{end_ns};",
              "        $display(\"done\");",
              "        $finish;",
              "    end",
              "",
              "endmodule",
              ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def read_samples(log):
    samples = []
    done = False
    for line in open(log).read().splitlines():
        fields = line.split()
        if fields and fields[0] == "sample" and len(fields) == 2 + len(CONTROL) + len(DATA):
            samples.append((float(fields[1]) / 1000.0, fields[2:]))
        elif line == "done":
            done = True
        elif re.search(r": \$finish called at \d+", line) or not line.strip():
            continue
        else:
            raise Failure(f"unparsed simulator line '{line}'")
    if not done:
        raise Failure("the simulation did not reach its end")
    if not samples:
        raise Failure("the simulation printed no samples")
    return samples


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of the synthesized netlist")
    parser.add_argument("netlist", nargs="?", default=f"build/{DESIGN}/synth.v")
    parser.add_argument("--sram-model", default=f"build/kit/sky130_sram_macros/verilog/{MACRO}.v")
    parser.add_argument("--work", default="build/checks/four_state")
    parser.add_argument("--microseconds", type=float, default=20.0, help="simulated time after the reset release")
    parser.add_argument("--timeout", type=int, default=240)
    options = parser.parse_args()

    rows = []
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not installed")
        models = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
        cell_files = [os.path.join(models, "primitives.v"), os.path.join(models, "sky130_fd_sc_hd.v")]
        for path in cell_files + [options.sram_model]:
            if not os.path.isfile(path):
                raise Failure(f"no model {path}")
        print(f"read: SRAM model {options.sram_model}")
        os.makedirs(options.work, exist_ok=True)
        ports, banks = read_netlist(options.netlist)
        if not banks:
            raise Failure(f"{options.netlist}: no {MACRO} instance")

        # Icarus cannot bind the kit model's memory ahead of its declaration, so a run-time copy declares it first.
        model = open(options.sram_model).read()
        declaration = re.search(r"^\s*reg\s+\[DATA_WIDTH-1:0\]\s+mem\s*\[0:RAM_DEPTH-1\]\s*;\s*$", model, re.M)
        first_register = re.search(r"^\s*reg\s+csb0_reg\s*;", model, re.M)
        if not declaration or not first_register or first_register.start() > declaration.start():
            raise Failure(f"{options.sram_model}: the memory declaration is not where the copy expects it")
        sram_copy = os.path.join(options.work, f"{MACRO}.v")
        with open(sram_copy, "w") as handle:
            handle.write(model[:first_register.start()] + declaration.group(0).rstrip() + "\n"
                         + model[first_register.start():declaration.start()] + model[declaration.end():])

        end_ns = RELEASE_NS + options.microseconds * 1000
        bench = os.path.join(options.work, "four_state_tb.v")
        write_bench(bench, ports, banks, end_ns)
        binary = os.path.join(options.work, "four_state.vvp")

        # The SRAM model states no timescale, so it follows the bench in the file list and takes its 1 ns.
        # Flops and latches get a 1 ns clock-to-output delay, so a gated clock cannot race its data.
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "four_state_tb", "-o", binary,
             bench, options.netlist, sram_copy] + cell_files, os.path.join(options.work, "iverilog.log"), options.timeout)
        trace = os.path.join(options.work, "vvp.log")
        run(["vvp", "-n", binary], trace, options.timeout)
        samples = read_samples(trace)
        print(f"netlist: {len(banks)} SRAM banks on the kit model, flops X at start, scan_en = test_mode = 0, inputs 0, "
              f"resets released at {RELEASE_NS} ns, checked from {RELEASE_NS + SETTLE_NS} ns to {end_ns:.0f} ns, "
              f"{len(samples)} samples")

        checked = [sample for sample in samples if sample[0] >= RELEASE_NS + SETTLE_NS]
        if not checked:
            raise Failure("no sample after the settling time")
        for position, name in enumerate(CONTROL + DATA):
            group = "control" if name in CONTROL else "data"
            during = [values[position] for time, values in samples if time < RELEASE_NS]
            unknown = [time for time, values in checked if re.search(r"[xz]", values[position])]
            known = next((time for time, values in samples if time >= RELEASE_NS and not re.search(r"[xz]", values[position])), None)
            in_reset = "known" if during and not any(re.search(r"[xz]", value) for value in during) else "X"
            detail = (f"in reset {in_reset}, known from {known:.1f} ns" if known is not None else f"in reset {in_reset}, never known")
            if unknown:
                detail += f", X in {len(unknown)} of {len(checked)} samples from {unknown[0]:.1f} ns (last value {checked[-1][1][position]})"
            else:
                detail += f", last value {checked[-1][1][position]}"
            rows.append((name, group, not unknown, detail))
    except (Failure, OSError, ValueError) as error:
        rows.append(("run", "", False, str(error)))

    width = max(len(row[0]) for row in rows)
    print(f"{'output':<{width}}  {'group':<7}  result  detail")
    for name, group, passed, detail in rows:
        print(f"{name:<{width}}  {group:<7}  {'pass' if passed else 'FAIL':<6}  {detail}")
    failed = not all(row[2] for row in rows) or len(rows) != len(CONTROL) + len(DATA)
    print("FOURSTATE FAIL" if failed else "FOURSTATE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
