module rtx_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule

module rtx_reset_sync_clocked (
    input  wire clk,
    input  wire rst_in_n,
    input  wire other_rst_n,
    input  wire test_mode,
    output wire rst_out_n
);

    // another domain's reset is caught at once but applied at a clock edge, because the
    // registers cleared with it are sampled by registers that it does not reset
    reg caught;
    reg stage1;
    reg stage2;

    always @(posedge clk or negedge other_rst_n) begin
        if (!other_rst_n)
            caught <= 1'b0;
        else
            caught <= 1'b1;
    end

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= caught;
            stage2 <= stage1;
        end
    end

    assign rst_out_n = test_mode ? rst_in_n & other_rst_n : stage2;

endmodule
