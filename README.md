# Barnstaple-RTX

Barnstaple-RTX is the return-link transmitter of a VSAT terminal chip, on sky130hd at 80 MHz. Packets arrive on a 32-bit AXI4-Stream into four QoS queues, are packed into 16-kbit baseband frames with a header and CRC-32, scrambled, turbo encoded with a 16-state duo-binary circular code, mapped to QPSK, 8PSK or 16APSK with pilots and burst preambles, and shaped by a polyphase root-raised-cosine interpolator. One complex 12-bit sample leaves the block on every core clock, which gives 20 Msymbol/s. A mode sequencer moves between a continuous carrier and slot bursts at a symbol time commanded by the hub. The block holds eight `sky130_sram_1kbyte_1rw1r_32x256_8` macros: four class queues and two ping-pong frame buffers of two banks each. It is not signed off: the open items are listed below.

![layout of the routed L-shaped block, release run](runs/layout.png)

The picture is the final database of the release run (below); the congestion map of its global route at the inner corner is runs/congestion_inner_corner.png.

## Release 1.0

Release 1.0 is commit 3434320, tagged `v1.0`; later commits change only this README and the records. It is not signed off: `make signoff` from a clean checkout ends in SIGNOFF FAIL, and every miss is listed in signoff/pending with its figure and cause. The release run started `make signoff` in a clean checkout of commit af81f80 with an empty build folder, brought to commits 602d80a and ebfd551 before its ECO stage began (both change only that stage). The ECO stage stopped on four router shorts with a frame bank, commit 827d4e9 fixed their cause in the stage's port-clock step, and `make signoff` was run again in the same folder, which reran the ECO stage and every stage after it; the stages before it rerun on a change of their inputs' content, and none of their inputs differs between those commits (runs/08_east_arm.rst, section The release run). The figures below are that run's. They were recorded in runs/signoff.csv by `signoff run --record` on the same database, with the pending rows rewritten from the run (that run: 28 checks passed, record failed only on its then stale pending row, slack and electrical open; with the row removed, a run of slack, electrical, clocks and record on the same database passed record and clocks and left slack and electrical open, runs/08_release_signoff_excerpt.txt). No whole run with the committed rows has been made; by the two runs above it would end in SIGNOFF OPEN, which does not sign the block off. The clock tree stage did not repeat exactly at the pinned eight threads (the same placed database gave a different tree in two runs), so a rebuild can differ in its last figures.

## RTL freeze

The RTL was frozen at commit 956d9a3 with the outline fixed from 45% starting utilization of that netlist: core 2189.14 x 2189.60 um, die 2209.38 x 2211.36 um as a bounding box, notch 730.02 x 1096.16 um of the core at the northeast corner, L-shaped core area 3,993,122 um2. Since then the RTL has changed twice, each time for a failing testbench run: a ring write reported refused at a slow core clock was still carried out (cf33ac8, now held until a commit toggle), and superframes shorter than the slot search can serve were accepted (10ce581, now refused below 25,023 symbols).

## Targets and results

The layout figures come from the release run (runs/08_east_arm.rst, runs/08_release_signoff_excerpt.txt): the current RTL on the L-shaped die with the interpolator gathered in the east arm, after the ECO stage of commit 827d4e9. Earlier runs are in runs/runs.rst. Testbench figures come from the sign-off bench of the release run and from runs/measured_results.rst.

| Target | Bound | Measured | Run |
|---|---|---|---|
| symbol rate | at least 20 Msymbol/s | 20.000 | sign-off bench, `workload` |
| latency, frame-buffer read address to sample | at most 12 cycles | 12, every modcod and grid phase, RTL of 827d4e9 and the release run's routed netlist | runs/measured_results.rst |
| first preamble against the commanded time | at most 4 cycles | 3 at worst, every modcod, RTL and routed netlist | runs/measured_results.rst |
| taps per branch, count nearest 36,000 cells | 6 to 12 | 6 (38,301 cells after synthesis) | sign-off, size |
| die area | at most 4,886,000 um2 | 4,885,700 um2 as sign-off reads it (the bounding box); the L itself is 4,067,293 um2 | release run |
| setup, every mode and corner | slack at least 0 | -0.527 ns at ss_100C_1v60, 9 endpoints on the read path of one queue bank (open) | release run, runs/08_release_signoff_excerpt.txt |
| hold, every mode and corner | slack at least 0 | +0.020 ns (ff_n40C_1v95) | release run |
| slew, capacitance, fanout | Liberty and SDC limits | 113 slew misses at ss_100C_1v60, 11 at tt, 2 at ff (open); no capacitance or fanout miss | release run |
| port registers against the mean clock arrival | within 0.5 ns | met at every corner (0.81 ns spread of the 103 core_clk port registers at ss, all within 0.5 ns of the mean) | release run; doc/generated/clocks.rst |
| clock-pin slew at tt_025C_1v80 | at most 150 ps | met | release run |
| routing overflow, router and antenna violations | 0 | 0, 0, 0 | release run |
| DRC and LVS | clean | clean | release run |
| static IR drop per rail | at most 3% | 0.055% over the met5 supply pins, 0.56% fed only at the outline | release run; doc/generated/ir.rst |
| power at the workload's activity | | 133.2 mW at tt_025C_1v80, 8 mW of it in each SRAM | release run, power |
| rtl proof | every point | passed; 2 of 14,967 compare points (two bits of an interpolator group sum) rest on 20,000 random cycles, not a proof, and the scan outputs are not compared | release run, rtl |
| mutants | 26 of 30, 14 of 20 control | passed; the two control survivors (97 and 111) are in the sequencer's gap counter, which `make prove-gap` proves change nothing (rerun on this RTL: PASS by k-induction) | release run, mutants; formal/gap_counter.sby |

