# Barnstaple-RTX

Barnstaple-RTX is the return-link transmitter of a VSAT terminal chip, on sky130hd at 80 MHz. Packets arrive on a 32-bit AXI4-Stream into four QoS queues, are packed into 16-kbit baseband frames with a header and CRC-32, scrambled, turbo encoded with a 16-state duo-binary circular code, mapped to QPSK, 8PSK or 16APSK with pilots and burst preambles, and shaped by a polyphase root-raised-cosine interpolator. One complex 12-bit sample leaves the block on every core clock, which gives 20 Msymbol/s. A mode sequencer moves between a continuous carrier and slot bursts at a symbol time commanded by the hub. The block holds eight `sky130_sram_1kbyte_1rw1r_32x256_8` macros: four class queues and two ping-pong frame buffers of two banks each. Release 1.4 is signed off: its whole sign-off run, from a clean checkout and an empty build folder, ended in SIGNOFF PASS, and signoff/pending is empty.

![layout of the routed L-shaped block, release run 1.4](runs/layout.png)

The picture is the final database of release run 1.4 (below); the congestion map of its global route at the inner corner is runs/congestion_inner_corner.png.

## Release 1.4

Release 1.4 is tagged `v1.4`; the flow and RTL of its run are those of commit 158cadc, and the later commits up to the tag change only the records, the documents, the generated tables, the pictures, runs/signoff.csv, this README and a measuring script, tools/hold_gap.tcl with tools/hold_gap.py, which no stage runs. Its run, release run 1.4 (run K of runs/11_empty_folder.rst), was `make signoff` in a clean checkout of 158cadc with its build folder linked to an empty cache folder: every stage from synthesis to the ECO stage, the hand-off and its check (HANDOFF PASS, runs/11_handoff_check.txt), the whole sign-off, and the project's own checks with their planted faults. The sign-off ended in `SIGNOFF PASS barnstaple_rtx: 31 passed; not applicable: frozen, rebuilt, levels` (runs/11_release_signoff_excerpt.txt). The floorplan, scan shift, four-state, clock and routed-net checks then passed on its database, and each failed on its planted fault. runs/signoff.csv was then recorded from it by `signoff run --record` on the same database at commit 80b5bc6, whose whole run ended in `SIGNOFF PASS barnstaple_rtx: 30 passed; not applicable: frozen, rebuilt, levels, record` (record writes the figures and compares none).

Against release 1.3 it closes the last open item, slew: no slew, capacitance or fanout miss at any corner in either mode, where release 1.3 had 3 slew misses at ss_100C_1v60. The ECO stage of commit 158cadc gives a net across a bank with no open side the strongest driver of its kind, treats a pin span of under 10 um into a bank's side as not across it, repairs setup to a 0.3 ns margin, starts its incremental global route ahead of its port-clock step, and stops on any net left without a wire after detailed routing. Run J (runs/11_empty_folder.rst), the first run of this flow from an empty build folder, had ended in SIGNOFF FAIL on one such net, the port-clock step's new tap net, which was the cause of the last of those changes.

Release 1.3 (tag `v1.3`, flow of commit 5e63c4d) is run I of runs/10_clock_timing.rst: 3 slew misses at ss_100C_1v60, the rest met, SIGNOFF OPEN in its recording run. Release 1.2 (tag `v1.2`) and the runs before it are in runs/10_clock_timing.rst; release 1.1 (tag `v1.1`) is described in runs/09_word_strips.rst, and release 1.0 (tag `v1.0`) in runs/08_east_arm.rst.

## Since release 1.4

The flow at the head of main is that of release 1.4 with one change, in the ECO stage (commit b284a2f): up to three rounds in place of two, so that antenna diodes that the second round's router adds after its electrical repair get a repair of their own. A round with nothing to fix copies its input and says so. Run by hand on a copy of release run 1.4's build folder from its first round's output (`eco1.odb`), the second and third rounds of b284a2f found nothing to fix, and `final.def` came out byte for byte the same as release run 1.4's (runs/11_empty_folder.rst). No whole run of the flow has used it.

Two runs tried to make global placement repeatable by laying the queue word registers into their strips in an order that does not depend on memory addresses (runs/11_empty_folder.rst, section Runs L and M): in name order, setup was -3.118 ns after the tree; in the order of their read pins, -0.729 ns after the global route stage's repair, against -0.047 ns in release run 1.4. Both were stopped at global route, and the flow went back to release 1.4's order (commit 4010020). Run N, a hold margin of 0.1 ns at global route on release run 1.4's tree, stopped in the router's antenna repair (GRT-0183), and that change went back too (commit b960cd4).

