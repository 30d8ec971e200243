# Barnstaple-RTX

Barnstaple-RTX is the return-link transmitter of a VSAT terminal chip, on sky130hd at 80 MHz. Packets arrive on a 32-bit AXI4-Stream into four QoS queues, are packed into 16-kbit baseband frames with a header and CRC-32, scrambled, turbo encoded with a 16-state duo-binary circular code, mapped to QPSK, 8PSK or 16APSK with pilots and burst preambles, and shaped by a polyphase root-raised-cosine interpolator. One complex 12-bit sample leaves the block on every core clock, which gives 20 Msymbol/s. A mode sequencer moves between a continuous carrier and slot bursts at a symbol time commanded by the hub. The block holds eight `sky130_sram_1kbyte_1rw1r_32x256_8` macros: four class queues and two ping-pong frame buffers of two banks each. It is not signed off: the open items are listed below.

![layout of the routed L-shaped block, run B](runs/layout.png)

## RTL freeze

The RTL was frozen at commit 956d9a3 with the outline fixed from 45% starting utilization of that netlist: core 2189.14 x 2189.60 um, die 2209.38 x 2211.36 um as a bounding box, notch 730.02 x 1096.16 um of the core at the northeast corner, L-shaped core area 3,993,122 um2. Since then the RTL has changed twice, each time for a failing testbench run: a ring write reported refused at a slow core clock was still carried out (cf33ac8, now held until a commit toggle), and superframes shorter than the slot search can serve were accepted (10ce581, now refused below 25,023 symbols).

## Targets and results

Two layout runs stand behind the figures. Run A (runs/03_route.rst) is the RTL of 956d9a3 with the flow of 6b38307 on a rectangular die with the notch blocked, signed with the configuration of efa22ec and recorded in runs/signoff.csv. Its ECO (runs/05_eco_stage.rst, commit a8a9663) met hold. Run B (runs/06_l_floorplan.rst) is the current RTL and flow on the L-shaped die, routed clean but far short on timing; it went through the whole sign-off before its ECO stage (runs/07_signoff_whole_excerpt.txt: 25 checks passed; drc, slack and record failed; antenna, clocks and electrical open), and through a partial sign-off after it (runs/07_eco_signoff_excerpt.txt, ECO stage of commit 7e3bd3a). Run B with its ECO stage is the best routed database of the current RTL. Testbench figures come from the sign-off bench of commit d3a2e74 and from runs/measured_results.rst.

| Target | Bound | Measured | Run |
|---|---|---|---|
| symbol rate | at least 20 Msymbol/s | 20.000 | testbench `workload` |
| latency, frame-buffer read address to sample | at most 12 cycles | 12, every modcod and grid phase, RTL and routed netlist | runs/measured_results.rst (RTL 956d9a3, netlist of run A) |
| first preamble against the commanded time | at most 4 cycles | 3 at worst (phase 1), every modcod | runs/measured_results.rst |
| taps per branch, count nearest 36,000 cells | 6 to 12 | 6 (38,301 cells after synthesis at fd622c0) | flow reports |
| die area | at most 4,886,000 um2 | 4,885,700 um2 as sign-off reads it (the bounding box); the L itself is 4,067,293 um2 | run B, runs/06_signoff_excerpt.txt |
| setup, every mode and corner | slack at least 0 | run A +0.246 ns; run B -1.976 ns, -1.663 ns after its ECO stage (open) | sign-off; runs/07_signoff_whole_excerpt.txt; runs/07_eco_signoff_excerpt.txt |
| hold, every mode and corner | slack at least 0 | run A -0.051 ns, +0.056 ns after its ECO; run B -1.839 ns at ss_100C_1v60 on a scan-data pin, after its ECO stage met at ss and ff and -0.026 ns at tt_025C_1v80 on one write-data pin (open) | sign-off; runs/05_eco_stage.rst; runs/07_signoff_whole_excerpt.txt; runs/07_eco_signoff_excerpt.txt |
| slew, capacitance, fanout | Liberty and SDC limits | run A 262 slew, 12 capacitance misses, 78 and 1 after its ECO; run B 513 slew and 15 capacitance misses at ss, 228 slew and no capacitance miss after its ECO stage (open) | sign-off; runs/05_eco_stage.rst; runs/07_eco_signoff_excerpt.txt |
| port registers against the mean clock arrival | within 0.5 ns | run A 1.233 ns; run B 2.084 ns, 2.028 ns after its ECO stage, at ss on an interpolator register that ends a scan chain (open) | sign-off, clocks; runs/07_eco_signoff_excerpt.txt |
| routing overflow, router and antenna violations | 0 | run B 0, 0 and 1; 0 router and 0 antenna after its ECO stage | runs/06_l_floorplan.rst; runs/07_eco_signoff_excerpt.txt |
| DRC and LVS | clean | run A clean; run B before its ECO stage: LVS clean, DRC one npc.2 marker (open); not run after the ECO stage | sign-off; runs/07_signoff_whole_excerpt.txt |
| static IR drop per rail | at most 3% | run A 0.055% over the met5 supply pins, 0.54% fed only at the outline | sign-off; doc/integration.rst |
| power at the workload's activity | | run A 134.3 mW, 88.7 mW of it in the SRAMs | sign-off, power |
| rtl proof | every point | 4,851 of 4,851 registers, 46 outputs, 456 macro inputs on the floorplan netlist of fd622c0 | `signoff run --only rtl` |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 control (both survivors proved to change nothing by `make prove-gap`) | `signoff run --only mutants`, d3a2e74 |

## What is closed and what is open

The block is not signed off. The whole sign-off of run B (current RTL, before its ECO stage) ends in SIGNOFF FAIL, and its ECO stage ends in an error on negative setup slack, as the stage is written to do.

