module retime_queue (
    input wire        core_clk,
    input wire        rst_n,
    input wire        scan_en,
    input wire        word_valid,
    input wire [1:0]  word_class,
    input wire [31:0] word_data,
    input wire        word_last,
    input wire [1:0]  word_bytes,
    input wire        stream_abort,
    input wire        read_valid,
    input wire [1:0]  read_class,
    input wire        end_pop,
    input wire [1:0]  end_pop_class
);

    // old and new queue side by side, every same-named signal asserted equal
    queue_equiv u_equiv (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .word_valid    (word_valid),
        .word_class    (word_class),
        .word_data     (word_data),
        .word_last     (word_last),
        .word_bytes    (word_bytes),
        .stream_abort  (stream_abort),
        .read_valid    (read_valid),
        .read_class    (read_class),
        .end_pop       (end_pop),
        .end_pop_class (end_pop_class)
    );

    // the clock toggles on every step, because a stalled clock would keep the old class register
    // and the new select flops unrelated for any induction depth
    reg clock_last = 1'b1;

    always @($global_clock)
        clock_last <= core_clk;

    always @(*)
        assume (core_clk != clock_last);

    // reset held from the start until the first clock edge, free afterwards
    reg started = 1'b0;

    always @(posedge core_clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (!rst_n);

endmodule
