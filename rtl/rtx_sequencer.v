module rtx_sequencer #(
    parameter TAPS_PER_BRANCH = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        hub_sof,
    input  wire        hub_cmd_valid,
    input  wire [1:0]  hub_cmd_mode,
    input  wire [19:0] hub_cmd_time,
    input  wire [4:0]  hub_cmd_modcod,
    input  wire        hub_plan_valid,
    input  wire [2:0]  hub_plan_slot,
    input  wire [19:0] hub_plan_start,
    input  wire [4:0]  hub_plan_modcod,
    input  wire        hub_plan_enable,
    output reg         hub_cmd_ack,
    output reg         hub_cmd_reject,
    output wire [1:0]  hub_mode,
    output reg         build_grant,
    output reg         build_buffer,
    input  wire        build_start,
    input  wire        build_done,
    input  wire [4:0]  cont_modcod,
    input  wire [19:0] sf_length,
    input  wire        commit_pending,
    output reg         commit_now,
    output wire [1:0]  status_mode,
    output reg         status_carrier_on,
    output wire        status_change_pending,
    output reg  [1:0]  status_frames_ready,
    output reg         frame_sent,
    output reg         prepass_start,
    output reg         prepass_buffer,
    input  wire        prepass_done,
    input  wire [3:0]  prepass_state1,
    input  wire [3:0]  prepass_state2,
    output reg         symbol_load,
    output reg         symbol_issue,
    output reg  [2:0]  issue_type,
    output reg  [4:0]  issue_index,
    output reg  [4:0]  issue_modcod,
    output reg         frame_buffer,
    output reg  [3:0]  frame_state1,
    output reg  [3:0]  frame_state2
);

    localparam integer TAPS = TAPS_PER_BRANCH;
    localparam integer LEAD_SYMBOLS = 12 + (TAPS + 1) / 2;
    localparam integer CLEAR_SYMBOLS = TAPS + 2;
    localparam integer SLOT_SYMBOLS = 2200 - LEAD_SYMBOLS - 1;

    // a symbol is issued 10 cycles before it enters the delay line
    localparam [20:0] LEAD = LEAD_SYMBOLS[20:0];
    localparam [1:0] DECISION_PHASE = (TAPS % 2 == 0) ? 2'd3 : 2'd1;
    localparam [3:0] CLEAR_RUN = CLEAR_SYMBOLS[3:0];
    localparam [20:0] BUILD_NOTICE = 21'd2200;
    localparam [22:0] SLOT_NOTICE = SLOT_SYMBOLS[22:0];

    localparam MODE_OFF = 2'd0;
    localparam MODE_CONT = 2'd1;
    localparam MODE_BURST = 2'd2;

    localparam TYPE_OFF = 3'd0;
    localparam TYPE_RAMP_UP = 3'd1;
    localparam TYPE_RAMP_DOWN = 3'd2;
    localparam TYPE_PREAMBLE = 3'd3;
    localparam TYPE_HEADER = 3'd4;
    localparam TYPE_DATA = 3'd5;
    localparam TYPE_PILOT = 3'd6;
    localparam TYPE_DUMMY = 3'd7;

    localparam FREE = 3'd0;
    localparam BUILDING = 3'd1;
    localparam BUILT = 3'd2;
    localparam PREPASS = 3'd3;
    localparam READY = 3'd4;
    localparam SENDING = 3'd5;

    function [14:0] data_symbols;
        input [4:0] modcod;
        reg [2:0] rate;
        begin
            rate = (modcod[2:0] > 3'd4) ? 3'd4 : modcod[2:0];
            case ({modcod[4] ? 2'd2 : modcod[4:3], rate})
                5'b00_000: data_symbols = 15'd24576;
                5'b00_001: data_symbols = 15'd16384;
                5'b00_010: data_symbols = 15'd12288;
                5'b00_011: data_symbols = 15'd10240;
                5'b00_100: data_symbols = 15'd9216;
                5'b01_000: data_symbols = 15'd16384;
                5'b01_001: data_symbols = 15'd10923;
                5'b01_010: data_symbols = 15'd8192;
                5'b01_011: data_symbols = 15'd6827;
                5'b01_100: data_symbols = 15'd6144;
                5'b10_000: data_symbols = 15'd12288;
                5'b10_001: data_symbols = 15'd8192;
                5'b10_010: data_symbols = 15'd6144;
                5'b10_011: data_symbols = 15'd5120;
                default: data_symbols = 15'd4608;
            endcase
        end
    endfunction

    function [14:0] frame_symbols;
        input [4:0] modcod;
        reg [2:0] rate;
        begin
            rate = (modcod[2:0] > 3'd4) ? 3'd4 : modcod[2:0];
            case ({modcod[4] ? 2'd2 : modcod[4:3], rate})
                5'b00_000: frame_symbols = 15'd24960;
                5'b00_001: frame_symbols = 15'd16640;
                5'b00_010: frame_symbols = 15'd12480;
                5'b00_011: frame_symbols = 15'd10400;
                5'b00_100: frame_symbols = 15'd9360;
                5'b01_000: frame_symbols = 15'd16640;
                5'b01_001: frame_symbols = 15'd11099;
                5'b01_010: frame_symbols = 15'd8320;
                5'b01_011: frame_symbols = 15'd6939;
                5'b01_100: frame_symbols = 15'd6240;
                5'b10_000: frame_symbols = 15'd12480;
                5'b10_001: frame_symbols = 15'd8320;
                5'b10_010: frame_symbols = 15'd6240;
                5'b10_011: frame_symbols = 15'd5200;
                default: frame_symbols = 15'd4688;
            endcase
        end
    endfunction

    // hub input registers
    reg        sof_in;
    reg        cmd_valid_in;
    reg [1:0]  cmd_mode_in;
    reg [19:0] cmd_time_in;
    reg [4:0]  cmd_modcod_in;
    reg        plan_valid_in;
    reg [2:0]  plan_slot_in;
    reg [19:0] plan_start_in;
    reg [4:0]  plan_modcod_in;
    reg        plan_enable_in;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sof_in <= 1'b0;
            cmd_valid_in <= 1'b0;
            cmd_mode_in <= 2'b0;
            cmd_time_in <= 20'b0;
            cmd_modcod_in <= 5'b0;
            plan_valid_in <= 1'b0;
            plan_slot_in <= 3'b0;
            plan_start_in <= 20'b0;
            plan_modcod_in <= 5'b0;
            plan_enable_in <= 1'b0;
        end else begin
            sof_in <= hub_sof;
            cmd_valid_in <= hub_cmd_valid;
            cmd_mode_in <= hub_cmd_mode;
            cmd_time_in <= hub_cmd_time;
            cmd_modcod_in <= hub_cmd_modcod;
            plan_valid_in <= hub_plan_valid;
            plan_slot_in <= hub_plan_slot;
            plan_start_in <= hub_plan_start;
            plan_modcod_in <= hub_plan_modcod;
            plan_enable_in <= hub_plan_enable;
        end
    end

    // scheduling state, declared ahead of the grid that reads it
    reg  [1:0]  mode;
    reg         change_pending;
    reg  [1:0]  change_mode;
    reg  [4:0]  change_modcod;
    reg  [20:0] change_wait;
    reg  [2:0]  carrier_state;
    reg  [4:0]  section_count;
    reg  [3:0]  off_run;
    reg         launch_near;
    reg  [15:0] rest_left;

    // symbol grid and superframe counter
    reg  [1:0]  phase;
    reg  [1:0]  gap;
    reg  [19:0] sf_count;
    reg  [19:0] sf_active;
    reg         sof_wait;
    reg         sf_first;
    reg         sf_last;
    reg         step_drop;
    reg         step_extra;

    wire        grid_locked = (carrier_state != TYPE_OFF) || (off_run < CLEAR_RUN) || launch_near;
    wire        rephase = sof_in && !grid_locked;
    wire [1:0]  phase_next = rephase ? 2'd1 : phase + 2'd1;
    wire [1:0]  gap_next = symbol_load ? 2'd1 : (gap == 2'd3) ? 2'd3 : gap + 2'd1;
    wire        grid_edge = (phase == 2'd3) && !rephase;
    wire        sf_wrap = (sf_count + 20'd1 == sf_active);

    // countdown steps, one per superframe symbol
    // a re-phase can count the new symbol 0 twice or not at all, so the step drops or adds one there
    // at odd T it goes on the next edge instead, which a snapshot from the re-phase cycle does not count
    wire        rephase_back = rephase && (phase == 2'd3) && sf_first;
    wire        rephase_ahead = rephase && (phase == 2'd1 || phase == 2'd2) && sf_last;
    wire        symbol_step_fresh = rephase_back ? 1'b0 : rephase_ahead ? 1'b1 : symbol_load;
    wire        symbol_step = (symbol_step_fresh && !step_drop) || step_extra;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
            gap <= 2'd3;
            symbol_load <= 1'b0;
            symbol_issue <= 1'b0;
        end else begin
            phase <= phase_next;
            gap <= gap_next;
            symbol_load <= (phase_next == DECISION_PHASE) && (gap_next == 2'd3);
            symbol_issue <= symbol_load;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sf_count <= 20'd0;
            sf_active <= 20'h80000;
            sof_wait <= 1'b0;
        end else if (rephase || (sof_in && phase == 2'd0)) begin
            sf_count <= 20'd0;
            sf_active <= sf_length;
            sof_wait <= 1'b0;
        end else if (grid_edge) begin
            if (sof_wait || sof_in || sf_wrap) begin
                sf_count <= 20'd0;
                sf_active <= sf_length;
            end else begin
                sf_count <= sf_count + 20'd1;
            end
            sof_wait <= 1'b0;
        end else if (sof_in) begin
            sof_wait <= 1'b1;
        end
    end

    // sf_count a cycle late, exact in phases 1 to 3 because sf_count changes only on entering phase 0 or at a hub_sof
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sf_first <= 1'b1;
            sf_last <= 1'b0;
            step_drop <= 1'b0;
            step_extra <= 1'b0;
        end else begin
            sf_first <= (sf_count == 20'd0);
            sf_last <= sf_wrap;
            step_drop <= rephase_back && !symbol_load;
            step_extra <= rephase_ahead && symbol_load;
        end
    end

    // burst time plan
    wire [207:0] plan_table;
    genvar       slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_plan
            wire       plan_clk;
            reg [25:0] entry;

            rtx_clock_gate u_plan_gate (
                .clk(clk),
                .enable(plan_valid_in && plan_slot_in == slot),
                .scan_en(scan_en),
                .gated_clk(plan_clk)
            );

            always @(posedge plan_clk or negedge rst_n) begin
                if (!rst_n)
                    entry <= 26'b0;
                else
                    entry <= {plan_modcod_in, plan_start_in, plan_enable_in};
            end

            assign plan_table[slot*26 +: 26] = entry;
        end
    endgenerate

    // descriptors
    reg [5:0]  desc_state;
    reg [9:0]  desc_modcod;
    reg [1:0]  desc_burst;
    reg [1:0]  desc_first;
    reg [1:0]  desc_fresh;
    reg [1:0]  desc_assigned;
    reg [41:0] desc_wait;
    reg [15:0] desc_circulation;
    reg        next_build;
    reg        next_send;
    reg        building;
    reg        prepass_busy;

    // decision flags, registered between symbol times
    reg        change_due;
    reg        change_near;
    reg        change_fresh;
    reg        fits_frame;
    reg        fits_burst;
    reg [1:0]  slot_due;
    reg [14:0] send_frame_symbols;
    reg [14:0] send_data_symbols;
    reg [14:0] frame_data_symbols;
    reg [14:0] change_frame_symbols;
    wire       cmd_block;

    wire       send_ready = (desc_state[(next_send)*3 +: 3] == READY);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            change_due <= 1'b0;
            change_near <= 1'b0;
            fits_frame <= 1'b0;
            fits_burst <= 1'b0;
            slot_due <= 2'b0;
            launch_near <= 1'b0;
            send_frame_symbols <= 15'd0;
            send_data_symbols <= 15'd0;
            frame_data_symbols <= 15'd0;
            change_frame_symbols <= 15'd0;
        end else begin
            change_due <= change_pending && (change_wait == 21'd0);
            change_near <= change_pending && (change_wait <= 21'd8);
            fits_frame <= (change_wait >= {6'd0, send_frame_symbols} + 21'd8);
            fits_burst <= (change_wait >= {6'd0, send_frame_symbols} + 21'd48);
            slot_due[0] <= desc_assigned[0] && (desc_wait[0 +: 21] == 21'd0);
            slot_due[1] <= desc_assigned[1] && (desc_wait[21 +: 21] == 21'd0);
            launch_near <= (change_pending && change_wait < 21'd4) ||
                           (desc_assigned[0] && desc_wait[0 +: 21] < 21'd4) ||
                           (desc_assigned[1] && desc_wait[21 +: 21] < 21'd4);
            send_frame_symbols <= frame_symbols(desc_modcod[(next_send)*5 +: 5]);
            send_data_symbols <= data_symbols(desc_modcod[(next_send)*5 +: 5]);
            frame_data_symbols <= data_symbols(desc_modcod[(frame_buffer)*5 +: 5]);
            change_frame_symbols <= frame_symbols(change_modcod);
        end
    end

    // next symbol, decided in the cycle before each issue
    reg  [14:0] data_left;
    reg  [10:0] block_left;
    reg         carrier_burst;
    reg  [4:0]  frame_modcod;

    reg  [2:0]  next_type;
    reg  [4:0]  next_index;
    reg         launch_change;
    reg         launch_cont;
    reg         launch_burst;
    reg         begin_frame;
    reg         end_frame;
    reg         skip_send;
    reg         skip_other;
    reg         idle_choice;
    reg         cont_choice;

    wire        frame_allowed = send_ready && (change_pending ? (fits_frame && !change_fresh) : !cmd_block);

    always @(*) begin
        next_type = carrier_state;
        next_index = section_count + 5'd1;
        launch_change = 1'b0;
        launch_cont = 1'b0;
        launch_burst = 1'b0;
        begin_frame = 1'b0;
        end_frame = 1'b0;
        idle_choice = 1'b0;
        cont_choice = 1'b0;

        // section sequencing
        case (carrier_state)
            TYPE_RAMP_UP: begin
                if (section_count == 5'd7) begin
                    next_type = TYPE_PREAMBLE;
                    next_index = 5'd0;
                end
            end
            TYPE_PREAMBLE: begin
                if (section_count == 5'd31) begin
                    if (carrier_burst) begin
                        next_type = TYPE_HEADER;
                        next_index = 5'd0;
                        begin_frame = 1'b1;
                    end else begin
                        cont_choice = 1'b1;
                    end
                end
            end
            TYPE_HEADER: begin
                if (section_count == 5'd15) begin
                    next_type = TYPE_DATA;
                    next_index = 5'd0;
                end
            end
            TYPE_DATA: begin
                next_index = 5'd0;
                if (data_left == 15'd0) begin
                    end_frame = 1'b1;
                    if (carrier_burst)
                        next_type = TYPE_RAMP_DOWN;
                    else
                        cont_choice = 1'b1;
                end else if (block_left == 11'd0) begin
                    next_type = TYPE_PILOT;
                end
            end
            TYPE_PILOT: begin
                if (section_count == 5'd15) begin
                    next_type = TYPE_DATA;
                    next_index = 5'd0;
                end
            end
            TYPE_DUMMY: begin
                cont_choice = 1'b1;
            end
            TYPE_RAMP_DOWN: begin
                if (section_count == 5'd7)
                    idle_choice = 1'b1;
            end
            default: begin
                idle_choice = 1'b1;
            end
        endcase

        // continuous carrier: frame, dummy or ramp down for a change
        if (cont_choice) begin
            next_index = 5'd0;
            if (change_near) begin
                next_type = TYPE_RAMP_DOWN;
            end else if (frame_allowed) begin
                next_type = TYPE_HEADER;
                begin_frame = 1'b1;
            end else begin
                next_type = TYPE_DUMMY;
            end
        end

        // carrier off: commanded change or burst slot
        if (idle_choice) begin
            next_type = TYPE_OFF;
            next_index = 5'd0;
            if (change_due) begin
                launch_change = 1'b1;
                if (change_mode == MODE_CONT) begin
                    launch_cont = 1'b1;
                    next_type = TYPE_RAMP_UP;
                end else if (send_ready) begin
                    launch_burst = 1'b1;
                    next_type = TYPE_RAMP_UP;
                end
            end else if (mode == MODE_BURST && slot_due[next_send] && send_ready &&
                         (change_pending ? (fits_burst && !change_fresh) : !cmd_block)) begin
                launch_burst = 1'b1;
                next_type = TYPE_RAMP_UP;
            end
        end

        // late or overlapping slots
        skip_send = slot_due[next_send] && !launch_burst;
        skip_other = slot_due[!next_send] || skip_send;
    end

    // issue registers and carrier state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_type <= TYPE_OFF;
            issue_index <= 5'd0;
            issue_modcod <= 5'd0;
            frame_buffer <= 1'b0;
            frame_state1 <= 4'd0;
            frame_state2 <= 4'd0;
            frame_modcod <= 5'd0;
            carrier_state <= TYPE_OFF;
            section_count <= 5'd0;
            data_left <= 15'd0;
            block_left <= 11'd0;
            carrier_burst <= 1'b0;
            off_run <= 4'd0;
            rest_left <= 16'd0;
            frame_sent <= 1'b0;
            commit_now <= 1'b0;
            status_carrier_on <= 1'b0;
        end else begin
            frame_sent <= symbol_load && end_frame;
            commit_now <= symbol_load && commit_pending && (off_run >= CLEAR_RUN) && (next_type == TYPE_OFF);
            status_carrier_on <= (carrier_state != TYPE_OFF);
            if (symbol_load) begin
                carrier_state <= next_type;
                section_count <= next_index;
                issue_type <= next_type;
                issue_index <= next_index;
                if (next_type == TYPE_OFF)
                    off_run <= (off_run >= CLEAR_RUN) ? CLEAR_RUN : off_run + 4'd1;
                else
                    off_run <= 4'd0;
                if (launch_burst) begin
                    carrier_burst <= 1'b1;
                    frame_buffer <= next_send;
                end else if (launch_cont) begin
                    carrier_burst <= 1'b0;
                end
                if (launch_burst && launch_change)
                    rest_left <= {1'b0, change_frame_symbols} + 16'd39;
                else if (launch_burst)
                    rest_left <= {1'b0, send_frame_symbols} + 16'd39;
                else if (launch_cont)
                    rest_left <= 16'd39;
                else if (begin_frame && !carrier_burst)
                    rest_left <= {1'b0, send_frame_symbols} - 16'd1;
                else if (rest_left != 16'd0)
                    rest_left <= rest_left - 16'd1;
                if (begin_frame) begin
                    if (carrier_burst) begin
                        issue_modcod <= desc_modcod[(frame_buffer)*5 +: 5];
                        frame_modcod <= desc_modcod[(frame_buffer)*5 +: 5];
                        frame_state1 <= desc_circulation[frame_buffer*8 + 4 +: 4];
                        frame_state2 <= desc_circulation[frame_buffer*8 +: 4];
                        data_left <= frame_data_symbols;
                    end else begin
                        issue_modcod <= desc_modcod[(next_send)*5 +: 5];
                        frame_modcod <= desc_modcod[(next_send)*5 +: 5];
                        frame_buffer <= next_send;
                        frame_state1 <= desc_circulation[next_send*8 + 4 +: 4];
                        frame_state2 <= desc_circulation[next_send*8 +: 4];
                        data_left <= send_data_symbols;
                    end
                    block_left <= 11'd1024;
                end else if (next_type == TYPE_DATA) begin
                    issue_modcod <= frame_modcod;
                    data_left <= data_left - 15'd1;
                    block_left <= block_left - 11'd1;
                end else if (next_type == TYPE_PILOT) begin
                    issue_modcod <= frame_modcod;
                    block_left <= 11'd1024;
                end else if (next_type == TYPE_HEADER) begin
                    issue_modcod <= frame_modcod;
                end else begin
                    issue_modcod <= 5'd0;
                end
            end
        end
    end

    // commands: sampled at S0, judged at S2, answered from S3
    reg        cmd1_valid;
    reg [1:0]  cmd1_mode;
    reg [4:0]  cmd1_modcod;
    reg [20:0] cmd1_notice;
    reg        cmd1_in_range;
    reg [1:0]  cmd1_count;
    reg [20:0] cmd1_required;
    reg        cmd2_valid;
    reg [1:0]  cmd2_mode;
    reg [4:0]  cmd2_modcod;
    reg        cmd2_ready;
    reg [20:0] cmd2_reach;
    reg        cmd2_fits;

    // the next decision after the snapshot issues symbol sf_count + 1, except at T odd before the phase 1 load
    wire        cmd_adjust = (DECISION_PHASE == 2'd3) || (phase > 2'd1) || (phase == 2'd1 && !symbol_load);
    wire [20:0] cmd_difference = {1'b0, cmd_time_in} - {1'b0, sf_count};
    wire [20:0] cmd_wrapped = {1'b0, cmd_time_in} + {1'b0, sf_active} - {1'b0, sf_count};

    // reach is the countdown at S2 less the ramp down, which N_rest after S2 must not exceed
    wire        cmd_judged = cmd2_valid && cmd2_ready && (cmd2_mode != mode) && !change_pending;
    wire        cmd_accept = cmd_judged && (cmd2_reach >= {5'b0, rest_left});

    // a decision at S3 follows none at S1 or S2, so this flag, found at S2 from N_rest at S0, equals cmd_accept
    // wherever symbol_load is high and keeps the wide compare out of the decision
    assign      cmd_block = cmd_judged && cmd2_fits;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd1_valid <= 1'b0;
            cmd1_mode <= 2'b0;
            cmd1_modcod <= 5'b0;
            cmd1_notice <= 21'b0;
            cmd1_in_range <= 1'b0;
            cmd1_count <= 2'b0;
            cmd1_required <= 21'b0;
            cmd2_valid <= 1'b0;
            cmd2_mode <= 2'b0;
            cmd2_modcod <= 5'b0;
            cmd2_ready <= 1'b0;
            cmd2_reach <= 21'b0;
            cmd2_fits <= 1'b0;
            hub_cmd_ack <= 1'b0;
            hub_cmd_reject <= 1'b0;
        end else begin
            cmd1_valid <= cmd_valid_in;
            cmd1_mode <= cmd_mode_in;
            cmd1_modcod <= cmd_modcod_in;
            cmd1_notice <= cmd_difference[20] ? cmd_wrapped : cmd_difference;
            cmd1_in_range <= (cmd_time_in < sf_active);
            cmd1_count <= {1'b0, cmd_adjust} + {1'b0, symbol_step_fresh};
            cmd1_required <= {5'b0, rest_left} + 21'd8 + LEAD + {20'd0, cmd_adjust};
            cmd2_valid <= cmd1_valid;
            cmd2_mode <= cmd1_mode;
            cmd2_modcod <= cmd1_modcod;
            cmd2_ready <= (cmd1_mode == MODE_CONT || cmd1_mode == MODE_BURST) && cmd1_in_range &&
                          (cmd1_notice >= BUILD_NOTICE + LEAD);
            cmd2_reach <= cmd1_notice - (LEAD + 21'd8 + {19'd0, cmd1_count} + {20'd0, symbol_step});
            cmd2_fits <= (cmd1_notice >= cmd1_required);
            hub_cmd_ack <= cmd_accept;
            hub_cmd_reject <= cmd2_valid && !cmd_accept;
        end
    end

    // mode and pending change
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= MODE_OFF;
            change_pending <= 1'b0;
            change_mode <= MODE_OFF;
            change_modcod <= 5'd0;
            change_wait <= 21'd0;
            change_fresh <= 1'b0;
        end else begin
            change_fresh <= cmd_accept;
            if (cmd_accept) begin
                change_pending <= 1'b1;
                change_mode <= cmd2_mode;
                change_modcod <= cmd2_modcod;
                change_wait <= cmd2_reach + (symbol_step ? 21'd7 : 21'd8);
            end else if (symbol_load && launch_change) begin
                mode <= change_mode;
                change_pending <= 1'b0;
            end else if (symbol_step && change_wait != 21'd0) begin
                change_wait <= change_wait - 21'd1;
            end
        end
    end

    assign hub_mode = mode;
    assign status_mode = mode;
    assign status_change_pending = change_pending;

    // slot search, one plan entry a cycle, in countdown units of the snapshot
    reg         search_active;
    reg         search_target;
    reg  [3:0]  search_feed;
    reg  [19:0] search_snapshot;
    reg  [22:0] search_lower;
    reg  [2:0]  search_decisions;
    reg  [4:0]  search_stage_valid;
    reg  [24:0] search_modcod;
    reg  [114:0] search_value;
    reg         search_found;
    reg  [22:0] search_best;
    reg  [4:0]  search_best_modcod;
    reg  [25:0] search_entry;
    reg  [25:1] search_entry_q;
    reg         search_entry_valid;

    wire [1:0]  desc_needs;
    wire        search_go;
    wire        search_pick;
    wire [22:0] search_length = {3'b0, sf_active};

    // slots are searched in burst mode, and from off while a change to burst is pending
    wire        search_mode = (mode == MODE_BURST) || (mode == MODE_OFF && change_pending && change_mode == MODE_BURST);

    assign desc_needs[0] = search_mode && desc_burst[0] && !desc_assigned[0] && !desc_first[0] &&
                           (desc_state[0 +: 3] != FREE) && (desc_state[0 +: 3] != SENDING);
    assign desc_needs[1] = search_mode && desc_burst[1] && !desc_assigned[1] && !desc_first[1] &&
                           (desc_state[3 +: 3] != FREE) && (desc_state[3 +: 3] != SENDING);
    assign search_pick = desc_needs[next_send] ? next_send : !next_send;
    assign search_go = !search_active && symbol_issue && (desc_needs != 2'b00);

    // a new build needs 2200 symbols of notice, a moved frame four, and the younger frame waits for the older one
    wire [22:0] search_lower_base = desc_fresh[search_pick] ? SLOT_NOTICE : 23'd4;
    // behind the first burst of a pending change, a slot must come after the change's launch
    wire        order_first = desc_first[next_send] && change_pending;
    wire [22:0] search_lower_order = order_first ? {2'b0, change_wait} + 23'd1 :
                                     {2'b0, desc_wait[(next_send)*21 +: 21]} + 23'd1;
    wire        search_ordered = (search_pick != next_send) && (desc_assigned[next_send] || order_first);
    wire [22:0] search_lower_next = (search_ordered && search_lower_order > search_lower_base) ?
                                    search_lower_order : search_lower_base;
    wire        search_below1 = $signed(search_value[68:46]) < $signed(search_lower);
    wire        search_below2 = $signed(search_value[91:69]) < $signed(search_lower);
    wire        search_below3 = $signed(search_value[114:92]) < $signed(search_lower);

    always @(*) begin
        search_entry = plan_table[search_feed[2:0]*26 +: 26];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_active <= 1'b0;
            search_target <= 1'b0;
            search_feed <= 4'd0;
            search_snapshot <= 20'd0;
            search_lower <= 23'd0;
            search_decisions <= 3'd0;
            search_stage_valid <= 5'd0;
            search_modcod <= 25'd0;
            search_value <= 115'd0;
            search_found <= 1'b0;
            search_entry_q <= 25'd0;
            search_entry_valid <= 1'b0;
            search_best <= 23'd0;
            search_best_modcod <= 5'd0;
        end else begin
            if (search_go) begin
                search_active <= 1'b1;
                search_target <= search_pick;
                search_feed <= 4'd0;
                search_snapshot <= sf_count;
                search_decisions <= {2'b0, symbol_step_fresh};
                search_found <= 1'b0;
                search_lower <= search_lower_next;
            end else if (search_active) begin
                search_feed <= search_feed + 4'd1;
                if (symbol_step)
                    search_decisions <= search_decisions + 3'd1;
            end

            // entry, distance, countdown, two superframe steps, best
            search_entry_q <= search_entry[25:1];
            search_entry_valid <= search_active && !search_feed[3] && search_entry[0];
            search_stage_valid <= {search_stage_valid[3:0], search_entry_valid};
            search_modcod <= {search_modcod[19:0], search_entry_q[25:21]};
            search_value[22:0] <= {3'b0, search_entry_q[20:1]} - {3'b0, search_snapshot};
            search_value[45:23] <= search_value[22] ? search_value[22:0] + search_length : search_value[22:0];
            search_value[68:46] <= search_value[45:23] - {2'b0, LEAD} - 23'd1;
            search_value[91:69] <= search_below1 ? search_value[68:46] + search_length : search_value[68:46];
            search_value[114:92] <= search_below2 ? search_value[91:69] + search_length : search_value[91:69];
            if (search_stage_valid[4] && !search_below3 && (!search_found || search_value[114:92] < search_best)) begin
                search_found <= 1'b1;
                search_best <= search_value[114:92];
                search_best_modcod <= search_modcod[24:20];
            end
            if (search_active && search_feed == 4'd15)
                search_active <= 1'b0;
        end
    end

    wire search_load = search_active && (search_feed == 4'd15) && search_found && desc_needs[search_target];

    // builds, pre-pass and descriptor states
    wire prepass_go = !prepass_busy && !prepass_start && (desc_state[0 +: 3] == BUILT || desc_state[3 +: 3] == BUILT);
    wire prepass_pick = (desc_state[0 +: 3] == BUILT) ? 1'b0 : 1'b1;
    wire build_mode_burst = (mode == MODE_OFF) ? (change_mode == MODE_BURST) : (mode == MODE_BURST);
    wire send_take = symbol_load && (launch_burst || (begin_frame && !carrier_burst));
    integer d;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_build <= 1'b0;
            next_send <= 1'b0;
            building <= 1'b0;
            prepass_busy <= 1'b0;
            prepass_start <= 1'b0;
            prepass_buffer <= 1'b0;
            build_grant <= 1'b0;
            build_buffer <= 1'b0;
            status_frames_ready <= 2'd0;
            desc_burst <= 2'b0;
            desc_first <= 2'b0;
            desc_fresh <= 2'b0;
            desc_assigned <= 2'b0;
            desc_state <= {FREE, FREE};
            desc_modcod <= 10'd0;
            desc_wait <= 42'd0;
            desc_circulation <= 16'd0;
        end else begin
            // The grant is read only by the frame builder, and only while the builder is idle. The cycle after
            // build_start the builder is filling, so the grant need not fall then (formal/build_grant.sv proves
            // that no frame opens in that cycle, whatever the grant). This keeps build_start, which arrives late
            // from the queues, out of the grant's next state.
            build_grant <= (mode != MODE_OFF || change_pending) && (desc_state[(next_build)*3 +: 3] == FREE);
            build_buffer <= next_build;
            status_frames_ready <= {1'b0, desc_state[0 +: 3] == READY} + {1'b0, desc_state[3 +: 3] == READY};
            prepass_start <= prepass_go;
            if (prepass_go) begin
                prepass_buffer <= prepass_pick;
                prepass_busy <= 1'b1;
            end else if (prepass_done) begin
                prepass_busy <= 1'b0;
            end
            if (build_start) begin
                building <= next_build;
                next_build <= !next_build;
            end
            if (send_take)
                next_send <= !next_send;

            for (d = 0; d < 2; d = d + 1) begin
                // state
                if (symbol_load && end_frame && frame_buffer == d[0])
                    desc_state[(d)*3 +: 3] <= FREE;
                else if (send_take && next_send == d[0])
                    desc_state[(d)*3 +: 3] <= SENDING;
                else if (prepass_done && prepass_buffer == d[0])
                    desc_state[(d)*3 +: 3] <= READY;
                else if (prepass_go && prepass_pick == d[0])
                    desc_state[(d)*3 +: 3] <= PREPASS;
                else if (build_done && building == d[0])
                    desc_state[(d)*3 +: 3] <= BUILT;
                else if (build_start && next_build == d[0])
                    desc_state[(d)*3 +: 3] <= BUILDING;

                if (prepass_done && prepass_buffer == d[0])
                    desc_circulation[(d)*8 +: 8] <= {prepass_state1, prepass_state2};

                // descriptor contents
                if (build_start && next_build == d[0]) begin
                    desc_burst[d] <= build_mode_burst;
                    desc_first[d] <= build_mode_burst && (mode == MODE_OFF) && !desc_first[!d[0]];
                    desc_fresh[d] <= 1'b1;
                    desc_assigned[d] <= 1'b0;
                    desc_modcod[(d)*5 +: 5] <= (mode == MODE_OFF && build_mode_burst) ? change_modcod : cont_modcod;
                end else if (symbol_load && launch_change) begin
                    // a frame built for a plan slot behind the first burst keeps its slot and descriptor
                    desc_first[d] <= 1'b0;
                    desc_fresh[d] <= 1'b0;
                    desc_assigned[d] <= desc_assigned[d] && desc_burst[d] && (change_mode == MODE_BURST) &&
                                        !(launch_burst && next_send == d[0]);
                    desc_burst[d] <= (change_mode == MODE_BURST);
                    if (launch_burst && next_send == d[0])
                        desc_modcod[(d)*5 +: 5] <= change_modcod;
                    else if (change_mode == MODE_CONT && desc_burst[d])
                        desc_modcod[(d)*5 +: 5] <= cont_modcod;
                end else if (search_load && search_target == d[0]) begin
                    desc_assigned[d] <= 1'b1;
                    desc_fresh[d] <= 1'b0;
                    desc_modcod[(d)*5 +: 5] <= search_best_modcod;
                end else if (search_go && search_pick != d[0] && search_pick == next_send) begin
                    desc_assigned[d] <= 1'b0;
                end else if (symbol_load && ((skip_send && next_send == d[0]) || (skip_other && next_send != d[0]))) begin
                    desc_assigned[d] <= 1'b0;
                end

                // slot countdown
                // every read of desc_wait is qualified by desc_assigned, and each case above that clears
                // desc_assigned leaves the countdown unread until a search loads it again, so the countdown
                // ignores those cases. This keeps build_start, which arrives late from the queues, out of it.
                if (symbol_load && launch_change) begin
                    if (desc_wait[(d)*21 +: 21] != 21'd0)
                        desc_wait[(d)*21 +: 21] <= desc_wait[(d)*21 +: 21] - 21'd1;
                end else if (search_load && search_target == d[0]) begin
                    desc_wait[(d)*21 +: 21] <= search_best[20:0] - {18'd0, search_decisions} - {20'd0, symbol_step};
                end else if (symbol_step && desc_assigned[d] && desc_wait[(d)*21 +: 21] != 21'd0) begin
                    desc_wait[(d)*21 +: 21] <= desc_wait[(d)*21 +: 21] - 21'd1;
                end
            end
        end
    end

endmodule
