Runs
====

Each row is one run of the flow. runs/signoff.csv holds the figures of the last recorded sign-off run and is written by ``signoff run --record``. Timing is the flow's own report at ``ss_100C_1v60`` (setup) and ``ff_n40C_1v95`` (hold) with the func constraints, 5% derates and 10% on the SRAM views, on estimated parasitics before routing. Area is the standard-cell area after the stage, macros excluded.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Cell area (um2)
     - Record
   * - ``398c06a``, 8 taps
     - placement
     - -0.663
     - -1.870
     - 0.041
     - not run
     - not run
     - 467,100
     - 01_trial_synthesis.rst
   * - ``d256df8``, 6 taps
     - clock tree, global route stopped in repair
     - -0.293 (place), +0.011 (tree), -2.07 (global route repair)
     - -1.844 (place), 0 (tree)
     - 0.048
     - 0
     - not run
     - not recorded
     - 02_placement.rst
   * - ``956d9a3``
     - placement
     - +0.759
     - 0
     - 0.044
     - not run
     - not run
     - 418,100
     - 02_placement.rst
   * - ``956d9a3`` RTL, flow ``6b38307``
     - GDS and hand-off, whole sign-off
     - +0.246 (extracted; -0.361 at global route)
     - 0
     - -0.051 (extracted)
     - 0
     - 0 router, 0 antenna, 0 drc markers
     - 451,470
     - 03_route.rst
   * - ``3949cc1``
     - placement, rebuilt from a clean build folder
     - +0.759
     - 0
     - 0.044
     - not run
     - not run
     - 418,100
     - the same figures as ``956d9a3``
   * - ``86e4841``
     - ECO on the routed database, stopped
     - -0.088 (extracted, unclean layout)
     - -0.088
     - +0.056
     - 0
     - 2482 router, 1 antenna
     - not recorded
     - 04_eco.rst
   * - ``a8a9663``, ECO on the routed database of ``6b38307``
     - ECO stage on the filled database, routing-clean
     - +0.240 (extracted)
     - 0
     - +0.056 (extracted)
     - not measured
     - 0 router, 0 antenna
     - 452,561
     - 05_eco_stage.rst
   * - ``10ce581`` RTL, synthesis ``fd622c0``, flow of this record's commit
     - L-shaped die, detailed route, partial sign-off without the ECO stage
     - -1.620 (global route)
     - -58.329 (global route)
     - -0.719 (global route, ff)
     - 0
     - 0 router, 1 antenna
     - not recorded
     - 06_l_floorplan.rst
   * - ``6d2dfff`` with an interpolator region in global placement (not kept)
     - global or detailed placement, stopped (eight attempts)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not recorded
     - 07_interpolator_region.rst
   * - ``6d2dfff``, rerun from synthesis; whole sign-off on the database of 06_l_floorplan.rst
     - filled database; ECO stage stopped (segmentation fault in the legalizer's group pass)
     - -1.965 (extracted)
     - -59.384 (extracted)
     - -1.825 (extracted, ss)
     - 0
     - 0 router, 1 antenna; 1 npc.2 in sign-off
     - 460,410
     - 07_interpolator_region.rst, 07_signoff_whole_excerpt.txt
   * - ``6d2dfff`` with the ECO stage of ``7e3bd3a``
     - ECO stage on the filled database, routing-clean; partial sign-off
     - -1.663 (sign-off)
     - -43.1 (sign-off)
     - -0.026 (sign-off, tt); +0.184 ss, +0.045 ff
     - 0
     - 0 router, 0 antenna; DRC not run
     - 469,650
     - 07_interpolator_region.rst, 07_eco_signoff_excerpt.txt
   * - ``b681931`` rebuilt from synthesis, with the ECO stage of ``261e2b4``
     - ECO stage on the filled database, routing-clean; DRC alone in sign-off
     - -1.620 (global route), -1.997 (extracted, before ECO), -1.608 (after ECO)
     - -58.3 (global route), -45.1 (after ECO)
     - -1.134 ss (global route); after ECO +0.260 ss, +0.034 tt, +0.046 ff
     - 0 (58 gcells over capacity after the main iterations)
     - 0 router, 0 antenna; 1 npc.2 in sign-off, the same marker as run B
     - not read
     - 08_east_arm.rst
   * - ``993f61e`` (east-arm placement), with the ECO stage of ``af81f80``
     - ECO stage, routing-clean; whole sign-off (26 passed)
     - -0.691 (global route), -0.544 (extracted, before ECO), -0.426 (sign-off)
     - -12.3 (global route), -2.12 (sign-off)
     - +0.021 ff (global route); -0.001 ff (sign-off)
     - 0 (15 gcells over capacity after the main iterations)
     - 0 router, 0 antenna; DRC clean in sign-off
     - 457,010
     - 08_east_arm.rst, 08_signoff_excerpt.txt
   * - ``827d4e9``, release run (clean checkout of ``af81f80``, ECO stage rerun at ``827d4e9``)
     - ``make signoff``: every stage, hand-off, sign-off; then the own checks
     - -0.525 (ECO stage, final database), -0.527 (sign-off)
     - -2.0 (sign-off)
     - +0.020 ff (sign-off); met at every corner
     - 0
     - 0 router, 0 antenna; DRC and LVS clean in sign-off
     - 457,700
     - 08_east_arm.rst, 08_release_signoff_excerpt.txt
   * - ``75fe16a``, run C (queue word strips, resistance-aware routing)
     - global route; routing stopped once run E superseded it
     - -0.252 (place), -0.067 (tree), -0.046 (global route)
     - -0.19 (global route)
     - -0.130 ff (global route)
     - 0 (19 gcells over capacity after the main iterations)
     - not run
     - not read
     - 09_word_strips.rst
   * - ``6fc0cc4``, run D (and queue write-data buffers)
     - global route
     - -0.062 (global route)
     - -0.34 (global route)
     - -0.124 ff (global route)
     - 0 (20)
     - not run
     - not read
     - 09_word_strips.rst
   * - ``79eb27e``, run E (and clock repeaters), ECO stages of ``2e240c2``, ``066f9bf`` and ``b23f4ef``
     - ECO stage, three tries; partial sign-off
     - -0.646 (global route), +0.366 (extracted, before ECO), +0.348 (sign-off)
     - -0.83 (global route), 0 (sign-off)
     - -0.042 ff (sign-off); port skew 1.13 ns
     - 0 (41)
     - 0 router, 0 antenna; DRC not run
     - not read
     - 09_word_strips.rst
   * - ``d905921``, release run 1.1 (clean checkout of ``79eb27e``, brought to ``066f9bf``, ``6be1c62`` and ``d905921``)
     - ``make signoff``: every stage, hand-off, sign-off; then the own checks
     - -0.055 (global route), +0.311 (ECO stage, final database), +0.309 (sign-off)
     - 0 (sign-off)
     - +0.014 ff (sign-off); met at every corner
     - 0 (37)
     - 0 router, 0 antenna; DRC and LVS clean in sign-off
     - 450,080
     - 09_word_strips.rst, 09_release_signoff_excerpt.txt
   * - ECO stage of ``fc05c0a`` less one line, on release run 1.1's filled database (6 threads)
     - ECO stage, first round; second round stopped
     - +0.372 (extracted, before ECO), +0.261 (after the first round)
     - 0
     - -0.025 ff before, +0.021 ff after the first round
     - not read
     - 0 router, 0 antenna
     - not read
     - 10_clock_timing.rst
   * - ``fc05c0a``, run F (release run 1.1's placement; tree stage on fresh figures, two-round ECO stage)
     - ``make signoff`` in the same folder: ECO stage, hand-off, sign-off
     - -0.075 (tree), -0.047 (global route), +0.569 (extracted, before ECO), +0.091 (final database), +0.089 (sign-off)
     - 0 (sign-off)
     - +0.012 ff (global route), +0.100 ff (sign-off); port skew met in sign-off
     - 0 (17)
     - 0 router, 0 antenna; DRC and LVS clean in sign-off
     - 449,821
     - 10_clock_timing.rst
   * - ``19fb997``, release run 1.2 (run G: run F's filled database, ECO stage without detours in the channels)
     - ``make signoff``: ECO stage, hand-off, sign-off; then the own checks
     - +0.569 (extracted, before ECO), +0.116 (ECO stage, final database), +0.113 (sign-off)
     - 0 (sign-off)
     - +0.100 ff (sign-off); met at every corner
     - 0 (17, in run F)
     - 0 router, 0 antenna; DRC and LVS clean in sign-off
     - 449,571
     - 10_clock_timing.rst, 10_release_signoff_excerpt.txt
   * - ``8f6495f``, run H (frame-bank rows 130 um apart; empty build folder), reverted
     - global route; stopped before detailed routing
     - -0.171 (place), -0.172 (tree), -4.765 (global route, before repair), -1.715 (after repair)
     - -27.4 (global route, after repair)
     - -0.043 ff (global route)
     - 0 (8)
     - not run
     - not read
     - 10_clock_timing.rst
   * - ``5e63c4d``, release run 1.3 (run I: run F's filled database, a longest wire for every net not across a bank)
     - ``make eco`` and ``make signoff``: ECO stage, hand-off, sign-off; then the own checks
     - +0.569 (extracted, before ECO), +0.072 (ECO stage, final database), +0.069 (sign-off)
     - 0 (sign-off)
     - +0.100 ff (sign-off); met at every corner
     - 0 (17, in run F)
     - 0 router, 0 antenna; DRC and LVS clean in sign-off
     - 449,754
     - 10_clock_timing.rst, 10_release_signoff_excerpt.txt
   * - ``081fba6`` then ``1f3fefd``, run J (empty build folder; ECO stage with the strongest driver and a 0.3 ns setup margin)
     - ``make finish``, then ``make signoff``: ECO stage, hand-off, sign-off (SIGNOFF FAIL: one net without a wire)
     - -0.047 (place), +0.055 (tree), -0.181 (global route), +0.373 (extracted, before ECO), +0.287 (final database)
     - -0.851 (global route)
     - +0.100 ff (final database)
     - not kept
     - 0 router, 1 antenna before ECO; routing, LVS and parasitics failed on ``clknet_eco_port_0`` in sign-off
     - 450,740 (sign-off)
     - 11_empty_folder.rst (database lost)
   * - ``158cadc``, release run 1.4 (run K: empty build folder, clean checkout)
     - ``make signoff``: every stage, ECO stage, hand-off, sign-off (SIGNOFF PASS, 31 passed), own checks and planted faults
     - -0.252 (place), -0.075 (tree), -0.047 (global route), +0.569 (extracted, before ECO), +0.076 (ECO stage, final database), +0.073 (sign-off)
     - -0.187 (global route), 0 (sign-off)
     - +0.012 ff (global route), +0.071 ff (sign-off); met at every corner
     - 0
     - 0 router, 0 antenna; DRC and LVS clean in sign-off
     - 449,844 (sign-off)
     - 11_empty_folder.rst, 11_release_signoff_excerpt.txt
   * - ``e27d8a7``, run L (empty build folder; strips and port registers in name order, hold margin 0.1 ns at global route), reverted
     - global route, stopped in its repair
     - -2.585 (place), -3.118 (tree), -2.454 (global route, before repair), -3.462 (repair's own estimate when stopped)
     - -2.705 (place), -9.530 (global route, before repair)
     - +0.085 ff (tree)
     - not read
     - not run
     - not read
     - 11_empty_folder.rst
   * - ``e77939f``, run M (empty build folder; strips filled in read-pin order), reverted
     - global route; stopped before detailed routing
     - -0.182 (place), -0.816 (tree), -0.730 (global route, before repair), -0.729 (after repair)
     - -0.480 (place), -9.138 (global route, after repair)
     - +0.013 ff (global route)
     - 0 (35)
     - not run
     - not read
     - 11_empty_folder.rst
   * - ``42e89c4`` to ``a803f6e``, run N (release run 1.4's folder up to the tree; hold margin 0.1 ns at global route), reverted
     - global route: stopped by GRT-0183 in the antenna repair, then GRT-0045 and an abort in two retries
     - -0.441 (global route, before repair), -0.047 (after repair)
     - -0.187 (after repair)
     - +0.014 ff (global route, 18 hold buffers)
     - 0 (17)
     - not run
     - not read
     - 11_empty_folder.rst
   * - ``8f02325``, runs A and B side by side (order by name and place, not by address)
     - global route: both stopped by GRT-0183 in the antenna repair; identical DEF and netlist up to the tree
     - -0.182 (place), -0.816 (tree), -0.730 (global route, before repair), -0.729 (after repair)
     - -0.480 (place)
     - +0.013 ff (global route)
     - 0 (35)
     - not run
     - not read
     - 12_repeatable.rst
   * - ``0c97e45``, run C (encoder and queue retimed, the tree's non-default rules off at global route)
     - whole sign-off: SIGNOFF FAIL on two slew pins and on the record of release 1.4's figures
     - +1.371 (place), +0.003 (tree), -0.593 / -0.096 (global route before / after repair), -0.864 (before the ECO stage), +0.555 (final)
     - 0 (final)
     - +0.100 ff (final)
     - 0
     - 0 router, 0 antenna
     - not read
     - 12_repeatable.rst
   * - ``bcc86fd``, run D (output stage retimed)
     - global route: stopped by the gate (the repair deepened a miss)
     - +2.327 (place), -0.039 (tree), +0.111 / -0.035 (global route before / after repair)
     - 0 (global route, before repair)
     - +0.040 ff (global route)
     - 0
     - not run
     - not read
     - 12_repeatable.rst
   * - ``28422ec``, run E (second repair on the global route's parasitics)
     - ECO stage, stopped by hand after its first round
     - +2.327 (place), -0.039 (tree), +0.111 / +0.070 (global route), +0.591 (before the ECO stage)
     - 0 (global route, after repair)
     - +0.064 ff (before the ECO stage)
     - 0
     - 0 router, 4 antenna after detailed routing
     - not read
     - 12_repeatable.rst
   * - ``0611be0``, run G (frame-buffer rows 120 um apart), reverted
     - detailed route, stopped by hand
     - +0.613 (place), -0.065 (tree), -0.878 / -0.059 (global route before / after repair)
     - -0.121 (global route, after repair)
     - +0.036 ff (global route)
     - 0
     - not run
     - not read
     - 12_repeatable.rst
   * - ``13dde7d``, runs H and I side by side (release run 1.5 is H)
     - whole sign-off of each, the same DEF and netlist at every stage
     - +2.327 (place), -0.039 (tree), +0.111 / +0.070 (global route), +0.591 (before the ECO stage), +0.415 (sign-off)
     - 0 (sign-off)
     - +0.100 ff (sign-off), +0.064 ff before the ECO stage
     - 0
     - 0 router, 0 antenna, 0 drc markers
     - 445,720
     - 12_repeatable.rst
   * - working tree ahead of ``1f30ddb``, trial T1 (spares beside the bank pins, rule on 857 clock nets)
     - global route, stopped by its overflow check
     - -2.579 / +0.050 (global route before / after repair)
     - not read
     - not read
     - 11
     - not run
     - not read
     - 13_spares.rst
   * - ``0372acd``, trials T2 and T4 (rule on every trunk, then on met3 to met5 only)
     - global route, stopped by its overflow check
     - -0.443 / +0.096 (global route before / after repair), both
     - not read
     - not read
     - 8, both
     - not run
     - not read
     - 13_spares.rst
   * - ``1f30ddb`` without the rule, trial T3
     - global route
     - -0.259 / +0.136 (global route before / after repair)
     - not read
     - not read
     - 0
     - not run
     - not read
     - 13_spares.rst
   * - ``0372acd`` with the rule ahead of the clock gates, trial T5
     - global route, stopped by hand in the antenna repair
     - -0.271 / +0.152 (global route before / after repair)
     - not read
     - +0.009 ff (global route)
     - 0
     - not run
     - not read
     - 13_spares.rst
   * - ``a73d969``, runs H and I side by side (release run 1.6 is H)
     - whole sign-off of each, the same DEF and netlist at every stage
     - +2.293 (place), +0.045 (tree), -0.271 / +0.152 (global route), -0.001 (before the ECO stage), +0.651 (sign-off)
     - 0 (sign-off)
     - +0.099 ff (sign-off), +0.051 ff before the ECO stage
     - 0
     - 0 router, 0 antenna, 0 drc markers
     - 470,528
     - 13_spares.rst
   * - ``6e9cd22``, release 1.7 run H, the change in metal on release 1.6's database
     - whole sign-off of the changed database
     - +0.649 (sign-off)
     - 0 (sign-off)
     - +0.097 ff (sign-off)
     - 0
     - 0 router markers on changed nets, 0 antenna, 0 drc markers
     - 470,528
     - 14_metal_change.rst
   * - ``c9d954c``, runs H1 and I1 side by side
     - global route, stopped in the second repair below the gate
     - -0.399 (place), -0.131 (tree), -0.560 / -2.196 (global route before / after repair)
     - -3.989 (global route before repair)
     - -0.025 ff (global route before repair)
     - 154 gcells after the first route, 0 after the repair
     - not run
     - not read
     - 15_release_1_8.rst
   * - ``52856f7``, runs H2 and I2 side by side
     - global route, stopped by GRT-0232 in the reroute after the second repair, below the gate
     - +1.184 (place), +0.114 (tree), -0.722 / -1.875 (global route before / after repair)
     - -1.154 (global route before repair)
     - -0.040 ff (global route before repair)
     - 5 in the first route's last table
     - not run
     - not read
     - 15_release_1_8.rst
   * - ``1804a21``, runs H3 and I3 side by side
     - global route, stopped by GRT-0232 in the antenna repair's reroute after the gate passed
     - +2.396 (place), +0.221 (tree), +0.224 / +0.224 (global route before / after repair)
     - 0 (global route after repair)
     - +0.012 ff (global route after repair)
     - 40 in the first route's last table, 39 on met3
     - not run
     - not read
     - 15_release_1_8.rst
   * - ``12c1884``, runs H4 and I4 side by side from empty build folders
     - global route, stopped by GRT-0183 in the antenna repair's second iteration after the gate passed
     - +2.396 (place), +0.221 (tree), +0.420 / +0.420 (global route before / after repair)
     - 0 (global route after repair)
     - -0.009 ff (global route after repair, before the ECO stage's hold repair)
     - 0 in the first route's last table
     - not run
     - not read
     - 15_release_1_8.rst
   * - ``e668dc2``, runs H4 and I4 continued in their folders
     - hand-off; recording sign-off failed electrical on three clock nets and was stopped
     - +0.797 (ECO stage's extraction of the final database)
     - 0
     - +0.101 ff (ECO stage)
     - 0
     - 0 router, 0 antenna markers
     - not read
     - 15_release_1_8.rst
   * - ``8cab78c``, release run 1.8, runs H4 and I4 continued in their folders
     - whole sign-off of run H4's final database
     - +0.797 (sign-off)
     - 0 (sign-off)
     - +0.100 ff (sign-off)
     - 0
     - 0 router, 0 antenna, 0 drc markers
     - 473,950
     - 15_release_1_8.rst
   * - ``f8b692f``, release run 1.9, run K from an empty build folder
     - whole sign-off of run K's final database
     - +0.798 (sign-off)
     - 0 (sign-off)
     - +0.100 ff (sign-off)
     - 0
     - 0 router, 0 antenna, 0 drc markers; no net above the antenna limit on the GDS (``make check-antenna-gds``)
     - 474,560
     - 16_release_1_9.rst
   * - ``f8b692f``, run L, a second build from an empty folder
     - ECO stage
     - +0.797 (ECO stage's extraction)
     - 0
     - +0.101 ff (ECO stage)
     - 0
     - 0 router, 0 antenna markers; the same DEF, netlist and GDS as run K at all 26 checksums
     - not read
     - 16_release_1_9.rst