## What is closed and what is open

The block is not signed off. The whole sign-off of the release run ends in SIGNOFF FAIL: its drc, slack and clocks checks failed only on pending rows of run B that this database no longer breaks, and its own misses are setup and slew.

Closed: the specification and interface, including the ring write outcome, the minimum superframe length and the unbounded packet length; the reference model and its vectors; the RTL at full size; the testbench (the sign-off runs, and long runs in `tb/bench.mk` for all fifteen modcods in whole frames, 16,385-word packets, the longest slot plan, the shortest superframe and the ring at a slow core clock); the two measured results on the RTL and the release run's routed netlist; coverage and mutants; the L-shaped die through detailed routing; hold at every corner and mode; port-register skew and clock-pin slew; DRC (the one npc.2 marker of run B is gone, and the ECO stage now moves such pairs apart); LVS, antenna, routing, IR drop and power; the hand-off views and their checks from the release run's final database (runs/08_handoff_check.txt: HANDOFF PASS), with the abstract cut to the L; the integration notes, regenerated from the release run; the ECO stage, routing-clean and part of `make signoff`.

Open, each in signoff/pending with its figure:

- setup: -0.527 ns at ss_100C_1v60 on 9 endpoints, every one from the read pins of `u_queue/u_queue0` to `u_queue/bank_word[0][*]_reg`. With the interpolator gathered in the east arm (runs/08_east_arm.rst), which took setup at global route from -1.52 to -0.68 ns and met hold there, the frame builder and the word registers moved south, about 2 mm from the queue bank behind 13 repeaters. The word registers were not held at the bank, as the frame-bank couple-select registers are.
- slew: 113 pins over 0.5 ns at ss_100C_1v60: antenna diodes that detailed routing adds after the last electrical repair, core_clk branch nets that feed copied branch buffers, and the ring_clk root wire from its port buffer to the ring node, which moved 1.4 mm east with the register block. The ECO stage repairs signal nets only, and none after its own routing.

Known weaknesses that no check flags:

- The clock tree stage does not repeat exactly at the pinned eight threads: the same placed database gave a different tree in two runs (the east-arm run beside other jobs, and the release run), so a rebuild can give other final figures.
- The ring node and the register block lie in the east arm, about 1.4 mm from the `ring_` pins on the south edge's west part, against the plan's "port registers beside their pins"; the 50 ns ring clock leaves room, and the clocks check passes its port registers.
- The ECO stage's port-clock step times its choice of tap on the extracted parasitics of the old connection; the new wires are judged only by the final extraction.
- The npc.2 step of the ECO stage moves only cells that the stage locks; the placement stages before it do not know the rule.
- `make signoff` stops after the sign-off command when that fails, so the project's own checks and planted faults run only as `make -k checks check-faults`; for the release run they were run that way after it, on its database: the floorplan, scan shift, four-state and clock checks passed, and each caught its planted fault.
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
- Synthesis keeps equal registers that the RTL duplicates (for example the top Gray and binary pointer bits), a few hundred cells in all.
- Placement regions with a group could not be used: the global placer counts the die's fixed area into a region and sets a negative target density (runs/08_east_arm.rst).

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

`make ci` (through `.ci/run`) passed in a clean clone of commit 827d4e9 with an empty HOME and an empty build folder in 927 s (5 passed, 0 failed); the commits after it change only the records, the documents and signoff/pending.

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files, and a stage reruns only when the content of its inputs changes.

## Documents

- doc/specification.rst: the design, floorplan and clocking, the reference for the testbench
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/bank_map.rst: the eight banks and their use
- doc/design_review.rst: the faults found in the plan and what covers each
- doc/integration.rst: hand-off views and notes for chip integration
- runs/: the run table, a record of each run that decided something, the layout and the congestion map at the inner corner
