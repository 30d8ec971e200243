module rtx_interpolator #(
    parameter TAPS_PER_BRANCH = 8
) (
    input  wire                          core_clk,
    input  wire                          rst_n,
    input  wire                          scan_en,
    input  wire                          symbol_shift,
    input  wire [9:0]                    symbol_i,
    input  wire [9:0]                    symbol_q,
    input  wire [1:0]                    symbol_kind,
    input  wire [2:0]                    symbol_ramp,
    input  wire                          symbol_frame_start,
    input  wire [4:0]                    symbol_modcod,
    input  wire [48*TAPS_PER_BRANCH-1:0] coefficients,
    output reg  [24:0]                   sum_i,
    output reg  [24:0]                   sum_q,
    output reg  [1:0]                    sum_phase,
    output reg  [1:0]                    sum_kind,
    output reg  [5:0]                    sum_half_gain,
    output reg                           sum_frame_start,
    output reg  [4:0]                    sum_modcod
);

    localparam TAPS = TAPS_PER_BRANCH;
    localparam KIND_ON = 2'd1;
    localparam KIND_RAMP_UP = 2'd2;
    localparam KIND_RAMP_DOWN = 2'd3;
    localparam GROUPS = (TAPS + 3) / 4;

    // delay line and newest tag, e6
    wire delay_clk;

    rtx_clock_gate u_delay_gate (
        .clk(core_clk),
        .enable(symbol_shift),
        .scan_en(scan_en),
        .gated_clk(delay_clk)
    );

    reg [10*TAPS-1:0] delay_i;
    reg [10*TAPS-1:0] delay_q;
    reg [10:0]        newest_tag;

    always @(posedge delay_clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_i <= {10*TAPS{1'b0}};
            delay_q <= {10*TAPS{1'b0}};
            newest_tag <= 11'd0;
        end else begin
            delay_i <= {delay_i[10*TAPS-11:0], symbol_i};
            delay_q <= {delay_q[10*TAPS-11:0], symbol_q};
            newest_tag <= {symbol_kind, symbol_ramp, symbol_frame_start, symbol_modcod};
        end
    end

    // sample phase
    reg [1:0] phase;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n)
            phase <= 2'd0;
        else if (symbol_shift)
            phase <= 2'd0;
        else
            phase <= phase + 2'd1;
    end

    // tag pipeline
    reg [12:0] tag_e7;
    reg [12:0] tag_e8;
    reg [12:0] tag_e9;

    // ramp gain
    // every gain is even, so half of it is applied and rounding moves from bit 15 to bit 14
    // off symbols get a gain of 0, which clears their samples without a separate mux
    wire [1:0] tag_kind = tag_e9[10:9];
    wire [4:0] ramp_step = {tag_e9[8:6], tag_e9[12:11]};
    reg  [5:0] half_gain;

    always @(*) begin
        case (tag_kind)
            KIND_ON:
                half_gain = 6'd32;
            KIND_RAMP_UP:
                half_gain = {1'b0, ramp_step} + 6'd1;
            KIND_RAMP_DOWN:
                half_gain = {1'b0, ~ramp_step};
            default:
                half_gain = 6'd0;
        endcase
    end

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_e7 <= 13'd0;
            tag_e8 <= 13'd0;
            tag_e9 <= 13'd0;
            sum_phase <= 2'd0;
            sum_kind <= 2'd0;
            sum_half_gain <= 6'd0;
            sum_frame_start <= 1'b0;
            sum_modcod <= 5'd0;
        end else begin
            tag_e7 <= {phase, newest_tag};
            tag_e8 <= tag_e7;
            tag_e9 <= tag_e8;
            sum_phase <= tag_e9[12:11];
            sum_kind <= tag_kind;
            sum_half_gain <= half_gain;
            sum_frame_start <= tag_e9[5];
            sum_modcod <= tag_e9[4:0];
        end
    end

    // products, e7 and e8
    // the symbol is split into a signed high half and an unsigned low half, so
    // each multiplier is 12 by 5 bits at e7 and the halves join at e8
    // the data pipeline has no reset because the tag reads off until it has flushed
    wire [22*TAPS-1:0] products_i;
    wire [22*TAPS-1:0] products_q;

    genvar tap;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : gen_tap
            wire [47:0]        branch = coefficients[48*tap +: 48];
            wire signed [11:0] coefficient = branch[12*phase +: 12];
            wire [9:0]         sample_i = delay_i[10*tap +: 10];
            wire [9:0]         sample_q = delay_q[10*tap +: 10];
            wire signed [16:0] low_product_i = coefficient * $signed({1'b0, sample_i[4:0]});
            wire signed [16:0] high_product_i = coefficient * $signed(sample_i[9:5]);
            wire signed [16:0] low_product_q = coefficient * $signed({1'b0, sample_q[4:0]});
            wire signed [16:0] high_product_q = coefficient * $signed(sample_q[9:5]);

            reg [16:0] low_i;
            reg [16:0] high_i;
            reg [16:0] low_q;
            reg [16:0] high_q;
            reg [21:0] product_i;
            reg [21:0] product_q;

            always @(posedge core_clk) begin
                low_i <= low_product_i;
                high_i <= high_product_i;
                low_q <= low_product_q;
                high_q <= high_product_q;
                product_i <= {high_i, 5'd0} + {{5{low_i[16]}}, low_i};
                product_q <= {high_q, 5'd0} + {{5{low_q[16]}}, low_q};
            end

            assign products_i[22*tap +: 22] = product_i;
            assign products_q[22*tap +: 22] = product_q;
        end
    endgenerate

    // adder trees, e9 and e10
    // 25 bits hold the largest sum of 12 taps, so partial sums may wrap inside the tree
    wire [100*GROUPS-1:0] terms_i;
    wire [100*GROUPS-1:0] terms_q;
    wire [25*GROUPS-1:0]  group_sums_i;
    wire [25*GROUPS-1:0]  group_sums_q;

    genvar slot;
    generate
        for (slot = 0; slot < 4 * GROUPS; slot = slot + 1) begin : gen_term
            if (slot < TAPS) begin : gen_used
                assign terms_i[25*slot +: 25] = {{3{products_i[22*slot+21]}}, products_i[22*slot +: 22]};
                assign terms_q[25*slot +: 25] = {{3{products_q[22*slot+21]}}, products_q[22*slot +: 22]};
            end else begin : gen_empty
                assign terms_i[25*slot +: 25] = 25'd0;
                assign terms_q[25*slot +: 25] = 25'd0;
            end
        end
    endgenerate

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
            wire [99:0] group_terms_i = terms_i[100*group +: 100];
            wire [99:0] group_terms_q = terms_q[100*group +: 100];

            reg [24:0] group_sum_i;
            reg [24:0] group_sum_q;

            always @(posedge core_clk) begin
                group_sum_i <= group_terms_i[24:0] + group_terms_i[49:25] + group_terms_i[74:50] + group_terms_i[99:75];
                group_sum_q <= group_terms_q[24:0] + group_terms_q[49:25] + group_terms_q[74:50] + group_terms_q[99:75];
            end

            assign group_sums_i[25*group +: 25] = group_sum_i;
            assign group_sums_q[25*group +: 25] = group_sum_q;
        end
    endgenerate

    reg [24:0] total_i;
    reg [24:0] total_q;
    integer    index;

    always @(*) begin
        total_i = group_sums_i[24:0];
        total_q = group_sums_q[24:0];
        for (index = 1; index < GROUPS; index = index + 1) begin
            total_i = total_i + group_sums_i[25*index +: 25];
            total_q = total_q + group_sums_q[25*index +: 25];
        end
    end

    always @(posedge core_clk) begin
        sum_i <= total_i;
        sum_q <= total_q;
    end

endmodule