## RTL freeze

The RTL was frozen at commit 956d9a3 with the outline fixed from 45% starting utilization of that netlist: core 2189.14 x 2189.60 um, die 2209.38 x 2211.36 um as a bounding box, notch 730.02 x 1096.16 um of the core at the northeast corner, L-shaped core area 3,993,122 um2. Since then the RTL has changed twice, each time for a failing testbench run: a ring write reported refused at a slow core clock was still carried out (cf33ac8, now held until a commit toggle), and superframes shorter than the slot search can serve were accepted (10ce581, now refused below 25,023 symbols).

## Targets and results

The layout figures come from release run 1.4 (runs/11_empty_folder.rst, section Run K; runs/11_release_signoff_excerpt.txt): the current RTL on the L-shaped die, every stage of commit 158cadc from an empty build folder. Earlier runs are in runs/runs.rst. Testbench figures come from the sign-off bench of that run and from runs/measured_results.rst.

| Target | Bound | Measured | Run |
|---|---|---|---|
| symbol rate | at least 20 Msymbol/s | 20.000 | sign-off bench, `workload` |
| latency, frame-buffer read address to sample | at most 12 cycles | 12, every modcod and grid phase, on the RTL of 158cadc and on the routed netlist of release run 1.4 | runs/measured_results.rst |
| first preamble against the commanded time | at most 4 cycles | 3 at worst, every modcod, RTL and routed netlist | runs/measured_results.rst |
| taps per branch, count nearest 36,000 cells | 6 to 12 | 6 (38,301 cells after synthesis; 37,408 without buffers and ties against the size bar of 54,000) | sign-off, size |
| die area | at most 4,886,000 um2 | 4,885,735 um2 as sign-off reads it (the bounding box); the L itself is 4,067,293 um2 | release run 1.4 |
| setup, every mode and corner | slack at least 0 | +0.073 ns (func, ss_100C_1v60, `u_queue/read_class_word[1]_reg` to `u_queue/read_data[11]_reg`) | release run 1.4 |
| hold, every mode and corner | slack at least 0 | +0.071 ns (ff_n40C_1v95, `u_sequencer/search_snapshot[0]_reg` to `search_value[0]_reg`) | release run 1.4 |
| slew, capacitance, fanout | Liberty and SDC limits | no miss at any corner in either mode; worst slew 0.493 ns against 0.5 ns (`u_fbuf/u_fbuf_a1/u_macro/addr1[7]`, ss), worst capacitance 22.09 fF against 27.56 fF | release run 1.4 |
| port registers against the mean clock arrival | within 0.5 ns | 0.309 ns at ss_100C_1v60, 0.186 ns at tt, 0.118 ns at ff, 103 core_clk port registers; axis_clk 0.151 ns and ring_clk 0.238 ns against 0.6 and 1.5 ns | release run 1.4 |
| clock-pin slew at tt_025C_1v80 | at most 150 ps | 115.1 ps | release run 1.4 |
| routing overflow, router and antenna violations | 0 | 0, 0, 0 | release run 1.4 |
| DRC and LVS | clean | clean | release run 1.4 |
| static IR drop per rail | at most 3% | 0.055% over the met5 supply pins | release run 1.4; doc/generated/ir.rst |
| power at the workload's activity | | 135.4 mW at tt_025C_1v80 | release run 1.4, power |
| rtl proof | every point | passed: every output, register and macro input proved; the scan outputs are not compared | release run 1.4, rtl |
| mutants | 26 of 30, 14 of 20 control | passed, 30 of 30 and 18 of 20. The two control survivors (97 and 111) are in the sequencer's gap counter, which `make prove-gap` proves change nothing (PASS by k-induction on the RTL of 158cadc, in the checkout of release run 1.4) | release run 1.4, mutants; formal/gap_counter.sby |

## What is closed and what is open

Release 1.4 is signed off: the whole sign-off of release run 1.4 ended in SIGNOFF PASS with 31 checks passed and none open, and signoff/pending has no row.

