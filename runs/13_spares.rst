Release 1.6: spare cells and clock trunk rules
==============================================

Release 1.5 held no spare cell, so no later change could be made in metal only, and it routed every clock net at the default width and spacing. Release 1.6 adds groups of spare cells over every row of the L (specification, section Spare cells), a double-spacing rule on the clock trunks (section Clock routing rules), and holds the ring node's port registers above their pins (section Ring port registers). The RTL is that of release 1.5.

Trials
------

Each trial ran the flow from an empty or stamped build folder up to the global route stage at 8 threads. The first ran on the working tree ahead of commit 1f30ddb; T2 to T5 started from the same clock-tree database (T2's), so they differ only in the global route stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spares
     - Clock rule
     - Overflow after the first global route
     - Setup WNS routed, before and after the repair (ns)
   * - T1
     - 128 groups, beside the banks' pins too
     - every net driving a clock buffer or gate (857, dummy loads counted)
     - 11
     - -2.579, +0.050
   * - T2
     - 125 groups, 8 um from a bank's sides and 15 um from its pin edges
     - every trunk, dummy loads not counted (479, and 9 long leaves)
     - 8
     - -0.443, +0.096
   * - T3
     - as T2
     - none
     - 0
     - -0.259, +0.136
   * - T4
     - as T2
     - as T2, met3 to met5 only
     - 8
     - -0.443, +0.096
   * - T5
     - as T2
     - trunks ahead of the clock gates (267)
     - 0
     - -0.271, +0.152

In T1 the worst path before the repair was the falling-edge read of ``u_fbuf/u_fbuf_b0/u_macro`` port 1, whose ``buf_2`` drove 0.50 pF with a slew of 3.75 ns. Its overflowing gcells lay at the read pins of all eight banks (for example ``u_queue/u_queue2/p1_rdata[12]`` and ``[13]``, capacity 1 and usage 2), where spare groups stood beside the pins, so spares now keep clear of the banks (``spare_macro_clearance``). With the spares moved, T2 still overflowed by 8 at the same pins, T3 without the rule did not, and T4 showed that the rule on met1 and met2 played no part, since clock nets route on met3 and met4. T5 keeps the rule off the branches behind the clock gates, which include the nets of ``u_registers`` where the antenna repair had stopped with GRT-0183 in earlier releases, and routed with no overflow. Its path classes were all positive on the routed estimate before the repair::

    global route estimate before the repair, ss_100C_1v60
    frame-buffer port 1 read            1.642  u_fbuf/u_fbuf_b0/u_macro/dout1[27] -> u_fbuf/port1_couple[5]_reg/D
    frame-buffer port 0 read            1.951  u_fbuf/u_fbuf_a0/u_macro/dout0[1] -> u_fbuf/port0_couple[1]_reg/D
    encoder to frame-buffer port 1      3.020  u_encoder/tx_buffer_reg/Q -> u_fbuf/port1_address[18]_reg/D
    output stage                        0.192  u_interpolator/sum_half_gain[5]_reg/Q -> u_output/sample_i[9]_reg/D
    queue read                          2.343  u_queue/g_bank_word[0].select_reg/Q -> u_queue/read_data[26]_reg/D
    queue to sequencer build start      1.429  u_queue/g_class[3].head_valid_reg/Q -> u_sequencer/desc_wait[27]_reg/D

T5's worst path before the repair, -0.271 ns, ran from ``u_interpolator/phase[1]_reg`` to ``u_interpolator/gen_tap[4].low_i[15]_reg``, a class that no earlier run had shown. The placed check of T5's database also found the spares' 7,000 supply pins open, because ``global_connect`` skips dont_touch cells, and the spares now join the supplies before they are marked.

Release runs H and I
--------------------

Runs H and I were ``make handoff`` of commit a73d969 in two clean clones, each with its build folder linked to an empty cache folder, started together at the pinned 8 threads. Their stage checksums (``make stage-sums``) agree at all 26 entries, from the synthesized netlist to the final GDS, and run H's are runs/stage_sums.txt. The place stage of both reported::

    spares: 125 groups (69 on the lattice of 140 um, 56 added for the 150 um distance; west 94, east 31), 2000 cells, 18298.8 um2

and the global route stage::

    grt: non-default rule taken off 202 nets
    grt: 839 clock nets ahead of every clock gate
    grt: clock_trunk rule on 267 trunk nets and 0 leaf nets longer than 200.0 um
    setup WNS at ss_100C_1v60 before the repair -0.271 ns, after it 0.152 ns, bound -0.100 ns
    grt gate: passed

The first global route ended with no overflow. GRT-0183 did not occur. The router disabled the rule under congestion (GRT-0273) on 11 nets: ``clknet_2_2_0_core_clk_regs``, ``clknet_3_6_0_ring_clk_regs``, ``clknet_3_7_0_ring_clk_regs``, ``clknet_4_8_0_core_clk_regs``, ``clknet_5_18_0_core_clk_regs``, ``clknet_5_20_0_core_clk_regs``, ``clknet_clone_17``, ``clknet_far_4``, ``clknet_far_6``, ``clknet_leaf_13_core_clk`` and ``delaynet_14_core_clk``. The final database holds 267 nets under ``clock_trunk``, counted by a query of each net's non-default rule.

The ECO stage found the routed database at -0.001 ns of setup on one path at ``ss_100C_1v60``, with 168 slew and 10 capacitance misses there, and hold met at every corner (+0.051 ns at ``ff_n40C_1v95``). Its first round repaired 95 nets and added or resized 217 cells, its second round changed 28 nets, and its third had nothing to fix. Its own final extraction read::

    func   ss_100C_1v60       0.651     0.000      0     0.423     0.000      0      0      0      0
    func   ff_n40C_1v95       4.171     0.000      0     0.100     0.000      0      0      0      0

The spare check of the hand-off (``make check-spares`` on the final database) read::

    groups      PASS  125 groups (west 94, east 31), each of 16 cells as in spare_mix, one of them the tie cell
    placement   PASS  2000 spare cells FIRM
    dont_touch  PASS  2000 spare cells and their tie nets dont_touch
    ties        PASS  4000 inputs on their own group's tie nets (RESET_B on hi, every other on lo), each net driven by its own tie cell alone
    outputs     PASS  1875 outputs of the 1875 spare cells besides the ties, none on a net
    coverage    PASS  49833 placed logic cells, 0 farther than 155 um from every group centre, worst place13177 at 142.4 um from spare_west_14
    SPARES PASS

By kind, the final database holds 125 each of ``conb_1``, ``dfrtp_1``, ``sdfrtp_1``, ``mux2_2``, ``a21oi_2``, ``o21ai_2``, ``inv_4``, ``buf_2`` and ``buf_4``, 375 ``nand2_2``, 250 ``nor2_2`` and 250 ``inv_2``: 18,298.8 um2, 4.05% of the 452,228.7 um2 of the other standard cells. The 18 ring port registers lie 23.1 to 26.5 um from their pins.

``signoff run --record`` on run H's database, from the main checkout at commit d1bd950 (the flow of a73d969), ended in ``SIGNOFF PASS barnstaple_rtx: 30 passed; not applicable: frozen, rebuilt, levels, record`` and wrote runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run 1.5
     - Release run 1.6
   * - setup slack (ns)
     - +0.415
     - +0.651
   * - hold slack (ns)
     - +0.100
     - +0.099
   * - power (mW)
     - 132.73
     - 133.32
   * - cell area (um2)
     - 445,716
     - 470,528
   * - wire length (um)
     - 2,272,760
     - 2,289,110

The sign-off's routing check notes that nets with a non-default rule were held to the LEF's spacing, not to the rule's, so the doubled spacing of the trunks is the router's own and is not judged by any check.

With that file, ``make signoff`` ran in both clones at commit 8bae5ae, kept every stage by its content stamps, and ended in ``SIGNOFF PASS barnstaple_rtx: 30 passed; not applicable: lock, frozen, rebuilt, levels`` in both (the clones have no lock to compare, and the lock check passed in the recording and release runs). The floorplan, scan shift, four-state, clock, routed-net and spare-cell checks then passed on each database, each failed on its planted fault (the spare check on both of its own), and the target ended with ``signoff: sign-off command exit 0, own checks and planted faults exit 0``. ``make repeat-check`` in run I's clone found its database equal to runs/stage_sums.txt at every stage. ``signoff run --release -j 5`` on run H's database, from the main checkout at 8bae5ae, ended in ``SIGNOFF PASS barnstaple_rtx: 31 passed; not applicable: frozen, rebuilt, levels`` (runs/13_release_signoff_excerpt.txt), and the hand-off check passed (runs/13_handoff_check.txt).

``make measure-rtl`` and ``make measure-netlist`` on run H's routed netlist (md5 ``2cb8b2b21e568f0951dc8a2c1fbecde9``) gave a worst latency of 12 cycles and a worst preamble offset of 3 cycles on both, as before (runs/measured_results.rst; the RTL is that of 13dde7d, unchanged since, and was read from the working tree).

Not done: no change was made at the cause of the queue to sequencer build start class, no check measures the doubled spacing of the ruled nets on the final layout, and no change has yet been made on the spares.
