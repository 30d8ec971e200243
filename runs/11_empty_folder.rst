Release runs from an empty build folder
=======================================

Runs of 2026-12-23 on the current RTL, each in a clean checkout with its build folder linked to an empty cache folder, at the pinned 8 threads.

Run J: commit 081fba6, then the ECO stage of 1f3fefd
----------------------------------------------------

``make finish`` at commit 081fba6 (the flow of release 1.3) from an empty build folder took 28 s for synthesis, 237 s for global placement, 213 s for placement, 166 s for the clock tree, 259 s for global route, 993 s for detailed route and 6 s for fill. Setup at placement was -0.047 ns (release run 1.1: -0.252 ns), +0.055 ns after the tree stage's repair, -0.181 ns at global route after its repair (TNS -0.851 ns); detailed routing ended with 0 router violations and 1 antenna violation before the ECO stage.

Global placement did not repeat release run 1.1's: with the same stage inputs by content (the same input stamps and the same ``2_pdn.odb``), run J's ``3_gpl.odb`` had a half-perimeter wire length of 1,504,508,030 against 1,515,697,197, and its scan chains were stitched in another order. Release run 1.1 ran on another machine of the same kind. This is listed in the README as a weakness; the repeat on one machine is tested by run K below.

Commits 762e221 and 1f3fefd changed the ECO stage before its run (flow/eco.tcl):

- a pin span that reaches under 10 um into a bank's side is not counted as across the bank, so such a net (``net13853`` in release run 1.3) gets a longest wire;
- a net across a bank with no open side for a detour (``net15341`` in release run 1.3) gets the strongest driver of its kind, or a ``buf_16`` inserted at its driver;
- setup is repaired to a margin of 0.3 ns, since the first round's reset-net repairs had left the recovery path at +0.066 ns in release run 1.3.

``make signoff`` at 1f3fefd in the same folder ran the ECO stage, the hand-off and the sign-off. ECO stage, read from its logs during the run (ss_100C_1v60 unless stated):

.. list-table::
   :header-rows: 1

   * - Database
     - setup WNS (ns)
     - slew misses
     - capacitance / fanout misses
   * - ``6_fill.odb``, before the stage
     - +0.373
     - 144
     - 5 / 2
   * - ``eco1.odb``, after round 1
     - +0.302
     - 8 (ss), 4 (tt)
     - 0 / 0
   * - ``final.odb``, after round 2
     - +0.287
     - 0 at every corner
     - 0 / 0

Round 1 gave one port register a new tap and repaired 74 nets (15 read pins, 10 round a bank, 29 with a longest wire, 19 with the strongest driver), with 184 new or resized cells; round 2 repaired 5 nets. Hold at the final database was +0.100 ns at ff_n40C_1v95.

The whole sign-off ended in SIGNOFF FAIL with 26 checks passed. Setup +0.287 ns, hold +0.100 ns, power 133.3 mW, DRC, mutants and rtl passed. It failed:

- routing, lvs and parasitics, all on one net: ``clknet_eco_port_0``, the tap net that the ECO stage's port-clock step had made, had no wire (routing: an open net; lvs: the net in two pieces; parasitics: the net not extracted);
- electrical, only because the slew row in signoff/pending had nothing under it any more;
- record, on release 1.3's figures (excepted endpoints 6,236 against 6,208).

Cause: the port-clock step ran before ``global_route -start_incremental``, so the incremental global route never saw the new net, gave it no guide, and detailed routing left it without a wire. The stage's own report did not count unrouted nets.

Fix (commit 158cadc): the incremental global route starts before the port-clock step; flow/routed.tcl counts the nets that have pins on two or more instances or ports and no wire after detailed routing, the stage writes ``nets without a wire: N`` to its route report and stops if N is above zero; tools/check_routed.tcl (``make check-routed``, in ``make checks``) reports them on the final database, and its planted fault (``make fault-unrouted``) removes one net's wire. The pending slew row was removed. The check read run J's first ``final.odb`` as FAIL (``clknet_eco_port_0``) before the fix.

The machine that held run J's build folder was replaced before its records landed, so its database, reports and logs are lost. The figures above are those read from its logs while it ran; none of them is a release figure.

ECO test on release run 1.3's database
--------------------------------------

