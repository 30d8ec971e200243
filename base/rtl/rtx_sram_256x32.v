module rtx_sram_256x32 (
    input  wire        clk,
    input  wire        p0_cs,
    input  wire        p0_we,
    input  wire [3:0]  p0_wmask,
    input  wire [7:0]  p0_addr,
    input  wire [31:0] p0_wdata,
    output wire [31:0] p0_rdata,
    input  wire        p1_cs,
    input  wire [7:0]  p1_addr,
    output wire [31:0] p1_rdata
);

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~p0_cs),
        .web0   (~p0_we),
        .wmask0 (p0_wmask),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (p0_rdata),
        .clk1   (clk),
        .csb1   (~p1_cs),
        .addr1  (p1_addr),
        .dout1  (p1_rdata)
    );

endmodule
