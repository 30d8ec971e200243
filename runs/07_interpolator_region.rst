Interpolator region in the east arm (failed) and the ECO stage on the L database
================================================================================

Cause found for the gap between placement and global-route parasitics
---------------------------------------------------------------------

The L run of runs/06_l_floorplan.rst lost 1.5 ns of setup slack between the placement estimate and the global route. Its worst path, read from the stage's global-route report at ``ss_100C_1v60``, runs from ``u_interpolator/phase[0]_reg`` through a chain of repeaters to a ``buf_12`` that drives 0.76 pF of routed wire (1.08 ns of slew, then 1.49 ns in a ``nor2_1``), with 0.72 ns of clock skew against the capturing tap register. The repeater sits at (1435.7, 1177.8) um, just west of the notch's inner corner, and its seven loads lie 290 um east and 250 um south of it, a span that the placement estimate prices at about 0.1 pF.

The cell positions of the placed database (``3_place.odb``), read by a probe script (10th to 90th percentile of each unit's cells):

.. code-block:: text

   u_interpolator        17039 cells    115610 um2  x10-90    569..  1872  y10-90    911..  1259
   u_output               2881 cells     16087 um2  x10-90   1663..  1878  y10-90    985..  1093
   u_registers            1684 cells     26749 um2  x10-90    387..   496  y10-90    316..   900
   u_queue                3779 cells     40382 um2  x10-90    155..   325  y10-90    884..  1170

The interpolator, a third of the logic, lies stretched 1.3 mm along the channel between the queue banks and the frame banks, pulled west by the 288 coefficient wires from the register block and east by the sample pins at the notch's inner corner. That channel is the band of worst congestion in the global route's map (runs/congestion_inner_corner.png), so the router detours the nets that cross it, clock nets among them. This explains both the long routed wire and the clock skew that the placement estimate does not show.

Attempted fix: a region for the interpolator
--------------------------------------------

The interpolator's cells were put in a group with a region of the east arm under the notch (east of the frame-bank group's channel, from the notch down by 700 um, then 1000 um), next to the sample pins. Every attempt stopped in global or detailed placement:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tool's line
   * - timing-driven placement, region INCLUSIVE and EXCLUSIVE, 524.7 x 700 um
     - ``[CRITICAL RSZ-2008] buffering pin u_core_reset\/_4_/Y: wire step options empty`` (in "Timing-driven iteration 1/2, virtual: false")
   * - the same, with the two nets of over 500 loads set dont_touch
     - ``[CRITICAL RSZ-2008] buffering pin u_interpolator\/_2_/Y: wire step options empty``
   * - the same, with the 22 nets of over 32 loads set dont_touch
     - the same line on ``u_interpolator\/_2_/Y``
   * - placement without timing, 700 um
     - ``[ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN)``
   * - timing-driven, placer's changes never kept (``-keep_resize_below_overflow 0``), 700 um
     - ``[CRITICAL RSZ-2008] buffering pin u_core_reset\/_4_/Y: wire step options empty`` (now in the virtual iteration)
   * - the same, 1000 um
     - ``[ERROR GPL-0307] RePlAce divergence detected``
   * - placement without timing, 1000 um
     - ``[ERROR GPL-0307] RePlAce divergence detected``
   * - placement without timing, 1000 um, ``-max_phi_coef 1.0`` as the message advises
     - global placement finished; legalization failed, ``[ERROR DPL-0036] Detailed placement failed`` on 67 cells, 58 of them in ``u_mapper``

The region code is not kept in the flow. The next attempt should place the interpolator by other means that the placer tolerates: a soft blockage over the channel between the bank groups, or the region with the mapper and output stage in the group, which the legalizer could not fit outside it, and with the region's density checked against the padded cell area before placement.

ECO stage on the L database
---------------------------

The flow of commit 6d2dfff, rerun from synthesis on this machine, reproduced the L run: before the ECO stage's edits, on extracted parasitics,

.. code-block:: text

   mode   corner         setup WNS setup TNS misses  hold WNS  hold TNS misses   slew    cap fanout
   func   ss_100C_1v60      -1.965   -59.384     56    -1.825  -182.858    324    500     15      0
   func   ff_n40C_1v95       3.413     0.000      0    -0.756  -101.213    402     65      7      0
   shift  ss_100C_1v60       5.784     0.000      0    -1.825  -181.665    318    500     15      0
   shift  ff_n40C_1v95      10.306     0.000      0    -0.756  -100.719    396     65      7      0

The ECO stage then stopped with a segmentation fault in the legalizer's group pass:

.. code-block:: text

   2# odb::dbInst::getMaster() const in /usr/local/bin/openroad.bin
   10# dpl::Opendp::prePlace() in /usr/local/bin/openroad.bin
   11# dpl::Opendp::placeGroups() in /usr/local/bin/openroad.bin
   12# dpl::Opendp::detailedPlacement() in /usr/local/bin/openroad.bin
   Segmentation fault

The rectangular run had no placement groups; the L run has one for each couple-select strip, and the repairs had removed group members. The ECO stage now dissolves the groups and regions before its edits (the cells that may not move are locked for the legalization in any case).

With the groups dissolved, the stage ran through (runs/07_eco_stage_report.txt): three routing sessions (the first two stopped with DRT-1231 on reset pins of ``u_registers/packet_count[0]_reg`` and ``u_sequencer/plan_start_in[7]_reg``, whose wires the next session removed), then 0 router and 0 antenna violations. On the final database's own parasitics:

.. code-block:: text

   mode   corner         setup WNS setup TNS misses  hold WNS  hold TNS misses   slew    cap fanout
   func   ss_100C_1v60      -1.652   -43.056     59     0.184     0.000      0    228      0      0
   func   ff_n40C_1v95       3.445     0.000      0     0.045     0.000      0     32      0      0

The stage ends in an error on negative setup slack, as written, so ``make eco`` fails and writes no GDS; the GDS of this database was streamed from its DEF by tools/gds.py by hand for a partial sign-off run (runs/07_eco_signoff_excerpt.txt): setup -1.663 ns at ``ss_100C_1v60``, hold met at ``ss_100C_1v60`` and ``ff_n40C_1v95`` and -0.026 ns at ``tt_025C_1v80`` on one write-data pin, 228 slew misses at ss, no capacitance miss, no antenna violation, removal met, port skew 2.028 ns, routing and placement passed. DRC, LVS and the function checks were not run on this database.
