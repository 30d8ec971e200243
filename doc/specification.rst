Barnstaple-RTX specification
============================

Barnstaple-RTX is the return-link transmitter of the VSAT terminal chip. Packets from the terminal's DMA arrive on a 32-bit AXI4-Stream, wait in one staging queue for each of four QoS classes, and are packed into 16,384-bit baseband frames with a header and a CRC-32. Each frame is scrambled as it is written into one of two ping-pong frame buffers, turbo encoded with a 16-state duo-binary circular code, mapped to QPSK, 8PSK or 16APSK with a physical-layer header, pilots and a preamble, and shaped by a polyphase root-raised-cosine interpolator. One complex 12-bit sample leaves the block on every 80 MHz core clock, which gives 20 Msymbol/s at four samples per symbol and up to 80 Mbit/s coded. The carrier is continuous or a sequence of slot bursts, and the mode sequencer moves between the two at a symbol time commanded by the hub.

The block is one flat level, ``barnstaple_rtx``, on sky130hd with eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. The 512x32 macro of the earlier plan is withdrawn and never appears in a netlist or DEF. Ports and registers are given in the Barnstaple-RTX interface document, and the banks in the Barnstaple-RTX bank map.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``rtx_axis_ingress``
     - AXI4-Stream slave, asynchronous FIFO to the core clock, discard after a reset
   * - ``rtx_queue``
     - four class queues in four banks, packet end records, queue levels
   * - ``rtx_frame_builder``
     - frame header, fragments, CRC-32, scrambler, frame-buffer writes
   * - ``rtx_frame_buffer``
     - bank map, port use by phase, address and chip-select registers, couple and bank select
   * - ``rtx_turbo_encoder``
     - interleaver addresses, circulation pre-pass, constituent encoders, puncturing, bit gather
   * - ``rtx_mapper``
     - constellation points, header, pilot, preamble and dummy symbols
   * - ``rtx_interpolator``
     - symbol delay line, products and adder trees for I and Q
   * - ``rtx_output``
     - carrier ramp, rounding, saturation, sample register
   * - ``rtx_sequencer``
     - symbol grid, superframe counter, burst time plan, mode state machine, frame schedule
   * - ``rtx_ring_node``
     - register ring node on ``ring_clk`` and its side of the handshake
   * - ``rtx_registers``
     - core-clock register file, coefficient staging and working sets
   * - ``rtx_sram_256x32``, ``rtx_clock_gate``, ``rtx_synchronizer``, ``rtx_reset_sync``, ``rtx_reset_sync_clocked``
     - wrappers for the macro, the clock gate cell and the synchronizers

``TAPS_PER_BRANCH`` (``T`` below) sets the number of taps in each of the four polyphase branches. Its range is 6 to 12. The value in the RTL is the one whose synthesized cell count lies nearest 36,000, as recorded in the run records. The value can be read back in the ``CONFIG`` register.

Ingress and queues
------------------

Each AXI4-Stream transfer carries one 32-bit word. ``s_axis_tdest`` gives the QoS class (0 to 3) of the word, and every word of one packet must carry the same class. Packets of different classes can interleave word by word. ``s_axis_tkeep`` is read only on the word with ``s_axis_tlast``, where the number of valid bytes is the position of its highest set bit plus one (the valid bytes are the low bytes of the word). Null bytes inside a packet are carried as data.

Words cross from ``axis_clk`` to ``core_clk`` through an asynchronous FIFO of eight entries in flip-flops, with Gray-coded pointers and two-stage synchronizers. On the core side the word at the head of the FIFO is written into the queue of its class. A queue is one 256-word bank used as a circular buffer. Each queue also keeps up to eight packet end records in flip-flops, each with the queue address of a packet's last word, its valid byte count and an abort flag. A word waits at the head of the FIFO while its queue is full, or while it ends a packet and its queue already holds eight end records. ``s_axis_tready`` falls when the FIFO is full, so a full queue stalls the whole stream, every class included. This head-of-line blocking is intended, because no word is ever dropped while the block is out of reset.

A queue never has to hold a whole packet. The frame builder draws a packet's words as they arrive, so a 1,500-byte packet (375 words) or a packet of any length passes through a 256-word queue.

Port 0 of a queue bank is written by the ingress and port 1 is read by the frame builder. The builder reads only words whose write has completed in an earlier cycle, and the ingress never writes a word that is still unread, so a port-1 read never addresses the word that port 0 writes in the same cycle.

The banks are placed far apart, so a port-1 read returns through registers beside each bank. The bank's word is registered at its read pins, and in the next cycle it is gated by a select flop of its own, decoded from the read's class. The builder receives the OR of the four gated words.

Frame format
------------

A frame holds 512 words (16,384 bits, 8,192 couples). Before scrambling it contains:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - frame header: bits 31 to 24 are ``0xB8``, bits 23 to 16 the frame sequence number (modulo 256, counted from 0 after a core reset), bits 15 to 0 zero
   * - 1 to 510
     - fragments, then zero words as padding
   * - 511
     - CRC-32 of words 0 to 510

A fragment is a fragment header word followed by its payload words.

.. list-table::
   :header-rows: 1

   * - Bits
     - Fragment header field
   * - 31
     - start, set when the fragment carries the first word of its packet
   * - 30
     - end, set when the fragment carries the last word of its packet or closes an aborted packet
   * - 29
     - abort, set with end when the packet was cut short by a reset
   * - 28 to 27
     - class
   * - 26 to 25
     - valid bytes in the last word minus one, meaningful when end is set and abort is clear, and 0 otherwise
   * - 24 to 10
     - zero
   * - 9 to 0
     - payload length in words, 0 to 509

The CRC-32 uses the generator 0x04C11DB7 with the register preset to 0xFFFFFFFF. Each word is taken from bit 31 down to bit 0, the result is not reflected and is inverted before it is stored.

The whole frame, header and CRC included, is then scrambled. The scrambler is the sequence of the polynomial 1 + x^14 + x^15, loaded with ``100101010000000`` (stage 1 to stage 15) at the first word of every frame. Each sequence bit is the exclusive OR of stages 14 and 15, which then enters stage 1 as the register shifts. Bit 31 of a word takes the first sequence bit and bit 0 the 32nd. Scrambled word ``n`` is stored at frame word address ``n``.

Frame building
--------------

The builder fills a frame whenever the sequencer grants it a free buffer (see the mode sequencer below) and at least one class has a word queued or an abort to report. The frame is written in address order at one word per cycle with a running CRC, so each fragment header must be written with its final length and flags before its payload. The builder follows these rules:

