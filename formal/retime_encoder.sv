module retime_encoder (
    input wire       clk,
    input wire       rst_n,
    input wire       scan_en,
    input wire       symbol_issue,
    input wire [2:0] issue_type,
    input wire [4:0] issue_index,
    input wire       frame_buffer,
    input wire [4:0] issue_modcod,
    input wire [3:0] frame_state1,
    input wire [3:0] frame_state2,
    input wire       prepass_start,
    input wire       prepass_buffer,
    input wire [1:0] tx_natural_couple,
    input wire [1:0] tx_interleaved_couple,
    input wire [1:0] prepass_natural_couple,
    input wire [1:0] prepass_interleaved_couple
);

    // old and new encoder side by side, every same-named signal asserted equal
    encoder_equiv u_equiv (
        .clk                        (clk),
        .rst_n                      (rst_n),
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
        .tx_natural_couple          (tx_natural_couple),
        .tx_interleaved_couple      (tx_interleaved_couple),
        .prepass_natural_couple     (prepass_natural_couple),
        .prepass_interleaved_couple (prepass_interleaved_couple)
    );

    // reset held from the start until the first clock edge, free afterwards
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (!rst_n);

endmodule
