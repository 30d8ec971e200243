Port registers, fresh clock figures and a two-round ECO stage
=============================================================

Runs of 2026-12-23, morning, on the current RTL. Each ran in a build folder of its own and started from release run 1.1's placement (the same inputs by content), or, for the ECO trials, from its filled database. Runs at 8 threads unless stated.

Causes found in the database of release run 1.1
-----------------------------------------------

Read from ``final.odb`` with the sign-off parasitics of ``ss_100C_1v60``, in sessions of the flow's own (scripts outside the repository):

- The nine port registers over the window were all hub output registers (``u_sequencer/hub_cmd_reject_reg``, ``hub_mode[0..1]``, ``u_output/hub_frame_start_reg``, ``hub_frame_modcod[0..4]``), on ordinary leaves of a late branch on the south edge, and none had been retimed. The tree stage and the ECO stage found the registers on output paths from the startpoints of ``find_timing_paths``, kept only when the startpoint was a clock pin, and the timer reports such a path from the register's ``Q`` pin. Both stages therefore saw 63 port registers where sign-off counts 103. With the startpoint's instance taken, the flow finds the same 103.
- The flow compared ``arrival_max_rise`` at each register, which carries the constraints' 5% late derate, with ``mean_clock_arrival``, which has none: 5.044 ns against 4.804 ns on this database. Every register timed "to the mean" had come out 5% early. Against the flow's own derated mean, the same 9 registers are over the window as in sign-off (``u_sequencer/hub_cmd_reject_reg`` at 6.136 ns derated against 5.844 ns as sign-off reads it; 6.136 / 5.844 = 1.050).
- ``clknet_clone_4`` (seven of the eleven clock pins over the slew limit) had 1,701 um of routed wire, on met3 and met4, for pins at most 490 um apart, and 0.56 ns of slew against 0.30 ns at the tree stage's estimate. One of its loads was ``clkload5``, a dummy load of the tree builder, 473 um from its driver in the channel between frame banks a0 and b0. Seven more dummy loads sat 139 to 634 um from their drivers, all on nets of copied branch buffers.
- ``clknet_far_3`` (the other four clock pins) fed retimed port buffers, so it got no repeater.
- The two read pins over their capacitance limit were on nets at 27.9 and 26.2 fF before the ECO stage (within 1% of the 27.56 fF limit, and under it at the stage's own first reading), which the stage's rerouting took to 33.4 and 30.2 fF.
- Of the 57 signal pins over the slew limit, about 40 sat on twelve repeated nets, each from one side of a bank to the other: 440 to 570 um between their pins and 835 to 1,471 um of routed wire (for example ``net14031``, 572 um across ``u_fbuf/u_fbuf_a0``, 1,394 um routed; ``net13271``, 620 um across ``u_queue/u_queue2`` with 11 antenna diodes, 1,083 um routed). The resizer had laid their repeaters on the straight path over the bank. Others were weak hold cells (``dlygate4sd3_1``) that the ECO stage's own hold repair had added after its electrical repair, driving up to nine loads.

The stale figures of the tree stage
-----------------------------------

A slew census added to the tree stage (``cts: N clock nets over 0.4 ns of slew``) reported no net over the limit before the bank and port buffers were timed, and ten far-load nets at 0.41 to 0.53 ns after the buffers' second pass, with the same wires and loads. A probe at the first census read ``clkbuf_far_5/X`` at 0.064 ns of slew and 3.890 ns of arrival, with 0.343 pF on its net; after the second pass the same pin read 0.525 ns and 4.880 ns. ``report_parasitic_annotation`` at the first census found 620 unannotated drivers. Marking delays and arrivals invalid changed nothing, nor did deleting a scratch instance or net, nor disconnecting and reconnecting one load of every clock net. ``sta::network_changed`` gave the right figures but dropped the constraints' clocks (``STA-0351 clock 'core_clk' not found``), and ``sta::network_changed_non_sdc`` gave the right figures and kept them. After it, ``repair_design`` stopped with ``[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm``, so the repairs now run in a session of their own.

So every decision of the tree stage after its first database edits (the far-load pass, the repeaters and the taps of the bank and port buffers) had been made on figures up to 1 ns wrong. This is the cause of the weakness listed since release 1.1, where the repeater pass right after the far-load pass found one net over the limit and the same pass at the stage's end found eleven.

Fixes (commit fc05c0a)
----------------------

- flow/clocks.tcl: one ``port_registers`` for both stages, taking the startpoint's instance, and ``derated_mean_arrival``, the mean of the flow's own derated arrivals.
- flow/cts.tcl and flow/clock_tree.tcl: every estimate calls ``sta::network_changed_non_sdc`` first. The repairs run in flow/cts_repair.tcl, in a session of their own on ``4_cts_tree.odb``.
- The slew passes (far loads, repeaters) run before the bank and port buffers are timed, so no repeater goes in above a timed buffer afterwards. A tap needs 0.1 ns of slew headroom. A buffer whose tap is more than 250 um away is fed through a chain of repeaters at most 500 um apart, the first beside the tap's driver, with 0.4 ns counted per repeater and corrected by the timed delay in the second pass.
- Dummy loads are set beside their drivers before each legalization.
- flow/eco.tcl: two rounds (``eco1.odb``, then ``final.odb``); an SRAM read net over 80% of its capacitance limit at any corner gets the pin buffer; a net whose driver lies on one side of a bank and all its loads on the far side gets a buffer halfway round the bank, 20 um from the edge on the side nearer its pins.

The tree stage on the placement of release run 1.1
--------------------------------------------------

At the tree stage's estimate, read with the flow's port register set and derated mean (``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - port registers: worst against the mean, over 0.3 ns, over 0.525 ns (derated)
     - clock nets over 0.4 ns
     - setup WNS / hold WNS (ns)
   * - release run 1.1
     - +1.065 ns, 99, 39
     - 5
     - -0.067 / -0.071
   * - commit fc05c0a
     - +0.448 ns, 19, 0
     - 1 (0.409 ns)
     - -0.075 / +0.077

The stage log of commit fc05c0a:

.. code-block:: text

   cts: 7 clock buffers upsized and 13 far load groups given a buffer for slew
   cts: 10 clock nets given 16 repeaters for slew, 0 that feed bank or port buffers left
   cts: 1 clock nets over 0.4 ns of slew before the retimed buffers: clknet_far_11 0.410
   cts: 99 port registers in 26 groups retimed to the mean of 5.168368711828947 ns
   cts: 42 retimed buffers, 21 of them behind a chain of repeaters, 23 moved to another tap
   cts: 1 clock nets over 0.4 ns of slew with the retimed buffers: clknet_far_11 0.410
   cts: 1 clock nets over 0.4 ns of slew after the repairs: clknet_far_11 0.410
   cts: 0 clock nets given 0 repeaters for slew, 0 that feed bank or port buffers left

The same stage at 4 and at 8 threads gave the same log lines and the same reports (cts_timing.txt, bank_clocks.txt, cts_skew.rpt); the two databases differ by checksum.

The two-round ECO stage on release run 1.1's filled database
------------------------------------------------------------

A trial of the two-round ECO stage on a copy of release run 1.1's ``6_fill.odb`` (6 threads, so its figures are not those of a pinned run). The stage was that of commit fc05c0a less the timer's refresh after the port-clock step, which came later. Its first routing session routed clean and then could not write its database (``Error: eco.tcl, 105 filesystem error: status: File name too long``): the path was built from the variable ``output``, which the route session also uses for the router's captured log. The round's name is now ``eco_output``. The rerun's first round (``eco1.txt``):

.. code-block:: text

   eco: 98 port registers given a new clock tap
   eco: 10 SRAM read nets over 0.8 of their limit added to the repair
   eco: 94 signal nets with electrical misses repaired, 15 at SRAM read pins, 47 round a bank, 21 with a longest wire

   before, on 6_fill.odb, 6 threads
   mode   corner         setup WNS setup TNS misses  hold WNS  hold TNS misses   slew    cap fanout
   func   ss_100C_1v60       0.372     0.000      0     0.226     0.000      0    339      5      0
   func   tt_025C_1v80       2.927     0.000      0     0.017     0.000      0     82      5      0
   func   ff_n40C_1v95       3.808     0.000      0    -0.025    -0.041      3     15      5      0

   after, on eco1.odb
   func   ss_100C_1v60       0.261     0.000      0     0.295     0.000      0     74      0      0
   func   tt_025C_1v80       3.152     0.000      0     0.083     0.000      0     26      0      0
   func   ff_n40C_1v95       3.986     0.000      0     0.021     0.000      0      0      0      0

The capacitance misses went to none. At ``tt_025C_1v80``, slew misses rose to 26, mostly two nets of eleven antenna diodes each and the inputs of two detour buffers. Those buffers lay at (834, 554) and (828, 538) um, in the 65 um channel between the frame-bank rows, and their input nets had 1,483 and 1,449 um of routed wire for pins 250 x 131 and 263 x 198 um apart (a probe of ``eco1.odb``). Commit 19fb997 therefore lays no detour buffer on a side of a bank that faces another bank or the core's edge within 100 um. On release run 1.1's nets, that moved the frame-bank detours to the open side above ``u_fbuf/u_fbuf_a0`` or below ``u_fbuf/u_fbuf_b0``, and left the queue-bank nets, whose sides are all channels, to the resizer. The trial was stopped in its second round, to free the cores for run G.

Run F: commit fc05c0a from the tree stage
-----------------------------------------

Release run 1.1's build folder up to placement (the same inputs by content), then ``make eco`` at fc05c0a. The tree stage is as in the table above. Global route: -0.441 ns setup before its repair and -0.047 ns after, hold +0.012 ns at ff, 17 gcells over capacity after the main iterations and 0 at the end (release run 1.1: -0.055 ns, -0.006 ns, 37 and 0). Detailed route: 0 router and 0 antenna violations. ECO stage (func mode; the shift rows differ only in setup):

.. code-block:: text

   before, on 6_fill.odb, 8 threads
   mode   corner         setup WNS setup TNS misses  hold WNS  hold TNS misses   slew    cap fanout
   func   ss_100C_1v60       0.569     0.000      0     0.164     0.000      0    294      5      1
   func   tt_025C_1v80       3.194     0.000      0     0.026     0.000      0     54      5      1
   func   ff_n40C_1v95       4.032     0.000      0    -0.003    -0.003      1      5      5      1

   eco: 19 port registers given a new clock tap
   eco: 95 signal nets with electrical misses repaired, 15 at SRAM read pins, 50 round a bank, 20 with a longest wire

   after, on eco1.odb
   func   ss_100C_1v60       0.089     0.000      0     0.421     0.000      0     53      0      0
   func   tt_025C_1v80       3.192     0.000      0     0.175     0.000      0      4      0      0
   func   ff_n40C_1v95       4.030     0.000      0     0.069     0.000      0      0      0      0

   eco: 5 port registers given a new clock tap
   eco: 15 signal nets with electrical misses repaired, 0 at SRAM read pins, 2 round a bank, 0 with a longest wire

   after, on final.odb
   func   ss_100C_1v60       0.091     0.000      0     0.421     0.000      0     48      0      0
   func   tt_025C_1v80       3.193     0.000      0     0.188     0.000      0      3      0      0
   func   ff_n40C_1v95       4.031     0.000      0     0.100     0.000      0      0      0      0

Before the ECO stage the port registers were already within 0.45 ns of the flow's derated mean (``eco1_port_clocks.txt``: four clock nets with registers over 0.3 ns, at most 5.446 ns against 4.995 ns). The first round cost 0.48 ns of setup slack, on the recovery path from ``u_core_reset/stage2_reg`` through the repaired reset nets. A whole sign-off run (``make signoff`` in the same folder) passed 28 checks, with DRC and LVS clean, setup and hold met and port skew met. It failed slew (48 pins at ss, 3 at tt), the record against release 1.1's figures, and the capacitance and port-skew rows of signoff/pending, under which nothing failed any more.

Release run 1.2
---------------

Run G: run F's build folder up to the filled database (the same inputs by content at 19fb997), then ``make signoff`` at commit 19fb997, whose ECO stage keeps detour buffers out of the channels. ECO stage:

.. code-block:: text

   eco: 19 port registers given a new clock tap
   eco: 10 SRAM read nets over 0.8 of their limit added to the repair
   eco: 95 signal nets with electrical misses repaired, 15 at SRAM read pins, 20 round a bank, 20 with a longest wire

   after, on eco1.odb
   mode   corner         setup WNS setup TNS misses  hold WNS  hold TNS misses   slew    cap fanout
   func   ss_100C_1v60       0.010     0.000      0     0.444     0.000      0     28      0      0
   func   tt_025C_1v80       3.201     0.000      0     0.169     0.000      0      2      0      0
   func   ff_n40C_1v95       4.037     0.000      0     0.068     0.000      0      0      0      0

   eco: 0 port registers given a new clock tap
   eco: 1 SRAM read nets over 0.8 of their limit added to the repair
   eco: 13 signal nets with electrical misses repaired, 1 at SRAM read pins, 0 round a bank, 0 with a longest wire

   after, on final.odb
   func   ss_100C_1v60       0.116     0.000      0     0.444     0.000      0     20      0      0
   func   tt_025C_1v80       3.203     0.000      0     0.186     0.000      0      2      0      0
   func   ff_n40C_1v95       4.038     0.000      0     0.100     0.000      0      0      0      0

   eco: setup and hold met at every corner in both modes on final.odb

The stage took 1,935 s for both rounds. The hand-off check passed (runs/10_handoff_check.txt). The whole sign-off (runs/10_release_signoff_excerpt.txt) passed 28 checks, among them DRC, LVS, routing, antenna, IR drop (0.055%), power (135.4 mW), rtl, equiv, gatesim, mutants and the slack check (setup +0.113 ns at ``ss_100C_1v60``, hold +0.100 ns at ``ff_n40C_1v95``). In the clocks check, port skew was met at every corner (``core_clk`` 0.282 ns at ss, 0.173 ns at tt, 0.110 ns at ff, worst ``u_sequencer/cmd_modcod_in[3]_reg``), as was clock-pin slew at tt (115.1 ps). The run ended in SIGNOFF FAIL on three checks. Electrical failed on slew: 20 pins at ss and 2 at tt, none at ff, no clock pin; capacitance was met at every corner (worst 21.9 fF). Clocks and electrical also failed on the port-skew and capacitance rows of signoff/pending, under which nothing failed, and record failed on release 1.1's figures (excepted endpoints 6,204 against 6,202). The pending rows were then rewritten from this run at commit 2b7a6ce, and runs/signoff.csv was recorded by ``signoff run --record`` on the same database at that commit: that whole run ended in SIGNOFF OPEN, with 29 checks passed and electrical open under the slew row. ``make -k checks check-faults`` then ran on the same database: the floorplan, scan shift, four-state and clock checks passed, and each failed on its planted fault. The measured results (runs/measured_results.rst) were taken again on the RTL of 19fb997 and on this run's netlist: 12 cycles and an offset of 3 cycles at worst, as before.

The 20 slew pins are on signal nets routed through the 60 to 65 um channels, where the ECO stage finds no open side for a detour:

- two reset nets of ``u_fbuf`` in the channel between the frame-bank rows: ``net12069`` to ``port0_position_e0[2..3]_reg/RESET_B``, up to 0.817 ns (0.562 ns at tt), and ``net12075`` to ``port0_couple[0]_reg/RESET_B``, 0.709 ns, with 1,637 and 1,633 um of routed wire for pins about 430 x 70 um apart;
- two write-data nets of queue bank 0 that cross ``u_queue/u_queue2`` at x 282 and 292 um (``write_buffer_q0_152`` with 11 antenna diodes, and ``write_buffer_q0_146`` with one; 14 pins, up to 0.558 ns);
- three repeaters in the frame-bank channel (``wire16462``, ``wire16435``, ``wire16424``, up to 0.551 ns).

The ECO stage's second round repaired these nets and left them as they were: with no detour and no longest wire for a net across a bank, the resizer only resizes their drivers.

After the release: run H, frame-bank rows 130 um apart
------------------------------------------------------

Commit 8f6495f moved the two rows of frame-buffer banks 130 um apart (60 um before), for the channel that carries release run 1.2's last slew misses; the rest of the floorplan and the die stayed as they were (``u_fbuf/u_fbuf_b0`` from y 86.3 um, ``u_fbuf/u_fbuf_a0`` from y 617.6 um, a channel of 133.8 um between them). Run H was ``make signoff`` at that commit in an empty build folder, 8 threads. Flow reports (func mode; setup at ``ss_100C_1v60``, hold at ``ff_n40C_1v95``, ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release run 1.2 (runs F and G)
     - Run H
   * - placement: setup WNS, hold WNS
     - -0.252, +0.024
     - -0.171, +0.025
   * - clock tree: setup WNS / TNS, hold WNS
     - -0.075 / -0.149, +0.077
     - -0.172 / -0.364, +0.099
   * - global route before its repair: setup WNS / TNS, hold WNS
     - -0.441 / -4.97, +0.014
     - -4.765 / -70.2, -0.043
   * - global route after its repair
     - -0.047 / -0.187, +0.012
     - -1.715 / -27.4, -0.043
   * - gcells over capacity after the main iterations, and at the end
     - 17, 0
     - 8, 0

Global placement put the encoder elsewhere: ``u_encoder`` spread over x 399 to 1810 um and y 622 to 1332 um, above the frame-bank group, where in release run 1.1's placement it lay over x 1004 to 2030 um and y 29 to 561 um in the south-east (``3_gpl.log``, "after global placement"). The worst global-route paths ran from the interpolator's output sums to ``u_output/sample_i[*]_reg``. Before the repair ``place12653`` (``buf_2``) drove 0.56 pF at 4.23 ns of slew on the worst of them (``u_interpolator/sum_i[10]_reg`` to ``u_output/sample_i[10]_reg``, -4.765 ns), and after the repair a ``nand2_1`` drove 0.09 pF at 1.38 ns of slew (``u_interpolator/sum_ramp[0]_reg`` to the same register, -1.715 ns). The run was stopped in its global route stage, before detailed routing, since its setup was far from met. The change was reverted; why the wider channel moved the encoder and lengthened the output stage's nets has not been found.

Release run 1.3
---------------

Release run 1.2's remaining misses lay on nets that the ECO stage kept from a longest wire because their pins' box overlapped a bank's by more than 10 um, although their pins did not lie on opposite sides of it: the reset nets ``net12069`` and ``net12075`` of ``u_fbuf`` run along the channel between the frame-bank rows and reach 19 um into the box of ``u_fbuf/u_fbuf_b0``. Commit 5e63c4d keeps from a longest wire only a net with a driver and a load on opposite sides of a bank, across its width or its height. A probe of release run 1.2's final database with the new test: the two reset nets and the three repeaters' nets in the frame-bank channel are no longer kept out; the two write-data nets of queue bank 0 still are.

Run I: run G's build folder up to the filled database (the same inputs by content at 5e63c4d), then ``make eco`` and ``make signoff`` at commit 5e63c4d. ECO stage:

.. code-block:: text

   eco: 19 port registers given a new clock tap
   eco: 10 SRAM read nets over 0.8 of their limit added to the repair
   eco: 95 signal nets with electrical misses repaired, 15 at SRAM read pins, 20 round a bank, 29 with a longest wire

   after, on eco1.odb
   mode   corner         setup WNS setup TNS misses  hold WNS  hold TNS misses   slew    cap fanout
   func   ss_100C_1v60       0.066     0.000      0     0.442     0.000      0      8      0      0
   func   tt_025C_1v80       3.190     0.000      0     0.174     0.000      0      0      0      0
   func   ff_n40C_1v95       4.029     0.000      0     0.069     0.000      0      0      0      0

   eco: 0 port registers given a new clock tap
   eco: 4 SRAM read nets over 0.8 of their limit added to the repair
   eco: 9 signal nets with electrical misses repaired, 4 at SRAM read pins, 0 round a bank, 1 with a longest wire

   after, on final.odb
   func   ss_100C_1v60       0.072     0.000      0     0.441     0.000      0      3      0      0
   func   tt_025C_1v80       3.189     0.000      0     0.187     0.000      0      0      0      0
   func   ff_n40C_1v95       4.028     0.000      0     0.100     0.000      0      0      0      0

   eco: setup and hold met at every corner in both modes on final.odb

The stage took 1,778 s. The three pins left are on two nets:

- ``net13853`` (``place13852/A`` and ``ANTENNA_1241/DIODE``, 0.738 ns): 753 x 30 um between its pins along the frame-bank channel, 1,789 um routed. Its pins' span reaches 3 um into the height of ``u_fbuf/u_fbuf_a0``, so the new test still finds a driver and a load on opposite sides of that bank.
- ``net15341`` (``wire15350/A``, 0.54 ns): from below to above ``u_queue/u_queue0`` at x 365 to 387 um, 794 um routed for 438 um. Both sides of that bank are 60 um strips, to the core's edge and to ``u_queue/u_queue1``, so it gets no detour either.

The hand-off check passed (runs/10_handoff_check.txt, rewritten from this run). The whole sign-off (runs/10_release_signoff_excerpt.txt, rewritten from this run) passed 29 checks, clocks among them. Setup was +0.069 ns at ``ss_100C_1v60`` and hold +0.100 ns at ``ff_n40C_1v95``. ``core_clk`` port skew was 0.287 ns at ss, 0.174 ns at tt and 0.111 ns at ff, and clock-pin slew 115.1 ps at tt. IR drop was 0.055% and power 135.4 mW, with DRC and LVS clean. Electrical was open under the slew row, with 3 pins at ss and none at tt or ff, and record failed on release 1.2's figures (excepted endpoints 6,208 against 6,204). Mutants passed with 29 of 30 caught. The survivor, 19 (``u_encoder.late_parity`` never reset), had been proved equivalent by the same check in release run 1.2's sign-off, on the same RTL (``mutants/proofs/spread19.log``: "Property proved", 9.03 s). Here the check's own proof ended undecided after 12 s, and the mutant counts as survived; no test of the project's was added for it. The pending row was then rewritten from this run at commit 9b55fe4, and runs/signoff.csv was recorded by ``signoff run --record`` on the same database at that commit: that whole run ended in SIGNOFF OPEN, with 29 checks passed and electrical open under the slew row, and its mutants check proved mutant 19 equivalent again (30 of 30 caught). ``make -k checks check-faults`` then ran on the same database: the four checks passed, and each failed on its planted fault. The measured results were taken again on the RTL of 5e63c4d and on this run's netlist: 12 cycles and an offset of 3 cycles at worst. CI (``.ci/run`` in a clean clone of 9b55fe4 with an empty HOME) passed, 5 of 5, in 875 s.