1. A fragment is opened for the highest-priority class (class 0 highest) that has a queued word or a pending abort.
2. Its length is the smaller of the words of the current packet of that class already in the queue, counted up to the packet's end record if one exists, and the space left in the frame less one word for the fragment header.
3. Start is set if no earlier fragment of the packet was written, and end if the fragment reaches the packet's end record. A pending abort whose words have all been sent is closed by a fragment of length 0 with end and abort set.
4. The builder writes the fragment header and then its payload. Words that arrive during the fragment stay for the next fragment.
5. The frame is closed when fewer than two words of fragment space remain, or when no class has a queued word or pending abort at the point where a fragment would be opened. Zero words are written up to word 510, then the CRC.

A zero word where a fragment header is due marks the end of the fragments, so the receiver needs no length in the frame header. A packet can therefore be split over several fragments and frames, a frame can hold several fragments of one packet, and the builder never waits for a word that has not arrived. A frame takes 512 cycles to write plus the queue read latency.

A frame is never abandoned once opened. The builder raises ``build_done`` after word 511 is written, and the sequencer then starts the circulation pre-pass.

A packet has no maximum length. No counter or header field spans a whole packet: a fragment header counts only the words of its own fragment, a queue level counts at most the 256 words of one bank, and whether a packet has started is held as one bit for each class. A packet of ``n`` words, which is ``4 * (n - 1) + k`` bytes with ``k`` valid bytes in its last word, is therefore carried in as many fragments and frames as it needs, with start set on the first fragment only and end on the last. A fragment never carries more than 256 payload words, because no more can be queued. The packets after a long one are handled as after any other, ``PACKET_COUNT`` counts the long packet once at its end, and no status bit reports a length.

A packet longer than 256 words (1,024 bytes) cannot be held in its queue. While the mode is off with no change pending, the builder draws no words. Once the queue is full, the next word of the packet waits at the FIFO head and the stream stalls when the eight FIFO entries behind it are full, as it does for any full queue. The stream continues when a command is accepted. The words accepted before the stall are given in the Barnstaple-RTX interface (AXI4-Stream slave).

Turbo code
----------

Couple ``j`` (0 to 8,191) of a frame is the pair of scrambled bits ``(A_j, B_j)`` at bits ``31 - 2*(j mod 16)`` and ``30 - 2*(j mod 16)`` of frame word ``j div 16``.

Both constituent encoders are the same 16-state recursive systematic duo-binary code with state ``(s1, s2, s3, s4)``. For input couple ``(A, B)``:

.. list-table::
   :header-rows: 1

   * - Term
     - Equation
   * - feedback
     - f = A xor B xor s3 xor s4
   * - next state
     - s1' = f, s2' = s1 xor B, s3' = s2 xor B, s4' = s3
   * - parity Y
     - Y = f xor s1 xor s4
   * - parity W
     - W = f xor s2 xor s4

The state sequence with no input has period 15. Because 8,192 mod 15 is 2, the circulation state is a fixed linear function of the state ``x`` that an encoding from the zero state reaches after 8,192 couples:

.. list-table::
   :header-rows: 1

   * - Circulation state bit
     - Equation
   * - s1
     - x2 xor x3 xor x4
   * - s2
     - x1 xor x3
   * - s3
     - x2 xor x4
   * - s4
     - x1 xor x3 xor x4

Encoder 1 takes couple ``j`` at step ``j``. Encoder 2 takes couple ``pi(j)`` at step ``j``, with A and B exchanged when ``j`` is odd. The interleaver is the almost regular permutation

``pi(j) = (77 * j + Q(j mod 4)) mod 8192`` with ``Q = (1, 4121, 13, 4133)``.

All four values of Q are 1 modulo 4 and 77 is odd, so pi is a permutation of the 8,192 couples. The reference model checks this exhaustively.

The encoder keeps ``77 * j`` and ``j`` of every read in registers and computes ``pi(j)`` for the next read, so the interleaved address also comes from a register. The frame buffer's bank decode therefore starts at a flop, with no adder in front of it.

The circulation pre-pass encodes the whole frame from the zero state in both encoders at one couple per cycle (port 0 natural order, port 1 interleaved order), then stores the two circulation states in the frame's descriptor. It takes 8,192 cycles plus the read pipeline. Transmission encodes again from the circulation states, and both encoders end every frame in their start states.

Code rates and puncturing
-------------------------

Every couple gives its systematic bits A and B. The parity bits that are kept follow the code rate, and a couple's coded bits are sent in the order A, B, Y1, W1, Y2, W2 with the punctured ones left out.

.. list-table::
   :header-rows: 1

   * - Rate code
     - Rate
     - Parity kept at step j
     - Coded bits per frame
   * - 0
     - 1/3
     - Y1, W1, Y2, W2
     - 49,152
   * - 1
     - 1/2
     - Y1, Y2
     - 32,768
   * - 2
     - 2/3
     - Y1 if j is even, Y2 if j is odd
     - 24,576
   * - 3
     - 4/5
     - Y1 if j mod 4 = 0, Y2 if j mod 4 = 2
     - 20,480
   * - 4
     - 8/9
     - Y1 if j mod 8 = 0, Y2 if j mod 8 = 4
     - 18,432

Rate codes 5 to 7 are reserved. A frame built with a reserved rate code is sent at rate code 4.

Symbols
-------

The modulation and code (modcod) is a 5-bit value, modulation in bits 4 to 3 (0 QPSK, 1 8PSK, 2 16APSK, 3 reserved and sent as 16APSK) and rate code in bits 2 to 0. A QPSK symbol takes 2 coded bits, 8PSK 3 and 16APSK 4. Data symbol ``k`` of a frame takes coded bits ``m*k`` to ``m*k + m - 1`` of the frame's coded bit stream, where ``m`` is the bits per symbol. The first of them is ``b0``. Bits past the end of the stream are 0. A data symbol draws on one to three couples. Three occur at 16APSK with rate 4/5 and 8/9.

Symbol components are signed 10-bit values. In every constellation ``b0`` set makes the in-phase value negative and ``b1`` set makes the quadrature value negative, and the other bits choose the point in the first quadrant:

.. list-table::
   :header-rows: 1

   * - Modulation
     - Other bits
     - First-quadrant point (I, Q)
   * - QPSK
     - none
     - (181, 181)
   * - 8PSK
     - b2 = 0
     - (237, 98)
   * - 8PSK
     - b2 = 1
     - (98, 237)
   * - 16APSK
     - b2 b3 = 00
     - (72, 72)
   * - 16APSK
     - b2 b3 = 01
     - (280, 75)
   * - 16APSK
     - b2 b3 = 11
     - (205, 205)
   * - 16APSK
     - b2 b3 = 10
     - (75, 280)

