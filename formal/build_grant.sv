// The sequencer's build grant does not fall in the cycle after build_start (rtx_sequencer, descriptor
// block). The grant has one reader, the frame builder, so the design behaves as with the grant forced
// low in that cycle if the builder opens no frame in that cycle whatever the grant is. This harness
// leaves the grant and every other input of the builder free and asserts exactly that: after a cycle
// with build_start high, build_start is low and the builder is not idle.
module build_grant (
    input wire        clk,
    input wire        rst_n,
    input wire        scan_en,
    input wire [31:0] read_data,
    input wire        read_data_valid,
    input wire [35:0] avail_words,
    input wire [3:0]  avail_end,
    input wire [3:0]  avail_abort,
    input wire [7:0]  avail_bytes,
    input wire        build_grant,
    input wire        build_buffer
);

    wire build_start;

    rtx_frame_builder u_builder (
        .core_clk         (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .read_valid       (),
        .read_class       (),
        .read_data        (read_data),
        .read_data_valid  (read_data_valid),
        .avail_words      (avail_words),
        .avail_end        (avail_end),
        .avail_abort      (avail_abort),
        .avail_bytes      (avail_bytes),
        .end_pop          (),
        .end_pop_class    (),
        .build_grant      (build_grant),
        .build_buffer     (build_buffer),
        .build_start      (build_start),
        .build_done       (),
        .fb_write         (),
        .fb_write_buffer  (),
        .fb_write_address (),
        .fb_write_data    (),
        .packet_end       ()
    );

    // reset held from the start until the first clock edge, free afterwards
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (!rst_n);

    // build_start of the previous cycle
    reg was_start;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            was_start <= 1'b0;
        else
            was_start <= build_start;

    always @(*)
        if (was_start) begin
            assert (!build_start);
            assert (u_builder.state != u_builder.STATE_IDLE);
        end

endmodule
