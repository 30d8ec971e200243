module rtx_turbo_encoder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        symbol_issue,
    input  wire [2:0]  issue_type,
    input  wire [4:0]  issue_index,
    input  wire        frame_buffer,
    input  wire [4:0]  issue_modcod,
    input  wire [3:0]  frame_state1,
    input  wire [3:0]  frame_state2,
    input  wire        prepass_start,
    input  wire        prepass_buffer,
    output reg         prepass_done,
    output reg  [3:0]  prepass_state1,
    output reg  [3:0]  prepass_state2,
    output wire        tx_read,
    output wire        tx_buffer,
    output wire [12:0] tx_natural,
    output reg  [12:0] tx_interleaved,
    output wire        prepass_read,
    output wire        prepass_read_buffer,
    output wire [12:0] prepass_natural,
    output reg  [12:0] prepass_interleaved,
    input  wire [1:0]  tx_natural_couple,
    input  wire [1:0]  tx_interleaved_couple,
    input  wire [1:0]  prepass_natural_couple,
    input  wire [1:0]  prepass_interleaved_couple,
    output reg  [3:0]  symbol_bits
);

    localparam TYPE_HEADER = 3'd4;
    localparam TYPE_DATA = 3'd5;
    localparam STEP = 13'd77;

    function [12:0] interleaver_offset;
        input [1:0] phase;
        begin
            case (phase)
                2'd0: interleaver_offset = 13'd1;
                2'd1: interleaver_offset = 13'd4121;
                2'd2: interleaver_offset = 13'd13;
                default: interleaver_offset = 13'd4133;
            endcase
        end
    endfunction

    // state is {s1, s2, s3, s4}, couple is {a, b}
    function [5:0] encoder_step;
        input [3:0] state;
        input [1:0] couple;
        reg feedback;
        begin
            feedback = couple[1] ^ couple[0] ^ state[1] ^ state[0];
            encoder_step[5:2] = {feedback, state[3] ^ couple[0], state[2] ^ couple[0], state[1]};
            encoder_step[1] = feedback ^ state[3] ^ state[0];
            encoder_step[0] = feedback ^ state[2] ^ state[0];
        end
    endfunction

    function [3:0] encoder_next;
        input [3:0] state;
        input [1:0] couple;
        begin
            encoder_next = {couple[1] ^ couple[0] ^ state[1] ^ state[0], state[3] ^ couple[0], state[2] ^ couple[0], state[1]};
        end
    endfunction

    function [3:0] circulation;
        input [3:0] x;
        begin
            circulation[3] = x[2] ^ x[1] ^ x[0];
            circulation[2] = x[3] ^ x[1];
            circulation[1] = x[2] ^ x[0];
            circulation[0] = x[3] ^ x[1] ^ x[0];
        end
    endfunction

    function [2:0] kept_bits;
        input [2:0] rate;
        input [1:0] step;
        begin
            case (rate)
                3'd0: kept_bits = 3'd6;
                3'd1: kept_bits = 3'd4;
                3'd2: kept_bits = 3'd3;
                3'd3: kept_bits = step[0] ? 3'd2 : 3'd3;
                default: kept_bits = (step[1:0] == 2'd0) ? 3'd3 : 3'd2;
            endcase
        end
    endfunction

    // coded bit k of a couple as a, b, y1, w1, y2, w2 = 0 to 5
    function [2:0] kept_code;
        input [2:0] rate;
        input [2:0] step;
        input [2:0] k;
        begin
            if (rate == 3'd0 || k < 3'd2)
                kept_code = k;
            else if (rate == 3'd1)
                kept_code = (k == 3'd2) ? 3'd2 : 3'd4;
            else if (rate == 3'd2)
                kept_code = step[0] ? 3'd4 : 3'd2;
            else if (rate == 3'd3)
                kept_code = step[1] ? 3'd4 : 3'd2;
            else
                kept_code = step[2] ? 3'd4 : 3'd2;
        end
    endfunction

    wire issue_clk;

    rtx_clock_gate u_issue_gate (
        .clk(clk),
        .enable(symbol_issue),
        .scan_en(scan_en),
        .gated_clk(issue_clk)
    );

    wire frame_begin = (issue_type == TYPE_HEADER) && (issue_index == 5'd0);
    wire symbol_data = (issue_type == TYPE_DATA);

    // bit walk of the coded stream
    reg  [13:0] walk_couple;
    reg  [12:0] walk_product;
    reg  [2:0]  walk_offset;
    reg  [2:0]  walk_rate;
    reg  [2:0]  walk_width;
    reg         walk_buffer;

    wire [2:0]  kept0 = kept_bits(walk_rate, walk_couple[1:0]);
    wire [2:0]  kept1 = kept_bits(walk_rate, walk_couple[1:0] + 2'd1);
    wire [3:0]  end0 = {1'b0, kept0};
    wire [3:0]  end1 = end0 + {1'b0, kept1};
    wire [3:0]  walk_end = {1'b0, walk_offset} + {1'b0, walk_width};
    wire        full0 = (walk_end >= end0);
    wire        full1 = (walk_end >= end1);
    wire [1:0]  walk_advance = {1'b0, full0} + {1'b0, full1};
    wire [3:0]  walk_last = walk_end - 4'd1;
    wire [1:0]  walk_touch = (walk_last < end0) ? 2'd1 : (walk_last < end1) ? 2'd2 : 2'd3;
    wire [2:0]  walk_rest = walk_end[2:0] - (full1 ? end1[2:0] : full0 ? end0[2:0] : 3'd0);
    wire [2:0]  walk_past = {walk_couple >= 14'd8190, walk_couple >= 14'd8191, walk_couple[13]};

    reg  [19:0] walk_select;
    reg  [3:0]  walk_zero;
    reg  [3:0]  bit_position;
    reg  [1:0]  bit_couple;
    reg  [2:0]  bit_base;
    reg  [2:0]  bit_step;
    integer     t;

    always @(*) begin
        walk_select = 20'b0;
        walk_zero = 4'b0;
        bit_position = 4'b0;
        bit_couple = 2'b0;
        bit_base = 3'b0;
        bit_step = 3'b0;
        for (t = 0; t < 4; t = t + 1) begin
            bit_position = {1'b0, walk_offset} + t[3:0];
            if (bit_position < end0) begin
                bit_couple = 2'd0;
                bit_base = 3'd0;
            end else if (bit_position < end1) begin
                bit_couple = 2'd1;
                bit_base = end0[2:0];
            end else begin
                bit_couple = 2'd2;
                bit_base = end1[2:0];
            end
            bit_step = walk_couple[2:0] + {1'b0, bit_couple};
            walk_select[t*5 +: 5] = 5'd6 * bit_couple + {2'b0, kept_code(walk_rate, bit_step, bit_position[2:0] - bit_base)};
            walk_zero[t] = (t[2:0] >= walk_width) || walk_past[bit_couple];
        end
    end

    always @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_couple <= 14'b0;
            walk_product <= 13'b0;
            walk_offset <= 3'b0;
            walk_rate <= 3'b0;
            walk_width <= 3'd2;
            walk_buffer <= 1'b0;
        end else if (frame_begin) begin
            walk_couple <= 14'b0;
            walk_product <= 13'b0;
            walk_offset <= 3'b0;
            walk_rate <= (issue_modcod[2:0] > 3'd4) ? 3'd4 : issue_modcod[2:0];
            walk_width <= (issue_modcod[4:3] == 2'd0) ? 3'd2 : (issue_modcod[4:3] == 2'd1) ? 3'd3 : 3'd4;
            walk_buffer <= frame_buffer;
        end else if (symbol_data) begin
            walk_couple <= walk_couple + {12'b0, walk_advance};
            walk_product <= walk_product + STEP * {11'b0, walk_advance};
            walk_offset <= walk_rest;
        end
    end

    // symbol control, stage a at issue + 1 and stage b four cycles later
    reg [19:0] control_select;
    reg [3:0]  control_zero;
    reg [1:0]  control_advance;
    reg        control_parity;
    reg        control_load;
    reg [7:0]  control_state;
    reg        control_data;
    reg [1:0]  control_touch;
    reg [13:0] control_couple;
    reg [12:0] control_product;
    reg [19:0] late_select;
    reg [3:0]  late_zero;
    reg [1:0]  late_advance;
    reg        late_parity;
    reg        late_load;
    reg [7:0]  late_state;

    always @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            control_select <= 20'b0;
            control_zero <= 4'hf;
            control_advance <= 2'b0;
            control_parity <= 1'b0;
            control_load <= 1'b0;
            control_state <= 8'b0;
            control_data <= 1'b0;
            control_touch <= 2'b0;
            control_couple <= 14'b0;
            control_product <= 13'b0;
            late_select <= 20'b0;
            late_zero <= 4'hf;
            late_advance <= 2'b0;
            late_parity <= 1'b0;
            late_load <= 1'b0;
            late_state <= 8'b0;
        end else begin
            control_select <= walk_select;
            control_zero <= symbol_data ? walk_zero : 4'hf;
            control_advance <= symbol_data ? walk_advance : 2'd0;
            control_parity <= walk_couple[0];
            control_load <= frame_begin;
            control_state <= {frame_state1, frame_state2};
            control_data <= symbol_data;
            control_touch <= walk_touch;
            control_couple <= walk_couple;
            control_product <= walk_product;
            late_select <= control_select;
            late_zero <= control_zero;
            late_advance <= control_advance;
            late_parity <= control_parity;
            late_load <= control_load;
            late_state <= control_state;
        end
    end

    // transmission reads at E0, E1, E2
    reg        issue_late;
    reg [13:0] read_couple;
    reg [12:0] read_product;
    reg [1:0]  read_left;

    // the interleaved address is registered and loaded with the sum for the next product and
    // couple, so the frame buffer's bank decode starts at a flop and not behind a 13-bit adder
    wire [12:0] load_interleaved = control_product + interleaver_offset(control_couple[1:0]);
    wire [12:0] step_interleaved = read_product + (STEP + interleaver_offset(read_couple[1:0] + 2'd1));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_late <= 1'b0;
            read_couple <= 14'b0;
            read_product <= 13'b0;
            tx_interleaved <= 13'd1;
            read_left <= 2'b0;
        end else begin
            issue_late <= symbol_issue;
            if (issue_late && control_data) begin
                read_couple <= control_couple;
                read_product <= control_product;
                tx_interleaved <= load_interleaved;
                read_left <= control_touch;
            end else if (read_left != 2'd0) begin
                read_couple <= read_couple + 14'd1;
                read_product <= read_product + STEP;
                tx_interleaved <= step_interleaved;
                read_left <= read_left - 2'd1;
            end
        end
    end

    assign tx_read = (read_left != 2'd0) && !read_couple[13];
    assign tx_buffer = walk_buffer;
    assign tx_natural = read_couple[12:0];

    // couples of a symbol, oldest first at E5
    reg [1:0] natural_e3;
    reg [1:0] natural_e4;
    reg [1:0] interleaved_e3;
    reg [1:0] interleaved_e4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            natural_e3 <= 2'b0;
            natural_e4 <= 2'b0;
            interleaved_e3 <= 2'b0;
            interleaved_e4 <= 2'b0;
        end else begin
            natural_e3 <= tx_natural_couple;
            natural_e4 <= natural_e3;
            interleaved_e3 <= tx_interleaved_couple;
            interleaved_e4 <= interleaved_e3;
        end
    end

    // both encoders, puncturing and bit gather (E5)
    reg  [3:0] state1;
    reg  [3:0] state2;
    wire [5:0] natural = {natural_e4, natural_e3, tx_natural_couple};
    wire [5:0] interleaved = {interleaved_e4, interleaved_e3, tx_interleaved_couple};
    reg  [17:0] coded;
    reg  [11:0] chain1;
    reg  [11:0] chain2;
    reg  [5:0]  result1;
    reg  [5:0]  result2;
    reg  [1:0]  couple1;
    reg  [1:0]  couple2;
    integer     c;
    integer     b;

    always @(*) begin
        coded = 18'b0;
        chain1 = {8'b0, state1};
        chain2 = {8'b0, state2};
        result1 = 6'b0;
        result2 = 6'b0;
        couple1 = 2'b0;
        couple2 = 2'b0;
        for (c = 0; c < 3; c = c + 1) begin
            couple1 = natural[4 - 2*c +: 2];
            couple2 = interleaved[4 - 2*c +: 2];
            if (late_parity ^ c[0])
                couple2 = {couple2[0], couple2[1]};
            result1 = encoder_step(chain1[c*4 +: 4], couple1);
            result2 = encoder_step(chain2[c*4 +: 4], couple2);
            if (c < 2) begin
                chain1[c*4 + 4 +: 4] = result1[5:2];
                chain2[c*4 + 4 +: 4] = result2[5:2];
            end
            coded[c*6 +: 6] = {result2[0], result2[1], result1[0], result1[1], couple1[0], couple1[1]};
        end
    end

    always @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            state1 <= 4'b0;
            state2 <= 4'b0;
            symbol_bits <= 4'b0;
        end else begin
            if (late_load) begin
                state1 <= late_state[7:4];
                state2 <= late_state[3:0];
            end else begin
                state1 <= chain1[late_advance*4 +: 4];
                state2 <= chain2[late_advance*4 +: 4];
            end
            for (b = 0; b < 4; b = b + 1)
                symbol_bits[b] <= !late_zero[b] && coded[late_select[b*5 +: 5]];
        end
    end

    // circulation pre-pass
    reg        prepass_active;
    reg        prepass_frame;
    reg [12:0] prepass_couple;
    reg [12:0] prepass_product;
    reg [3:0]  prepass_valid;
    reg [3:0]  prepass_parity;
    reg [3:0]  prepass_last;
    reg [3:0]  prepass_encoder1;
    reg [3:0]  prepass_encoder2;

    wire [12:0] prepass_step_interleaved = prepass_product + (STEP + interleaver_offset(prepass_couple[1:0] + 2'd1));
    wire [3:0]  prepass_step1 = encoder_next(prepass_encoder1, prepass_natural_couple);
    wire [3:0]  prepass_step2 = encoder_next(prepass_encoder2, prepass_parity[3] ?
                                {prepass_interleaved_couple[0], prepass_interleaved_couple[1]} : prepass_interleaved_couple);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prepass_active <= 1'b0;
            prepass_frame <= 1'b0;
            prepass_couple <= 13'b0;
            prepass_product <= 13'b0;
            prepass_interleaved <= 13'd1;
            prepass_valid <= 4'b0;
            prepass_parity <= 4'b0;
            prepass_last <= 4'b0;
        end else begin
            if (prepass_start) begin
                prepass_active <= 1'b1;
                prepass_frame <= prepass_buffer;
                prepass_couple <= 13'b0;
                prepass_product <= 13'b0;
                prepass_interleaved <= 13'd1;
            end else if (prepass_active) begin
                prepass_active <= (prepass_couple != 13'h1fff);
                prepass_couple <= prepass_couple + 13'd1;
                prepass_product <= prepass_product + STEP;
                prepass_interleaved <= prepass_step_interleaved;
            end
            prepass_valid <= {prepass_valid[2:0], prepass_active};
            prepass_parity <= {prepass_parity[2:0], prepass_couple[0]};
            prepass_last <= {prepass_last[2:0], prepass_couple == 13'h1fff};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prepass_encoder1 <= 4'b0;
            prepass_encoder2 <= 4'b0;
            prepass_done <= 1'b0;
            prepass_state1 <= 4'b0;
            prepass_state2 <= 4'b0;
        end else begin
            if (prepass_start) begin
                prepass_encoder1 <= 4'b0;
                prepass_encoder2 <= 4'b0;
            end else if (prepass_valid[3]) begin
                prepass_encoder1 <= prepass_step1;
                prepass_encoder2 <= prepass_step2;
            end
            prepass_done <= prepass_valid[3] && prepass_last[3];
            if (prepass_valid[3] && prepass_last[3]) begin
                prepass_state1 <= circulation(prepass_step1);
                prepass_state2 <= circulation(prepass_step2);
            end
        end
    end

    assign prepass_read = prepass_active;
    assign prepass_read_buffer = prepass_frame;
    assign prepass_natural = prepass_couple;

endmodule
