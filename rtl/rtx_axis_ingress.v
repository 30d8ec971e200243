module rtx_axis_ingress (
    input  wire        axis_clk,
    input  wire        axis_rst_n,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [31:0] s_axis_tdata,
    input  wire [3:0]  s_axis_tkeep,
    input  wire        s_axis_tlast,
    input  wire [1:0]  s_axis_tdest,
    input  wire        s_axis_tvalid,
    output reg         s_axis_tready,
    output wire        word_valid,
    output reg  [1:0]  word_class,
    output reg  [31:0] word_data,
    output reg         word_last,
    output reg  [1:0]  word_bytes,
    input  wire        word_ready,
    output reg         stream_abort
);

    // resets
    wire axis_fifo_rst_n;
    wire stream_rst_n;
    wire core_fifo_rst_n;
    wire core_only_rst_n;
    wire port_rst_n;

    // the axis side takes both resets at an axis_clk edge, because the core side still reads the entries
    // that the write enables select until its own copy takes effect
    rtx_reset_sync_clocked u_axis_fifo_reset (
        .clk         (axis_clk),
        .rst_in_n    (1'b1),
        .other_rst_n (axis_rst_n & core_rst_n),
        .test_mode   (test_mode),
        .rst_out_n   (axis_fifo_rst_n)
    );

    rtx_reset_sync_clocked u_stream_reset (
        .clk         (axis_clk),
        .rst_in_n    (1'b1),
        .other_rst_n (axis_rst_n),
        .test_mode   (test_mode),
        .rst_out_n   (stream_rst_n)
    );

    rtx_reset_sync u_port_reset (
        .clk       (axis_clk),
        .rst_in_n  (axis_rst_n),
        .test_mode (test_mode),
        .rst_out_n (port_rst_n)
    );

    rtx_reset_sync_clocked u_core_fifo_reset (
        .clk         (core_clk),
        .rst_in_n    (core_rst_n),
        .other_rst_n (axis_rst_n),
        .test_mode   (test_mode),
        .rst_out_n   (core_fifo_rst_n)
    );

    rtx_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_only_rst_n)
    );

    // input boundary registers
    reg        in_valid;
    reg        in_ready;
    reg [31:0] in_data;
    reg [3:1]  in_keep;
    reg        in_last;
    reg [1:0]  in_dest;

    // A transfer taken at the port just before a FIFO reset must still reach the open
    // bits, or a lost last word would discard the next packet, so these follow the
    // stream reset alone.
    always @(posedge axis_clk or negedge stream_rst_n) begin
        if (!stream_rst_n) begin
            in_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            in_valid <= s_axis_tvalid;
            in_ready <= ready;
        end
    end

    always @(posedge axis_clk) begin
        in_data <= s_axis_tdata;
        in_keep <= s_axis_tkeep[3:1];
        in_last <= s_axis_tlast;
        in_dest <= s_axis_tdest;
    end

    reg  [3:0] open;
    reg  [3:0] discard;
    reg  [3:0] open_next;
    reg  [3:0] discard_next;
    wire in_accept;
    wire in_discard;
    wire fifo_write;

    assign in_accept = in_valid & in_ready;
    assign in_discard = discard[in_dest];
    assign fifo_write = in_accept & ~in_discard & axis_fifo_rst_n;

    // open and discard bits per class
    always @(*) begin
        open_next = open;
        discard_next = discard;
        if (in_accept) begin
            open_next[in_dest] = ~in_last;
            if (in_last)
                discard_next[in_dest] = 1'b0;
        end
        if (!axis_fifo_rst_n)
            discard_next = discard_next | open_next;
    end

    always @(posedge axis_clk or negedge stream_rst_n) begin
        if (!stream_rst_n) begin
            open <= 4'b0;
            discard <= 4'b0;
        end else begin
            open <= open_next;
            discard <= discard_next;
        end
    end

    // valid bytes of the last word
    wire [1:0] in_bytes;

    assign in_bytes = in_keep[3] ? 2'd3 :
                      in_keep[2] ? 2'd2 :
                      in_keep[1] ? 2'd1 : 2'd0;

    // write pointer and entries
    reg  [3:0] write_binary;
    reg  [3:0] write_gray;
    wire [3:0] read_gray_axis;
    wire [3:0] read_binary_axis;
    wire [3:0] write_binary_next;
    wire [3:0] fill_next;

    assign write_binary_next = write_binary + {3'b0, fifo_write};
    assign read_binary_axis[3] = read_gray_axis[3];
    assign read_binary_axis[2] = read_binary_axis[3] ^ read_gray_axis[2];
    assign read_binary_axis[1] = read_binary_axis[2] ^ read_gray_axis[1];
    assign read_binary_axis[0] = read_binary_axis[1] ^ read_gray_axis[0];
    assign fill_next = write_binary_next - read_binary_axis;

    // tready is registered, so a word can still arrive in the cycle after it falls; keep room for it
    reg  ready;
    wire ready_next;
    wire tready_rst_n;

    assign ready_next = (fill_next + {3'b0, ready}) < 4'd8;

    always @(posedge axis_clk or negedge axis_fifo_rst_n) begin
        if (!axis_fifo_rst_n) begin
            write_binary <= 4'b0;
            write_gray <= 4'b0;
            ready <= 1'b0;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
            ready <= ready_next;
        end
    end

    // the port falls at once with axis_rst_n, while the input registers follow ready until the axis side
    // takes the reset, so words offered in that time are written and then lost with the FIFO
    assign tready_rst_n = axis_fifo_rst_n & port_rst_n;

    always @(posedge axis_clk or negedge tready_rst_n) begin
        if (!tready_rst_n)
            s_axis_tready <= 1'b0;
        else
            s_axis_tready <= ready_next;
    end

    wire [36:0] in_word;
    wire [36:0] entry_word [0:7];

    assign in_word = {in_dest, in_last, in_bytes, in_data};

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_entry
            wire       entry_clk;
            reg [36:0] word;

            rtx_clock_gate u_gate (
                .clk       (axis_clk),
                .enable    (fifo_write && write_binary[2:0] == index),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk)
                word <= in_word;

            assign entry_word[index] = word;
        end
    endgenerate

    // pointer synchronizers
    reg  [3:0] read_binary;
    reg  [3:0] read_gray;
    wire [3:0] write_gray_core;

    rtx_synchronizer #(
        .WIDTH (4)
    ) u_write_pointer_sync (
        .clk   (core_clk),
        .rst_n (core_fifo_rst_n),
        .d     (write_gray),
        .q     (write_gray_core)
    );

    rtx_synchronizer #(
        .WIDTH (4)
    ) u_read_pointer_sync (
        .clk   (axis_clk),
        .rst_n (axis_fifo_rst_n),
        .d     (read_gray),
        .q     (read_gray_axis)
    );

    // read side and head register
    wire       fifo_nonempty;
    wire       head_load;
    wire [3:0] read_binary_next;
    wire [36:0] head_word;
    wire       head_clk;
    reg        head_valid;

    assign fifo_nonempty = read_gray != write_gray_core;
    assign head_load = fifo_nonempty & (~head_valid | word_ready);
    assign read_binary_next = read_binary + {3'b0, head_load};
    assign head_word = entry_word[read_binary[2:0]];

    always @(posedge core_clk or negedge core_fifo_rst_n) begin
        if (!core_fifo_rst_n) begin
            read_binary <= 4'b0;
            read_gray <= 4'b0;
            head_valid <= 1'b0;
        end else begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
            head_valid <= fifo_nonempty | (head_valid & ~word_ready);
        end
    end

    // an axis reset clears write_gray at once, so its synchronized copy can be torn for a
    // cycle before the reset reaches this side, and a head loaded from it is held back here
    assign word_valid = head_valid & core_fifo_rst_n;

    rtx_clock_gate u_head_gate (
        .clk       (core_clk),
        .enable    (head_load),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    always @(posedge head_clk) begin
        word_class <= head_word[36:35];
        word_last <= head_word[34];
        word_bytes <= head_word[33:32];
        word_data <= head_word[31:0];
    end

    // abort after a reset of the axis side alone
    reg fifo_reset_seen;

    always @(posedge core_clk or negedge core_only_rst_n) begin
        if (!core_only_rst_n) begin
            fifo_reset_seen <= 1'b0;
            stream_abort <= 1'b0;
        end else begin
            fifo_reset_seen <= ~core_fifo_rst_n;
            stream_abort <= fifo_reset_seen & core_fifo_rst_n;
        end
    end

endmodule
