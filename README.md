# Barnstaple-RTX

Barnstaple-RTX is the return-link transmitter of a VSAT terminal chip, on sky130hd at 80 MHz. Packets arrive on a 32-bit AXI4-Stream into four QoS queues, are packed into 16-kbit baseband frames with a header and CRC-32, scrambled, turbo encoded with a 16-state duo-binary circular code, mapped to QPSK, 8PSK or 16APSK with pilots and burst preambles, and shaped by a polyphase root-raised-cosine interpolator. One complex 12-bit sample leaves the block on every core clock, which gives 20 Msymbol/s. A mode sequencer moves between a continuous carrier and slot bursts at a symbol time commanded by the hub. The block holds eight `sky130_sram_1kbyte_1rw1r_32x256_8` macros: four class queues and two ping-pong frame buffers of two banks each. Release 1.6 is signed off: two `make signoff` runs of commit a73d969 from empty build folders wrote the same DEF and netlist at every stage, and each ended in SIGNOFF PASS. It adds 125 groups of spare cells for later changes in metal only. Release 1.7 is signed off and tagged `v1.7`: a change in metal only on release 1.6 that adds the `DAC_FORMAT` register and reads `ID` as 0xB7A2. Two `make signoff` runs from empty build folders rebuilt release 1.6's database equal at every stage checksum, made the same change, and ended in SIGNOFF PASS (runs/14_metal_change.rst). signoff/pending is empty.

![layout of the routed L-shaped block, release run 1.6](runs/layout.png)

The picture is the final database of release run 1.6 (run H of runs/13_spares.rst); the congestion map of its global route at the inner corner is runs/congestion_inner_corner.png.

## Release 1.7

The change request adds `DAC_FORMAT` at 0x09 (bit 0 selects offset binary on `dac_i` and `dac_q`) and reads `ID` as 0xB7A2, with every other port, register and timing unchanged. It is made in metal only on release 1.6's final database. `make` rebuilds that database from `base/rtl`, a copy of release 1.6's RTL, with release 1.6's flow, and checks it against runs/stage_sums.txt before the change stage (`base-check`). `flow/change.tcl` then connects 35 spares and routes the changed nets on met1 to met3, and the hand-off views, the spare map and the sign-off's layout are those of the changed database in `build/barnstaple_rtx/change/`. The sign-off's frozen check compares it with the base's final database.

| Item of the change | State | Figure and run |
|---|---|---|
| specification, interface, model, testbench, RTL | done | bench, coverage and mutants pass on the changed RTL; the new checks fail on release 1.6's RTL and netlist |
| design review | done | doc/design_review.rst, DR-22 to DR-29 |
| base rebuilt and equal to release 1.6 | closed | `base-check` matched runs/stage_sums.txt at every stage in runs H and I |
| change script | done | 35 spares from 8 groups, 69 changed nets, no marker on a changed net (run C4) |
| spare check with used spares | done | `make check-spares` with `spares_used.txt`; faults `fault-spare-unlisted` and `fault-spare-tie` |
| sign-off of the change | closed | run H: `--release` SIGNOFF PASS, 32 passed; frozen: 0 cells added, removed, resized or moved, 196 nets rerouted, met4, via3, met5 and via4 unchanged |
| measured again | closed | latency 12 and preamble offset 3 on run H's routed netlist (runs/measured_results.rst); `DAC_FORMAT` and `ID` runs pass on it (the same file as run C4's) |
| release runs, record, release sign-off, tag v1.7 | closed | runs H and I of 6e9cd22: same base at all 26 checksums and same change outputs (runs/change_sums.txt); `--record` on H SIGNOFF PASS 31; `make signoff` at 7c8b135 SIGNOFF PASS 31 in both with own checks and faults passing; hand-off check passed |

| Figure | Release 1.6 (run H of a73d969) | Release 1.7 (run H of 6e9cd22) |
|---|---|---|
| setup, worst at any mode and corner | +0.651 ns | +0.649 ns |
| hold, worst at any mode and corner | +0.099 ns | +0.097 ns |
| power at the workload | 133.3 mW | 133.3 mW |
| wire length | 2,289,110 um | 2,295,002 um |