A physical-layer frame is a header of 16 QPSK symbols, the data symbols, and a pilot block of 16 symbols after every 1,024 data symbols except after the last. The header carries the 32 bits ``0xF5A0`` followed by ``{modcod, 000, not modcod, 111}``, two bits a symbol with the first bit as ``b0``, most significant bit first. The modcod is the descriptor's at the time the frame is sent, as written, reserved values included, and ``hub_frame_modcod`` shows the same value. Pilot, dummy and ramp symbols are all (181, 181). The burst preamble is 32 QPSK symbols from the 64 bits ``0x1ACFFC1D5A3C96E1``, most significant bit first. An off symbol is (0, 0).

.. list-table::
   :header-rows: 1

   * - Modcod
     - Data symbols
     - Pilot symbols
     - Frame symbols
     - Frame cycles
   * - QPSK 1/3
     - 24,576
     - 368
     - 24,960
     - 99,840
   * - QPSK 4/5
     - 10,240
     - 144
     - 10,400
     - 41,600
   * - 8PSK 2/3
     - 8,192
     - 112
     - 8,320
     - 33,280
   * - 16APSK 4/5
     - 5,120
     - 64
     - 5,200
     - 20,800
   * - 16APSK 8/9
     - 4,608
     - 64
     - 4,688
     - 18,752

The frame symbols are ``16 + D + 16 * floor((D - 1) / 1024)`` for ``D`` data symbols, with ``D = ceil(coded bits / m)``.

A carrier starts with 8 ramp symbols and the 32 preamble symbols, then sends frames. In continuous mode dummy symbols fill every symbol time in which no frame is ready. A carrier ends with 8 ramp symbols, after which off symbols enter the delay line.

Interpolator and output
-----------------------

Symbols enter a delay line of ``T`` symbols once every four cycles. The output sample ``m = 4k + p`` (phase ``p`` = 0 to 3, symbol ``k`` the newest in the delay line) is

``y(m) = sum over t = 0 to T-1 of h(4t + p) * s(k - t)``

for I and Q alike, with the signed 12-bit coefficients ``h(0)`` to ``h(4T - 1)`` of the working set. The port value is

``v = saturate((y * g + 2^14) >> 15)``

with an arithmetic shift and saturation to -2,047 and +2,047. The gain ``g`` is 64 while the carrier is on. For the sample at phase ``p`` of ramp symbol ``r`` (0 to 7) it is ``2 * (4r + p + 1)`` during the ramp up and ``62 - 2 * (4r + p)`` during the ramp down. ``dac_valid`` is high from the first sample of the first ramp-up symbol to the last sample of the last ramp-down symbol. Outside that window ``dac_valid`` is 0 and ``dac_i`` and ``dac_q`` carry zero, which is 0x000 in two's complement and 0x800 in offset binary. The sample format is selected by ``DAC_FORMAT`` and applied ahead of the port register, which inverts bit 11 of both samples in offset binary (Barnstaple-RTX interface, section Sample format).

The coefficient set for a root-raised-cosine pulse of roll-off 0.20 with its peak at ``h(2T)`` is produced by the reference model. Coefficient ``h(n)`` is ``round(1900 * p((n - 2T) / 4) / p(0))`` in 12-bit two's complement, where ``p`` is the root-raised-cosine impulse response with time in symbol periods. After a core reset both coefficient sets are zero, so the coefficients must be loaded and committed before the first carrier starts.

Coefficients are written over the register ring into the staging set. Writing 1 to ``COEF_COMMIT`` requests a commit, which copies the whole staging set into the working set at the first symbol time at which the carrier is off and the delay line holds only off symbols. While a commit is pending, writes to the staging set are refused, and the request can be cancelled by writing 2 to ``COEF_COMMIT``. A set is therefore never split and never reshapes symbols already in the filter.

Latency
-------

A data symbol's reads are issued at fixed offsets from its first read, whatever the modulation and code rate. Edge E0 is the core clock edge at which a frame-buffer bank samples the symbol's first read address. Edge E12 is the edge after which the first output sample that depends on that word is driven on ``dac_i`` and ``dac_q``. The latency is 12 cycles for every data symbol.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register stage
   * - E-1
     - encoder registers the first couple's natural and interleaved addresses
   * - E0
     - bank samples the first couple's addresses, port 0 natural and port 1 interleaved (second couple at E1, third at E2)
   * - E1
     - 16:1 couple select of the first words, beside each bank
   * - E2
     - bank and frame select of the first couples
   * - E3, E4
     - couple and bank select of the second and third couples
   * - E5
     - both constituent encoders over all couples of the symbol, puncturing and bit gather
   * - E6
     - constellation point or header, pilot, preamble, dummy or ramp symbol, symbol enters the delay line
   * - E7, E8
     - products
   * - E9, E10
     - adder trees, and the ramp gain at E10
   * - E11
     - gain product and rounding
   * - E12
     - saturation, sample format and the sample register driving ``dac_i``, ``dac_q`` and ``dac_valid``

The banks give read data after the falling edge of the cycle that follows E0, so the couple select gets half a period. The E1 registers must be placed at the bank's read pins.

The latency is measured at the pins of the frame-buffer banks and of the block. For every data symbol of a frame that is sent, E0 is the edge at which a bank samples the first address of the symbol's read group (the reads of one symbol fall on consecutive cycles, and those of the next symbol start at least two cycles later). E12 is found from the port cycle of ``hub_frame_start``, which carries the frame's first header sample, and the symbol's place in the frame after 16 header symbols and a 16-symbol pilot block for every 1,024 data symbols. The latency is the number of core clock edges from E0 to E12, and the worst value over every data symbol of every modcod must not exceed 12.

Mode sequencer
--------------

Symbol grid and superframe
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer counts symbol times from the hub's superframe start. The edge at which ``hub_sof`` is first sampled high is the start of superframe symbol 0. Symbol time ``n`` of that superframe is the edge ``4n`` cycles after it. The superframe counter runs from 0 to ``SF_LENGTH - 1`` and wraps, so the next superframe start is predicted from the last one and a slot at symbol 0 can be prepared before ``hub_sof`` arrives. Each ``hub_sof`` sets the counter to 0 again.

While the carrier is off the symbol grid is re-phased to every ``hub_sof``, so symbol times fall exactly on the hub's phase, except for a ``hub_sof`` sampled at ``core_clk`` edges 3 to ``4T + 9`` after ``core_rst_n`` rises at even ``T``, or 3 to ``4T + 7`` at odd ``T`` (edges counted as in Resets), which sets the counter at the next grid point, up to 3 cycles late, as while the carrier is on. A pending change and every assigned slot keep their count of symbol times from their acceptance or assignment across a re-phase, with each symbol time counted once, so they still start at their superframe symbol. While the carrier is on the grid cannot move, and ``hub_sof`` sets the counter at the next grid point, up to 3 cycles late.

