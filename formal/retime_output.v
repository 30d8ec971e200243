// interpolator and output stage together, as they were before the gain was registered and as they are
module output_path_reference #(parameter TAPS_PER_BRANCH = 8) (
    input wire core_clk, input wire rst_n, input wire scan_en, input wire symbol_shift,
    input wire [9:0] symbol_i, input wire [9:0] symbol_q, input wire [1:0] symbol_kind, input wire [2:0] symbol_ramp,
    input wire symbol_frame_start, input wire [4:0] symbol_modcod, input wire [48*TAPS_PER_BRANCH-1:0] coefficients,
    output wire [11:0] dac_i, output wire [11:0] dac_q, output wire dac_valid, output wire hub_carrier_on,
    output wire hub_frame_start, output wire [4:0] hub_frame_modcod);
    wire [24:0] sum_i, sum_q; wire [1:0] sum_phase, sum_kind; wire [2:0] sum_ramp; wire sum_frame_start; wire [4:0] sum_modcod;
    rtx_interpolator_reference #(.TAPS_PER_BRANCH(TAPS_PER_BRANCH)) u_interpolator (.core_clk(core_clk), .rst_n(rst_n), .scan_en(scan_en),
        .symbol_shift(symbol_shift), .symbol_i(symbol_i), .symbol_q(symbol_q), .symbol_kind(symbol_kind), .symbol_ramp(symbol_ramp),
        .symbol_frame_start(symbol_frame_start), .symbol_modcod(symbol_modcod), .coefficients(coefficients),
        .sum_i(sum_i), .sum_q(sum_q), .sum_phase(sum_phase), .sum_kind(sum_kind), .sum_ramp(sum_ramp),
        .sum_frame_start(sum_frame_start), .sum_modcod(sum_modcod));
    rtx_output_reference u_output (.core_clk(core_clk), .rst_n(rst_n), .sum_i(sum_i), .sum_q(sum_q), .sum_phase(sum_phase),
        .sum_kind(sum_kind), .sum_ramp(sum_ramp), .sum_frame_start(sum_frame_start), .sum_modcod(sum_modcod),
        .dac_i(dac_i), .dac_q(dac_q), .dac_valid(dac_valid), .hub_carrier_on(hub_carrier_on),
        .hub_frame_start(hub_frame_start), .hub_frame_modcod(hub_frame_modcod));
endmodule

module output_path #(parameter TAPS_PER_BRANCH = 8) (
    input wire core_clk, input wire rst_n, input wire scan_en, input wire symbol_shift,
    input wire [9:0] symbol_i, input wire [9:0] symbol_q, input wire [1:0] symbol_kind, input wire [2:0] symbol_ramp,
    input wire symbol_frame_start, input wire [4:0] symbol_modcod, input wire [48*TAPS_PER_BRANCH-1:0] coefficients,
    output wire [11:0] dac_i, output wire [11:0] dac_q, output wire dac_valid, output wire hub_carrier_on,
    output wire hub_frame_start, output wire [4:0] hub_frame_modcod);
    wire [24:0] sum_i, sum_q; wire [1:0] sum_phase, sum_kind; wire [5:0] sum_half_gain; wire sum_frame_start; wire [4:0] sum_modcod;
    rtx_interpolator #(.TAPS_PER_BRANCH(TAPS_PER_BRANCH)) u_interpolator (.core_clk(core_clk), .rst_n(rst_n), .scan_en(scan_en),
        .symbol_shift(symbol_shift), .symbol_i(symbol_i), .symbol_q(symbol_q), .symbol_kind(symbol_kind), .symbol_ramp(symbol_ramp),
        .symbol_frame_start(symbol_frame_start), .symbol_modcod(symbol_modcod), .coefficients(coefficients),
        .sum_i(sum_i), .sum_q(sum_q), .sum_phase(sum_phase), .sum_kind(sum_kind), .sum_half_gain(sum_half_gain),
        .sum_frame_start(sum_frame_start), .sum_modcod(sum_modcod));
    rtx_output u_output (.core_clk(core_clk), .rst_n(rst_n), .sum_i(sum_i), .sum_q(sum_q), .sum_phase(sum_phase),
        .sum_kind(sum_kind), .sum_half_gain(sum_half_gain), .sum_frame_start(sum_frame_start), .sum_modcod(sum_modcod),
        .dac_format(1'b0), .dac_i(dac_i), .dac_q(dac_q), .dac_valid(dac_valid), .hub_carrier_on(hub_carrier_on),
        .hub_frame_start(hub_frame_start), .hub_frame_modcod(hub_frame_modcod));
endmodule
