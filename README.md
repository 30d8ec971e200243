# Barnstaple-RTX

Barnstaple-RTX is the return-link transmitter of a VSAT terminal chip, on sky130hd at 80 MHz. Packets arrive on a 32-bit AXI4-Stream into four QoS queues, are packed into 16-kbit baseband frames with a header and CRC-32, scrambled, turbo encoded with a 16-state duo-binary circular code, mapped to QPSK, 8PSK or 16APSK with pilots and burst preambles, and shaped by a polyphase root-raised-cosine interpolator. One complex 12-bit sample leaves the block on every core clock, which gives 20 Msymbol/s. A mode sequencer moves between a continuous carrier and slot bursts at a symbol time commanded by the hub. The block holds eight `sky130_sram_1kbyte_1rw1r_32x256_8` macros: four class queues and two ping-pong frame buffers of two banks each. It is not signed off: one item, slew, is open, as listed below.

![layout of the routed L-shaped block, release run 1.3](runs/layout.png)

The picture is the final database of release run 1.3 (below); the congestion map of its global route at the inner corner is runs/congestion_inner_corner.png.

## Release 1.3

Release 1.3 is tagged `v1.3`; the flow of its run is commit 5e63c4d, and the later commits up to the tag change only signoff/pending, the records, the documents, the generated tables, the pictures and this README. It is not signed off: the whole sign-off of its run ends in SIGNOFF FAIL, only on the record of release 1.2's figures, with the one miss of the block, slew, open under its row in signoff/pending. Against release 1.2 it cuts the slew misses from 20 to 3 at ss_100C_1v60 and from 2 to none at tt_025C_1v80, and keeps port skew (0.287 ns), capacitance, setup (+0.069 ns), hold (+0.100 ns), DRC, LVS, clock-pin slew and IR drop met. Against release 1.1 it also meets port skew (1.04 ns in 1.1) and the capacitance limit (two read pins over in 1.1). Its one change to the flow of release 1.2 is in the ECO stage: a net is kept from a longest wire only if a driver and a load lie on opposite sides of a bank, where before any net whose pins' box overlapped a bank was.

Release run 1.3 is run I of runs/10_clock_timing.rst. Its build folder held, up to the filled database, the outputs of run F, and those up to placement were release run 1.1's. Each of those stages' inputs is the same by content at commit 5e63c4d, so `make eco` and `make signoff` in the checkout of 5e63c4d kept them and ran the ECO stage, the hand-off and the sign-off. Run F had run the clock tree stage and everything after it up to the filled database at commit fc05c0a, whose flow up to there is that of 5e63c4d. Release run 1.1 had built synthesis to placement from an empty build folder in a clean checkout of 79eb27e (runs/09_word_strips.rst). No run of this release started from an empty folder. The figures below are release run 1.3's, recorded in runs/signoff.csv by `signoff run --record` on the same database at commit 9b55fe4, whose pending row was written from the run; that whole run ended in SIGNOFF OPEN (29 passed; open: electrical; runs/10_release_signoff_excerpt.txt), which does not sign the block off.

Release 1.2 (tag `v1.2`, flow of commit 19fb997) is release run 1.2 of runs/10_clock_timing.rst: 20 slew misses at ss_100C_1v60 and 2 at tt_025C_1v80, setup +0.113 ns, and the rest met as here. Release 1.1 (tag `v1.1`) is described in runs/09_word_strips.rst, and release 1.0 (tag `v1.0`) in runs/08_east_arm.rst. Between releases 1.2 and 1.3, commit 8f6495f moved the two rows of frame-buffer banks 130 um apart; its run, run H, from an empty build folder, reached -1.715 ns of setup slack after the global route stage's repair (release run 1.2: -0.047 ns) and was stopped before detailed routing, and the change was reverted.

## RTL freeze

The RTL was frozen at commit 956d9a3 with the outline fixed from 45% starting utilization of that netlist: core 2189.14 x 2189.60 um, die 2209.38 x 2211.36 um as a bounding box, notch 730.02 x 1096.16 um of the core at the northeast corner, L-shaped core area 3,993,122 um2. Since then the RTL has changed twice, each time for a failing testbench run: a ring write reported refused at a slow core clock was still carried out (cf33ac8, now held until a commit toggle), and superframes shorter than the slot search can serve were accepted (10ce581, now refused below 25,023 symbols).

## Targets and results

