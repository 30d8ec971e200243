module gap_counter (
    input wire        clk,
    input wire        rst_n,
    input wire        scan_en,
    input wire        hub_sof,
    input wire        hub_cmd_valid,
    input wire [1:0]  hub_cmd_mode,
    input wire [19:0] hub_cmd_time,
    input wire [4:0]  hub_cmd_modcod,
    input wire        hub_plan_valid,
    input wire [2:0]  hub_plan_slot,
    input wire [19:0] hub_plan_start,
    input wire [4:0]  hub_plan_modcod,
    input wire        hub_plan_enable,
    input wire        build_start,
    input wire        build_done,
    input wire [4:0]  cont_modcod,
    input wire [19:0] sf_length,
    input wire        commit_pending,
    input wire        prepass_done,
    input wire [3:0]  prepass_state1,
    input wire [3:0]  prepass_state2
);

    rtx_sequencer #(
        .TAPS_PER_BRANCH (6)
    ) u_sequencer (
        .clk                   (clk),
        .rst_n                 (rst_n),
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
        .hub_cmd_ack           (),
        .hub_cmd_reject        (),
        .hub_mode              (),
        .build_grant           (),
        .build_buffer          (),
        .build_start           (build_start),
        .build_done            (build_done),
        .cont_modcod           (cont_modcod),
        .sf_length             (sf_length),
        .commit_pending        (commit_pending),
        .commit_now            (),
        .status_mode           (),
        .status_carrier_on     (),
        .status_change_pending (),
        .status_frames_ready   (),
        .frame_sent            (),
        .prepass_start         (),
        .prepass_buffer        (),
        .prepass_done          (prepass_done),
        .prepass_state1        (prepass_state1),
        .prepass_state2        (prepass_state2),
        .symbol_load           (),
        .symbol_issue          (),
        .issue_type            (),
        .issue_index           (),
        .issue_modcod          (),
        .frame_buffer          (),
        .frame_state1          (),
        .frame_state2          ()
    );

    // reset held from the start until the first clock edge, free afterwards
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (!rst_n);

    // the counter's next value with bit 1 of the saturating increment stuck at 1
    // the counter leaves reset at 3 and only loads 1 or saturates, so the stuck bit is already 1 wherever it is used
    wire [1:0] gap = u_sequencer.gap;
    wire [1:0] increment = (gap == 2'd3) ? 2'd3 : gap + 2'd1;
    wire [1:0] stuck_next = u_sequencer.symbol_load ? 2'd1 : {1'b1, increment[0]};

    always @(*) begin
        assert (gap != 2'd0);
        assert (stuck_next == u_sequencer.gap_next);
    end

    // a second counter whose bit 1 always reads 1, loaded by the real symbol load
    // if both counters request a load in exactly the same cycles, the stuck bit changes no state or output
    reg  [1:0] high_gap;
    wire [1:0] high_read = {1'b1, high_gap[0]};
    wire [1:0] high_next = u_sequencer.symbol_load ? 2'd1 : (high_read == 2'd3) ? 2'd3 : high_read + 2'd1;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            high_gap <= 2'd3;
        else
            high_gap <= high_next;

    // a load falls on the decision phase, and the real counter is below 3 only in the two cycles after it
    wire [1:0] phase = u_sequencer.phase;
    wire [1:0] decision = u_sequencer.DECISION_PHASE;
    wire       decision_next = u_sequencer.phase_next == decision;

    always @(*) begin
        assert (!u_sequencer.symbol_load || phase == decision);
        assert (gap != 2'd1 || phase == decision + 2'd1 || phase == 2'd1);
        assert (gap != 2'd2 || phase == decision + 2'd2 || phase == 2'd2);
        assert (high_gap[0]);
        assert ((decision_next && high_next == 2'd3) == (decision_next && u_sequencer.gap_next == 2'd3));
    end

endmodule

// behaviour of the kit's clock gate cell, enable latched while the clock is low
module sky130_fd_sc_hd__sdlclkp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @(*)
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
