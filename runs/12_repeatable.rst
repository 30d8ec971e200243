Repeatable flow and robust closure
==================================

Runs of 2026-12-23, each in a clean checkout with its build folder linked to an empty cache folder, at the pinned 8 threads. Two or three runs shared the 15-core machine at a time.

The rebuild of b0bf761
----------------------

A clean clone of b0bf761 (the head of main after release 1.4, with the flow of release 1.4 and the three-round ECO stage), built with ``make signoff`` from an empty build folder on the same kind of machine, did not give release run 1.4's database and did not reach sign-off.

.. list-table::
   :header-rows: 1

   * - Stage (setup at ss_100C_1v60)
     - Release run 1.4 (run K)
     - Rebuild of b0bf761
   * - global placement, HPWL near iteration 388
     - 1,515,697,197
     - 1,510,239,311 (iteration 389)
   * - placement
     - -0.252 ns
     - +0.155 ns
   * - clock tree, after its repair
     - -0.075 ns
     - -0.122 ns
   * - global route, before its repair
     - -0.441 ns
     - -0.480 ns (``u_interpolator/sum_phase[0]_reg`` to ``u_output/sample_i[1]_reg``)
   * - global route, after its repair
     - -0.047 ns
     - -1.838 ns, with GRT-0115
   * - detailed route
     - 0 violations
     - 0 router violations, 2 antenna
   * - ECO round 1, before and after
     - +0.569, then +0.076 ns
     - -4.934, then -1.570 ns, hold -0.086 ns at tt and -0.073 ns at ff, 34 slew misses
   * - ECO round 2
     - nothing to fix
     - stopped: ``invalid command name "NULL"`` at eco.tcl line 320
   * - sign-off
     - SIGNOFF PASS
     - not reached

The rebuild's worst path after the global route repair ran from ``u_fbuf/u_fbuf_b0/u_macro`` port 1 to ``u_fbuf/port1_couple[4]_reg``. The repair had put a ``clkbuf_2`` on a 0.56 pF net with a slew of 4.57 ns, and detailed routing then spent 1,105 s on a database 1.8 ns short.

Causes and changes
------------------

Object order (commit 8f02325). The queue word registers were laid into their strips in the order of their database handles, whose strings hold memory addresses, and the port and bank registers of the tree and ECO stages were taken in the same order. The strips are now filled in the order of the registers' read pins along the bank's edge, and the registers in name order. Every other loop over database objects in flow/ takes them in the database's own order, which follows object creation, or sorts them by name or place; the measuring scripts in tools/ were read for the same pattern.

ECO round 2 (commit 8f02325). The port-clock step named its buffers ``clkbuf_eco_port_N`` in every round, so in a second round ``dbInst_create`` returned NULL for a name that the first round had taken. The buffers and nets now carry their round's name (``eco1``, ``eco2``, ``eco``), and a failed creation stops the stage with its name.

Gate ahead of detailed routing (commits 8f02325 and 0c97e45). The global route stage stops the build, after writing its database and ``grt_gate.txt``, when setup after its repair is below -0.1 ns or when its repair deepened a miss. The bound is derived in the specification, section Implementation gates. The stage's overflow check stays as before.

Global route repair (commit 28422ec). A miss that the repair on placement estimates leaves is repaired once more on the global route's own parasitics.

Non-default rules (commit 0c97e45). See runs A and B below.

RTL (commits e798c8d and bcc86fd). Three path classes had logic on one register-to-register path that no placement could save:

.. list-table::
   :header-rows: 1

   * - Path class
     - Cause
     - Change
   * - ``u_encoder`` to ``u_fbuf`` port 1 address and position
     - a 13-bit adder (interleaved address) ahead of the bank decode and 2 mm of wire, -0.73 ns at global route in run M and -2.45 ns in run L
     - the interleaved addresses are registered in the encoder, loaded with the sum for the next read
   * - queue read, ``read_class_word`` to ``read_data``
     - a 2-bit select fanned out across the die to 32 multiplexers, release run 1.4's worst path
     - each bank's word is gated by a select flop of its own beside it, and the four gated words are ORed
   * - output stage, ``sum_phase`` to ``sample_i``
     - ramp-gain decode, 25 x 7 multiply, rounding and saturation in one cycle, -0.59 ns at global route in run C before its repair
     - the gain is decoded from the E9 tag and registered beside the sums, and saturation moves ahead of the E12 port register

The latency stays 12 cycles: no edge of the specification's latency table moved, and the new registers hold the values that the old logic computed in the same cycle. ``make prove-retime`` proves each changed unit equal to the RTL of 10ce581 in every cycle (the encoder and the queue by k-induction of a miter, the interpolator with the output stage by Yosys's equivalence flow), and ``make prove-retime-fault`` sees each proof fail on a planted fault. The measure runs on the RTL of bcc86fd gave a worst latency of 12 cycles and a worst preamble offset of 3.