The layout figures come from release run 1.3 (runs/10_clock_timing.rst, runs/10_release_signoff_excerpt.txt): the current RTL on the L-shaped die, after the ECO stage of commit 5e63c4d. Earlier runs are in runs/runs.rst. Testbench figures come from the sign-off bench of that run and from runs/measured_results.rst.

| Target | Bound | Measured | Run |
|---|---|---|---|
| symbol rate | at least 20 Msymbol/s | 20.000 | sign-off bench, `workload` |
| latency, frame-buffer read address to sample | at most 12 cycles | 12, every modcod and grid phase, on the RTL of 5e63c4d and on the routed netlist of release run 1.3 | runs/measured_results.rst |
| first preamble against the commanded time | at most 4 cycles | 3 at worst, every modcod, RTL and routed netlist | runs/measured_results.rst |
| taps per branch, count nearest 36,000 cells | 6 to 12 | 6 (38,301 cells after synthesis) | sign-off, size |
| die area | at most 4,886,000 um2 | 4,885,735 um2 as sign-off reads it (the bounding box); the L itself is 4,067,293 um2 | release run 1.3 |
| setup, every mode and corner | slack at least 0 | +0.069 ns (ss_100C_1v60) | release run 1.3 |
| hold, every mode and corner | slack at least 0 | +0.100 ns (ff_n40C_1v95) | release run 1.3 |
| slew, capacitance, fanout | Liberty and SDC limits | 3 slew misses at ss_100C_1v60, none at tt or ff, no clock pin (open); no capacitance miss (worst 21.4 fF against 27.56 fF); no fanout miss | release run 1.3 |
| port registers against the mean clock arrival | within 0.5 ns | 0.287 ns at ss_100C_1v60, 0.174 ns at tt, 0.111 ns at ff, 103 core_clk port registers; axis_clk 0.151 ns and ring_clk 0.239 ns against 0.6 and 1.5 ns | release run 1.3 |
| clock-pin slew at tt_025C_1v80 | at most 150 ps | 115.1 ps, met | release run 1.3 |
| routing overflow, router and antenna violations | 0 | 0, 0, 0 | release run 1.3 |
| DRC and LVS | clean | clean | release run 1.3 |
| static IR drop per rail | at most 3% | 0.055% over the met5 supply pins | release run 1.3; doc/generated/ir.rst |
| power at the workload's activity | | 135.4 mW at tt_025C_1v80 | release run 1.3, power |
| rtl proof | every point | passed: every output, register and macro input proved; the scan outputs are not compared | release run 1.3, rtl |
| mutants | 26 of 30, 14 of 20 control | passed, 29 of 30 and 18 of 20. Survivor 19 (`u_encoder.late_parity` never reset) was left undecided here, and proved equivalent by the same check in release run 1.2 and in the recording run on this database (30 of 30 there). The two control survivors (97 and 111) are in the sequencer's gap counter, which `make prove-gap` proves change nothing (PASS by k-induction on this RTL) | release run 1.3, mutants; formal/gap_counter.sby |

## What is closed and what is open

The block is not signed off. The whole sign-off of release run 1.3 ends in SIGNOFF FAIL: 29 checks passed, record failed because runs/signoff.csv still held release 1.2's figures (rewritten from this run), and the block's own miss, slew, is open under its pending row.

Closed: the specification and interface, including the ring write outcome, the minimum superframe length and the unbounded packet length; the reference model and its vectors; the RTL at full size; the testbench (the sign-off runs, and long runs in `tb/bench.mk` for all fifteen modcods in whole frames, 16,385-word packets, the longest slot plan, the shortest superframe and the ring at a slow core clock); the two measured results on the RTL and the routed netlist; coverage and mutants; the rtl proof; the L-shaped die through detailed routing; setup and hold at every corner and mode; port skew of every clock at every corner; capacitance and fanout; clock-pin slew; DRC and LVS; antenna, routing, IR drop and power; the hand-off views and their checks from the final database of release run 1.3 (runs/10_handoff_check.txt: HANDOFF PASS), with the abstract cut to the L; the integration notes, regenerated from that run; the ECO stage, routing-clean, in two rounds and part of `make signoff`.

Open, in signoff/pending with its figure:

- slew: 3 pins over 0.5 ns at ss_100C_1v60, none at the other corners, no clock pin, on two nets that the ECO stage leaves to the resizer because a driver and a load lie on opposite sides of a bank: `net13853` (`place13852/A` and its antenna diode, 0.738 ns), which runs 753 um along the channel between the frame-bank rows (1,789 um routed) and whose pins' span reaches 3 um into the height of `u_fbuf/u_fbuf_a0`; and `net15341` (`wire15350/A`, 0.54 ns) from below to above `u_queue/u_queue0`, whose sides are 60 um strips. Tried in releases 1.2 and 1.3: the two-round ECO stage, SRAM read pins near their limit, detour buffers round the banks, detours kept out of the channels, and a longest wire for every net not across a bank (runs/10_clock_timing.rst); and, outside them, the frame-bank rows 130 um apart (run H, stopped at global route).

Known weaknesses that no check flags:

- The mutants check proved mutant 19 (`u_encoder.late_parity` never reset) equivalent in release run 1.2's sign-off ("Property proved", 9.03 s) and in the recording run on release run 1.3's database, and left it undecided after 12 s in release run 1.3's own sign-off, on the same RTL, where it counts as a survivor. No test of the project's was added for it, since it was proved to change nothing.
- The clock tree stage did not repeat exactly at the pinned eight threads in release 1.0's runs (the same placed database gave a different tree). In this release the stage gave the same reports at four and at eight threads, but a rebuild can still give other final figures.
- Up to release 1.1 the clock tree stage chose its repeaters and the taps of its bank and port buffers on stale timer figures (runs/10_clock_timing.rst); it now tells the timer of its database edits with `sta::network_changed_non_sdc`, an internal OpenSTA call, and runs its repairs in a session of their own because `repair_design` failed after that call.
- No release run of this flow started from an empty build folder: release run 1.3 kept the outputs up to placement from release run 1.1 and those up to the filled database from run F, each by content (Release 1.3 above).
- The 65 um channel between the frame-bank rows holds the couple-select strips, the write-data buffers and through traffic; its routed nets carry three to five times the capacitance of their length, which neither the placement estimates nor the repairs before routing see. The ECO stage splits such nets by their routed slew, except nets across a bank.
- The ECO stage's first round took 0.48 to 0.56 ns of setup slack in the runs of this release, and the worst path after it is the reset recovery path from `u_core_reset/stage2_reg` to `u_encoder/late_select[17]_reg` (runs F, G and I: +0.569 ns before the stage; +0.089, +0.010 and +0.066 ns after the first round; +0.091, +0.116 and +0.072 ns after the second). The margin left is small: +0.069 ns in release run 1.3's sign-off.
- The ring node and the register block lie in the east arm, about 1.4 mm from the `ring_` pins on the south edge's west part, against the plan's "port registers beside their pins"; the 50 ns ring clock leaves room, and the clocks check passes its port registers.
- The ECO stage's port-clock step times its choice of tap on the extracted parasitics of the old connection; the new wires are judged only by the final extraction.
- The npc.2 step of the ECO stage moves only cells that the stage locks; the placement stages before it do not know the rule.
- `make signoff` stops after the sign-off command when that fails, so the project's own checks and planted faults run only as `make -k checks check-faults`; for release run 1.3 they ran that way on its database: the floorplan, scan shift, four-state and clock checks passed, and each caught its planted fault.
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
| `make place`, `make route`, `make finish`, `make eco` | the flow to placement, routing, fill, and the ECO stage (two rounds on the routed database) that writes the final database and GDS |
| `make handoff` | LEF, Liberty per corner, netlist, SPEF and SDC in `build/barnstaple_rtx/handoff/` |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/barnstaple_rtx.toml` and the project's own checks with their planted faults |
| `make bench-long`, `make bench-ring-slow`, `make measure-rtl`, `make measure-netlist` | the long testbench runs and the two measured results |
| `make prove-gap` | the proof that the two surviving gap-counter mutants change nothing (outside CI) |
| `make checks`, `make check-faults` | the floorplan, scan shift, four-state and clock checks, and the faults that each must catch |
| `python3 model/make_cases.py` | writes the test vectors in `tests/cases/` again |

`make ci` (through `.ci/run`) passed in a clean clone of commit 9b55fe4 with an empty HOME and an empty build folder in 875 s (5 passed, 0 failed), while a sign-off run shared the machine; the commits after it change only the records, the documents, the generated tables, the pictures and this README.

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files, and a stage reruns only when the content of its inputs changes.

## Documents

- doc/specification.rst: the design, floorplan and clocking, the reference for the testbench
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/bank_map.rst: the eight banks and their use
- doc/design_review.rst: the faults found in the plan and what covers each
- doc/integration.rst: hand-off views and notes for chip integration
- runs/: the run table, a record of each run that decided something, the layout and the congestion map at the inner corner
