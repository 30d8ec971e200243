Trial synthesis and the tap count
=================================

The first synthesis of the whole RTL (``flow/synth.tcl``, mapped at ``ss_100C_1v60``) was run at the planned 8 taps per branch and again at 6. The count includes every mapped cell of the flat netlist, the eight SRAM macros among them, before scan replacement.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 8 taps
     - Cells at 6 taps
   * - ``rtx_interpolator``
     - 23,150
     - 17,597
   * - ``rtx_sequencer``
     - 5,727
     - 5,720
   * - ``rtx_queue``
     - 3,688
     - 3,688
   * - ``rtx_output``
     - 2,917
     - 2,920
   * - ``rtx_frame_builder``
     - 1,919
     - 1,919
   * - ``rtx_registers``
     - 1,757
     - 1,408
   * - ``rtx_turbo_encoder``
     - 1,613
     - 1,613
   * - ``rtx_frame_buffer``
     - 1,501
     - 1,501
   * - ``rtx_axis_ingress``
     - 981
     - 981
   * - ``rtx_ring_node``, ``rtx_mapper``, wrappers and top
     - 634
     - 624
   * - whole block
     - 43,887
     - 37,971

Each tap costs about 2,950 cells here, against about 1,700 in the plan's estimate, because ABC maps for delay and the products are split over two stages. The plan sets ``TAPS_PER_BRANCH`` to the value in 6 to 12 whose count lies nearest 36,000, which is 6 (37,971 cells, standard-cell area 0.27 mm2 without the macros). The RTL default was changed from 8 to 6. Throughput does not depend on the tap count, and the latency path is the same at every value.

Note that the locked limits plan 72,000 cells, twice the requirements' estimate of about 36,000. The size check allows 1.5 times the planned figure, so it passes at either count.
