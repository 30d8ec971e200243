module rtx_frame_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fb_write,
    input  wire        fb_write_buffer,
    input  wire [8:0]  fb_write_address,
    input  wire [31:0] fb_write_data,
    input  wire        tx_read,
    input  wire        tx_buffer,
    input  wire [12:0] tx_natural,
    input  wire [12:0] tx_interleaved,
    input  wire        prepass_read,
    input  wire        prepass_buffer,
    input  wire [12:0] prepass_natural,
    input  wire [12:0] prepass_interleaved,
    output reg  [1:0]  tx_natural_couple,
    output reg  [1:0]  tx_interleaved_couple,
    output reg  [1:0]  prepass_natural_couple,
    output reg  [1:0]  prepass_interleaved_couple
);

    // bank index b is {frame, word bit 8}: a0, a1, b0, b1
    reg  [3:0]   port0_select;
    reg  [3:0]   port0_write;
    reg  [31:0]  port0_address;
    reg  [15:0]  port0_position;
    reg  [15:0]  port0_position_e0;
    reg  [7:0]   port0_couple;
    reg  [3:0]   port1_select;
    reg  [31:0]  port1_address;
    reg  [15:0]  port1_position;
    reg  [15:0]  port1_position_e0;
    reg  [7:0]   port1_couple;
    reg  [31:0]  write_data;
    wire [127:0] port0_data;
    wire [127:0] port1_data;
    integer      bank;

    // bank requests
    reg [3:0] write_hit;
    reg [3:0] tx_natural_hit;
    reg [3:0] tx_interleaved_hit;
    reg [3:0] prepass_natural_hit;
    reg [3:0] prepass_interleaved_hit;

    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            write_hit[bank] = fb_write && (fb_write_buffer == bank[1]) && (fb_write_address[8] == bank[0]);
            tx_natural_hit[bank] = tx_read && (tx_buffer == bank[1]) && (tx_natural[12] == bank[0]);
            tx_interleaved_hit[bank] = tx_read && (tx_buffer == bank[1]) && (tx_interleaved[12] == bank[0]);
            prepass_natural_hit[bank] = prepass_read && (prepass_buffer == bank[1]) && (prepass_natural[12] == bank[0]);
            prepass_interleaved_hit[bank] = prepass_read && (prepass_buffer == bank[1]) && (prepass_interleaved[12] == bank[0]);
        end
    end

    // address and chip-select registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port0_select <= 4'b0;
            port0_write <= 4'b0;
            port0_address <= 32'b0;
            port0_position <= 16'b0;
            port1_select <= 4'b0;
            port1_address <= 32'b0;
            port1_position <= 16'b0;
        end else begin
            for (bank = 0; bank < 4; bank = bank + 1) begin
                port0_select[bank] <= write_hit[bank] | tx_natural_hit[bank] | prepass_natural_hit[bank];
                port0_write[bank] <= write_hit[bank];
                if (write_hit[bank]) begin
                    port0_address[bank*8 +: 8] <= fb_write_address[7:0];
                end else if (tx_natural_hit[bank]) begin
                    port0_address[bank*8 +: 8] <= tx_natural[11:4];
                    port0_position[bank*4 +: 4] <= tx_natural[3:0];
                end else if (prepass_natural_hit[bank]) begin
                    port0_address[bank*8 +: 8] <= prepass_natural[11:4];
                    port0_position[bank*4 +: 4] <= prepass_natural[3:0];
                end
                port1_select[bank] <= tx_interleaved_hit[bank] | prepass_interleaved_hit[bank];
                if (tx_interleaved_hit[bank]) begin
                    port1_address[bank*8 +: 8] <= tx_interleaved[11:4];
                    port1_position[bank*4 +: 4] <= tx_interleaved[3:0];
                end else if (prepass_interleaved_hit[bank]) begin
                    port1_address[bank*8 +: 8] <= prepass_interleaved[11:4];
                    port1_position[bank*4 +: 4] <= prepass_interleaved[3:0];
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_data <= 32'b0;
        else
            write_data <= fb_write_data;
    end

    // banks
    rtx_sram_256x32 u_fbuf_a0 (
        .clk(clk),
        .p0_cs(port0_select[0]),
        .p0_we(port0_write[0]),
        .p0_wmask(4'hf),
        .p0_addr(port0_address[7:0]),
        .p0_wdata(write_data),
        .p0_rdata(port0_data[31:0]),
        .p1_cs(port1_select[0]),
        .p1_addr(port1_address[7:0]),
        .p1_rdata(port1_data[31:0])
    );

    rtx_sram_256x32 u_fbuf_a1 (
        .clk(clk),
        .p0_cs(port0_select[1]),
        .p0_we(port0_write[1]),
        .p0_wmask(4'hf),
        .p0_addr(port0_address[15:8]),
        .p0_wdata(write_data),
        .p0_rdata(port0_data[63:32]),
        .p1_cs(port1_select[1]),
        .p1_addr(port1_address[15:8]),
        .p1_rdata(port1_data[63:32])
    );

    rtx_sram_256x32 u_fbuf_b0 (
        .clk(clk),
        .p0_cs(port0_select[2]),
        .p0_we(port0_write[2]),
        .p0_wmask(4'hf),
        .p0_addr(port0_address[23:16]),
        .p0_wdata(write_data),
        .p0_rdata(port0_data[95:64]),
        .p1_cs(port1_select[2]),
        .p1_addr(port1_address[23:16]),
        .p1_rdata(port1_data[95:64])
    );

    rtx_sram_256x32 u_fbuf_b1 (
        .clk(clk),
        .p0_cs(port0_select[3]),
        .p0_we(port0_write[3]),
        .p0_wmask(4'hf),
        .p0_addr(port0_address[31:24]),
        .p0_wdata(write_data),
        .p0_rdata(port0_data[127:96]),
        .p1_cs(port1_select[3]),
        .p1_addr(port1_address[31:24]),
        .p1_rdata(port1_data[127:96])
    );

    // couple select beside each bank
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port0_position_e0 <= 16'b0;
            port1_position_e0 <= 16'b0;
            port0_couple <= 8'b0;
            port1_couple <= 8'b0;
        end else begin
            port0_position_e0 <= port0_position;
            port1_position_e0 <= port1_position;
            for (bank = 0; bank < 4; bank = bank + 1) begin
                port0_couple[bank*2 +: 2] <= port0_data[bank*32 + 30 - 2*port0_position_e0[bank*4 +: 4] +: 2];
                port1_couple[bank*2 +: 2] <= port1_data[bank*32 + 30 - 2*port1_position_e0[bank*4 +: 4] +: 2];
            end
        end
    end

    // stream bank pipeline
    reg [7:0] stream_bank;
    reg [7:0] stream_bank_e0;
    reg [7:0] stream_bank_e1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_bank <= 8'b0;
            stream_bank_e0 <= 8'b0;
            stream_bank_e1 <= 8'b0;
        end else begin
            stream_bank <= {prepass_buffer, prepass_interleaved[12], prepass_buffer, prepass_natural[12],
                            tx_buffer, tx_interleaved[12], tx_buffer, tx_natural[12]};
            stream_bank_e0 <= stream_bank;
            stream_bank_e1 <= stream_bank_e0;
        end
    end

    // bank and frame select
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_natural_couple <= 2'b0;
            tx_interleaved_couple <= 2'b0;
            prepass_natural_couple <= 2'b0;
            prepass_interleaved_couple <= 2'b0;
        end else begin
            tx_natural_couple <= port0_couple[stream_bank_e1[1:0]*2 +: 2];
            tx_interleaved_couple <= port1_couple[stream_bank_e1[3:2]*2 +: 2];
            prepass_natural_couple <= port0_couple[stream_bank_e1[5:4]*2 +: 2];
            prepass_interleaved_couple <= port1_couple[stream_bank_e1[7:6]*2 +: 2];
        end
    end

endmodule
