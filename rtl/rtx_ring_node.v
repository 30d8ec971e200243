module rtx_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        core_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output reg  [7:0]  ring_out_data,
    output reg         ring_out_frame,
    output reg         request_toggle,
    output reg         request_write,
    output reg  [7:0]  request_address,
    output reg  [15:0] request_data,
    output reg         commit_toggle,
    input  wire        ack_toggle,
    input  wire [15:0] ack_data,
    input  wire        ack_refused
);

    // resets
    // the answer is also held in reset while the core is, so a packet in that time is refused, and the core
    // reset is applied at a ring_clk edge because reply_ok and ring_out_data sample the answer
    wire node_rst_n;
    wire handshake_rst_n;

    rtx_reset_sync u_node_reset (
        .clk(ring_clk),
        .rst_in_n(ring_rst_n),
        .test_mode(test_mode),
        .rst_out_n(node_rst_n)
    );

    rtx_reset_sync_clocked u_handshake_reset (
        .clk(ring_clk),
        .rst_in_n(ring_rst_n),
        .other_rst_n(core_rst_n),
        .test_mode(test_mode),
        .rst_out_n(handshake_rst_n)
    );

    // the request toggle, the held access, waiting and the acknowledge synchronizer follow the core reset alone,
    // so a ring reset never changes a level that the core samples and never forgets an acknowledge still owed
    wire request_rst_n;

    rtx_reset_sync_clocked u_request_reset (
        .clk(ring_clk),
        .rst_in_n(1'b1),
        .other_rst_n(core_rst_n),
        .test_mode(test_mode),
        .rst_out_n(request_rst_n)
    );

    // the commit toggle follows the core reset alone, so a ring reset never flips it under the core's synchronizer
    wire commit_rst_n;

    rtx_reset_sync u_commit_reset (
        .clk(ring_clk),
        .rst_in_n(core_rst_n),
        .test_mode(test_mode),
        .rst_out_n(commit_rst_n)
    );

    // forwarding pipeline
    // byte 0 is marked at stage 2 when its hop count was 0
    // while the mark is at stage 5, stages 4 to 1 hold bytes 1 to 4 of the same packet
    reg [7:0] stage1_data;
    reg [7:0] stage2_data;
    reg [7:0] stage3_data;
    reg [7:0] stage4_data;
    reg [7:0] stage5_data;
    reg       stage1_frame;
    reg       stage2_frame;
    reg       stage3_frame;
    reg       stage4_frame;
    reg       stage5_frame;
    reg       stage2_mark;
    reg       stage3_mark;
    reg       stage4_mark;
    reg       stage5_mark;
    reg       reply_active;
    reg [2:0] reply_position;
    reg       reply_ok;
    reg [7:0] reply_byte;

    wire act_point = stage5_frame && stage5_mark;
    wire reply_byte5 = reply_active && !stage5_frame && reply_position == 3'd4;
    wire reply_byte6 = reply_active && !stage5_frame && reply_position == 3'd5;
    wire reply_byte7 = reply_active && !stage5_frame && reply_position == 3'd6;

    reg        answer_valid;
    reg [15:0] answer_data;
    reg        answer_refused;

    always @(*) begin
        if (reply_byte5)
            reply_byte = answer_valid ? answer_data[15:8] : 8'd0;
        else if (reply_byte6)
            reply_byte = reply_ok ? answer_data[7:0] : 8'd0;
        else if (reply_byte7)
            reply_byte = reply_ok ? {6'd0, answer_refused, !answer_refused} : 8'h02;
        else
            reply_byte = stage5_data;
    end

    always @(posedge ring_clk or negedge node_rst_n) begin
        if (!node_rst_n) begin
            stage1_data <= 8'd0;
            stage2_data <= 8'd0;
            stage3_data <= 8'd0;
            stage4_data <= 8'd0;
            stage5_data <= 8'd0;
            ring_out_data <= 8'd0;
            stage1_frame <= 1'b0;
            stage2_frame <= 1'b0;
            stage3_frame <= 1'b0;
            stage4_frame <= 1'b0;
            stage5_frame <= 1'b0;
            ring_out_frame <= 1'b0;
            stage2_mark <= 1'b0;
            stage3_mark <= 1'b0;
            stage4_mark <= 1'b0;
            stage5_mark <= 1'b0;
        end else begin
            stage1_data <= ring_in_data;
            stage2_data <= stage1_frame ? stage1_data - 8'd1 : stage1_data;
            stage3_data <= stage2_data;
            stage4_data <= stage3_data;
            stage5_data <= stage4_data;
            ring_out_data <= reply_byte;
            stage1_frame <= ring_in_frame;
            stage2_frame <= stage1_frame;
            stage3_frame <= stage2_frame;
            stage4_frame <= stage3_frame;
            stage5_frame <= stage4_frame;
            ring_out_frame <= stage5_frame;
            stage2_mark <= stage1_frame && stage1_data == 8'd0;
            stage3_mark <= stage2_mark;
            stage4_mark <= stage3_mark;
            stage5_mark <= stage4_mark;
        end
    end

    // reply position
    always @(posedge ring_clk or negedge node_rst_n) begin
        if (!node_rst_n) begin
            reply_active <= 1'b0;
            reply_position <= 3'd0;
            reply_ok <= 1'b0;
        end else begin
            if (stage5_frame) begin
                reply_active <= stage5_mark;
                reply_position <= 3'd0;
            end else if (reply_active) begin
                reply_position <= reply_position + 3'd1;
                if (reply_position == 3'd6)
                    reply_active <= 1'b0;
            end
            if (reply_byte5)
                reply_ok <= answer_valid;
        end
    end

    // commit to the core
    // the core holds a write until this toggle arrives, and it is sent only with a successful byte 5, so a write answered late is never carried out
    always @(posedge ring_clk or negedge commit_rst_n) begin
        if (!commit_rst_n)
            commit_toggle <= 1'b0;
        else if (reply_byte5 && answer_valid)
            commit_toggle <= ~commit_toggle;
    end

    // request to the core
    // a request is issued only once the previous one has been answered, so the held address and data never change under an open toggle
    // a ring reset at an issue can flip the toggle without setting waiting, and the toggle compare then holds the next issue
    wire ack_level;
    reg  waiting;
    reg  issued;
    wire idle = !waiting && ack_level == request_toggle;
    wire issue = act_point && idle;
    wire request_clk;

    rtx_clock_gate u_request_gate (
        .clk(ring_clk),
        .enable(issue),
        .scan_en(scan_en),
        .gated_clk(request_clk)
    );

    always @(posedge request_clk or negedge request_rst_n) begin
        if (!request_rst_n) begin
            request_write <= 1'b0;
            request_address <= 8'd0;
            request_data <= 16'd0;
        end else begin
            request_write <= stage4_data[7];
            request_address <= stage3_data;
            request_data <= {stage2_data, stage1_data};
        end
    end

    // acknowledge from the core
    rtx_synchronizer #(
        .WIDTH(1)
    ) u_ack_sync (
        .clk(ring_clk),
        .rst_n(request_rst_n),
        .d(ack_toggle),
        .q(ack_level)
    );

    wire ack_arrived = waiting && ack_level == request_toggle;
    wire answer_clk;

    rtx_clock_gate u_answer_gate (
        .clk(ring_clk),
        .enable(ack_arrived),
        .scan_en(scan_en),
        .gated_clk(answer_clk)
    );

    always @(posedge answer_clk) begin
        answer_data <= ack_data;
        answer_refused <= ack_refused;
    end

    always @(posedge ring_clk or negedge request_rst_n) begin
        if (!request_rst_n) begin
            request_toggle <= 1'b0;
            waiting <= 1'b0;
        end else begin
            if (issue)
                request_toggle <= ~request_toggle;
            if (issue)
                waiting <= 1'b1;
            else if (ack_arrived)
                waiting <= 1'b0;
        end
    end

    // an answer counts only for the packet that issued it, and a late answer to an earlier packet is dropped
    always @(posedge ring_clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            issued <= 1'b0;
            answer_valid <= 1'b0;
        end else begin
            if (act_point)
                issued <= idle;
            if (act_point)
                answer_valid <= 1'b0;
            else if (ack_arrived && issued)
                answer_valid <= 1'b1;
        end
    end

endmodule
