L-shaped die, clock tree and global-route repairs
===================================================

This run took the RTL of commit 10ce581 (ring write commit, minimum superframe length) with the synthesis of commit fd622c0 (flip-flops kept, no FSM recoding) through the flow of commits 5a010e9 to the one that adds this record, on the L-shaped die. It routed clean, but its timing is far worse than that of the run in runs/03_route.rst, and it did not reach the ECO stage or a whole sign-off run. The database of runs/03_route.rst is therefore still the best signed figure set.

Outline
-------

``initialize_floorplan`` takes the die and core as polygons, and the database, DEF and GDS carry the L (die 4,067,293 um2 as the L, bounding box 2209.38 x 2211.36 um). ``signoff run --early`` accepted the polygon die on the power-grid database (lock, constrained, sdc, exceptions and placement passed). The tools' own lines on the way:

.. code-block:: text

   Error: floorplan.tcl, 206 vector::_M_range_check: __n (which is 1888) >= this->size() (which is 1888)   (place_pins)
   [ERROR ODB-1112] You cannot delete a system created blockage (isSystemReserved).

The pin placer stops on a polygon die, so the flow spreads the pins over their edge ranges itself. The polygon brings system-reserved blockages on every layer over the notch. The flow's own notch blockages are removed before the final views are written. ``write_abstract_lef`` writes a rectangle that covers the notch, so the hand-off abstract is cut to the L by tools/handoff_lef.py.

Placement and clock tree
------------------------

The first global route of the L placement ran 15 minutes against 3 before, with 94 gcells over capacity after the main iterations, most of them in the coefficient registers, which have a gated clock for each staging word. Padding those cells like the interpolator's brought the global route back to 2 min 27 s. ``repair_design`` crashed with a segmentation fault in its first pass at a slew margin of 40, so the margins are 30.

The frame banks' couple-select logic (688 cells) is held in a 25 um strip beside each bank port's read pins, and each of the 128 write-data pins has its own buffer. Scan chains now start and end on ungated registers.

The clock tree was tried in five forms on the same placement, judged on placement parasitics at ``ss_100C_1v60``:

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup WNS (ns)
     - Slew and capacitance misses
     - Note
   * - root buffer at each weak clock gate inside the split passes
     - -0.064
     - 19
     - a queue word gate left at 2.47 ns of slew by a later copy
   * - gate buffers after each split pass and after retiming
     - -0.565
     - 22
     - copies pushed the slew up to the port buffer
   * - gate buffers once at the end
     - -0.179
     - 81
     -
   * - buffers at most 200 um apart
     - -0.009
     - 77
     - mean ``core_clk`` arrival 5.99 ns against 4.52
   * - the same, with drivers upsized and far loads given a buffer after retiming
     - +0.012
     - 13
     - used for this run

A split of a two-load branch net had sent a delay chain back and forth over 500 um, so only nets of four loads or more are split.

Global route and repair
-----------------------

.. code-block:: text

   grt: worst slack -1.523 ns routed, 0.012 ns estimated, setup repair margin 0.500 ns
   corner          setup WNS  setup TNS   hold WNS   hold TNS
   ss_100C_1v60       -1.620    -58.329     -1.134    -63.620
   ff_n40C_1v95        3.112      0.000     -0.719   -106.794

The gap between placement and global-route parasitics was 1.5 ns (0.47 ns in runs/03_route.rst). The worst paths show a buffer driving 0.76 pF of routed wire and 0.7 ns of clock skew between interpolator registers that the placement estimate does not see. A second repair round on global-route parasitics was tried twice. The first stopped with ``EST-0005 Run global_route before estimating parasitics for global routing`` when the estimate followed ``global_route -start_incremental``. With the estimate ahead of it, the setup repair removed 27 buffers whose new nets had no routes yet and took the worst slack to -3.622 ns (TNS -94.5), and the hold repair then found 462 endpoints. That round was removed and the margin of the placement-parasitic round capped at 0.5 ns. The global-route gate now reads the router's last congestion table (tools/grt_overflow.sh), because the congestion file lists gcells that the extra iterations cleared. It read 0 overflow for this run, and fails on the log of runs/03_route.rst, whose table shows 28.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   router violations: 0
   antenna violations: 1

The route took 1,080 s. One antenna violation is left after the second antenna round.

Sign-off figures
----------------

A partial sign-off run (placement, routing, antenna, slack, clocks, electrical, goals, size) on this database without the ECO stage gave the figures in runs/06_signoff_excerpt.txt. The ECO stage, the hand-off views, DRC, LVS and the function checks were not run on this database.

Open
----

The cause of the 1.5 ns gap between placement and global-route parasitics is not found. The candidates are the couple-select strips and write-data buffers, which lengthen nets to and from the frame banks, and the deeper clock tree. The next run should measure each at global route on its own before detailed routing.
