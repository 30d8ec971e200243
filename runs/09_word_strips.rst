Queue word strips, resistance-aware layers, write-data buffers and clock repeaters
==================================================================================

Runs of 2026-12-22/23, night, on the current RTL, 8 threads each, each in a build folder of its own. Runs C and D started from the release run's floorplan and power grid (the same inputs by content), run E from run D's placement, and the release run of this record from an empty build folder.

Cause of the setup miss of release 1.0
--------------------------------------

The release run missed setup by 0.527 ns on 9 endpoints, all from the read pins ``dout1`` of ``u_queue/u_queue0`` to ``u_queue/bank_word[0][*]_reg`` (sign-off ``timing/func/ss_100C_1v60/setup.rpt``). A bank is clocked on the falling edge and its word register at the next rising edge, so the path has half a period: in that run 0.39 ns in the bank, then 4.4 ns of wire behind 17 repeaters to a register 2 mm away. The RTL places the word registers "beside its read pins" (rtl/rtx_queue.v, the read return), but the global placer had scattered them: after global placement the 32 registers of bank 0 lay between x 95 and 2183 um and y 106 and 2007 um, for read pins at x 211 to 405 um, y 2139 um (a probe of ``3_gpl.odb``). The detailed placer kept them there.

Fix (flow/global_place.tcl): each bank's 32 word registers and their clock gate are found from the bank's read pins, held at fixed spots in a strip 5 to 30 um from the pins during global placement, and kept in that strip by a region for the legalizer afterwards, as the frame banks' couple-select registers are. Strips of run C (``3_gpl.log``):

.. code-block:: text

   place: queue bank 0: 32 word registers and their clock gate held in (201.3 2144.8 415.1 2169.8) um
   place: queue bank 1: 32 word registers and their clock gate held in (741.4 2144.8 955.2 2169.8) um
   place: queue bank 2: 32 word registers and their clock gate held in (201.3 1682.5 415.1 1707.5) um
   place: queue bank 3: 32 word registers and their clock gate held in (741.4 1682.5 955.2 1707.5) um

Cause of the slew misses of release 1.0
---------------------------------------

Of the 113 misses at ``ss_100C_1v60``, 43 were clock pins, 28 antenna diodes on long signal nets (a diode sits beside the load pin, so it shows the same slew), 15 data pins of the queue banks, and the rest inputs of repeaters and registers on long signal nets. Read from the release database, its DEF and the sign-off parasitics:

- Clock nets ran on met1. The ring clock's root wire, ``clknet_far_0`` from the port buffer to the ring node 2 mm away, had 1,985 ohm and 0.36 pF; its DEF route has a met1 segment of 809 um along the strip between the core and the die's south edge (``NEW met1 ( 129950 6630 ) ( 939090 * )``). The global route gave it 981 um of met1 guides although ``set_routing_layers -clock met3-met4`` was set. Long signal nets showed the same (``net15150``, 616 um between its pins, 2,261 ohm and 0.32 pF).
- Copied branch buffers and far-load buffers of the clock tree stage drove wires of 1.1 to 2.1 mm (``clknet_far_0`` to ``clknet_far_15``, a probe of ``4_cts.odb``).
- The queue's write stage drives the data pins of all four queue banks from one register per bit, as the frame buffer's did before it got a buffer at each bank pin.

Fixes:

- Global route and the ECO stage's incremental route use the router's resistance-aware layer assignment (``global_route -resistance_aware``). A global route of the release run's clock-tree database with it (4 threads, outside the flow) gave ``clknet_far_0`` 39 um of met1 guides (pin access only) and 2,222 um on met3 and met4, with the same total overflow (0), total wire length 3,109,878 um against 3,115,011 um, a routing time of 1 min 17 s against 52 s, and a worst slack of -0.67 ns against -0.682 ns on global-route parasitics.
- Each data pin of a queue bank gets a buffer beside it (flow/global_place.tcl, 256 bank write-data pins in all).
- The clock tree stage gives a clock wire that still misses the limit at the tree's estimate repeaters every 600 um or less on an L-shaped path to each group of its loads within 300 um, on rows and clear of the banks (flow/cts.tcl). It runs after the far-load pass and again at the end of the stage.

Runs C, D and E
---------------

Run C has the word strips and the resistance-aware routing; run D adds the write-data buffers; run E adds the clock repeaters. Flow reports at ``ss_100C_1v60`` (setup) and ``ff_n40C_1v95`` (hold), func mode, setup WNS / TNS and hold WNS in ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release run
     - Run C
     - Run D
     - Run E
   * - placement (estimates)
     - -0.680 / -0.680, +0.024
     - -0.252 / -0.252, +0.024
     - -0.252 / -0.252, +0.024
     - as run D (its placement)
   * - clock tree (estimates)
     - -0.935 / -0.935, +0.091
     - -0.067 / -0.067, +0.097
     - -0.067 / -0.067, +0.097
     - +0.020 / 0, -0.114
   * - clock tree: slew misses at ss
     - 38
     - 17
     - 17
     - 6, no clock pin
   * - global route, before its repair
     - -0.682 / -12.5, +0.021
     - -0.571 / -6.03, -0.118
     - -0.587 / -6.28, -0.121
     - -0.560
   * - global route, after its repair
     - -0.691 / -12.3, +0.021
     - -0.046 / -0.19, -0.130
     - -0.062 / -0.34, -0.124
     - -0.646 / -0.83, -0.006
   * - gcells over capacity after the main iterations, and at the end
     - 15, 0
     - 19, 0
     - 20, 0
     - 41, 0

