Barnstaple-RTX integration notes
================================

Barnstaple-RTX is delivered as one hardened block, ``barnstaple_rtx``, for sky130hd. ``make handoff`` builds the views that chip integration needs into ``build/barnstaple_rtx/handoff/``.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``final.gds``
     - standard cells, SRAM macros and fill merged into the block's top cell
   * - abstract
     - ``handoff/barnstaple_rtx.lef``
     - pins, supply pins on met5, obstructions over the whole die including the notch
   * - timing
     - ``handoff/barnstaple_rtx_CORNER.lib``
     - one Liberty file for each of ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``, each written in a session of its own
   * - netlist
     - ``handoff/barnstaple_rtx.v``
     - the routed netlist with scan chains
   * - parasitics
     - ``handoff/barnstaple_rtx_CORNER.spef``
     - extracted from the routed database with the kit's RC rules
   * - constraints
     - ``handoff/barnstaple_rtx.sdc``, ``handoff/barnstaple_rtx_view.sdc``
     - the functional constraints as signed off, and the same without the ports' driving cell, which the Liberty views were written from. The mode files are ``constraints/barnstaple_rtx.func.sdc`` and ``constraints/barnstaple_rtx.shift.sdc``

The SRAM macros have a typical timing view only. Every slow- and fast-corner figure that crosses a macro is therefore an estimate, derated by 10% in the constraints.

Outline and notch
-----------------

The block is an L. The northeast notch, a third of the width and half of the height, belongs to the DAC interface and its reference. The tools of the flow take only rectangular dies, so the die is the bounding box and the notch is blocked for cells and for routing on every layer. The LEF abstract covers the notch with obstructions, so the integrator must not place anything there through this block's abstract. The ``dac_`` pins stand on the two inner edges of the notch, next to its inner corner, together with ``core_clk``. This must be taken into account by the chip's own floorplan, which routes the DAC interface into the notch from the outside.

Pins and clocks
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``s_axis_*``, ``axis_clk``, ``axis_rst_n``
   * - notch, both inner edges
     - ``dac_*``, ``core_clk``
   * - south, east part
     - ``hub_*``, ``core_rst_n``
   * - south, west part
     - ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_*``, ``test_mode``

The three clocks are mutually asynchronous, and every crossing inside the block is synchronized. Port budgets count from the mean clock arrival at the block's port registers, so the chip-level clock tree must deliver each clock to the block pin with the insertion delay that the Liberty views assume (zero at the pin).

Power
-----

``VPWR`` and ``VGND`` are on met5 straps, which are the block's supply pins. Signals route on met1 to met4 only, so the chip's grid can run met5 over the block.

Resets and test
---------------

Each domain's reset can be asserted alone, with the effects given in the specification. ``s_axis_tready`` stays low and ring accesses are refused until the core is out of reset. For scan, ``scan_en`` and ``test_mode`` are both held at 1 and every clock runs at 50 ns. The eight chains are ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 5 on ``core_clk``, 6 on ``axis_clk`` and 7 on ``ring_clk``.