The changed layers are li1 (the new pin vias), met1, met2 and met3. The spares used are nine `nand2_2`, five `nor2_2`, five `inv_2`, five `buf_4`, three `mux2_2`, three `buf_2`, two `inv_4`, two `o21ai_2` and the `sdfrtp_1` of `spare_east_6`, in groups east_6, east_8, east_9 and west_30, with repeaters in east_11, east_16 and east_18.

## Release 1.6

Release 1.6 is tagged `v1.6`. The flow and RTL of its runs are those of commit a73d969, and the later commits up to the tag change only the records, the documents and generated tables, the pictures, runs/signoff.csv and runs/stage_sums.txt. Its runs, H and I of runs/13_spares.rst, were `make handoff` in two clean checkouts of a73d969, each with its build folder linked to an empty cache folder, run side by side at the pinned 8 threads. Both wrote the same DEF and netlist at every stage from the synthesized netlist to the final GDS (runs/stage_sums.txt holds run H's 26 checksums, and run I's match all of them by `make repeat-check`). `signoff run --record` on run H's database ended in `SIGNOFF PASS barnstaple_rtx: 30 passed; not applicable: frozen, rebuilt, levels, record` and wrote runs/signoff.csv (commit 8bae5ae). With that file, `make signoff` ran in both checkouts at 8bae5ae, kept every stage by its content stamps, and ended in SIGNOFF PASS in both, with the project's own checks passing and each failing on its planted fault. `signoff run --release` on run H's database ended in SIGNOFF PASS (runs/13_release_signoff_excerpt.txt), and the hand-off check passed (runs/13_handoff_check.txt: HANDOFF PASS).

Release 1.5 (tag `v1.5`, flow and RTL of 13dde7d) is runs H and I of runs/12_repeatable.rst, and the releases before it are described in runs/11_empty_folder.rst, runs/10_clock_timing.rst, runs/09_word_strips.rst and runs/08_east_arm.rst.

## What release 1.6 changes

Release 1.5 held no spare cell, so no later change could be made in metal only. Release 1.6 is the base for such changes.

| Figure | Release 1.5 (run H of 13dde7d) | Release 1.6 (run H of a73d969) |
|---|---|---|
| setup, worst at any mode and corner | +0.415 ns | +0.651 ns (`u_interpolator/phase[0]_reg` to `u_interpolator/gen_tap[5].high_i[11]_reg`, ss_100C_1v60) |
| hold, worst at any mode and corner | +0.100 ns | +0.099 ns (`u_interpolator/delay_q[52]_reg` to `u_registers/coefficients[279]_reg/SCD`, ff_n40C_1v95) |
| power at the workload | 132.7 mW | 133.3 mW |
| standard-cell area | 445,716 um2 | 470,528 um2, of which 18,299 um2 spare cells |
| wire length | 2,272,760 um | 2,289,110 um |

- Spare cells: closed. 125 groups of 16 cells (2,000 cells, 18,299 um2: 94 groups in the west arm and 31 in the east), placed by flow/spares.tcl from a query of the rows and fixed cells, on a staggered 140 um lattice and wherever a row point was still farther than 150 um from a group. Each group holds three `nand2_2`, two `nor2_2`, an `a21oi_2`, an `o21ai_2`, a `mux2_2`, two `inv_2`, an `inv_4`, a `buf_2`, a `buf_4`, a `dfrtp_1`, an `sdfrtp_1` and its own `conb_1`, which ties every input. Every logic cell of the final database lies within 142.4 um of a group's centre, against 155 um (`make check-spares`). The spares take 4.05% of the standard-cell area, about twice the 2% first aimed at, because the distance binds (specification, section Spare cells). They are FIXED, dont_touch and on no scan chain, and the hand-off carries a generated spare map (doc/spare_map.rst).
- Clock routing rules: closed on the trunks ahead of the clock gates. `clock_trunk`, twice the spacing on every layer, is on 267 nets of the final database. The rule on every trunk, gated ones included, left an overflow of 8 at the banks' read pins after the first global route in two trials (479 trunk and 9 long leaf nets, then met3 to met5 only), and the third trial, on the nets ahead of the gates, routed clean (runs/13_spares.rst). Branches behind the clock gates, which include the nets where GRT-0183 had stopped the antenna repair, keep the default rule. GRT-0183 did not recur. The router disabled the rule on 11 nets under congestion (GRT-0273).
- Long control paths: open. The class from `u_queue/g_class[3].head_valid_reg` through `u_builder` to the sequencer's build-start registers is in flow/path_classes.tcl, and the global route stage now reports every class on its routed estimate before the repair (`grt_routed_classes.txt`). In the release run every class was positive there, this one at +1.429 ns (against +0.111 ns in release run 1.5), but no change was made at its cause: the builder already lies on a monotone route between the queue group and the sequencer, so only a register in the build start, whose one-cycle shift of the descriptor updates would need a proof at the ports, or a move of the sequencer would shorten it. No attempt was run.
- Ring port registers: closed. The pin plan keeps the `ring_` pins on the west part of the south edge, so the node's 18 port registers are held above their pins for global placement. In the final database they lie 23.1 to 26.5 um from their pins, where release 1.5 had them about 1.4 mm away, and the ring clock's port skew is 0.422 ns at ss_100C_1v60 against 1.5 ns.
- `make signoff` runs the own checks and planted faults also when the sign-off command fails, and then fails.

