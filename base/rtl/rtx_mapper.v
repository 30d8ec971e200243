module rtx_mapper (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       symbol_load,
    input  wire       symbol_issue,
    input  wire [2:0] issue_type,
    input  wire [4:0] issue_index,
    input  wire [4:0] issue_modcod,
    input  wire [3:0] symbol_bits,
    output reg        symbol_shift,
    output reg  [9:0] symbol_i,
    output reg  [9:0] symbol_q,
    output wire [1:0] symbol_kind,
    output wire [2:0] symbol_ramp,
    output wire       symbol_frame_start,
    output wire [4:0] symbol_modcod
);

    localparam TYPE_OFF = 3'd0;
    localparam TYPE_RAMP_UP = 3'd1;
    localparam TYPE_RAMP_DOWN = 3'd2;
    localparam TYPE_PREAMBLE = 3'd3;
    localparam TYPE_HEADER = 3'd4;
    localparam TYPE_DATA = 3'd5;
    localparam TYPE_PILOT = 3'd6;
    localparam KIND_OFF = 2'd0;
    localparam KIND_ON = 2'd1;
    localparam KIND_RAMP_UP = 2'd2;
    localparam KIND_RAMP_DOWN = 2'd3;
    localparam [63:0] PREAMBLE = 64'h1ACFFC1D5A3C96E1;

    wire tag_clk;

    rtx_clock_gate u_tag_gate (
        .clk(clk),
        .enable(symbol_load),
        .scan_en(scan_en),
        .gated_clk(tag_clk)
    );

    // fixed symbol bits
    reg  [2:0]  type_tag;
    reg  [4:0]  index_tag;
    reg  [4:0]  modcod_tag;
    reg  [1:0]  fixed_bits;
    wire [31:0] header_word = {16'hF5A0, modcod_tag, 3'b000, ~modcod_tag, 3'b111};

    always @(*) begin
        if (type_tag == TYPE_PREAMBLE)
            fixed_bits = {PREAMBLE[62 - 2*index_tag], PREAMBLE[63 - 2*index_tag]};
        else if (type_tag == TYPE_HEADER)
            fixed_bits = {header_word[30 - 2*index_tag[3:0]], header_word[31 - 2*index_tag[3:0]]};
        else
            fixed_bits = 2'b00;
    end

    // tag pipeline, one symbol period per stage
    reg [1:0] kind_e5;
    reg [2:0] ramp_e5;
    reg       frame_start_e5;
    reg [4:0] modcod_e5;
    reg       data_e5;
    reg       off_e5;
    reg [1:0] fixed_e5;

    always @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            type_tag <= TYPE_OFF;
            index_tag <= 5'd0;
            modcod_tag <= 5'd0;
            kind_e5 <= KIND_OFF;
            ramp_e5 <= 3'd0;
            frame_start_e5 <= 1'b0;
            modcod_e5 <= 5'd0;
            data_e5 <= 1'b0;
            off_e5 <= 1'b1;
            fixed_e5 <= 2'b00;
        end else begin
            type_tag <= issue_type;
            index_tag <= issue_index;
            modcod_tag <= issue_modcod;
            case (type_tag)
                TYPE_OFF: kind_e5 <= KIND_OFF;
                TYPE_RAMP_UP: kind_e5 <= KIND_RAMP_UP;
                TYPE_RAMP_DOWN: kind_e5 <= KIND_RAMP_DOWN;
                default: kind_e5 <= KIND_ON;
            endcase
            ramp_e5 <= index_tag[2:0];
            frame_start_e5 <= (type_tag == TYPE_HEADER) && (index_tag == 5'd0);
            if (type_tag == TYPE_HEADER || type_tag == TYPE_DATA || type_tag == TYPE_PILOT)
                modcod_e5 <= modcod_tag;
            else
                modcod_e5 <= 5'd0;
            data_e5 <= (type_tag == TYPE_DATA);
            off_e5 <= (type_tag == TYPE_OFF);
            fixed_e5 <= fixed_bits;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            symbol_shift <= 1'b0;
        else
            symbol_shift <= symbol_issue;
    end

    // constellation point, sampled by the delay line at E6
    reg [9:0] point_i;
    reg [9:0] point_q;
    reg [1:0] signs;

    always @(*) begin
        point_i = 10'd181;
        point_q = 10'd181;
        signs = fixed_e5;
        if (data_e5) begin
            signs = symbol_bits[1:0];
            if (modcod_e5[4:3] == 2'd1) begin
                point_i = symbol_bits[2] ? 10'd98 : 10'd237;
                point_q = symbol_bits[2] ? 10'd237 : 10'd98;
            end else if (modcod_e5[4]) begin
                case (symbol_bits[3:2])
                    2'b00: begin
                        point_i = 10'd72;
                        point_q = 10'd72;
                    end
                    2'b10: begin
                        point_i = 10'd280;
                        point_q = 10'd75;
                    end
                    2'b11: begin
                        point_i = 10'd205;
                        point_q = 10'd205;
                    end
                    default: begin
                        point_i = 10'd75;
                        point_q = 10'd280;
                    end
                endcase
            end
        end
        if (off_e5) begin
            symbol_i = 10'd0;
            symbol_q = 10'd0;
        end else begin
            symbol_i = signs[0] ? -point_i : point_i;
            symbol_q = signs[1] ? -point_q : point_q;
        end
    end

    assign symbol_kind = kind_e5;
    assign symbol_ramp = ramp_e5;
    assign symbol_frame_start = frame_start_e5;
    assign symbol_modcod = modcod_e5;

endmodule
