Routed-database ECO for the last misses (failed)
================================================

``flow/eco.tcl`` (``make eco``) reads the routed database of runs/03_route.rst, extracts each corner in a session of its own, and then repairs slew, capacitance and hold on it with incremental routing: remove fill, ``repair_design``, ``repair_timing -hold`` with the scan controls free, legalization with every unchanged cell locked, wires destroyed on each net at a new, resized or moved cell, and a detailed route that retries after DRT-1231 with the named net's wire destroyed. Extraction left the ECO session because, in an earlier try, extraction there rewrote routed wires that the router then rejected.

The edits did their part. ``repair_design`` resized 216 cells and added 6 buffers against 310 slew, 17 capacitance and 1 fanout misses, and ``repair_timing -hold`` added 34 delay buffers, taking the worst hold slack from -0.051 to +0.061 ns. 604 nets changed and 564 wires were destroyed.

The detailed route did not converge, and the run was stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6006.
   [INFO DRT-0199]   Number of violations = 3535.
   [INFO DRT-0199]   Number of violations = 3476.
   [INFO DRT-0199]   Number of violations = 2514.
   [INFO DRT-0199]   Number of violations = 2482.
   ... 2482 from iteration 4 to iteration 64
   router violations: 2482
   antenna violations: 1

The markers are 1,858 shorts and 624 spacing violations, many of them between nets that the ECO did not touch, clock nets among them (325 markers) and the supply nets (228). The cause is not found. The timing on the unclean layout, extracted a corner at a time, was:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS before
     - Setup WNS after
     - Hold WNS before
     - Hold WNS after
   * - ``ss_100C_1v60``
     - +0.246 ns
     - -0.088 ns
     - +0.320 ns
     - +0.319 ns
   * - ``ff_n40C_1v95``
     - +3.487 ns
     - +3.479 ns
     - -0.051 ns
     - +0.056 ns

The new setup miss runs through a buffer that ``repair_design`` sized on wire-load estimates, because new nets carry no parasitics after ``read_spef``. Slew misses on the gated clock nets and capacitance on the SRAM read-data pins were not repaired. The routed database of runs/03_route.rst therefore stays the signed-off candidate, and the ECO stage is not part of ``make signoff``. The next attempt should destroy the wires of every net that the router's report names and route again, or destroy all wires and keep the guides, and run a setup repair after the edits.
