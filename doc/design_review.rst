Barnstaple-RTX design review
============================

The plan was reviewed against the requirements in two rounds before the RTL was written. Each row is a fault shown by a concrete case, with the fix that went into the specification and the test or run that covers it. Test names are the testbench's plusargs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At 16APSK and a high code rate a symbol takes bits from three couples. Three interleaved words can fall on one bank's read port, and with one select stage the first word reaches the port after 13 cycles.
     - high
     - A symbol's reads are issued at offsets 0, 1 and 2 cycles, at most one per bank port per cycle. Encoders, puncturing and bit gather share stage E5, and the constellation lookup shares E6 with header, pilot and preamble selection.
     - ``modcod``: latency of every data symbol at QPSK 1/3 and 16APSK 8/9, figure ``bench_latency_cycles``
   * - DR-2
     - With units acting in the same cycle and a two-cycle restart lead, the first preamble sample leaves 7 cycles late and its pulse peak 23 cycles late at 8 taps, moving by 12 cycles across 6 to 12 taps. A ``hub_sof`` off the grid's phase adds up to 2 more.
     - high
     - The restart is a marker that travels with the first new-mode symbol. The carrier is launched early by the pipeline delay plus the filter delay to the pulse peak (38 + 2T cycles for the first ramp symbol). The grid is re-phased to ``hub_sof`` while the carrier is off.
     - ``burst`` at the four grid phases, figure ``bench_preamble_offset_cycles``
   * - DR-3
     - The builder starts a 16APSK 8/9 frame that ends before the change time, then a ring write selects QPSK 1/3. Sent at the new rate the frame lasts five times longer and ends far past the change.
     - high
     - Each buffer has a descriptor written when the build starts. The encoder, mapper and sequencer read only the descriptor.
     - ``flush``: a ``CONT_MODCOD`` write between the build and the transmission of the last old-mode frame
   * - DR-4
     - If no frame may start unless it is sent before the change, the first burst frame can be built only after both buffers empty, and build plus pre-pass take about 8,700 cycles, so the first burst has no data.
     - high
     - The rule applies to old-mode frames only. A built old-mode frame that cannot be sent before the change is carried into the new mode under a new descriptor and is never discarded.
     - ``burst``: continuous to burst and back at the minimum notice, every packet counted
   * - DR-5
     - A 32-coefficient load over the ring takes about 13 us. A frame boundary inside it leaves the filter with a mix of old and new taps, and a whole set switched at a boundary still reshapes the tails of symbols in the delay line.
     - medium
     - Coefficients go to a staging set, and a commit copies it to the working set only while the carrier is off and the delay line holds off symbols.
     - ``coef``: load and commit during transmission, output checked before and after the next gap
   * - DR-6
     - ``core_rst_n`` falls mid-packet with the FIFO write pointer at 13 and the read pointer at 9. The read side restarts from 0 while the write side keeps 13, and stale words enter the queue.
     - medium
     - A reset of either FIFO side resets both. Packets cut short are discarded up to their end on the stream or closed with an abort in the queue. ``s_axis_tready`` is low until both sides are out of reset.
     - ``resets``: each reset alone in mid-traffic, with a transfer in the first cycle after it ends
   * - DR-7
     - A 1,500-byte packet (375 words) fills its 256-word bank before ``s_axis_tlast``. It never becomes visible to the builder, so ``s_axis_tready`` stays low for every class.
     - medium
     - Packets are fragmented. The builder draws a packet's words as they arrive, so a queue never holds a whole packet.
     - ``packets``: 1,500-byte and maximum-length packets in each class, alone and mixed
   * - DR-8
     - The frame-buffer group is about 1.02 mm by 0.86 mm. After the falling-edge read about 5 ns remain, and a 4:1 bank and frame select with a 16:1 couple select plus up to 1.4 mm of wire leaves -0.1 to +0.2 ns on a typical-only model.
     - medium
     - The couple select is registered beside each bank's read pins at E1, and the bank and frame select takes E2.
     - placed and routed setup at ``ss_100C_1v60`` on every frame-buffer read pin, in the run records
   * - DR-9
     - A 1,500-byte packet opens an empty frame. The fragment header is written first and needs its end flag, but the queue holds only 256 words, so the packet's end cannot have arrived. Waiting for it hangs the stream, and writing the header without it joins the packet to the next.
     - high
     - A fragment covers only words already queued, with its length and flags fixed before its header is written. A packet can have several fragments in one frame.
     - ``packets``: 1,500-byte packets, fragment flags checked against the packets sent
   * - DR-10
     - The builder draws 50 words of a class-0 packet and the DMA pauses for 1 ms. With no closing rule the frame never completes, and class-3 words interleaved on the stream can fill their queue and stall the stream ahead of the next class-0 word.
     - high
     - A fragment ends when its queue runs dry, other classes are served, and the frame is closed and padded when no class has a word at a fragment boundary.
     - ``packets``: a DMA pause mid-packet and classes interleaved word by word
   * - DR-11
     - Frame A has 1,000 cycles left and frame B has just been written, so its pre-pass needs 8,192 cycles more. A command that gives only the rest of the frame plus the ramp as notice leaves the first burst's data without its circulation states.
     - high
     - The minimum notice is ``max(N_rest + 9, 2200) + 12 + ceil(T/2)`` symbols, which covers one build and pre-pass. A command with less notice is refused.
     - ``notice``: commands one symbol below and exactly at the minimum notice
   * - DR-12
     - The stream is idle after a ``s_axis_tlast`` and the core alone is reset. A rule that discards words up to the next ``s_axis_tlast`` drops the next complete packet.
     - medium
     - The axis side keeps an open bit for each class that a core reset does not clear. Only classes with the bit set are discarded.
     - ``resets``: a core reset between packets, then a complete packet
   * - DR-13
     - A slot at superframe symbol 0 must be launched about 22 cycles before ``hub_sof`` at 8 taps, and the plan had no way to predict the superframe start.
     - high
     - ``SF_LENGTH`` sets the superframe length. The counter wraps on its own and ``hub_sof`` re-synchronizes it, so launches are scheduled against the predicted start.
     - ``superframe``: a burst slot at symbol 0
   * - DR-14
     - A commit waits for the carrier to go off. Software starts writing the next set into the staging registers, and after 10 of 32 coefficients the carrier goes off and the pending commit copies a mixed set.
     - medium
     - Staging writes are refused while a commit is pending. The pending bit is readable in ``COEF_COMMIT`` and ``STATUS``, and writing 2 cancels the commit.
     - ``coef``: staging write while pending, cancel, and pending bit

