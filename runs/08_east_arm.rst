East-arm placement of the interpolator, and the ECO stage's port-clock and npc.2 steps
====================================================================================

Runs of 2026-12-22, evening, on the current RTL, 8 threads each. The build folder started empty, so run B was first rebuilt from synthesis (flow of commit b681931; it reproduced run B, see below) and the change was judged against that rebuild at global route.

Failed attempt: a region for the east arm, ninth try
----------------------------------------------------

The interpolator, mapper and output stage (20,465 cells, 159,629 um2 with the interpolator's padding) were put in a group with an INCLUSIVE region over the whole east arm (1674.6, 10.9)-(2199.3, 1104.3) um, 573,684 um2, a density of 0.278, for a first pass without timing and a timing-driven incremental pass after the region was dissolved. The placer counted the die's fixed area into the region and gave it a negative target density:

.. code-block:: text

   [INFO GPL-0015] Region area:                573684.230 um^2
   [INFO GPL-0017] Fixed instances area:       3039159.795 um^2
   [INFO GPL-0019] Utilization:                    -5.843 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0500.

The region's overflow stayed at 1.199 for every iteration, and all 20,465 cells ended on one point (1859, 203) um. This explains the divergence (GPL-0305, GPL-0307) of the earlier region attempts of runs/07_interpolator_region.rst. The flag ``-disable_timing_driven``, which the command's help lists, was refused (``[ERROR STA-0562] global_placement -disable_timing_driven is not a known keyword or flag``). Regions are not used for this.

The fix: the working coefficient registers held for global placement
--------------------------------------------------------------------

The interpolator is pulled west by the 288 working coefficient registers of the register block (``u_registers/coefficients[*]_reg``, which feed every tap) and east by the sample pins at the notch's inner corner. flow/global_place.tcl now places those 288 registers in a grid in the east arm, (1719.6, 764.3)-(2159.3, 1004.3) um, 45 um in from the arm's west side and 100 to 340 um under the notch, as FIRM for the timing-driven global placement only, and sets them PLACED again after it. Cell positions after global placement, 10th to 90th percentile (flow log ``3_gpl.log``):

.. code-block:: text

   u_interpolator    17039 cells x   1719..  2074 y    546..  1064
   u_output           2880 cells x   1341..  1703 y    953..  1170
   u_mapper            191 cells x   1684..  1749 y    375..   505
   u_registers        1684 cells x   1789..  1949 y    400..   954
   u_ring              260 cells x   1702..  1787 y    402..   461
   u_sequencer        5625 cells x   1686..  1906 y     35..   309
   u_encoder          1607 cells x   1019..  2061 y     33..   551
   u_queue            3768 cells x    255..   473 y    948..  1184

Run B placed the interpolator at x 569..1872, y 911..1259 (runs/07_interpolator_region.rst). The register block followed its coefficient registers east, and the ring node with it, so the ring node's port registers now lie about 1.4 mm from the ``ring_`` pins on the south edge's west part (a weakness listed in the README; the ring clock's 50 ns period leaves room, and the sign-off clocks check judges its port registers).

Stage figures, flow reports at ``ss_100C_1v60`` (setup) and ``ff_n40C_1v95`` (hold), func mode:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run B rebuilt: setup WNS / TNS, hold WNS (ns)
     - East arm: setup WNS / TNS, hold WNS (ns)
   * - placement (estimates)
     - +0.184 / 0, +0.021
     - -0.680 / -0.680, +0.024
   * - clock tree (estimates)
     - +0.012 / 0, +0.078
     - -0.935 / -0.935, +0.091
   * - global route, before its repair
     - -1.523 / -39.2, -1.134 (ss)
     - -0.682 / -12.5, +0.021
   * - global route, after its repair
     - -1.620 / -58.3, -1.134 (ss)
     - -0.691 / -12.3, +0.021
   * - gcells over capacity after the main global-route iterations
     - 58
     - 15
   * - global-route wire length
     - 3,241,633 um
     - 3,115,011 um
   * - mean core_clk arrival at the tree stage (ss)
     - 5.993 ns
     - 4.701 ns

The placement estimate is worse, but the gap between placement and global route is gone (the routed figure is better than the estimate), and hold is met at global route. The worst global-route path now runs from ``u_interpolator/sum_ramp[0]_reg`` through the output stage's ramp multiplication to ``u_output/sample_q[3]_reg`` (11.9 ns of logic and wire at ``ss_100C_1v60``), no longer through a detoured net.

Routed, before the ECO stage, on extracted parasitics (ECO stage report, ``eco.txt``):

.. code-block:: text

   run B rebuilt
   mode   corner         setup WNS setup TNS misses  hold WNS  hold TNS misses   slew    cap fanout
   func   ss_100C_1v60      -1.997   -60.967     56    -1.830  -182.817    325    506     15      0
   func   tt_025C_1v80       2.365     0.000      0    -1.178  -161.101    413    130     10      0
   func   ff_n40C_1v95       3.415     0.000      0    -0.759  -101.334    403     65      7      0

   east arm
   mode   corner         setup WNS setup TNS misses  hold WNS  hold TNS misses   slew    cap fanout
   func   ss_100C_1v60      -0.544    -3.312     11    -0.253    -0.278      2    303     13      2
   func   tt_025C_1v80       2.150     0.000      0    -0.268    -0.607      6     43     12      2
   func   ff_n40C_1v95       3.274     0.000      0    -0.209    -0.688     10      2      9      2

The ECO stage
-------------

Three changes, each from a run of this session:

- All three corners are timed and repaired. On run B rebuilt the stage then met hold at every corner (ss +0.260, tt +0.034, ff +0.046 ns), where it had left -0.026 ns at ``tt_025C_1v80``; setup -1.608 ns, 206 slew misses, no capacitance miss. The stage no longer stops on unmet slack: it writes the views and the line ``eco: slack NOT MET after the edits: ...`` to its report, and the sign-off command judges the slack.
- Buffer removal is left out of its setup repair: on the east-arm database the incremental router stopped with ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.`` after the repair removed a buffer.
- Port registers more than 0.3 ns from the mean clock arrival at ``ss_100C_1v60`` get a nearer tap (flow/port_clocks.tcl). On the routed east-arm database the dedicated port buffers of the hub inputs arrived 0.50 to 0.55 ns after the mean of 4.635 ns, just over the 0.5 ns that sign-off allows (a probe of the filled database with its extracted parasitics), so each such buffer was moved to a tap of the ungated tree nearer the mean, at most three new loads a tap, a branch of the tree up to 1,000 um away or a leaf up to 150 um away. A first version reconnected after the placement estimates and stopped the repairs with ``[ERROR EST-0104] inconsistent parasitics state``; it now runs on the extracted parasitics before them. On the east-arm database that version moved 56 registers (``eco_port_clocks.txt``), and the sign-off clocks check passed port skew at every corner. It counted a net with registers and single-register sink buffers as a branch, though, and hung port buffers on two such leaves up to 549 um away; the sign-off then failed the clock-pin slew at ``tt_025C_1v80`` on those two leaves (167.6 ps against 150 ps, 14 pins, ``clknet_leaf_280_core_clk_regs`` and ``clknet_leaf_199_core_clk_regs``). The step now treats every net that clocks a register directly as a leaf, taken only within 150 um as in the tree stage, and takes branches up to 1,000 um away (a probe on the same database then found a tap for every one of the 17 port clock nets).
- Abutting cells whose nitride poly cut (NPC) shapes break npc.2 are moved apart. tools/npc_edges.py cuts each cell's NPC to strips along its edges in the four row orientations, abuts every right strip to every left strip and runs a space and notch check of 0.27 um on the pair (102 distinct strips a side, 2,300 of the 10,404 pairs of strips break the rule). On the database of run B, which the sign-off DRC had marked once at (624.76, 1108.16) um, the table flags exactly one abutment, ``u_interpolator/_6821_`` (``and2_0``, MX) at (624.68, 1107.04) um beside an ``o21ai_1``: the same pair (the signoff run ``--only drc`` on run B rebuilt after its ECO stage still showed that marker). On the east-arm database it found none.

After the stage on the east-arm database, on the final database's own parasitics:

.. code-block:: text

   mode   corner         setup WNS setup TNS misses  hold WNS  hold TNS misses   slew    cap fanout
   func   ss_100C_1v60      -0.424    -2.105     10     0.192     0.000      0     84      0      0
   func   tt_025C_1v80       2.199     0.000      0     0.034     0.000      0     11      0      0
   func   ff_n40C_1v95       3.297     0.000      0    -0.002    -0.002      1      2      0      0

   router violations: 0
   antenna violations: 0

The stage took 19 minutes with two routing sessions (the first stopped with DRT-1231 on ``u_builder/frame_number[1]_reg/RESET_B``, whose wire the next one removed). The sign-off of this database is in runs/08_signoff_excerpt.txt: 26 checks passed, DRC clean (no npc.2), port skew met at every corner; setup -0.426 ns on the read path of ``u_queue/u_queue0`` into ``u_queue/bank_word[0][*]_reg``, hold -0.001 ns at ``ff_n40C_1v95`` on one scan-data pin, 85 slew misses at ``ss_100C_1v60``, and the clock-pin slew miss at ``tt_025C_1v80`` described above.

The release run
---------------

``make signoff`` in a clean checkout of commit af81f80 with an empty build folder; the checkout was brought to commits 602d80a and ebfd551 before its ECO stage began (both change only the ECO stage: hold repaired to 0.1 ns, and the leaf rule of the port-clock step). Every stage before the ECO stage gave the same databases as the east-arm run up to placement (equal md5 sums of ``2_floorplan.odb`` to ``3_place.odb``), but the clock tree stage gave a different tree from the same placed database, so the later databases differ: the clock tree stage does not repeat exactly at the pinned thread count.

Its ECO stage then stopped: the port-clock step had hung ``clkbuf_port_16`` on ``clknet_4_2_0_core_clk_regs`` 605 um away, past the frame bank ``u_fbuf/u_fbuf_b0``, and the router left four shorts between that net and the macro (``violation type: Short``, ``srcs: inst:u_fbuf\/u_fbuf_b0\/u_macro net:clknet_4_2_0_core_clk_regs``, on met1 and met2 from y 121 to 518 um) through all its optimization iterations, so the stage wrote ``unclean.odb`` and ended in an error. Commit 827d4e9 takes no tap whose box with the buffer crosses an SRAM, and ``make signoff`` was run again in the same folder, which reran the ECO stage and all after it. The stage routed clean (two sessions, after DRT-1231 on ``u_builder/frame_number[1]_reg/RESET_B``) and, on the final database's own parasitics:

.. code-block:: text

   mode   corner         setup WNS setup TNS misses  hold WNS  hold TNS misses   slew    cap fanout
   func   ss_100C_1v60      -0.525    -2.005      9     0.294     0.000      0    113      0      0
   func   tt_025C_1v80       2.137     0.000      0     0.070     0.000      0     11      0      0
   func   ff_n40C_1v95       3.257     0.000      0     0.020     0.000      0      2      0      0

Its sign-off (runs/08_release_signoff_excerpt.txt): 26 checks passed, DRC and LVS clean, hold, port skew and clock-pin slew met at every corner; setup -0.527 ns on 9 endpoints of the same queue-bank read path, 113 slew misses at ``ss_100C_1v60``. The failing pending items of that run are rows of run B that this database no longer breaks; the rows were rewritten from it. ``make signoff`` stops once the sign-off command fails, so the project's own checks ran after it as ``make -k checks check-faults`` on the same database: floorplan, scan shift, four-state and clock checks passed, and each caught its planted fault.