Frame-buffer channel (commit 0611be0). See run C below.

Runs A and B: commit 8f02325
----------------------------

Two runs of ``make grt`` side by side on the RTL of release 1.4. Their synthesized netlists and the DEF and netlist of every database up to the tree were identical (``tools/stage_sums.tcl``), and both reproduced run M's placement (-0.182 ns) and tree (-0.816 ns). Both stopped in the antenna repair of the global route stage, at the same place::

    [INFO GRT-0015] Inserted 1317 diodes.
    [ERROR GRT-0183] Net u_registers\/gen_staging\[7\].staging_clk: heap underflow during 3D maze routing.

The same error had stopped run N. From run A's tree, the global route stage with every non-default rule taken off before the first route (199 nets) passed the antenna repair (370 s); from run B's, ``repair_antennas -diode_only`` with the rules kept stopped again with GRT-0183 on ``clknet_0_u_registers/gen_staging[9].staging_clk``. The rules now come off in the global route stage. Without them run A's routed estimate read -1.142 ns against -0.730 ns, on the same ``u_encoder`` paths.

Runs C to G
-----------

Setup at ss_100C_1v60 in the flow's own reports. "Routed" is the global route before its repair, "repaired" after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit and change
     - Placement
     - Tree
     - Routed
     - Repaired
     - Outcome
   * - C
     - 0c97e45: encoder and queue retimed, rules off
     - +1.371
     - +0.003
     - -0.593
     - -0.096
     - routed clean; -0.864 ns before the ECO stage; three ECO rounds, then two slew misses
   * - D
     - bcc86fd: output stage retimed
     - +2.327
     - -0.039
     - +0.111
     - -0.035
     - stopped by the gate, the repair having deepened a miss
   * - E
     - 28422ec: second repair on the global route's parasitics
     - +2.327
     - -0.039
     - +0.111
     - +0.070
     - routed clean; +0.591 ns and hold met at every corner before the ECO stage
   * - G
     - 0611be0: frame-buffer rows 120 um apart
     - +0.613
     - -0.065
     - -0.878
     - -0.059
     - stopped by hand in detailed routing

Run C's worst path after placement and the tree ran from ``u_interpolator/sum_phase[0]_reg`` to ``u_output/sample_q``, with the ramp-gain decode, the multiply and the saturation in one cycle and the sample registers clocked 1.09 ns before the sums. Commit bcc86fd retimed it. On C's routed database the falling-edge read of ``u_fbuf/u_fbuf_b0/u_macro`` port 1 missed by 0.864 ns: ``dout1[21]`` carried 0.37 pF to loads 130 um away in the channel between the frame-buffer rows, a detour of the detailed router, and the SRAM took 2.62 ns to drive it. The ECO stage's first round buffered the read pins and took setup to +0.555 ns. Its second and third rounds ran, the port-clock step with its new names, and left ``wire15012/A`` and ``write_buffer_q0_152/A`` at 0.54 and 0.53 ns of slew, on 558 and 614 um nets that a ``buf_16`` drove. Commit 13dde7d cuts such a net halfway in a later round. Run on a copy of C's ``eco2.odb`` at 4 threads, the last round cut both nets and gave both drivers the strongest buffer.

Runs D and E went through the same stages up to the tree by content, and both read +2.327 ns at placement, -0.039 ns after the tree and +0.111 ns routed. D's repair on placement estimates buffered the wires from ``u_queue/g_class[3].head_valid_reg`` through ``u_builder`` to ``u_sequencer/desc_wait[9]_reg`` with 19 ``clkbuf_1`` repeaters and left -0.035 ns, and the gate stopped the build. E's second repair on the global route's parasitics removed one buffer and swapped one pin's inputs: +0.070 ns.

Run G tried a wider channel between the frame-buffer rows (120 um). The upper row moved up by 55.2 um, the sequencer and builder logic moved with it, and the routed estimate fell to -0.878 ns on ``u_sequencer/sf_count`` to ``search_length`` and ``u_queue`` to ``u_sequencer/build_grant``. E's database with the 65 um channel already met every path class by 1.49 ns or more before the ECO stage, so G was stopped in detailed routing and the channel went back (commit d945783).

Worst slack of each path class on the routed and extracted database before the ECO stage (``tools/path_classes.tcl``, ss_100C_1v60):

.. list-table::
   :header-rows: 1

   * - Path class
     - Release run 1.4 (K)
     - Run C
     - Run E
   * - frame-buffer port 1 read
     - +1.744
     - -0.864
     - +1.880
   * - frame-buffer port 0 read
     - +1.146
     - +2.125
     - +1.763
   * - ``u_encoder`` to ``u_fbuf`` port 1
     - +0.751
     - +3.660
     - +3.851
   * - output stage
     - +0.640
     - +0.555
     - +1.485
   * - queue read
     - +0.569
     - +1.317
     - +2.150