The rows below come from the review of the sections on spare cells, clock routing rules and ring port registers before the runs of release 1.6, with one reviewer. Each case was worked on the placed, clock-tree and global-route databases of the first trial run, with 128 spare groups, read without change, and with OpenSTA on the slow corner's Liberty where a transition or a delay is given. No flow stage was run. The review proposed a change to the section or the flow for each case, and none had been made when it ended. The fix column now gives what was changed after the review. The section on ring port registers gave no failing case. After the tree its 18 registers lay 0.39 to 0.45 ns before the mean ``ring_clk`` arrival at ``ss_100C_1v60``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - The antenna repair stopped with GRT-0183 on ``u_registers/u_working_gate/gated_clk`` in run N and on ``u_registers/gen_staging[7].staging_clk`` in runs A and B, and with the tree's rules kept on ``clknet_0_u_registers/gen_staging[9].staging_clk``. Each of these nets drives a clock buffer, so the global route stage gives ``clock_trunk`` to all three again, with 115 more nets of ``u_registers`` and 861 nets in all, against the 202 that carried the tree builder's rules. The trial's antenna repair passed, but the router dropped the rule on four nets under congestion (GRT-0273).
     - high
     - The rule first stayed on the gated trunks. With it there the trial's first global route overflowed by 8 at the banks' read-pin gcells, so the rule now covers only the nets ahead of the clock gates (267 trunk nets in the trial, none of ``u_registers``' gated nets), which routed with no overflow. The section gives the trials, and that the router can drop the rule from a net under congestion (GRT-0273), which the stage's log reports.
     - the global route stage's ``clock_rules.txt``, log and overflow check, and the release run record
   * - DR-16
     - ``clknet_leaf_1_core_clk_regs`` drives four registers and ``clkload63``, a dummy load of the tree builder whose output is open. The stage counts any load that is neither a register nor a macro as a clock buffer, so this leaf net gets ``clock_trunk``. 381 of the 857 nets that ``clock_rules.txt`` reports as trunks are leaf nets of this kind, although the section keeps leaf nets at the default rule.
     - medium
     - Made in the global route stage. A load makes a net a trunk only if one of its outputs drives a net, which leaves out the tree builder's dummy loads (``clkload*``). The section says that they do not count.
     - ``clock_rules.txt`` of the release run
   * - DR-17
     - The rule is missing from nets that the section names. In the trial the router disabled it during the antenna repair on ``clknet_3_5_0_ring_clk_regs``, ``clknet_far_1``, ``clknet_4_8_0_core_clk_regs`` and ``clknet_5_20_0_core_clk_regs`` (GRT-0273), which ``clock_rules.txt`` still counts. The ECO stage's port-clock step later hangs new clock buffers on leaf taps up to 150 um away and on branch taps up to 1,000 um away (61 registers on taps up to 859 um away on run E's database), and gives no rule to the nets that it changes or makes.
     - low
     - Stated as an exception in the section. Nets that the ECO stage's port-clock step creates or changes carry no rule, and a net from which the router dropped the rule keeps the default.
     - open (no check counts the nets under the rule on the final database, apart from the count in the run record)
   * - DR-18
     - A spare flop of ``spare_east_14`` that joins free-running ``core_clk`` registers takes the nearest leaf, ``clknet_leaf_34_u_registers/u_working_gate/gated_clk`` at 20 um, and is then clocked only when a coefficient set is committed, while an ungated leaf lies 24 um away. The nearest ``core_clk`` leaf is gated for 37 of the 128 groups. For 61 groups no ungated ``core_clk`` leaf buffer lies within 150 um. The nearest to ``spare_west_0`` is 428 um away, and 430 um of new wire shifts a ``clkbuf_16`` leaf by 105 ps and a ``clkbuf_8`` leaf by 219 ps at ``ss_100C_1v60``, more than the ECO stage's hold margin of 0.1 ns.
     - medium
     - Made in the section. The flop takes the nearest leaf of the same clock and clock gate as the registers it joins (an ungated leaf for ungated registers), even beyond the distance. The change is timed with that leaf's sinks moved, with hold checked at every corner. The group's ``buf_4`` must not drive a new leaf, because the groups contain no clock buffer.
     - the sign-off's ``equiv`` check on the changed RTL, which proves clock gates as enables, sees a flop on the wrong gate. In release 1.7 the ``DAC_FORMAT`` register takes the nearest ungated ``core_clk`` leaf (``clknet_sink_21516427``, 11 um from its ``clkbuf_8``), and the sign-off's ``slack`` and ``clocks`` checks time the change with that leaf's sinks moved (runs/14_metal_change.rst).
   * - DR-19
     - A change takes a signal from a netlist ``nand2_1`` into a spare group 150 um away. With the section's wire model (1.3 times the distance at 0.22 fF/um) and a ``buf_4`` input at the far end, the transition is 0.728 ns at ``ss_100C_1v60`` (``nor2_1`` 1.318 ns, ``inv_1`` 0.568 ns). The group's ``buf_4`` stands at the far end of that wire and cannot shorten it. At the 0.5 ns limit ``nand2_1`` reaches 95 um and ``nor2_1`` 45 um, and 43% of the ``nand2_1`` and 87% of the ``nor2_1`` cells lie farther than that from every spare ``buf_4``.
     - medium
     - Made in the section, which drops the claim that a long input wire is buffered by a spare. It gives the reach of the netlist's common drivers at 0.35 ns (``nand2_1`` 60 um, ``nor2_1`` 25 um, ``inv_1`` 80 um, ``dfrtp_1`` 75 um) and allows a net to be tapped only within its driver's reach of the spare, or through a spare buffer within that reach of the driver. A change beyond that reach is not made in metal.
     - open. The release 1.7 change taps nets 90 to 190 um from their drivers because the register block lies 110 to 160 um from the nearest groups (DR-25), and is judged by the sign-off's transition check instead.
   * - DR-20
     - Every spare and its tie nets are dont_touch, and the database refuses the first step of the recipe (``ODB-0370 Attempt to disconnect term A of dont_touch instance spare_west_0_nand2_0``, and ODB-0369 on the connect). The section does not say to lift it. Once it is lifted, the ECO stage's repairs can resize or buffer the used spare, and its routing session repairs antennas with diodes (53 diodes on 221 changed nets in its first run). Either change adds or alters a cell, which the frozen check with ``base_layers`` rejects.
     - medium
     - Made in the section. A change is made by a script of its own on the final database, not by the ECO stage. It clears dont_touch on the spares that it uses and their tie nets, connects them, sets dont_touch again, runs no other repair, routes the changed nets and repairs antennas with ``repair_antennas -jumper_only``, so no cell is added.
     - ``flow/change.tcl`` in release 1.7, judged by the sign-off's ``frozen`` check with ``base_layers`` (no cell added, removed, resized or moved, met4 and above unchanged).
   * - DR-21
     - ``tools/spare_check.tcl`` takes every ``spare_*`` cell for an unused one. With ``spare_west_0_nand2_0`` in use (inputs and output on new nets, dont_touch set again) its ``ties`` and ``outputs`` items fail and the check ends with SPARES FAIL, as on the planted fault ``fault-spare-tie``. The hand-off and ``make check-spares`` then stop on a database that carries a legal change.
     - low
     - Made in release 1.7. ``tools/spare_check.tcl`` takes the change's list of used spares (``SPARE_USED``), checks that each is a spare with every input on a driven net, and judges the others as before.
     - ``make check-spares`` on the changed database, and the planted faults ``fault-spare-unlisted`` (a used spare left off the list) and ``fault-spare-tie`` (an unused spare with an open input)

