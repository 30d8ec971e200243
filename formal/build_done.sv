// Mutant "u_sequencer.building is never reset": the sequencer's building register is written at every
// build_start and read only together with build_done (rtx_sequencer, descriptor block). Both units take the
// same core reset, so the mutant changes nothing if the frame builder raises build_done only after a
// build_start since the reset. This harness leaves every input of the builder free and asserts exactly that,
// with the builder's idle state and empty write pipeline before the first build_start as the invariant
// that makes the induction close.
module build_done (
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

    // a build_start seen at an earlier edge since the reset
    reg opened;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            opened <= 1'b0;
        else if (build_start)
            opened <= 1'b1;

    always @(*)
        if (!opened) begin
            assert (!u_builder.build_done);
            assert (u_builder.state == u_builder.STATE_IDLE);
            assert (!u_builder.issue_valid && !u_builder.delay_valid && !u_builder.align_valid);
            assert (!u_builder.fb_write);
        end

endmodule
