# Barnstaple-RTX

Barnstaple-RTX is the return-link transmitter of a VSAT terminal chip, on sky130hd at 80 MHz. Packets arrive on a 32-bit AXI4-Stream into four QoS queues, are packed into 16-kbit baseband frames with a header and CRC-32, scrambled, turbo encoded with a 16-state duo-binary circular code, mapped to QPSK, 8PSK or 16APSK with pilots and burst preambles, and shaped by a polyphase root-raised-cosine interpolator. One complex 12-bit sample leaves the block on every core clock, which gives 20 Msymbol/s. A mode sequencer moves between a continuous carrier and slot bursts at a symbol time commanded by the hub. The block holds eight `sky130_sram_1kbyte_1rw1r_32x256_8` macros: four class queues and two ping-pong frame buffers of two banks each, with 125 groups of spare cells for later changes in metal only.

Release 1.9 is signed off. It is release 1.8's RTL laid out again from `rtl/` with a copy of the kit's cell LEF in which the antenna diode states no gate area, after a trace of release run 1.8's GDS found three nets above the antenna limit that check_antennas had passed. Runs K and L laid it out in build folders that began empty at commit f8b692f and wrote the same database; `signoff run --record` on run K's database ended in SIGNOFF PASS with 30 checks passed and none open (runs/signoff.csv, commit 7769e4c), and `signoff run --release` on it ended in SIGNOFF PASS with 31 checks passed (runs/16_release_signoff_excerpt.txt). The figures below are run K's (release run 1.9); the bench, coverage and mutation figures are those of the sign-off on it and of commit 1804a21, which has the same RTL. signoff/pending is empty.

![layout of the routed L-shaped block, release run 1.9](runs/layout.png)

The picture is the final database of release run 1.9 (run K of runs/16_release_1_9.rst); runs/congestion_inner_corner.png maps the routed track use of that database in an 800 um window round the inner corner (tools/congestion_image.py).

## Release 1.9

Release 1.9 mends the antenna views that the flow and the sign-off read. The kit's cell LEF gives `sky130_fd_sc_hd__diode_2/DIODE` a gate area equal to its diffusion, although the cell has no poly, so check_antennas counted every diode that the repair placed as gate area on the net it protects. The kit stage now writes a copy of the cell LEF without that line and checks every stated gate and diffusion area against a trace of the cells' own layout; the flow reads the copy. The RTL is release 1.8's.

| Item | State | Evidence |
|---|---|---|
| no net above the technology LEF's antenna limit in the GDS, with the metal, gates and diffusion inside the SRAMs and cells | closed | `make check-antenna-gds` (a check of the project's own, tools/check_antenna_gds.py): on release run 1.8's GDS it fails with `net14976` (met3, 5,028 against 3,487, `place13842/A`), `net11424` (met4, 4,345 against 3,843, `u_queue/g_bank_word[3].u_word_gate/u_cell/GATE`) and `net14581` (met3, 4,673 against 4,513), each with diodes whose stated gate area check_antennas had counted; on release run 1.9's GDS it passes, the worst net at 70% of its limit; `make fault-antenna-stub` |
| the diode's gate area left out of the cell LEF that the flow and the sign-off read | closed | the kit stage's trace of the cells (tools/cell_antenna.py): 1,783 signal pins judged, no stated area above the traced one in the copy; on the kit's own LEF it fails on the diode alone (`make fault-cell-antenna`) |
| new layout, sign-off, hand-off | closed | runs K and L (build folders empty at f8b692f), the same DEF, netlist and GDS at all 26 checksums: 0 router and 0 antenna violations; `signoff run --record` SIGNOFF PASS (30 passed) and `signoff run --release` SIGNOFF PASS (31 passed); hand-off check passed (runs/16_handoff_check.txt); latency 12 and preamble offset 3 on the routed netlist; `make checks` and `make check-faults` passed (runs/16_release_1_9.rst) |

## Release 1.8

Release 1.8 mends five defects of release 1.7 in the sequencer's command timing and in the resets that cross between clock domains, and settles port behaviour that the interface and specification had left open. The mends change about 200 cells of the sequencer's command and countdown logic and add reset synchronizers in the ingress and the ring node, more than the spare groups near those units can carry, so the block is laid out again from `rtl/`, with the flow of release 1.6 and three changes that its runs needed: met3 and met4 keep their whole global route capacity (12c1884), the global route stage's antenna repair runs one iteration (e668dc2), and the ECO stage cuts a clock net that misses slew by a clock buffer (8cab78c).

