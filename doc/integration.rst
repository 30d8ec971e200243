Barnstaple-RTX integration notes
================================

Barnstaple-RTX is delivered as one hardened block, ``barnstaple_rtx``, for sky130hd. Its die is an L, with the notch at the northeast corner left to the chip for the DAC interface and its reference. ``make handoff`` builds the views that chip integration needs from the database after the ECO stage into ``build/barnstaple_rtx/handoff/``, and checks them with ``tools/check_handoff.py``.

The tables marked as generated are written by ``make integration-tables`` (``flow/handoff.mk``) from the database, views and reports named at the head of each table, and are regenerated from the final database. Figures quoted in the text name the run that made them. At present every generated table comes from the final database of release run 1.9, after its ECO stage, with its hand-off views and the instance power of its recording sign-off run (run record "Release 1.9: the antenna rule on the layout itself", sections Run K of f8b692f and Sign-off of release run 1.9).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - File in ``handoff/``
     - Contents
     - Checked by
   * - layout
     - ``barnstaple_rtx.gds``
     - copy of ``final.gds``: standard cells, SRAM macros and fill merged into the top cell ``barnstaple_rtx``
     - same file as ``final.gds``, one top cell, SRAM layout present
   * - abstract
     - ``barnstaple_rtx.lef``
     - signal pins on met2 and met3, ``VPWR`` and ``VGND`` on met5, obstructions on nwell, pwell and li1 to met5 over the L only
     - SIZE is the L's bounding box, no obstruction or pin shape in the notch, every layer's obstructions cover the L, pins on the L's edges and equal to the netlist's ports, read by OpenROAD with the technology LEF
   * - timing
     - ``barnstaple_rtx_CORNER.lib``
     - one Liberty file for each of ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``, each written in an OpenROAD session with that corner alone
     - pins equal to the netlist's ports, nominal voltage and temperature of the corner, mean delay rising from ``ff`` to ``tt`` to ``ss``
   * - netlist
     - ``barnstaple_rtx.v``
     - the routed netlist with the eight scan chains, tap and fill cells included
     - eight SRAMs, 16 scan ports, no flip-flop without scan
   * - parasitics
     - ``barnstaple_rtx_CORNER.spef``
     - extracted from the routed database with the kit's RC rules (maximum, nominal and minimum RC)
     - same nets in each corner, total capacitance falling from maximum to minimum RC
   * - constraints
     - ``barnstaple_rtx.func.sdc``, ``barnstaple_rtx.shift.sdc``
     - the func and shift constraints as signed off, written by ``write_sdc`` with every port budget tied to its reference clock pin
     - no ``source`` or ``at_mean_arrival`` left, periods and test controls of the mode, each read alone by OpenSTA over the hand-off netlist without a warning

The Liberty views are written from the func constraints without the ports' driving cell, because ``write_timing_model`` would count that cell's delay into every arc. The mode files in the repository are ``constraints/barnstaple_rtx.func.sdc`` and ``constraints/barnstaple_rtx.shift.sdc``. They call the sign-off command's ``at_mean_arrival``, so the hand-off carries the resolved copies instead.

The SRAM macros have a typical timing view only. Every slow- and fast-corner figure that crosses a macro, in the Liberty views and in the tables below, is therefore an estimate, derated by 10% in the constraints.

Outline and notch
-----------------

The die is the L polygon. The core is an L inside it, 10.12 um from the west and east edges, 10.88 um from the south and north edges and 0.5 um from the notch's edges. The block's database, its DEF and its abstract all carry the L. The notch is outside the die. No cell, wire or pin of the block lies in it, the abstract has no obstruction there, and the chip may place and route in it.

``write_abstract_lef`` writes a rectangular abstract whose obstructions cover the whole bounding box, notch included, even when the die is an L. ``tools/handoff_lef.py`` cuts every obstruction to the L from the die polygon that the hand-off session reads from the database, and stops if a pin shape lies in the notch. The abstract keeps the bounding box as its SIZE, as LEF requires, so a placer that reads only SIZE sees a rectangle. The chip's floorplan must take the notch from the obstructions or from the table below.

.. include:: generated/outline.rst

Pins
----

The ``dac_`` pins stand on the two inner edges of the notch, next to its inner corner, together with ``core_clk``. The chip routes the DAC interface into the notch from outside the block.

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

The ring node's port registers (``stage1_data``, ``stage1_frame``, ``ring_out_data`` and ``ring_out_frame`` of ``u_ring``) are held above their own pins during global placement, and stood 23.1 to 26.5 um from them in release run 1.6 (their distance in release runs 1.8 and 1.9 was not measured), while the rest of the node lies in the east arm. The chip can therefore time the ring ports against a short wire inside the block.

Each pin's edge and position, as the centre of its shape, is given below (generated).

.. include:: generated/pins.rst

Clocks
------

The three clocks are mutually asynchronous, and every crossing inside the block is synchronized. The Liberty views are timed with the block's clock trees propagated from the clock pins, so every arc already holds the block's insertion delay. The chip's tree delivers each clock to the block pin, and the chip balances its own registers against the insertion delay that the views give on that pin (``min_clock_tree_path`` and ``max_clock_tree_path``).