The ECO stage of 1f3fefd on a copy of release run 1.3's ``6_fill.odb``, at 4 threads (so not a pinned run and not a release), while run J used the other cores. After round 1, setup was +0.001 ns with 15 slew misses at ss_100C_1v60 (30 nets given the strongest driver); after round 2, setup +0.255 ns and 12 slew pins over the limit at ss, all on one net: ``write_buffer_q0_152/A`` and 11 antenna diodes, at 0.52 to 0.53 ns, whose diodes the router's antenna repair had added after the stage's electrical repair. This is listed in the README as a weakness. In both this test and run J, ``repair_timing -setup`` reported no setup violation on the reset recovery path while it sat under the 0.3 ns margin (+0.001 ns), and the hold buffer on ``u_core_reset/stage2_reg``'s output (a ``dlygate4sd3_1``, 1.13 ns at tt) was the same. This test's folder was lost with run J's.

Run K: commit 158cadc
---------------------

Release run 1.4. ``make signoff`` in a clean checkout of commit 158cadc, with its build folder linked to an empty cache folder, on a new machine of the same kind, alone on the machine up to the sign-off command. Stage times: synthesis 26 s, floorplan 2 s, power grid 6 s, global placement 196 s, placement 174 s, clock tree 154 s, global route 240 s, detailed route 1,023 s, fill 5 s, ECO stage 1,029 s, hand-off 140 s; the sign-off command took about 14 minutes, most of it DRC (853 s).

Global placement repeated release run 1.1's: the same half-perimeter wire length at the same iteration (``Iter: 388, overflow: 0.194, ... HPWL: 1515697197``), and every later stage up to detailed routing repeated run F's figures. Run J, which had shared the machine with the ECO test above for part of its run, had not; the cause is not known.

Flow figures (ss_100C_1v60 setup, ff_n40C_1v95 hold, func constraints, estimated parasitics before routing):

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - placement
     - -0.252
     - -0.252
     - +0.024
   * - clock tree, after its repair
     - -0.075
     - -0.149
     - +0.077
   * - global route, before its repair
     - -0.441
     - -4.966
     - +0.014
   * - global route, after its repair
     - -0.047
     - -0.187
     - +0.012

Global route ended with no overflow (``grt_overflow: 1 congestion tables, total overflow 0 in the last``). Detailed routing: 0 router and 0 antenna violations.

ECO stage (``reports/eco1.txt`` and ``reports/eco.txt``, func mode; shift differs only in setup):

.. code-block:: text

   before, on 6_fill.odb, 8 threads
   mode   corner         setup WNS setup TNS misses  hold WNS  hold TNS misses   slew    cap fanout
   func   ss_100C_1v60       0.569     0.000      0     0.164     0.000      0    294      5      1
   func   tt_025C_1v80       3.194     0.000      0     0.026     0.000      0     54      5      1
   func   ff_n40C_1v95       4.032     0.000      0    -0.003    -0.003      1      5      5      1

   router violations: 0
   antenna violations: 0
   nets without a wire: 0

   after, on eco1.odb
   func   ss_100C_1v60       0.076     0.000      0     0.442     0.000      0      0      0      0
   func   tt_025C_1v80       3.200     0.000      0     0.178     0.000      0      0      0      0
   func   ff_n40C_1v95       4.035     0.000      0     0.071     0.000      0      0      0      0

   eco: 19 port registers given a new clock tap
   eco: 10 SRAM read nets over 0.8 of their limit added to the repair
   eco: 95 signal nets with electrical misses repaired, 15 at SRAM read pins, 19 round a bank, 31 with a longest wire, 30 given the strongest driver
   eco: 212 new or resized cells, 50028 locked

The second round found nothing to fix (``eco: nothing to fix, database unchanged``) and wrote the final views from ``eco1.odb``. Two reset nets lost their wires, one in each of the first two routing attempts, for a pin without an access point (``u_registers/coefficients[24]_reg/RESET_B``, then ``coefficients[192]_reg/RESET_B``), and the third attempt routed clean.

The first round took the worst setup path, ``u_queue/read_class_word[1]_reg`` to ``u_queue/read_data[11]_reg``, from +0.569 to +0.076 ns, while ``repair_timing -setup`` in that round, at its 0.3 ns margin, reported ``No setup violations found`` on the placement estimates. The reset recovery path, the worst after the stage in runs F, G and I, was at +2.90 ns.

