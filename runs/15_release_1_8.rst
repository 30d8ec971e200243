Release 1.8: the mended RTL laid out again
==========================================

Release 1.8 carries five mends of release 1.7's RTL. A command is judged at one fixed edge, the minimum notice counts the symbol time of the first ramp symbol, a re-phase of the symbol grid counts every superframe symbol once, and the core and axis resets reach the other side of the ingress FIFO, and the core reset the ring node, at a clock edge (Barnstaple-RTX specification, sections Modes and commands, Symbol grid and superframe, and Resets). The sequencer's part changes its command pipeline, the three countdowns that count symbol loads and the frame start and slot launch conditions, about 200 cells in all (Yosys on the unit alone: 4,171 cells before, 4,351 after). The reset part adds clocked reset synchronizers in the ingress and the ring node and takes the ring reset out of the register block. The spare groups beside the sequencer hold two flip-flops and fourteen gates each, so the change was not tried in metal. The block is laid out again from ``rtl/`` with the flow of release 1.6, which ``make`` runs from synthesis again since commit 1f165be.

Every run below is ``make handoff`` in a clean clone, with its build folder linked to an empty cache folder, at the pinned 8 threads, two clones side by side.

Runs H1 and I1 of c9d954c
-------------------------

Synthesis gave 39,710 cells (39,309 in release 1.6). Both runs wrote the same databases through the clock tree stage. Placement and the clock tree closed with less margin than release 1.6's runs, and the global route stage's estimate showed the class from the queues through the builder to the sequencer's build start as the worst:

.. list-table::
   :header-rows: 1

   * - Stage, setup WNS at ss_100C_1v60
     - Release run 1.6 (a73d969)
     - Run H1 (c9d954c)
   * - placement
     - +2.293 ns
     - -0.399 ns before the stage's repair, +0.134 ns after it
   * - clock tree
     - +0.045 ns
     - -2.927 ns before the repair, -0.131 ns after it
   * - global route, routed estimate before the repair
     - -0.271 ns
     - -0.560 ns
   * - global route, after the repair and the reroute
     - +0.152 ns
     - -2.196 ns

::

    global route estimate before the repair, ss_100C_1v60
    frame-buffer port 1 read           -0.015  u_fbuf/u_fbuf_b0/u_macro/dout1[24] -> u_fbuf/port1_couple[4]_reg/D
    output stage                       -0.249  u_interpolator/sum_half_gain[3]_reg/Q -> u_output/sample_i[5]_reg/D
    queue to sequencer build start     -0.560  u_queue/avail_words[33]_reg/Q -> u_sequencer/desc_wait[21]_reg/D

The only endpoints that failed after the clock tree stage's repair were ``u_sequencer/desc_wait[21]_reg`` (-0.13 ns) and ``desc_wait[0]_reg`` (-0.03 ns), and the two were also the worst at global route. The path leaves ``u_queue/avail_words[33]_reg``, crosses about 2 mm inside ``u_builder`` on a chain of 30 ``clkbuf_1`` wire repeaters (5.6 ns), and ends in six levels of the sequencer's logic (2.5 ns), where ``build_start`` selects whether the countdown holds. The runs were stopped in the global route stage's second repair, which had started from -2.196 ns, because the stage's gate (-0.1 ns) could not pass.

Fix. Every read of ``desc_wait`` is qualified by ``desc_assigned``, and a build start clears ``desc_assigned``, so the countdown's value after a build start is never read until a slot search loads it again. Commit 52856f7 takes ``build_start``, and the two other cases that clear ``desc_assigned``, out of the countdown's next state. The ports see no change: the sign-off runs, ``make bench-command-timing`` and ``make bench-reset-transfer`` gave the same results and cycle counts as on c9d954c. The build start then reaches only the registers that it must set, whose slack was positive after the clock tree stage of run H1.

Runs H2 and I2 of 52856f7
-------------------------

Both runs wrote the same databases through the clock tree stage. Placement ended at +1.184 ns and the clock tree stage at +0.114 ns (its repair started from -2.336 ns on ``u_sequencer/build_grant_reg``, the only failing endpoint, and took it to +0.177 ns), against -0.399 and -0.131 ns in run H1. The first global route left no gcell over capacity (154 in run H1), and its estimate before the repair moved the worst path to the build grant:

::

    grt: worst slack -0.722 ns routed, 0.114 ns estimated, setup repair margin 0.500 ns
    frame-buffer port 1 read            1.940  u_fbuf/u_fbuf_a0/u_macro/dout1[14] -> u_fbuf/port1_couple[0]_reg/D
    output stage                        0.452  u_interpolator/sum_half_gain[2]_reg/Q -> u_output/sample_i[16]_reg/D
    queue to sequencer build start     -0.722  u_queue/g_class[3].head_valid_reg/Q -> u_sequencer/build_grant_reg/D

