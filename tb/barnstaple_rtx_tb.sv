`timescale 1ns/1ps

module barnstaple_rtx_tb;

  import rtx_tb_model::*;

  localparam int MAX_CYCLES = 2000000;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_RING_CYCLES = MAX_CYCLES / 4 + 100;
  localparam int KEYS = 16 * 256;

  localparam int MUST = 0;
  localparam int MAYLOSE = 1;
  localparam int ABORTABLE = 2;
  localparam int ABORT_DUE = 3;
  localparam int DROPPED = 4;

  localparam int AIM_CONTINUOUS = 0;
  localparam int AIM_BURST = 1;

  localparam int CUT_SYMBOLS = 160;
  localparam int BURST_GAP = 16;
  localparam int READY_FALL_EDGES = 3;
  localparam int REPHASE_SLOT = 300;
  localparam int REPHASE_CHANGE = 5336;

  // the fifteen modcods, longest frame first
  localparam int MODCODS = 15;
  localparam int MODCOD_ORDER [MODCODS] = '{5'h00, 5'h01, 5'h08, 5'h02, 5'h10, 5'h09, 5'h03, 5'h04, 5'h0a, 5'h11, 5'h0b,
                                            5'h0c, 5'h12, 5'h13, 5'h14};

  // clocks and ports
  reg core_clk = 0;
  reg axis_clk = 0;
  reg ring_clk = 0;
  reg core_rst_n = 0;
  reg axis_rst_n = 0;
  reg ring_rst_n = 0;

  reg [31:0] s_axis_tdata = 0;
  reg [3:0] s_axis_tkeep = 0;
  reg s_axis_tlast = 0;
  reg [1:0] s_axis_tdest = 0;
  reg s_axis_tvalid = 0;
  wire s_axis_tready;

  wire [11:0] dac_i;
  wire [11:0] dac_q;
  wire dac_valid;

  reg hub_sof = 0;
  reg hub_cmd_valid = 0;
  reg [1:0] hub_cmd_mode = 0;
  reg [19:0] hub_cmd_time = 0;
  reg [4:0] hub_cmd_modcod = 0;
  reg hub_plan_valid = 0;
  reg [2:0] hub_plan_slot = 0;
  reg [19:0] hub_plan_start = 0;
  reg [4:0] hub_plan_modcod = 0;
  reg hub_plan_enable = 0;
  wire hub_cmd_ack;
  wire hub_cmd_reject;
  wire [1:0] hub_mode;
  wire hub_carrier_on;
  wire hub_frame_start;
  wire [4:0] hub_frame_modcod;

  reg [7:0] ring_in_data = 0;
  reg ring_in_frame = 0;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

  reg scan_en = 0;
  reg test_mode = 0;
  reg [7:0] scan_in = 0;
  wire [7:0] scan_out;

  barnstaple_rtx dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axis_clk(axis_clk),
    .axis_rst_n(axis_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .dac_i(dac_i),
    .dac_q(dac_q),
    .dac_valid(dac_valid),
    .hub_sof(hub_sof),
    .hub_cmd_valid(hub_cmd_valid),
    .hub_cmd_mode(hub_cmd_mode),
    .hub_cmd_time(hub_cmd_time),
    .hub_cmd_modcod(hub_cmd_modcod),
    .hub_plan_valid(hub_plan_valid),
    .hub_plan_slot(hub_plan_slot),
    .hub_plan_start(hub_plan_start),
    .hub_plan_modcod(hub_plan_modcod),
    .hub_plan_enable(hub_plan_enable),
    .hub_cmd_ack(hub_cmd_ack),
    .hub_cmd_reject(hub_cmd_reject),
    .hub_mode(hub_mode),
    .hub_carrier_on(hub_carrier_on),
    .hub_frame_start(hub_frame_start),
    .hub_frame_modcod(hub_frame_modcod),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real core_period = 12.5;
  real slow_period = 200.0;
  real axis_period = 20.0;
  real ring_period = 50.0;
  string test_name;
  int phase_plusarg = 0;
  int seed = 0;
  bit trace = 0;

  // failures
  int errors = 0;
  int error_prints = 0;

  function automatic void fail(string message);
    errors++;
    if (error_prints < 60)
      $display("ERROR at cycle %0d: %s", rtx_tb_probe::cycle, message);
    error_prints++;
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", rtx_tb_probe::cycle, message);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #(axis_period / 2.0) axis_clk = ~axis_clk;
  end

  initial begin
    #7.3;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // run state
  int taps = 0;
  int coef_file [48];
  int saturating_file [48];
  longint cycle_limit = 478000;
  longint judge_from = -1;
  longint sf_length = 32'h80000;

  // observed outputs, index is the edge after which a value is driven
  bit obs_valid [MAX_CYCLES];
  shortint obs_i [MAX_CYCLES];
  shortint obs_q [MAX_CYCLES];
  longint last_observed = 0;
  bit prev_valid = 0;
  longint last_rise = -1;
  longint last_fall = -1;
  longint rise_cycle [$];
  int grid_phase = 0;
  longint sof_edge = -1;
  longint grid_zero = -1;

  // command responses
  longint response_cycle [$];
  int response_kind [$];

  // frames written into the banks
  bit [31:0] frame_words [MAX_FRAMES][512];
  bit [3:0] frame_state1 [MAX_FRAMES];
  bit [3:0] frame_state2 [MAX_FRAMES];
  longint frame_sent [MAX_FRAMES];
  longint frame_begun [MAX_FRAMES];
  int frame_expect_modcod [MAX_FRAMES];
  int built_total = 0;
  int write_index = 0;
  int current_build = 0;
  int owner [KEYS];
  int key_stamp [KEYS];
  int built_queue [$];
  int sequence_expected = 0;
  int ends_since_reset = 0;
  int sent_since_reset = 0;
  int frames_lost = 0;

  // frame starts at the port
  longint start_cycle [$];
  int start_frame [$];
  int start_modcod [$];
  int tx_frame = -1;
  longint read_cycle [$];
  int read_frame [$];

  // carrier aims, with the modcod of a measured burst and the cycles an aim may be late by
  longint aim_cycle [$];
  int aim_kind [$];
  bit aim_matched [$];
  int aim_label [int];
  int aim_slack [int];
  int aim_needed [$];

  // coefficient timeline
  longint coef_event_cycle [$];
  int coef_event_kind [$];
  int coef_event_set [$];
  int coef_sets [64][48];
  int coef_set_count = 0;

  // core resets
  longint reset_begin [$];

  // sample format at the port, from the first sample that the port register takes in it
  longint format_from [$];
  bit format_offset [$];
  bit format_offset_now = 0;
  bit obs_offset [MAX_CYCLES];
  bit samples_decoded = 0;

  // packets
  bit [31:0] pool [$];
  int packet_offset [$];
  int packet_length [$];
  int packet_bytes [$];
  int packet_keep [$];
  int packet_status [$];
  int packet_accepted [$];
  int expect_list [4][$];
  bit [31:0] partial [4][$];
  bit partial_open [4] = '{default: 0};
  int delivered_count = 0;
  int aborted_count = 0;
  int empty_aborts = 0;

  // figures
  int max_latency = -1;
  int max_offset = -1;
  int offsets_measured = 0;
  int latency_symbols = 0;
  int modcod_latency [32];
  int modcod_symbols [32];
  int modcod_frames [32];
  int modcod_offset [32];
  longint saturated [4];
  longint saturated_offset [4] = '{default: 0};
  bit expect_saturation = 0;
  bit expect_offset_limits = 0;
  bit require_every_modcod = 0;
  bit measuring = 0;

  // frame banks
  always @(posedge core_clk) begin
    longint now;
    rtx_tb_probe::cycle <= rtx_tb_probe::cycle + 1;
    now = rtx_tb_probe::cycle;
    while (rtx_tb_probe::log_bank.size() > 0) begin
      handle_access(rtx_tb_probe::log_bank.pop_front(), rtx_tb_probe::log_port.pop_front(),
                    rtx_tb_probe::log_write.pop_front(), rtx_tb_probe::log_addr.pop_front(),
                    rtx_tb_probe::log_data.pop_front(), rtx_tb_probe::log_mask.pop_front(),
                    rtx_tb_probe::log_cycle.pop_front());
    end
    if (now >= 1 && now < MAX_CYCLES) begin
      observe(now - 1);
    end
  end

  function automatic void observe(longint c);
    obs_valid[c] = dac_valid;
    obs_i[c] = shortint'($signed(dac_i));
    obs_q[c] = shortint'($signed(dac_q));
    last_observed = c;
    if (judge_from >= 0 && c >= judge_from) begin
      if (hub_carrier_on !== dac_valid)
        fail("hub_carrier_on differs from dac_valid");
      if (dac_valid && !prev_valid) begin
        last_rise = c;
        rise_cycle.push_back(c);
        grid_phase = int'((c + 2 * taps) % 4);
      end
      if (!dac_valid && prev_valid)
        last_fall = c;
      if (hub_cmd_ack) begin
        response_cycle.push_back(c);
        response_kind.push_back(1);
      end
      if (hub_cmd_reject) begin
        response_cycle.push_back(c);
        response_kind.push_back(2);
      end
      if (hub_frame_start)
        frame_started(c, hub_frame_modcod);
    end
    prev_valid = dac_valid;
  endfunction

  function automatic void handle_access(int bank, int port, bit write, int addr, bit [31:0] data, bit [3:0] mask, longint c);
    int key;
    int id;
    key = bank * 256 + addr;
    if (write) begin
      if (port != 0)
        fail("frame bank write on port 1");
      if (mask != 4'hF)
        fail($sformatf("frame bank write with mask %h", mask));
      if (write_index == 0) begin
        if (built_total >= MAX_FRAMES) begin
          fail("more frames than the bench holds");
          return;
        end
        current_build = built_total;
        built_total++;
        frame_sent[current_build] = -1;
        frame_begun[current_build] = c;
      end
      if (key_stamp[key] == current_build)
        fail($sformatf("frame %0d writes bank %0d word %0d twice", current_build, bank, addr));
      key_stamp[key] = current_build;
      owner[key] = current_build;
      frame_words[current_build][write_index] = data;
      write_index++;
      if (write_index == 512) begin
        write_index = 0;
        finish_build(current_build);
      end
    end
    else begin
      id = owner[key];
      if (id >= 0 && id == tx_frame && c >= frame_sent[id]) begin
        if (read_cycle.size() == 0 || read_cycle[$] != c || read_frame[$] != id) begin
          read_cycle.push_back(c);
          read_frame.push_back(id);
        end
      end
    end
  endfunction

  // frame content at build
  function automatic void finish_build(int id);
    bit [31:0] crc;
    for (int n = 0; n < 512; n++)
      frame[n] = frame_words[id][n];
    descramble();
    circulation_states(frame_state1[id], frame_state2[id]);
    if (plain[0][31:24] != 8'hB8 || plain[0][15:0] != 0)
      fail($sformatf("frame %0d header word %h", id, plain[0]));
    if (plain[0][23:16] != sequence_expected[7:0])
      fail($sformatf("frame %0d sequence %0d, expected %0d", id, plain[0][23:16], sequence_expected[7:0]));
    sequence_expected++;
    crc = crc32();
    if (crc != plain[511])
      fail($sformatf("frame %0d CRC %h, expected %h", id, plain[511], crc));
    parse_fragments(id);
    built_queue.push_back(id);
  endfunction

  function automatic void parse_fragments(int id);
    int position;
    bit [31:0] header;
    int length;
    int cls;
    position = 1;
    while (position < 511) begin
      header = plain[position];
      if (header == 0)
        break;
      length = header[9:0];
      cls = header[28:27];
      if (header[24:10] != 0)
        fail($sformatf("frame %0d fragment header %h has bits 24 to 10 set", id, header));
      if (header[29] && !header[30])
        fail($sformatf("frame %0d fragment header %h has abort without end", id, header));
      if (length == 0 && !header[29])
        fail($sformatf("frame %0d empty fragment %h without abort", id, header));
      if (length > 256)
        fail($sformatf("frame %0d fragment %h carries more words than a queue holds", id, header));
      if (length == 0 && header[29])
        empty_aborts++;
      if (position + 1 + length > 511) begin
        fail($sformatf("frame %0d fragment at word %0d of %0d words overruns the frame", id, position, length));
        return;
      end
      if (header[31]) begin
        if (partial_open[cls])
          fail($sformatf("frame %0d class %0d starts a packet while one is open", id, cls));
        partial[cls].delete();
        partial_open[cls] = 1;
      end
      else if (!partial_open[cls])
        fail($sformatf("frame %0d class %0d continues a packet that never started", id, cls));
      for (int n = 0; n < length; n++)
        partial[cls].push_back(plain[position + 1 + n]);
      if (header[30]) begin
        ends_since_reset++;
        if (partial_open[cls])
          deliver(cls, header[29], header[26:25] + 1);
        partial_open[cls] = 0;
        partial[cls].delete();
      end
      position += 1 + length;
    end
    for (int n = position; n < 511; n++)
      if (plain[n] != 0) begin
        fail($sformatf("frame %0d padding word %0d is %h", id, n, plain[n]));
        break;
      end
  endfunction

  function automatic bit packet_matches(int p, int cls, bit prefix_only, int bytes);
    bit [31:0] mask;
    int length;
    length = partial[cls].size();
    if (prefix_only) begin
      if (length > packet_accepted[p] || length > packet_length[p])
        return 0;
    end
    else if (length != packet_length[p] || bytes != packet_bytes[p])
      return 0;
    for (int n = 0; n < length; n++) begin
      mask = 32'hFFFFFFFF;
      if (!prefix_only && n == length - 1)
        mask = 32'hFFFFFFFF >> (8 * (4 - bytes));
      if (((partial[cls][n] ^ pool[packet_offset[p] + n]) & mask) != 0)
        return 0;
    end
    return 1;
  endfunction

  function automatic void deliver(int cls, bit abort, int bytes);
    int p;
    int found;
    while (expect_list[cls].size() > 0) begin
      p = expect_list[cls][0];
      if (!abort && packet_matches(p, cls, 0, bytes)) begin
        if (packet_status[p] == DROPPED)
          fail($sformatf("class %0d packet %0d, with a word taken during a core reset, reached a frame", cls, p));
        void'(expect_list[cls].pop_front());
        delivered_count++;
        return;
      end
      if (abort && (packet_status[p] == ABORTABLE || packet_status[p] == ABORT_DUE) && packet_matches(p, cls, 1, bytes)) begin
        void'(expect_list[cls].pop_front());
        aborted_count++;
        return;
      end
      if (packet_status[p] == ABORT_DUE)
        fail($sformatf("class %0d packet %0d, cut after %0d words by the stream reset, was not closed by an abort",
                       cls, p, packet_accepted[p]));
      if (packet_status[p] != MUST) begin
        void'(expect_list[cls].pop_front());
        continue;
      end
      // a later packet that matches means the ones before it were lost
      for (int n = 1; n < expect_list[cls].size(); n++)
        if (!abort && packet_matches(expect_list[cls][n], cls, 0, bytes)) begin
          found = expect_list[cls][n];
          for (int m = 0; m < n; m++) begin
            p = expect_list[cls].pop_front();
            if (packet_status[p] == MUST || packet_status[p] == ABORT_DUE)
              fail($sformatf("class %0d packet %0d (%0d words, %0d accepted) is missing, packet %0d came in its place",
                             cls, p, packet_length[p], packet_accepted[p], found));
          end
          if (packet_status[found] == DROPPED)
            fail($sformatf("class %0d packet %0d, with a word taken during a core reset, reached a frame", cls, found));
          void'(expect_list[cls].pop_front());
          delivered_count++;
          return;
        end
      fail($sformatf("class %0d packet %0d (%0d words, %0d bytes) received as %0d words, %0d bytes, abort %0d",
                     cls, p, packet_length[p], packet_bytes[p], partial[cls].size(), bytes, abort));
      void'(expect_list[cls].pop_front());
      return;
    end
    fail($sformatf("class %0d packet of %0d words received that was never sent (abort %0d)", cls, partial[cls].size(), abort));
  endfunction

  function automatic void frame_started(longint c, int modcod);
    int id;
    if (built_queue.size() == 0) begin
      fail("hub_frame_start with no frame built");
      return;
    end
    id = built_queue.pop_front();
    frame_sent[id] = c;
    tx_frame = id;
    sent_since_reset++;
    start_cycle.push_back(c);
    start_frame.push_back(id);
    start_modcod.push_back(modcod);
    if (frame_expect_modcod[id] >= 0 && frame_expect_modcod[id] != modcod)
      fail($sformatf("frame %0d sent with modcod %h, its descriptor holds %h", id, modcod, frame_expect_modcod[id]));
  endfunction

  // stream source
  int source_class [4][$];
  int source_current [4];
  int source_position [4];
  bit source_hold [4] = '{default: 0};
  bit source_pause = 0;
  bit source_interleave = 1;
  int source_gap_percent = 0;
  int source_round = 0;
  int recent [$];
  longint axis_cycle = 0;
  longint accepted_words = 0;
  longint stalled_cycles = 0;
  longint ready_low_since = -1;
  int longest_recovery = 0;
  int core_low_edges = 0;
  realtime axis_edge_at = -1;

  // the master's register sees s_axis_tready 2 ns after the pin when ready_late is set
  bit ready_late = 0;
  wire ready_delayed;
  wire master_ready = ready_late ? ready_delayed : s_axis_tready;

  assign #2 ready_delayed = s_axis_tready;

  function automatic int new_packet(int cls, int words, int bytes_last);
    int p;
    p = packet_length.size();
    packet_offset.push_back(pool.size());
    packet_length.push_back(words);
    packet_bytes.push_back(bytes_last);
    packet_status.push_back(MUST);
    packet_accepted.push_back(0);
    case (bytes_last)
      1: packet_keep.push_back(1);
      2: packet_keep.push_back(($urandom % 2) ? 2 : 3);
      3: packet_keep.push_back(($urandom % 2) ? 5 : 7);
      default: packet_keep.push_back(($urandom % 2) ? 8 : 15);
    endcase
    for (int n = 0; n < words; n++)
      pool.push_back($urandom);
    source_class[cls].push_back(p);
    expect_list[cls].push_back(p);
    return p;
  endfunction

  function automatic void random_packets(int count, int shortest, int longest);
    for (int n = 0; n < count; n++)
      void'(new_packet($urandom % 4, shortest + $urandom % (longest - shortest + 1), 1 + $urandom % 4));
  endfunction

  function automatic bit source_idle();
    for (int c = 0; c < 4; c++)
      if (source_current[c] >= 0 || source_class[c].size() > 0)
        return 0;
    return !s_axis_tvalid;
  endfunction

  function automatic int pick_class();
    int c;
    int best;
    if (source_interleave) begin
      for (int n = 0; n < 4; n++) begin
        c = (source_round + n) % 4;
        if (source_current[c] >= 0 || (source_class[c].size() > 0 && !source_hold[c])) begin
          source_round = c + 1;
          return c;
        end
      end
      return -1;
    end
    for (c = 0; c < 4; c++)
      if (source_current[c] >= 0)
        return c;
    best = -1;
    for (c = 0; c < 4; c++)
      if (source_class[c].size() > 0 && !source_hold[c])
        if (best < 0 || source_class[c][0] < source_class[best][0])
          best = c;
    return best;
  endfunction

  always @(posedge axis_clk) begin
    int c;
    int p;
    axis_cycle <= axis_cycle + 1;
    axis_edge_at = $realtime;
    // after core_rst_n falls, s_axis_tready may stay high up to the edge at which the reset reaches the axis side
    if (judge_from >= 0 && s_axis_tready && (!axis_rst_n || (!core_rst_n && core_low_edges >= READY_FALL_EDGES)))
      fail("s_axis_tready high while in reset");
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    if (axis_rst_n && core_rst_n && s_axis_tvalid && !s_axis_tready)
      stalled_cycles++;
    if (!axis_rst_n || !core_rst_n)
      ready_low_since = axis_cycle;
    else if (ready_low_since >= 0 && s_axis_tready) begin
      if (axis_cycle - ready_low_since > longest_recovery)
        longest_recovery = int'(axis_cycle - ready_low_since);
      ready_low_since = -1;
    end
    if (s_axis_tvalid && master_ready) begin
      c = s_axis_tdest;
      p = source_current[c];
      packet_accepted[p]++;
      // a word taken during a core reset is dropped, and so is the rest of its packet
      if (!core_rst_n)
        packet_status[p] = DROPPED;
      accepted_words++;
      recent.push_back(p);
      if (recent.size() > 16)
        void'(recent.pop_front());
      source_position[c]++;
      if (s_axis_tlast)
        source_current[c] = -1;
      s_axis_tvalid <= 0;
    end
    if (!(s_axis_tvalid && !master_ready) && !source_pause && ($urandom % 100) >= source_gap_percent) begin
      c = pick_class();
      if (c >= 0) begin
        if (source_current[c] < 0) begin
          source_current[c] = source_class[c].pop_front();
          source_position[c] = 0;
        end
        p = source_current[c];
        s_axis_tdata <= pool[packet_offset[p] + source_position[c]];
        s_axis_tlast <= source_position[c] == packet_length[p] - 1;
        s_axis_tkeep <= source_position[c] == packet_length[p] - 1 ? packet_keep[p][3:0] : 4'($urandom);
        s_axis_tdest <= c[1:0];
        s_axis_tvalid <= 1;
      end
    end
  end

  // s_axis_tready changes only at an axis_clk edge outside a stream reset
  always @(s_axis_tready)
    if (judge_from >= 0 && axis_rst_n && $realtime != axis_edge_at)
      fail($sformatf("s_axis_tready changed to %0d %0.1f ns after an axis_clk edge, core_rst_n %0d", s_axis_tready,
                     $realtime - axis_edge_at, core_rst_n));

  // ring
  bit [7:0] ring_seen_data [MAX_RING_CYCLES];
  bit ring_seen_frame [MAX_RING_CYCLES];
  longint ring_cycle = 0;
  bit ring_frame_in_reset = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (judge_from >= 0 && !ring_rst_n && ring_out_frame && !ring_frame_in_reset) begin
      fail("ring_out_frame high while the ring node is in reset");
      ring_frame_in_reset = 1;
    end
    if (ring_cycle >= 1 && ring_cycle < MAX_RING_CYCLES) begin
      ring_seen_data[ring_cycle - 1] = ring_out_data;
      ring_seen_frame[ring_cycle - 1] = ring_out_frame;
    end
  end

  function automatic void ring_bytes(bit write, bit [7:0] address, bit [15:0] data, bit [7:0] hop,
                                     output bit [7:0] bytes [8]);
    bytes[0] = hop;
    bytes[1] = write ? 8'h80 : 8'h00;
    bytes[2] = address;
    bytes[3] = data[15:8];
    bytes[4] = data[7:0];
    bytes[5] = 8'hA5;
    bytes[6] = 8'h3C;
    bytes[7] = 8'hC0;
  endfunction

  // byte 0 is taken by the node on edge first + 1, and byte n of its reply leaves on edge first + 6 + n
  task automatic ring_send(input bit [7:0] bytes [8], output longint first);
    // A task resumes ahead of the clocked logic of the same edge in this simulator, so stimulus
    // is moved just past the edge to have the block sample it at the next one.
    @(posedge ring_clk);
    first = ring_cycle;
    #0.1;
    for (int n = 0; n < 8; n++) begin
      ring_in_data <= bytes[n];
      ring_in_frame <= n == 0;
      @(posedge ring_clk);
      #0.1;
    end
    ring_in_data <= 0;
    ring_in_frame <= 0;
  endtask

  // status byte and read data of one packet; lost when no packet comes back
  task automatic ring_access(input bit write, input bit [7:0] address, input bit [15:0] data, input bit [7:0] hop,
                             output bit [15:0] read_data, output bit [7:0] status, output bit lost, input bit raw = 0);
    bit [7:0] bytes [8];
    longint first;
    longint found;
    ring_bytes(write, address, data, hop, bytes);
    ring_send(bytes, first);
    repeat (12) @(posedge ring_clk);
    found = -1;
    for (longint r = first + 1; r < first + 18; r++)
      if (ring_seen_frame[r]) begin
        found = r;
        break;
      end
    lost = found < 0;
    read_data = 0;
    status = 0;
    if (lost)
      return;
    if (raw) begin
      read_data = {ring_seen_data[found + 5], ring_seen_data[found + 6]};
      status = ring_seen_data[found + 7];
      return;
    end
    if (found != first + 6)
      fail($sformatf("ring byte 0 forwarded after %0d cycles", found - first));
    if (ring_seen_data[found] != hop - 8'd1)
      fail($sformatf("ring hop count %0d forwarded as %0d", hop, ring_seen_data[found]));
    for (int n = 1; n < 8; n++)
      if (ring_seen_frame[found + n])
        fail("ring_out_frame high past byte 0");
    for (int n = 1; n < 5; n++)
      if (ring_seen_data[found + n] != bytes[n])
        fail($sformatf("ring byte %0d forwarded as %h, sent %h", n, ring_seen_data[found + n], bytes[n]));
    if (hop != 0) begin
      for (int n = 5; n < 8; n++)
        if (ring_seen_data[found + n] != bytes[n])
          fail($sformatf("ring byte %0d of a passing packet changed to %h", n, ring_seen_data[found + n]));
    end
    read_data = {ring_seen_data[found + 5], ring_seen_data[found + 6]};
    status = ring_seen_data[found + 7];
  endtask

  task automatic ring_write(bit [7:0] address, bit [15:0] data, bit expect_refused = 0);
    bit [15:0] read_data;
    bit [7:0] status;
    bit lost;
    ring_access(1, address, data, 0, read_data, status, lost);
    if (lost)
      fail($sformatf("ring write of %h lost", address));
    else if (expect_refused && (status[1] != 1 || status[7:2] != 0 || read_data != 0))
      fail($sformatf("ring write of %h: status %h data %h, a refusal was expected", address, status, read_data));
    else if (!expect_refused && status != 8'h01)
      fail($sformatf("ring write of %h: status %h", address, status));
  endtask

  task automatic ring_read(bit [7:0] address, output bit [15:0] value, input bit expect_refused = 0);
    bit [7:0] status;
    bit lost;
    ring_access(0, address, 0, 0, value, status, lost);
    if (lost)
      fail($sformatf("ring read of %h lost", address));
    else if (expect_refused && (status[1] != 1 || status[7:2] != 0 || value != 0))
      fail($sformatf("ring read of %h: status %h data %h, a refusal was expected", address, status, value));
    else if (!expect_refused && status != 8'h01)
      fail($sformatf("ring read of %h: status %h", address, status));
  endtask

  task automatic ring_check(bit [7:0] address, bit [15:0] expected, string what);
    bit [15:0] value;
    ring_read(address, value);
    if (value != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // core clock tasks
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // returns just past the edge, for the same reason as in ring_access
  task automatic wait_edge(longint edge_number);
    @(posedge core_clk);
    while (rtx_tb_probe::cycle < edge_number)
      @(posedge core_clk);
    #0.1;
  endtask

  task automatic core_tick();
    @(posedge core_clk);
    #0.1;
  endtask

  function automatic int notice_minimum(int rest);
    int base;
    base = rest + 9 > 2200 ? rest + 9 : 2200;
    return base + 12 + (taps + 1) / 2;
  endfunction

  // hub_sof driven in the cycle after this edge, sampled by the block at the next one
  task automatic send_sof(longint drive_edge);
    wait_edge(drive_edge);
    hub_sof <= 1;
    core_tick();
    hub_sof <= 0;
    sof_edge = drive_edge + 1;
    if (!dac_valid)
      grid_phase = int'(sof_edge % 4);
    grid_zero = sof_edge;
    while (grid_zero % 4 != grid_phase)
      grid_zero++;
  endtask

  task automatic hub_command(int mode, longint symbol, int modcod, longint sample_edge, output bit accepted);
    longint drive;
    int seen;
    drive = sample_edge - 1;
    wait_edge(drive);
    hub_cmd_valid <= 1;
    hub_cmd_mode <= mode[1:0];
    hub_cmd_time <= symbol[19:0];
    hub_cmd_modcod <= modcod[4:0];
    core_tick();
    hub_cmd_valid <= 0;
    wait_edge(drive + 10);
    accepted = 0;
    seen = 0;
    while (response_cycle.size() > 0) begin
      if (response_cycle[0] != drive + 4)
        fail($sformatf("command response at %0d cycles after hub_cmd_valid", response_cycle[0] - drive));
      accepted = response_kind[0] == 1;
      seen++;
      void'(response_cycle.pop_front());
      void'(response_kind.pop_front());
    end
    if (seen != 1)
      fail($sformatf("%0d responses to one command", seen));
  endtask

  // symbol index of the next grid point a few cycles ahead, counted from grid_zero
  function automatic longint next_symbol(int lead);
    longint now;
    now = rtx_tb_probe::cycle + lead;
    return (now - grid_zero + 3) / 4;
  endfunction

  task automatic command(int mode, int modcod, int rest, int extra, bit expect_accept, int kind, output longint aim);
    longint symbol;
    longint target;
    bit accepted;
    symbol = next_symbol(8);
    target = symbol + notice_minimum(rest) + extra;
    hub_command(mode, target % sf_length, modcod, grid_zero + 4 * symbol, accepted);
    aim = sof_edge + 4 * target;
    if (accepted != expect_accept)
      fail($sformatf("command mode %0d at notice %0d (minimum %0d): %s", mode, target - symbol, notice_minimum(rest),
                     accepted ? "accepted" : "refused"));
    if (accepted && kind >= 0) begin
      aim_cycle.push_back(aim);
      aim_kind.push_back(kind);
      aim_matched.push_back(0);
    end
  endtask

  task automatic plan_write(int slot, longint start, int modcod, bit enable);
    core_tick();
    hub_plan_valid <= 1;
    hub_plan_slot <= slot[2:0];
    hub_plan_start <= start[19:0];
    hub_plan_modcod <= modcod[4:0];
    hub_plan_enable <= enable;
    core_tick();
    hub_plan_valid <= 0;
  endtask

  // coefficients
  function automatic void load_coef_file();
    int handle;
    bit [11:0] values [48];
    string name;
    name = $sformatf("tests/cases/coef_taps%0d.hex", taps);
    handle = $fopen(name, "r");
    if (handle == 0) begin
      fail($sformatf("%s missing", name));
      return;
    end
    $fclose(handle);
    $readmemh(name, values, 0, 4 * taps - 1);
    for (int n = 0; n < 48; n++)
      coef_file[n] = n < 4 * taps ? int'($signed(values[n])) : 0;
  endfunction

  function automatic int add_set(int values [48]);
    for (int n = 0; n < 48; n++)
      coef_sets[coef_set_count][n] = values[n];
    coef_set_count++;
    return coef_set_count - 1;
  endfunction

  task automatic write_staging(int values [48]);
    for (int n = 0; n < 4 * taps; n++)
      ring_write(8'h40 + n[7:0], 16'(values[n]) & 16'h0FFF);
  endtask

  task automatic commit(int set);
    ring_write(8'h06, 16'h0001);
    coef_event_cycle.push_back(rtx_tb_probe::cycle);
    coef_event_kind.push_back(1);
    coef_event_set.push_back(set);
  endtask

  task automatic cancel_commit();
    ring_write(8'h06, 16'h0002);
    coef_event_cycle.push_back(rtx_tb_probe::cycle);
    coef_event_kind.push_back(2);
    coef_event_set.push_back(-1);
  endtask

  // resets
  task automatic core_reset(int length);
    @(negedge core_clk);
    core_rst_n = 0;
    reset_begin.push_back(rtx_tb_probe::cycle);
    core_reset_marks();
    repeat (length) @(negedge core_clk);
    core_rst_n = 1;
  endtask

  function automatic void core_reset_marks();
    int p;
    while (rtx_tb_probe::log_bank.size() > 0)
      handle_access(rtx_tb_probe::log_bank.pop_front(), rtx_tb_probe::log_port.pop_front(),
                    rtx_tb_probe::log_write.pop_front(), rtx_tb_probe::log_addr.pop_front(),
                    rtx_tb_probe::log_data.pop_front(), rtx_tb_probe::log_mask.pop_front(),
                    rtx_tb_probe::log_cycle.pop_front());
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < expect_list[c].size(); n++) begin
        p = expect_list[c][n];
        if (packet_accepted[p] > 0 && packet_status[p] != DROPPED)
          packet_status[p] = MAYLOSE;
      end
      partial[c].delete();
      partial_open[c] = 0;
    end
    frames_lost += built_queue.size();
    built_queue.delete();
    write_index = 0;
    sequence_expected = 0;
    ends_since_reset = 0;
    sent_since_reset = 0;
    tx_frame = -1;
    coef_event_cycle.push_back(rtx_tb_probe::cycle);
    coef_event_kind.push_back(3);
    coef_event_set.push_back(-1);
    // the port registers are cleared with the reset, so the sample the bench takes next is already 0x000
    format_change(rtx_tb_probe::cycle - 1, 0);
  endfunction

  function automatic void format_change(longint first_sample, bit offset_binary);
    int n;
    n = format_from.size();
    while (n > 0 && format_from[n - 1] > first_sample)
      n--;
    format_from.insert(n, first_sample);
    format_offset.insert(n, offset_binary);
    format_offset_now = offset_binary;
  endfunction

  // port codes to sample values, each in the format in force when the port register took it
  function automatic void decode_samples();
    int next;
    bit offset_binary;
    if (samples_decoded)
      return;
    samples_decoded = 1;
    next = 0;
    offset_binary = 0;
    for (longint c = 0; c <= last_observed; c++) begin
      while (next < format_from.size() && format_from[next] <= c) begin
        offset_binary = format_offset[next];
        next++;
      end
      obs_offset[c] = offset_binary;
      obs_i[c] = shortint'(port_sample(obs_i[c][11:0], offset_binary));
      obs_q[c] = shortint'(port_sample(obs_q[c][11:0], offset_binary));
    end
  endfunction

  function automatic string format_note(longint c, int vi, int vq);
    bit offset_binary;
    offset_binary = obs_offset[c];
    if (port_sample(port_code(obs_i[c], offset_binary), !offset_binary) == vi &&
        port_sample(port_code(obs_q[c], offset_binary), !offset_binary) == vq)
      return offset_binary ? " (offset binary expected, the port sample is in two's complement)"
                           : " (two's complement expected, the port sample is in offset binary)";
    return offset_binary ? " (offset binary)" : "";
  endfunction

  task automatic axis_reset(int length);
    int p;
    @(negedge axis_clk);
    axis_rst_n = 0;
    for (int c = 0; c < 4; c++) begin
      p = source_current[c];
      if (p >= 0 && packet_accepted[p] > 0) begin
        // more words than the FIFO holds, so some reached the queue
        packet_status[p] = packet_accepted[p] > 16 ? ABORT_DUE : ABORTABLE;
        source_current[c] = -1;
        if (s_axis_tvalid && s_axis_tdest == c)
          s_axis_tvalid = 0;
      end
    end
    for (int n = 0; n < recent.size(); n++)
      if (packet_status[recent[n]] == MUST)
        packet_status[recent[n]] = ABORTABLE;
    repeat (length) @(negedge axis_clk);
    axis_rst_n = 1;
  endtask

  // start-up check of the datapath model against the reference vectors
  function automatic bit file_present(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      fail($sformatf("reference file %s missing", name));
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  bit [9:0] reference_symbols [49152];
  bit [11:0] reference_samples [320];

  task automatic check_model();
    bit [31:0] words [512];
    bit [3:0] states [2];
    bit [3:0] s1, s2;
    int mismatches;
    bit [11:0] values [48];
    int h [48];
    string name;
    make_scramble();
    if (!file_present("tests/cases/frame_ref_words.hex") || !file_present("tests/cases/frame_ref_state.hex"))
      return;
    $readmemh("tests/cases/frame_ref_words.hex", words);
    $readmemh("tests/cases/frame_ref_state.hex", states);
    for (int n = 0; n < 512; n++)
      frame[n] = words[n];
    descramble();
    if (plain[0][31:24] != 8'hB8 || crc32() != plain[511])
      fail("reference frame fails its own header or CRC under the bench's descrambler");
    circulation_states(s1, s2);
    if (s1 != states[0] || s2 != states[1])
      fail($sformatf("model circulation states %h %h, reference %h %h", s1, s2, states[0], states[1]));
    for (int m = 0; m < MODCODS; m++) begin
      name = $sformatf("tests/cases/frame_ref_mc%02h.hex", MODCOD_ORDER[m]);
      if (!file_present(name))
        continue;
      if (!encode(states[0], states[1], MODCOD_ORDER[m] % 8))
        fail($sformatf("encoders do not close their circle at modcod %h", MODCOD_ORDER[m]));
      map_data(MODCOD_ORDER[m]);
      $readmemh(name, reference_symbols, 0, 2 * data_length - 1);
      mismatches = 0;
      for (int k = 0; k < data_length; k++)
        if (reference_symbols[2 * k] != data_i[k][9:0] || reference_symbols[2 * k + 1] != data_q[k][9:0])
          mismatches++;
      if (data_length != data_symbols(MODCOD_ORDER[m]) || mismatches > 0)
        fail($sformatf("model symbols at modcod %h: %0d of %0d differ", MODCOD_ORDER[m], mismatches, data_length));
    end
    for (int t = 6; t <= 12; t++) begin
      name = $sformatf("tests/cases/coef_taps%0d.hex", t);
      if (!file_present(name))
        continue;
      $readmemh(name, values, 0, 4 * t - 1);
      for (int n = 0; n < 48; n++)
        h[n] = n < 4 * t ? int'($signed(values[n])) : 0;
      name = $sformatf("tests/cases/burst_start_taps%0d.hex", t);
      if (!file_present(name))
        continue;
      $readmemh(name, reference_samples);
      mismatches = 0;
      for (int m = 0; m < 160; m++) begin
        int pair [2];
        start_sample(h, t, m, pair);
        if (reference_samples[2 * m] != pair[0][11:0] || reference_samples[2 * m + 1] != pair[1][11:0])
          mismatches++;
      end
      if (mismatches > 0)
        fail($sformatf("model carrier start for T = %0d: %0d of 160 samples differ", t, mismatches));
    end
  endtask

  // sample m of a carrier start from an idle delay line
  function automatic void start_sample(int h [48], int t_count, int m, output int pair [2]);
    int k;
    int p;
    int gain;
    longint yi, yq;
    shortint si, sq;
    k = m / 4;
    p = m % 4;
    yi = 0;
    yq = 0;
    for (int t = 0; t < t_count; t++) begin
      if (k - t < 0)
        continue;
      if (k - t < 8) begin
        si = 181;
        sq = 181;
      end
      else
        preamble_symbol(k - t - 8, si, sq);
      yi += h[4 * t + p] * si;
      yq += h[4 * t + p] * sq;
    end
    gain = k < 8 ? 2 * (4 * k + p + 1) : 64;
    pair[0] = port_value(yi, gain);
    pair[1] = port_value(yq, gain);
  endfunction

  // expected port samples over every carrier of the run
  shortint stream_i [MAX_CYCLES / 4 + 64];
  shortint stream_q [MAX_CYCLES / 4 + 64];
  int stream_gain_kind [MAX_CYCLES / 4 + 64];

  function automatic bit in_reset_near(longint c);
    for (int n = 0; n < reset_begin.size(); n++)
      if (c >= reset_begin[n] - 2 && c <= reset_begin[n] + 2)
        return 1;
    return 0;
  endfunction

  function automatic void set_for(longint start, output int h [48]);
    int pending;
    longint pending_cycle;
    int current;
    current = -1;
    pending = -1;
    for (int n = 0; n < coef_event_cycle.size(); n++) begin
      if (coef_event_cycle[n] >= start)
        break;
      if (pending >= 0 && pending_copy(pending_cycle) < coef_event_cycle[n]) begin
        current = pending;
        pending = -1;
      end
      case (coef_event_kind[n])
        1: begin
          pending = coef_event_set[n];
          pending_cycle = coef_event_cycle[n];
        end
        2: pending = -1;
        default: begin
          current = -1;
          pending = -1;
        end
      endcase
    end
    if (pending >= 0) begin
      if (pending_copy(pending_cycle) < start - 16)
        current = pending;
      else if (pending_copy(pending_cycle) < start + 16)
        fail($sformatf("commit lands at the carrier start at %0d, the bench cannot tell the set", start));
    end
    for (int n = 0; n < 48; n++)
      h[n] = current >= 0 ? coef_sets[current][n] : 0;
  endfunction

  // first cycle at or after a request at which the carrier is off and the filter is clear
  function automatic longint pending_copy(longint request);
    longint t;
    longint c;
    t = request + 8;
    c = t;
    while (c <= last_observed) begin
      if (obs_valid[c]) begin
        while (c <= last_observed && obs_valid[c])
          c++;
        t = c + 4 * taps + 8;
        continue;
      end
      if (c >= t)
        return t;
      c++;
    end
    return t;
  endfunction

  task automatic check_samples();
    longint c;
    longint a;
    longint b;
    longint previous_end;
    int mismatches;
    int zero_errors;
    decode_samples();
    c = judge_from;
    previous_end = -100000;
    mismatches = 0;
    zero_errors = 0;
    while (c <= last_observed) begin
      if (!obs_valid[c]) begin
        if ((obs_i[c] != 0 || obs_q[c] != 0) && zero_errors < 5) begin
          fail($sformatf("cycle %0d: dac_i/dac_q %0d/%0d while dac_valid is low%s", c, obs_i[c], obs_q[c],
                         format_note(c, 0, 0)));
          zero_errors++;
        end
        c++;
        continue;
      end
      a = c;
      b = c;
      while (b + 1 <= last_observed && obs_valid[b + 1])
        b++;
      check_interval(a, b, previous_end, mismatches);
      previous_end = b;
      c = b + 1;
    end
    if (mismatches > 0)
      fail($sformatf("%0d port samples differ from the datapath model", mismatches));
  endtask

  task automatic check_interval(longint a, longint b, longint previous_end, inout int mismatches);
    longint starts [$];
    longint j;
    longint expected_start;
    longint best;
    int best_distance;
    bit cut;
    bit history_clear;
    cut = b == last_observed || in_reset_near(b + 1);
    starts.push_back(a);
    // carrier starts inside the interval, where a ramp down runs straight into a ramp up
    for (int n = 0; n < aim_cycle.size(); n++) begin
      expected_start = aim_cycle[n] - 32 - 2 * taps;
      if (expected_start > a + 200 && expected_start <= b - 32) begin
        best = -1;
        best_distance = 99;
        for (j = expected_start - 4; j <= expected_start + 4; j++)
          if ((j - a) % 4 == 0 && obs_i[j - 1] == 0 && obs_q[j - 1] == 0)
            if (best < 0 || (j > expected_start ? j - expected_start : expected_start - j) < best_distance) begin
              best = j;
              best_distance = int'(j > expected_start ? j - expected_start : expected_start - j);
            end
        if (best < 0) begin
          best = expected_start;
          while ((best - a) % 4 != 0)
            best++;
        end
        starts.push_back(best);
      end
    end
    starts.sort();
    history_clear = a - previous_end > 4 * taps + 4;
    if (!history_clear && previous_end > 0)
      fail($sformatf("carrier at %0d starts %0d cycles after the last one ended, inside the filter span", a, a - previous_end));
    for (int n = 0; n < starts.size(); n++)
      check_carrier(starts[n], n + 1 < starts.size() ? starts[n + 1] - 1 : b, n > 0,
                    n + 1 < starts.size() ? 1'b0 : cut, mismatches);
  endtask

  task automatic check_carrier(longint s, longint e, bit joined, bit cut, inout int mismatches);
    int symbols;
    int match;
    int offset;
    int kind;
    int h [48];
    int index;
    int frames_in;
    int frame_end;
    int first_frame_index;
    int gain;
    int k;
    int p;
    longint yi, yq;
    longint cycle_of;
    int vi, vq;
    int shown;
    int slack;
    bit file_set;
    bit saturating_set;
    if (!cut && (e - s + 1) % 4 != 0)
      fail($sformatf("carrier %0d to %0d is not a whole number of symbols", s, e));
    symbols = int'((e - s + 1 + 3) / 4);
    set_for(s, h);
    match = -1;
    for (int n = 0; n < aim_cycle.size(); n++) begin
      offset = int'(s + 32 + 2 * taps - aim_cycle[n]);
      slack = aim_slack.exists(n) ? aim_slack[n] : 0;
      if (!aim_matched[n] && offset >= -16 && offset <= 16 + slack) begin
        match = n;
        break;
      end
    end
    kind = AIM_CONTINUOUS;
    if (trace)
      note($sformatf("carrier from %0d to %0d, reference sample at %0d, aim %0d", s, e, s + 32 + 2 * taps,
                     match >= 0 ? aim_cycle[match] : -1));
    if (match < 0)
      fail($sformatf("carrier starting at %0d was never commanded", s));
    else begin
      aim_matched[match] = 1;
      kind = aim_kind[match];
      offset = int'(s + 32 + 2 * taps - aim_cycle[match]);
      slack = aim_slack.exists(match) ? aim_slack[match] : 0;
      if (slack == 0) begin
        offsets_measured++;
        if ((offset < 0 ? -offset : offset) > max_offset)
          max_offset = offset < 0 ? -offset : offset;
      end
      if (aim_label.exists(match) && (offset < 0 ? -offset : offset) > modcod_offset[aim_label[match]])
        modcod_offset[aim_label[match]] = offset < 0 ? -offset : offset;
      if (offset > 4 + slack || offset < -4)
        fail($sformatf("reference sample of the carrier aimed at %0d is at %0d", aim_cycle[match], s + 32 + 2 * taps));
    end
    // symbol stream, with the previous carrier's ramp down in the filter when joined
    for (int n = 0; n < symbols + taps + 8; n++) begin
      stream_i[n] = 0;
      stream_q[n] = 0;
      stream_gain_kind[n] = 0;
    end
    for (int n = 0; n < taps; n++)
      if (joined) begin
        stream_i[n] = 181;
        stream_q[n] = 181;
        stream_gain_kind[n] = 3;
      end
    for (int n = 0; n < symbols; n++) begin
      index = n + taps;
      if (n < 8) begin
        stream_i[index] = 181;
        stream_q[index] = 181;
        stream_gain_kind[index] = 1;
      end
      else if (n < 40)
        preamble_symbol(n - 8, stream_i[index], stream_q[index]);
      else begin
        stream_i[index] = 181;
        stream_q[index] = 181;
      end
      if (!cut && n >= symbols - 8) begin
        stream_i[index] = 181;
        stream_q[index] = 181;
        stream_gain_kind[index] = 2;
      end
    end
    frames_in = 0;
    frame_end = 40;
    first_frame_index = -1;
    for (int f = 0; f < start_cycle.size(); f++) begin
      if (start_cycle[f] < s || start_cycle[f] > e)
        continue;
      if ((start_cycle[f] - s) % 4 != 0) begin
        fail($sformatf("frame %0d starts off the symbol grid of its carrier", start_frame[f]));
        continue;
      end
      index = int'((start_cycle[f] - s) / 4);
      if (index < frame_end)
        fail($sformatf("frame %0d starts at symbol %0d of its carrier, before %0d", start_frame[f], index, frame_end));
      for (int n = 0; n < 512; n++)
        frame[n] = frame_words[start_frame[f]][n];
      if (!build_symbols(start_modcod[f][4:0], frame_state1[start_frame[f]], frame_state2[start_frame[f]]))
        fail($sformatf("frame %0d: circulation states do not close", start_frame[f]));
      if (first_frame_index < 0)
        first_frame_index = index;
      frames_in++;
      frame_end = index + symbol_length;
      if (!cut && frame_end > symbols - 8)
        fail($sformatf("frame %0d runs into the ramp down of its carrier", start_frame[f]));
      for (int n = 0; n < symbol_length && index + n < symbols; n++) begin
        stream_i[index + n + taps] = symbol_i[n];
        stream_q[index + n + taps] = symbol_q[n];
      end
    end
    if (kind == AIM_BURST && !cut) begin
      if (frames_in != 1 || first_frame_index != 40 || frame_end + 8 != symbols)
        fail($sformatf("burst at %0d: %0d frames, first at symbol %0d, %0d symbols", s, frames_in, first_frame_index, symbols));
    end
    // samples
    shown = 0;
    file_set = 1;
    saturating_set = 1;
    for (int n = 0; n < 4 * taps; n++) begin
      if (h[n] != coef_file[n])
        file_set = 0;
      if (h[n] != saturating_file[n])
        saturating_set = 0;
    end
    for (k = 0; k < symbols; k++)
      for (p = 0; p < 4; p++) begin
        cycle_of = s + 4 * k + p;
        if (cycle_of > e)
          break;
        yi = 0;
        yq = 0;
        for (int t = 0; t < taps; t++) begin
          yi += h[4 * t + p] * stream_i[k + taps - t];
          yq += h[4 * t + p] * stream_q[k + taps - t];
        end
        case (stream_gain_kind[k + taps])
          1: gain = 2 * (4 * k + p + 1);
          2: gain = 62 - 2 * (4 * (k - (symbols - 8)) + p);
          default: gain = 64;
        endcase
        vi = port_value(yi, gain);
        vq = port_value(yq, gain);
        if (vi != obs_i[cycle_of] || vq != obs_q[cycle_of]) begin
          mismatches++;
          if (shown < 6) begin
            fail($sformatf("cycle %0d, carrier at %0d, symbol %0d phase %0d: expected %0d/%0d, port %0d/%0d%s",
                           cycle_of, s, k, p, vi, vq, obs_i[cycle_of], obs_q[cycle_of], format_note(cycle_of, vi, vq)));
            shown++;
          end
        end
        if (!joined && file_set && 4 * k + p < 160) begin
          if (reference_start[4 * k + p][0] != obs_i[cycle_of] || reference_start[4 * k + p][1] != obs_q[cycle_of]) begin
            if (shown < 6) begin
              fail($sformatf("carrier at %0d sample %0d differs from the reference carrier start", s, 4 * k + p));
              shown++;
            end
          end
        end
        if (!joined && saturating_set && 4 * k + p < 160) begin
          if (saturating_start[4 * k + p][0] != obs_i[cycle_of] || saturating_start[4 * k + p][1] != obs_q[cycle_of]) begin
            if (shown < 6) begin
              fail($sformatf("carrier at %0d sample %0d differs from the reference start with the clipped set", s, 4 * k + p));
              shown++;
            end
          end
        end
        if (obs_i[cycle_of] == 2047)
          saturated[0]++;
        if (obs_i[cycle_of] == -2047)
          saturated[1]++;
        if (obs_q[cycle_of] == 2047)
          saturated[2]++;
        if (obs_q[cycle_of] == -2047)
          saturated[3]++;
        if (obs_offset[cycle_of]) begin
          if (obs_i[cycle_of] == 2047)
            saturated_offset[0]++;
          if (obs_i[cycle_of] == -2047)
            saturated_offset[1]++;
          if (obs_q[cycle_of] == 2047)
            saturated_offset[2]++;
          if (obs_q[cycle_of] == -2047)
            saturated_offset[3]++;
        end
      end
  endtask

  int reference_start [160][2];
  int saturating_start [160][2];

  function automatic void load_reference_start();
    string name;
    bit [11:0] values [48];
    name = $sformatf("tests/cases/burst_start_taps%0d.hex", taps);
    if (!file_present(name))
      return;
    $readmemh(name, reference_samples);
    for (int m = 0; m < 160; m++) begin
      reference_start[m][0] = int'($signed(reference_samples[2 * m]));
      reference_start[m][1] = int'($signed(reference_samples[2 * m + 1]));
    end
    name = $sformatf("tests/cases/saturate_start_taps%0d.hex", taps);
    if (!file_present(name))
      return;
    $readmemh(name, reference_samples);
    for (int m = 0; m < 160; m++) begin
      saturating_start[m][0] = int'($signed(reference_samples[2 * m]));
      saturating_start[m][1] = int'($signed(reference_samples[2 * m + 1]));
    end
    name = $sformatf("tests/cases/coef_saturate_taps%0d.hex", taps);
    if (!file_present(name))
      return;
    $readmemh(name, values, 0, 4 * taps - 1);
    for (int n = 0; n < 48; n++)
      saturating_file[n] = n < 4 * taps ? int'($signed(values[n])) : 0;
  endfunction

  // read groups of each sent frame against its symbol times
  // A frame cut by a core reset is timed up to the last symbol that reached the port before the reset.
  task automatic check_latency();
    int id;
    int data;
    int due;
    int groups;
    longint previous;
    longint f;
    longint cut_at;
    int latency;
    int r;
    int modcod;
    r = 0;
    for (int n = 0; n < start_cycle.size(); n++) begin
      id = start_frame[n];
      f = start_cycle[n];
      modcod = start_modcod[n];
      data = data_symbols(modcod[4:0]);
      cut_at = -1;
      for (int m = 0; m < reset_begin.size(); m++)
        if (cut_at < 0 && reset_begin[m] >= f && reset_begin[m] <= f + 4 * frame_symbols(data))
          cut_at = reset_begin[m];
      if (cut_at < 0 && f + 4 * frame_symbols(data) > last_observed)
        continue;
      due = data;
      if (cut_at >= 0) begin
        due = 0;
        while (due < data && f + 4 * (16 + due + 16 * (due / 1024)) + 3 < cut_at - 2)
          due++;
      end
      groups = 0;
      previous = -10;
      for (int m = 0; m < read_cycle.size(); m++) begin
        if (read_frame[m] != id || (cut_at >= 0 && read_cycle[m] >= cut_at))
          continue;
        if (read_cycle[m] > previous + 1) begin
          if (groups < due) begin
            latency = int'(f + 4 * (16 + groups + 16 * (groups / 1024)) - read_cycle[m]);
            if (latency > max_latency)
              max_latency = latency;
            if (latency > modcod_latency[modcod[4:0]])
              modcod_latency[modcod[4:0]] = latency;
            if (latency > 12 && r < 5) begin
              fail($sformatf("frame %0d symbol %0d: first read at %0d, first sample at %0d, latency %0d",
                             id, groups, read_cycle[m], f + 4 * (16 + groups + 16 * (groups / 1024)), latency));
              r++;
            end
            latency_symbols++;
            modcod_symbols[modcod[4:0]]++;
          end
          groups++;
        end
        previous = read_cycle[m];
      end
      modcod_frames[modcod[4:0]]++;
      if (cut_at < 0 && groups != data)
        fail($sformatf("frame %0d at modcod %h: %0d read groups for %0d data symbols", id, modcod, groups, data));
      if (cut_at >= 0 && (groups < due || groups > data))
        fail($sformatf("frame %0d at modcod %h, cut by a reset: %0d read groups for %0d data symbols sent", id, modcod,
                       groups, due));
    end
  endtask

  // every modcod sent, and each of its data symbols timed
  task automatic report_modcods(bit require_all, bit measured);
    int modcod;
    for (int n = 0; n < MODCODS; n++) begin
      modcod = MODCOD_ORDER[n];
      if (modcod_frames[modcod] > 0)
        $display("MODCOD 0x%02h frames %0d symbols %0d latency %0d", modcod, modcod_frames[modcod], modcod_symbols[modcod],
                 modcod_latency[modcod]);
      if (measured)
        $display("MEASURE modcod 0x%02h phase %0d latency %0d offset %0d symbols %0d", modcod, phase_plusarg,
                 modcod_latency[modcod], modcod_offset[modcod], modcod_symbols[modcod]);
      if (require_all && (modcod_frames[modcod] == 0 || modcod_symbols[modcod] == 0))
        fail($sformatf("no data symbol of modcod %h was timed", modcod));
      if (measured && modcod_offset[modcod] < 0)
        fail($sformatf("no first burst at modcod %h was measured", modcod));
    end
  endtask

  // end of a run
  task automatic drain(int limit);
    longint deadline;
    deadline = rtx_tb_probe::cycle + limit;
    while (rtx_tb_probe::cycle < deadline) begin
      if (source_idle() && built_queue.size() == 0 && write_index == 0 && packets_outstanding() == 0 &&
          rtx_tb_probe::cycle > last_frame_end() + 64)
        break;
      wait_cycles(64);
    end
    wait_cycles(64);
    if (!source_idle())
      fail("the stream still holds words at the end of the run");
    if (write_index != 0)
      fail($sformatf("a frame build stopped at word %0d", write_index));
    if (built_queue.size() != 0)
      fail($sformatf("%0d built frames were never sent", built_queue.size()));
  endtask

  function automatic longint last_frame_end();
    if (start_cycle.size() == 0)
      return 0;
    return start_cycle[$] + 4 * frame_symbols(data_symbols(start_modcod[$][4:0]));
  endfunction

  function automatic int packets_outstanding();
    int count;
    count = 0;
    for (int c = 0; c < 4; c++)
      for (int n = 0; n < expect_list[c].size(); n++)
        if (packet_status[expect_list[c][n]] == MUST || packet_status[expect_list[c][n]] == ABORT_DUE)
          count++;
    return count;
  endfunction

  task automatic finish_run();
    bit [15:0] value;
    for (int c = 0; c < 4; c++) begin
      while (expect_list[c].size() > 0) begin
        if (packet_status[expect_list[c][0]] == MUST || packet_status[expect_list[c][0]] == ABORT_DUE)
          fail($sformatf("class %0d packet %0d of %0d words never arrived", c, expect_list[c][0],
                         packet_length[expect_list[c][0]]));
        void'(expect_list[c].pop_front());
      end
      if (partial_open[c])
        fail($sformatf("class %0d packet left open", c));
    end
    if (core_rst_n) begin
      ring_read(8'h07, value);
      if (value != sent_since_reset[15:0])
        fail($sformatf("FRAME_COUNT %0d, frames started at the port %0d", value, sent_since_reset));
      ring_read(8'h08, value);
      if (value != ends_since_reset[15:0])
        fail($sformatf("PACKET_COUNT %0d, packet ends in built frames %0d", value, ends_since_reset));
    end
    if (rtx_tb_probe::collisions > 0)
      fail($sformatf("%0d port collisions in the banks", rtx_tb_probe::collisions));
    check_samples();
    for (int n = 0; n < aim_needed.size(); n++)
      if (!aim_matched[aim_needed[n]])
        fail($sformatf("no carrier came for the aim at %0d", aim_cycle[aim_needed[n]]));
    check_latency();
    report_modcods(require_every_modcod, measuring);
    if (expect_saturation) begin
      note($sformatf("port samples at the limits: I %0d at +2047 and %0d at -2047, Q %0d and %0d", saturated[0],
                     saturated[1], saturated[2], saturated[3]));
      if (saturated[0] == 0 || saturated[1] == 0 || saturated[2] == 0 || saturated[3] == 0)
        fail("the clipped coefficient set did not drive both outputs to both limits");
    end
    if (expect_offset_limits) begin
      note($sformatf("offset binary samples at the limits: I %0d at 0xFFF and %0d at 0x001, Q %0d and %0d",
                     saturated_offset[0], saturated_offset[1], saturated_offset[2], saturated_offset[3]));
      if (saturated_offset[0] == 0 || saturated_offset[1] == 0 || saturated_offset[2] == 0 || saturated_offset[3] == 0)
        fail("no offset binary sample at both limits on both outputs");
    end
    note($sformatf("%0d frames built, %0d sent, %0d emptied by a core reset, %0d packets delivered, %0d closed by abort, %0d data symbols timed, %0d queue bank accesses",
                   built_total, start_cycle.size(), frames_lost, delivered_count, aborted_count, latency_symbols,
                   rtx_tb_probe::queue_accesses));
    if (latency_symbols > 0)
      $display("FIGURE latency_cycles %0d", max_latency);
    if (offsets_measured > 0)
      $display("FIGURE preamble_offset_cycles %0d", max_offset);
    $display("FIGURE cycles %0d", rtx_tb_probe::cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // common start
  task automatic bring_up(bit with_coefficients);
    bit [15:0] value;
    core_rst_n = 0;
    axis_rst_n = 0;
    ring_rst_n = 0;
    wait_cycles(20);
    @(negedge core_clk);
    core_rst_n = 1;
    axis_rst_n = 1;
    ring_rst_n = 1;
    judge_from = rtx_tb_probe::cycle + 2;
    wait_cycles(40);
    ring_check(8'h00, BLOCK_ID, "ID");
    ring_read(8'h01, value);
    taps = value;
    if (taps < 6 || taps > 12) begin
      fail($sformatf("CONFIG reads %h", value));
      taps = 8;
    end
    note($sformatf("%0d taps per branch", taps));
    load_coef_file();
    load_reference_start();
    if (with_coefficients)
      load_and_commit(coef_file);
  endtask

  task automatic load_and_commit(int values [48]);
    bit [15:0] value;
    int set;
    set = add_set(values);
    write_staging(values);
    commit(set);
    ring_read(8'h06, value);
    if (value[0])
      fail("commit still pending with the carrier off");
  endtask

  // modcod expected for a frame built next
  task automatic expect_next_frames(int count, int modcod);
    for (int n = 0; n < count; n++)
      if (built_total + n < MAX_FRAMES)
        frame_expect_modcod[built_total + n] = modcod;
  endtask

  task automatic wait_built(int count, int limit);
    longint deadline;
    deadline = rtx_tb_probe::cycle + limit;
    while (built_total < count && rtx_tb_probe::cycle < deadline)
      wait_cycles(16);
    if (built_total < count)
      fail($sformatf("only %0d frames built, %0d expected", built_total, count));
  endtask

  // the frame's last word written, so that data queued now goes into the next frame
  task automatic wait_written(int count, int limit);
    longint deadline;
    deadline = rtx_tb_probe::cycle + limit;
    while ((built_total < count || write_index != 0) && rtx_tb_probe::cycle < deadline)
      wait_cycles(16);
    if (built_total < count || write_index != 0)
      fail($sformatf("only %0d frames written, %0d expected", built_total - (write_index != 0), count));
  endtask

  task automatic wait_started(int count, int limit);
    longint deadline;
    deadline = rtx_tb_probe::cycle + limit;
    while (start_cycle.size() < count && rtx_tb_probe::cycle < deadline)
      wait_cycles(16);
    if (start_cycle.size() < count)
      fail($sformatf("only %0d frames started, %0d expected", start_cycle.size(), count));
  endtask

  task automatic wait_carrier(bit level, int limit);
    longint deadline;
    deadline = rtx_tb_probe::cycle + limit;
    while (dac_valid != level && rtx_tb_probe::cycle < deadline)
      @(posedge core_clk);
    if (dac_valid != level)
      fail($sformatf("dac_valid did not become %0d", level));
  endtask

  task automatic wait_source_idle(int limit);
    longint deadline;
    deadline = rtx_tb_probe::cycle + limit;
    while (!source_idle() && rtx_tb_probe::cycle < deadline)
      wait_cycles(16);
  endtask

  // symbols left in the frame being sent
  function automatic int rest_of_frame();
    longint f;
    longint end_cycle;
    if (start_cycle.size() == 0)
      return 0;
    f = start_cycle[$];
    end_cycle = f + 4 * frame_symbols(data_symbols(start_modcod[$][4:0]));
    if (end_cycle <= rtx_tb_probe::cycle)
      return 0;
    return int'((end_cycle - rtx_tb_probe::cycle + 3) / 4);
  endfunction

  task automatic start_continuous(int modcod, output longint aim);
    ring_write(8'h02, 16'(modcod));
    send_sof(rtx_tb_probe::cycle + 4);
    wait_cycles(40);
    command(1, 0, 0, 0, 1, AIM_CONTINUOUS, aim);
  endtask

  // queue full frames of data before any buffer is granted
  task automatic queue_frames(int frames);
    for (int n = 0; n < frames; n++) begin
      void'(new_packet((2 * n) % 4, 254, 4));
      void'(new_packet((2 * n + 1) % 4, 254, 1 + n % 4));
    end
  endtask

  // tests
  task automatic test_workload();
    longint aim;
    int first;
    int last;
    longint window;
    longint symbols;
    bit back_to_back;
    bring_up(1);
    source_interleave = 1;
    random_packets(40, 8, 120);
    wait_cycles(200);
    start_continuous(5'h14, aim);
    expect_next_frames(MAX_FRAMES, 5'h14);
    wait_started(5, 130000);
    drain(60000);
    first = 1;
    last = start_cycle.size() - 1;
    back_to_back = 1;
    symbols = 0;
    for (int n = first; n < last; n++) begin
      symbols += frame_symbols(data_symbols(start_modcod[n][4:0]));
      if (start_cycle[n + 1] - start_cycle[n] != 4 * frame_symbols(data_symbols(start_modcod[n][4:0]))) begin
        back_to_back = 0;
        fail($sformatf("frames %0d and %0d are not back to back", start_frame[n], start_frame[n + 1]));
      end
    end
    if (last - first < 3)
      fail($sformatf("sustained window holds %0d frames", last - first));
    else begin
      window = start_cycle[last] - start_cycle[first];
      $display("FIGURE symbol_rate_msps %0.3f", real'(symbols) / (real'(window) * core_period / 1000.0));
    end
    finish_run();
  endtask

  task automatic test_modcod();
    string frames;
    frames = "";
    void'($value$plusargs("frames=%s", frames));
    case (frames)
      "full": modcod_full();
      "cut": modcod_cut();
      default: modcod_changes();
    endcase
  endtask

  task automatic modcod_changes();
    longint aim;
    int modcods [5];
    modcods[0] = 5'h14;
    modcods[1] = 5'h00;
    modcods[2] = 5'h0a;
    modcods[3] = 5'h13;
    modcods[4] = 5'h03;
    bring_up(1);
    source_interleave = 1;
    queue_frames(1);
    wait_source_idle(4000);
    expect_next_frames(1, modcods[0]);
    start_continuous(modcods[0], aim);
    wait_built(1, 20000);
    ring_write(8'h02, 16'(modcods[1]));
    expect_next_frames(1, modcods[1]);
    random_packets(24, 20, 90);
    for (int n = 2; n < 5; n++) begin
      wait_built(n, 200000);
      if (source_idle() && built_queue.size() == 0)
        break;
      ring_write(8'h02, 16'(modcods[n]));
      expect_next_frames(1, modcods[n]);
    end
    drain(200000);
    finish_run();
  endtask

  task automatic test_burst(int phase_first, int phase_second);
    longint aim;
    longint s;
    int rest;
    bring_up(1);
    for (int n = 0; n < 8; n++)
      plan_write(n, 0, 0, 0);
    source_interleave = 0;
    queue_frames(3);
    wait_cycles(600);
    start_continuous(5'h14, aim);
    frame_expect_modcod[0] = 5'h14;
    wait_started(1, 40000);
    wait_cycles(4000);
    // hub superframe start at the first phase while the carrier is on
    s = grid_zero + 4 * ((rtx_tb_probe::cycle + 40 - grid_zero) / 4) + phase_first - 1;
    send_sof(s);
    note($sformatf("hub_sof at phase %0d of the grid", phase_first));
    while (rest_of_frame() > 2100)
      wait_cycles(4);
    rest = rest_of_frame();
    command(2, 5'h13, rest, 0, 1, AIM_BURST, aim);
    frame_expect_modcod[1] = 5'h13;
    wait_carrier(1, 2000);
    wait_started(2, 60000);
    wait_cycles(2000);
    s = grid_zero + 4 * ((rtx_tb_probe::cycle + 40 - grid_zero) / 4) + phase_second - 1;
    send_sof(s);
    note($sformatf("hub_sof at phase %0d of the grid", phase_second));
    wait_carrier(0, 30000);
    wait_cycles(200);
    command(1, 0, 0, 0, 1, AIM_CONTINUOUS, aim);
    frame_expect_modcod[2] = 5'h14;
    drain(60000);
    finish_run();
  endtask

  task automatic test_flush();
    longint aim;
    longint frame_one_end;
    longint symbol;
    longint target;
    bit accepted;
    bring_up(1);
    for (int n = 0; n < 8; n++)
      plan_write(n, 0, 0, 0);
    source_interleave = 0;
    queue_frames(2);
    wait_source_idle(4000);
    start_continuous(5'h14, aim);
    wait_built(2, 20000);
    void'(new_packet(0, 200, 3));
    frame_expect_modcod[0] = 5'h14;
    frame_expect_modcod[1] = 5'h14;
    // written after frame 1 was built and before it is sent
    ring_write(8'h02, 16'h000a);
    wait_started(1, 40000);
    if (frame_sent[1] >= 0)
      fail("frame 1 sent before the register write could land");
    // the change leaves room for frame 1 as the last old-mode frame
    frame_one_end = start_cycle[0] + 8 * 4688;
    symbol = next_symbol(8);
    target = (frame_one_end - grid_zero) / 4 + 8 + 12 + (taps + 1) / 2 + 24;
    hub_command(2, target % sf_length, 5'h13, grid_zero + 4 * symbol, accepted);
    if (!accepted)
      fail($sformatf("burst command with notice %0d refused", target - symbol));
    else begin
      aim_cycle.push_back(sof_edge + 4 * target);
      aim_kind.push_back(AIM_BURST);
      aim_matched.push_back(0);
    end
    frame_expect_modcod[2] = 5'h13;
    wait_started(3, 80000);
    drain(40000);
    if (start_cycle.size() >= 2 && start_cycle[1] != start_cycle[0] + 4 * 4688)
      fail("frame 1 did not follow frame 0 in the old mode");
    finish_run();
  endtask

  task automatic test_coef();
    longint aim;
    longint slot0;
    longint slot1;
    int set_b [48];
    int set_c [48];
    int id_b;
    bit [15:0] value;
    bring_up(1);
    for (int n = 0; n < 48; n++) begin
      set_b[n] = n < 4 * taps ? -coef_file[4 * taps - 1 - n] : 0;
      set_c[n] = n < 4 * taps ? coef_file[n] / 2 : 0;
    end
    source_interleave = 0;
    queue_frames(2);
    wait_source_idle(4000);
    send_sof(rtx_tb_probe::cycle + 4);
    wait_cycles(40);
    slot0 = next_symbol(8) + notice_minimum(0) + 4736 + 240;
    slot1 = slot0 + 4736 + 240;
    plan_write(0, slot0, 5'h14, 1);
    plan_write(1, slot1, 5'h14, 1);
    for (int n = 2; n < 8; n++)
      plan_write(n, 0, 0, 0);
    command(2, 5'h14, 0, 0, 1, AIM_BURST, aim);
    aim_cycle.push_back(sof_edge + 4 * slot0);
    aim_kind.push_back(AIM_BURST);
    aim_matched.push_back(0);
    aim_cycle.push_back(sof_edge + 4 * slot1);
    aim_kind.push_back(AIM_BURST);
    aim_matched.push_back(0);
    wait_built(2, 12000);
    void'(new_packet(0, 200, 3));
    wait_carrier(1, 12000);
    wait_cycles(400);
    // staging writes and commit during the first burst
    write_staging(set_b);
    set_b[3] = set_b[3] ^ 12'h155;
    set_b[3] = int'($signed(12'(set_b[3])));
    id_b = add_set(set_b);
    ring_write(8'h06, 16'h0001);
    ring_check(8'h06, 16'h0001, "COEF_COMMIT while pending");
    ring_read(8'h05, value);
    if (!value[4])
      fail($sformatf("STATUS %h without commit pending", value));
    ring_write(8'h43, 16'(set_b[3]) & 16'h0FFF, 1);
    ring_check(8'h43, 16'(-coef_file[4 * taps - 4]), "COEF(3) after a refused write");
    cancel_commit();
    ring_check(8'h06, 16'h0000, "COEF_COMMIT after cancel");
    ring_write(8'h43, 16'(set_b[3]) & 16'h0FFF);
    commit(id_b);
    ring_check(8'h06, 16'h0001, "COEF_COMMIT while pending");
    // a refused write is the last ring access before the copy, and must stay refused after it
    ring_write(8'h43, 16'(set_b[3] ^ 12'h0F0) & 16'h0FFF, 1);
    wait_carrier(0, 30000);
    wait_cycles(4 * taps + 200);
    ring_check(8'h43, 16'(set_b[3]), "COEF(3) after a write refused before the commit");
    ring_check(8'h06, 16'h0000, "COEF_COMMIT after the carrier-off gap");
    // a cancelled set must never reach the filter
    wait_carrier(1, 3000);
    wait_cycles(400);
    write_staging(set_c);
    void'(add_set(set_c));
    commit(coef_set_count - 1);
    cancel_commit();
    drain(60000);

    // the reference set at eight times its gain, loaded after a core reset and sent in a 16APSK burst
    core_reset(24);
    wait_cycles(40);
    expect_saturation = 1;
    load_and_commit(saturating_file);
    queue_frame_data(0);
    wait_source_idle(4000);
    send_sof(rtx_tb_probe::cycle + 4);
    wait_cycles(40);
    frame_expect_modcod[built_total] = 5'h14;
    command(2, 5'h14, 0, 0, 1, AIM_BURST, aim);
    aim_needed.push_back(aim_cycle.size() - 1);
    drain(60000);
    finish_run();
  endtask

  task automatic test_resets();
    longint aim;
    int cut;
    bit [15:0] value;
    bit [7:0] status;
    bit lost;
    longint deadline;
    int empty_before;
    bit frame_seen;
    bring_up(1);
    source_interleave = 1;
    // stream reset with a packet open and part of it queued
    cut = new_packet(0, 200, 2);
    while (packet_accepted[cut] < 60)
      @(posedge axis_clk);
    axis_reset(6);
    note("axis reset");
    if (packet_status[cut] != ABORT_DUE)
      fail("the packet cut by the stream reset is not marked for an abort");
    random_packets(70, 6, 40);
    start_continuous(5'h14, aim);
    expect_next_frames(MAX_FRAMES, 5'h14);
    wait_started(1, 20000);
    wait_cycles(1000);

    // stream reset after every queued word of the open packet was sent
    source_interleave = 0;
    cut = new_packet(1, 200, 2);
    deadline = rtx_tb_probe::cycle + 80000;
    while (packet_accepted[cut] < 48 && rtx_tb_probe::cycle < deadline)
      @(posedge axis_clk);
    source_pause = 1;
    while (!(partial_open[1] && partial[1].size() == packet_accepted[cut]) && rtx_tb_probe::cycle < deadline)
      wait_cycles(16);
    if (!partial_open[1] || partial[1].size() != packet_accepted[cut])
      fail($sformatf("%0d of the %0d accepted words of the open packet reached a frame", partial[1].size(),
                     packet_accepted[cut]));
    empty_before = empty_aborts;
    axis_reset(6);
    note("axis reset with the open packet fully sent");
    source_pause = 0;
    source_interleave = 1;
    deadline = rtx_tb_probe::cycle + 40000;
    while (empty_aborts == empty_before && rtx_tb_probe::cycle < deadline)
      wait_cycles(16);
    if (empty_aborts == empty_before)
      fail("no fragment of length 0 closed the packet cut after all of its words were sent");

    // ring reset with a write in flight
    fork
      begin
        ring_access(1, 8'h02, 16'h0013, 0, value, status, lost, 1);
        if (!lost && !status[1])
          fail($sformatf("write cut by a ring reset answered with status %h", status));
      end
      begin
        repeat (6) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1;
      end
    join
    note("ring reset");
    // a packet right after the ring reset may be lost, never wrong
    ring_access(0, 8'h02, 0, 0, value, status, lost, 1);
    if (!lost && !(status == 8'h01 && value == 16'h0014) && !(status[1] && value == 0))
      fail($sformatf("read after ring reset: status %h value %h", status, value));
    ring_check(8'h02, 16'h0014, "CONT_MODCOD after a ring reset during its write");
    // a packet sent while the node is held in reset never comes out
    @(negedge ring_clk);
    ring_rst_n = 0;
    fork
      ring_access(1, 8'h02, 16'h0013, 0, value, status, lost, 1);
      begin
        repeat (24) @(negedge ring_clk);
        ring_rst_n = 1;
      end
    join
    if (!lost)
      fail("a ring packet sent during the ring reset came out");
    repeat (8) @(posedge ring_clk);
    ring_check(8'h02, 16'h0014, "CONT_MODCOD after a write during the ring reset");

    // ring reset while byte 0 of a packet leaves the node
    fork
      ring_access(0, 8'h02, 0, 0, value, status, lost, 1);
      begin
        frame_seen = 0;
        for (int n = 0; n < 30 && !frame_seen; n++) begin
          @(posedge ring_clk);
          #0.1;
          frame_seen = ring_out_frame;
        end
        if (!frame_seen)
          fail("ring_out_frame did not rise for the packet cut by the ring reset");
        ring_rst_n = 0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1;
      end
    join
    repeat (8) @(posedge ring_clk);
    ring_check(8'h02, 16'h0014, "CONT_MODCOD after a ring reset at byte 0");
    // core reset with class 0 open and the other classes between packets
    source_hold[1] = 1;
    source_hold[2] = 1;
    source_hold[3] = 1;
    void'(new_packet(0, 200, 3));
    while (source_current[1] >= 0 || source_current[2] >= 0 || source_current[3] >= 0 || source_current[0] < 0 ||
           packet_accepted[source_current[0]] < 4)
      @(posedge axis_clk);
    for (int c = 1; c < 4; c++)
      void'(new_packet(c, 30 + c, c));
    core_reset(24);
    note("core reset");
    source_hold[1] = 0;
    source_hold[2] = 0;
    source_hold[3] = 0;
    random_packets(16, 6, 40);
    wait_cycles(40);
    ring_check(8'h02, 16'h0000, "CONT_MODCOD after core reset");
    ring_check(8'h07, 16'h0000, "FRAME_COUNT after core reset");
    ring_check(8'h05, 16'h0000, "STATUS after core reset");
    load_and_commit(coef_file);
    start_continuous(5'h14, aim);
    drain(100000);
    note($sformatf("s_axis_tready rose at most %0d stream cycles after a reset", longest_recovery));
    if (longest_recovery > 16)
      fail($sformatf("s_axis_tready took %0d stream cycles to rise after a reset", longest_recovery));
    finish_run();
  endtask

  task automatic test_packets();
    longint aim;
    int pause_packet;
    int pause_frames;
    longint deadline;
    longint stall_mark;
    bring_up(1);

    // ingress FIFO full at every write-pointer position, with the mode off
    // Eight one-word packets use up the end records of class 0, so the last word of the next class 0
    // packet waits and class 1 words fill the FIFO. A core reset before each round puts the pointers at 0.
    source_interleave = 0;
    for (int position = 1; position <= 8; position++) begin
      core_reset(24);
      wait_cycles(40);
      for (int n = 0; n < 8; n++)
        void'(new_packet(0, 1, 1 + n % 4));
      void'(new_packet(0, position, 4));
      void'(new_packet(1, 12, 2));
      stall_mark = stalled_cycles;
      deadline = rtx_tb_probe::cycle + 4000;
      while (stalled_cycles < stall_mark + 16 && rtx_tb_probe::cycle < deadline)
        wait_cycles(4);
      if (stalled_cycles < stall_mark + 16)
        fail($sformatf("the ingress FIFO did not fill behind a %0d-word packet held by its end record", position));
      send_sof(rtx_tb_probe::cycle + 4);
      wait_cycles(40);
      command(1, 0, 0, 0, 1, -1, aim);
      deadline = rtx_tb_probe::cycle + 8000;
      while ((packets_outstanding() > 0 || write_index != 0) && rtx_tb_probe::cycle < deadline)
        wait_cycles(16);
      if (packets_outstanding() > 0)
        fail($sformatf("%0d packets missing after the FIFO filled behind a %0d-word packet", packets_outstanding(),
                       position));
    end
    core_reset(24);
    wait_cycles(40);

    // With the mode off, a packet of the queue's 256 words is taken whole, and one of 257 words leaves its
    // last word at the FIFO head. The words behind it fill the FIFO and the input register, and wait
    // there until a command lets the builder draw.
    begin
      int at_size;
      int one_over;
      int behind;
      source_interleave = 0;
      at_size = new_packet(0, 256, 4);
      one_over = new_packet(1, 257, 3);
      behind = new_packet(2, 300, 2);
      stall_mark = stalled_cycles;
      deadline = rtx_tb_probe::cycle + 4000;
      while (stalled_cycles < stall_mark + 32 && rtx_tb_probe::cycle < deadline)
        wait_cycles(4);
      note($sformatf("with the mode off: %0d, %0d and %0d words accepted of packets of 256, 257 and 300 words",
                     packet_accepted[at_size], packet_accepted[one_over], packet_accepted[behind]));
      if (packet_accepted[at_size] != 256 || packet_accepted[one_over] != 257 || packet_accepted[behind] < 1 ||
          packet_accepted[behind] > 9 || stalled_cycles < stall_mark + 32)
        fail("the stream did not stop with both packets whole and the next one partly accepted");
    end
    load_and_commit(coef_file);
    stall_mark = stalled_cycles;

    start_continuous(5'h14, aim);
    expect_next_frames(MAX_FRAMES, 5'h14);
    // 1,500-byte packets alone, one class after another
    source_interleave = 0;
    for (int c = 0; c < 4; c++)
      void'(new_packet(c, 375, 4));
    // the same mixed word by word, with the longest packets
    wait_source_idle(80000);
    source_interleave = 1;
    for (int c = 0; c < 4; c++)
      void'(new_packet(c, 375, 1 + c));
    for (int c = 0; c < 4; c++)
      void'(new_packet(c, 1020, 4 - c));
    wait_source_idle(200000);
    // DMA pause inside a packet
    source_interleave = 0;
    pause_packet = new_packet(2, 300, 2);
    while (packet_accepted[pause_packet] < 120)
      @(posedge axis_clk);
    source_pause = 1;
    pause_frames = built_total;
    wait_built(pause_frames + 1, 60000);
    while (frame_sent[built_total - 1] < 0 && rtx_tb_probe::cycle < cycle_limit - 38000)
      wait_cycles(64);
    if (frame_sent[built_total - 1] < 0)
      fail("the frame closed during the pause was not sent");
    source_pause = 0;
    drain(120000);
    note($sformatf("%0d stream cycles stalled by full queues", stalled_cycles - stall_mark));
    if (stalled_cycles == stall_mark)
      fail("the stream was never held back");
    finish_run();
  endtask

  task automatic test_registers();
    bit [15:0] value;
    bit [7:0] status;
    bit lost;
    bit [15:0] pattern;
    int ready_edges;
    longint aim;
    longint deadline;
    real ring_normal;
    bring_up(0);
    // reset values
    ring_check(8'h01, 16'(taps), "CONFIG");
    ring_check(8'h02, 16'h0000, "CONT_MODCOD reset");
    ring_check(8'h03, 16'h0000, "SF_LENGTH_LOW reset");
    ring_check(8'h04, 16'h0008, "SF_LENGTH_HIGH reset");
    ring_check(8'h05, 16'h0000, "STATUS reset");
    ring_check(8'h06, 16'h0000, "COEF_COMMIT reset");
    ring_check(8'h07, 16'h0000, "FRAME_COUNT reset");
    ring_check(8'h08, 16'h0000, "PACKET_COUNT reset");
    ring_check(8'h09, 16'h0000, "DAC_FORMAT reset");
    for (int n = 0; n < 4 * taps; n++)
      ring_check(8'h40 + n[7:0], 16'h0000, "COEF reset");
    // writable fields
    ring_write(8'h02, 16'hFFFF);
    ring_check(8'h02, 16'h001F, "CONT_MODCOD unused bits");
    ring_write(8'h02, 16'h0013);
    ring_check(8'h02, 16'h0013, "CONT_MODCOD");
    ring_write(8'h03, 16'hA5C3);
    ring_check(8'h03, 16'hA5C3, "SF_LENGTH_LOW");
    ring_write(8'h04, 16'hFFFF);
    ring_check(8'h04, 16'h000F, "SF_LENGTH_HIGH unused bits");
    ring_write(8'h04, 16'h0008);
    ring_write(8'h03, 16'h0000);
    for (int n = 0; n < 4 * taps; n++) begin
      pattern = 16'($urandom);
      ring_write(8'h40 + n[7:0], pattern);
      ring_check(8'h40 + n[7:0], {{4{pattern[11]}}, pattern[11:0]}, "COEF sign extension");
    end
    // refused accesses
    ring_read(8'h0A, value, 1);
    ring_read(8'h3F, value, 1);
    ring_read(8'h40 + 4 * taps[7:0], value, 1);
    ring_read(8'h80, value, 1);
    ring_read(8'hFF, value, 1);
    ring_write(8'h0A, 16'h0001, 1);
    ring_write(8'h3F, 16'h0001, 1);
    ring_write(8'h00, 16'h1234, 1);
    ring_write(8'h01, 16'h0003, 1);
    ring_write(8'h05, 16'h00FF, 1);
    ring_write(8'h07, 16'h1111, 1);
    ring_write(8'h08, 16'h2222, 1);
    ring_check(8'h00, BLOCK_ID, "ID after a refused write");
    ring_check(8'h01, 16'(taps), "CONFIG after a refused write");
    ring_check(8'h05, 16'h0000, "STATUS after a refused write");
    ring_check(8'h07, 16'h0000, "FRAME_COUNT after a refused write");
    ring_check(8'h08, 16'h0000, "PACKET_COUNT after a refused write");
    ring_check(8'h09, 16'h0000, "DAC_FORMAT after refused writes to its neighbours");
    // commit with the carrier off, then a cancel with no effect
    load_and_commit(coef_file);
    ring_write(8'h06, 16'h0002);
    ring_check(8'h06, 16'h0000, "COEF_COMMIT after a late cancel");
    // a packet for another node passes unchanged
    ring_access(1, 8'h02, 16'h000A, 8'd1, value, status, lost);
    if (lost)
      fail("passing ring packet lost");
    ring_check(8'h02, 16'h0013, "CONT_MODCOD after a packet for another node");
    ring_at_period(20.0, 5'h0a, 16'h5A3C, 16'h0ABC);
    ring_at_period(25.0, 5'h11, 16'hC3A5, 16'h0F0F);

    // core reset after the acknowledge of a read, before its byte 5
    // The ring clock is slowed to 100 ns so that the acknowledge is back in the node by ring edge 7 of the packet
    // at any core clock phase. The reset falls just after that edge, and byte 5 leaves on the fourth edge after it.
    @(posedge ring_clk);
    ring_normal = ring_period;
    ring_period = 100.0;
    repeat (2) @(posedge ring_clk);
    fork
      ring_access(0, 8'h00, 0, 0, value, status, lost);
      begin
        repeat (8) @(posedge ring_clk);
        @(negedge core_clk);
        core_rst_n = 0;
        reset_begin.push_back(rtx_tb_probe::cycle);
        core_reset_marks();
      end
    join
    if (lost)
      fail("ID read cut by a core reset lost");
    else if (status != 8'h02 || value != 16'h0000)
      fail($sformatf("ID read with a core reset after its acknowledge: status %h data %h, a refusal was expected",
                     status, value));
    @(negedge core_clk);
    core_rst_n = 1;
    ring_period = ring_normal;
    wait_cycles(20);

    // access during a core reset
    @(negedge core_clk);
    core_rst_n = 0;
    reset_begin.push_back(rtx_tb_probe::cycle);
    core_reset_marks();
    ring_read(8'h00, value, 1);
    ring_write(8'h02, 16'h0004, 1);
    @(negedge core_clk);
    core_rst_n = 1;
    wait_cycles(20);
    ring_check(8'h02, 16'h0000, "CONT_MODCOD after core reset");
    ring_check(8'h00, BLOCK_ID, "ID after core reset");
    for (int n = 0; n < 4 * taps; n++)
      ring_check(8'h40 + n[7:0], 16'h0000, "COEF after core reset");
    format_checks();

    // stream reset with the synchronizers bypassed by test_mode
    // Only test_mode is raised, because scan_en would open every clock gate and load state
    // that the rest of the run still reads. The bypass does not depend on the clock period.
    test_mode = 1;
    @(negedge axis_clk);
    axis_rst_n = 0;
    void'(new_packet(0, 6, 3));
    repeat (4) @(negedge axis_clk);
    axis_rst_n = 1;
    ready_edges = 0;
    for (int n = 1; n <= 8 && ready_edges == 0; n++) begin
      @(posedge axis_clk);
      #0.1;
      if (s_axis_tready)
        ready_edges = n;
    end
    note($sformatf("s_axis_tready rose %0d stream cycles after a stream reset in test mode", ready_edges));
    if (ready_edges == 0 || ready_edges > 2)
      fail($sformatf("s_axis_tready rose %0d stream cycles after a stream reset in test mode, a two-stage synchronizer takes three",
                     ready_edges));
    wait_source_idle(400);
    @(negedge axis_clk);
    test_mode = 0;

    // the packet offered as s_axis_tready rose must arrive whole
    send_sof(rtx_tb_probe::cycle + 4);
    wait_cycles(40);
    command(1, 0, 0, 0, 1, -1, aim);
    deadline = rtx_tb_probe::cycle + 4000;
    while ((packets_outstanding() > 0 || write_index != 0) && rtx_tb_probe::cycle < deadline)
      wait_cycles(16);
    if (packets_outstanding() > 0)
      fail("the packet offered at the end of a stream reset in test mode did not arrive");
    finish_run();
  endtask

  // ring accesses with the core clock slowed, yet fast enough for every acknowledge to return before byte 5 leaves
  // Each read follows an access to another register, so a reply that carries an earlier answer shows.
  task automatic ring_at_period(real period, bit [4:0] modcod, bit [15:0] low, bit [15:0] coefficient);
    string what;
    real normal;
    normal = core_period;
    what = $sformatf("with the core clock at %0.1f ns", period);
    @(negedge core_clk);
    core_period = period;
    wait_cycles(4);
    ring_write(8'h02, 16'(modcod));
    ring_check(8'h00, BLOCK_ID, {"ID ", what});
    ring_check(8'h02, 16'(modcod), {"CONT_MODCOD ", what});
    ring_write(8'h40, coefficient);
    ring_check(8'h01, 16'(taps), {"CONFIG ", what});
    ring_check(8'h40, {{4{coefficient[11]}}, coefficient[11:0]}, {"COEF(0) ", what});
    ring_write(8'h03, low);
    ring_check(8'h02, 16'(modcod), {"CONT_MODCOD ", what});
    ring_check(8'h03, low, {"SF_LENGTH_LOW ", what});
    ring_write(8'h07, 16'h1111, 1);
    ring_check(8'h07, 16'h0000, {"FRAME_COUNT after a refused write ", what});
    @(negedge core_clk);
    core_period = normal;
    wait_cycles(20);
    ring_check(8'h02, 16'(modcod), {"CONT_MODCOD written ", what});
    ring_check(8'h40, {{4{coefficient[11]}}, coefficient[11:0]}, {"COEF(0) written ", what});
    ring_check(8'h03, low, {"SF_LENGTH_LOW written ", what});
  endtask

  // DAC_FORMAT

  // the ring edge with this number, at the point where the block has not yet sampled it
  task automatic wait_ring_edge(longint edge_number);
    do
      @(posedge ring_clk);
    while (ring_cycle < edge_number);
  endtask

  // A commit toggle sent on the ring edge just passed crosses the two-stage synchronizer on the next two
  // core clock edges, and the write is carried out on the third.
  task automatic commit_edge(output longint commit_at);
    #0.01;
    repeat (3) @(posedge core_clk);
    commit_at = rtx_tb_probe::cycle;
  endtask

  // commit edge of the next packet that the node answers, -1 when none comes out
  task automatic reply_commit_edge(output longint commit_at);
    bit seen;
    commit_at = -1;
    seen = 0;
    for (int n = 0; n < 24 && !seen; n++) begin
      @(posedge ring_clk);
      #0.1;
      seen = ring_out_frame;
    end
    if (!seen)
      return;
    repeat (5) @(posedge ring_clk);
    commit_edge(commit_at);
  endtask

  // the port register takes the old format on the commit edge and the new one from the next edge on
  function automatic void format_written(longint commit_at, bit offset_binary, string what);
    if (commit_at < 0) begin
      fail($sformatf("%s: no reply to time the commit by", what));
      return;
    end
    note($sformatf("%s carried out on edge %0d", what, commit_at));
    format_change(commit_at + 1, offset_binary);
  endfunction

  task automatic format_write(bit [15:0] data, bit expect_refused = 0);
    longint commit_at;
    fork
      ring_write(8'h09, data, expect_refused);
      reply_commit_edge(commit_at);
    join
    if (!expect_refused)
      format_written(commit_at, data[0], $sformatf("DAC_FORMAT write of %h", data));
  endtask

  task automatic format_check(string what);
    ring_check(8'h09, {15'd0, format_offset_now}, {"DAC_FORMAT ", what});
  endtask

  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1;
  endtask

  // A ring reset is asserted half a ring cycle after the node has sent the given byte of the write's reply.
  // The node's reset synchronizer lets it take bytes again from the third edge after the release, and the
  // format is read back in the first packet that can reach it.
  task automatic format_write_cut(bit [15:0] data, int byte_sent);
    bit [7:0] bytes [8];
    longint first;
    longint commit_at;
    ring_bytes(1, 8'h09, data, 0, bytes);
    ring_send(bytes, first);
    wait_ring_edge(first + 6 + byte_sent);
    fork
      commit_edge(commit_at);
      ring_reset_pulse();
    join
    if (!ring_seen_frame[first + 6])
      fail($sformatf("DAC_FORMAT write cut at byte %0d: its reply did not start", byte_sent));
    if (byte_sent >= 5)
      format_written(commit_at, data[0], "DAC_FORMAT write cut after byte 5");
    @(posedge ring_clk);
    format_check($sformatf("after a ring reset at byte %0d of its write", byte_sent));
  endtask

  bit [7:0] format_neighbours [5] = '{8'h0B, 8'h0D, 8'h19, 8'h29, 8'h89};

  task automatic format_checks();
    longint aim;
    longint frame_start;
    longint first;
    longint first_next;
    longint commit_at;
    bit [7:0] read_bytes [8];
    bit [7:0] write_bytes [8];
    bit [15:0] value;
    bit [7:0] status;
    bit lost;
    int started;
    int rest;
    real normal;

    // read-back with the carrier off, where the zero sample shows the format from the edge after each commit
    ring_check(8'h09, 16'h0000, "DAC_FORMAT before its first write");
    format_write(16'hFFFF);
    ring_check(8'h09, 16'h0001, "DAC_FORMAT after a write of FFFF");
    format_write(16'hFFFE);
    ring_check(8'h09, 16'h0000, "DAC_FORMAT after a write of FFFE");
    ring_check(8'h00, BLOCK_ID, "ID after DAC_FORMAT writes");

    // addresses one decode bit away from DAC_FORMAT, each written with both formats in use
    ring_write(8'h49, 16'h0A55);
    ring_check(8'h49, 16'hFA55, "COEF(9) with no commit pending");
    ring_check(8'h09, 16'h0000, "DAC_FORMAT after a write of COEF(9)");
    foreach (format_neighbours[n]) begin
      ring_read(format_neighbours[n], value, 1);
      ring_write(format_neighbours[n], 16'hFFFF, 1);
    end
    ring_check(8'h09, 16'h0000, "DAC_FORMAT after refused writes of FFFF to addresses near it");
    format_write(16'h0001);
    ring_check(8'h49, 16'hFA55, "COEF(9) after a DAC_FORMAT write");
    foreach (format_neighbours[n]) begin
      ring_write(format_neighbours[n], 16'h0000, 1);
      ring_read(format_neighbours[n], value, 1);
    end
    ring_check(8'h09, 16'h0001, "DAC_FORMAT after refused writes of 0000 to addresses near it");
    ring_write(8'h49, 16'h05AA);
    ring_check(8'h49, 16'h05AA, "COEF(9) written in offset binary");
    ring_check(8'h09, 16'h0001, "DAC_FORMAT after a write of COEF(9)");
    format_write(16'h0000);

    // a continuous carrier with the clipped set, in offset binary from its ramp up, switched to two's
    // complement and back within its frame, and ended by a burst command that finds no frame
    for (int n = 0; n < 8; n++)
      plan_write(n, 0, 0, 0);
    expect_saturation = 1;
    expect_offset_limits = 1;
    load_and_commit(saturating_file);
    format_write(16'h0001);
    format_write(16'h0001);
    source_interleave = 0;
    queue_frame_data(0);
    wait_source_idle(4000);
    started = start_cycle.size();
    expect_next_frames(1, 5'h14);
    start_continuous(5'h14, aim);
    wait_started(started + 1, 20000);
    if (start_cycle.size() > started) begin
      frame_start = start_cycle[started];
      wait_edge(frame_start + 4000);
      format_write(16'h0000);

      // a commit held pending by the carrier refuses COEF(n) writes and leaves DAC_FORMAT writable
      if (!dac_valid)
        fail("carrier off before the commit that it should hold pending");
      commit(coef_set_count - 1);
      ring_check(8'h06, 16'h0001, "COEF_COMMIT with the carrier on");
      format_write(16'h0001);
      ring_check(8'h09, 16'h0001, "DAC_FORMAT written while a commit is pending");
      ring_check(8'h06, 16'h0001, "COEF_COMMIT after a DAC_FORMAT write");
      ring_write(8'h49, 16'(~saturating_file[9]) & 16'h0FFF, 1);
      ring_check(8'h49, 16'(saturating_file[9]), "COEF(9) after a write refused while a commit is pending");
      cancel_commit();
      ring_check(8'h06, 16'h0000, "COEF_COMMIT after a cancel with the carrier on");
      format_write(16'h0000);
      ring_check(8'h09, 16'h0000, "DAC_FORMAT after the commit was cancelled");
      wait_edge(frame_start + 8000);
      format_write(16'h0000);
      wait_edge(frame_start + 12000);
      format_write(16'h0001);
      rest = rest_of_frame();
      command(2, 5'h14, rest, 40, 1, -1, aim);
      wait_carrier(0, 20000);
    end
    wait_cycles(400);
    format_check("after the carrier");

    // ring resets during a write of two's complement, before and after byte 5 has left
    format_write_cut(16'h0000, 4);
    format_write_cut(16'h0000, 5);

    // writes after a ring reset alone: byte 0 on the second edge after the release may be lost, never
    // wrong, and byte 0 on the third edge is taken
    ring_reset_pulse();
    fork
      ring_access(1, 8'h09, 16'h0001, 0, value, status, lost, 1);
      reply_commit_edge(commit_at);
    join
    if (!lost && status == 8'h01)
      format_written(commit_at, 1, "DAC_FORMAT write on the second ring edge after a ring reset");
    else if (!lost && !(status == 8'h02 && value == 0))
      fail($sformatf("DAC_FORMAT write on the second ring edge after a ring reset: status %h data %h", status, value));
    else
      note($sformatf("DAC_FORMAT write on the second ring edge after a ring reset %s", lost ? "lost" : "refused"));
    format_check("after a write on the second ring edge after a ring reset");
    ring_reset_pulse();
    @(posedge ring_clk);
    format_write({15'd0, !format_offset_now});
    format_check("written on the third ring edge after a ring reset");

    // core reset alone with offset binary selected, and a write refused while it is asserted
    if (!format_offset_now)
      format_write(16'h0001);
    @(negedge core_clk);
    core_rst_n = 0;
    reset_begin.push_back(rtx_tb_probe::cycle);
    core_reset_marks();
    format_write(16'h0001, 1);
    @(negedge core_clk);
    core_rst_n = 1;
    wait_cycles(20);
    ring_check(8'h09, 16'h0000, "DAC_FORMAT after a core reset in offset binary");

    // a write whose byte 0 reaches the node on the first ring edge after a core reset
    format_write(16'h0001);
    @(negedge core_clk);
    core_rst_n = 0;
    reset_begin.push_back(rtx_tb_probe::cycle);
    core_reset_marks();
    wait_cycles(8);
    fork
      format_write(16'h0001);
      begin
        @(posedge ring_clk);
        @(negedge core_clk);
        core_rst_n = 1;
      end
    join
    ring_check(8'h09, 16'h0001, "DAC_FORMAT written on the first ring edge after a core reset");

    // a stream reset leaves the format, and a write on the first ring edge after it is taken
    @(negedge axis_clk);
    axis_rst_n = 0;
    repeat (6) @(negedge axis_clk);
    fork
      format_write(16'h0000);
      begin
        @(posedge ring_clk);
        @(negedge axis_clk);
        axis_rst_n = 1;
      end
    join
    ring_check(8'h09, 16'h0000, "DAC_FORMAT written on the first ring edge after a stream reset");

    // a write refused for an acknowledge that returns after byte 5 has left, with the core clock slowed
    normal = core_period;
    @(negedge core_clk);
    core_period = slow_period;
    wait_cycles(4);
    format_write(16'h0001, 1);
    repeat (40) @(posedge ring_clk);
    @(negedge core_clk);
    core_period = normal;
    wait_cycles(20);
    ring_check(8'h09, 16'h0000, "DAC_FORMAT after a write refused for a late acknowledge");

    // a write that reaches the node while the acknowledge of a read ahead of it is outstanding
    // The core clock stops for 500 ns from the fourth ring edge, so the read is answered after its byte 5
    // and after the write's request point. A core at full speed again would answer the write in time if
    // the node passed it on.
    ring_bytes(0, 8'h00, 16'h0000, 0, read_bytes);
    ring_bytes(1, 8'h09, 16'h0001, 0, write_bytes);
    fork
      begin
        ring_send(read_bytes, first);
        ring_send(write_bytes, first_next);
      end
      begin
        @(posedge ring_clk);
        repeat (4) @(posedge ring_clk);
        #0.1;
        core_period = 1000.0;
        #7;
        core_period = normal;
      end
    join
    wait_ring_edge(first_next + 15);
    if (!ring_seen_frame[first + 6] || ring_seen_data[first + 13] != 8'h02 || ring_seen_data[first + 11] != 0 ||
        ring_seen_data[first + 12] != 0)
      fail($sformatf("read of ID answered after its byte 5: status %h, a refusal was expected", ring_seen_data[first + 13]));
    if (!ring_seen_frame[first_next + 6] || ring_seen_data[first_next + 13] != 8'h02 ||
        ring_seen_data[first_next + 11] != 0 || ring_seen_data[first_next + 12] != 0)
      fail($sformatf("DAC_FORMAT write behind an outstanding acknowledge: status %h, a refusal was expected",
                     ring_seen_data[first_next + 13]));
    wait_cycles(20);
    ring_check(8'h09, 16'h0000, "DAC_FORMAT after a write refused behind an outstanding acknowledge");

    // offset binary for the rest of the run
    format_write(16'h0001);
    format_check("at the end of the format checks");
  endtask

  task automatic test_format();
    bring_up(0);
    format_checks();
    finish_run();
  endtask

  task automatic test_notice();
    longint aim;
    longint symbol;
    bit accepted;
    bit [15:0] value;
    int rest;
    bring_up(1);
    for (int n = 0; n < 8; n++)
      plan_write(n, 0, 0, 0);
    ring_write(8'h02, 16'h0014);
    queue_frames(1);
    wait_source_idle(4000);
    expect_next_frames(1, 5'h14);
    send_sof(rtx_tb_probe::cycle + 4);
    wait_cycles(40);
    // one symbol short, an invalid mode, then exactly the minimum
    command(1, 0, 0, -1, 0, -1, aim);
    symbol = next_symbol(8);
    hub_command(3, symbol + notice_minimum(0) + 100, 0, grid_zero + 4 * symbol, accepted);
    if (accepted)
      fail("command with mode 3 accepted");
    symbol = next_symbol(8);
    hub_command(0, symbol + notice_minimum(0) + 100, 0, grid_zero + 4 * symbol, accepted);
    if (accepted)
      fail("command with mode 0 accepted");
    command(1, 0, 0, 0, 1, AIM_CONTINUOUS, aim);
    ring_read(8'h05, value);
    if (!value[3])
      fail($sformatf("STATUS %h without change pending", value));
    command(2, 5'h14, 0, 400, 0, -1, aim);
    wait_carrier(1, 12000);
    wait_cycles(100);
    if (hub_mode != 1)
      fail($sformatf("hub_mode %0d with the continuous carrier on", hub_mode));
    ring_read(8'h05, value);
    if (value[3:0] != 4'b0101)
      fail($sformatf("STATUS %h with the continuous carrier on", value));
    command(1, 0, 0, 400, 0, -1, aim);
    // the frame being sent counts against the notice
    wait_started(1, 30000);
    wait_cycles(400);
    rest = rest_of_frame();
    command(2, 5'h14, rest, -40, 0, -1, aim);
    rest = rest_of_frame();
    command(2, 5'h14, rest, 40, 1, -1, aim);
    if (built_total != 1)
      fail($sformatf("%0d frames built from one frame of data", built_total));
    // no frame is ready, so no burst goes out and the carrier ends before the aimed start
    wait_carrier(0, 40000);
    wait_cycles(100);
    begin
      longint expected_fall;
      expected_fall = aim - 32 - 2 * taps;
      while ((expected_fall - last_rise) % 4 != 0)
        expected_fall++;
      if (last_fall != expected_fall)
        fail($sformatf("continuous carrier ended at %0d, the burst ramp would start at %0d", last_fall, expected_fall));
    end
    wait_cycles(2000);
    if (hub_mode != 2)
      fail($sformatf("hub_mode %0d after the change to burst", hub_mode));
    drain(20000);
    finish_run();
  endtask

  task automatic test_superframe();
    longint aim;
    longint slot_aim;
    longint first_sof;
    longint slot_start;
    int base;
    string variant;
    variant = "";
    void'($value$plusargs("length=%s", variant));
    if (variant == "shortest") begin
      superframe_shortest();
      return;
    end
    if (variant == "plan") begin
      cycle_limit = 1900000;
      bring_up(1);
      plan_longest(1);
      finish_run();
      return;
    end
    cycle_limit = 600000;
    bring_up(1);
    superframe_minimum();
    for (int n = 1; n < 8; n++)
      plan_write(n, 0, 0, 0);
    plan_write(0, 0, 5'h13, 1);
    source_interleave = 0;
    queue_frames(2);
    wait_source_idle(4000);
    send_sof(rtx_tb_probe::cycle + 4);
    first_sof = sof_edge;
    wait_cycles(40);
    command(2, 5'h14, 0, 0, 1, AIM_BURST, aim);
    frame_expect_modcod[0] = 5'h14;
    frame_expect_modcod[1] = 5'h13;
    slot_aim = first_sof + 4 * sf_length;
    aim_cycle.push_back(slot_aim);
    aim_kind.push_back(AIM_BURST);
    aim_matched.push_back(0);
    wait_built(2, 20000);
    // a plan write while the slot's frame waits keeps its descriptor
    plan_write(0, 0, 5'h0a, 1);
    wait_carrier(1, 12000);
    wait_carrier(0, 30000);
    // the hub's next superframe start comes after the slot burst has been launched
    wait_edge(slot_aim - 24);
    if (!dac_valid)
      fail("slot burst at superframe symbol 0 not launched before hub_sof");
    expect_launch(slot_aim, "slot burst at the first wrap");
    send_sof(first_sof + 4 * sf_length - 1);
    drain(60000);

    // two one-word frames built within the notice of the only enabled slot
    // The first is pushed to the slot's next superframe, and the second, which must follow it, takes the
    // search's second superframe step.
    plan_write(0, 0, 0, 0);
    slot_start = (rtx_tb_probe::cycle - sof_edge) / 4 + 1000;
    plan_write(1, slot_start, 5'h14, 1);
    base = built_total;
    for (int k = 1; k <= 2; k++) begin
      frame_expect_modcod[base + k - 1] = 5'h14;
      add_aim(sof_edge + 4 * (slot_start + k * sf_length), 5'h14);
    end
    void'(new_packet(0, 1, 4));
    wait_written(base + 1, 4000);
    void'(new_packet(1, 1, 2));
    wait_written(base + 2, 4000);
    for (int k = 1; k <= 2; k++) begin
      slot_aim = sof_edge + 4 * (slot_start + k * sf_length);
      wait_edge(slot_aim - 24);
      expect_launch(slot_aim, $sformatf("one-word frame %0d in the slot at symbol %0d", k, slot_start));
    end
    drain(40000);
    plan_longest(0);
    finish_run();
  endtask

  // every modcod as a whole frame in one continuous carrier, shortest frame first
  task automatic modcod_full();
    longint aim;
    int modcod;
    cycle_limit = 1200000;
    require_every_modcod = 1;
    bring_up(1);
    source_interleave = 0;
    // the first two frames are built together, so both take the first modcod
    queue_frame_data(0);
    queue_frame_data(1);
    wait_source_idle(4000);
    expect_next_frames(2, MODCOD_ORDER[MODCODS - 1]);
    start_continuous(MODCOD_ORDER[MODCODS - 1], aim);
    wait_written(2, 20000);
    for (int n = 1; n < MODCODS; n++) begin
      // queued while both buffers are taken, so the next build finds its whole frame waiting
      modcod = MODCOD_ORDER[MODCODS - 1 - n];
      ring_write(8'h02, 16'(modcod));
      expect_next_frames(1, modcod);
      queue_frame_data(n + 1);
      wait_written(n + 2, 220000);
    end
    drain(220000);
    finish_run();
  endtask

  // every modcod in a frame cut by a core reset after its first data symbols, the last one sent whole
  task automatic modcod_cut();
    longint aim;
    int modcod;
    require_every_modcod = 1;
    bring_up(1);
    source_interleave = 0;
    for (int n = 0; n < MODCODS; n++) begin
      modcod = MODCOD_ORDER[n];
      queue_frame_data(n);
      wait_source_idle(4000);
      expect_next_frames(1, modcod);
      start_continuous(modcod, aim);
      // loaded during the notice, and committed with the carrier still off
      if (n > 0)
        load_and_commit(coef_file);
      wait_started(n + 1, 20000);
      if (n == MODCODS - 1)
        break;
      wait_edge(start_cycle[n] + 4 * (16 + CUT_SYMBOLS));
      core_reset(24);
      wait_cycles(40);
    end
    drain(40000);
    finish_run();
  endtask

  // first burst at every modcod behind a continuous frame, with hub_sof at one grid phase while the carrier is on
  task automatic test_measure();
    longint aim;
    longint s;
    int rest;
    int modcod;
    cycle_limit = 1900000;
    measuring = 1;
    require_every_modcod = 1;
    bring_up(1);
    source_interleave = 0;
    for (int n = 0; n < MODCODS; n++) begin
      modcod = MODCOD_ORDER[n];
      if (n > 0) begin
        core_reset(24);
        wait_cycles(40);
        load_and_commit(coef_file);
      end
      for (int slot = 0; slot < 8; slot++)
        plan_write(slot, 0, 0, 0);
      queue_frame_data(0);
      queue_frame_data(1);
      wait_source_idle(4000);
      frame_expect_modcod[built_total] = 5'h14;
      frame_expect_modcod[built_total + 1] = modcod;
      start_continuous(5'h14, aim);
      wait_started(2 * n + 1, 40000);
      wait_cycles(400);
      s = grid_zero + 4 * ((rtx_tb_probe::cycle + 40 - grid_zero) / 4) + phase_plusarg - 1;
      send_sof(s);
      while (rest_of_frame() > 2100)
        wait_cycles(4);
      rest = rest_of_frame();
      command(2, modcod, rest, 0, 1, AIM_BURST, aim);
      aim_label[aim_cycle.size() - 1] = modcod;
      aim_needed.push_back(aim_cycle.size() - 1);
      wait_started(2 * n + 2, 60000);
      wait_carrier(0, 110000);
      wait_cycles(100);
    end
    drain(20000);
    finish_run();
  endtask

  // all eight plan entries in use, written out of time order, in a superframe that holds all of their bursts
  // The first burst is commanded from the off mode with two frames queued, and each later frame's data
  // is queued once the frame before it is built, so that every build finds a whole frame waiting.
  task automatic plan_longest(bit whole);
    int entry [8];
    int modcod [8];
    longint start [8];
    longint length;
    longint aim;
    longint symbol;
    int first_modcod;
    int frames;
    int base;
    bit accepted;
    entry = '{5, 2, 7, 0, 3, 6, 1, 4};
    first_modcod = whole ? 5'h00 : 5'h14;
    for (int k = 0; k < 8; k++)
      modcod[k] = whole ? 5'h00 : (k % 2 == 1 ? 5'h13 : 5'h14);
    frames = whole ? 10 : 3;
    start[0] = 2400 + frame_symbols(data_symbols(first_modcod[4:0])) + 48 + BURST_GAP;
    for (int k = 1; k < 8; k++)
      start[k] = start[k - 1] + frame_symbols(data_symbols(modcod[k - 1][4:0])) + 48 + BURST_GAP;
    length = start[7] + frame_symbols(data_symbols(modcod[7][4:0])) + 48 + BURST_GAP;
    note($sformatf("plan of eight slots in a superframe of %0d symbols", length));

    core_reset(24);
    wait_cycles(40);
    load_and_commit(coef_file);
    ring_write(8'h03, 16'(length));
    ring_write(8'h04, 16'(length >> 16));
    source_interleave = 0;
    base = built_total;
    queue_frame_data(0);
    queue_frame_data(1);
    wait_source_idle(4000);
    send_sof(rtx_tb_probe::cycle + 4);
    sf_length = length;
    for (int k = 0; k < 8; k++)
      plan_write(entry[k], start[k], modcod[k], 1);

    // first burst at superframe symbol 2400
    symbol = next_symbol(8);
    if (2400 - symbol < notice_minimum(0))
      fail("the plan took too long to write for the first burst's notice");
    hub_command(2, 2400, first_modcod, grid_zero + 4 * symbol, accepted);
    if (!accepted)
      fail($sformatf("burst command with notice %0d refused", 2400 - symbol));
    add_aim(sof_edge + 4 * 2400, first_modcod);
    frame_expect_modcod[base] = first_modcod;
    for (int k = 0; k + 1 < frames; k++) begin
      frame_expect_modcod[base + 1 + k] = modcod[k % 8];
      add_aim(sof_edge + 4 * (start[k % 8] + (k / 8) * length), modcod[k % 8]);
    end
    for (int k = 2; k < frames; k++) begin
      wait_written(base + k, 240000);
      queue_frame_data(k);
    end
    drain(whole ? 1100000 : 240000);
    if (start_cycle.size() < base + frames)
      fail($sformatf("%0d bursts sent in the plan of eight slots, %0d expected", start_cycle.size() - base, frames));
  endtask

  task automatic add_aim(longint cycle, int label);
    aim_cycle.push_back(cycle);
    aim_kind.push_back(AIM_BURST);
    aim_matched.push_back(0);
    aim_label[aim_cycle.size() - 1] = label;
    aim_needed.push_back(aim_cycle.size() - 1);
  endtask

  function automatic int shortest_superframe();
    return 25022 + taps / 2;
  endfunction

  // SF_LENGTH set to exactly the shortest length, after lengths below it were refused through either register
  // The first pair keeps the write order of a one-symbol superframe.
  task automatic superframe_minimum();
    int minimum;
    minimum = shortest_superframe();
    ring_write(8'h03, 16'd1);
    ring_write(8'h04, 16'h0000, 1);
    ring_check(8'h04, 16'h0008, "SF_LENGTH_HIGH after a refused length of 1");
    ring_write(8'h03, 16'(minimum - 1));
    ring_write(8'h04, 16'h0000, 1);
    ring_check(8'h04, 16'h0008, "SF_LENGTH_HIGH after a refused length one below the minimum");
    ring_check(8'h03, 16'(minimum - 1), "SF_LENGTH_LOW after a refused SF_LENGTH_HIGH write");
    ring_write(8'h03, 16'(minimum));
    ring_write(8'h04, 16'h0000);
    sf_length = minimum;
    note($sformatf("superframe length %0d symbols", minimum));
    superframe_refusals();
  endtask

  task automatic superframe_refusals();
    ring_write(8'h03, 16'(sf_length - 1), 1);
    ring_write(8'h03, 16'd1500, 1);
    ring_write(8'h03, 16'd1, 1);
    ring_check(8'h03, 16'(sf_length), "SF_LENGTH_LOW after refused writes");
    ring_check(8'h04, 16'h0000, "SF_LENGTH_HIGH after refused writes");
  endtask

  // the grid is in phase with hub_sof, so the reference sample falls on the aimed cycle
  task automatic expect_launch(longint aim, string what);
    if (last_rise + 32 + 2 * taps != aim)
      fail($sformatf("%s: reference sample at %0d, aimed at %0d", what, last_rise + 32 + 2 * taps, aim));
  endtask

  // superframes of the shortest length, each with a burst in plan slot 0 at symbol 0
  // Refused length writes in the first superframe would show in the length of the second. Each frame's
  // data is queued while both buffers are taken, so that every build finds a whole frame waiting.
  task automatic superframe_shortest();
    longint aim;
    longint first_sof;
    longint slot_aim;
    int slots;
    cycle_limit = 700000;
    slots = 3;
    bring_up(1);
    superframe_minimum();
    for (int n = 1; n < 8; n++)
      plan_write(n, 0, 0, 0);
    plan_write(0, 0, 5'h14, 1);
    source_interleave = 0;
    queue_frame_data(0);
    queue_frame_data(1);
    wait_source_idle(4000);
    send_sof(rtx_tb_probe::cycle + 4);
    first_sof = sof_edge;
    wait_cycles(40);
    command(2, 5'h14, 0, 0, 1, AIM_BURST, aim);
    frame_expect_modcod[0] = 5'h14;
    for (int k = 1; k <= slots; k++) begin
      frame_expect_modcod[k] = 5'h14;
      add_aim(first_sof + 4 * k * sf_length, 5'h14);
    end
    wait_written(2, 20000);
    queue_frame_data(2);
    wait_carrier(1, 12000);
    superframe_refusals();
    expect_launch(aim, "first burst");
    wait_written(3, 40000);
    queue_frame_data(3);
    for (int k = 1; k <= slots; k++) begin
      slot_aim = first_sof + 4 * k * sf_length;
      wait_edge(slot_aim - 24);
      if (!dac_valid)
        fail($sformatf("slot burst of superframe %0d not launched", k));
      expect_launch(slot_aim, $sformatf("slot burst of superframe %0d", k));
    end
    drain(40000);
    if (start_cycle.size() != slots + 1)
      fail($sformatf("%0d bursts sent, %0d expected", start_cycle.size(), slots + 1));
    finish_run();
  endtask

  // packets far longer than a frame in one class, between short packets of the others
  task automatic test_longpacket();
    longint aim;
    int words;
    words = 16384;
    void'($value$plusargs("words=%d", words));
    cycle_limit = 1900000;
    bring_up(1);
    source_interleave = 1;
    start_continuous(5'h14, aim);
    expect_next_frames(MAX_FRAMES, 5'h14);
    void'(new_packet(3, words, 3));
    void'(new_packet(3, words + 1, 2));
    random_packets(30, 4, 60);
    drain(1800000);
    note($sformatf("packets of %0d and %0d words delivered", words, words + 1));
    finish_run();
  endtask

  // ring accesses with the core clock slowed until the acknowledge returns after byte 5 has left the node
  task automatic test_ring_slow();
    bit [15:0] value;
    bit [7:0] status;
    bit lost;
    real normal;
    void'($value$plusargs("slow_ns=%f", slow_period));
    bring_up(0);
    ring_write(8'h02, 16'h0005);
    ring_write(8'h03, 16'h1234);
    ring_check(8'h02, 16'h0005, "CONT_MODCOD at the normal clock");
    normal = core_period;
    @(negedge core_clk);
    core_period = slow_period;
    wait_cycles(4);
    note($sformatf("core clock slowed to %0.1f ns", slow_period));
    slow_write(8'h02, 16'h0013);
    slow_write(8'h03, 16'h0777);
    slow_write(8'h40, 16'h0155);
    ring_access(0, 8'h00, 0, 0, value, status, lost);
    if (lost || status != 8'h02 || value != 0)
      fail($sformatf("ring read of ID with the core clock at %0.1f ns: status %h data %h, a refusal was expected",
                     slow_period, status, value));
    repeat (40) @(posedge ring_clk);
    @(negedge core_clk);
    core_period = normal;
    wait_cycles(100);
    ring_check(8'h02, 16'h0005, "CONT_MODCOD after a write refused for a late acknowledge");
    ring_check(8'h03, 16'h1234, "SF_LENGTH_LOW after a write refused for a late acknowledge");
    ring_check(8'h40, 16'h0000, "COEF(0) after a write refused for a late acknowledge");
    ring_write(8'h02, 16'h0007);
    ring_check(8'h02, 16'h0007, "CONT_MODCOD written after the clock returned");
    finish_run();
  endtask

  // spaced so that each write reaches the core side before the next packet arrives
  task automatic slow_write(bit [7:0] address, bit [15:0] data);
    bit [15:0] read_data;
    bit [7:0] status;
    bit lost;
    ring_access(1, address, data, 0, read_data, status, lost);
    if (lost)
      fail($sformatf("ring write of %h lost with the core clock slowed", address));
    else if (status != 8'h02 || read_data != 0)
      fail($sformatf("ring write of %h with the core clock at %0.1f ns: status %h data %h, a refusal was expected",
                     address, slow_period, status, read_data));
    repeat (40) @(posedge ring_clk);
  endtask

  // frame that starts at the port in this cycle, -1 when none
  function automatic int frame_at(longint c);
    for (int n = 0; n < start_cycle.size(); n++)
      if (start_cycle[n] == c)
        return n;
    return -1;
  endfunction

  // first rise of dac_valid within a window, -1 when none
  function automatic longint rise_between(longint first, longint last);
    for (int n = 0; n < rise_cycle.size(); n++)
      if (rise_cycle[n] >= first && rise_cycle[n] <= last)
        return rise_cycle[n];
    return -1;
  endfunction

  task automatic expect_aim(longint aim, int kind);
    aim_cycle.push_back(aim);
    aim_kind.push_back(kind);
    aim_matched.push_back(0);
    aim_needed.push_back(aim_cycle.size() - 1);
  endtask

  // core reset, coefficients and a superframe length that applies from the next hub_sof
  task automatic restart_core(int length);
    core_reset(24);
    wait_cycles(40);
    load_and_commit(coef_file);
    ring_write(8'h03, 16'(length));
    ring_write(8'h04, 16'(length >> 16));
    sf_length = length;
  endtask

  // commands sampled just before a frame start or a slot burst's first sample
  // Each command is either refused, and the frame or burst goes as scheduled, or accepted, and the change is
  // carried out on time. Since a command is judged at one edge, the outcome may change only once over the leads.
  task automatic test_command_edge();
    int leads [4];
    bit accepted [2][4];
    string what [2];
    leads = '{18, 19, 20, 21};
    what = '{"burst command before a continuous frame start", "continuous command before a slot burst"};
    cycle_limit = 600000;
    bring_up(0);
    for (int n = 0; n < 4; n++)
      edge_before_frame(leads[n], accepted[0][n]);
    for (int n = 0; n < 4; n++)
      edge_before_slot(leads[n], accepted[1][n]);
    for (int k = 0; k < 2; k++) begin
      note($sformatf("%s, %0d to %0d cycles ahead: %0d%0d%0d%0d accepted", what[k], leads[0], leads[3], accepted[k][0],
                     accepted[k][1], accepted[k][2], accepted[k][3]));
      if (!accepted[k][3])
        fail($sformatf("%s %0d cycles ahead refused", what[k], leads[3]));
      for (int n = 1; n < 4; n++)
        if (accepted[k][n - 1] && !accepted[k][n])
          fail($sformatf("%s accepted %0d cycles ahead and refused %0d cycles ahead", what[k], leads[n - 1], leads[n]));
    end
    core_reset(24);
    wait_cycles(40);
    finish_run();
  endtask

  // hub_cmd_valid high lead cycles before the cycle of hub_frame_start, with T_cmd 2,255 symbols ahead
  task automatic edge_before_frame(int lead, output bit accepted);
    longint aim;
    longint symbol;
    longint target;
    longint frame_start;
    longint sample;
    longint ramp;
    longint frame_end;
    bit ok;
    restart_core(shortest_superframe() + 300);
    ring_write(8'h02, 16'h0014);
    source_interleave = 0;
    queue_frame_data(0);
    wait_source_idle(4000);
    expect_next_frames(1, 5'h14);
    send_sof(rtx_tb_probe::cycle + 4);
    wait_cycles(40);

    // continuous carrier whose first frame is ready at the launch
    symbol = next_symbol(8);
    target = symbol + 2600;
    hub_command(1, target % sf_length, 0, grid_zero + 4 * symbol, ok);
    aim = sof_edge + 4 * target;
    accepted = 0;
    if (!ok) begin
      fail("continuous command with 2,600 symbols of notice refused");
      return;
    end
    expect_aim(aim, AIM_CONTINUOUS);
    wait_edge(aim);
    expect_launch(aim, "continuous carrier ahead of the burst command");
    frame_start = aim + 128 - 2 * taps;

    sample = frame_start - lead + 1;
    symbol = (sample - grid_zero + 3) / 4;
    target = symbol + 2255;
    hub_command(2, target % sf_length, 5'h14, sample, accepted);
    aim = sof_edge + 4 * target;
    ramp = aim - 32 - 2 * taps;
    if (!accepted) begin
      wait_edge(frame_start + 8);
      if (frame_at(frame_start) < 0)
        fail($sformatf("burst command %0d cycles before a frame start refused, and the frame did not start at %0d", lead,
                       frame_start));
      return;
    end
    expect_aim(aim, AIM_BURST);
    wait_edge(aim + 160);
    for (int n = 0; n < start_cycle.size(); n++) begin
      frame_end = start_cycle[n] + 4 * frame_symbols(data_symbols(start_modcod[n][4:0]));
      if (start_cycle[n] > sample && start_cycle[n] < ramp && frame_end + 32 > ramp)
        fail($sformatf("burst command %0d cycles before a frame start accepted, and frame %0d started at %0d, ending with its ramp down at %0d, after the burst's first ramp sample at %0d",
                       lead, start_frame[n], start_cycle[n], frame_end + 31, ramp));
    end
    if (!obs_valid[ramp - 1] || obs_i[ramp - 1] != 0 || obs_q[ramp - 1] != 0)
      fail($sformatf("burst command %0d cycles before a frame start: the continuous carrier does not end its ramp down at %0d",
                     lead, ramp - 1));
    if (frame_at(aim + 128 - 2 * taps) < 0)
      fail($sformatf("burst command %0d cycles before a frame start: no burst frame at %0d for the reference sample aimed at %0d",
                     lead, aim + 128 - 2 * taps, aim));
  endtask

  // hub_cmd_valid high lead cycles before the cycle in which a slot burst's dac_valid rises
  task automatic edge_before_slot(int lead, output bit accepted);
    longint aim;
    longint symbol;
    longint target;
    longint slot;
    longint slot_aim;
    longint ramp;
    longint sample;
    longint found;
    restart_core(shortest_superframe() + 300);
    ring_write(8'h02, 16'h0014);
    send_sof(rtx_tb_probe::cycle + 4);
    wait_cycles(40);

    // burst mode through a first burst that finds no frame, then one frame for a slot
    command(2, 5'h14, 0, 40, 1, -1, aim);
    wait_edge(aim + 40);
    if (hub_mode != 2)
      fail($sformatf("hub_mode %0d after the change to burst", hub_mode));
    slot = (rtx_tb_probe::cycle - sof_edge) / 4 + 2600;
    plan_write(0, slot % sf_length, 5'h14, 1);
    expect_next_frames(1, 5'h14);
    void'(new_packet(0, 3, 4));
    slot_aim = sof_edge + 4 * slot;
    ramp = slot_aim - 32 - 2 * taps;

    sample = ramp - lead + 1;
    symbol = (sample - grid_zero + 3) / 4;
    target = symbol + 2255;
    hub_command(1, target % sf_length, 0, sample, accepted);
    aim = sof_edge + 4 * target;
    if (!accepted) begin
      add_aim(slot_aim, 5'h14);
      wait_edge(slot_aim + 160);
      if (frame_at(slot_aim + 128 - 2 * taps) < 0)
        fail($sformatf("continuous command %0d cycles before a slot burst refused, and the burst's frame did not start at %0d",
                       lead, slot_aim + 128 - 2 * taps));
      return;
    end
    expect_aim(aim, AIM_CONTINUOUS);
    wait_edge(aim + 160);
    found = rise_between(sample, aim - 33 - 2 * taps);
    if (found >= 0)
      fail($sformatf("continuous command %0d cycles before a slot burst accepted, and a carrier rose at %0d, before the continuous carrier's first ramp sample at %0d",
                     lead, found, aim - 32 - 2 * taps));
    expect_launch(aim, $sformatf("continuous command %0d cycles before a slot burst", lead));
    if (frame_at(aim + 128 - 2 * taps) < 0)
      fail($sformatf("continuous command %0d cycles before a slot burst: the ready frame does not start the continuous carrier at %0d",
                     lead, aim + 128 - 2 * taps));
  endtask

  // commands one symbol later each, 16 cycles apart, across the earliest aim after the frame or burst being sent
  task automatic test_notice_bound();
    longint aim;
    longint slot;
    longint frame_end;
    int burst;
    cycle_limit = 400000;
    bring_up(1);
    for (int n = 0; n < 8; n++)
      plan_write(n, 0, 0, 0);

    // continuous QPSK 1/3 frame to a burst, which carries the frame built behind it
    source_interleave = 0;
    queue_frame_data(0);
    queue_frame_data(1);
    wait_source_idle(4000);
    frame_expect_modcod[0] = 5'h00;
    frame_expect_modcod[1] = 5'h14;
    start_continuous(5'h00, aim);
    wait_started(1, 20000);
    if (start_cycle.size() < 1) begin
      finish_run();
      return;
    end
    frame_end = start_cycle[0] + 4 * frame_symbols(data_symbols(5'h00));
    step_to_bound(2, 5'h14, frame_end, "burst commands during a QPSK 1/3 frame", AIM_BURST);
    wait_carrier(0, 30000);
    wait_cycles(100);

    // slot burst of 8PSK 2/3 to a continuous carrier, which starts with the frame built behind the burst
    ring_write(8'h02, 16'h0014);
    slot = (rtx_tb_probe::cycle - sof_edge) / 4 + 2600;
    plan_write(0, slot, 5'h0a, 1);
    add_aim(sof_edge + 4 * slot, 5'h0a);
    burst = built_total;
    frame_expect_modcod[burst] = 5'h0a;
    frame_expect_modcod[burst + 1] = 5'h14;
    void'(new_packet(0, 3, 4));
    wait_written(burst + 1, 4000);
    void'(new_packet(1, 3, 2));
    wait_started(3, 4 * 2600 + 2000);
    if (start_cycle.size() >= 3) begin
      frame_end = start_cycle[2] + 4 * frame_symbols(data_symbols(5'h0a));
      step_to_bound(1, 0, frame_end, "continuous commands during an 8PSK 2/3 slot burst", AIM_CONTINUOUS);
    end
    drain(30000);
    finish_run();
  endtask

  // Commands are sampled at grid points 2,400 symbols before the frame's end, so the frame's rest sets the notice.
  // The first one accepted must be aimed exactly at the bound, and its carrier's first frame must start from it.
  task automatic step_to_bound(int mode, int modcod, longint frame_end, string what, int kind);
    longint bound;
    longint sample;
    longint aim;
    longint first;
    longint found;
    bit accepted;
    bound = frame_end + 32 + 32 + 2 * taps;
    if ((bound - sof_edge) % 4 != 0)
      fail($sformatf("%s: the earliest aim %0d is not a symbol time", what, bound));
    sample = grid_zero + 4 * ((frame_end - 4 * 2400 - grid_zero) / 4);
    first = -1;
    for (int k = 0; k < 12 && first < 0; k++) begin
      aim = bound - 24 + 4 * k;
      hub_command(mode, ((aim - sof_edge) / 4) % sf_length, modcod, sample + 16 * k, accepted);
      if (accepted)
        first = aim;
    end
    if (first < 0) begin
      fail($sformatf("%s: none accepted up to the aim %0d, 20 cycles past the earliest %0d", what, bound + 20, bound));
      return;
    end
    note($sformatf("%s: first accepted aim %0d, earliest aim after the frame %0d", what, first, bound));
    if (first != bound)
      fail($sformatf("%s: the first command accepted is aimed at %0d, %0d cycles from the earliest aim %0d",
                     what, first, first - bound, bound));
    expect_aim(first, kind);
    wait_edge(first + 160);
    found = -1;
    for (int n = 0; n < start_cycle.size(); n++)
      if (found < 0 && start_cycle[n] > frame_end)
        found = start_cycle[n];
    if (found != first + 128 - 2 * taps)
      fail($sformatf("%s: the new carrier's first frame starts at %0d, so its reference sample is at %0d, aimed at %0d",
                     what, found, found - 128 + 2 * taps, first));
  endtask

  // superframe starts that re-phase the grid while the carrier is off, with a pending change and an assigned slot
  // Every hub_sof comes a few cycles before or after the start the block predicts, and each aim is taken from it.
  task automatic test_rephase();
    int shifts [5];
    longint aim;
    bit accepted;
    shifts = '{3, 2, 1, -1, -2};
    cycle_limit = 1100000;
    bring_up(1);
    ring_write(8'h03, 16'(shortest_superframe()));
    ring_write(8'h04, 16'h0000);
    sf_length = shortest_superframe();

    // from off, T_cmd 30 of the next superframe, whose start comes 3 cycles late
    send_sof(rtx_tb_probe::cycle + 4);
    hub_command(1, 30, 0, sof_edge + 160, accepted);
    if (!accepted)
      fail("continuous command with T_cmd 30 refused");
    send_sof(grid_zero + 4 * sf_length + 3 - 1);
    expect_aim(sof_edge + 120, AIM_CONTINUOUS);
    wait_edge(sof_edge + 128);
    expect_launch(sof_edge + 120, "continuous carrier, hub_sof 3 cycles after the predicted start");

    // the hub's next start comes with the carrier on, 3 cycles before a grid point, and the one after
    // it exactly a superframe later, with the carrier off
    send_sof(sof_edge + 4 * sf_length - 3 - 1);
    plan_write(0, REPHASE_SLOT, 5'h14, 1);
    for (int n = 0; n < 6; n++) begin
      command(2, 5'h14, 0, 40, 1, -1, aim);
      wait_edge(aim + 40);
      if (hub_mode != 2 || dac_valid)
        fail($sformatf("hub_mode %0d, dac_valid %0d after the change to burst", hub_mode, dac_valid));
      rephase_round(n == 0 ? int'(sof_edge - grid_zero) : shifts[n - 1]);
    end
    finish_run();
  endtask

  // a frame for the slot and a change to continuous, both in the next superframe, whose hub_sof comes shift
  // cycles after the predicted start
  task automatic rephase_round(int shift);
    longint symbol;
    bit accepted;
    string when;
    string side;
    side = shift < 0 ? "before" : "after";
    when = $sformatf("hub_sof %0d cycles %s the predicted start", shift < 0 ? -shift : shift, side);
    expect_next_frames(1, 5'h14);
    void'(new_packet(0, 3, 4));
    wait_edge(grid_zero + 4 * (REPHASE_CHANGE + 40));
    symbol = next_symbol(8);
    hub_command(1, REPHASE_CHANGE, 0, grid_zero + 4 * symbol, accepted);
    if (!accepted)
      fail($sformatf("continuous command for the superframe with the %s refused", when));
    send_sof(grid_zero + 4 * sf_length + shift - 1);
    add_aim(sof_edge + 4 * REPHASE_SLOT, 5'h14);
    wait_edge(sof_edge + 4 * REPHASE_SLOT + 8);
    expect_launch(sof_edge + 4 * REPHASE_SLOT, $sformatf("slot burst, %s", when));
    expect_aim(sof_edge + 4 * REPHASE_CHANGE, AIM_CONTINUOUS);
    wait_edge(sof_edge + 4 * REPHASE_CHANGE + 8);
    expect_launch(sof_edge + 4 * REPHASE_CHANGE, $sformatf("continuous carrier, %s", when));
  endtask

  // core resets 1 ns before an axis_clk edge, with the master's register seeing s_axis_tready 2 ns after the pin
  task automatic test_reset_transfer();
    longint aim;
    bring_up(1);
    ready_late = 1;
    source_interleave = 1;
    random_packets(24, 6, 40);
    start_continuous(5'h14, aim);
    expect_next_frames(MAX_FRAMES, 5'h14);
    wait_started(1, 30000);
    reset_on_word(1);
    reset_on_word(0);
    drain(60000);
    finish_run();
  endtask

  // class 0 packets of three words back to back, and the reset while the last word of the second one, or the
  // first word of the third one, is on the bus
  task automatic reset_on_word(bit last);
    longint aim;
    longint deadline;
    int first;
    int target;
    string what;
    what = last ? "last word of a packet" : "first word of a packet";
    deadline = rtx_tb_probe::cycle + 80000;
    while ((packets_outstanding() > 0 || !source_idle()) && rtx_tb_probe::cycle < deadline)
      wait_cycles(16);
    source_interleave = 0;
    first = packet_length.size();
    for (int n = 0; n < 6; n++)
      void'(new_packet(0, 3, 1 + n % 4));
    target = last ? first + 1 : first + 2;
    do begin
      @(posedge axis_clk);
      #0.1;
    end while (!(s_axis_tvalid && s_axis_tdest == 0 && source_current[0] == target &&
                 (last ? s_axis_tlast : source_position[0] == 0)) && rtx_tb_probe::cycle < deadline);
    if (!s_axis_tready)
      fail($sformatf("s_axis_tready low with the %s on the bus", what));
    #(axis_period - 1.1);
    core_rst_n = 0;
    reset_begin.push_back(rtx_tb_probe::cycle);
    core_reset_marks();
    @(posedge axis_clk);
    #0.1;
    if (packet_accepted[target] != (last ? 3 : 1))
      fail($sformatf("the master did not complete the %s at the edge 1 ns after core_rst_n fell", what));
    note($sformatf("core reset 1 ns before the axis_clk edge that completes the %s", what));
    repeat (24) @(negedge core_clk);
    core_rst_n = 1;
    wait_cycles(40);
    load_and_commit(coef_file);
    start_continuous(5'h14, aim);
    expect_next_frames(MAX_FRAMES, 5'h14);
  endtask

  // one frame of data, two packets that fill words 1 to 510
  task automatic queue_frame_data(int n);
    void'(new_packet((2 * n) % 4, 254, 4));
    void'(new_packet((2 * n + 1) % 4, 254, 1 + n % 4));
  endtask

  bit ready = 0;

  // watchdog
  initial begin
    wait (rtx_tb_probe::cycle >= cycle_limit);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    for (int n = 0; n < KEYS; n++) begin
      owner[n] = -1;
      key_stamp[n] = -1;
    end
    for (int n = 0; n < MAX_FRAMES; n++) begin
      frame_expect_modcod[n] = -1;
      frame_sent[n] = -1;
      frame_begun[n] = -1;
    end
    for (int n = 0; n < 32; n++) begin
      modcod_latency[n] = -1;
      modcod_symbols[n] = 0;
      modcod_frames[n] = 0;
      modcod_offset[n] = -1;
    end
    for (int c = 0; c < 4; c++)
      source_current[c] = -1;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    phase_plusarg = 0;
    void'($value$plusargs("phase=%d", phase_plusarg));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    check_model();
    #1;
    if (rtx_tb_probe::unknown_banks > 0 || rtx_tb_probe::bank_count != 8)
      fail($sformatf("%0d macros seen, %0d not named as queue or frame banks", rtx_tb_probe::bank_count,
                     rtx_tb_probe::unknown_banks));
    case (test_name)
      "workload", "modcod", "burst", "flush", "coef", "resets", "packets",
      "registers", "format", "notice", "superframe", "measure", "longpacket", "ring_slow", "command_edge",
      "notice_bound", "rephase", "reset_transfer":
        ready = 1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // Each test runs in a process of its own, which keeps the simulator's generated code in pieces
  // that a C++ compiler can take in reasonable time.
  initial begin
    wait (ready);
    if (test_name == "workload")
      test_workload();
  end

  initial begin
    wait (ready);
    if (test_name == "modcod")
      test_modcod();
  end

  initial begin
    wait (ready);
    if (test_name == "burst")
      test_burst(phase_plusarg, phase_plusarg + 1);
  end

  initial begin
    wait (ready);
    if (test_name == "flush")
      test_flush();
  end

  initial begin
    wait (ready);
    if (test_name == "coef")
      test_coef();
  end

  initial begin
    wait (ready);
    if (test_name == "resets")
      test_resets();
  end

  initial begin
    wait (ready);
    if (test_name == "packets")
      test_packets();
  end

  initial begin
    wait (ready);
    if (test_name == "registers")
      test_registers();
  end

  initial begin
    wait (ready);
    if (test_name == "format")
      test_format();
  end

  initial begin
    wait (ready);
    if (test_name == "notice")
      test_notice();
  end

  initial begin
    wait (ready);
    if (test_name == "superframe")
      test_superframe();
  end

  initial begin
    wait (ready);
    if (test_name == "measure")
      test_measure();
  end

  initial begin
    wait (ready);
    if (test_name == "longpacket")
      test_longpacket();
  end

  initial begin
    wait (ready);
    if (test_name == "ring_slow")
      test_ring_slow();
  end

  initial begin
    wait (ready);
    if (test_name == "command_edge")
      test_command_edge();
  end

  initial begin
    wait (ready);
    if (test_name == "notice_bound")
      test_notice_bound();
  end

  initial begin
    wait (ready);
    if (test_name == "rephase")
      test_rephase();
  end

  initial begin
    wait (ready);
    if (test_name == "reset_transfer")
      test_reset_transfer();
  end

endmodule