In runs C and D the worst global-route path was the output stage's ramp multiplication (``u_interpolator/sum_phase[0]_reg`` to ``u_output/sample_q[3]_reg``), and no queue read path was among the worst. In run E one path from ``u_fbuf/u_fbuf_a0/u_macro/dout0[9]`` to ``u_fbuf/port0_couple[1]_reg`` reached -0.646 ns through a ``clkbuf_2`` that the repair had left on a 0.31 pF estimated net in the channel between the frame-bank rows (the next path -0.04 ns); routing was started on it. Runs C and D were stopped once run E superseded them.

Run E routed with 0 router violations (4 antenna violations left to the ECO stage). Before its ECO stage, on extracted parasitics (``eco.txt``):

.. code-block:: text

   mode   corner         setup WNS setup TNS misses  hold WNS  hold TNS misses   slew    cap fanout
   func   ss_100C_1v60       0.366     0.000      0     0.128     0.000      0    278      8      1
   func   tt_025C_1v80       3.102     0.000      0     0.036     0.000      0     27      7      1
   func   ff_n40C_1v95       3.881     0.000      0     0.007     0.000      0      2      5      1

Setup and hold were met at every corner before any ECO edit. Of the slew misses, six are clock pins (leaf buffers); most of the rest are nets in the 65 um channel between the frame-bank rows, where the couple-select strips, the write-data buffers and the through traffic meet: nets of 150 to 450 um between their pins carried 0.27 to 0.33 pF once routed (``wire15445`` to ``wire16603``, 372 um, 0.33 pF, 1.15 ns).

The ECO stage on run E
----------------------

Three tries, each on run E's filled database:

1. With a longest wire for slew repair (described under 2) and the resistance-aware incremental route: the routing session stopped with ``[ERROR DRT-0222] Pin clkbuf_far_14/X is not visited by any guide``. The port-clock step had moved every load of ``clknet_far_14`` to other taps, which left the buffer driving nothing. Commit 066f9bf removes such a buffer with its net, and then any buffer that this leaves without loads.
2. Routed clean. Setup +0.371 ns at ``ss_100C_1v60``, but hold -0.138 ns (ss), -0.135 ns (tt) and -0.116 ns (ff). The slew misses were 171 at ss, 112 at tt and 100 at ff, against 278, 27 and 2 before the stage, with 8 capacitance misses. The slew repair had given each net that missed a longest wire between buffers, from its routed slew (flow/eco.tcl, ``piece_length``), because the resizer on its own only resized the drivers of nets that detour. The resizer lays those buffers on the straight path, though, so nets whose pins lie on both sides of a bank got a buffer on either edge of it, with weak drivers for the wire around it: ``wire18309`` (``clkbuf_2``) at (303, 1685) um drove a buffer at (297, 1266) um, below ``u_queue/u_queue2``, over 0.21 pF at 1.07 ns at tt. The hold misses came from the port-clock step: it retapped 61 port registers, on taps up to 859 um away, and the hold repair reached +0.101 ns on the estimates of the new clock wires (140 buffers) and -0.138 ns once they were routed.
3. Commit b23f4ef gives no longest wire to a net whose pins' box overlaps a bank. Result: setup +0.349 ns; hold +0.071 (ss), -0.029 (tt) and -0.042 ns (ff) on 8 and 13 endpoints; 79 slew misses at ss, 6 at tt and 0 at ff; 1 capacitance miss. A sign-off run of clocks, slack and electrical on that database failed port skew: 1.13 ns at ``ss_100C_1v60``, 33 of 103 port registers over (``u_sequencer/cmd_modcod_in[1]_reg`` at 5.946 ns against a mean of 4.816 ns), and 0.600 ns at tt. It also showed 28.73 fF on ``u_fbuf/u_fbuf_b0/u_macro/dout1[19]`` against 27.56 fF, and hold -0.042 ns at ff.

The port registers were late because of the clock repeaters. The hub port buffers on the south edge had been given taps for their arrival in the clock tree stage, and repeaters then went in above them. In run E, ``clkbuf_port_9`` hung below ``clkbuf_repeat_7`` on ``clknet_far_2``, and its registers reached 6.25 ns against a mean of 4.79 ns. The ECO stage's port-clock step found no tap near the mean within its reach for every group. Commit 6be1c62 left out nets that feed a bank or port buffer directly. Before the ECO stage, the release run of that commit still had its port registers 0.9 to 1.5 ns after the mean, below ``clkbuf_repeat_4`` on ``clknet_far_2`` (a probe of its ``6_fill.odb``). Commit d905921 therefore gives no repeater to a net with such a buffer anywhere below it. At the tree's estimate, that leaves five nets of the register tree at 0.51 to 0.52 ns (``clknet_far_2`` and the net above it).