``desc_wait`` no longer appears among the failing endpoints. On the build grant's path the builder's part is short (four ``clkbuf_1`` repeaters), but ``build_grant_reg`` lies far from the gate that computes its next state (``u_sequencer/_4660_``): 5 ns of repeaters follow that gate, and the last net carries 0.47 pF. Four endpoints failed, and the stage's repair, which aims at the 0.5 ns margin, stalled at -0.514 ns against that margin after 29 passes. The reroute after that repair left the build grant at -1.875 ns (``grt: worst slack -1.875 ns routed after the repair``), as the reroute of run H1 had done to ``desc_wait``, and the stage's second repair, which started from there, ended with GRT-0232 (routing congestion too high) in the reroute after it, in both runs, before the gate and before detailed routing. The first route had ended with an overflow of 5 in its last congestion table. Both routes after a repair lengthened the build start's nets well beyond the estimate that the repair had worked on. The class now fails on its last register rather than on the sequencer's logic: the build grant lies between the sequencer and the builder that reads it, far from the gate that computes it. The next step is a register placed beside its next-state logic, or a build start registered in the builder with a proof at the ports that the one-cycle shift changes nothing the specification gives, judged at placement and global route.

Runs H3 and I3 of 1804a21
-------------------------

Commit 1804a21 takes ``build_start`` out of the build grant's next state. The grant has one reader, the frame builder, which opens a frame only while idle and is filling in the cycle after a build start, so the grant need not fall in that cycle; ``make prove-grant`` proves that no frame opens then, whatever the grant, and ``make prove-grant-fault`` sees a builder that stays idle after opening a frame rejected. The grant's next state now depends on the sequencer's own registers only, so the register may lie beside its reader in the builder with one crossing of the die before it and none after. At 1804a21 the sign-off's function groups passed (design, bench, coverage, mutants: 29 of 30 and 18 of 20), the command-timing and reset-transfer runs passed, and ``make measure-rtl`` gave latency 12 and preamble offset 3.

Synthesis gave 39,663 cells. Both runs wrote the same placement and clock tree databases, and their global route logs differ only in run times:

.. list-table::
   :header-rows: 1

   * - Stage, setup WNS at ss_100C_1v60
     - Run H2 (52856f7)
     - Run H3 (1804a21)
   * - placement
     - +1.184 ns
     - +2.396 ns
   * - clock tree
     - +0.114 ns
     - +0.221 ns, with no setup repair
   * - global route, routed estimate before the repair
     - -0.722 ns
     - +0.224 ns
   * - global route, after the repair and the reroute
     - -1.875 ns
     - +0.224 ns

::

    global route estimate before the repair, ss_100C_1v60
    frame-buffer port 1 read            1.611  u_fbuf/u_fbuf_b0/u_macro/dout1[24] -> u_fbuf/port1_couple[4]_reg/D
    frame-buffer port 0 read            2.178  u_fbuf/u_fbuf_a0/u_macro/dout0[5] -> u_fbuf/port0_couple[1]_reg/D
    encoder to frame-buffer port 1      3.335  u_encoder/prepass_read_reg/Q -> u_fbuf/port1_address[17]_reg/D
    output stage                        0.439  u_interpolator/sum_half_gain[3]_reg/Q -> u_output/sample_i[5]_reg/D
    queue read                          0.224  u_queue/bank_word[0][14]_reg/Q -> u_queue/read_data[14]_reg/D
    queue to sequencer build start      0.744  u_queue/g_class[3].head_valid_reg/Q -> u_sequencer/desc_modcod[3]_reg/D

    setup WNS at ss_100C_1v60 before the repair 0.224 ns, after it 0.224 ns, bound -0.100 ns
    grt gate: passed

Hold at ff_n40C_1v95 was +0.012 ns after the stage's repair. The timing gate passed, but the first global route had ended with an overflow of 40 in its last congestion table (39 on met3, 1 on met4), and the antenna repair, after 378 jumpers on 357 nets and 1,473 diodes, stopped the stage in its reroute with GRT-0232 (routing congestion too high), in both runs. The gcells over capacity in that reroute lay mostly on met3 in the channel between the frame-bank rows (y 518 to 583 um), beside the read pins of ``u_fbuf_a0`` and ``u_fbuf_b0`` and the write-data wires of ``u_fbuf_a0``. The channel holds few cells (about 800 between the rows in run H3's clock tree database), so the overflow is wire, not cells. Runs H2 and I2 had met the same error in the reroute after their second repair, with an overflow of 5 left by their first route.

