Release 1.9: the antenna rule on the layout itself
===================================================

Release 1.9 is release 1.8's RTL laid out again after a fault in the antenna views. check_antennas, in the flow and in the sign-off, found no violation on release run 1.8, but a trace of its GDS that includes the metal, gates and diffusion inside the SRAMs and the cells (``make check-antenna-gds``, below) finds three nets above the technology LEF's limit::

    met3: net net14581, ratio 4673 against 4513 (gate 0.1590 um2, side area 742.95 um2, diffusion 4.782 um2), gates place10024/A
    met3: net net14976, ratio 5028 against 3487 (gate 0.1590 um2, side area 799.38 um2, diffusion 2.217 um2), gates place13842/A
    met4: net net11424, ratio 4345 against 3843 (gate 0.1590 um2, side area 690.90 um2, diffusion 3.108 um2), gates u_queue/g_bank_word[3].u_word_gate/u_cell/GATE

Cause
-----

Each of the three nets carries antenna diodes from the flow's repair (``net14976`` one, ``net11424`` one, ``net14581`` eleven). The kit's cell LEF gives ``sky130_fd_sc_hd__diode_2/DIODE`` an ANTENNAGATEAREA of 0.4347 um2, equal to its ANTENNADIFFAREA, but the cell has no poly, so it has no gate. check_antennas adds each diode's stated gate area to the net's, and so read ``net14976`` on met3 at 1,346 (799.4 um2 over 0.159 + 0.4347 um2) where the layout gives 5,028; the repair, which works on the same figures, saw nothing left to do. A trace of every cell of the kit's GDS (``tools/cell_antenna.py``) judged 1,783 signal pins and found no other stated gate or diffusion area above the traced one.

The SRAMs' pins were traced the same way, on the kit's GDS of the macro, at the layer of each pin and above it:

.. list-table::
   :header-rows: 1

   * - Pins
     - Pin layer
     - Side area inside the macro, pin layer (um2)
     - Gate area joined at the pin layer (um2)
     - Diffusion joined (um2)
   * - ``addr0[1..7]``, ``addr1[1..3]``
     - met3
     - 107 to 110
     - 0.600
     - 0
   * - ``csb0``, ``csb1``, ``web0``
     - met3
     - 24 to 26
     - 0.600
     - 0
   * - ``addr0[0]``, ``addr1[0]``, ``addr1[4..7]``, ``din0``, ``wmask0``
     - met4
     - 24 to 97
     - 0.600
     - 0
   * - ``clk0``, ``clk1``
     - met4
     - 45, 25
     - 0.222
     - 0
   * - ``dout0``, ``dout1``
     - met4
     - 86 (``dout0``), 44 (``dout1``)
     - 0
     - 0.554

The LEF copy of the macro states 0.06 um2 on every input and nothing on the outputs, and check_antennas reads none of the metal inside: a scratch one-net layout, not part of the project, with ``ANTENNAPARTIALMETALSIDEAREA 100 LAYER met4`` added to ``din0[0]`` gave the same ratio (265) as without it, so the flow cannot be told of that metal. For an input, the stated 0.06 um2 against the traced gate area outweighs the inside metal wherever that metal is below the difference times the lowest limit of 400: 216 um2 where the trace gives 0.6 um2 (110 um2 at most inside), 65 um2 on the clocks (45 um2 at most inside). For an output the inside metal is not bounded by such an argument, and only the GDS trace judges it.

Fix
---

Commit f8b692f makes the kit stage write a copy of the cell LEF without that one line, fails if the copy differs from the kit's in anything else, and runs the trace of the cells' layout on the copy, which must pass; the flow reads the copy from the floorplan on, and so does the GDS writer. The sign-off reads the cells from the database, so its antenna check counts the diodes the same way. ``make fault-cell-antenna`` sees the trace reject the kit's own LEF on the diode.

