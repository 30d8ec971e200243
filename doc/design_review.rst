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
     - The minimum notice is ``max(N_rest + 8, 2200) + 12 + ceil(T/2)`` symbols, which covers one build and pre-pass. A command with less notice is refused.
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
