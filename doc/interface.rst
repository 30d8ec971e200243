Barnstaple-RTX interface
========================

Every input and output of ``barnstaple_rtx`` is registered at the boundary, in the domain of the clock given below. The behaviour behind these ports is given in the Barnstaple-RTX specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 80 MHz core clock, set by the DAC sample rate
   * - ``core_rst_n``
     - in
     - core reset, active low, asynchronous assertion. Each pulse must be at least three ``axis_clk`` periods and three ``ring_clk`` periods long
   * - ``axis_clk``
     - in
     - 50 MHz fabric clock of the AXI4-Stream
   * - ``axis_rst_n``
     - in
     - stream reset, active low. Each pulse must be at least three ``axis_clk`` periods long
   * - ``ring_clk``
     - in
     - 20 MHz register ring clock
   * - ``ring_rst_n``
     - in
     - ring reset, active low

Every clock runs without pause in ``func`` mode, also while a reset is asserted. After a reset rises, edges are counted in the clock of the port concerned, the first rising edge after the rise being edge 1. The counts given here are those of the RTL, whose reset synchronizers take the rise at edge 1. In silicon a synchronizer takes it at edge 2 when the rise comes too close before edge 1, and every count after that rise is then one edge more.

AXI4-Stream slave (``axis_clk``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axis_tdata[31:0]``
     - in
     - packet word
   * - ``s_axis_tkeep[3:0]``
     - in
     - valid bytes, read on the last word only, which must have at least one bit set
   * - ``s_axis_tlast``
     - in
     - last word of a packet
   * - ``s_axis_tdest[1:0]``
     - in
     - QoS class, constant within a packet
   * - ``s_axis_tvalid``
     - in
     - word valid
   * - ``s_axis_tready``
     - out
     - word accepted when high with ``s_axis_tvalid``

``s_axis_tready`` falls as soon as ``axis_rst_n`` falls. After ``core_rst_n`` falls it changes only at ``axis_clk`` edges. Counting the first rising edge after the fall as edge 1, it falls just after edge 2, or just after edge 3 when the fall comes too close before edge 1 for the reset synchronizer to take it there. The block records a transfer at these edges as the master does and drops its word, and a packet that is still open after them is discarded up to its ``s_axis_tlast``. ``s_axis_tready`` stays low while either reset is asserted. Counting edges from the later of the rises of ``axis_rst_n`` and ``core_rst_n``, or from the one rise when a reset was pulsed alone, it rises just after edge 4, and a word offered at edge 5 is accepted. While a packet of a class is being discarded after a core reset, its words are accepted and dropped.

A packet can be of any length. There is no length limit, no length error and no status bit for length, and a packet longer than one frame is split into fragments as given in the Barnstaple-RTX specification (Frame building). A class queue holds 256 words (1,024 bytes). While no frame can be built, the stream stops only when a word cannot enter its queue. That word waits in the register at the FIFO head, the eight FIFO entries behind it fill, and ``s_axis_tready`` then falls. With the queues empty at the start, a packet of up to 257 words is therefore accepted whole, its last word waiting at the FIFO head, and ``s_axis_tready`` falls after eight words of the packets that follow it, of any class. The input register adds no room, because ``s_axis_tready`` keeps a FIFO entry free for the word it holds. A longer packet is accepted as fast as the frame builder draws its earlier words from the queue, and ``s_axis_tready`` rises again when building resumes. No word is dropped.

DAC interface (``core_clk``)
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``dac_i[11:0]``
     - out
     - in-phase sample, -2,047 to +2,047, in the format that ``DAC_FORMAT`` selects
   * - ``dac_q[11:0]``
     - out
     - quadrature sample, likewise
   * - ``dac_valid``
     - out
     - high while the carrier is on, ramps included

One sample is driven on every core clock cycle.

Hub interface (``core_clk``)
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hub_sof``
     - in
     - superframe start, high for one cycle at superframe symbol 0
   * - ``hub_cmd_valid``
     - in
     - mode command, one cycle
   * - ``hub_cmd_mode[1:0]``
     - in
     - 1 continuous, 2 burst. Other values are refused
   * - ``hub_cmd_time[19:0]``
     - in
     - superframe symbol of the change, taken at its next occurrence
   * - ``hub_cmd_modcod[4:0]``
     - in
     - modcod of the first burst (burst commands only)
   * - ``hub_plan_valid``
     - in
     - burst time plan write, one cycle
   * - ``hub_plan_slot[2:0]``
     - in
     - plan entry written
   * - ``hub_plan_start[19:0]``
     - in
     - slot start, a superframe symbol
   * - ``hub_plan_modcod[4:0]``
     - in
     - slot modcod
   * - ``hub_plan_enable``
     - in
     - slot in use
   * - ``hub_cmd_ack``
     - out
     - command accepted, one cycle, four cycles after ``hub_cmd_valid``
   * - ``hub_cmd_reject``
     - out
     - command refused, one cycle, four cycles after ``hub_cmd_valid``
   * - ``hub_mode[1:0]``
     - out
     - current mode: 0 off, 1 continuous, 2 burst. It changes 16 cycles before the first ramp sample of the new mode's first carrier is driven, and at that point also when no burst is sent
   * - ``hub_carrier_on``
     - out
     - equal to ``dac_valid``
   * - ``hub_frame_start``
     - out
     - one cycle, with the port sample of a frame's first header symbol
   * - ``hub_frame_modcod[4:0]``
     - out
     - modcod of that frame, held until the next frame, and 0 after a core reset until the first frame

The burst time plan has eight entries. An entry written while a frame built for it waits keeps that frame's descriptor unchanged. ``hub_sof``, commands and plan writes are ignored while the core is in reset and at the first two ``core_clk`` edges after ``core_rst_n`` rises, and a command then gets no answer. From the third edge they are taken.

Register ring (``ring_clk``)
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_data[7:0]``
     - in
     - ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - high on byte 0 of a packet
   * - ``ring_out_data[7:0]``
     - out
     - ring byte to the next node, six cycles after it arrived
   * - ``ring_out_frame``
     - out
     - ``ring_in_frame`` delayed alike

A ring write takes effect only when its reply reports done in status bit 0, and it does so before the node passes any later access to the core. A refused write changes no register, including one refused because the acknowledge returned late at a slow core clock. The timing of the write relative to the reply is given in the Barnstaple-RTX specification (Register ring).

A packet whose byte 0 is sampled at the first or second ``ring_clk`` edge after ``ring_rst_n`` rises is lost, as are the bytes that arrive during the reset, and from the third edge a packet is acted on. An access whose byte 4 is sampled at the first or second ``ring_clk`` edge after ``core_rst_n`` rises is refused, and from the third edge it is answered.

Test (shift mode only)
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - scan shift enable, also opens every clock gate
   * - ``test_mode``
     - in
     - bypasses the reset synchronizers
   * - ``scan_in[7:0]``
     - in
     - chain inputs: 0 to 5 on ``core_clk``, 6 on ``axis_clk``, 7 on ``ring_clk``
   * - ``scan_out[7:0]``
     - out
     - chain outputs, likewise

Both control inputs must be 0 in functional operation. The chains are stitched by the flow, and in the RTL ``scan_out`` is 0.

Registers
---------

Registers are 16 bits wide and are reached over the ring. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - read
     - 0xB7A2
     - block identifier
   * - 0x01
     - ``CONFIG``
     - read
     - ``T``
     - bits 3 to 0 taps per branch
   * - 0x02
     - ``CONT_MODCOD``
     - read, write
     - 0
     - bits 4 to 0 modcod of frames built in continuous mode
   * - 0x03
     - ``SF_LENGTH_LOW``
     - read, write
     - 0
     - bits 15 to 0 of the superframe length in symbols. The length must be at least 25,022 + floor(T / 2), which is 25,025 (0x061C1) at T = 6
   * - 0x04
     - ``SF_LENGTH_HIGH``
     - read, write
     - 8
     - bits 3 to 0 are bits 19 to 16 of the superframe length
   * - 0x05
     - ``STATUS``
     - read
     - 0
     - bits 1 to 0 mode, bit 2 carrier on, bit 3 change pending, bit 4 commit pending, bits 6 to 5 frames ready
   * - 0x06
     - ``COEF_COMMIT``
     - read, write
     - 0
     - write bit 0 requests a commit and bit 1 cancels it, a write with both set cancels, and a write of 0 changes nothing. Read bit 0 commit pending
   * - 0x07
     - ``FRAME_COUNT``
     - read
     - 0
     - frames sent, modulo 65,536. A frame is counted when the symbol after its last is issued, 14 cycles before its last sample is driven
   * - 0x08
     - ``PACKET_COUNT``
     - read
     - 0
     - packet ends written into frames, aborted ones included, modulo 65,536
   * - 0x09
     - ``DAC_FORMAT``
     - read, write
     - 0
     - bit 0 sample format of ``dac_i`` and ``dac_q``: 0 two's complement, 1 offset binary
   * - 0x40 + n
     - ``COEF(n)``
     - read, write
     - 0
     - bits 11 to 0 staging coefficient ``h(n)``, n = 0 to 4T - 1, read back sign-extended

The reset superframe length is 0x80000 symbols. A write of ``SF_LENGTH_LOW`` or ``SF_LENGTH_HIGH`` takes effect at the next superframe start. It is refused when the length that it forms with the other register is below the minimum, which is derived in the Barnstaple-RTX specification (Symbol grid and superframe). To change the length, write ``SF_LENGTH_HIGH`` first when the new length is 65,536 or more and ``SF_LENGTH_LOW`` first otherwise, so the intermediate length is never below the minimum. An access to an address that is not listed, a write to a read-only register, and a write to ``COEF(n)`` while a commit is pending are also refused.

Sample format
-------------

After a core reset the samples on ``dac_i`` and ``dac_q`` are in two's complement. Setting bit 0 of ``DAC_FORMAT`` selects offset binary, in which bit 11 of each sample is inverted, so zero is driven as 0x800, -2,047 as 0x001 and +2,047 as 0xFFF. Outside the carrier window the ports carry zero in the selected format. ``dac_valid`` and the hub outputs are the same in both formats.

A write of ``DAC_FORMAT`` is carried out, like every register write, on the core clock edge at which the core takes the write's commit (Barnstaple-RTX specification, section Register ring), and the register reads the new value from that edge on. The commit toggle is sent with byte 5 and passes a two-stage synchronizer, so the commit edge is the third core clock edge that samples the changed toggle, and a toggle that changes close to a core clock edge can be taken one edge later. The port register follows one cycle later. The sample that it takes on the commit edge is still in the old format, and every sample that it takes from the next edge on is in the new one, so each sample is wholly in one format. A write while the carrier is on switches the format between two consecutive samples, with no gap in ``dac_valid`` and no other change to the samples or the schedule. A write of the format already in use changes nothing.

A core reset returns ``DAC_FORMAT`` to 0 with every other register, and the port registers drive 0x000 while the reset is asserted. A ring reset leaves the format unchanged unless it cuts short a write whose byte 5 had already left the node, which is then carried out.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - port-0 write and port-1 read of one bank word in one cycle
     - never issued. Queue reads are only of written words, and a frame buffer is either written or read, never both
   * - ring write of ``CONT_MODCOD`` during a frame build or the change flush
     - frames already started keep their descriptor, frames started after the write use the new value
   * - ring write of ``COEF(n)`` while a commit is pending
     - refused, the staging set is unchanged
   * - ring write of ``SF_LENGTH_LOW`` or ``SF_LENGTH_HIGH`` that forms a superframe length below the minimum with the other register
     - refused, both registers and the superframe length in use are unchanged
   * - ring write of ``DAC_FORMAT`` while the carrier is on
     - the format changes between two consecutive samples, from the sample taken on the edge after the commit
   * - commit request while the carrier is off and the delay line is clear
     - the copy is made at the next symbol time
   * - commit cancel after the copy was made
     - no effect, the pending bit is already 0
   * - plan write of a slot that has a frame assigned
     - the frame keeps its descriptor. The new entry applies to later builds
   * - command while another change is pending
     - refused
   * - command with less than the minimum notice
     - refused
   * - ``hub_sof`` while the carrier is on
     - counter set at the next grid point, grid phase unchanged
   * - two slots whose bursts overlap
     - the later one is skipped
   * - word for a full queue, or a packet end with eight end records held
     - the word waits at the FIFO head and ``s_axis_tready`` falls once the eight FIFO entries behind it are full
   * - core reset during a packet
     - the rest of the packet is discarded up to its ``s_axis_tlast``
   * - axis reset during a packet
     - the packet is closed in its queue with an abort
   * - core reset during a ring access
     - the access is refused if byte 5 leaves after the node takes the reset, at the second or third ``ring_clk`` edge after ``core_rst_n`` falls, and every register returns to its reset value
   * - ring reset during a ring access
     - the access is lost. A write whose byte 5 had left the node with the acknowledge is carried out, and no other access changes a register
   * - ring write whose acknowledge returns after byte 5 has left
     - refused, and the register is unchanged. The held write is dropped at the next request
   * - ring packet for the node while the previous acknowledge is outstanding
     - not passed to the core, and refused