The hand-off check passed (runs/11_handoff_check.txt). The whole sign-off ended in ``SIGNOFF PASS barnstaple_rtx: 31 passed; not applicable: frozen, rebuilt, levels`` (runs/11_release_signoff_excerpt.txt), with record passing against release 1.3's figures, each within its tolerance. Its figures: setup +0.073 ns (func, ss_100C_1v60, the queue read path above), hold +0.071 ns (ff_n40C_1v95, ``u_sequencer/search_snapshot[0]_reg`` to ``search_value[0]_reg``), no slew, capacitance or fanout miss at any corner (worst slew 0.493 ns at ``u_fbuf/u_fbuf_a1/u_macro/addr1[7]``, worst capacitance 22.09 fF at ``u_fbuf/u_fbuf_a1/u_macro/dout0[25]``, both at ss), port skew of core_clk 0.309 ns at ss, clock-pin slew 115.1 ps at tt, IR drop 0.055%, power 135.4 mW, cell area 449,844 um2, wire 2,324,927 um, DRC and LVS clean. ``make -k checks check-faults``, run by ``make signoff`` after the sign-off command, passed the floorplan, scan shift, four-state, clock and routed-net checks, and each of them failed on its planted fault.

After the release run
---------------------

Hold before the ECO stage. ``tools/hold_gap.tcl`` reads every endpoint within 0.3 ns of hold slack, once as the global route stage's repair sees it (``5_grt.odb`` on placement parasitics with the router's wire load, the constraints read first, as in flow/global_route.tcl) and once on ``6_fill.odb`` with the parasitics that the ECO stage extracted from it, each corner in a session of its own, in the checkout of release run 1.4. Read with the constraints before the extracted parasitics, as the global route stage reads them, ``6_fill.odb`` met hold at every corner (worst +0.039 ns at ff_n40C_1v95). Read with the constraints after them, as the ECO stage and sign-off read them, it missed by 0.004 ns at ff_n40C_1v95 on one endpoint, ``u_encoder/tx_natural[10]_reg/SCD`` from ``scan_in[1]`` (tt_025C_1v80: +0.026 ns; ss_100C_1v60: +0.166 ns), which matches the ECO stage's own reading of -0.003 ns. The constraints set each port budget from the mean clock arrival when they are read (``at_mean_arrival``), so the budgets move with the parasitics loaded at that moment.

At ff_n40C_1v95, over the 4,490 endpoints within 0.3 ns in both readings, the repair's estimate was above the extracted slack by 0.010 ns at the median, 0.046 ns at the 99th percentile and 0.159 ns at most. The largest gaps were all on the first register behind an input port: the scan inputs of ``u_sequencer/hub_cmd_ack_reg/SCD`` (0.159 ns) and ``u_builder/frame_number[7]_reg/SCD`` (0.158 ns), the hub command inputs of ``u_sequencer/cmd_modcod_in[*]_reg/D`` (0.092 to 0.096 ns), and the scan input of ``u_encoder/tx_natural[10]_reg/SCD`` (0.092 ns: estimated +0.088 ns, extracted -0.004 ns). With the constraints read after the estimate, the two largest fell to 0.121 ns and that of ``tx_natural[10]`` to 0.055 ns, and the 99th percentile stayed at 0.046 ns (``python3 tools/hold_gap.py`` on the two readings; it stops on an unparsed line, seen on a file of one bad line). The rest of the gap on those nets fits their routing: they run from pins on the die's edge and are laid on met3 and met4 by the resistance-aware router, while the repair estimates every signal wire with met2's resistance (8.929e-04 ohm/um against 1.567e-04), so the routed data arrives earlier than estimated. The repair's margin at global route is 0.05 ns, against 0.1 ns in the tree stage and the ECO stage.

Repeats. The ECO stage's first round, run again at 8 threads on a copy of run K's ``6_fill.odb`` (at commit 76728ca, whose flow is that of b284a2f on main, and whose first round is that of 158cadc), moved the same 19 port registers but chose another tap for ``clkbuf_port_18`` (``clknet_port_8``, 141 um, against ``clknet_chain_port_8_2``, 263 um) and took the four clock nets in another order, then found 70 hold endpoints against 68 and changed 373 nets against 369. ``port_registers`` (flow/clocks.tcl) returns the registers from ``lsort -unique`` over database objects, whose names hold memory addresses, and ``retime_port_clocks`` hands out its taps in that order, each tap taking at most three new loads. Global placement lays the 32 word registers of each queue bank into its strip in the same kind of order (flow/global_place.tcl), which fits run J's different placement from the same inputs. The repeat was stopped in its first round's extraction, to free the machine for run L.

Runs L and M: a repeatable order
--------------------------------

