module rtx_registers #(
    parameter TAPS_PER_BRANCH = 8
) (
    input  wire                          core_clk,
    input  wire                          rst_n,
    input  wire                          scan_en,
    input  wire                          request_toggle,
    input  wire                          request_write,
    input  wire [7:0]                    request_address,
    input  wire [15:0]                   request_data,
    input  wire                          commit_toggle,
    output reg                           ack_toggle,
    output reg  [15:0]                   ack_data,
    output reg                           ack_refused,
    output reg  [4:0]                    cont_modcod,
    output wire [19:0]                   sf_length,
    output reg                           commit_pending,
    output reg                           dac_format,
    input  wire                          commit_now,
    input  wire [1:0]                    status_mode,
    input  wire                          status_carrier_on,
    input  wire                          status_change_pending,
    input  wire [1:0]                    status_frames_ready,
    input  wire                          frame_sent,
    input  wire                          packet_end,
    output reg  [48*TAPS_PER_BRANCH-1:0] coefficients
);

    localparam       COEFFICIENTS = 4 * TAPS_PER_BRANCH;
    localparam [5:0] COEFFICIENT_LIMIT = COEFFICIENTS[5:0];

    // shortest superframe: the longest minimum notice plus one, for a QPSK 1/3 burst launched between the
    // command's sampling and judging edges (N_rest 25,000, or 24,999 at odd T)
    localparam integer SF_MINIMUM = 25000 + 9 + 12 + TAPS_PER_BRANCH / 2 + 1;
    localparam [19:0]  SF_LENGTH_MINIMUM = SF_MINIMUM[19:0];

    localparam ADDRESS_ID = 8'h00;
    localparam ADDRESS_CONFIG = 8'h01;
    localparam ADDRESS_CONT_MODCOD = 8'h02;
    localparam ADDRESS_SF_LENGTH_LOW = 8'h03;
    localparam ADDRESS_SF_LENGTH_HIGH = 8'h04;
    localparam ADDRESS_STATUS = 8'h05;
    localparam ADDRESS_COEF_COMMIT = 8'h06;
    localparam ADDRESS_FRAME_COUNT = 8'h07;
    localparam ADDRESS_PACKET_COUNT = 8'h08;
    localparam ADDRESS_DAC_FORMAT = 8'h09;

    // request capture
    // the handshake follows the core reset alone, as the node's request toggle does, so a ring reset never
    // clears it under a staged write whose commit is on its way
    wire request_level;

    rtx_synchronizer #(
        .WIDTH(1)
    ) u_request_sync (
        .clk(core_clk),
        .rst_n(rst_n),
        .d(request_toggle),
        .q(request_level)
    );

    reg  access_valid;
    wire request_new = request_level != ack_toggle && !access_valid;
    wire access_clk;

    rtx_clock_gate u_access_gate (
        .clk(core_clk),
        .enable(request_new),
        .scan_en(scan_en),
        .gated_clk(access_clk)
    );

    reg        access_write;
    reg [7:0]  access_address;
    reg [15:0] access_data;

    always @(posedge access_clk) begin
        access_write <= request_write;
        access_address <= request_address;
        access_data <= request_data;
    end

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            ack_toggle <= 1'b0;
        end else begin
            access_valid <= request_new;
            if (access_valid)
                ack_toggle <= ~ack_toggle;
        end
    end

    // address decode and read data
    reg  [15:0]                   sf_length_low;
    reg  [3:0]                    sf_length_high;
    reg  [15:0]                   frame_count;
    reg  [15:0]                   packet_count;
    wire [12*COEFFICIENTS-1:0]    staging;
    wire [11:0]                   staging_value = staging[12*access_address[5:0] +: 12];
    wire                          coefficient_hit = access_address[7:6] == 2'b01 && access_address[5:0] < COEFFICIENT_LIMIT;

    reg [15:0] read_value;
    reg        known;
    reg        writable;

    always @(*) begin
        read_value = 16'd0;
        known = 1'b1;
        writable = 1'b0;
        case (access_address)
            ADDRESS_ID:
                read_value = 16'hB7A2;
            ADDRESS_CONFIG:
                read_value = {12'd0, TAPS_PER_BRANCH[3:0]};
            ADDRESS_CONT_MODCOD: begin
                read_value = {11'd0, cont_modcod};
                writable = 1'b1;
            end
            ADDRESS_SF_LENGTH_LOW: begin
                read_value = sf_length_low;
                writable = {sf_length_high, access_data} >= SF_LENGTH_MINIMUM;
            end
            ADDRESS_SF_LENGTH_HIGH: begin
                read_value = {12'd0, sf_length_high};
                writable = {access_data[3:0], sf_length_low} >= SF_LENGTH_MINIMUM;
            end
            ADDRESS_STATUS:
                read_value = {9'd0, status_frames_ready, commit_pending, status_change_pending, status_carrier_on, status_mode};
            ADDRESS_COEF_COMMIT: begin
                read_value = {15'd0, commit_pending};
                writable = 1'b1;
            end
            ADDRESS_FRAME_COUNT:
                read_value = frame_count;
            ADDRESS_PACKET_COUNT:
                read_value = packet_count;
            ADDRESS_DAC_FORMAT: begin
                read_value = {15'd0, dac_format};
                writable = 1'b1;
            end
            default: begin
                read_value = {{4{staging_value[11]}}, staging_value};
                known = coefficient_hit;
                writable = !commit_pending;
            end
        endcase
    end

    wire refused = !known || (access_write && !writable);

    // staged write and commit
    // an accepted write waits in the access registers for the node's commit
    // a commit and the next request can arrive in one cycle, and the write then takes the access registers before they reload
    wire commit_level;
    reg  commit_seen;
    reg  write_staged;

    rtx_synchronizer #(
        .WIDTH(1)
    ) u_commit_sync (
        .clk(core_clk),
        .rst_n(rst_n),
        .d(commit_toggle),
        .q(commit_level)
    );

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_seen <= 1'b0;
            write_staged <= 1'b0;
        end else begin
            commit_seen <= commit_level;
            if (request_new)
                write_staged <= 1'b0;
            else if (access_valid)
                write_staged <= access_write && !refused;
        end
    end

    wire write_now = commit_level != commit_seen && write_staged;

    // acknowledge
    wire ack_clk;

    rtx_clock_gate u_ack_gate (
        .clk(core_clk),
        .enable(access_valid),
        .scan_en(scan_en),
        .gated_clk(ack_clk)
    );

    always @(posedge ack_clk) begin
        ack_data <= access_write || refused ? 16'd0 : read_value;
        ack_refused <= refused;
    end

    // settings and commit control
    wire commit_copy = commit_now && commit_pending;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            cont_modcod <= 5'd0;
            sf_length_low <= 16'd0;
            sf_length_high <= 4'd8;
            commit_pending <= 1'b0;
            dac_format <= 1'b0;
        end else begin
            if (write_now && access_address == ADDRESS_CONT_MODCOD)
                cont_modcod <= access_data[4:0];
            if (write_now && access_address == ADDRESS_SF_LENGTH_LOW)
                sf_length_low <= access_data;
            if (write_now && access_address == ADDRESS_SF_LENGTH_HIGH)
                sf_length_high <= access_data[3:0];
            if (write_now && access_address == ADDRESS_DAC_FORMAT)
                dac_format <= access_data[0];
            if (commit_copy)
                commit_pending <= 1'b0;
            else if (write_now && access_address == ADDRESS_COEF_COMMIT && access_data[1])
                commit_pending <= 1'b0;
            else if (write_now && access_address == ADDRESS_COEF_COMMIT && access_data[0])
                commit_pending <= 1'b1;
        end
    end

    assign sf_length = {sf_length_high, sf_length_low};

    // counters
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= 16'd0;
            packet_count <= 16'd0;
        end else begin
            frame_count <= frame_count + {15'd0, frame_sent};
            packet_count <= packet_count + {15'd0, packet_end};
        end
    end

    // staging set
    genvar index;
    generate
        for (index = 0; index < COEFFICIENTS; index = index + 1) begin : gen_staging
            wire staging_write = write_now && coefficient_hit && access_address[5:0] == index;
            wire staging_clk;

            rtx_clock_gate u_staging_gate (
                .clk(core_clk),
                .enable(staging_write),
                .scan_en(scan_en),
                .gated_clk(staging_clk)
            );

            reg [11:0] value;

            always @(posedge staging_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 12'd0;
                else
                    value <= access_data[11:0];
            end

            assign staging[12*index +: 12] = value;
        end
    endgenerate

    // working set
    wire working_clk;

    rtx_clock_gate u_working_gate (
        .clk(core_clk),
        .enable(commit_copy),
        .scan_en(scan_en),
        .gated_clk(working_clk)
    );

    always @(posedge working_clk or negedge rst_n) begin
        if (!rst_n)
            coefficients <= {48*TAPS_PER_BRANCH{1'b0}};
        else
            coefficients <= staging;
    end

endmodule