Closed: the specification and interface, including the ring write outcome, the minimum superframe length and the unbounded packet length; the reference model and its vectors; the RTL at full size; the testbench (twelve sign-off runs in 25 s, and long runs in `tb/bench.mk` for all fifteen modcods in whole frames, 16,385-word packets, the longest slot plan, the shortest superframe and the ring at a slow core clock); the two measured results on the RTL and a routed netlist; coverage and mutants; the rtl proof, after synthesis stopped merging equal registers; the L-shaped die through detailed routing; the hand-off views and their checks, with the abstract cut to the L; the integration notes; the ECO stage, routing-clean on run A and, with placement groups dissolved, on run B.

Open, each in signoff/pending with its figure:

- setup on the L-shaped die: -1.663 ns after run B's ECO stage. The cause of the 1.5 ns that run B lost between placement and global-route parasitics is found (runs/07_interpolator_region.rst): the interpolator lies stretched 1.3 mm along the congested channel between the bank groups, so its routed nets and the clock branches there detour. A region holding it in the east arm stopped the placer in eight attempts (RSZ-2008, GPL-0305, GPL-0307, DPL-0036), so it is not in the flow.
- hold: run B's ECO stage met it at ss_100C_1v60 and ff_n40C_1v95, but one write-data pin misses by 0.026 ns at tt_025C_1v80, a corner that the stage does not repair. The routed database does not meet hold without the ECO stage; the repair before detailed routing on global-route parasitics failed (runs/06_l_floorplan.rst).
- slew and capacitance. Run A's ECO left 78 slew misses, 36 of them on clock nets that the stage does not touch. The clock-tree repairs of run B brought the tree stage to 13 misses on placement parasitics, but the routed run B has 513 slew misses at ss, 228 after its ECO stage. The couple-select strips did not keep the read pins under 27.56 fF before the ECO stage (76 fF at u_fbuf/u_fbuf_a1/u_macro/dout1[10] at tt); the stage's buffers at the read pins cleared every capacitance miss.
- port-register skew. Chains now start and end on ungated registers, so the gated scan-input register of run A is gone, but in run B the chain-end registers in the interpolator arrive up to 2.03 ns after the mean after its ECO stage.
- one npc.2 DRC marker in run B at (624.76, 1108.16) um, not yet read. DRC was not run after the ECO stage.
- the ECO stage writes no GDS when setup is negative, so `make eco`, `make handoff` and `make signoff` stop there on the current flow; the hand-off views in build come from earlier databases.

Known weaknesses that no check flags:

- A ring reset after byte 5 has left completes a write whose reply may be cut, so the master must read the register back.
- SF_LENGTH is enforced only at the register. A hub that sends `hub_sof` more often than the length restarts the superframe early. Slot starts and command times at or above SF_LENGTH are not checked, and a write of the two halves in the wrong order can be refused although the final length is legal.
- The reasoning behind the minimum superframe length (a command at the longest notice while a QPSK 1/3 burst launches) is not tested, only the refusals and the wrap timing.
- The catch of the ring request-toggle mutant depends on the clock alignment at a 20 ns core period. The data bytes of a write's reply are not checked.
- The sign-off modcod run cuts ten of the fourteen cut modcods' frames, so their frame ends and later pilot blocks are checked only in `make bench-long` and the measure runs. Latency is measured on data symbols only.
- The netlist measure runs use the bench's own non-blocking models for scan flip-flops and clock gates, because Verilator ignores the kit models' delays.
- The scan shift simulation runs without delays, so it proves chain connectivity, order, domain and length, not shift timing. The clock report has no pass limits of its own.
- The SRAM views are typical only, so every timing figure across a macro is an estimate.
- `write_abstract_lef` writes a rectangle over an L die and `write_timing_model` writes the supply pins as inputs. The abstract is cut to the L by a committed script, and its SIZE stays the bounding box.
- The global-route gate reads only the first global route's congestion table, not the incremental reroutes after repair.
- Synthesis now keeps equal registers that the RTL duplicates (for example the top Gray and binary pointer bits), a few hundred cells in all.

Only a `signoff run` that ends in SIGNOFF PASS signs the block off.

## Using the repository

Tools the project needs, all installed on the build machine: `signoff` (the sign-off command), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the sky130A PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement with the placed-database check, the early sign-off run and the floorplan check |
| `make place`, `make route`, `make finish`, `make eco` | the flow to placement, routing, fill, and the ECO stage that writes the final database and GDS |
| `make handoff` | LEF, Liberty per corner, netlist, SPEF and SDC in `build/barnstaple_rtx/handoff/` |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/barnstaple_rtx.toml` and the project's own checks with their planted faults |
| `make bench-long`, `make bench-ring-slow`, `make measure-rtl`, `make measure-netlist` | the long testbench runs and the two measured results |
| `make prove-gap` | the proof that the two surviving gap-counter mutants change nothing (outside CI) |
| `make checks`, `make check-faults` | the floorplan, scan shift, four-state and clock checks, and the faults that each must catch |
| `python3 model/make_cases.py` | writes the test vectors in `tests/cases/` again |

`make ci` passed in a clean clone of commit 0792870 with an empty HOME and an empty build folder in 898 s (5 passed, 0 failed).

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files, and a stage reruns only when the content of its inputs changes.

## Documents

- doc/specification.rst: the design, floorplan and clocking, the reference for the testbench
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/bank_map.rst: the eight banks and their use
- doc/design_review.rst: the faults found in the plan and what covers each
- doc/integration.rst: hand-off views and notes for chip integration
- runs/: the run table, a record of each run that decided something, the layout and the congestion map at the inner corner