The rows below come from the review of the release 1.7 change (``DAC_FORMAT`` and ``ID``) before its layout work, with one reviewer. The RTL, the interface and the specification were read against the change request, and the change script's table was checked by simulating its gates over the base netlist's cones with the cell library's functions at every address, both write values, both commit-pending values and both formats (1,167,360 comparisons, no mismatch). A full run of the script as it then stood was also made. The fix column gives what was changed after the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - The change's detailed route on release 1.6's final database does not converge. The router stops on a pin without access point that the change does not touch (``u_sequencer/plan_start_in[11]_reg/RESET_B``), and after that net is routed again it holds 771 markers and then diverges to 4,219 by iteration 35.
     - high
     - The router finds 1,045 markers on the unchanged final database as well, none of which the sign-off's rule decks report. The script now keeps guides only on the changed nets and on nets within 10 um of a used group, caps the route at 10 iterations, and counts only markers that touch a changed net or a spare. The pin without access point is handled as in the ECO stage, and its net (``net12416``) is listed.
     - ``reports/route.txt`` of the change (0 markers on changed nets, no net without a wire), and the sign-off's ``drc`` and ``lvs`` checks
   * - DR-23
     - Three tapped nets (``_28153_``, ``_28124_``, ``net9379``) have met4 wires in the base. Routed again whole on met1 to met3, they change the met4 and via3 masks, which the frozen check keeps.
     - high
     - The decode now taps ``place11742``, ``u_registers/_154_`` and the address registers, and bit 0 is switched through a mux on the last gate's other input, so that no tap has met4 wires. The script stops on a changed net with wires above met3.
     - the sign-off's ``frozen`` check, items ``layer/met4`` and ``layer/via3``
   * - DR-24
     - ``make prove-retime-output`` stops in elaboration, because the reference output stage has no ``dac_format`` port.
     - high
     - The reference instance keeps its ports, and the current one has its format tied to two's complement. The proof then covers the retiming, and the format path is covered by the bench and by ``equiv`` and ``rtl``.
     - ``make prove-retime-output`` and its fault target
   * - DR-25
     - Loads beyond their driver's reach in the script's own table: a weak gate driving ``dac_q[11]`` at 48 um, ``nand2_2`` outputs at 128 and 173 um, repeater hops of 277 to 345 um against 245 um, and taps 105 to 190 um from their base drivers.
     - medium
     - A weak gate drives only its own group, with a ``buf_2`` behind the sign-bit XNOR and behind the bit-0 zero term. The repeater hop is 300 um, because neighbouring groups stand 260 to 340 um apart. The section states that the change is judged on the extracted net against the 0.5 ns limit.
     - the sign-off's ``electrical`` check at ``ss_100C_1v60`` (runs/14_metal_change.rst gives the attempts)
   * - DR-26
     - The specification says spares are on no scan chain and a spare flop keeps its scan pins tied, while the script stitches the format register into chain 3 and the check of used spares exists.
     - medium
     - Made in the section Use in a change and in the spare check's row (DR-21). The chain table of the changed layout is written by the script.
     - ``make check-scan`` on the changed layout (chain 3 with 725 flip-flops)
   * - DR-27
     - No test writes ``DAC_FORMAT`` while a coefficient commit is pending, which is the term that the layout forces at 0x09, and no test reads the decode's neighbours.
     - medium
     - Added to the format checks: a write with a commit pending, and refused accesses of 0x0B, 0x0D, 0x19 and 0x89 with ``COEF(9)`` still accepted.
     - ``+test=format`` and ``+test=registers`` on the RTL and on the changed netlist
   * - DR-28
     - The frozen check's exception list named the repeaters that the script picks itself.
     - low
     - The list names only the format register, the one cell whose change the check reports (a new clock-tree sink). A list that names a cell without a change fails the check's ``listed`` item.
     - the sign-off's ``frozen`` check
   * - DR-29
     - ``make change`` times nothing, although the section asks for the change to be timed with the leaf's sinks moved and hold checked at every corner.
     - low
     - Left to the sign-off, which times both modes at every corner on the extracted changed layout.
     - the sign-off's ``slack``, ``corners`` and ``electrical`` checks