The superframe length ``SF_LENGTH`` must be at least

``L_min = 25,022 + floor(T / 2)``

symbols, which is 25,025 for the ``T`` of the RTL. Because ``T_cmd`` is taken at its next occurrence, the notice of a command is at most ``SF_LENGTH - 1`` symbols. The largest minimum notice applies to a command judged just after the launch of a QPSK 1/3 burst of 25,000 symbols (8 ramp, 32 preamble and 24,960 frame symbols). For even ``T`` that launch can fall after the sampling edge's symbol time, ``N_rest`` is then 25,000, and the notice is ``25,000 + 9 + 12 + T / 2`` symbols. For odd ``T`` a launch decided by the judging edge belongs to the sampling edge's own symbol time, ``N_rest`` is at most 24,999, and the notice is ``24,999 + 9 + 12 + ceil(T / 2)`` symbols. Both are ``25,021 + floor(T / 2)``, and ``L_min`` is that notice plus one, so a command can be given with its minimum notice in every state of the sequencer. The slot search looks at most two superframes beyond the next occurrence of each slot. It finds a new build's slot for any length of 1,100 symbols or more, and the slot that follows an already assigned one for 2,200 or more, both well below ``L_min``. A superframe of ``L_min`` symbols also holds the longest burst (25,008 symbols). A register write that would set a shorter length is refused, as given in the Barnstaple-RTX interface (Registers).

Reference sample and launch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every carrier start is aimed at a symbol time, the commanded time ``T_cmd`` or a burst slot's start. The reference sample is the sample at the pulse peak of the first preamble symbol, which is sample ``2T`` of that symbol's response. It is driven at the port in the cycle that starts at the aimed symbol time. The first preamble symbol therefore enters the delay line ``6 + 2T`` cycles before the aimed time, the first ramp symbol ``38 + 2T`` cycles before it, and its reads (for data symbols, E0) six cycles earlier still. Symbols enter the delay line on the cycles ``-(6 + 2T) mod 4`` after a grid point. The offset of the reference sample from the aimed time is 0 when the grid is in phase with ``hub_sof`` and within 3 cycles either way otherwise, against a bound of 4 cycles. A carrier whose launch is within four symbol times when its superframe's ``hub_sof`` comes ``p`` cycles late keeps the predicted grid, so its reference sample is early by ``p`` cycles.

The offset is measured at the port. The aimed cycle is the edge at which ``hub_sof`` was sampled plus four cycles for each symbol up to ``T_cmd`` or the slot start. The reference sample's cycle is that of the first sample of the first ramp symbol plus ``32 + 2T``, where the first ramp sample is the first with ``dac_valid`` high or, when a burst follows a continuous carrier without a gap, the one found from the sample values against the model. The offset is the difference of the two. It is taken for the first burst after a command given during a continuous carrier, with ``hub_sof`` sampled at each of the four phases of the symbol grid while the carrier is on, and for a burst of every modcod.

Modes and commands
~~~~~~~~~~~~~~~~~~

The sequencer is in one of three modes: off after a core reset, continuous, or burst. A command on the ``hub_cmd_`` ports names the new mode (continuous or burst), the symbol time ``T_cmd`` (a superframe symbol, taken at its next occurrence) and, for burst mode, the modcod of the first burst. It is accepted, and answered with ``hub_cmd_ack``, if the target mode differs from the current one, no change is pending, and the notice is sufficient. Otherwise it is refused with ``hub_cmd_reject`` and nothing changes. A command is judged at the second clock edge after the edge that samples ``hub_cmd_valid``, against the mode, the pending change and ``N_rest`` as they stand after that edge, so a frame or burst that the sequencer starts up to that edge counts in ``N_rest`` and one that it starts later follows the accepted change.

The notice is the number of symbol times after the edge that samples ``hub_cmd_valid``, up to and including ``T_cmd``. The minimum notice is

``N_min = max(N_rest + 9, 2200) + 12 + ceil(T / 2)``

symbols, where ``N_rest`` is the number of symbol times after the sampling edge that the frame or burst being sent at the judging edge still takes (0 if none), 9 covers the 8 ramp-down symbols and puts the new carrier's first ramp symbol in the symbol time after them, 2,200 symbols cover one frame build and pre-pass (about 8,800 cycles) and the last term is the launch lead. A command with less notice is refused, because the new mode's first frame could not be ready or the old carrier could not end in time.

Frame schedule
~~~~~~~~~~~~~~

Each frame buffer has a descriptor: its state (free, building, pre-pass, ready, sending), the modcod, the slot time for a burst, and the two circulation states. The descriptor is written when the build starts, from ``CONT_MODCOD`` in continuous mode or from the slot's plan entry in burst mode, and only the descriptor is read afterwards. A register write or a plan change therefore never alters a frame that is already built. Frames are sent in the order in which they were built.

The sequencer grants the builder a free buffer whenever the mode is not off or a change is pending. In burst mode each build is assigned to the next enabled plan slot (after any already assigned) whose start is at least 2,200 symbols ahead, and a burst carries exactly one frame. While the mode is off and a change to burst is pending, the first frame built is the first burst's, and a later build is assigned when it starts to the next enabled slot after the first burst's launch, as in burst mode. A slot whose frame is not ready at its launch time is skipped, and the frame moves to the next enabled slot with that slot's descriptor. A slot whose launch falls while the carrier of an earlier burst is still on is skipped. With the builder idle and a buffer free, the build that a word on the stream starts begins at the seventh or eighth ``core_clk`` edge after the ``axis_clk`` edge that transfers the word.

A change at ``T_cmd`` is carried out as follows:

1. From the command on, an old-mode frame is started only if it ends, with its ramp down, before the new carrier's first ramp symbol.
2. The frame being sent always completes. A ready frame that cannot be sent before the change is carried into the new mode with a new descriptor (``CONT_MODCOD``, or the first burst's modcod and ``T_cmd``). Its contents and pre-pass do not depend on the modulation, so no frame is discarded and the buffers are flushed by transmission.
3. In continuous mode dummy symbols fill the time until the ramp down, which ends exactly where the new carrier's ramp up begins. In burst mode the carrier is off between bursts.
4. The new mode's first carrier is aimed at ``T_cmd``. Its first frame is the oldest ready frame. If no frame is ready, a burst is not sent, and a continuous carrier sends dummy symbols after its preamble until a frame is ready.

The restart is a marker that travels down the pipeline with the first new-mode symbol, so every unit acts on the same symbol. ``hub_frame_start`` is asserted with the port sample of each frame's first header symbol, and ``hub_frame_modcod`` gives the modcod it is sent with.

Register ring
-------------

Settings and coefficients load over an 8-bit daisy-chained ring on ``ring_clk``. The node forwards every byte with a fixed delay of six ring cycles. A packet is eight bytes, with ``ring_in_frame`` high on byte 0 only:

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - hop count. The node acts on the packet when it is 0 and forwards it decremented by one (0 becomes 255)
   * - 1
     - bit 7 set for a write, other bits 0
   * - 2
     - register address
   * - 3, 4
     - write data, high byte first
   * - 5, 6
     - read data, high byte first, replaced by the node that acts. A write or a refused access returns 0
   * - 7
     - status, replaced by the node that acts: bit 0 done or bit 1 refused, never both, and bits 7 to 2 are 0

The node passes the access to the core clock domain after byte 4 through a two-phase request and acknowledge handshake, with address and data held stable until the acknowledge returns. The core evaluates the access when the request arrives. It takes the read data and decides whether the access is refused, and it holds an accepted write in its own access registers without changing any register. Read data returns with the acknowledge, and no register has a side effect on read. A request for a packet that reaches the node while the previous acknowledge is still outstanding is not passed to the core.

When the acknowledge has not returned by the time byte 5 leaves, or the node has taken a core reset, the node forwards 0 in bytes 5 and 6 and sets refused. Otherwise it forwards the read data and the core's answer, and on the ring clock edge that sends byte 5 it also sends a commit toggle to the core, through a two-stage synchronizer. The core carries out the held write when the commit arrives, within five core clock periods after byte 5 leaves and before it evaluates any later access. A commit and a new request seen in the same core cycle are taken in that order. A held write whose acknowledge came late receives no commit and is dropped when the next request arrives. The register and the reply therefore agree whatever the ratio of the core and ring clocks. Every access is answered while ``core_clk`` runs faster than twice ``ring_clk``, and at a slower core clock an access can be refused for a late acknowledge. A write reported done takes effect, and a refused access changes no register.

Bytes of a packet that arrive while the ring node is in reset are lost, and ``ring_out_frame`` stays low. A write whose reply is cut short by a ring reset has taken effect if the reset was asserted after byte 5 left the node, and not otherwise.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and released through a reset synchronizer in its domain. After a reset rises, edges are counted in the clock of the port concerned, the first rising edge after the rise being edge 1. The counts are those of the RTL, whose synchronizers take the rise at edge 1; in silicon a synchronizer takes it at edge 2 when the rise comes too close before edge 1, and every count after that rise is then one edge more. A reset of one domain alone does the following:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Empties the queues, end records and frame buffers, sets the mode to off and the carrier off, clears both coefficient sets, the burst time plan and every register. Resets the core side of the ingress FIFO at once and, through a synchronized copy, its axis side at an ``axis_clk`` edge. The ingress discards the rest of every packet that was open on the stream when the copy took effect, up to its ``s_axis_tlast``, and accepts the next packet whole. ``s_axis_tready`` falls with the copy, as given in the Barnstaple-RTX interface (AXI4-Stream slave), and rises just after ``axis_clk`` edge 4 after ``core_rst_n`` rises (or after ``axis_rst_n`` rises, if that is later), so the first word is taken at edge 5. ``hub_sof``, commands and plan writes sampled at ``core_clk`` edges 1 and 2 after the rise are ignored, and a command then gets no answer; from edge 3 they are taken. The ring node takes the reset through a synchronized copy at a ``ring_clk`` edge and refuses ring accesses from then on: an access whose byte 4 is sampled at ``ring_clk`` edge 1 or 2 after ``core_rst_n`` rises is refused, and from edge 3 it is answered.
   * - ``axis_rst_n``
     - Resets the axis side of the ingress FIFO at an ``axis_clk`` edge and its core side at a ``core_clk`` edge, each through a synchronized copy, so the words still in the FIFO at the core side's edge are lost. Every packet that had words queued and no end is closed with an abort in its class queue. The stream must restart at a packet start. ``s_axis_tready`` falls at once and rises just after ``axis_clk`` edge 4 after ``axis_rst_n`` rises (or after ``core_rst_n`` rises, if that is later), so the first word is taken at edge 5.
   * - ``ring_rst_n``
     - Resets the ring node and the answer that it holds. A ring access in flight is lost and changes no register, except a write whose byte 5 had left the node with the acknowledge, which is carried out. The request and commit toggles, the held request and the synchronizers on both sides follow ``core_rst_n`` alone, so a ring reset never produces a request or a commit. A request that is still unanswered when the reset falls holds back the next one until its acknowledge returns. A packet whose byte 0 is sampled at ``ring_clk`` edge 1 or 2 after ``ring_rst_n`` rises is lost, as are the bytes that arrive during the reset, and from edge 3 a packet is acted on.

The axis side keeps one open bit for each class, set by a packet's first word and cleared by its last. A core reset does not clear these bits, and discarding applies only to the classes whose bit is set. No port accepts a transfer while the logic behind it is in reset.

The axis side of the ingress FIFO takes both resets at an ``axis_clk`` edge, the core side takes an axis reset at a ``core_clk`` edge, and the ring node takes a core reset at a ``ring_clk`` edge, because registers that these resets do not clear sample what they clear. The axis side must take either reset before the core side leaves it, or the core side would read stale words up to a write pointer that the axis side has not yet cleared. The ring node must take a core reset before the core side of the handshake leaves it, or the core would read the cleared request toggle as a request. This sets the shortest pulse of both resets, given in the Barnstaple-RTX interface (Clocks and resets).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 12.5 ns
     - 50 ns
     - 0.375 ns
     - 0.05 ns
   * - ``axis_clk``
     - 20 ns
     - 50 ns
     - 0.6 ns
     - 0.05 ns
   * - ``ring_clk``
     - 50 ns
     - 50 ns
     - 1.5 ns
     - 0.05 ns

The three clocks are mutually asynchronous. Every clock runs without pause in ``func`` mode, also while a reset is asserted. In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both are 1, every clock runs at 50 ns, the reset synchronizers are bypassed by ``test_mode`` and the clock gates are opened by ``scan_en``. Every flip-flop is a scan flip-flop, and eight chains never mix domains: six on ``core_clk``, one on ``axis_clk`` and one on ``ring_clk``. Clock gating uses ``sky130_fd_sc_hd__sdlclkp`` behind ``rtx_clock_gate``.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ingress FIFO write pointer (Gray)
     - core
     - two-stage synchronizer
   * - ingress FIFO read pointer (Gray)
     - axis
     - two-stage synchronizer
   * - ingress FIFO words
     - core
     - qualified by the synchronized write pointer
   * - ring request toggle
     - core
     - two-stage synchronizer
   * - ring address and write data
     - core
     - qualified by the synchronized request
   * - core acknowledge toggle
     - ring
     - two-stage synchronizer
   * - ring commit toggle
     - core
     - two-stage synchronizer
   * - core read data
     - ring
     - qualified by the synchronized acknowledge
   * - core and axis resets into the other side of the ingress FIFO
     - that side
     - reset synchronizer that also clocks the assertion
   * - core and ring resets into each other's domain
     - that domain
     - reset synchronizer

Every crossing has a maximum delay of one core period (12.5 ns) in the constraints.

Floorplan
---------

The outline is an L, with a notch at the northeast corner about a third of the width and half of the height for the DAC interface and its reference. Starting utilization is the synthesized standard-cell area plus the macro area over the L-shaped core area. The outline is derived from 45% starting utilization at the first synthesis and fixed at RTL freeze. The die and the core are drawn as the L, so the notch lies outside the block, and the ``dac_`` pins stand on the notch's two edges. The die is 2209.38 x 2211.36 um as a bounding box and 4,067,293 um2 as the L.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west arm, north half
     - queue banks in a 2 by 2 group, port 0 facing the ingress, each with its read-word registers at its read pins and a buffer at each write-data pin
   * - west edge, middle
     - AXI4-Stream pins and the ingress
   * - middle of the L
     - frame builder and sequencer
   * - south arm, middle
     - frame-buffer banks in a 2 by 2 group, each with its couple-select registers at its read pins and a buffer at each write-data pin
   * - between the frame-buffer group and the inner corner
     - encoder, read mux, mapper
   * - inner corner
     - interpolator and output stage, ``dac_`` pins on both notch edges next to the corner, ``core_clk`` pin
   * - south edge
     - ``hub_`` pins toward the east, ``ring_`` and scan pins toward the west

Macros keep 60 um channels between them and to the logic, sit on the routing grid, and carry soft placement blockages in the channels. The interpolator's region gets a lower placement density.

Signals route on met1 to met4, clock nets on met3 and met4, and long nets are laid on the upper layers by resistance-aware layer assignment. The power grid uses met1 rails, met4 vertical straps and met5 horizontal straps, with met5 straps across every macro joined to its met4 supply pins, and the block's supply pins on met5. Static IR drop must stay within 3% of the supply on each rail, with each SRAM drawing 8 mW, at the workload's activity. The block is fed from the chip's grid over its met5 supply pins, which are the met5 straps along their whole length, and the IR analysis takes those pins as its feed points. The drop inside the chip's own grid down to met5 comes on top of the block's figure and must be budgeted at the chip level.

``core_clk`` enters at the inner corner and feeds the register tree and the sixteen macro clock pins, balanced with the registers that capture their data. ``axis_clk`` and ``ring_clk`` have small local trees. A clock wire that misses the slew limit at the tree's estimate gets repeaters about every 600 um along its path. The tree is complete before the bank clock pins and the registers on port paths are timed: each of these gets a clock buffer of its own, hung on the branch whose arrival brings it nearest its target, through a chain of repeaters at most 500 um apart where that branch is more than 250 um away. A register on a port path is one on a path from a ``hub_`` or scan input or to a ``hub_``, ``dac_`` or scan output, and its target is the mean clock arrival of the ``core_clk`` registers. No repeater is added above a timed buffer afterwards.

Sign-off corners are ``ss_100C_1v60`` with maximum RC for setup and hold, ``ff_n40C_1v95`` with minimum RC for hold, and ``tt_025C_1v80`` for power, with 5% on-chip variation on cells and nets and 10% on the typical-only SRAM views.

Spare cells
-----------

A later change made in metal only must use cells that are already in the layout. Groups of spare cells are therefore placed over the rows of the whole L before the first legalization. A group contains 16 cells in two neighbouring rows, with one free site between cells, and takes 146.4 um2. Cell names below are those of ``sky130_fd_sc_hd`` without the library prefix.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - Row
     - Stands for (count in the synthesized netlist)
   * - ``tie``
     - ``conb_1``
     - 1
     - a
     - tie for the group's inputs
   * - ``dfrtp``
     - ``dfrtp_1``
     - 1
     - a
     - ``dfrtp_1`` (2,785), ``dfxtp_1`` (1,990)
   * - ``sdfrtp``
     - ``sdfrtp_1``
     - 1
     - a
     - ``sdfrtp_1``, the scan twin of ``dfrtp_1``
   * - ``mux2``
     - ``mux2_2``
     - 1
     - a
     - ``mux2_1`` (13)
   * - ``nand2``
     - ``nand2_2``
     - 3
     - b
     - ``nand2_1`` (12,603)
   * - ``nor2``
     - ``nor2_2``
     - 2
     - b
     - ``nor2_1`` (4,734)
   * - ``a21oi``
     - ``a21oi_2``
     - 1
     - b
     - ``a21oi_1`` (1,232)
   * - ``o21ai``
     - ``o21ai_2``
     - 1
     - b
     - ``o21ai_0`` (1,362)
   * - ``inv2``
     - ``inv_2``
     - 2
     - b
     - ``inv_1`` (4,106)
   * - ``inv4``
     - ``inv_4``
     - 1
     - b
     - driver of a long ECO net
   * - ``buf2``
     - ``buf_2``
     - 1
     - b
     - repeater
   * - ``buf4``
     - ``buf_4``
     - 1
     - b
     - driver of a long ECO net

The gates are those that the synthesized netlist uses most, in roughly its proportions. The netlist's own gates have strength 1 or 0, and the spares are one strength up (2), because an ECO net runs farther than a net of the placed netlist. Inverters and buffers come in strengths 2 and 4. The netlist's registers are mostly ``dfrtp_1`` (asynchronous reset), which scan insertion replaces by its twin ``sdfrtp_1``, and ``dfxtp_1``, for which a ``dfrtp_1`` with its reset held high serves. Enables map to a mux ahead of a plain flop, so a change that adds an enable needs the ``mux2_2`` as well.

Every input of a spare is tied through the group's own ``conb_1``, ``RESET_B`` high and every other input low (``CLK``, ``D``, ``SCD`` and ``SCE`` included). Every output is left open.

The groups stand first on a staggered lattice of 140 um pitch (``spare_pitch``). The lattice takes every second point of a square grid, so no point of the plane is farther than the pitch from a lattice point. A lattice point on a bank or its halo places no group, and no group stands within 8 um of a bank's sides or within 15 um of its upper and lower edges (``spare_macro_clearance``). The gcells at the banks' read pins keep only one or two free tracks, and when a first trial placed groups beside those pins, its global route overflowed by 11 in their gcells. A group is then added wherever a row point, sampled every 10 um along the middle of each row, is still farther than the distance of 150 um (``spare_distance``) from every group centre. Every row point then lies within 150 um (Manhattan) of a group centre, and every cell centre within 155 um. The place stage stops if a row point is left farther.

Each group belongs to the region of its centre, ``west`` (west of the notch's west edge) or ``east``, and is numbered within the region in order of placement. Its cells are named ``spare_REGION_N_KIND_I``, its tie cell ``spare_REGION_N_tie``, and its tie nets ``spare_REGION_N_hi`` and ``spare_REGION_N_lo``. Spares are FIRM (FIXED in the DEF) and dont_touch, so no legalization, repair or resize changes them. The flops are marked dont_touch from the clock tree stage on, because a dont_touch flop stops the tree builder. Unused spares are on no scan chain, and the ECO stage never moves a spare.

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Cells
     - Area (um2)
   * - west
     - 94
     - 1,504
     - 13,761
   * - east
     - 31
     - 496
     - 4,538
   * - total
     - 125
     - 2,000
     - 18,299

The counts are those of the place stage's report line (``spares: ... groups``) in release run 1.6, whose final database holds the same 125 groups. There the spares take 4.05% of the standard-cell area (452,229 um2 without spares, fill, taps and decaps), as ``make check-spares`` reports.

The distance binds, and the area follows from it. At 150 um the rows of the L with the banks' channels need about 130 groups, about twice the 2% of standard-cell area that a sparser set would take, because every channel between the bank rows and every bank edge needs groups of its own.

Distance
~~~~~~~~

The distance follows from the transition of an ECO net at ``ss_100C_1v60``. The constraints limit every transition to 0.5 ns, and the flow's repairs aim 30% below the limit (``slew_margin``), at 0.35 ns, which is the target for an ECO net as well. An ECO net is taken as a wire of 1.3 times the Manhattan distance from the spare to its loads, at 0.22 fF/um (the wire load of the flow's repairs, above every layer's figure in the flow's RC table), with three input pins at the far end (``nand2_1`` A, ``nor2_1`` A and ``dfrtp_1`` D, 6.7 fF together). The spare's inputs switch at the target transition. The wire's resistance adds an Elmore delay of 12 ps at 250 um and is left out.

The table gives the rising output transition, which is the slower edge of every spare, and the longest distance within the target in steps of 5 um. ``tools/spare_budget.tcl`` made these figures with OpenSTA from the slow corner's Liberty.

.. list-table::
   :header-rows: 1

   * - Spare
     - 100 um (ns)
     - 150 um (ns)
     - 200 um (ns)
     - 250 um (ns)
     - Reach at 0.35 ns (um)
   * - ``nor2_2``
     - 0.641
     - 0.877
     - 1.114
     - 1.351
     - 35
   * - ``a21oi_2``
     - 0.710
     - 0.968
     - 1.227
     - 1.485
     - 25
   * - ``o21ai_2``
     - 0.690
     - 0.932
     - 1.174
     - 1.416
     - 25
   * - ``nand2_2``
     - 0.323
     - 0.427
     - 0.535
     - 0.649
     - 110
   * - ``mux2_2``
     - 0.314
     - 0.421
     - 0.529
     - 0.642
     - 115
   * - ``inv_2``
     - 0.286
     - 0.377
     - 0.470
     - 0.570
     - 135
   * - ``buf_2``
     - 0.285
     - 0.390
     - 0.496
     - 0.603
     - 130
   * - ``inv_4``
     - 0.193
     - 0.245
     - 0.297
     - 0.349
     - 250
   * - ``buf_4``
     - 0.175
     - 0.234
     - 0.292
     - 0.351
     - 245
   * - ``dfrtp_1``
     - 0.494
     - 0.681
     - 0.871
     - 1.061
     - 60
   * - ``sdfrtp_1``
     - 0.476
     - 0.656
     - 0.837
     - 1.019
     - 60

Only the strength-4 drivers reach the distance within the target. ``buf_4`` and ``inv_4`` reach about 245 um, so at 150 um they allow a wire of about twice the Manhattan distance (245 x 1.3 / 150 = 2.1). ``nand2_2``, ``mux2_2``, ``inv_2`` and ``buf_2`` reach 110 to 135 um and keep the 0.5 ns limit at 150 um. ``nor2_2``, ``a21oi_2`` and ``o21ai_2`` reach only 25 to 35 um and exceed the limit from 100 um on, and a spare flop reaches 60 um. An ECO net longer than its driver's reach is therefore driven through the group's ``buf_4`` or ``inv_4``, which stands beside the driver. The distance of 150 um is the reach of these two cells with room for a detour of up to twice the Manhattan distance.

The wire that brings a spare its input is driven by the netlist cell on that net, usually of strength 1 or 0, whose reach is much shorter. With the same wire model and a ``buf_4`` input at the far end, the common drivers reach ``nor2_1`` 25 um, ``nand2_1`` 60 um, ``dfrtp_1`` 75 um and ``inv_1`` 80 um at the target (OpenSTA at ``ss_100C_1v60``, Barnstaple-RTX design review, DR-19). A spare buffer shortens such a wire only where it stands within the driver's reach, which a group within the distance of the driver does not ensure. A net is therefore tapped for a spare within its driver's reach of that spare where a group allows it, or through a spare buffer that stands within that reach of the driver. The register block lies 110 to 160 um from the nearest groups, so the release 1.7 change taps nets 90 to 190 um from their drivers. Such a change is made only where its extracted nets meet the 0.5 ns limit at ``ss_100C_1v60``, which the sign-off checks, and the run record gives the transitions.

Use in a change
~~~~~~~~~~~~~~~

A change is made by a script of its own (``flow/change.tcl``) on the final database of the release it changes, not by the ECO stage, whose repairs resize and buffer cells and whose antenna repair adds diodes. The script finds the nets and pins that the change touches from the registers whose next state changes, through the gates that the netlist has in front of them. It takes spares from the groups nearest to those registers, clears dont_touch on the spares that it uses and on their group's tie nets, connects them, and sets dont_touch on them again. It adds, removes, moves and resizes no cell. The changed nets lose their wires and are routed again on met1 to met3 alone, and antennas are repaired by jumpers only (``repair_antennas -jumper_only``). The masks of met4 and above are then those of the release. The script writes the list of the spares that it uses, which the spare check and the hand-off take (``spares_used.txt``), and the list of the changed nets.

A spare gate is used by disconnecting its inputs from the tie net, connecting them to the new nets, and connecting its output to its loads. A weak gate (``nor2_2``, ``a21oi_2``, ``o21ai_2``) or a spare flop drives only cells of its own group, and a signal between groups leaves through the group's ``buf_4`` or ``inv_4``. A long net runs through the ``buf_4`` of further groups, each within a hop of 300 um of the last. The hop exceeds the ``buf_4`` reach of 245 um at the 0.35 ns target because neighbouring groups of the staggered lattice stand 260 to 340 um apart, and the transition is then judged on the extracted net against the 0.5 ns limit.

A spare flop takes its reset from a reset net of the registers that it joins, in place of the tie. Its clock comes from a leaf net of the same clock and the same clock gate as those registers (an ungated leaf if they are ungated), and of these from the nearest, even where it lies beyond the distance. The flop joins a scan chain of its clock in metal. It takes the scan input and scan enable of the nearest register on its leaf (the successor), and its output becomes the successor's scan input, so the chain grows by one. The script writes the changed chain table, which the scan shift check follows.

The nearest leaf of any kind is often the wrong one. On the first trial's clock tree the nearest ``core_clk`` leaf was gated for 37 of the 128 groups, and 61 groups had no ungated ``core_clk`` leaf buffer within 150 um, the farthest 1,149 um away. The group's ``buf_4`` must not drive a new leaf for the flop, because it is no clock buffer and the groups contain none.

The tree is not rebuilt. The leaf net gets one more sink, a clock pin of 1.77 fF (``dfrtp_1`` CLK at ``ss_100C_1v60``, rising), with the wire to it, and every other branch of the tree is unchanged. The pin alone moves the leaf's arrival by a few ps, but the wire moves it much further. The same script gives the shift at ``ss_100C_1v60`` for a leaf of 20 sinks (``cts_cluster_size``) and 120 um of wire on met3, with 0.15 ns at the leaf buffer's input:

.. list-table::
   :header-rows: 1

   * - Leaf buffer
     - Pin only (ps)
     - Pin and 50 um (ps)
     - Pin and 150 um (ps)
   * - ``clkbuf_4``
     - 5.7
     - 51.0
     - 140.1
   * - ``clkbuf_8``
     - 2.4
     - 25.4
     - 77.3
   * - ``clkbuf_16``
     - 1.4
     - 12.7
     - 35.2

A far leaf moves much further, by 105 ps for a ``clkbuf_16`` leaf and 219 ps for a ``clkbuf_8`` leaf with 430 um of new wire (Barnstaple-RTX design review, DR-18), which exceeds the ECO stage's hold margin of 0.1 ns. The change is therefore timed with every sink of its leaf moved, and hold is checked at every corner.

The sign-off's frozen check with ``base_layers`` judges the result against the release's final database. Its ``clock_tree`` item sees the added sink of the spare flop, and its ``except`` list names the spares that the change uses. The spare check takes the list of used spares and judges the rest as before.

Clock routing rules
-------------------

A non-default rule, ``clock_trunk``, doubles the minimum spacing on every routing layer at the default width. The global route stage assigns it to the trunk of every clock ahead of the clock gates, which is every net reached from a clock port through buffers and inverters that drives a clock buffer, inverter or clock gate (the tree builder's dummy loads, whose outputs are open, do not count), from the root to the level above the leaf nets. It also assigns it to every such leaf net whose pin bounding box exceeds 200 um of half-perimeter (``clock_rule_length``). The branches behind the clock gates and the other leaf nets keep the default rule.

A coupling hit on a trunk net shifts the arrival of every sink below it, where one on a leaf net moves a single cluster. Leaf nets are short, because the tree clusters its sinks within 60 um (``cts_cluster_diameter``), so a leaf net over 200 um is an exception that runs past signal wires as a trunk does.

The branches behind the clock gates are left out because the rule on them did not route. With the rule on every trunk, gated ones included (479 trunk nets and 9 long leaf nets, all of the long leaves behind a gate), the first global route of the trial ended with an overflow of 8 at the banks' read-pin gcells, and the same with the rule on met3 to met5 only. On the 267 trunk nets ahead of the gates it ended with no overflow, as it did with no rule at all. The tree builder's own non-default rules are also removed before the first route, because with them the antenna repair stopped with GRT-0183 (heap underflow in 3D maze routing) on gated clock nets of ``u_registers``, which now carry no rule. A gated branch spans one clock gate's registers, so a coupling hit there moves those registers alone.

The rule stays on these nets through detailed routing and the ECO stage, with two exceptions. The router can drop it from a net under congestion, and that net keeps the default spacing. The stage's log names each such net in a GRT-0273 warning, while ``clock_rules.txt``, written before the route, still lists it. Nets that the ECO stage's port-clock step creates or changes carry no rule. Where the ECO stage cuts a clock net that misses the slew limit by a clock buffer, the new net takes the cut net's rule. The global route stage lists the nets under the rule in its report ``clock_rules.txt``, and the release run record gives their number as counted on the final database.

Ring port registers
-------------------

The pin plan puts the ``ring_`` pins on the west part of the south edge (see Floorplan), while the ring node and the register block lie in the east arm, about 1.4 mm away. The node's port registers are held above their own pins during global placement, so the ports' wires are short and the node's internal paths, on the 50 ns ``ring_clk``, take that distance. The legalizer and every later stage may move them again.

.. list-table::
   :header-rows: 1

   * - Port
     - Register of ``u_ring``
     - Registers
   * - ``ring_in_data[7:0]``
     - ``stage1_data``
     - 8
   * - ``ring_in_frame``
     - ``stage1_frame``
     - 1
   * - ``ring_out_data[7:0]``
     - ``ring_out_data``
     - 8
   * - ``ring_out_frame``
     - ``ring_out_frame``
     - 1

Implementation gates
--------------------

Detailed routing takes about 17 minutes and the ECO stage as long again, so the global route stage decides whether they run. It stops the build when any global routing cell is left over capacity, when the worst setup slack at ``ss_100C_1v60`` after its repair is below -0.1 ns, or when its repair leaves a setup miss that is worse than the routed estimate it started from. The stage writes its database and its timing reports before it stops.

The bound follows from the ECO stage, which is a trim of at most 0.3 ns of setup (its repair margin) after routing. In release run 1.4 the worst path went from -0.047 ns at global route to +0.569 ns on the extracted routed database, and the stage's hold repair then took 0.49 ns of that slack. A global route result at -0.1 ns therefore leaves the ECO stage its trim with the flow's 0.05 ns setup margin, and a result further short means that a path class needs a change at placement or in the RTL, not at the end of the flow.