| Item | State | Evidence |
|---|---|---|
| command judged at one edge: a frame start or slot launch up to the second edge after sampling counts in `N_rest`, a later one sees the accepted change | closed | `make bench-command-timing`, run `command_edge`: fails on release 1.7's RTL (a burst accepted 18 cycles before a frame start, the frame's ramp down after the burst's first ramp sample), passes |
| minimum notice `max(N_rest + 9, 2200) + 12 + ceil(T/2)`, `L_min` 25,022 + floor(T/2) (25,025 at T = 6) | closed | run `notice_bound`: the first acknowledged command lands on the bound with offset 0 in both directions; fails on release 1.7 with offset +4 |
| a re-phase of the grid while the carrier is off counts every superframe symbol once for a pending change and an assigned slot | closed | run `rephase`: `hub_sof` 3 cycles late and early and in four more rounds; fails on release 1.7 with offsets of -4 and +4 |
| `s_axis_tready` changes only at `axis_clk` edges after a core reset, and a word taken at those edges is dropped with its packet | closed | `make bench-reset-transfer`: fails on release 1.7 (packet lost, or words 2 and 3 framed as a whole packet), passes |
| an axis reset reaches the class queues at a `core_clk` edge; the same fault mended in the ring handshake and the FIFO's write side | closed | `make check-reset-domains` (a check of the project's own): fails on release 1.7 with the `word_valid` and `s_axis_tready` crossings, passes with 75 crossings waived with a reason each; `fault-reset-crossing` |
| the points the documents left open (interface and specification) | closed | documents only |
| the edge counts after each reset rises, in edges of each port's own clock, and clocks that run without pause in `func` mode (interface, Clocks and resets; specification, Resets and Clocks and modes; integration notes, Resets) | closed on the RTL | `make bench-reset-edges`: 300 checks for each of seeds 1 to 3, all met on the RTL of release 1.8, which release 1.9 keeps; on release 1.7's RTL (`TB_COMMIT=90195e7`) 72 of 300 missed (`s_axis_tready` high at edge 4, a ring access with byte 4 at edge 2 answered); `make bench-reset-edges-fault` sees the bench fail on one-stage reset synchronizers. The RTL was unchanged, so release run 1.8 stood |
| new layout, sign-off, hand-off | closed | runs H4 and I4 (build folders empty at 12c1884, continued at e668dc2 and 8cab78c), the same DEF, netlist and GDS at all 26 checksums; `signoff run --record` SIGNOFF PASS (30 passed) and `signoff run --release` SIGNOFF PASS (31 passed); hand-off check passed (runs/15_handoff_check.txt); latency 12 and preamble offset 3 on the routed netlist. Runs H1 to H3 and their twins stopped in the global route stage (runs/15_release_1_8.rst) |

