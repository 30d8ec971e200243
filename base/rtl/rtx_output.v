module rtx_output (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire [24:0] sum_i,
    input  wire [24:0] sum_q,
    input  wire [1:0]  sum_phase,
    input  wire [1:0]  sum_kind,
    input  wire [5:0]  sum_half_gain,
    input  wire        sum_frame_start,
    input  wire [4:0]  sum_modcod,
    output reg  [11:0] dac_i,
    output reg  [11:0] dac_q,
    output reg         dac_valid,
    output wire        hub_carrier_on,
    output reg         hub_frame_start,
    output reg  [4:0]  hub_frame_modcod
);

    localparam KIND_OFF = 2'd0;

    // rounding and saturation
    wire signed [16:0] rounded_i;
    wire signed [16:0] rounded_q;
    wire [13:0]        unused_fraction_i;
    wire [13:0]        unused_fraction_q;

    assign {rounded_i, unused_fraction_i} = $signed(sum_i) * $signed({1'b0, sum_half_gain}) + 31'sd8192;
    assign {rounded_q, unused_fraction_q} = $signed(sum_q) * $signed({1'b0, sum_half_gain}) + 31'sd8192;

    function [11:0] saturated;
        input signed [16:0] value;
        begin
            if (value > 17'sd2047)
                saturated = 12'd2047;
            else if (value < -17'sd2047)
                saturated = 12'h801;
            else
                saturated = value[11:0];
        end
    endfunction

    // e11
    // The sample is registered rounded, and saturated ahead of the port register, so that the
    // multiply and the saturation each get a cycle of their own.
    reg signed [16:0] sample_i;
    reg signed [16:0] sample_q;
    reg               sample_valid;
    reg               sample_frame_start;
    reg        [4:0]  sample_modcod;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_i <= 17'sd0;
            sample_q <= 17'sd0;
            sample_valid <= 1'b0;
            sample_frame_start <= 1'b0;
            sample_modcod <= 5'd0;
        end else begin
            sample_i <= rounded_i;
            sample_q <= rounded_q;
            sample_valid <= sum_kind != KIND_OFF;
            sample_frame_start <= sum_frame_start && sum_phase == 2'd0;
            sample_modcod <= sum_modcod;
        end
    end

    // e12 port registers
    wire [11:0] saturated_i = saturated(sample_i);
    wire [11:0] saturated_q = saturated(sample_q);

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            dac_i <= 12'd0;
            dac_q <= 12'd0;
            dac_valid <= 1'b0;
            hub_frame_start <= 1'b0;
            hub_frame_modcod <= 5'd0;
        end else begin
            dac_i <= saturated_i;
            dac_q <= saturated_q;
            dac_valid <= sample_valid;
            hub_frame_start <= sample_frame_start;
            if (sample_frame_start)
                hub_frame_modcod <= sample_modcod;
        end
    end

    assign hub_carrier_on = dac_valid;

endmodule