Closed: the specification and interface, including the ring write outcome, the minimum superframe length and the unbounded packet length; the reference model and its vectors; the RTL at full size; the testbench (the sign-off runs, and long runs in `tb/bench.mk` for all fifteen modcods in whole frames, 16,385-word packets, the longest slot plan, the shortest superframe and the ring at a slow core clock); the two measured results on the RTL and the routed netlist; coverage and mutants; the rtl proof; the L-shaped die from an empty build folder through detailed routing; setup and hold at every corner and mode; port skew of every clock at every corner; slew, capacitance and fanout at every corner; clock-pin slew; DRC and LVS; antenna, routing, IR drop and power; the hand-off views and their checks from the final database of release run 1.4 (runs/11_handoff_check.txt: HANDOFF PASS), with the abstract cut to the L; the integration notes, regenerated from that run; the ECO stage, routing-clean, part of `make signoff`, with a check that every net has a wire.

Open: nothing in signoff/pending.

Known weaknesses that no check flags:

- Margins are small: setup +0.073 ns at ss_100C_1v60 and hold +0.071 ns at ff_n40C_1v95 in release run 1.4. The ECO stage's first round took the worst setup path, `u_queue/read_class_word[1]_reg` to `u_queue/read_data[11]_reg`, from +0.569 to +0.076 ns, while `repair_timing -setup` in that round reported no violation at its 0.3 ns margin on the placement estimates; the stage repairs hold to 0.1 ns, and the routed result came out at +0.071 ns. In runs F, G and I the worst path after the stage was the reset recovery path from `u_core_reset/stage2_reg` (+0.066 to +0.116 ns); in release run 1.4 that path has +2.90 ns.
- The ECO stage does not repair what the antenna diodes of its last round's routing add. Release run 1.4 needed one round, and the second found nothing to fix. A test of the stage of release 1.4 on release run 1.3's filled database, at 4 threads, needed both rounds and ended with 12 pins over the slew limit at ss_100C_1v60, all on the input net of `write_buffer_q0_152` and its 11 diodes (runs/11_empty_folder.rst). Since b284a2f a third round repairs what the second leaves; the third round's own diodes are still not repaired.
- The flow does not repeat exactly at its pinned eight threads, because some of its own steps take objects in the order of their memory addresses (`lsort -unique` over database objects, runs/11_empty_folder.rst, section After the release run): the queue word registers are laid into their strips in that order in global placement, and the port registers are retimed in that order in the clock tree and ECO stages. Run J, from the same inputs by content, gave a different global placement from release runs 1.1 and 1.4, which gave the same; and the ECO stage's first round, run again on release run 1.4's filled database, chose another tap for one port buffer (373 nets changed against 369). Two orders that do not depend on addresses were tried and moved setup after the global route stage to -3 and -0.73 ns (runs L and M); the paths from `u_encoder` to `u_fbuf` port 1 are the ones that then fail, so the placement of release run 1.4 is a favourable one rather than a robust one. The clock tree stage did not repeat exactly in release 1.0's runs either. A rebuild can therefore give other final figures, and may not close timing.
- The routed database before the ECO stage misses hold by 0.004 ns at ff_n40C_1v95 on one scan input path (`scan_in[1]` to `u_encoder/tx_natural[10]_reg/SCD`), read one corner at a time with the port budgets taken from the extracted parasitics; the ECO stage's hold repair closes it. The global route stage's repair saw that path at +0.088 ns: it reads the constraints, and so sets the port budgets from the mean clock arrival, before any parasitics are estimated, and the long scan input nets are routed on met3 and met4 but estimated with met2's resistance (runs/11_empty_folder.rst, section After the release run). A hold margin of 0.1 ns at global route, set from that gap, made the router stop in the antenna repair with GRT-0183 on a clock net with a non-default rule, and two retries in the same session failed (run N); the margin stays at 0.05 ns.
- Run J's database, reports and logs were lost with its machine before its records landed; its record gives the figures read from its logs during the run.
- The mutants check left mutant 19 (`u_encoder.late_parity` never reset) undecided after 12 s in release run 1.3's sign-off, where it counted as a survivor, and proved it equivalent in release runs 1.2 and 1.4; its verdict can depend on the machine's speed. No test of the project's was added for it, since it was proved to change nothing.
- Up to release 1.1 the clock tree stage chose its repeaters and the taps of its bank and port buffers on stale timer figures (runs/10_clock_timing.rst); it now tells the timer of its database edits with `sta::network_changed_non_sdc`, an internal OpenSTA call, and runs its repairs in a session of their own because `repair_design` failed after that call.
- The 65 um channel between the frame-bank rows holds the couple-select strips, the write-data buffers and through traffic; its routed nets carry three to five times the capacitance of their length, which neither the placement estimates nor the repairs before routing see. The ECO stage splits such nets by their routed slew, buffers them round a bank where a side is open, and gives the rest the strongest driver.
- The ring node and the register block lie in the east arm, about 1.4 mm from the `ring_` pins on the south edge's west part, against the plan's "port registers beside their pins"; the 50 ns ring clock leaves room, and the clocks check passes its port registers.
- The ECO stage's port-clock step times its choice of tap on the extracted parasitics of the old connection; the new wires are judged only by the final extraction.
- The npc.2 step of the ECO stage moves only cells that the stage locks; the placement stages before it do not know the rule.
- `make signoff` stops after the sign-off command when that fails, so the project's own checks and planted faults then run only as `make -k checks check-faults`. In release run 1.4 the sign-off passed, and `make signoff` ran them.
- A ring reset after byte 5 has left completes a write whose reply may be cut, so the master must read the register back.
- SF_LENGTH is enforced only at the register. A hub that sends `hub_sof` more often than the length restarts the superframe early. Slot starts and command times at or above SF_LENGTH are not checked, and a write of the two halves in the wrong order can be refused although the final length is legal.
- The reasoning behind the minimum superframe length (a command at the longest notice while a QPSK 1/3 burst launches) is not tested, only the refusals and the wrap timing.
- The catch of the ring request-toggle mutant depends on the clock alignment at a 20 ns core period. The data bytes of a write's reply are not checked.
- The sign-off modcod run cuts ten of the fourteen cut modcods' frames, so their frame ends and later pilot blocks are checked only in `make bench-long` and the measure runs. Latency is measured on data symbols only.
- The netlist measure runs use the bench's own non-blocking models for scan flip-flops and clock gates, because Verilator ignores the kit models' delays.
- The scan shift simulation runs without delays, so it proves chain connectivity, order, domain and length, not shift timing. The clock report has no pass limits of its own.
- The SRAM views are typical only, so every timing figure across a macro is an estimate.
- `write_abstract_lef` writes a rectangle over an L die and `write_timing_model` writes the supply pins as inputs. The abstract is cut to the L by a committed script, and its SIZE stays the bounding box.
- The global-route gate reads only the first global route's congestion table, not the incremental reroutes after repair.
- Synthesis keeps equal registers that the RTL duplicates (for example the top Gray and binary pointer bits), a few hundred cells in all.
- Placement regions with a group could not be used: the global placer counts the die's fixed area into a region and sets a negative target density (runs/08_east_arm.rst).

