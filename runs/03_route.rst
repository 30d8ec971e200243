Clock tree, routing and the first sign-off run
==============================================

This run took the placement of commit 956d9a3 through the clock tree, global and detailed routing, GDS and the hand-off views with the flow of commit 6b38307, then ran the whole sign-off on the result.

Clock tree
----------

The first tree hung each SRAM clock pin on the nearest ungated register leaf. For the queue banks that leaf was 600 to 975 um away, and the tree had 136 max-slew misses at ``ss_100C_1v60``. The bank pins now each get a ``clkbuf_16`` within 7 to 14 um of the pin, fed from the tree net whose arrival best matches the mean arrival of the registers that capture the bank's data. Clock gates are clustered within 150 um, registers that sat directly on branch nets get their own buffer, and slow branch buffers are copied on the same input. The 60 ungated hub port registers, which arrived up to 0.97 ns after the ``core_clk`` mean, were moved onto taps near it.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - This tree
   * - max-slew misses in the tree at ``ss_100C_1v60``
     - 136
     - 29
   * - clock-pin slew at ``tt_025C_1v80``, worst
     - 389 ps (84 pins over 150 ps, placement estimate)
     - 118 ps (extracted)
   * - bank clock pin against its capture registers
     - up to 975 um of unbuffered wire
     - -0.29 to +0.46 ns

Global route
------------

The repair step after global routing had run for over 30 minutes without finishing, because every repair move re-ran the router's congestion rerouting. Repair now runs on placement parasitics with a wire load calibrated to the global router (2.2e-4 pF/um) and a setup margin raised by the measured gap between routed and estimated timing (0.474 ns), and only the changed nets are rerouted once at the end. The stage took 6.5 minutes. The first route left 3 gcells over capacity at bank edges, which the reroute after repair cleared, so the final overflow is 0 (22.9% usage). Timing on routed parasitics was -0.361 ns at ``ss_100C_1v60`` (interpolator sum to output stage, and the queue 0 read to its capture register). Detailed routing was started there, short of the plan's bar of about -0.1 ns, to leave time for the sign-off run.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20094.
   [INFO DRT-0199]   Number of violations = 8192.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   router violations: 0
   antenna violations: 0

The route took 1,190 s, including a second pass after 190 more antenna diodes. The GDS holds the routing vias (mcon 155,616, via 190,112, via2 52,263, via3 38,839).

A routed-database ECO adding delay cells on 71 scan-data inputs for the fast-corner hold misses was tried twice. In the first try the in-session extraction rewrote wires that the router then rejected, and the second stopped in the detailed router on a pin with no access point (DRT-1231). The stage was taken out, and the final files are those from before it.

Sign-off
--------

``signoff run signoff/barnstaple_rtx.toml`` on this database first passed 25 checks and failed slack, electrical, clocks and rtl, with faults and record failing on the configuration (the 512x32 fault's command named a file that only its build writes, and runs/signoff.csv did not exist yet). After those two were mended, the run with ``--record`` (configuration of commit efa22ec) ended:

.. code-block:: text

   SIGNOFF FAIL barnstaple_rtx (not signed off): 26 passed; failed: rtl, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, record

Among the 26 are drc, lvs, routing, antenna, grid, ir, power, equiv, gatesim, crossings, coverage, mutants, goals and faults. runs/signoff.csv holds the 17 figures that this run recorded (written by ``signoff run --record``). The four failing checks are listed in signoff/pending, which was written after this run had started. A run of those four checks alone with the list in place ended:

.. code-block:: text

   SIGNOFF PARTIAL barnstaple_rtx (not signed off): 0 passed; open: rtl, slack, clocks, electrical

.. code-block:: text

   FAIL  slack        43 of 45 items passed
           fail hold/func/ff_n40C_1v95: -0.050858 ns (at least 0), u_interpolator/delay_q[20]_reg/Q to
           u_interpolator/gen_tap[1].low_q[11]_reg/SCD; 19 of 9947 endpoints miss, by 0.4563 ns in all
   FAIL  electrical   7 of 19 items passed
           fail slew/func/ss_100C_1v60: 262 pins over; worst u_fbuf/u_fbuf_b1/u_macro/din0[11] 2.803 ns (at most 0.5)
           fail capacitance/func/ss_100C_1v60: 12 pins over; worst u_fbuf/u_fbuf_a0/u_macro/dout1[30] 136.7 fF (at most 27.56)
   FAIL  clocks       20 of 22 items passed
           fail port_skew/func/ss_100C_1v60/core_clk: 1.233 ns (at most 0.5), u_registers/coefficients[9]_reg/CLK at 3.232, mean 4.465
   FAIL  rtl          3 of 6 items passed
           fail registers: 634 of 4782 registers' next states differ from the RTL

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst over modes and corners
     - +0.246 ns
   * - hold slack, worst
     - -0.051 ns
   * - clock latency, ``core_clk`` mean
     - 4.47 ns
   * - clock-pin slew at ``tt_025C_1v80``
     - 118 ps
   * - power at the workload's activity, ``tt_025C_1v80``
     - 134.3 mW (88.7 mW in the eight SRAMs)
   * - static IR drop, worst rail
     - 0.055% (0.99 mV)
   * - cell area
     - 451,470 um2
   * - utilization with macros
     - 42.1%
   * - signal wire length
     - 2.42 m

The IR figure is fed over the block's met5 supply pins, as the specification states. The SRAM timing views are typical only, so every timing figure across a macro is an estimate.

The hold misses sit on scan-data pins timed in functional mode, the slew and capacitance misses on frame-buffer write-data nets fanned out to four banks, on nets carrying antenna diodes added after the last electrical repair, and on bank read-data nets whose E1 registers were not placed at the read pins. The next run must repair electrical limits after antenna repair, pull the E1 registers to the read pins with a placement region, and add hold delay cells before detailed routing. The port-skew miss is a scan-input port register behind a clock gate.

Frame-buffer read path
----------------------

``tools/bank_read_report.tcl`` times the worst path from every read pin of the four frame banks at ``ss_100C_1v60`` on the routed database with its extracted parasitics (the DR-8 case). All 256 pins have a timed path, and the falling-edge read reaches the E1 couple-select registers with positive slack on every one:

.. code-block:: text

   bank                               port       slack ns  endpoint
   u_fbuf/u_fbuf_a0/u_macro           dout0         0.527  u_fbuf/port0_couple[1]_reg/D
   u_fbuf/u_fbuf_a0/u_macro           dout1         2.676  u_fbuf/port1_couple[0]_reg/D
   u_fbuf/u_fbuf_a1/u_macro           dout0         0.689  u_fbuf/port0_couple[3]_reg/D
   u_fbuf/u_fbuf_a1/u_macro           dout1         1.353  u_fbuf/port1_couple[2]_reg/D
   u_fbuf/u_fbuf_b0/u_macro           dout0         3.292  u_fbuf/port0_couple[5]_reg/D
   u_fbuf/u_fbuf_b0/u_macro           dout1         1.172  u_fbuf/port1_couple[4]_reg/D
   u_fbuf/u_fbuf_b1/u_macro           dout0         3.122  u_fbuf/port0_couple[7]_reg/D
   u_fbuf/u_fbuf_b1/u_macro           dout1         0.874  u_fbuf/port1_couple[7]_reg/D
   timed read pins: 256

The margin rests on the typical-only SRAM view derated by 10%, so it is an estimate.