Commit b2e6d20 adds ``tools/check_antenna_gds.py``. For each routing layer from li1 to met5 it traces the GDS through that layer, every layer below it and the cut above it (the technology LEF's partial model, OXIDE1), with gate area as poly over diff and diffusion as diff outside poly, so a driver or diode counts only from the layer that joins it. Each net with gate area is judged on the layer's side area (perimeter times THICKNESS) and the cut's area over its gate area, against the LEF's piecewise-linear ratio at its diffusion area, extended along the last segment as OpenROAD reads it, and a failing net is named from the DEF. It takes about 5 minutes on the full layout. ``make check-antenna-gds`` runs it on the final GDS as part of ``make checks``, and ``make fault-antenna-stub`` adds a 3 mm met3 stub outside the die to the first input port on met3 (``axis_clk``), which the check must name; on run K's final GDS it reads 5,656 against 400 at ``input_axis_clk15960/A``.

Run K of f8b692f
----------------

Run K is ``make handoff`` of f8b692f in an empty build folder, at the pinned 8 threads. Synthesis gave 39,655 cells, and every stage through global routing wrote the same DEF and netlist as release run 1.8 (``make stage-sums``): the global route stage's antenna repair placed the same 318 jumpers and 1,351 diodes, and its check then counted 28 nets left, against 20 when the diodes' gate area counted. From detailed routing on, the runs part:

.. list-table::
   :header-rows: 1

   * - Antenna repair, nets found and what the repair placed
     - Release run 1.8
     - Run K (f8b692f)
   * - route stage
     - 53 nets; 123 diodes, 9 jumpers; 2 left
     - 63 nets; 370 diodes, 14 jumpers; 3 left
   * - ECO stage, first round
     - 14 nets; 44 diodes, 1 jumper; 0 left
     - 18 nets; 84 diodes; 0 left
   * - diodes in the final DEF
     - 1,518
     - 1,805

Detailed routing took 1,520 s and left 0 router violations. The ECO stage (2,448 s) found setup +0.808 ns, hold +0.021 ns at ff_n40C_1v95 and 185 slew, 8 capacitance and 1 fanout misses at ss_100C_1v60 on its extraction of the filled database, repaired 85 signal nets in its first round, cut four clock nets that missed slew (``clknet_5_22_0_core_clk_regs``, ``clknet_5_23_0_core_clk_regs``, ``clknet_3_4_0_ring_clk_regs``, ``clknet_3_5_0_ring_clk_regs``; release run 1.8 cut three), and ended with 0 router and 0 antenna violations at setup +0.797 ns and hold +0.101 ns. The hand-off check passed (runs/16_handoff_check.txt).

On run K's final GDS ``make check-antenna-gds`` passed::

    layers     result  judged  worst  detail
    li1+mcon   pass         0      -  none above the limit
    met1+via   pass       282    69%  none above the limit (worst on met1)
    met2+via2  pass       875    69%  none above the limit (worst on met2)
    met3+via3  pass      1659    70%  none above the limit (worst on met3)
    met4+via4  pass      1099    70%  none above the limit (worst on met4)
    met5       pass         1     0%  none above the limit (worst on met5)
    ANTENNA PASS

The worst net on each layer lies at the 70% that the repair's ratio margin of 30% aims at.

Sign-off of release run 1.9
---------------------------

``signoff run --record`` on run K's final database ended in ``SIGNOFF PASS barnstaple_rtx: 30 passed; not applicable: frozen, rebuilt, levels, record`` and wrote runs/signoff.csv (commit 7769e4c)::

    figures: bench_symbol_rate_msps=20 bench_latency_cycles=12 bench_preamble_offset_cycles=0 bench_cycles=1.2454e+05 synth_cells=39655 die_area_um2=4.8857e+06 core_area_um2=4.7933e+06 cell_area_um2=4.7456e+05 wire_length_um=2.3458e+06 power_mw=133.54 period_ns=12.5 setup_slack_ns=0.7976 hold_slack_ns=0.099577 timed_endpoints=26062 exceptions=24 excepted_endpoints=6276 max_delays_ns=12.5

Setup is +0.798 ns (func, ss_100C_1v60, ``u_queue/bank_word[0][14]_reg`` to ``u_queue/read_data[14]_reg``), hold +0.100 ns (ff_n40C_1v95, ``u_queue/g_class[0].g_record[7].record[7]_reg`` to ``u_queue/avail_words[7]_reg``). The worst slew is 0.477 ns at ``u_queue/u_queue1/u_macro/addr1[6]`` (ss), the worst capacitance 21.5 fF against 27.56 fF. Port registers lie within 0.281 ns of the mean core clock arrival at ss_100C_1v60; the ring clock's port skew is 0.645 ns there (bound 1.5 ns). Clock-pin slew at tt_025C_1v80 is 118.5 ps. IR drop: 0.054% on VPWR, 0.055% on VGND. The sign-off's antenna check found 0 nets. Its rtl check proved 4,883 of the 4,885 registers' next states and left two (``u_interpolator.gen_group[0].group_sum_i[23]`` and ``[24]``) to 64 random runs of 20,000 cycles, with no difference; on release run 1.8 it had proved all of them.

With that file committed, ``signoff run --release`` on the same database ended in ``SIGNOFF PASS barnstaple_rtx: 31 passed; not applicable: frozen, rebuilt, levels`` (runs/16_release_signoff_excerpt.txt), the record check within 2% of runs/signoff.csv; its rtl check again left the same two registers to random runs.

On the same database ``make checks`` passed (floorplan, scan shift, four-state, clocks, routed nets, spares, reset domains, antenna on the GDS), and ``make check-faults`` saw each of its eleven planted faults rejected. ``make measure-rtl`` and ``make measure-netlist`` gave latency 12 and preamble offset 3 on the RTL and on run K's routed netlist (runs/measured_results.rst), and ``make bench-netlist-format`` passed on that netlist. The hand-off tables in doc/generated were written again from run K with the recording run's power (``make integration-tables``).

Run L of f8b692f
----------------

Run L is ``make eco`` of f8b692f in a clean clone with an empty build folder, started 77 minutes after run K on the same machine, also at 8 threads. Its DEF and netlist equal run K's at all 26 checksums of ``make stage-sums``, the final GDS included once its dates are zeroed (runs/stage_sums.txt is run K's table, and the compare of run L's table against it passed); ``make repeat-fault`` in run L saw its moved cell reported at ``3_place``.

Not checked
-----------

The GDS trace judges li1 to met5 and their cuts; poly and licon have no antenna rule in the technology LEF and are not judged. It names a net from the DEF and the instances that hold its gates, not from the trace itself. On release run 1.8's GDS a measurement outside the project read ``net14976`` at 5,114 and ``net11424`` at 4,358, 1.7% and 0.3% above this trace, and did not list ``net14581``; the cause of the difference is not known. The trace of the cells reads only the pins whose labels name a net of their own: the tie outputs of ``conb_1`` and ``macro_sparecell`` and the probe cells' outputs are not judged. The ECO stage repairs antennas on check_antennas' figures with no margin once it has rerouted a net, so a net that it reroutes may end anywhere below the limit as check_antennas reads it; only the GDS trace sees the inside of the SRAMs.
