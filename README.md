# Barnstaple-RTX

Barnstaple-RTX is the return-link transmitter of a VSAT terminal chip, on sky130hd at 80 MHz. Packets arrive on a 32-bit AXI4-Stream into four QoS queues, are packed into 16-kbit baseband frames with a header and CRC-32, scrambled, turbo encoded with a 16-state duo-binary circular code, mapped to QPSK, 8PSK or 16APSK with pilots and burst preambles, and shaped by a polyphase root-raised-cosine interpolator. One complex 12-bit sample leaves the block on every core clock, which gives 20 Msymbol/s. A mode sequencer moves between a continuous carrier and slot bursts at a symbol time commanded by the hub. The block holds eight `sky130_sram_1kbyte_1rw1r_32x256_8` macros: four class queues and two ping-pong frame buffers of two banks each. Release 1.5 is signed off: two `make signoff` runs of commit 13dde7d from empty build folders wrote the same DEF and netlist at every stage, and each ended in SIGNOFF PASS. signoff/pending is empty.

![layout of the routed L-shaped block, release run 1.5](runs/layout.png)

The picture is the final database of release run 1.5 (run H of runs/12_repeatable.rst); the congestion map of its global route at the inner corner is runs/congestion_inner_corner.png.

## Release 1.5

Release 1.5 is tagged `v1.5`. The flow and RTL of its runs are those of commit 13dde7d, and the later commits up to the tag change only the records, the documents and generated tables, the pictures, runs/signoff.csv, runs/stage_sums.txt, this README and the formal proof of mutant 22, which no stage runs. Its runs, H and I of runs/12_repeatable.rst, were `make signoff` in two clean checkouts of 13dde7d, each with its build folder linked to an empty cache folder, run side by side at the pinned 8 threads. Both wrote the same DEF and netlist at every stage from the synthesized netlist to the final GDS (runs/stage_sums.txt holds run H's checksums, and run I's match all 26). The sign-off command of each first run was stopped by hand, because runs/signoff.csv still held release 1.4's figures, which the record check compares. `signoff run --record` on run H's database, from a checkout of cde1de4 (the flow and RTL of 13dde7d), then ended in `SIGNOFF PASS barnstaple_rtx: 30 passed; not applicable: frozen, rebuilt, levels, record`, and wrote runs/signoff.csv (commit 0cce93c). With that file, `make signoff` ran again in both checkouts at 0cce93c, kept every stage by its content stamps, and ended in `SIGNOFF PASS barnstaple_rtx: 30 passed; not applicable: lock, frozen, rebuilt, levels` in both (the lock check had nothing to compare in those checkouts and passed in the release sign-off). The floorplan, scan shift, four-state, clock and routed-net checks then passed on each database, and each failed on its planted fault. `signoff run --release` on run H's database at 0cce93c ended in `SIGNOFF PASS barnstaple_rtx: 31 passed; not applicable: frozen, rebuilt, levels` (runs/12_release_signoff_excerpt.txt). The hand-off check of run H passed (runs/12_handoff_check.txt: HANDOFF PASS).

Release 1.4 (tag `v1.4`, flow and RTL of 158cadc) is run K of runs/11_empty_folder.rst, and the releases before it are described in runs/10_clock_timing.rst, runs/09_word_strips.rst and runs/08_east_arm.rst.

## Why release 1.5

Release 1.4 was signed off in one run, and a clean checkout did not rebuild it. A clean clone of b0bf761, the head of main after release 1.4, built with `make signoff` from an empty build folder at the pinned 8 threads, placed differently (HPWL 1,510,239,311 against 1,515,697,197 near iteration 388), left -1.838 ns of setup after the global route stage's repair where release run 1.4 had -0.047 ns, spent 1,105 s routing that database, and stopped in the second round of the ECO stage (`invalid command name "NULL"`) without reaching sign-off. Its worst path was the falling-edge read of `u_fbuf/u_fbuf_b0/u_macro` port 1, and the full table is in runs/12_repeatable.rst. The flow's result depended on where memory was allocated, and its closure on one favourable placement.