Only a `signoff run` that ends in SIGNOFF PASS signs the block off.

## Using the repository

Tools the project needs, all installed on the build machine: `signoff` (the sign-off command), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the sky130A PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement with the placed-database check, the early sign-off run and the floorplan check |
| `make place`, `make route`, `make finish`, `make eco` | the flow to placement, routing, fill, and the ECO stage (up to three rounds on the routed database since b284a2f, two in release 1.4; a round with nothing to fix copies its input) that writes the final database and GDS |
| `make handoff` | LEF, Liberty per corner, netlist, SPEF and SDC in `build/barnstaple_rtx/handoff/` |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/barnstaple_rtx.toml` and the project's own checks with their planted faults |
| `make bench-long`, `make bench-ring-slow`, `make measure-rtl`, `make measure-netlist` | the long testbench runs and the two measured results |
| `make prove-gap` | the proof that the two surviving gap-counter mutants change nothing (outside CI) |
| `make checks`, `make check-faults` | the floorplan, scan shift, four-state, clock and routed-net checks, and the faults that each must catch |
| `python3 model/make_cases.py` | writes the test vectors in `tests/cases/` again |

`make ci` (through `.ci/run`) passed in a clean clone of commit 4010020 with an empty HOME and an empty build folder in 711 s (5 passed, 0 failed), while other runs shared the machine; the commits after it change only the records, this README, and the global route stage, which commit b960cd4 returns to the same content.

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files, and a stage reruns only when the content of its inputs changes.

## Documents

- doc/specification.rst: the design, floorplan and clocking, the reference for the testbench
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/bank_map.rst: the eight banks and their use
- doc/design_review.rst: the faults found in the plan and what covers each
- doc/integration.rst: hand-off views and notes for chip integration
- runs/: the run table, a record of each run that decided something, the layout and the congestion map at the inner corner