The new sections of the specification had a design review before the runs (doc/design_review.rst, DR-15 to DR-21).

## RTL freeze

The RTL was frozen at commit 956d9a3 with the outline fixed from 45% starting utilization of that netlist: core 2189.14 x 2189.60 um, die 2209.38 x 2211.36 um as a bounding box, notch 730.02 x 1096.16 um of the core at the northeast corner, L-shaped core area 3,993,122 um2. Since then the RTL has changed twice for a failing testbench run: a ring write reported refused at a slow core clock was still carried out (cf33ac8, now held until a commit toggle), and superframes shorter than the slot search can serve were accepted (10ce581, now refused below 25,023 symbols). For release 1.5 it changed for timing, in three units, with every port's behaviour in every cycle kept and proved equal to the RTL of 10ce581 (e798c8d and bcc86fd, `make prove-retime`).

## Targets and results

The layout figures come from release run 1.6, run H of runs/13_spares.rst (the recording sign-off run on its database; runs/signoff.csv): the RTL of 13dde7d on the L-shaped die, every stage of commit a73d969 from an empty build folder. Run I, its twin, gave the same database. Earlier runs are in runs/runs.rst. Testbench figures come from the sign-off bench of that run and from runs/measured_results.rst.

| Target | Bound | Measured | Run |
|---|---|---|---|
| symbol rate | at least 20 Msymbol/s | 20.000 | sign-off bench, `workload` |
| latency, frame-buffer read address to sample | at most 12 cycles | 12, every modcod and grid phase, on the RTL of 13dde7d and on the routed netlist of release run 1.6 | runs/measured_results.rst |
| first preamble against the commanded time | at most 4 cycles | 3 at worst, every modcod, RTL and routed netlist | runs/measured_results.rst |
| taps per branch, count nearest 36,000 cells | 6 to 12 | 6 (39,309 cells after synthesis; 38,396 without buffers and ties against the size bar of 54,000) | sign-off, size |
| die area | at most 4,886,000 um2 | 4,885,735 um2 as sign-off reads it (the bounding box); the L itself is 4,067,293 um2 | release run 1.6 |
| setup, every mode and corner | slack at least 0 | +0.651 ns (func, ss_100C_1v60, `u_interpolator/phase[0]_reg` to `u_interpolator/gen_tap[5].high_i[11]_reg`) | release run 1.6 |
| hold, every mode and corner | slack at least 0 | +0.099 ns (ff_n40C_1v95, `u_interpolator/delay_q[52]_reg` to `u_registers/coefficients[279]_reg/SCD`) | release run 1.6 |
| hold before the ECO stage | slack at least 0 | +0.051 ns at ff_n40C_1v95, +0.110 ns at tt_025C_1v80, met in both modes (the stage's own extraction); setup there was -0.001 ns at ss_100C_1v60 on one path, with 168 slew misses, which the stage's first round repaired | release run 1.6 |
| slew, capacitance, fanout | Liberty and SDC limits | no miss at any corner in either mode; worst slew 0.470 ns against 0.5 ns (`u_queue/u_queue1/u_macro/addr1[4]`, ss), worst capacitance 21.84 fF against 27.56 fF | release run 1.6 |
| port registers against the mean clock arrival | within 0.5 ns | 0.269 ns at ss_100C_1v60, 0.159 ns at tt, 0.100 ns at ff, 103 core_clk port registers; axis_clk 0.144 ns and ring_clk 0.422 ns against 0.6 and 1.5 ns | release run 1.6 |
| clock-pin slew at tt_025C_1v80 | at most 150 ps | 113.5 ps | release run 1.6 |
| routing overflow, router and antenna violations | 0 | 0, 0, 0 | release run 1.6 |
| DRC and LVS | clean | clean | release run 1.6 |
| static IR drop per rail | at most 3% | 0.055% over the met5 supply pins | release run 1.6; doc/generated/ir.rst |
| power at the workload's activity | | 133.3 mW at tt_025C_1v80 | release run 1.6, power |
| rtl proof | every point | passed: every output, register and macro input proved; the scan outputs are not compared | release run 1.6, rtl |
| mutants | at least 85% of all (26 of 30) and 70% of control (14 of 20) | passed, 29 of 30 and 18 of 20. Survivor 22 is proved to change nothing at the ports in functional mode (`make prove-mutant-interleaved`), and the two control survivors (97 and 111) are in the sequencer's gap counter, which `make prove-gap` proves change nothing | release run 1.6, mutants; formal/ |
| repeat | the same database from every clean rebuild | runs H and I: the same DEF and netlist at all 26 checksums | runs/stage_sums.txt, `make repeat-check` |

## What is closed and what is open

Release 1.7 is signed off: the release sign-off of its run H ended in SIGNOFF PASS with 32 checks passed and none open, and signoff/pending has no row. The table above gives release 1.6's figures; release 1.7's differ only as the section Release 1.7 shows, and its hand-off tables in doc/generated are read from run H's changed database.

Closed: the specification and interface, including the ring write outcome, the minimum superframe length and the unbounded packet length; the reference model and its vectors; the RTL at full size, with the three retimed units proved equal to the frozen RTL; the testbench (the sign-off runs, and long runs in `tb/bench.mk` for all fifteen modcods in whole frames, 16,385-word packets, the longest slot plan, the shortest superframe and the ring at a slow core clock); the two measured results on the RTL and the routed netlist; coverage and mutants; the rtl proof; the L-shaped die from an empty build folder through detailed routing, the same database from two rebuilds; setup and hold at every corner and mode, hold also before the ECO stage; port skew of every clock at every corner; slew, capacitance and fanout at every corner; clock-pin slew; DRC and LVS; antenna, routing, IR drop and power; the hand-off views and their checks from the final database of release run 1.6, with the abstract cut to the L; the integration notes, the bank map and the spare map, regenerated from that run; the spare cells, with their own check and its planted faults; the clock trunk rule ahead of the clock gates; the ring port registers beside their pins; the global route stage's gate; the ECO stage in three rounds, routing-clean, part of `make signoff`, with a check that every net has a wire.

Open: nothing in signoff/pending. Of release 1.6's own items the long control paths stay open, with no change made at their cause (What release 1.6 changes).

Known weaknesses that no check flags:

- The repeat was shown on one machine: runs H and I of each of releases 1.5 and 1.6 started together on the same 15-core machine at 8 threads each. No tool step differed between runs at a fixed thread count. A run on another machine or at another thread count has not been compared.
- The falling-edge frame-buffer read depends on the router's path through the 65 um channel between the frame-buffer rows. In run C a read net detoured, carried 0.37 pF and missed by 0.864 ns before the ECO stage, whose read-pin buffers then took it to +0.555 ns. In release run 1.6 that class has +1.642 ns on the global route's estimate before its repair. A 120 um channel (run G of release 1.5) made the sequencer's paths worse and was taken back, so no floorplan change guards this class yet.
- The paths from `u_queue/g_class[3].head_valid_reg` through `u_builder` to the sequencer's build-start registers cross about 2 mm of wire in one cycle, and no change was made at their cause. In release run 1.6 they had +1.429 ns on the global route's estimate before its repair, and the tightest paths there were a class that flow/path_classes.tcl does not hold yet, `u_interpolator/phase[1]_reg` to `u_interpolator/gen_tap[4].low_i[15]_reg` at -0.271 ns, which the repair took to +0.152 ns.
- Only the 267 clock trunk nets ahead of the clock gates carry `clock_trunk`; the branches behind the gates and the leaf nets route at the default width and spacing, and the router disabled the rule on 11 trunk nets under congestion (GRT-0273, listed in runs/13_spares.rst). The sign-off's routing check holds ruled nets to the LEF's spacing, not to the rule's, and no check of the project measures the doubled spacing on the final layout. Coupling to neighbouring nets is not analysed beyond the extracted parasitics.
- The gate's bound of -0.1 ns is derived from one run's gap between global route and the extracted database (release run 1.4). In release run 1.6 the worst path went from +0.152 ns at global route to -0.001 ns on the ECO stage's extraction of the routed database and +0.651 ns after the stage.
- The ECO stage does not repair what the antenna diodes of its last round's routing add. In release run 1.6 the third round had nothing to fix.
- The routed database of release run 1.6 reached the ECO stage with 168 slew misses and 10 capacitance misses at ss_100C_1v60 and one path at -0.001 ns. The stage's first round cleared them, where release run 1.5 had reached the stage with setup and hold met.
- The spare cells take 4.05% of the standard-cell area, about twice the 2% first aimed at, because every row point must lie within 150 um of a group and the channels between the banks need groups of their own. A change must drive an ECO net longer than a spare gate's reach through the group's `buf_4` or `inv_4` (the `nor2_2`, `a21oi_2` and `o21ai_2` reach only 25 to 35 um within the target transition; specification, section Spare cells).
- The release 1.7 change taps nets 90 to 190 um from their drivers, beyond the reach that the specification gives at the 0.35 ns target, because the register block lies 110 to 160 um from the nearest spare groups (design review, DR-19 and DR-25). On run C4 fifteen changed nets lie above 0.35 ns and the worst two reach 0.491 ns against the 0.5 ns limit at ss_100C_1v60 (`make change-report`).
- The change's detailed route moves 127 unchanged nets beside the used groups (196 rerouted in all by the frozen check) and routes `net12416` again, whose pin `u_sequencer/plan_start_in[11]_reg/RESET_B` the router finds without access point, as the ECO stage of release 1.6 did. The router also holds 752 markers on base wires that the change leaves alone and that the sign-off's rule decks pass; their cause is not known.
- The format register joins scan chain 3, whose length becomes 725 (doc/generated/scan.rst). Its scan links were timed by the sign-off in shift mode and the scan shift check follows the new chain, but they are new hold paths that the base's hold repair never saw: the worst hold slack of release 1.7 is +0.097 ns against +0.099 ns in release 1.6.
- Mutant 22 (`read_left != 2'd0` stuck at 1 in the logic of `u_encoder.tx_interleaved`) survives the sign-off's mutation check. `make prove-mutant-interleaved` proves that it changes nothing at the block's ports in functional mode, under assumptions on the sequencer's issue spacing that are read from the RTL and not proved. Scan shift would show it.
- The output stage's proof uses Yosys's equivalence flow, in which the merged products and the gated delay line are stepped on every cycle. The encoder and queue proofs are k-inductions of full miters, and the queue proof uses a two-word SRAM model.
- Run J's database, reports and logs were lost with its machine before its records landed; its record gives the figures read from its logs during the run.
- Up to release 1.1 the clock tree stage chose its repeaters and the taps of its bank and port buffers on stale timer figures (runs/10_clock_timing.rst); it now tells the timer of its database edits with `sta::network_changed_non_sdc`, an internal OpenSTA call, and runs its repairs in a session of their own because `repair_design` failed after that call.
- The ring node's port registers stand beside their pins, but the node and the register block lie in the east arm, so the node's first and last stages are 1.4 mm apart on the 50 ns ring clock, and the ring clock's port skew rose from 0.271 to 0.422 ns at ss_100C_1v60 (against 1.5 ns).
- The ECO stage's port-clock step times its choice of tap on the extracted parasitics of the old connection; the new wires are judged only by the final extraction.
- The npc.2 step of the ECO stage moves only cells that the stage locks; the placement stages before it do not know the rule.
- A ring reset after byte 5 has left completes a write whose reply may be cut, so the master must read the register back.
- SF_LENGTH is enforced only at the register. A hub that sends `hub_sof` more often than the length restarts the superframe early. Slot starts and command times at or above SF_LENGTH are not checked, and a write of the two halves in the wrong order can be refused although the final length is legal.
- The reasoning behind the minimum superframe length (a command at the longest notice while a QPSK 1/3 burst launches) is not tested, only the refusals and the wrap timing.
- The catch of the ring request-toggle mutant depends on the clock alignment at a 20 ns core period. The data bytes of a write's reply are not checked.
- The sign-off modcod run cuts ten of the fourteen cut modcods' frames, so their frame ends and later pilot blocks are checked only in `make bench-long` and the measure runs. Latency is measured on data symbols only.
- The netlist measure runs use the bench's own non-blocking models for scan flip-flops and clock gates, because Verilator ignores the kit models' delays.
- The scan shift simulation runs without delays, so it proves chain connectivity, order, domain and length, not shift timing. The clock report has no pass limits of its own.
- The SRAM views are typical only, so every timing figure across a macro is an estimate.
- `write_abstract_lef` writes a rectangle over an L die and `write_timing_model` writes the supply pins as inputs. The abstract is cut to the L by a committed script, and its SIZE stays the bounding box.
- The global route stage's overflow check reads only the first global route's congestion table, not the incremental reroutes after its two repairs, whose congestion files it only counts.
- Synthesis keeps equal registers that the RTL duplicates (for example the top Gray and binary pointer bits), a few hundred cells in all.
- Placement regions with a group could not be used: the global placer counts the die's fixed area into a region and sets a negative target density (runs/08_east_arm.rst).
- The mutation check's verdict on a hard mutant can depend on the machine's speed: mutant 19 (`u_encoder.late_parity` never reset) was left undecided in release run 1.3's sign-off and proved equivalent in the others.

Only a `signoff run` that ends in SIGNOFF PASS signs the block off.

## Using the repository

Tools the project needs, all installed on the build machine: `signoff` (the sign-off command), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the sky130A PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement with the placed-database check, the early sign-off run and the floorplan check |
| `make place`, `make route`, `make finish`, `make eco` | the flow to placement, global and detailed routing, fill, and the ECO stage (up to three rounds on the routed database; a round with nothing to fix copies its input) that writes the final database and GDS; the global route stage stops the build at its gate (`build/barnstaple_rtx/reports/grt_gate.txt`) |
| `make base-check`, `make change` | the base's stage checksums against runs/stage_sums.txt, then the change in metal on its final database (`build/barnstaple_rtx/change/`) |
| `make handoff` | LEF, Liberty per corner, netlist, SPEF and SDC of the changed layout in `build/barnstaple_rtx/change/handoff/` |
| `make change-report`, `make bench-netlist-format` | the transition of every changed net on the sign-off's extraction, and the `DAC_FORMAT` and `ID` runs on the routed netlist |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/barnstaple_rtx.toml` and the project's own checks with their planted faults |
| `make bench-long`, `make bench-ring-slow`, `make measure-rtl`, `make measure-netlist` | the long testbench runs and the two measured results |
| `make prove-gap`, `make prove-mutant-interleaved` | the proofs that the surviving gap-counter mutants and mutant 22 change nothing (outside CI), with `make prove-mutant-interleaved-fault` |
| `make prove-retime`, `make prove-retime-fault` | the proofs that the retimed encoder, queue and output stage equal the frozen RTL, and the planted faults that each must catch |
| `make stage-sums`, `make repeat-check`, `make repeat-fault` | the DEF and netlist checksums of every stage database, their compare with the release run's (runs/stage_sums.txt, first differing stage named), and the fault that the compare must catch |
| `make checks`, `make check-faults` | the floorplan, scan shift, four-state, clock, routed-net and spare-cell checks, and the faults that each must catch |
| `python3 model/make_cases.py` | writes the test vectors in `tests/cases/` again |

`make ci` (through `.ci/run`) passed in a clean clone of commit d1bd950 with an empty HOME and an empty build folder (5 passed, 0 failed), while the two release runs shared the machine. The flow of d1bd950 is that of the release runs (a73d969), and the commits after it change only the records, the documents and generated tables, and this README.

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files, and a stage reruns only when the content of its inputs changes.

## Documents

- doc/specification.rst: the design, floorplan and clocking, the reference for the testbench
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/bank_map.rst: the eight banks and their use
- doc/spare_map.rst: the spare-cell groups and their places
- doc/design_review.rst: the faults found in the plan and what covers each
- doc/integration.rst: hand-off views and notes for chip integration
- runs/: the run table, a record of each run that decided something, the layout and the congestion map at the inner corner
