# Barnstaple-RTX

Barnstaple-RTX is the return-link transmitter of a VSAT terminal chip, on sky130hd at 80 MHz. Packets arrive on a 32-bit AXI4-Stream into four QoS queues, are packed into 16-kbit baseband frames with a header and CRC-32, scrambled, turbo encoded with a 16-state duo-binary circular code, mapped to QPSK, 8PSK or 16APSK with pilots and burst preambles, and shaped by a polyphase root-raised-cosine interpolator. One complex 12-bit sample leaves the block on every core clock, which gives 20 Msymbol/s. A mode sequencer moves between a continuous carrier and slot bursts at a symbol time commanded by the hub. The block holds eight `sky130_sram_1kbyte_1rw1r_32x256_8` macros: four class queues and two ping-pong frame buffers of two banks each. It is not signed off yet: the open items are listed below.

![layout of the routed block](runs/layout.png)

## RTL freeze

The RTL is frozen at commit 956d9a3. The outline was then fixed from 45% starting utilization of that netlist: core 2189.14 x 2189.60 um, die 2209.38 x 2211.36 um, notch 730.02 x 1096.16 um of the core at the northeast corner, L-shaped core area 3,993,122 um2. From the freeze on, CI also runs coverage, and an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The RTL is that of commit 956d9a3 (RTL freeze) and the layout was routed with the flow of commit 6b38307. Layout figures come from `signoff run signoff/barnstaple_rtx.toml --record` with the configuration of commit efa22ec on that routed database, recorded in runs/signoff.csv and described in runs/03_route.rst. Testbench figures come from the same run, and from the testbench runs named in the last column.

| Target | Bound | Measured | Run |
|---|---|---|---|
| symbol rate | at least 20 Msymbol/s | 20.000 | testbench `workload` |
| latency, frame-buffer read address to sample | at most 12 cycles | 12 on every data symbol of every run | testbench, all runs |
| first preamble against the commanded time | at most 4 cycles | 3 at worst (`burst +phase=0`); the sign-off figure, taken from `workload`, is 0 | testbench `burst` |
| taps per branch, count nearest 36,000 cells | 6 to 12 | 6 (38,047 cells) | runs/01_trial_synthesis.rst |
| setup, every mode and corner | slack at least 0 | +0.246 ns | sign-off, slack |
| hold, every mode and corner | slack at least 0 | -0.051 ns at ff_n40C_1v95, 19 endpoints (open) | sign-off, slack |
| slew, capacitance, fanout | Liberty and SDC limits | 262 slew and 12 capacitance misses at ss (open) | sign-off, electrical |
| port registers against the mean clock arrival | within 0.5 ns | 1.233 ns at ss (open) | sign-off, clocks |
| clock-pin slew at tt_025C_1v80 | at most 150 ps | 118 ps | sign-off, clocks |
| routing overflow, router and antenna violations | 0 | 0, 0, 0 | runs/03_route.rst |
| DRC and LVS | clean | clean | sign-off, drc and lvs |
| static IR drop per rail | at most 3% | 0.055%, fed over the met5 supply pins | sign-off, ir |
| power at the workload's activity | | 134.3 mW, 88.7 mW of it in the SRAMs | sign-off, power |
| starting utilization on the L | 45% | 45.0% | tools/check_floorplan.py |
| outline | fixed at RTL freeze | die 2209.38 x 2211.36 um, notch 730.02 x 1096.16 um of the core, L core 3.993 mm2 | flow/settings.tcl |
| no 512x32 macro in any netlist or DEF | none | none, and the check fails on a planted one | tools/check_floorplan.py, sign-off faults |

## What is closed and what is open

Closed (26 of the sign-off checks pass): the specification and interface, the reference model and its vectors, the whole RTL at full size, the self-checking testbench (eleven runs, all passing, with the three locked goals met), coverage, mutants (30 of 30 and 19 of 20 control mutants caught), gate-level simulation on the synthesized and routed netlists, equivalence of the routed netlist to the synthesized one, crossings, placement, routing, antennas, the power grid, IR drop, DRC and LVS. The project's own checks pass on the routed database: the floorplan check, the scan shift simulation through all eight chains, the four-state simulation and the clock report.

Open, each listed in signoff/pending with its figure:

- hold at ff_n40C_1v95, -0.051 ns on 19 scan-data pins of the interpolator. Three routed-database ECO attempts missed it. The last, `make eco` (runs/04_eco.rst), met hold and reduced the slew misses, but its detailed route stuck at 2,482 violations, so it is not part of `make signoff`.
- slew and capacitance on frame-buffer write-data nets, on nets carrying antenna diodes added after the last electrical repair, and on bank read-data nets whose E1 registers were not placed at the read pins.
- port-register skew, 1.233 ns, on a scan-input port register behind a clock gate.
- the rtl check, which leaves 634 register next states unproved because 65 RTL registers and 20 netlist registers are named differently (for example the sequencer's `mode` register is `hub_mode` in the netlist). Equivalence to the synthesized netlist and the gate-level testbench runs pass.
- the locked limits plan 72,000 cells where the requirements estimate about 36,000. The size check passes at either figure.

Known weaknesses that no check flags:

- A ring write that the node reports refused because the acknowledge came late can still change the register. It needs a core clock far below 80 MHz and was seen only in a unit bench at 200 ns.
- One control mutant (the sequencer's grid gap counter with a bit stuck at 1) survives. It can only act when the counter holds 0, which a k-induction run on a copy of the sequencer showed never happens after reset; the copy is not kept.
- The testbench never drives the output stage into saturation with the reference coefficients, runs four of the fifteen modcods in its modcod run, and tests no superframe shorter than about 1,100 symbols. The specification sets no maximum packet length, and the longest packet tested is 1,020 words.
- The scan shift simulation runs without delays, so it proves chain connectivity, order, domain and length, not shift timing. The clock report has no pass limits of its own.
- The SRAM views are typical only, so every timing figure across a macro is an estimate.

Only a `signoff run` that ends in SIGNOFF PASS signs the block off.

## Using the repository

Tools the project needs, all installed on the build machine: `signoff` (the sign-off command), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the sky130A PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement with the placed-database check, the early sign-off run and the floorplan check |
| `make place`, `make route`, `make finish` | the flow to placement, routing and GDS |
| `make handoff` | LEF, Liberty per corner, netlist, SPEF and SDC in `build/barnstaple_rtx/handoff/` |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/barnstaple_rtx.toml` and the project's own checks with their planted faults |
| `make checks`, `make check-faults` | the floorplan, scan shift, four-state and clock checks, and the faults that each must catch |
| `python3 model/make_cases.py` | writes the test vectors in `tests/cases/` again |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files, and a stage reruns only when the content of its inputs changes.

## Documents

- doc/specification.rst: the design, floorplan and clocking, the reference for the testbench
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/bank_map.rst: the eight banks and their use
- doc/design_review.rst: the faults found in the plan and what covers each
- doc/integration.rst: hand-off views and notes for chip integration
- runs/: the run table, a record of each run that decided something, the layout and the congestion map at the inner corner