Fix. The global route stage held back 10% of met3 and met4, the layers without cell pins, as well as 45% of met1 and 35% of met2. Commit 12c1884 gives met3 and met4 their whole capacity, and leaves met1 and met2 as they were. Since the adjustment is in the flow's settings, every stage runs again.

Runs H4 and I4 of 12c1884, e668dc2 and 8cab78c
----------------------------------------------

Runs H4 and I4 began as ``make handoff`` of 12c1884 in empty build folders, and went on in the same folders at e668dc2 and then at 8cab78c, where each stage ran again only if the content of its inputs had changed: at e668dc2 the global route stage and every stage after it, at 8cab78c the ECO stage and the hand-off.

At 12c1884 synthesis, placement and the clock tree gave the same databases as runs H3 and I3 (+2.396 and +0.221 ns). With met3 and met4 at their whole capacity the first global route ended with no overflow and took 4 min 17 s, against 36 min in run H3; 238 gcells were over capacity when its main iterations ended, and its extra iterations cleared them. The routed estimate before the repair was +0.420 ns, the repair left it there, and the gate passed. The antenna repair's first iteration took 715 violations to 36 (318 jumpers, 1,351 diodes), and its second iteration's reroute stopped the stage with GRT-0183 (heap underflow in 3D maze routing) on the trunk net ``clknet_4_2_0_core_clk_regs``, which carries ``clock_trunk``.

Fix. Commit e668dc2 runs one iteration of the antenna repair in the global route stage and leaves the rest to the route stage's repair on the detailed routes. At e668dc2 the global route stage took 569 s and ended with no overflow in its last table, 20 antenna nets left and the rule disabled under congestion on two nets (``clknet_4_10_0_core_clk_regs``, ``clknet_far_2``; GRT-0273). Detailed routing took 1,272 s; its antenna check found 53 nets, the repair put 123 diodes and 9 jumpers, and the second routing left 0 router violations and 2 antenna violations. The ECO stage (2,230 s) found setup +0.804 ns and hold +0.020 ns on its extraction of the filled database, repaired 79 signal nets with electrical misses in its first round, cleared the 2 antennas, and ended at setup +0.797 ns (ss_100C_1v60) and hold +0.101 ns (ff_n40C_1v95) in both modes, with 15 slew misses at ss_100C_1v60 left in each mode. The hand-off check passed. Both runs wrote the same DEF and netlist at every one of the 26 checksums of ``make stage-sums``.

``signoff run --record`` on run H4's database failed one group before it was stopped: electrical, with the 15 pins over the 0.5 ns slew limit at ss_100C_1v60 in both modes. They lie on three clock nets that the ECO stage leaves to the tree, each driven by a ``clkbuf_16``: ``clknet_5_22_0_core_clk_regs`` (0.555 ns at its driver in the channel between the frame-bank rows, 0.584 ns at four leaf buffers about 450 um east of it), ``clknet_3_4_0_ring_clk_regs`` (0.556 ns) and ``clknet_3_5_0_ring_clk_regs`` (0.511 ns). Every other group that had finished passed: lock, design, size, structure, equiv, antenna, crossings, parasitics, corners, slack, placement, grid, routing, bench and power. The run was stopped before drc, lvs, gatesim, rtl, mutants and the rest, because the database was to change.

Fix. Commit 8cab78c gives the ECO stage a step for clock nets that miss slew: a ``clkbuf_16`` halfway along the L from the driver to the centre of the loads farther than 100 um from it, those loads moved to it, and the new net under the cut net's routing rule. In the first round of runs H4 and I4 at 8cab78c it cut all three nets, each at a point in the same channel::

    eco: clock net clknet_5_22_0_core_clk_regs cut by a sky130_fd_sc_hd__clkbuf_16 at (1507.6, 536.4) um, 4 of its loads moved to it
    eco: clock net clknet_3_4_0_ring_clk_regs cut by a sky130_fd_sc_hd__clkbuf_16 at (1491.3, 536.4) um, 2 of its loads moved to it
    eco: clock net clknet_3_5_0_ring_clk_regs cut by a sky130_fd_sc_hd__clkbuf_16 at (1451.8, 536.4) um, 3 of its loads moved to it

