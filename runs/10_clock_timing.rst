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
