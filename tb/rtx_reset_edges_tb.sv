`timescale 1ns/1ps

// Edge counts after each reset rises, as the Barnstaple-RTX interface gives them (Clocks and resets,
// AXI4-Stream slave, hub ports, Register ring). Edges are counted in the clock of the port concerned,
// the first rising edge after the rise being edge 1. Clock phases and release times are drawn at random
// from +seed, each release 0.5 ns or more from every edge of the clock that counts, so that the count is
// that of the RTL; a release closer before an edge can take one edge more in silicon, as the interface
// says. Every clock runs throughout, as the interface requires.
//   ready    s_axis_tready is first high at axis_clk edge 5 after the later rise of axis_rst_n and
//            core_rst_n, for five release orders
//   command  a command sampled at core_clk edge k after core_rst_n rises is answered only for k >= 3
//   sof      hub_sof sampled at edge k restarts the superframe count only for k >= 3
//   plan     a plan write sampled at edge k writes its entry only for k >= 3
//   ring     a ring read whose byte 0 is sampled at ring_clk edge k after ring_rst_n rises is answered
//            only for k >= 3, and lost before
//   access   a ring read whose byte 4 is sampled at ring_clk edge k after core_rst_n rises is refused
//            for k <= 2 and answered for k >= 3
// The superframe count and the plan entry are read inside the sequencer, so the bench runs on the RTL only.
// The last line is RESET EDGES PASS or RESET EDGES FAIL, and a miss ends the run with $fatal.
module rtx_reset_edges_tb;
  localparam real CORE_PERIOD = 12.5;
  localparam real AXIS_PERIOD = 20.0;
  localparam real RING_PERIOD = 50.0;
  localparam bit [15:0] BLOCK_ID = 16'hB7A2;

  reg core_clk = 0;
  reg axis_clk = 0;
  reg ring_clk = 0;
  reg core_rst_n = 0;
  reg axis_rst_n = 0;
  reg ring_rst_n = 0;
  reg [31:0] s_axis_tdata = 0;
  reg [3:0] s_axis_tkeep = 4'hF;
  reg s_axis_tlast = 0;
  reg [1:0] s_axis_tdest = 0;
  reg s_axis_tvalid = 0;
  wire s_axis_tready;
  wire [11:0] dac_i;
  wire [11:0] dac_q;
  wire dac_valid;
  reg hub_sof = 0;
  reg hub_cmd_valid = 0;
  reg [1:0] hub_cmd_mode = 2'd0;
  reg [19:0] hub_cmd_time = 20'd0;
  reg [4:0] hub_cmd_modcod = 5'd0;
  reg hub_plan_valid = 0;
  reg [2:0] hub_plan_slot = 3'd0;
  reg [19:0] hub_plan_start = 20'h12345;
  reg [4:0] hub_plan_modcod = 5'h03;
  reg hub_plan_enable = 1;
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

  barnstaple_rtx dut (.*);

  int unsigned lcg = 1;
  function automatic real draw(real span);
    lcg = lcg * 1664525 + 1013904223;
    return span * real'(lcg % 100000) / 100000.0;
  endfunction

  real core_offset;
  real axis_offset;
  real ring_offset;
  bit clocks_set = 0;
  initial begin
    wait (clocks_set);
    #(core_offset);
    forever begin core_clk = 1; #(CORE_PERIOD / 2); core_clk = 0; #(CORE_PERIOD / 2); end
  end
  initial begin
    wait (clocks_set);
    #(axis_offset);
    forever begin axis_clk = 1; #(AXIS_PERIOD / 2); axis_clk = 0; #(AXIS_PERIOD / 2); end
  end
  initial begin
    wait (clocks_set);
    #(ring_offset);
    forever begin ring_clk = 1; #(RING_PERIOD / 2); ring_clk = 0; #(RING_PERIOD / 2); end
  end

  // edge counts, and port values as each edge samples them (read before that edge's updates)
  longint core_edges = 0;
  longint axis_edges = 0;
  longint ring_edges = 0;
  bit ready_at [longint];
  bit [7:0] ring_data_at [longint];
  bit ring_frame_at [longint];
  bit answer_seen;
  always @(posedge core_clk) begin
    core_edges++;
    if (hub_cmd_ack || hub_cmd_reject)
      answer_seen = 1;
  end
  always @(posedge axis_clk) begin
    axis_edges++;
    ready_at[axis_edges] = s_axis_tready;
  end
  always @(posedge ring_clk) begin
    ring_edges++;
    ring_data_at[ring_edges] = ring_out_data;
    ring_frame_at[ring_edges] = ring_out_frame;
  end

  string answered = "answered";
  string lost = "lost";
  function automatic string verdict(bit taken);
    string text;
    if (taken)
      text = "taken";
    else
      text = "ignored";
    return text;
  endfunction

  function automatic string input_name(int what);
    string text;
    if (what == 0)
      text = "command";
    else
      text = "plan write";
    return text;
  endfunction

  int checks = 0;
  int misses = 0;
  function automatic void judge(bit ok, string what);
    checks++;
    if (!ok) begin
      misses++;
      $display("MISS %s", what);
    end
  endfunction

  // waits until 0.5 to period - 0.5 ns after an edge of the clock (0 core, 1 axis, 2 ring) and gives the
  // number of the next edge, which is edge 1 for a reset that rises now
  task automatic release_point(int clock, output longint first);
    case (clock)
      0: begin @(posedge core_clk); #(0.5 + draw(CORE_PERIOD - 1.0)); first = core_edges + 1; end
      1: begin @(posedge axis_clk); #(0.5 + draw(AXIS_PERIOD - 1.0)); first = axis_edges + 1; end
      default: begin @(posedge ring_clk); #(0.5 + draw(RING_PERIOD - 1.0)); first = ring_edges + 1; end
    endcase
  endtask

  // stimulus is changed 0.1 ns after an edge, so that the next edge samples it
  task automatic after_core_edge(longint n);
    wait (core_edges >= n);
    #0.1;
  endtask

  task automatic after_ring_edge(longint n);
    wait (ring_edges >= n);
    #0.1;
  endtask

  // a read of ID with hop count 0; byte 0 is sampled at ring edge first
  task automatic ring_read_id(longint first);
    for (int b = 0; b < 8; b++) begin
      after_ring_edge(first + b - 1);
      ring_in_frame = b == 0;
      ring_in_data = 8'h00;
    end
    after_ring_edge(first + 7);
    ring_in_frame = 0;
  endtask

  // the reply to a packet whose byte 0 was sampled at ring edge first: found, read data, status
  task automatic ring_reply(longint first, output bit found, output bit [15:0] data, output bit [7:0] status);
    longint at;
    after_ring_edge(first + 20);
    found = 0;
    data = 0;
    status = 0;
    at = -1;
    for (longint n = first + 1; n <= first + 20; n++)
      if (ring_frame_at.exists(n) && ring_frame_at[n]) begin
        at = n;
        break;
      end
    if (at < 0)
      return;
    found = 1;
    data = {ring_data_at[at + 5], ring_data_at[at + 6]};
    status = ring_data_at[at + 7];
  endtask

  // superframe count some time after a core release, with hub_sof sampled at edge sof_edge (0: none)
  task automatic superframe_count(int sof_edge, output bit [19:0] count);
    longint first;
    #(draw(100.0));
    core_rst_n = 0;
    #(300.0 + draw(30.0));
    release_point(0, first);
    core_rst_n = 1;
    if (sof_edge > 0) begin
      if (sof_edge > 1)
        after_core_edge(first + sof_edge - 2);
      hub_sof = 1;
      after_core_edge(first + sof_edge - 1);
      hub_sof = 0;
    end
    after_core_edge(first + 80);
    count = dut.u_sequencer.sf_count;
  endtask

  initial begin
    int trials;
    bit [19:0] reference;
    bit [19:0] count;
    bit found;
    bit [15:0] data;
    bit [7:0] status;
    longint first;
    longint edge_ready;
    longint release_edges;
    bit taken;

    if (!$value$plusargs("seed=%d", lcg))
      lcg = 1;
    if (!$value$plusargs("trials=%d", trials))
      trials = 12;
    $display("reset edges: seed %0d, %0d trials for each case", lcg, trials);
    core_offset = draw(CORE_PERIOD);
    axis_offset = draw(AXIS_PERIOD);
    ring_offset = draw(RING_PERIOD);
    clocks_set = 1;
    #(400.0);
    core_rst_n = 1;
    axis_rst_n = 1;
    ring_rst_n = 1;
    #(1000.0);

    // ready: 0 axis rises later, 1 core rises later, 2 both at once, 3 axis alone, 4 core alone
    for (int order = 0; order < 5; order++)
      for (int trial = 0; trial < trials; trial++) begin
        #(draw(100.0));
        if (order != 4)
          axis_rst_n = 0;
        if (order != 3)
          core_rst_n = 0;
        #(200.0 + draw(40.0));
        if (order == 0)
          core_rst_n = 1;
        if (order == 1)
          axis_rst_n = 1;
        #(draw(60.0));
        release_point(1, first);
        axis_rst_n = 1;
        core_rst_n = 1;
        release_edges = first - 1;
        #(12 * AXIS_PERIOD);
        edge_ready = -1;
        for (longint n = release_edges + 1; n <= axis_edges; n++)
          if (ready_at[n]) begin
            edge_ready = n - release_edges;
            break;
          end
        judge(edge_ready == 5, $sformatf("ready: release order %0d, s_axis_tready first high at axis_clk edge %0d, not 5",
                                         order, edge_ready));
      end

    // command, plan: one cycle of the input sampled at core_clk edge k after core_rst_n rises
    for (int what = 0; what < 2; what++)
      for (int k = 1; k <= 4; k++)
        for (int trial = 0; trial < trials; trial++) begin
          #(draw(100.0));
          core_rst_n = 0;
          #(300.0 + draw(30.0));
          release_point(0, first);
          core_rst_n = 1;
          if (k > 1)
            after_core_edge(first + k - 2);
          answer_seen = 0;
          if (what == 0)
            hub_cmd_valid = 1;
          else
            hub_plan_valid = 1;
          after_core_edge(first + k - 1);
          hub_cmd_valid = 0;
          hub_plan_valid = 0;
          after_core_edge(first + 60);
          taken = what == 0 ? answer_seen : dut.u_sequencer.plan_table[25:0] == {hub_plan_modcod, hub_plan_start, 1'b1};
          judge(taken == (k >= 3), $sformatf("%s sampled at core_clk edge %0d after core_rst_n rises %s",
                                              input_name(what), k, verdict(taken)));
        end

    // sof: the superframe count restarts when hub_sof is taken
    superframe_count(0, reference);
    for (int k = 1; k <= 4; k++)
      for (int trial = 0; trial < trials; trial++) begin
        superframe_count(k, count);
        taken = count != reference;
        judge(taken == (k >= 3), $sformatf("hub_sof sampled at core_clk edge %0d after core_rst_n rises %s (count %0d, %0d without)",
                                            k, verdict(taken), count, reference));
      end

    // ring: a read whose byte 0 is sampled at ring_clk edge k after ring_rst_n rises
    for (int k = 1; k <= 4; k++)
      for (int trial = 0; trial < trials; trial++) begin
        #(draw(100.0));
        ring_rst_n = 0;
        #(200.0 + draw(60.0));
        release_point(2, first);
        ring_rst_n = 1;
        first = first + k - 1;
        ring_read_id(first);
        ring_reply(first, found, data, status);
        judge(k >= 3 ? found && status == 8'h01 && data == BLOCK_ID : !found,
              $sformatf("ring read with byte 0 at ring_clk edge %0d after ring_rst_n rises: %s, status %h, data %h",
                        k, found ? answered : lost, status, data));
      end

    // access: a read whose byte 4 is sampled at ring_clk edge k after core_rst_n rises; the release falls
    // at a random point between edges, 0.5 to 49.5 ns after the edge ahead of it
    for (int k = 1; k <= 4; k++)
      for (int trial = 0; trial < trials; trial++) begin
        #(draw(100.0));
        core_rst_n = 0;
        #(200.0 + draw(60.0));
        after_ring_edge(ring_edges);
        first = ring_edges + 1;
        fork
          ring_read_id(first);
          begin
            after_ring_edge(first + 4 - k);
            #(0.4 + draw(49.0));
            core_rst_n = 1;
          end
        join
        ring_reply(first, found, data, status);
        judge(found && (k >= 3 ? status == 8'h01 && data == BLOCK_ID : status == 8'h02 && data == 16'h0000),
              $sformatf("ring read with byte 4 at ring_clk edge %0d after core_rst_n rises: %s, status %h, data %h",
                        k, found ? answered : lost, status, data));
      end

    $display("reset edges: %0d checks, %0d missed", checks, misses);
    if (misses != 0) begin
      $display("RESET EDGES FAIL");
      $fatal(1, "reset edges: %0d of %0d checks missed", misses, checks);
    end
    $display("RESET EDGES PASS");
    $finish;
  end
endmodule
