# Barnstaple-RTX

Barnstaple-RTX is the return-link transmitter of a VSAT terminal chip, on sky130hd at 80 MHz. Packets arrive on a 32-bit AXI4-Stream into four QoS queues, are packed into 16-kbit baseband frames with a header and CRC-32, scrambled, turbo encoded with a 16-state duo-binary circular code, mapped to QPSK, 8PSK or 16APSK with pilots and burst preambles, and shaped by a polyphase root-raised-cosine interpolator. One complex 12-bit sample leaves the block on every core clock, which gives 20 Msymbol/s. A mode sequencer moves between a continuous carrier and slot bursts at a symbol time commanded by the hub. The block holds eight `sky130_sram_1kbyte_1rw1r_32x256_8` macros: four class queues and two ping-pong frame buffers of two banks each. It is not signed off: the open items are listed below.

![layout of the routed L-shaped block, release run 1.1](runs/layout.png)

The picture is the final database of release run 1.1 (below); the congestion map of its global route at the inner corner is runs/congestion_inner_corner.png.

## Release 1.1

Release 1.1 is tagged `v1.1`; the flow of its run is commit d905921, and the later commits up to the tag change only signoff/pending, the records, the documents, the generated tables and this README. It is not signed off: the whole sign-off of its run ends in SIGNOFF FAIL, and every miss is listed in signoff/pending with its figure and cause. Against release 1.0 it meets setup (+0.309 ns, was -0.527 ns), cuts the slew misses from 113 to 68 at ss_100C_1v60 and to none at tt_025C_1v80 and ff_n40C_1v95, and keeps DRC, LVS, hold, clock-pin slew and IR drop clean, but it misses port skew (1.04 ns on 9 of 103 core_clk port registers, met in 1.0) and the capacitance limit on two frame-bank read pins (none in 1.0).

Release run 1.1 started `make signoff` in a clean checkout of commit 79eb27e with an empty build folder. The checkout was brought to later commits before the stages that they change, each time by stopping the run and starting `make signoff` again in the same folder, which reruns only the stages whose inputs changed by content: to 066f9bf before the ECO stage, then to 6be1c62 and to d905921, each from the clock tree stage on; the ECO stage that made the final database is that of d905921 (runs/09_word_strips.rst, section Release run 1.1). Synthesis, floorplan and placement are those of 79eb27e, and their inputs are the same by content at d905921. The figures below are that run's, recorded in runs/signoff.csv by `signoff run --record` on the same database at commit 4f8e771, whose pending rows were written from the run; that whole run ended in SIGNOFF OPEN (28 passed; open: clocks, electrical; runs/09_release_signoff_excerpt.txt), which does not sign the block off. The clock tree stage did not repeat exactly at the pinned eight threads in the earlier release (the same placed database gave a different tree), so a rebuild can differ in its last figures.

Release 1.0 (commit 3434320, tag `v1.0`) is described in runs/08_east_arm.rst; its sign-off excerpt is runs/08_release_signoff_excerpt.txt.

## RTL freeze

The RTL was frozen at commit 956d9a3 with the outline fixed from 45% starting utilization of that netlist: core 2189.14 x 2189.60 um, die 2209.38 x 2211.36 um as a bounding box, notch 730.02 x 1096.16 um of the core at the northeast corner, L-shaped core area 3,993,122 um2. Since then the RTL has changed twice, each time for a failing testbench run: a ring write reported refused at a slow core clock was still carried out (cf33ac8, now held until a commit toggle), and superframes shorter than the slot search can serve were accepted (10ce581, now refused below 25,023 symbols).

## Targets and results

The layout figures come from release run 1.1 (runs/09_word_strips.rst, runs/09_release_signoff_excerpt.txt): the current RTL on the L-shaped die, with the interpolator gathered in the east arm and each queue bank's word registers at its read pins, after the ECO stage of commit d905921. Earlier runs are in runs/runs.rst. Testbench figures come from the sign-off bench of that run and from runs/measured_results.rst.

| Target | Bound | Measured | Run |
|---|---|---|---|
| symbol rate | at least 20 Msymbol/s | 20.000 | sign-off bench, `workload` |
| latency, frame-buffer read address to sample | at most 12 cycles | 12, every modcod and grid phase, on the RTL and on the routed netlist of release run 1.1 | runs/measured_results.rst |
| first preamble against the commanded time | at most 4 cycles | 3 at worst, every modcod, RTL and routed netlist | runs/measured_results.rst |
| taps per branch, count nearest 36,000 cells | 6 to 12 | 6 (38,301 cells after synthesis) | sign-off, size |
| die area | at most 4,886,000 um2 | 4,885,700 um2 as sign-off reads it (the bounding box); the L itself is 4,067,293 um2 | release run 1.1 |
| setup, every mode and corner | slack at least 0 | +0.309 ns (ss_100C_1v60) | release run 1.1 |
| hold, every mode and corner | slack at least 0 | +0.014 ns (ff_n40C_1v95) | release run 1.1 |
| slew, capacitance, fanout | Liberty and SDC limits | 68 slew misses at ss_100C_1v60, none at tt or ff (open); 2 capacitance misses on frame-bank read pins at ss and tt, 1 at ff (open); no fanout miss | release run 1.1 |
| port registers against the mean clock arrival | within 0.5 ns | 1.04 ns at ss_100C_1v60 and 0.581 ns at tt, 9 of 103 core_clk port registers (open); axis_clk and ring_clk met | release run 1.1 |
| clock-pin slew at tt_025C_1v80 | at most 150 ps | 114.9 ps, met | release run 1.1 |
| routing overflow, router and antenna violations | 0 | 0, 0, 0 | release run 1.1 |
| DRC and LVS | clean | clean | release run 1.1 |
| static IR drop per rail | at most 3% | 0.055% over the met5 supply pins | release run 1.1; doc/generated/ir.rst |
| power at the workload's activity | | 134.4 mW at tt_025C_1v80 | release run 1.1, power |
| rtl proof | every point | passed: 46 of 46 outputs, 4,851 of 4,851 registers and 456 of 456 macro inputs proved; the scan outputs are not compared | release run 1.1, rtl |
| mutants | 26 of 30, 14 of 20 control | passed, 30 of 30 and 18 of 20; the two control survivors (97 and 111) are in the sequencer's gap counter, which `make prove-gap` proves change nothing (PASS by k-induction on this RTL) | release run 1.1, mutants; formal/gap_counter.sby |