## What release 1.5 changes

- Repeatable flow. The queue word registers are laid into their strips in the order of their read pins, and the port and bank registers of the tree and ECO stages are taken in name order, where all three had followed their database handles, whose strings hold memory addresses (8f02325). Every other loop over database objects in flow/ follows the database's own order or sorts by name or place. `make stage-sums` writes the DEF and netlist checksums of every stage database, `make repeat-check` compares them with runs/stage_sums.txt and names the first stage that differs, and `make repeat-fault` shows the compare failing on a database with one cell moved by a site. Runs H and I, from empty build folders on the same commit, matched at every stage, and runs A and B of 8f02325 had matched up to the tree.
- Closure that does not depend on one placement. Three path classes had logic that no placement could save, and are retimed within the fixed 12-cycle latency: the encoder's interleaved addresses come from registers (e798c8d), each queue bank's read word is gated by its own select flop and the four are ORed (e798c8d), and the output stage's ramp gain is registered beside the sums and its saturation moved ahead of the E12 port register (bcc86fd). `make prove-retime` proves each changed unit equal to the RTL of 10ce581 in every cycle, and `make prove-retime-fault` sees each proof fail on a planted fault. The fourth class, the falling-edge frame-buffer read, stays with the 65 um channel: run C missed it by 0.864 ns before the ECO stage after a detour of its read net, the ECO stage's read-pin buffers recovered it, and a 120 um channel (run G) moved the sequencer's paths to -0.878 ns at global route and was taken back (d945783). On release run 1.5's routed database before the ECO stage every one of these classes has at least 1.49 ns, against 0.57 to 1.74 ns in release run 1.4 (runs/12_repeatable.rst), and the worst path is now `u_queue/g_class[3].head_valid_reg` to `u_sequencer/build_grant_reg`.
- The global route stage gates detailed routing. It stops the build, with its database and `grt_gate.txt`, when setup after its repair is below -0.1 ns or when its repair deepened a miss (the bound is derived in the specification, section Implementation gates). A miss that the repair on placement estimates leaves is repaired once more on the global route's own parasitics (28422ec): in run D the first repair took +0.111 ns to -0.035 ns and the gate stopped the build, and in run E the second repair gave +0.070 ns. The tree's non-default rules come off ahead of the first route, since the antenna repair stopped with GRT-0183 on a gated clock net with them in runs N, A and B (0c97e45).
- The ECO stage. Its port-clock buffers are named after their round, which fixes the stop of the rebuild's second round, and a net that still misses after an earlier round is cut halfway and given the strongest driver (13dde7d). In release run 1.5 the routed database met setup (+0.591 ns) and hold (+0.064 ns at ff_n40C_1v95) at every corner before the stage, which moved setup by 0.18 ns, cleared 228 slew and 10 capacitance misses in two rounds, and found nothing to fix in its third.

## RTL freeze

The RTL was frozen at commit 956d9a3 with the outline fixed from 45% starting utilization of that netlist: core 2189.14 x 2189.60 um, die 2209.38 x 2211.36 um as a bounding box, notch 730.02 x 1096.16 um of the core at the northeast corner, L-shaped core area 3,993,122 um2. Since then the RTL has changed twice for a failing testbench run: a ring write reported refused at a slow core clock was still carried out (cf33ac8, now held until a commit toggle), and superframes shorter than the slot search can serve were accepted (10ce581, now refused below 25,023 symbols). For release 1.5 it changed for timing, in three units, with every port's behaviour in every cycle kept and proved equal to the RTL of 10ce581 (e798c8d and bcc86fd, `make prove-retime`).

## Targets and results

The layout figures come from release run 1.5, run H of runs/12_repeatable.rst (the recording sign-off run on its database; runs/signoff.csv): the RTL of 13dde7d on the L-shaped die, every stage of that commit from an empty build folder. Run I, its twin, gave the same database. Earlier runs are in runs/runs.rst. Testbench figures come from the sign-off bench of that run and from runs/measured_results.rst.

