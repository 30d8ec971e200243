#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

MODCODS = [8 * modulation + rate for modulation in range(3) for rate in range(5)]
MODULATIONS = ("QPSK", "8PSK", "16APSK")
RATES = ("1/3", "1/2", "2/3", "4/5", "8/9")
PHASES = range(4)
LATENCY_BOUND = 12
OFFSET_BOUND = 4
MEASURE = re.compile(r"MEASURE modcod 0x([0-9a-f]{2}) phase (\d+) latency (-?\d+) offset (-?\d+) symbols (\d+)$")
SIMULATOR_LINE = re.compile(r"^- ")


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


def judge(log):
    lines = open(log, errors="replace").read().splitlines()
    bench = [line for line in lines if not SIMULATOR_LINE.match(line)]
    if any(line.strip() == "BENCH FAIL" for line in bench):
        return False, "BENCH FAIL"
    for line in bench:
        if "%Error" in line or "%Fatal" in line or "Assertion failed" in line:
            return False, line.strip()
    if not bench or bench[-1].strip() != "BENCH PASS":
        return False, "no BENCH PASS at the end"
    return True, "BENCH PASS"


def run_one(binary, plusargs, period, folder, timeout):
    log = os.path.join(folder, run_name(plusargs) + ".log")
    command = [binary] + plusargs.split() + [f"+period_ns={period}"]
    begin = time.monotonic()
    try:
        with open(log, "w") as handle:
            handle.write("")
        with open(log, "a") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        passed, detail = judge(log)
        if result.returncode != 0 and passed:
            passed, detail = False, f"exit status {result.returncode}"
    except subprocess.TimeoutExpired:
        passed, detail = False, f"ran past {timeout} s"
    seconds = time.monotonic() - begin
    cycles = ""
    if os.path.isfile(log):
        found = re.findall(r"^FIGURE cycles (\d+)$", open(log, errors="replace").read(), re.M)
        cycles = found[-1] if found else ""
    return plusargs, log, passed, detail, seconds, cycles


def read_measures(log):
    rows = {}
    for line in open(log, errors="replace").read().splitlines():
        if line.startswith("MEASURE"):
            match = MEASURE.match(line.strip())
            if not match:
                raise ValueError(f"{log}: unparsed line '{line.strip()}'")
            modcod = int(match.group(1), 16)
            rows[(modcod, int(match.group(2)))] = (int(match.group(3)), int(match.group(4)), int(match.group(5)))
    return rows


def check_measures(results, phases):
    figures = {}
    problems = []
    for plusargs, log, passed, detail, seconds, cycles in results:
        if not os.path.isfile(log):
            problems.append(f"{log} missing")
            continue
        try:
            figures.update(read_measures(log))
        except ValueError as error:
            problems.append(str(error))
    for phase in phases:
        for modcod in MODCODS:
            if (modcod, phase) not in figures:
                problems.append(f"no figure for modcod 0x{modcod:02x} at phase {phase}")
                continue
            latency, offset, symbols = figures[(modcod, phase)]
            if symbols == 0 or latency < 0:
                problems.append(f"modcod 0x{modcod:02x} phase {phase}: no data symbol timed")
            elif latency > LATENCY_BOUND:
                problems.append(f"modcod 0x{modcod:02x} phase {phase}: latency {latency} over {LATENCY_BOUND} cycles")
            if offset < 0:
                problems.append(f"modcod 0x{modcod:02x} phase {phase}: no first burst measured")
            elif offset > OFFSET_BOUND:
                problems.append(f"modcod 0x{modcod:02x} phase {phase}: preamble offset {offset} over {OFFSET_BOUND} cycles")
    return figures, problems


def command_run(options):
    os.makedirs(options.logs, exist_ok=True)
    if not os.path.isfile(options.binary):
        print(f"bench_runs: no simulator binary {options.binary}")
        print("RUNS FAIL")
        return 1
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_one, options.binary, plusargs, options.period, options.logs, options.timeout)
                   for plusargs in options.runs]
        results = [future.result() for future in futures]

    print(f"{'run':<36} {'result':<6} {'seconds':>8} {'cycles':>9}  detail")
    for plusargs, log, passed, detail, seconds, cycles in results:
        print(f"{run_name(plusargs):<36} {'pass' if passed else 'FAIL':<6} {seconds:>8.1f} {cycles:>9}  {detail}")
    failed = [result for result in results if not result[2]]

    if options.measure:
        figures, problems = check_measures(results, PHASES)
        with open(os.path.join(options.logs, "measured.txt"), "w") as handle:
            handle.write(f"source {options.source}\n")
            for (modcod, phase), (latency, offset, symbols) in sorted(figures.items()):
                handle.write(f"0x{modcod:02x} {phase} {latency} {offset} {symbols}\n")
        for problem in problems:
            print(f"measure: {problem}")
        if figures:
            print(f"measure: worst latency {max(value[0] for value in figures.values())} cycles, "
                  f"worst preamble offset {max(value[1] for value in figures.values())} cycles")
        if problems:
            failed.append(None)

    print("RUNS FAIL" if failed else "RUNS PASS")
    return 1 if failed else 0