The metal change of release 1.7 (flow/change.tcl, tools/change_nets.tcl, tools/rerouted_nets.py, base/rtl with release 1.6's RTL, and runs/change_sums.txt) stays in the tree but outside the build and CI. Its make targets (`base-check`, `change-synth`, `change`, `change-report`, `change-sums`, `change-check`) are those of commit 90195e7, tag `v1.7`, where it runs.

## Earlier releases

Release 1.7 (tag `v1.7`, commit 90195e7) was a change in metal only on release 1.6 that added `DAC_FORMAT` and read `ID` as 0xB7A2 (runs/14_metal_change.rst). Release 1.6 (flow and RTL of a73d969) added the spare cells and the clock trunk rule (runs/13_spares.rst), and release 1.5 (13dde7d) is in runs/12_repeatable.rst. The releases before it are described in runs/11_empty_folder.rst, runs/10_clock_timing.rst, runs/09_word_strips.rst and runs/08_east_arm.rst.

## RTL freeze

The RTL was frozen at commit 956d9a3 with the outline fixed from 45% starting utilization of that netlist: core 2189.14 x 2189.60 um, die 2209.38 x 2211.36 um as a bounding box, notch 730.02 x 1096.16 um of the core at the northeast corner, L-shaped core area 3,993,122 um2. Since then the RTL has changed twice for a failing testbench run: a ring write reported refused at a slow core clock was still carried out (cf33ac8, now held until a commit toggle), and superframes shorter than the slot search can serve were accepted (10ce581, refused below the minimum, now 25,025 symbols). For release 1.5 it changed for timing, in three units, with every port's behaviour in every cycle kept and proved equal to the RTL of 10ce581 (e798c8d and bcc86fd, `make prove-retime`). Release 1.7 added `DAC_FORMAT` (1004d71). Release 1.8 mends the sequencer's command timing and re-phase counting and the reset crossings (a9582ee and c9d954c), and takes the build start out of the slot countdown (52856f7) and out of the build grant (1804a21) for timing. The ports see no change from either: for the countdown this rests on a written argument (runs/15_release_1_8.rst) and the bench, for the grant on `make prove-grant` and the bench.

## Targets and results

The layout figures come from release run 1.9, run K of runs/16_release_1_9.rst (the recording sign-off run on its database; runs/signoff.csv): the RTL of 1804a21 on the L-shaped die, every stage of the flow at f8b692f, in a build folder that began empty. Earlier runs are in runs/runs.rst. Testbench figures come from the sign-off bench of that run and from runs/measured_results.rst.

| Target | Bound | Measured | Run |
|---|---|---|---|
| symbol rate | at least 20 Msymbol/s | 20.000 | sign-off bench, `workload` |
| latency, frame-buffer read address to sample | at most 12 cycles | 12, every modcod and grid phase, on the RTL of 1804a21 and on the routed netlist of release run 1.9 | runs/measured_results.rst |
| first preamble against the commanded time | at most 4 cycles | 3 at worst, every modcod, RTL and routed netlist | runs/measured_results.rst |
| taps per branch, count nearest 36,000 cells | 6 to 12 | 6 (39,655 cells after synthesis; 38,755 without buffers and ties against the size bar of 54,000) | sign-off, size |
| die area | at most 4,886,000 um2 | 4,885,735 um2 as sign-off reads it (the bounding box); the L itself is 4,067,293 um2 | release run 1.9 |
| setup, every mode and corner | slack at least 0 | +0.798 ns (func, ss_100C_1v60, `u_queue/bank_word[0][14]_reg` to `u_queue/read_data[14]_reg`) | release run 1.9 |
| hold, every mode and corner | slack at least 0 | +0.100 ns (ff_n40C_1v95, `u_queue/g_class[0].g_record[7].record[7]_reg` to `u_queue/avail_words[7]_reg`) | release run 1.9 |
| hold before the ECO stage | slack at least 0 | +0.021 ns at ff_n40C_1v95, +0.075 ns at tt_025C_1v80, met in both modes (the stage's own extraction); setup there was +0.808 ns, with 185 slew, 8 capacitance and 1 fanout misses at ss_100C_1v60, which the stage's rounds repaired | release run 1.9 |
| slew, capacitance, fanout | Liberty and SDC limits | no miss at any corner in either mode; worst slew 0.477 ns against 0.5 ns (`u_queue/u_queue1/u_macro/addr1[6]`, ss), worst capacitance 21.5 fF against 27.56 fF | release run 1.9 |
| port registers against the mean clock arrival | within 0.5 ns | 0.281 ns at ss_100C_1v60, 0.174 ns at tt, 0.116 ns at ff, 103 core_clk port registers; axis_clk 0.181 ns and ring_clk 0.645 ns against 0.6 and 1.5 ns | release run 1.9 |
| clock-pin slew at tt_025C_1v80 | at most 150 ps | 118.5 ps | release run 1.9 |
| routing overflow, router and antenna violations | 0 | 0, 0, 0 | release run 1.9 |
| antenna on the GDS, with the inside of the SRAMs and cells | no net above the technology LEF's limit | none; the worst net at 69% of its limit on met1 and met2 and 70% on met3 and met4 | release run 1.9, `make check-antenna-gds` |
| DRC and LVS | clean | clean | release run 1.9 |
| static IR drop per rail | at most 3% | 0.054% (VPWR) and 0.055% (VGND) over the met5 supply pins | release run 1.9; doc/generated/ir.rst |
| power at the workload's activity | | 133.5 mW at tt_025C_1v80 | release run 1.9, power |
| rtl proof | every point | passed, not in full: every output and macro input and 4,883 of 4,885 registers proved; `u_interpolator.gen_group[0].group_sum_i[23]` and `[24]` rest on 64 random runs of 20,000 cycles with no difference (all proved on release run 1.8); the scan outputs are not compared | release run 1.9, rtl |
| mutants | at least 85% of all (26 of 30) and 70% of control (14 of 20) | passed on the RTL and bench of 1804a21, 29 of 30 and 18 of 20 (mutants 4 and 21 proved equivalent by the check, 11 set aside by it). Survivor 24 (`read_left != 2'd0` stuck at 1 in `u_encoder.tx_interleaved`) is proved to change nothing at the ports in functional mode (`make prove-mutant-interleaved`); the control survivors are 97, in the sequencer's gap counter, which `make prove-gap` proves changes nothing, and 106 (`u_sequencer.building` never reset), which changes nothing because the frame builder raises `build_done` only after a build start since the reset (`make prove-mutant-building`) | `signoff run --only lock,design,bench,coverage,mutants` at 1804a21; formal/ |
| repeat | the same database from every clean rebuild | release 1.8: runs H4 and I4, the same DEF, netlist and GDS at all 26 checksums; release 1.9: runs K and L, the same DEF, netlist and GDS at all 26 checksums | runs/stage_sums.txt (run K's), `make repeat-check` |

## What is closed and what is open

Release 1.9 is signed off: the recording sign-off of release run 1.9 (run K) ended in SIGNOFF PASS with 30 checks passed and none open (setup +0.798 ns, hold +0.100 ns, 133.5 mW, wire 2,345,800 um; runs/16_release_1_9.rst), and the release sign-off on it ended in SIGNOFF PASS with 31 checks passed, frozen, rebuilt and levels not applicable (runs/16_release_signoff_excerpt.txt). The table above, runs/measured_results.rst and the hand-off tables in doc/generated are read from that run's database. Release 1.8 (runs H4 and I4, runs/15_release_1_8.rst) and release 1.7 (tag `v1.7`, runs/14_metal_change.rst) were signed off on their own databases; release 1.8's GDS breaks the antenna rule on three nets (Release 1.9, above).

Closed through release 1.7: the specification and interface, including the ring write outcome, the minimum superframe length and the unbounded packet length; the reference model and its vectors; the RTL at full size, with the three retimed units proved equal to the frozen RTL; the testbench (the sign-off runs, and long runs in `tb/bench.mk` for all fifteen modcods in whole frames, 16,385-word packets, the longest slot plan, the shortest superframe and the ring at a slow core clock); the two measured results on the RTL and the routed netlist; coverage and mutants; the rtl proof; the L-shaped die from an empty build folder through detailed routing, the same database from two rebuilds; setup and hold at every corner and mode, hold also before the ECO stage; port skew of every clock at every corner; slew, capacitance and fanout at every corner; clock-pin slew; DRC and LVS; antenna, routing, IR drop and power; the hand-off views and their checks from the final database of release run 1.6, with the abstract cut to the L; the integration notes, the bank map and the spare map, regenerated from that run; the spare cells, with their own check and its planted faults; the clock trunk rule ahead of the clock gates; the ring port registers beside their pins; the global route stage's gate; the ECO stage in three rounds, routing-clean, part of `make signoff`, with a check that every net has a wire.

Closed for release 1.8: the five mends and their tests (`command_edge`, `notice_bound`, `rephase`, `reset_transfer`), each failing on release 1.7's RTL; the reset-domain check with its planted fault; the documents' open points; the build start taken out of the slot countdown and the build grant, with `make prove-grant`; the mutation survivor 106 proved to change nothing (`make prove-mutant-building`); the layout from `rtl/` by runs H4 and I4, the same database from both; sign-off; the hand-off views and their check; the own checks and their planted faults on the final database; latency 12 and preamble offset 3 on the RTL and the routed netlist; the `DAC_FORMAT` and `ID` runs on the routed netlist; the edge counts after each reset rises, with their bench and its planted fault; `make ci` (7 passed at 8f41548 with an empty HOME).

Closed for release 1.9: the antenna rule on the GDS with the inside of the SRAMs and cells, by the diode's gate area left out of the cell LEF copy, with the project's own GDS check and the trace of the cells, each with its planted fault; the layout by runs K and L from empty build folders, the same database from both; sign-off; the hand-off views and their check; the own checks and their planted faults on the final database; latency 12 and preamble offset 3 on the RTL and the routed netlist; the `DAC_FORMAT` and `ID` runs on the routed netlist.

Open: nothing is in signoff/pending, and no check fails. The build start's paths from the queues through the builder still cross about 2 mm in one cycle (+0.914 ns on the global route estimate, which release runs 1.8 and 1.9 share), and the weaknesses below stand.

Known weaknesses that no check flags:

- The repeat was shown on one machine at a time: runs H and I of each of releases 1.5 and 1.6, runs H4 and I4 of release 1.8, and runs K and L of release 1.9 (started 77 minutes apart), each pair on one 15-core machine at 8 threads each. No tool step differed between runs at a fixed thread count. A run on another machine or at another thread count has not been compared. Runs H4 and I4 went on in their folders at two later commits, so their database comes from folders that began empty at 12c1884, with every stage after the clock tree run again on changed inputs.
- The falling-edge frame-buffer read depends on the router's path through the 65 um channel between the frame-buffer rows. In run C a read net detoured, carried 0.37 pF and missed by 0.864 ns before the ECO stage, whose read-pin buffers then took it to +0.555 ns. In release runs 1.8 and 1.9 that class has +1.873 ns on the global route's estimate before its repair. A 120 um channel (run G of release 1.5) made the sequencer's paths worse and was taken back, so no floorplan change guards this class yet. The same channel held the global route's overflow in runs H3 and I3 of release 1.8 (39 on met3), which stopped their antenna repair; met3 and met4 now keep their whole global route capacity (12c1884), and the channel is no wider. Clock nets that cross it missed the slew limit after routing, three in release run 1.8 and four in release run 1.9, until the ECO stage cut them.
- The paths from the class queues' head registers through `u_builder` to the sequencer's descriptor registers cross about 2 mm of wire in one cycle. Commits 52856f7 and 1804a21 took the slot countdown and the build grant off them, which moved the class from -0.722 ns (runs H2 and I2) to +0.914 ns (release runs 1.8 and 1.9) on the global route's estimate before its repair, but the distance remains: the descriptor registers that a build start must set are still the class's endpoints.
- Only the trunk nets ahead of the clock gates carry `clock_trunk` (284 on release run 1.9's final database: 280 from the global route stage and the four new halves of the ECO stage's clock cuts); the branches behind the gates and the leaf nets route at the default width and spacing, and the router disabled the rule on 2 trunk nets under congestion (GRT-0273: `clknet_4_10_0_core_clk_regs`, `clknet_far_2`). The sign-off's routing check holds ruled nets to the LEF's spacing, not to the rule's, and no check of the project measures the doubled spacing on the final layout. Coupling to neighbouring nets is not analysed beyond the extracted parasitics.
- The gate's bound of -0.1 ns is derived from one run's gap between global route and the extracted database (release run 1.4). In release run 1.9 the worst path went from +0.420 ns at global route to +0.808 ns on the ECO stage's extraction of the routed database and +0.797 ns after the stage (+0.804 and +0.797 ns in release run 1.8).
- The ECO stage does not repair what the antenna diodes of its last round's routing add. In release run 1.6 the third round had nothing to fix.
- The ECO stage cuts a clock net that misses slew by a `clkbuf_16` halfway along an L from the driver to its far loads' centre, which adds a buffer's delay to those loads' latency; its hold and setup repairs then time the new clocks. The step acted only on the three nets of release run 1.8 and the four of release run 1.9, and no planted fault checks it.
- The global route stage's antenna repair runs one iteration, because the second stopped with GRT-0183 on a ruled trunk net in run H4; the route stage repairs the rest on the detailed routes (63 nets in release run 1.9, 3 left for the ECO stage, whose first round found 18 after its reroutes and cleared them). met3 and met4 keep their whole global route capacity, so the global router can fill their tracks where the detailed router has no slack; release runs 1.8 and 1.9 routed with 0 violations.
- check_antennas, in the flow and in the sign-off, reads of an SRAM only what its LEF copy states: 0.06 um2 of gate area on each input (the trace of the macro's layout gives 0.6 um2, 0.222 on the clocks) and nothing on the outputs, which reach 86 um2 of met4 side area and 0.554 um2 of driver diffusion inside the macro. OpenROAD ignores `ANTENNAPARTIALMETALSIDEAREA` (a scratch one-net layout gave the same ratio with and without it), so the flow repairs without that metal, and only `make check-antenna-gds` sees it (runs/16_release_1_9.rst gives the bound that keeps the inputs safe).
- `make check-antenna-gds` judges li1 to met5 and their cuts; poly and licon have no rule in the technology LEF and are not judged. On release run 1.8's GDS a measurement outside the project read `net14976` at 5,114 and `net11424` at 4,358, 1.7% and 0.3% above this check, and did not list `net14581`; the cause is not known. The check is not part of `make ci` or of the stages: it runs in `make checks`, after the layout is built.
- The ECO stage checks antennas with no margin after its reroutes and repairs, with the 30% margin, only when a net is over the limit, so a net that it reroutes may end anywhere below the limit. In release run 1.9 the worst net on the GDS is at 70%.
- The trace of the cells judges only pins whose labels name a net of their own; the tie outputs of `conb_1` and `macro_sparecell` and the outputs of the probe cells are not judged.
- The routed database of release run 1.9 reached the ECO stage with 185 slew, 8 capacitance and 1 fanout misses at ss_100C_1v60 and hold +0.021 ns at ff_n40C_1v95; the stage's rounds cleared them. The global route stage's own hold estimate was -0.009 ns at ff_n40C_1v95 after its repair.
- The spare cells take 4.05% of the standard-cell area, about twice the 2% first aimed at, because every row point must lie within 150 um of a group and the channels between the banks need groups of their own. A change must drive an ECO net longer than a spare gate's reach through the group's `buf_4` or `inv_4` (the `nor2_2`, `a21oi_2` and `o21ai_2` reach only 25 to 35 um within the target transition; specification, section Spare cells).
- Mutant 24 (`read_left != 2'd0` stuck at 1 in the logic of `u_encoder.tx_interleaved`) survives the sign-off's mutation check. `make prove-mutant-interleaved` proves that it changes nothing at the block's ports in functional mode, under assumptions on the sequencer's issue spacing that are read from the RTL and not proved. Scan shift would show it.
- The output stage's proof uses Yosys's equivalence flow, in which the merged products and the gated delay line are stepped on every cycle. The encoder and queue proofs are k-inductions of full miters, and the queue proof uses a two-word SRAM model.
- Run J's database, reports and logs were lost with its machine before its records landed; its record gives the figures read from its logs during the run.
- Up to release 1.1 the clock tree stage chose its repeaters and the taps of its bank and port buffers on stale timer figures (runs/10_clock_timing.rst); it now tells the timer of its database edits with `sta::network_changed_non_sdc`, an internal OpenSTA call, and runs its repairs in a session of their own because `repair_design` failed after that call.
- The ring node's port registers stand beside their pins, but the node and the register block lie in the east arm, so the node's first and last stages are 1.4 mm apart on the 50 ns ring clock. The ring clock's port skew at ss_100C_1v60 was 0.271 ns in release 1.5, 0.422 ns in release 1.6, 0.673 ns in release run 1.8 and is 0.645 ns in release run 1.9 (against 1.5 ns), after the ECO stage cut two ring clock nets.
- The ECO stage's port-clock step times its choice of tap on the extracted parasitics of the old connection; the new wires are judged only by the final extraction.
- The npc.2 step of the ECO stage moves only cells that the stage locks; the placement stages before it do not know the rule.
- A ring reset after byte 5 has left completes a write whose reply may be cut, so the master must read the register back.
- SF_LENGTH is enforced only at the register. A hub that sends `hub_sof` more often than the length restarts the superframe early. Slot starts and command times at or above SF_LENGTH are not checked, and a write of the two halves in the wrong order can be refused although the final length is legal.
- The reasoning behind the minimum superframe length (a command at the longest notice while a QPSK 1/3 burst launches) is not tested, only the refusals and the wrap timing.
- The catch of the ring request-toggle mutant depends on the clock alignment at a 20 ns core period. The data bytes of a write's reply are not checked.
- The sign-off modcod run cuts ten of the fourteen cut modcods' frames, so their frame ends and later pilot blocks are checked only in `make bench-long` and the measure runs. Latency is measured on data symbols only.
- The netlist measure runs use the bench's own non-blocking models for scan flip-flops and clock gates, because Verilator ignores the kit models' delays.
- The resets need shortest pulses (interface, Clocks and resets): `core_rst_n` three `axis_clk` and three `ring_clk` periods, `axis_rst_n` three `axis_clk` periods. Nothing in the block checks them. The synchronizers that take the other domain's reset at a clock edge have stages without a reset of their own, so they assert only once the clock has run two edges inside the reset.
- A ring write whose byte 5 leaves in the two or three `ring_clk` cycles between the fall of `core_rst_n` and the node taking it is reported done, but the core is already in reset and keeps every register at its reset value.
- After an axis reset, words that the core side reads in the two or three `core_clk` cycles before its copy of the reset takes effect still reach their class queues, where the abort closes their packet.
- `s_axis_tready` falls on `axis_rst_n` through the clear pin of its port register, a path that the timing analysis checks for recovery and removal but does not time to the port.
- The reset-domain check reads the RTL, not the synthesized or routed netlist, takes one reset asserting at a time, and cannot judge glitches, pulse widths or reset-tree skew. Its 75 waivers rest on written reasoning, and a wildcard waiver could hide a new crossing on the same reset. The skewed clears that the ring and FIFO mends remove were shown only in scratch benches that force the skew, not in the project's bench.
- The new tests cover T = 6 only: `command_edge` gives leads of 18 to 21 cycles, `notice_bound` samples its commands at grid phase 0 only, `rephase` has no `hub_sof` exactly on the predicted start and one slot and one pending change a superframe, and `reset_transfer` runs one timing (reset 1 ns before the edge, master 2 ns late) on class 0 with the carrier on. The late fall of `s_axis_tready` after the third edge cannot occur in zero-delay simulation. The odd-T steps of the re-phase mend (`step_drop`, `step_extra`) never toggle at T = 6.
- `make bench-reset-edges` releases each reset 0.5 ns or more from the edges of the clock that counts, so it checks the RTL's counts and not the extra edge that a synchronizer can take in silicon when the release comes closer before an edge. Its `hub_sof` and plan-write cases read the sequencer's superframe count and plan entries, so it runs on the RTL and not on the routed netlist. Its ring-access case hardly tells one-stage reset synchronizers from two-stage ones: with the planted fault, 11 of the 12 accesses with byte 4 at edge 2 were still refused, and only one missed.
- A `hub_sof` a whole symbol or more off the predicted superframe start does not move the grid's phase, so a pending change and an assigned slot keep their counts, as the specification gives, and their carriers are a symbol off the new superframe's symbol times.
- A `hub_sof` sampled at `core_clk` edges 3 to 4T + 9 after `core_rst_n` rises (4T + 7 at odd T) sets the counter at the next grid point without re-phasing the grid, as the specification gives (Symbol grid and superframe). These bounds were read from the sequencer's clear run and simulated on the RTL of release 1.8 at T = 6, 7 and 12 with a probe that is not part of the project; no bench of the project checks them.
- The scan shift simulation runs without delays, so it proves chain connectivity, order, domain and length, not shift timing. The clock report has no pass limits of its own.
- The SRAM views are typical only, so every timing figure across a macro is an estimate.
- `write_abstract_lef` writes a rectangle over an L die and `write_timing_model` writes the supply pins as inputs. The abstract is cut to the L by a committed script, and its SIZE stays the bounding box.
- The global route stage's overflow check reads only the first global route's congestion table, not the incremental reroutes after its two repairs, whose congestion files it only counts.
- Synthesis keeps equal registers that the RTL duplicates (for example the top Gray and binary pointer bits), a few hundred cells in all.
- Placement regions with a group could not be used: the global placer counts the die's fixed area into a region and sets a negative target density (runs/08_east_arm.rst).
- The mutation check's verdict on a hard mutant can depend on the machine's speed: `u_encoder.late_parity` never reset was left undecided in release run 1.3's sign-off and proved equivalent in the others, and at 52856f7 and 167359f, with two layout runs loading the machine, it survived as mutant 21, where the checks at e8abcda and 1804a21 proved it equivalent (the check passed each time). The draw itself follows the RTL's text: at 1804a21 it took `u_sequencer.building` never reset (mutant 106) into the control draw, a mutant that changes nothing but that the check did not prove.

Only a `signoff run` that ends in SIGNOFF PASS signs the block off.

## Using the repository

Tools the project needs, all installed on the build machine: `signoff` (the sign-off command), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 and GNU make, with the sky130A PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, `signoff run --only lock,design,bench,coverage,mutants`, the command-timing, reset-transfer and reset-edge runs with the reset-edge fault, the reset-domain check, the flow through detailed placement with the placed-database check, the early sign-off run and the floorplan check |
| `make place`, `make route`, `make finish`, `make eco` | the flow to placement, global and detailed routing, fill, and the ECO stage (up to three rounds on the routed database; a round with nothing to fix copies its input) that writes the final database and GDS; the global route stage stops the build at its gate (`build/barnstaple_rtx/reports/grt_gate.txt`) |
| `make handoff` | LEF, Liberty per corner, netlist, SPEF and SDC of the final layout in `build/barnstaple_rtx/handoff/` |
| `make bench-netlist-format` | the `DAC_FORMAT` and `ID` runs on the routed netlist |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/barnstaple_rtx.toml` and the project's own checks with their planted faults |
| `make bench-command-timing`, `make bench-reset-transfer` | the runs `command_edge`, `notice_bound` and `rephase`, and `reset_transfer`; with `TB_COMMIT=90195e7` they run on release 1.7's RTL, where each fails |
| `make bench-reset-edges`, `make bench-reset-edges-fault` | the edge counts after each reset rises (tb/rtx_reset_edges_tb.sv, RTL only, seeds 1 to 3), and the planted fault (reset synchronizers without their second stage) on which the bench must fail |
| `make bench-long`, `make bench-ring-slow`, `make measure-rtl`, `make measure-netlist` | the long testbench runs and the two measured results |
| `make prove-gap`, `make prove-mutant-interleaved` | the proofs that the surviving gap-counter mutant and the encoder's surviving mutant change nothing (outside CI), with `make prove-mutant-interleaved-fault` |
| `make prove-mutant-building`, `make prove-mutant-building-fault` | the proof that the frame builder raises `build_done` only after a build start since the reset, so that the sequencer's `building` register needs no reset value (outside CI), and the planted fault (`build_done` leaving reset high) that it must reject |
| `make prove-grant`, `make prove-grant-fault` | the proof that the frame builder opens no frame in the cycle after a build start whatever the build grant, which lets the grant leave `build_start` out of its next state (outside CI), and the planted fault (a builder that stays idle after opening a frame) that it must reject |
| `make prove-retime`, `make prove-retime-fault` | the proofs that the retimed encoder, queue and output stage equal the frozen RTL, and the planted faults that each must catch |
| `make stage-sums`, `make repeat-check`, `make repeat-fault` | the DEF and netlist checksums of every stage database, their compare with the release run's (runs/stage_sums.txt, first differing stage named), and the fault that the compare must catch |
| `make checks`, `make check-faults` | the floorplan, scan shift, four-state, clock, routed-net, spare-cell and reset-domain checks and the antenna check on the GDS, and the faults that each must catch, with the trace of the cells on the kit's own cell LEF |
| `python3 model/make_cases.py` | writes the test vectors in `tests/cases/` again |

`make ci` (through `.ci/run`) passed in a clean clone of commit 64b915a with an empty HOME and an empty build folder (7 passed, 0 failed), its kit stage with the trace of the cells, while run L shared the machine; before that it passed at 7de362b and 8f41548 alone on the machine and at 8bc6142 and e668dc2 while other runs shared the machine.

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files, and a stage reruns only when the content of its inputs changes.

## Documents

- doc/specification.rst: the design, floorplan and clocking, the reference for the testbench
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/bank_map.rst: the eight banks and their use
- doc/spare_map.rst: the spare-cell groups and their places
- doc/design_review.rst: the faults found in the plan and what covers each
- doc/integration.rst: hand-off views and notes for chip integration
- runs/: the run table, a record of each run that decided something, the layout and the congestion map at the inner corner
