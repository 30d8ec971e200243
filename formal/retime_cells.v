// behaviour of the kit's clock gate cell, enable latched while the clock is low
module sky130_fd_sc_hd__sdlclkp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @(*)
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule

// the kit's dual-port SRAM cut down to two words, read data registered on the clock edge
// two words are enough to carry distinct data through the read return
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [7:0]  addr0,
    input  wire [31:0] din0,
    output wire [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [7:0]  addr1,
    output reg  [31:0] dout1
);

    reg [31:0] word0;
    reg [31:0] word1;
    integer    lane;

    always @(posedge clk0)
        if (!csb0 && !web0)
            for (lane = 0; lane < 4; lane = lane + 1)
                if (wmask0[lane]) begin
                    if (addr0[0])
                        word1[8*lane +: 8] <= din0[8*lane +: 8];
                    else
                        word0[8*lane +: 8] <= din0[8*lane +: 8];
                end

    always @(posedge clk1)
        if (!csb1)
            dout1 <= addr1[0] ? word1 : word0;

    assign dout0 = 32'd0;

endmodule
