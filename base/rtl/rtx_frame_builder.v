module rtx_frame_builder (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    output reg         read_valid,
    output reg  [1:0]  read_class,
    input  wire [31:0] read_data,
    input  wire        read_data_valid,
    input  wire [35:0] avail_words,
    input  wire [3:0]  avail_end,
    input  wire [3:0]  avail_abort,
    input  wire [7:0]  avail_bytes,
    output reg         end_pop,
    output reg  [1:0]  end_pop_class,
    input  wire        build_grant,
    input  wire        build_buffer,
    output wire        build_start,
    output reg         build_done,
    output reg         fb_write,
    output reg         fb_write_buffer,
    output reg  [8:0]  fb_write_address,
    output reg  [31:0] fb_write_data,
    output reg         packet_end
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_FILL = 2'd1;
    localparam [1:0] STATE_DRAIN = 2'd2;

    localparam [14:0] SCRAMBLER_LOAD = 15'b000000010101001;

    // crc-32 over one word, bit 31 first
    function [31:0] crc_step;
        input [31:0] crc;
        input [31:0] data;
        integer bit_index;
        reg feedback;
        begin
            crc_step = crc;
            for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
                feedback = crc_step[31] ^ data[bit_index];
                crc_step = {crc_step[30:0], 1'b0} ^ (feedback ? 32'h04c11db7 : 32'h0);
            end
        end
    endfunction

    // scrambler, stage 1 at bit 0 of the state
    function [46:0] scramble_step;
        input [14:0] state;
        integer bit_index;
        reg [14:0] next;
        reg [31:0] sequence_bits;
        reg out;
        begin
            next = state;
            sequence_bits = 32'h0;
            for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
                out = next[13] ^ next[14];
                sequence_bits[bit_index] = out;
                next = {next[13:0], out};
            end
            scramble_step = {next, sequence_bits};
        end
    endfunction

    // class choice
    wire [8:0] class_words [0:3];
    wire [3:0] class_work;

    genvar class_index;
    generate
        for (class_index = 0; class_index < 4; class_index = class_index + 1) begin : g_work
            assign class_words[class_index] = avail_words[class_index*9 +: 9];
            assign class_work[class_index] = (class_words[class_index] != 9'd0) | (avail_end[class_index] & avail_abort[class_index]);
        end
    endgenerate

    wire       any_work;
    wire [1:0] pick;

    assign any_work = |class_work;
    assign pick = class_work[0] ? 2'd0 :
                  class_work[1] ? 2'd1 :
                  class_work[2] ? 2'd2 : 2'd3;

    // fragment decision
    reg  [1:0] state;
    reg  [8:0] address;
    reg        closed;
    reg  [8:0] payload_left;
    reg  [3:0] continuing;
    reg  [7:0] frame_number;
    reg        closing;
    reg        settle;

    wire [8:0]  room;
    wire [8:0]  pick_words;
    wire        pick_fits;
    wire [8:0]  fragment_length;
    wire        fragment_end;
    wire        fragment_abort;
    wire [1:0]  fragment_bytes;
    wire [31:0] fragment_header;
    wire        space_left;

    assign room = 9'd510 - address;
    assign pick_words = class_words[pick];
    assign pick_fits = pick_words <= room;
    assign fragment_length = pick_fits ? pick_words : room;
    assign fragment_end = avail_end[pick] & pick_fits;
    assign fragment_abort = fragment_end & avail_abort[pick];
    assign fragment_bytes = (fragment_end & ~avail_abort[pick]) ? avail_bytes[pick*2 +: 2] : 2'd0;
    assign fragment_header = {~continuing[pick], fragment_end, fragment_abort, pick, fragment_bytes, 15'd0, 1'b0, fragment_length};
    assign space_left = address < 9'd510;

    wire open_frame;
    wire in_payload;
    wire issue_crc;
    wire issue_fragment;

    assign open_frame = (state == STATE_IDLE) & build_grant & any_work;
    assign in_payload = (state == STATE_FILL) & read_valid;
    assign issue_crc = (state == STATE_FILL) & ~read_valid & ~settle & (address == 9'd511);
    assign issue_fragment = (state == STATE_FILL) & ~read_valid & ~settle & ~closed & space_left & any_work;

    assign build_start = open_frame;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            address <= 9'd0;
            closed <= 1'b0;
            payload_left <= 9'd0;
            read_valid <= 1'b0;
            read_class <= 2'd0;
            continuing <= 4'd0;
            frame_number <= 8'd0;
            fb_write_buffer <= 1'b0;
            closing <= 1'b0;
            settle <= 1'b0;
            end_pop <= 1'b0;
            end_pop_class <= 2'd0;
        end else begin
            end_pop <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (open_frame) begin
                        state <= STATE_FILL;
                        address <= 9'd1;
                        closed <= 1'b0;
                        frame_number <= frame_number + 8'd1;
                        fb_write_buffer <= build_buffer;
                    end
                end
                STATE_FILL: begin
                    // the record drop of a fragment with no payload reaches the queue levels one cycle late, so wait one cycle
                    if (settle) begin
                        settle <= 1'b0;
                    end else if (in_payload) begin
                        address <= address + 9'd1;
                        payload_left <= payload_left - 9'd1;
                        read_valid <= payload_left != 9'd1;
                        end_pop <= closing & (payload_left == 9'd2);
                    end else if (issue_crc) begin
                        state <= STATE_DRAIN;
                    end else if (issue_fragment) begin
                        address <= address + 9'd1;
                        payload_left <= fragment_length;
                        read_valid <= fragment_length != 9'd0;
                        read_class <= pick;
                        continuing[pick] <= ~fragment_end;
                        closing <= fragment_end;
                        end_pop <= fragment_end & (fragment_length <= 9'd1);
                        end_pop_class <= pick;
                        settle <= fragment_length == 9'd0;
                    end else begin
                        address <= address + 9'd1;
                        closed <= 1'b1;
                    end
                end
                default: begin
                    if (build_done)
                        state <= STATE_IDLE;
                end
            endcase
        end
    end

    // issue pipeline, aligned with the queue read latency
    reg        issue_valid;
    reg [8:0]  issue_address;
    reg [31:0] issue_value;
    reg        issue_end;
    reg        issue_is_crc;
    reg        delay_valid;
    reg [8:0]  delay_address;
    reg [31:0] delay_value;
    reg        delay_end;
    reg        delay_is_crc;
    reg        align_valid;
    reg [8:0]  align_address;
    reg [31:0] align_value;
    reg        align_end;
    reg        align_is_crc;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            delay_valid <= 1'b0;
            align_valid <= 1'b0;
        end else begin
            issue_valid <= open_frame | ((state == STATE_FILL) & ~settle);
            delay_valid <= issue_valid;
            align_valid <= delay_valid;
        end
    end

    always @(posedge core_clk) begin
        issue_address <= open_frame ? 9'd0 : address;
        issue_value <= open_frame ? {8'hb8, frame_number, 16'h0000} : (issue_fragment ? fragment_header : 32'h0);
        issue_end <= issue_fragment & fragment_end;
        issue_is_crc <= issue_crc;
        delay_address <= issue_address;
        delay_value <= issue_value;
        delay_end <= issue_end;
        delay_is_crc <= issue_is_crc;
        align_address <= delay_address;
        align_value <= delay_value;
        align_end <= delay_end;
        align_is_crc <= delay_is_crc;
    end

    // crc, scrambler and frame-buffer write
    reg  [31:0] crc;
    reg  [14:0] scrambler;
    wire [31:0] content_word;
    wire [31:0] frame_word;
    wire [46:0] scramble_next;

    // the crc word itself never enters the crc, so the crc input skips that select
    assign content_word = read_data_valid ? read_data : align_value;
    assign frame_word = align_is_crc ? ~crc : content_word;
    assign scramble_next = scramble_step(scrambler);

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            fb_write <= 1'b0;
            packet_end <= 1'b0;
            build_done <= 1'b0;
            crc <= 32'hffffffff;
            scrambler <= SCRAMBLER_LOAD;
        end else begin
            fb_write <= align_valid;
            packet_end <= align_valid & align_end;
            build_done <= fb_write & (fb_write_address == 9'd511);
            // preset for the next frame once the last word is out, so word 0 needs no select
            if (align_valid) begin
                crc <= crc_step(crc, content_word);
                scrambler <= scramble_next[46:32];
            end else if (build_done) begin
                crc <= 32'hffffffff;
                scrambler <= SCRAMBLER_LOAD;
            end
        end
    end

    always @(posedge core_clk) begin
        fb_write_address <= align_address;
        fb_write_data <= frame_word ^ scramble_next[31:0];
    end

endmodule