Release run 1.1
---------------

``make signoff`` in a clean checkout of commit 79eb27e with an empty build folder. The checkout was brought to later commits by stopping the run and starting ``make signoff`` again in the same folder; each restart reran only the stages whose inputs had changed by content. It went to 066f9bf before its first ECO stage, to 6be1c62 (clock tree stage and after, with the ECO stage of b23f4ef), and to d905921 (clock tree stage and after). Synthesis, floorplan and placement are those of 79eb27e. Its ``3_place.odb`` has the same md5 sum as run D's. At 79eb27e its clock tree and global route stages gave the same figures as run E's. At 6be1c62, before the ECO stage, it had setup -0.479 ns on the frame-bank read path that run E's global route had shown, hold +0.007 ns at ff, and its port registers 0.9 to 1.5 ns after the mean (see above).

At d905921: clock tree -0.067 ns setup and -0.071 ns hold at the estimates, with 7 nets given 11 repeaters and 5 nets left out because they feed bank or port buffers; global route -0.055 ns setup and -0.006 ns hold after its repair (37 gcells over capacity after the main iterations, 0 at the end); detailed route with 0 violations. ECO stage report (``eco.txt``):

.. code-block:: text

   before, on 6_fill.odb
   corner          setup WNS  setup TNS   hold WNS   hold TNS
   ss_100C_1v60        0.372      0.000      0.226      0.000
   tt_025C_1v80        2.927      0.000      0.017      0.000
   ff_n40C_1v95        3.808      0.000     -0.025     -0.041

   eco: 61 port registers given a new clock tap
   eco: 84 signal nets with electrical misses repaired, 5 at SRAM read pins, 21 with a longest wire
   router violations: 0
   antenna violations: 0

   after, on final.odb
   mode   corner         setup WNS setup TNS misses  hold WNS  hold TNS misses   slew    cap fanout
   func   ss_100C_1v60       0.311     0.000      0     0.319     0.000      0     68      2      0
   func   tt_025C_1v80       3.164     0.000      0     0.090     0.000      0      0      2      0
   func   ff_n40C_1v95       3.993     0.000      0     0.014     0.000      0      0      0      0

   eco: setup and hold met at every corner in both modes on the final database

The hand-off check passed (runs/09_handoff_check.txt). The sign-off (runs/09_release_signoff_excerpt.txt) passed 27 checks: DRC, LVS, routing, antenna, IR drop (0.055%), power (134.4 mW), rtl (every output, register and macro input proved), equiv, gatesim, mutants (30 of 30, 18 of 20 control), and clock-pin slew at tt (114.9 ps). Setup was +0.309 ns and hold +0.014 ns. It failed port skew (1.04 ns at ss, 0.581 ns at tt, 9 of 103 core_clk port registers, worst ``u_sequencer/hub_cmd_reject_reg``), slew (68 pins at ss, none at tt or ff) and capacitance (``u_fbuf/u_fbuf_b0/u_macro/dout1[16]`` at 33.36 fF and ``dout1[18]`` at 30.22 fF against 27.56 fF). Its slack check failed only on release 1.0's setup row in signoff/pending, and its record check failed only because runs/signoff.csv still held release 1.0's figures. The pending rows were then rewritten from this run, and runs/signoff.csv was recorded by ``signoff run --record`` on the same database at commit 4f8e771: that whole run ended in SIGNOFF OPEN, with 28 checks passed and clocks and electrical open under their pending rows. ``make -k checks check-faults`` then ran on the same database. The floorplan, scan shift, four-state and clock checks passed, and each failed on its planted fault.

Of the 57 signal pins that miss slew, six lie in the channel between the frame-bank rows. 22 are antenna diodes: 11 in the channel between the queue-bank rows, on a write-data net of bank 0, and 11 in the channel between frame banks a0 and a1. Others are repeaters on the read-data nets of the queue word registers around their banks, and bit 5 of the eight sequencer plan entries on the south edge. Of the 11 clock pins, four are on ``clknet_far_3``, which feeds retimed buffers and so got no repeater, and seven are on ``clknet_clone_4``, which met the limit at the clock tree stage's estimate (a probe of ``final.odb`` with this release's ``feeds_retimed``).

Tried outside the release: taps through a buffer of their own
--------------------------------------------------------------

The port-clock step of the ECO stage was changed to take a tap more than 200 um away through a buffer of its own beside the tap's driver. That added 0.25 ns to the expected arrival and only a stub to the tap net, so up to eight such loads were allowed on a tap. It ran on a copy of the release run's build folder, before the release run's ECO stage. Most hub port groups then found taps at 4.13 to 4.61 ns, where three had found none nearer the mean than 5.1 to 5.25 ns. After the stage: setup +0.322 ns, hold +0.041 ns at ff, 52 slew misses at ss and 1 capacitance miss. A sign-off run of clocks, slack and electrical still failed port skew: 1.041 ns at ss with 12 of 103 registers over, against 9 in the release run, worst ``u_sequencer/hub_cmd_reject_reg`` at 5.837 ns. The change was not kept.