| Target | Bound | Measured | Run |
|---|---|---|---|
| symbol rate | at least 20 Msymbol/s | 20.000 | sign-off bench, `workload` |
| latency, frame-buffer read address to sample | at most 12 cycles | 12, every modcod and grid phase, on the RTL of 13dde7d and on the routed netlist of release run 1.5 | runs/measured_results.rst |
| first preamble against the commanded time | at most 4 cycles | 3 at worst, every modcod, RTL and routed netlist | runs/measured_results.rst |
| taps per branch, count nearest 36,000 cells | 6 to 12 | 6 (39,309 cells after synthesis; 38,396 without buffers and ties against the size bar of 54,000) | sign-off, size |
| die area | at most 4,886,000 um2 | 4,885,735 um2 as sign-off reads it (the bounding box); the L itself is 4,067,293 um2 | release run 1.5 |
| setup, every mode and corner | slack at least 0 | +0.415 ns (func, ss_100C_1v60, `u_queue/g_class[3].head_valid_reg` to `u_sequencer/build_grant_reg`) | release run 1.5 |
| hold, every mode and corner | slack at least 0 | +0.100 ns (ff_n40C_1v95, `u_encoder/control_select[18]_reg` to `u_encoder/late_select[18]_reg`) | release run 1.5 |
| hold before the ECO stage | slack at least 0 | +0.064 ns at ff_n40C_1v95, +0.152 ns at tt_025C_1v80, met in both modes (the stage's own extraction) | release run 1.5 |
| slew, capacitance, fanout | Liberty and SDC limits | no miss at any corner in either mode; worst slew 0.488 ns against 0.5 ns (`u_queue/u_queue1/u_macro/addr1[5]`, ss), worst capacitance 21.29 fF against 27.56 fF | release run 1.5 |
| port registers against the mean clock arrival | within 0.5 ns | 0.248 ns at ss_100C_1v60, 0.158 ns at tt, 0.112 ns at ff, 102 core_clk port registers; axis_clk 0.174 ns and ring_clk 0.271 ns against 0.6 and 1.5 ns | release run 1.5 |
| clock-pin slew at tt_025C_1v80 | at most 150 ps | 113.7 ps | release run 1.5 |
| routing overflow, router and antenna violations | 0 | 0, 0, 0 | release run 1.5 |
| DRC and LVS | clean | clean | release run 1.5 |
| static IR drop per rail | at most 3% | 0.055% over the met5 supply pins | release run 1.5; doc/generated/ir.rst |
| power at the workload's activity | | 132.7 mW at tt_025C_1v80 | release run 1.5, power |
| rtl proof | every point | passed: every output, register and macro input proved; the scan outputs are not compared | release run 1.5, rtl |
| mutants | at least 85% of all (26 of 30) and 70% of control (14 of 20) | passed, 29 of 30 and 18 of 20. Survivor 22 is proved to change nothing at the ports in functional mode (`make prove-mutant-interleaved`), and the two control survivors (97 and 111) are in the sequencer's gap counter, which `make prove-gap` proves change nothing | release run 1.5, mutants; formal/ |
| repeat | the same database from every clean rebuild | runs H and I: the same DEF and netlist at all 26 checksums | runs/stage_sums.txt, `make repeat-check` |

## What is closed and what is open

Release 1.5 is signed off: the sign-off of release run 1.5 ended in SIGNOFF PASS with 30 checks passed and none open, and signoff/pending has no row.

Closed: the specification and interface, including the ring write outcome, the minimum superframe length and the unbounded packet length; the reference model and its vectors; the RTL at full size, with the three retimed units proved equal to the frozen RTL; the testbench (the sign-off runs, and long runs in `tb/bench.mk` for all fifteen modcods in whole frames, 16,385-word packets, the longest slot plan, the shortest superframe and the ring at a slow core clock); the two measured results on the RTL and the routed netlist; coverage and mutants; the rtl proof; the L-shaped die from an empty build folder through detailed routing, the same database from two rebuilds; setup and hold at every corner and mode, hold also before the ECO stage; port skew of every clock at every corner; slew, capacitance and fanout at every corner; clock-pin slew; DRC and LVS; antenna, routing, IR drop and power; the hand-off views and their checks from the final database of release run 1.5, with the abstract cut to the L; the integration notes, regenerated from that run; the global route stage's gate; the ECO stage in three rounds, routing-clean, part of `make signoff`, with a check that every net has a wire.

Open: nothing in signoff/pending.

Known weaknesses that no check flags:

- The repeat was shown on one machine: runs H and I started together on the same 15-core machine at 8 threads each, and run E's stages up to global route, from another commit with the same stage inputs, matched them too. No tool step differed between runs at a fixed thread count. A run on another machine or at another thread count has not been compared.
- The falling-edge frame-buffer read depends on the router's path through the 65 um channel between the frame-buffer rows. In run C a read net detoured, carried 0.37 pF and missed by 0.864 ns before the ECO stage, whose read-pin buffers then took it to +0.555 ns. In the release run that class has +1.880 ns before the stage. A 120 um channel (run G) made the sequencer's paths worse and was taken back, so no floorplan change guards this class yet.
- After the RTL changes the tightest paths at global route run from `u_queue/g_class[3].head_valid_reg` through `u_builder` to `u_sequencer/build_grant_reg` and `desc_wait`, across about 2 mm of wire. The repair on placement estimates made them worse in run D, and the second repair on the global route's parasitics recovered them. No RTL change was made for them.
- The tree's non-default rules are taken off before global routing, so clock nets route at the default width and spacing. This avoided GRT-0183 in the antenna repair. The clock-pin slew and port-skew checks pass without the rules, and their coupling to neighbouring nets is not analysed beyond the extracted parasitics.
- The gate's bound of -0.1 ns is derived from one run's gap between global route and the extracted database (release run 1.4). In the release run the worst path went from +0.070 ns at global route to +0.591 ns extracted.
- The ECO stage does not repair what the antenna diodes of its last round's routing add. In the release run the third round had nothing to fix.
- The first `make signoff` of runs H and I was stopped by hand during the sign-off command, since runs/signoff.csv then held release 1.4's figures and the record check would have failed on the new RTL's. The sign-off of each was run again with `make signoff` once the release run's figures were recorded, with every stage kept by its content stamps.
- Mutant 22 (`read_left != 2'd0` stuck at 1 in the logic of `u_encoder.tx_interleaved`) survives the sign-off's mutation check. `make prove-mutant-interleaved` proves that it changes nothing at the block's ports in functional mode, under assumptions on the sequencer's issue spacing that are read from the RTL and not proved. Scan shift would show it.
- The output stage's proof uses Yosys's equivalence flow, in which the merged products and the gated delay line are stepped on every cycle. The encoder and queue proofs are k-inductions of full miters, and the queue proof uses a two-word SRAM model.
- Run J's database, reports and logs were lost with its machine before its records landed; its record gives the figures read from its logs during the run.
- Up to release 1.1 the clock tree stage chose its repeaters and the taps of its bank and port buffers on stale timer figures (runs/10_clock_timing.rst); it now tells the timer of its database edits with `sta::network_changed_non_sdc`, an internal OpenSTA call, and runs its repairs in a session of their own because `repair_design` failed after that call.
- The ring node and the register block lie in the east arm, about 1.4 mm from the `ring_` pins on the south edge's west part, against the plan's "port registers beside their pins"; the 50 ns ring clock leaves room, and the clocks check passes its port registers.
- The ECO stage's port-clock step times its choice of tap on the extracted parasitics of the old connection; the new wires are judged only by the final extraction.
- The npc.2 step of the ECO stage moves only cells that the stage locks; the placement stages before it do not know the rule.
- `make signoff` stops after the sign-off command when that fails, so the project's own checks and planted faults then run only as `make -k checks check-faults`. In release runs H and I the second sign-off passed, and `make signoff` ran them.
- A ring reset after byte 5 has left completes a write whose reply may be cut, so the master must read the register back.
- SF_LENGTH is enforced only at the register. A hub that sends `hub_sof` more often than the length restarts the superframe early. Slot starts and command times at or above SF_LENGTH are not checked, and a write of the two halves in the wrong order can be refused although the final length is legal.
- The reasoning behind the minimum superframe length (a command at the longest notice while a QPSK 1/3 burst launches) is not tested, only the refusals and the wrap timing.
- The catch of the ring request-toggle mutant depends on the clock alignment at a 20 ns core period. The data bytes of a write's reply are not checked.
- The sign-off modcod run cuts ten of the fourteen cut modcods' frames, so their frame ends and later pilot blocks are checked only in `make bench-long` and the measure runs. Latency is measured on data symbols only.
- The netlist measure runs use the bench's own non-blocking models for scan flip-flops and clock gates, because Verilator ignores the kit models' delays.
- The scan shift simulation runs without delays, so it proves chain connectivity, order, domain and length, not shift timing. The clock report has no pass limits of its own.
- The SRAM views are typical only, so every timing figure across a macro is an estimate.
- `write_abstract_lef` writes a rectangle over an L die and `write_timing_model` writes the supply pins as inputs. The abstract is cut to the L by a committed script, and its SIZE stays the bounding box.
- The global route stage's overflow check reads only the first global route's congestion table, not the incremental reroutes after its two repairs, whose congestion files it only counts.
- Synthesis keeps equal registers that the RTL duplicates (for example the top Gray and binary pointer bits), a few hundred cells in all.
- Placement regions with a group could not be used: the global placer counts the die's fixed area into a region and sets a negative target density (runs/08_east_arm.rst).
- The mutation check's verdict on a hard mutant can depend on the machine's speed: mutant 19 (`u_encoder.late_parity` never reset) was left undecided in release run 1.3's sign-off and proved equivalent in the others.

Only a `signoff run` that ends in SIGNOFF PASS signs the block off.

## Using the repository

Tools the project needs, all installed on the build machine: `signoff` (the sign-off command), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the sky130A PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement with the placed-database check, the early sign-off run and the floorplan check |
| `make place`, `make route`, `make finish`, `make eco` | the flow to placement, global and detailed routing, fill, and the ECO stage (up to three rounds on the routed database; a round with nothing to fix copies its input) that writes the final database and GDS; the global route stage stops the build at its gate (`build/barnstaple_rtx/reports/grt_gate.txt`) |
| `make handoff` | LEF, Liberty per corner, netlist, SPEF and SDC in `build/barnstaple_rtx/handoff/` |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/barnstaple_rtx.toml` and the project's own checks with their planted faults |
| `make bench-long`, `make bench-ring-slow`, `make measure-rtl`, `make measure-netlist` | the long testbench runs and the two measured results |
| `make prove-gap`, `make prove-mutant-interleaved` | the proofs that the surviving gap-counter mutants and mutant 22 change nothing (outside CI), with `make prove-mutant-interleaved-fault` |
| `make prove-retime`, `make prove-retime-fault` | the proofs that the retimed encoder, queue and output stage equal the frozen RTL, and the planted faults that each must catch |
| `make stage-sums`, `make repeat-check`, `make repeat-fault` | the DEF and netlist checksums of every stage database, their compare with the release run's (runs/stage_sums.txt, first differing stage named), and the fault that the compare must catch |
| `make checks`, `make check-faults` | the floorplan, scan shift, four-state, clock and routed-net checks, and the faults that each must catch |
| `python3 model/make_cases.py` | writes the test vectors in `tests/cases/` again |

`make ci` (through `.ci/run`) passed in a clean clone of commit 0cce93c with an empty HOME and an empty build folder (5 passed, 0 failed), in about 23 minutes while three sign-off runs shared the machine. The commits after it change only the records, the documents and generated tables, and this README.

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files, and a stage reruns only when the content of its inputs changes.

## Documents

- doc/specification.rst: the design, floorplan and clocking, the reference for the testbench
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/bank_map.rst: the eight banks and their use
- doc/design_review.rst: the faults found in the plan and what covers each
- doc/integration.rst: hand-off views and notes for chip integration
- runs/: the run table, a record of each run that decided something, the layout and the congestion map at the inner corner
