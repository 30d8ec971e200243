`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [7:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [7:0]  addr1,
  output reg [31:0] dout1
);

  // read data follows the falling edge by this much, as in the kit's view
  localparam real READ_DELAY = 3.0;

  reg [31:0] mem [0:255];
  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [7:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [7:0]  addr1_reg;
  integer    bank;

  initial begin
    bank = rtx_tb_probe::register_bank($sformatf("%m"));
    csb0_reg = 1'b1;
    csb1_reg = 1'b1;
  end

  // port 0 sample and report
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    if (!csb0) begin
      rtx_tb_probe::record(bank, 0, !web0, addr0, din0, wmask0);
      // an early capture of the read data sees this pattern instead of the word
      if (web0)
        dout0 <= 32'hdead_0000 | {24'd0, addr0};
    end
  end

  // port 1 sample and report
  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    if (!csb1) begin
      rtx_tb_probe::record(bank, 1, 1'b0, addr1, 32'd0, 4'd0);
      dout1 <= 32'hdead_1000 | {24'd0, addr1};
    end
  end

  // port 0 write and read after the falling edge
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (!csb1_reg && addr1_reg == addr0_reg) begin
        rtx_tb_probe::collision(bank, addr0_reg);
        $error("%m: port 1 reads word %0d while port 0 writes it", addr0_reg);
      end
      if (wmask0_reg[0])
        mem[addr0_reg][7:0] = din0_reg[7:0];
      if (wmask0_reg[1])
        mem[addr0_reg][15:8] = din0_reg[15:8];
      if (wmask0_reg[2])
        mem[addr0_reg][23:16] = din0_reg[23:16];
      if (wmask0_reg[3])
        mem[addr0_reg][31:24] = din0_reg[31:24];
    end
    if (!csb0_reg && web0_reg)
      dout0 <= #(READ_DELAY) mem[addr0_reg];
  end

  // port 1 read after the falling edge
  always @(negedge clk1) begin
    if (!csb1_reg)
      dout1 <= #(READ_DELAY) mem[addr1_reg];
  end

endmodule