The stage's three rounds took 2,620 s. The second and third rounds repaired 5 and 2 signal nets and found no clock net over the limit. On the final database (the stage's own extraction)::

    mode   corner         setup WNS setup TNS misses  hold WNS  hold TNS misses   slew    cap fanout
    func   ss_100C_1v60       0.799     0.000      0     0.406     0.000      0      0      0      0
    func   tt_025C_1v80       3.573     0.000      0     0.173     0.000      0      0      0      0
    func   ff_n40C_1v95       4.292     0.000      0     0.101     0.000      0      0      0      0
    shift  ss_100C_1v60       4.441     0.000      0     0.406     0.000      0      0      0      0
    shift  tt_025C_1v80       8.035     0.000      0     0.173     0.000      0      0      0      0
    shift  ff_n40C_1v95       9.544     0.000      0     0.101     0.000      0      0      0      0

    eco: setup and hold met at every corner in both modes on final.odb
    eco: no slew, capacitance or fanout miss at any corner in either mode on final.odb

The hand-off check passed in both runs (runs/15_handoff_check.txt is run H4's). Both runs wrote the same DEF and netlist at all 26 checksums, the final GDS included once its dates are zeroed (runs/stage_sums.txt is run H4's table, and ``make repeat-check`` in run I4 against it passed); ``make repeat-fault`` saw its moved cell reported at ``3_place``.

Sign-off of release run 1.8
---------------------------

``signoff run --record`` on run H4's final database (8cab78c) ended in ``SIGNOFF PASS barnstaple_rtx: 30 passed; not applicable: frozen, rebuilt, levels, record`` and wrote runs/signoff.csv (commit c70e8eb)::

    figures: bench_symbol_rate_msps=20 bench_latency_cycles=12 bench_preamble_offset_cycles=0 bench_cycles=1.2454e+05 synth_cells=39655 die_area_um2=4.8857e+06 core_area_um2=4.7933e+06 cell_area_um2=4.7395e+05 wire_length_um=2.3451e+06 power_mw=133.61 period_ns=12.5 setup_slack_ns=0.79687 hold_slack_ns=0.099571 timed_endpoints=26061 exceptions=24 excepted_endpoints=6274 max_delays_ns=12.5

Setup is +0.797 ns (func, ss_100C_1v60, ``u_queue/bank_word[0][14]_reg`` to ``u_queue/read_data[14]_reg``), hold +0.100 ns (ff_n40C_1v95, ``u_queue/g_class[3].write_pointer[5]_reg`` to ``u_queue/g_class[3].g_record[7].record[5]_reg``). The worst slew is 0.494 ns at ``u_queue/u_queue2/u_macro/addr0[7]`` (ss). Port registers lie within 0.288 ns of the mean core clock arrival at ss_100C_1v60; the ring clock's port skew is 0.673 ns there (0.422 ns in release run 1.6, bound 1.5 ns), with ``u_ring/ring_out_data[3]_reg`` clocked 0.67 ns after the mean. The mutation check caught 29 of 30 and 18 of 20, with the survivors of the check at 1804a21 (24, 97 and 106; README, Targets and results). Coverage: 1,415 of 1,415 lines, 533 of 538 branches. IR drop: 0.054% on VPWR, 0.055% on VGND. The final database holds 283 nets under ``clock_trunk``: the 280 trunk nets of the global route stage and the three new halves of the ECO stage's clock cuts, counted by a query of each net's non-default rule; the router disabled the rule under congestion on two of them (above).

With that file committed, ``signoff run --release`` on the same database ended in ``SIGNOFF PASS barnstaple_rtx: 31 passed; not applicable: frozen, rebuilt, levels`` (runs/15_release_signoff_excerpt.txt), the record check within 2% of runs/signoff.csv.

On the same database ``make checks`` passed (floorplan, scan shift, four-state, clocks, routed nets, spares, reset domains), and ``make check-faults`` saw each of its nine planted faults rejected. ``make measure-rtl`` and ``make measure-netlist`` gave latency 12 and preamble offset 3 on the RTL and on run H4's routed netlist (runs/measured_results.rst), and ``make bench-netlist-format`` passed on that netlist. The hand-off tables in doc/generated were written again from run H4 with the recording run's power (``make integration-tables``).

Not checked
-----------

The databases of runs H1 and I1 were compared only through the clock tree stage, where they were equal. Runs H4 and I4 ran their stages after the clock tree three times, at three commits, in the same folders, so the release database comes from build folders that began empty at 12c1884 and not at 8cab78c; their stage checksums equal each other at every stage, and a stage reruns only when its inputs' content changes. The ECO stage's clock cut was seen only on the three nets of this run: no check of the project's own plants a clock net over the slew limit to see it cut. The equality of the countdown change at the ports rests on the argument above and on the bench, not on a proof.