Port budgets in the constraints count from the mean clock arrival at the block's port registers, the registers that capture from an input port or launch the worst path to an output port. The table gives that mean, the spread of the port registers about it (port skew), and the range over every register of the clock. Arrivals are late rising edges at the register clock pins, in the hand-off session of each corner with the view's constraints.

.. include:: generated/clocks.rst

In release run 1.9 every port register of every clock meets the port-skew bound: sign-off read at most 0.281 ns from the mean for the 103 ``core_clk`` port registers at ``ss_100C_1v60`` (worst ``u_interpolator/gen_tap[4].high_i[1]_reg``; 0.174 ns at ``tt_025C_1v80`` and 0.116 ns at ``ff_n40C_1v95``, worst ``u_output/dac_q[2]_reg``), 0.181 ns for ``axis_clk`` and 0.645 ns for ``ring_clk`` (worst ``u_ring/ring_out_data[3]_reg``), against 0.5, 0.6 and 1.5 ns. Release 1.1 had missed the bound on nine hub output registers.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a reset synchronizer in every domain that it reaches. The axis side of the ingress FIFO takes both the core and the axis reset at an ``axis_clk`` edge, its core side takes the axis reset at a ``core_clk`` edge, and the ring node takes the core reset at a ``ring_clk`` edge. Every clock runs without pause in ``func`` mode, also while a reset is asserted. After a reset rises, edges are counted in the clock of the port concerned, the first rising edge after the rise being edge 1. The counts are those of the RTL; in silicon a reset synchronizer takes the rise one edge later when it comes too close before edge 1, and every count after that rise is then one edge more. A reset of one domain alone does the following at the ports:

.. list-table::
   :header-rows: 1

   * - Reset
     - At the ports
   * - ``core_rst_n``
     - The carrier is off, so ``dac_valid`` and ``hub_carrier_on`` are low, and ``hub_mode`` is 0 (off). ``hub_sof``, commands and plan writes are ignored, and so are those sampled at ``core_clk`` edges 1 and 2 after ``core_rst_n`` rises, a command then getting no answer; from edge 3 they are taken. ``s_axis_tready`` falls at an ``axis_clk`` edge shortly after ``core_rst_n`` falls, as given in the Barnstaple-RTX interface (AXI4-Stream slave), and rises just after ``axis_clk`` edge 4 after ``core_rst_n`` rises (or after ``axis_rst_n`` rises, if that is later), so the first word is taken at edge 5. Ring bytes are still forwarded, and from the second or third ``ring_clk`` edge after ``core_rst_n`` falls every ring access to the block is refused (bytes 5 and 6 are 0, status bit 1 is set), up to an access whose byte 4 is sampled at ``ring_clk`` edge 2 after ``core_rst_n`` rises; from edge 3 accesses are answered. After release, the rest of every packet that was open on the stream is accepted and dropped up to its ``s_axis_tlast``, and the next packet is accepted whole.
   * - ``axis_rst_n``
     - ``s_axis_tready`` falls at once and rises just after ``axis_clk`` edge 4 after ``axis_rst_n`` rises (or after ``core_rst_n`` rises, if that is later), so the first word is taken at edge 5. Words in the ingress FIFO are lost, and every packet that had words queued and no end is closed with an abort in its class queue, so the stream must restart at a packet start.
   * - ``ring_rst_n``
     - Bytes that arrive while the ring node is in reset are lost, and ``ring_out_frame`` stays low. So is a packet whose byte 0 is sampled at ``ring_clk`` edge 1 or 2 after ``ring_rst_n`` rises; from edge 3 a packet is acted on. A ring access in flight is lost and changes no register, except a write whose byte 5 had left the node with the acknowledge, which is carried out.

Scan
----

In shift mode ``scan_en`` and ``test_mode`` are both held at 1 and every clock runs at 50 ns. Both must be 0 in functional operation. The eight chains never mix domains and are given below (generated).

.. include:: generated/scan.rst

Power
-----

``VPWR`` and ``VGND`` are the block's supply pins, the met5 straps along their whole length. Signals route on met1 to met4 only. The abstract obstructs met5 over the L apart from the supply straps, so the chip joins the block on its met5 pins and runs no other met5 over it.

.. include:: generated/supplies.rst

Sign-off fed the block over its met5 supply pins and read a worst static drop of 0.055% (0.99 mV, on ``VGND``; 0.97 mV on ``VPWR``) at the workload's activity, 133.5 mW at ``tt_025C_1v80`` (release run 1.9, run record "Release 1.9: the antenna rule on the layout itself", section Sign-off of release run 1.9). That figure leaves out the chip's own grid down to met5, which must be budgeted at the chip level.

A chip whose grid reaches the block only at its boundary sees a larger drop inside the block. ``tools/ir_boundary.tcl`` runs ``analyze_power_grid`` on the routed database with the sign-off run's instance power and the 8 mW of each SRAM, once with the default feed over the supply pins and once with voltage sources (``-vsrc``) only at both ends of every met5 strap, where the straps meet the L's west, east and notch edges. No source lies inside the outline. Resistances are the technology LEF's. The same method fed over the supply pins reads somewhat below the sign-off figure, so the boundary-fed figure is best read against that row.

.. include:: generated/ir.rst