Both from an empty build folder in a clean checkout, at 8 threads, by ``make signoff``; both stopped at global route, before detailed routing.

Run L, commit e27d8a7: the word registers of each queue bank laid into their strip in name order, the port registers taken in name order (flow/clocks.tcl), bank clock pins likewise, and the global route stage's hold margin at 0.1 ns from the gap above. Global placement ended at a half-perimeter wire length close to run K's (``Iter: 389, overflow: 0.192, ... HPWL: 1511886176``), but setup was -2.585 ns after placement and -3.118 ns after the tree (run K: -0.252 and -0.075 ns), on paths from ``u_encoder/tx_natural[*]_reg`` to ``u_fbuf/port1_position[13]_reg`` and ``port1_address[*]_reg`` that ran through chains of a dozen wire repeaters; at global route ``grt: worst slack -2.454 ns routed, -3.118 ns estimated``, and the repair stayed at -3.462 ns on its own estimate. Stopped in the global route stage's repair.

Run M, commit e77939f: as run L, but each bank's strip filled column by column in the order of the registers' read pins along the bank's edge, so that each register sits at its own pin. Global placement: ``HPWL: 1496332433`` at iteration 388. Setup -0.182 ns after placement (TNS -0.480 ns), -0.816 ns after the tree (TNS -2.457 ns), -0.730 ns at global route before its repair and -0.729 ns after it (TNS -9.138 ns), hold +0.013 ns at ff_n40C_1v95; no overflow at the end (35 gcells over capacity after the main iterations). The worst paths were the same family, from ``u_encoder/prepass_natural[1]_reg`` and ``tx_natural[*]_reg`` to ``u_fbuf/port1_address[24]_reg`` and ``port1_position[15]_reg``; the repair reported ``RSZ-0062 Unable to repair all setup violations``. In run K the same family was +0.34 ns after placement and -0.08 ns after the tree, and the global route repair met it. Stopped after global route, since timing was not nearly met.

Both orders moved global placement away from run K's, and the paths from the encoder to frame-buffer port 1 then lost 0.4 to 0.6 ns more to the tree than in run K. Commit 4010020 takes the flow before the ECO stage back to that of release 1.4, so the address order, the name order of the port registers and the 0.05 ns hold margin stand as before, with their weaknesses listed in the README.

Three ECO rounds on release run 1.4's database
----------------------------------------------

The second and third rounds of commit b284a2f, run by hand with the Makefile's commands (``ECO_INPUT=eco1 ECO_OUTPUT=eco2``, then ``ECO_INPUT=eco2``, 8 threads) on a copy of run K's build folder with its ``eco1.odb`` and its parasitics. Both rounds wrote ``eco: nothing to fix, database unchanged``; the second copied its input's parasitics to ``eco2_*.spef``, and the third wrote the final views. ``final.def`` was byte for byte the same as run K's (``cmp``). The first round was not run again here, since it does not repeat (above).

Run N: hold repaired to 0.1 ns at global route
----------------------------------------------

Commit 42e89c4 set the global route stage's hold margin to 0.1 ns, from the gap above (99.9th percentile 0.092 ns at ff_n40C_1v95), in flow/global_route.tcl so that the stages before it kept release run 1.4's outputs by content: ``make signoff`` in a copy of run K's build folder kept synthesis to the clock tree and ran from global route, at 8 threads. The repair found 22 hold endpoints and inserted 18 hold buffers (run K: 3 and 3); setup after it was -0.047 ns as in run K, hold +0.014 ns at ff on the global route estimate. The antenna repair then stopped the stage:

.. code-block:: text

   [INFO GRT-0015] Inserted 16 diodes.
   [ERROR GRT-0183] Net u_registers\/u_working_gate\/gated_clk: heap underflow during 3D maze routing.
   Error: global_route.tcl, 90 GRT-0183

The net carries one of the clock tree's non-default rules (201 nets of ``4_cts.odb`` have one). Commit 03516c4 took the rule off a net that stops the repair so and ran the repair again in the same session: ``[ERROR GRT-0045] Run global_route before repair_antennas.`` Commit a803f6e then routed the block again in the same session before the next try, which aborted in the router (``Signal 6``, ``grt::FastRouteCore::mazeRouteMSMDOrder3D``). Commit b960cd4 took the global route stage back to release 1.4's, with its 0.05 ns margin, and the hold miss before the ECO stage stays listed in the README. Not tried, for lack of time in the session: taking the tree's non-default rules off every clock net before the first global route, which changes the routing of all 201 nets.