Runs H and I: commit 13dde7d
----------------------------

``make signoff`` in two clean checkouts of 13dde7d, each with its build folder linked to an empty cache folder, started together and run side by side at the pinned 8 threads. Stage times of run H: synthesis 40 s, global placement 375 s, placement 289 s, tree 185 s, global route 346 s, detailed route 1,158 s, fill 7 s, ECO stage 1,627 s (three rounds), hand-off 176 s.

Both runs wrote the same DEF and netlist at every stage, from the synthesized netlist to ``final.def``, ``final.v`` and the final GDS (``make stage-sums``; runs/stage_sums.txt is run H's table, and run I's compares equal at all 26 sums). Their stages up to global route also match run E's, from commit 28422ec, whose flow and RTL up to that stage are the same by content.

.. list-table::
   :header-rows: 1

   * - Database (ss_100C_1v60 setup, ff_n40C_1v95 hold)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Slew / capacitance misses at ss
   * - placement
     - +2.327
     - +0.045
     - not read
   * - tree, after its repair
     - -0.039
     - +0.085
     - not read
   * - global route, routed estimate before the repair
     - +0.111
     - +0.040
     - not read
   * - global route, after both repairs (gate passed)
     - +0.070
     - +0.040
     - not read
   * - ``6_fill.odb``, extracted, before the ECO stage
     - +0.591
     - +0.064 (tt +0.152)
     - 228 / 10
   * - ``eco1.odb``
     - +0.407
     - +0.100
     - 2 / 0
   * - ``eco2.odb`` (one net cut halfway, one SRAM read pin buffered)
     - +0.416
     - +0.100
     - 0 / 0
   * - ``final.odb`` (third round: nothing to fix)
     - +0.416
     - +0.100
     - 0 / 0

The routed database met setup and hold at every corner in both modes before the ECO stage, so hold closes without the stage's help. The stage moved setup by 0.18 ns and repaired the electrical misses that routing left, most of them on nets with antenna diodes. Detailed routing left 4 antenna violations. The first ECO round found 14 after its own rerouting, inserted 48 diodes and ended with none.

Sign-off of runs H and I
~~~~~~~~~~~~~~~~~~~~~~~~

The first ``make signoff`` of each run was stopped by hand during its sign-off command, because runs/signoff.csv still held release 1.4's figures and the record check compares a run's figures with it (run C's sign-off failed that check on setup, power, wire length and excepted endpoints). ``signoff run --record`` on run H's database, from a checkout of cde1de4, ended in ``SIGNOFF PASS barnstaple_rtx: 30 passed; not applicable: frozen, rebuilt, levels, record`` and wrote runs/signoff.csv, committed as 0cce93c. Both checkouts were then moved to 0cce93c, whose stage inputs are those of 13dde7d by content, and ``make signoff`` ran again in each: every stage was kept by its stamps, both sign-offs ended in ``SIGNOFF PASS barnstaple_rtx: 30 passed; not applicable: lock, frozen, rebuilt, levels``, and the floorplan, scan shift, four-state, clock and routed-net checks passed, each failing on its planted fault. ``signoff run --release`` on run H's database from a checkout of 0cce93c ended in ``SIGNOFF PASS barnstaple_rtx: 31 passed; not applicable: frozen, rebuilt, levels`` (runs/12_release_signoff_excerpt.txt), and the hand-off check passed (runs/12_handoff_check.txt).

.. list-table::
   :header-rows: 1

   * - Sign-off figure (run H)
     - Release run 1.4 (K)
     - Release run 1.5 (H)
   * - setup, ss_100C_1v60
     - +0.073 ns
     - +0.415 ns (``u_queue/g_class[3].head_valid_reg`` to ``u_sequencer/build_grant_reg``)
   * - hold, ff_n40C_1v95
     - +0.071 ns
     - +0.100 ns
   * - worst slew, ss_100C_1v60
     - 0.493 ns
     - 0.488 ns (``u_queue/u_queue1/u_macro/addr1[5]``)
   * - core_clk port skew, ss_100C_1v60
     - 0.309 ns
     - 0.248 ns
   * - clock-pin slew, tt_025C_1v80
     - 115.1 ps
     - 113.7 ps
   * - power, tt_025C_1v80
     - 135.4 mW
     - 132.7 mW
   * - cells after synthesis
     - 38,301
     - 39,309

The measure runs on the RTL of 13dde7d and on run H's routed netlist gave a worst latency of 12 cycles and a worst preamble offset of 3 (runs/measured_results.rst). ``make ci`` through ``.ci/run`` passed in a clean clone of 0cce93c with an empty HOME (5 passed, 0 failed).
