module mutant_interleaved (
    input wire       clk,
    input wire       rst_n,
    input wire       rephase,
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
    input wire [1:0] other_interleaved_couple,
    input wire [1:0] prepass_natural_couple,
    input wire [1:0] prepass_interleaved_couple
);

    // reset held from the start until the first clock edge, free afterwards
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (!rst_n);

    // functional mode only
    // With scan_en set the issue clock runs in every cycle, and a scan shift shows every flop anyway.
    always @(*)
        assume (!scan_en);

    // symbol grid
    // The sequencer issues symbols only on its grid, one in every fourth cycle, and moves the grid
    // only after a run of off symbols. Stage b reads the right couples only on that spacing, so no
    // issue may be skipped and the grid may not move while either stage holds a data symbol.
    reg [1:0] grid;

    always @(posedge clk)
        grid <= rephase ? 2'd1 : grid + 2'd1;

    wire late_data = u_original.late_zero != 4'hf || u_original.late_advance != 2'd0;

    always @(*) begin
        assume (!symbol_issue || grid == 2'd0);
        if (u_original.control_data || late_data)
            assume (symbol_issue == (grid == 2'd0) && !rephase);
    end

    // bank select of the interleaved stream
    // The frame buffer registers tx_interleaved[12] into its stream bank pipeline without
    // tx_read, so four cycles later the mutant reads the couple register of another bank.
    // Where bit 12 differed its couple is a free input.
    reg [3:0] bank_same;

    always @(posedge clk)
        bank_same <= {bank_same[2:0], u_original.tx_interleaved[12] == u_mutant.tx_interleaved[12]};

    wire [1:0] mutant_couple = bank_same[3] ? tx_interleaved_couple : other_interleaved_couple;

    // encoders
    wire        prepass_done[2];
    wire [3:0]  prepass_state1[2];
    wire [3:0]  prepass_state2[2];
    wire        tx_read[2];
    wire        tx_buffer[2];
    wire [12:0] tx_natural[2];
    wire [12:0] tx_interleaved[2];
    wire        prepass_read[2];
    wire        prepass_read_buffer[2];
    wire [12:0] prepass_natural[2];
    wire [12:0] prepass_interleaved[2];
    wire [3:0]  symbol_bits[2];

    rtx_turbo_encoder u_original (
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
        .prepass_done               (prepass_done[0]),
        .prepass_state1             (prepass_state1[0]),
        .prepass_state2             (prepass_state2[0]),
        .tx_read                    (tx_read[0]),
        .tx_buffer                  (tx_buffer[0]),
        .tx_natural                 (tx_natural[0]),
        .tx_interleaved             (tx_interleaved[0]),
        .prepass_read               (prepass_read[0]),
        .prepass_read_buffer        (prepass_read_buffer[0]),
        .prepass_natural            (prepass_natural[0]),
        .prepass_interleaved        (prepass_interleaved[0]),
        .tx_natural_couple          (tx_natural_couple),
        .tx_interleaved_couple      (tx_interleaved_couple),
        .prepass_natural_couple     (prepass_natural_couple),
        .prepass_interleaved_couple (prepass_interleaved_couple),
        .symbol_bits                (symbol_bits[0])
    );

    rtx_turbo_encoder_mutant u_mutant (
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
        .prepass_done               (prepass_done[1]),
        .prepass_state1             (prepass_state1[1]),
        .prepass_state2             (prepass_state2[1]),
        .tx_read                    (tx_read[1]),
        .tx_buffer                  (tx_buffer[1]),
        .tx_natural                 (tx_natural[1]),
        .tx_interleaved             (tx_interleaved[1]),
        .prepass_read               (prepass_read[1]),
        .prepass_read_buffer        (prepass_read_buffer[1]),
        .prepass_natural            (prepass_natural[1]),
        .prepass_interleaved        (prepass_interleaved[1]),
        .tx_natural_couple          (tx_natural_couple),
        .tx_interleaved_couple      (mutant_couple),
        .prepass_natural_couple     (prepass_natural_couple),
        .prepass_interleaved_couple (prepass_interleaved_couple),
        .symbol_bits                (symbol_bits[1])
    );

    // ports
    // The bank hit, and with it the port 1 select, address and position, is qualified by
    // tx_read, so the address must match only while a read is left.
    always @(*) begin
        assert (prepass_done[0] == prepass_done[1]);
        assert (prepass_state1[0] == prepass_state1[1]);
        assert (prepass_state2[0] == prepass_state2[1]);
        assert (tx_read[0] == tx_read[1]);
        assert (tx_buffer[0] == tx_buffer[1]);
        assert (tx_natural[0] == tx_natural[1]);
        assert (u_original.read_left == 2'd0 || tx_interleaved[0] == tx_interleaved[1]);
        assert (prepass_read[0] == prepass_read[1]);
        assert (prepass_read_buffer[0] == prepass_read_buffer[1]);
        assert (prepass_natural[0] == prepass_natural[1]);
        assert (prepass_interleaved[0] == prepass_interleaved[1]);
        assert (symbol_bits[0] == symbol_bits[1]);
    end

    // every other register of the two copies
    // A symbol other than data leaves stage a with every bit zeroed and no advance, which the
    // grid assumption above needs to hold at the start of the induction too.
    always @(*) begin
        assert (u_original.control_data || (u_original.control_zero == 4'hf && u_original.control_advance == 2'd0));
        assert (u_original.u_issue_gate.u_cell.enable == u_mutant.u_issue_gate.u_cell.enable);
        assert (u_original.walk_couple == u_mutant.walk_couple);
        assert (u_original.walk_product == u_mutant.walk_product);
        assert (u_original.walk_offset == u_mutant.walk_offset);
        assert (u_original.walk_rate == u_mutant.walk_rate);
        assert (u_original.walk_width == u_mutant.walk_width);
        assert (u_original.walk_buffer == u_mutant.walk_buffer);
        assert (u_original.control_select == u_mutant.control_select);
        assert (u_original.control_zero == u_mutant.control_zero);
        assert (u_original.control_advance == u_mutant.control_advance);
        assert (u_original.control_parity == u_mutant.control_parity);
        assert (u_original.control_load == u_mutant.control_load);
        assert (u_original.control_state == u_mutant.control_state);
        assert (u_original.control_data == u_mutant.control_data);
        assert (u_original.control_touch == u_mutant.control_touch);
        assert (u_original.control_couple == u_mutant.control_couple);
        assert (u_original.control_product == u_mutant.control_product);
        assert (u_original.late_select == u_mutant.late_select);
        assert (u_original.late_zero == u_mutant.late_zero);
        assert (u_original.late_advance == u_mutant.late_advance);
        assert (u_original.late_parity == u_mutant.late_parity);
        assert (u_original.late_load == u_mutant.late_load);
        assert (u_original.late_state == u_mutant.late_state);
        assert (u_original.issue_late == u_mutant.issue_late);
        assert (u_original.read_couple == u_mutant.read_couple);
        assert (u_original.read_product == u_mutant.read_product);
        assert (u_original.read_left == u_mutant.read_left);
        assert (u_original.natural_e3 == u_mutant.natural_e3);
        assert (u_original.natural_e4 == u_mutant.natural_e4);
        assert (u_original.state1 == u_mutant.state1);
        assert (u_original.state2 == u_mutant.state2);
        assert (u_original.prepass_active == u_mutant.prepass_active);
        assert (u_original.prepass_frame == u_mutant.prepass_frame);
        assert (u_original.prepass_couple == u_mutant.prepass_couple);
        assert (u_original.prepass_product == u_mutant.prepass_product);
        assert (u_original.prepass_valid == u_mutant.prepass_valid);
        assert (u_original.prepass_parity == u_mutant.prepass_parity);
        assert (u_original.prepass_last == u_mutant.prepass_last);
        assert (u_original.prepass_encoder1 == u_mutant.prepass_encoder1);
        assert (u_original.prepass_encoder2 == u_mutant.prepass_encoder2);
    end

endmodule