def command_check(options):
    logs = [os.path.join(options.logs, name) for name in sorted(os.listdir(options.logs)) if name.endswith(".log")]
    results = []
    for log in logs:
        passed, detail = judge(log)
        results.append((os.path.basename(log)[:-4], log, passed, detail, 0.0, ""))
        print(f"{os.path.basename(log)[:-4]:<36} {'pass' if passed else 'FAIL':<6}  {detail}")
    figures, problems = check_measures(results, PHASES)
    for problem in problems:
        print(f"measure: {problem}")
    failed = not results or problems or not all(result[2] for result in results)
    print("RUNS FAIL" if failed else "RUNS PASS")
    return 1 if failed else 0


def read_summary(path):
    if not os.path.isfile(path):
        raise ValueError(f"no summary {path}")
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("source "):
        raise ValueError(f"{path}: no source line")
    figures = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5:
            raise ValueError(f"{path}: unparsed line '{line}'")
        figures[(int(fields[0], 16), int(fields[1]))] = tuple(int(field) for field in fields[2:])
    return lines[0][len("source "):], figures


def modcod_name(modcod):
    return f"{MODULATIONS[modcod >> 3]} {RATES[modcod & 7]}"


def command_table(options):
    views = []
    for label, path in (("RTL", options.rtl), ("routed netlist", options.netlist)):
        source, figures = read_summary(path)
        missing = [(modcod, phase) for modcod in MODCODS for phase in PHASES if (modcod, phase) not in figures]
        if missing:
            raise ValueError(f"{path}: {len(missing)} modcod and phase pairs missing")
        views.append((label, source, figures))

    lines = ["Measured latency and preamble offset", "=" * len("Measured latency and preamble offset"), "",
             f"This file is generated by tb/bench_runs.py from the logs of ``make measure-rtl`` and ``make measure-netlist``, "
             "do not edit.", ""]
    lines += ["Each figure is the worst over one run of ``+test=measure +phase=P``. The run sends, for every modcod, "
              "a continuous frame, drives ``hub_sof`` at grid phase P while the carrier is on, and commands a burst at "
              "the minimum notice, whose frame is the one measured. The latency is the number of core clock edges from "
              "the edge at which a frame-buffer bank samples a data symbol's first read address to the edge after which "
              "that symbol's first sample is driven at the port, worst over every data symbol of the frames at that "
              "modcod. The offset is the distance in cycles between the commanded time and the port cycle of the "
              "first burst's reference sample. The bounds are 12 and 4 cycles.", "",
              "The routed netlist runs in Verilator with zero delay, with the kit's Verilog models for its logic cells, "
              "the bench's non-blocking models for its scan flip-flops and clock gates, and the bench's SRAM model, "
              "which gives read data 3 ns after the falling edge. Fill, tap, decap and diode cells are left out.", ""]
    lines += ["Inputs:", ""]
    for label, source, figures in views:
        lines.append(f"- {label}: {source}")
    lines.append("")

    header = ["Modcod"] + [f"{label}, phase {phase}" for label, source, figures in views for phase in PHASES]
    for title, index in (("Worst latency in cycles", 0), ("Worst first-burst preamble offset in cycles", 1)):
        lines += [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
        lines.append("   * - " + header[0])
        lines += [f"     - {text}" for text in header[1:]]
        for modcod in MODCODS:
            lines.append(f"   * - {modcod_name(modcod)} (0x{modcod:02x})")
            for label, source, figures in views:
                for phase in PHASES:
                    lines.append(f"     - {figures[(modcod, phase)][index]}")
        worst = [max(figures[(modcod, phase)][index] for modcod in MODCODS) for label, source, figures in views
                 for phase in PHASES]
        lines.append("   * - worst")
        lines += [f"     - {value}" for value in worst]
        lines.append("")
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {options.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="testbench runs outside the sign-off bench, and the measured-results table")
    commands = parser.add_subparsers(dest="command", required=True)
    runs = commands.add_parser("run")
    runs.add_argument("--binary", required=True)
    runs.add_argument("--logs", required=True)
    runs.add_argument("--jobs", type=int, default=3)
    runs.add_argument("--period", default="12.5")
    runs.add_argument("--timeout", type=int, default=3600)
    runs.add_argument("--measure", action="store_true", help="check the MEASURE lines of every modcod at phases 0 to 3")
    runs.add_argument("--source", default="unnamed", help="design source recorded with the figures")
    runs.add_argument("runs", nargs="+", help="plusargs of each run, one argument per run")
    check = commands.add_parser("check", help="judge the logs of earlier measurement runs again")
    check.add_argument("--logs", required=True)
    table = commands.add_parser("table")
    table.add_argument("--rtl", required=True)
    table.add_argument("--netlist", required=True)
    table.add_argument("--output", required=True)
    options = parser.parse_args()
    try:
        return {"run": command_run, "check": command_check, "table": command_table}[options.command](options)
    except (OSError, ValueError) as error:
        print(f"bench_runs: {error}")
        print("RUNS FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
