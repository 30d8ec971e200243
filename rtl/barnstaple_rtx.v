module barnstaple_rtx #(
    parameter TAPS_PER_BRANCH = 6
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        axis_clk,
    input  wire        axis_rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [31:0] s_axis_tdata,
    input  wire [3:0]  s_axis_tkeep,
    input  wire        s_axis_tlast,
    input  wire [1:0]  s_axis_tdest,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    output wire [11:0] dac_i,
    output wire [11:0] dac_q,
    output wire        dac_valid,
    input  wire        hub_sof,
    input  wire        hub_cmd_valid,
    input  wire [1:0]  hub_cmd_mode,
    input  wire [19:0] hub_cmd_time,
    input  wire [4:0]  hub_cmd_modcod,
    input  wire        hub_plan_valid,
    input  wire [2:0]  hub_plan_slot,
    input  wire [19:0] hub_plan_start,
    input  wire [4:0]  hub_plan_modcod,
    input  wire        hub_plan_enable,
    output wire        hub_cmd_ack,
    output wire        hub_cmd_reject,
    output wire [1:0]  hub_mode,
    output wire        hub_carrier_on,
    output wire        hub_frame_start,
    output wire [4:0]  hub_frame_modcod,
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_frame,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // core reset
    wire core_rst_sync_n;

    rtx_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_sync_n)
    );

    // ingress to queues
    wire        word_valid;
    wire [1:0]  word_class;
    wire [31:0] word_data;
    wire        word_last;
    wire [1:0]  word_bytes;
    wire        word_ready;
    wire        stream_abort;

    rtx_axis_ingress u_ingress (
        .axis_clk      (axis_clk),
        .axis_rst_n    (axis_rst_n),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tdest  (s_axis_tdest),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .word_valid    (word_valid),
        .word_class    (word_class),
        .word_data     (word_data),
        .word_last     (word_last),
        .word_bytes    (word_bytes),
        .word_ready    (word_ready),
        .stream_abort  (stream_abort)
    );

    // queues to frame builder
    wire        read_valid;
    wire [1:0]  read_class;
    wire [31:0] read_data;
    wire        read_data_valid;
    wire [35:0] avail_words;
    wire [3:0]  avail_end;
    wire [3:0]  avail_abort;
    wire [7:0]  avail_bytes;
    wire        end_pop;
    wire [1:0]  end_pop_class;

    rtx_queue u_queue (
        .core_clk        (core_clk),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
        .word_valid      (word_valid),
        .word_class      (word_class),
        .word_data       (word_data),
        .word_last       (word_last),
        .word_bytes      (word_bytes),
        .word_ready      (word_ready),
        .stream_abort    (stream_abort),
        .read_valid      (read_valid),
        .read_class      (read_class),
        .read_data       (read_data),
        .read_data_valid (read_data_valid),
        .avail_words     (avail_words),
        .avail_end       (avail_end),
        .avail_abort     (avail_abort),
        .avail_bytes     (avail_bytes),
        .end_pop         (end_pop),
        .end_pop_class   (end_pop_class)
    );

    // frame builder
    wire        build_grant;
    wire        build_buffer;
    wire        build_start;
    wire        build_done;
    wire        fb_write;
    wire        fb_write_buffer;
    wire [8:0]  fb_write_address;
    wire [31:0] fb_write_data;
    wire        packet_end;

    rtx_frame_builder u_builder (
        .core_clk         (core_clk),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .read_valid       (read_valid),
        .read_class       (read_class),
        .read_data        (read_data),
        .read_data_valid  (read_data_valid),
        .avail_words      (avail_words),
        .avail_end        (avail_end),
        .avail_abort      (avail_abort),
        .avail_bytes      (avail_bytes),
        .end_pop          (end_pop),
        .end_pop_class    (end_pop_class),
        .build_grant      (build_grant),
        .build_buffer     (build_buffer),
        .build_start      (build_start),
        .build_done       (build_done),
        .fb_write         (fb_write),
        .fb_write_buffer  (fb_write_buffer),
        .fb_write_address (fb_write_address),
        .fb_write_data    (fb_write_data),
        .packet_end       (packet_end)
    );

    // frame buffers
    wire        tx_read;
    wire        tx_buffer;
    wire [12:0] tx_natural;
    wire [12:0] tx_interleaved;
    wire        prepass_read;
    wire        prepass_read_buffer;
    wire [12:0] prepass_natural;
    wire [12:0] prepass_interleaved;
    wire [1:0]  tx_natural_couple;
    wire [1:0]  tx_interleaved_couple;
    wire [1:0]  prepass_natural_couple;
    wire [1:0]  prepass_interleaved_couple;

    rtx_frame_buffer u_fbuf (
        .clk                        (core_clk),
        .rst_n                      (core_rst_sync_n),
        .fb_write                   (fb_write),
        .fb_write_buffer            (fb_write_buffer),
        .fb_write_address           (fb_write_address),
        .fb_write_data              (fb_write_data),
        .tx_read                    (tx_read),
        .tx_buffer                  (tx_buffer),
        .tx_natural                 (tx_natural),
        .tx_interleaved             (tx_interleaved),
        .prepass_read               (prepass_read),
        .prepass_buffer             (prepass_read_buffer),
        .prepass_natural            (prepass_natural),
        .prepass_interleaved        (prepass_interleaved),
        .tx_natural_couple          (tx_natural_couple),
        .tx_interleaved_couple      (tx_interleaved_couple),
        .prepass_natural_couple     (prepass_natural_couple),
        .prepass_interleaved_couple (prepass_interleaved_couple)
    );

    // sequencer to encoder and mapper
    wire        prepass_start;
    wire        prepass_buffer;
    wire        prepass_done;
    wire [3:0]  prepass_state1;
    wire [3:0]  prepass_state2;
    wire        symbol_load;
    wire        symbol_issue;
    wire [2:0]  issue_type;
    wire [4:0]  issue_index;
    wire [4:0]  issue_modcod;
    wire        frame_buffer;
    wire [3:0]  frame_state1;
    wire [3:0]  frame_state2;
    wire [3:0]  symbol_bits;

    rtx_turbo_encoder u_encoder (
        .clk                        (core_clk),
        .rst_n                      (core_rst_sync_n),
        .scan_en                    (scan_en),
        .symbol_issue               (symbol_issue),
        .issue_type                 (issue_type),
        .issue_index                (issue_index),
        .frame_buffer               (frame_buffer),
        .issue_modcod               (issue_modcod),
        .frame_state1               (frame_state1),
        .frame_state2               (frame_state2),
        .prepass_start              (prepass_start),
        .prepass_buffer             (prepass_buffer),
        .prepass_done               (prepass_done),
        .prepass_state1             (prepass_state1),
        .prepass_state2             (prepass_state2),
        .tx_read                    (tx_read),
        .tx_buffer                  (tx_buffer),
        .tx_natural                 (tx_natural),
        .tx_interleaved             (tx_interleaved),
        .prepass_read               (prepass_read),
        .prepass_read_buffer        (prepass_read_buffer),
        .prepass_natural            (prepass_natural),
        .prepass_interleaved        (prepass_interleaved),
        .tx_natural_couple          (tx_natural_couple),
        .tx_interleaved_couple      (tx_interleaved_couple),
        .prepass_natural_couple     (prepass_natural_couple),
        .prepass_interleaved_couple (prepass_interleaved_couple),
        .symbol_bits                (symbol_bits)
    );

    // symbols into the filter
    wire        symbol_shift;
    wire [9:0]  symbol_i;
    wire [9:0]  symbol_q;
    wire [1:0]  symbol_kind;
    wire [2:0]  symbol_ramp;
    wire        symbol_frame_start;
    wire [4:0]  symbol_modcod;

    rtx_mapper u_mapper (
        .clk                (core_clk),
        .rst_n              (core_rst_sync_n),
        .scan_en            (scan_en),
        .symbol_load        (symbol_load),
        .symbol_issue       (symbol_issue),
        .issue_type         (issue_type),
        .issue_index        (issue_index),
        .issue_modcod       (issue_modcod),
        .symbol_bits        (symbol_bits),
        .symbol_shift       (symbol_shift),
        .symbol_i           (symbol_i),
        .symbol_q           (symbol_q),
        .symbol_kind        (symbol_kind),
        .symbol_ramp        (symbol_ramp),
        .symbol_frame_start (symbol_frame_start),
        .symbol_modcod      (symbol_modcod)
    );

    // sequencer
    wire [4:0]  cont_modcod;
    wire [19:0] sf_length;
    wire        commit_pending;
    wire        dac_format;
    wire        commit_now;
    wire [1:0]  status_mode;
    wire        status_carrier_on;
    wire        status_change_pending;
    wire [1:0]  status_frames_ready;
    wire        frame_sent;

    rtx_sequencer #(
        .TAPS_PER_BRANCH (TAPS_PER_BRANCH)
    ) u_sequencer (
        .clk                   (core_clk),
        .rst_n                 (core_rst_sync_n),
        .scan_en               (scan_en),
        .hub_sof               (hub_sof),
        .hub_cmd_valid         (hub_cmd_valid),
        .hub_cmd_mode          (hub_cmd_mode),
        .hub_cmd_time          (hub_cmd_time),
        .hub_cmd_modcod        (hub_cmd_modcod),
        .hub_plan_valid        (hub_plan_valid),
        .hub_plan_slot         (hub_plan_slot),
        .hub_plan_start        (hub_plan_start),
        .hub_plan_modcod       (hub_plan_modcod),
        .hub_plan_enable       (hub_plan_enable),
        .hub_cmd_ack           (hub_cmd_ack),
        .hub_cmd_reject        (hub_cmd_reject),
        .hub_mode              (hub_mode),
        .build_grant           (build_grant),
        .build_buffer          (build_buffer),
        .build_start           (build_start),
        .build_done            (build_done),
        .cont_modcod           (cont_modcod),
        .sf_length             (sf_length),
        .commit_pending        (commit_pending),
        .commit_now            (commit_now),
        .status_mode           (status_mode),
        .status_carrier_on     (status_carrier_on),
        .status_change_pending (status_change_pending),
        .status_frames_ready   (status_frames_ready),
        .frame_sent            (frame_sent),
        .prepass_start         (prepass_start),
        .prepass_buffer        (prepass_buffer),
        .prepass_done          (prepass_done),
        .prepass_state1        (prepass_state1),
        .prepass_state2        (prepass_state2),
        .symbol_load           (symbol_load),
        .symbol_issue          (symbol_issue),
        .issue_type            (issue_type),
        .issue_index           (issue_index),
        .issue_modcod          (issue_modcod),
        .frame_buffer          (frame_buffer),
        .frame_state1          (frame_state1),
        .frame_state2          (frame_state2)
    );

    // polyphase filter
    wire [48*TAPS_PER_BRANCH-1:0] coefficients;
    wire [24:0] sum_i;
    wire [24:0] sum_q;
    wire [1:0]  sum_phase;
    wire [1:0]  sum_kind;
    wire [5:0]  sum_half_gain;
    wire        sum_frame_start;
    wire [4:0]  sum_modcod;

    rtx_interpolator #(
        .TAPS_PER_BRANCH (TAPS_PER_BRANCH)
    ) u_interpolator (
        .core_clk           (core_clk),
        .rst_n              (core_rst_sync_n),
        .scan_en            (scan_en),
        .symbol_shift       (symbol_shift),
        .symbol_i           (symbol_i),
        .symbol_q           (symbol_q),
        .symbol_kind        (symbol_kind),
        .symbol_ramp        (symbol_ramp),
        .symbol_frame_start (symbol_frame_start),
        .symbol_modcod      (symbol_modcod),
        .coefficients       (coefficients),
        .sum_i              (sum_i),
        .sum_q              (sum_q),
        .sum_phase          (sum_phase),
        .sum_kind           (sum_kind),
        .sum_half_gain      (sum_half_gain),
        .sum_frame_start    (sum_frame_start),
        .sum_modcod         (sum_modcod)
    );

    // ramp and sample port
    rtx_output u_output (
        .core_clk         (core_clk),
        .rst_n            (core_rst_sync_n),
        .sum_i            (sum_i),
        .sum_q            (sum_q),
        .sum_phase        (sum_phase),
        .sum_kind         (sum_kind),
        .sum_half_gain    (sum_half_gain),
        .sum_frame_start  (sum_frame_start),
        .sum_modcod       (sum_modcod),
        .dac_format       (dac_format),
        .dac_i            (dac_i),
        .dac_q            (dac_q),
        .dac_valid        (dac_valid),
        .hub_carrier_on   (hub_carrier_on),
        .hub_frame_start  (hub_frame_start),
        .hub_frame_modcod (hub_frame_modcod)
    );

    // register ring
    wire        request_toggle;
    wire        request_write;
    wire [7:0]  request_address;
    wire [15:0] request_data;
    wire        commit_toggle;
    wire        ack_toggle;
    wire [15:0] ack_data;
    wire        ack_refused;

    rtx_ring_node u_ring (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .ring_in_data    (ring_in_data),
        .ring_in_frame   (ring_in_frame),
        .ring_out_data   (ring_out_data),
        .ring_out_frame  (ring_out_frame),
        .request_toggle  (request_toggle),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .commit_toggle   (commit_toggle),
        .ack_toggle      (ack_toggle),
        .ack_data        (ack_data),
        .ack_refused     (ack_refused)
    );

    rtx_registers #(
        .TAPS_PER_BRANCH (TAPS_PER_BRANCH)
    ) u_registers (
        .core_clk              (core_clk),
        .rst_n                 (core_rst_sync_n),
        .scan_en               (scan_en),
        .request_toggle        (request_toggle),
        .request_write         (request_write),
        .request_address       (request_address),
        .request_data          (request_data),
        .commit_toggle         (commit_toggle),
        .ack_toggle            (ack_toggle),
        .ack_data              (ack_data),
        .ack_refused           (ack_refused),
        .cont_modcod           (cont_modcod),
        .sf_length             (sf_length),
        .commit_pending        (commit_pending),
        .dac_format            (dac_format),
        .commit_now            (commit_now),
        .status_mode           (status_mode),
        .status_carrier_on     (status_carrier_on),
        .status_change_pending (status_change_pending),
        .status_frames_ready   (status_frames_ready),
        .frame_sent            (frame_sent),
        .packet_end            (packet_end),
        .coefficients          (coefficients)
    );

    // chains are stitched by the flow
    assign scan_out = 8'b0;

endmodule