## What is closed and what is open

The block is not signed off. The whole sign-off of release run 1.1 ends in SIGNOFF FAIL: 27 checks passed, slack failed only on the setup row that release 1.0 had left in signoff/pending, record failed because runs/signoff.csv still held release 1.0's figures (both rewritten from this run), and the block's own misses are port skew, slew and capacitance.

Closed: the specification and interface, including the ring write outcome, the minimum superframe length and the unbounded packet length; the reference model and its vectors; the RTL at full size; the testbench (the sign-off runs, and long runs in `tb/bench.mk` for all fifteen modcods in whole frames, 16,385-word packets, the longest slot plan, the shortest superframe and the ring at a slow core clock); the two measured results on the RTL and the routed netlist; coverage and mutants; the rtl proof; the L-shaped die through detailed routing; setup and hold at every corner and mode; clock-pin slew; DRC and LVS; antenna, routing, IR drop and power; the hand-off views and their checks from the final database of release run 1.1 (runs/09_handoff_check.txt: HANDOFF PASS), with the abstract cut to the L; the integration notes, regenerated from that run; the ECO stage, routing-clean and part of `make signoff`.

Open, each in signoff/pending with its figure:

- port skew: 1.04 ns at ss_100C_1v60 and 0.581 ns at tt_025C_1v80, 9 of the 103 core_clk port registers, worst `u_sequencer/hub_cmd_reject_reg`. The hub port registers on the south edge lie below a late part of the register tree (0.6 to 1.2 ns after the mean before the ECO stage), and the ECO stage's port-clock step finds no tap near the mean within its reach for all of them. Release 1.0 met this. Tried in this release: no clock repeater above a port buffer (commits 6be1c62 and d905921), and, outside the release, taps up to 1 mm away through a buffer of their own, which left 12 registers over (runs/09_word_strips.rst).
- slew: 68 pins over 0.5 ns at ss_100C_1v60, none at the other corners. 57 are signal pins on long nets, most in the channels between banks: 22 antenna diodes (in the channel between the queue-bank rows and in the one between frame banks a0 and a1), repeaters on the read-data nets of the queue word registers around their banks, bit 5 of the eight sequencer plan entries on the south edge, and six pins in the channel between the frame-bank rows. 11 are pins of the register tree: four on `clknet_far_3`, which feeds retimed bank or port buffers and so gets no repeater (worst `clkbuf_clone_54/A`, 0.738 ns), and seven on `clknet_clone_4`, which met the limit at the clock tree stage's estimate.
- capacitance: `u_fbuf/u_fbuf_b0/u_macro/dout1[16]` at 33.36 fF and `dout1[18]` at 30.22 fF against 27.56 fF, couple-select nets between the frame-bank rows that met the limit before the ECO stage and missed after its rerouting (the stage repaired five other read pins).

Known weaknesses that no check flags:

- The clock tree stage did not repeat exactly at the pinned eight threads in release 1.0's runs (the same placed database gave a different tree), so a rebuild can give other final figures.
- In the clock tree stage, the repeater pass right after the far-load pass found only the ring clock's root over the limit, where the same pass at the stage's end found eleven nets; why the first pass saw less is not known.
- The 65 um channel between the frame-bank rows holds the couple-select strips, the write-data buffers and through traffic; its routed nets carry three to five times the capacitance of their length, which neither the placement estimates nor the repairs before routing see. The ECO stage splits such nets by their routed slew, except nets across a bank.
- The ring node and the register block lie in the east arm, about 1.4 mm from the `ring_` pins on the south edge's west part, against the plan's "port registers beside their pins"; the 50 ns ring clock leaves room, and the clocks check passes its port registers.
- The ECO stage's port-clock step times its choice of tap on the extracted parasitics of the old connection; the new wires are judged only by the final extraction.
- The npc.2 step of the ECO stage moves only cells that the stage locks; the placement stages before it do not know the rule.
- `make signoff` stops after the sign-off command when that fails, so the project's own checks and planted faults run only as `make -k checks check-faults`; for release run 1.1 they ran that way on its database: the floorplan, scan shift, four-state and clock checks passed, and each caught its planted fault.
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

`make ci` (through `.ci/run`) passed in a clean clone of commit d905921 with an empty HOME and an empty build folder in 728 s (5 passed, 0 failed); the commits after it change only the records, the documents and signoff/pending.

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files, and a stage reruns only when the content of its inputs changes.

## Documents

- doc/specification.rst: the design, floorplan and clocking, the reference for the testbench
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/bank_map.rst: the eight banks and their use
- doc/design_review.rst: the faults found in the plan and what covers each
- doc/integration.rst: hand-off views and notes for chip integration
- runs/: the run table, a record of each run that decided something, the layout and the congestion map at the inner corner
