module rtx_queue (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        word_valid,
    input  wire [1:0]  word_class,
    input  wire [31:0] word_data,
    input  wire        word_last,
    input  wire [1:0]  word_bytes,
    output wire        word_ready,
    input  wire        stream_abort,
    input  wire        read_valid,
    input  wire [1:0]  read_class,
    output reg  [31:0] read_data,
    output reg         read_data_valid,
    output wire [35:0] avail_words,
    output wire [3:0]  avail_end,
    output wire [3:0]  avail_abort,
    output wire [7:0]  avail_bytes,
    input  wire        end_pop,
    input  wire [1:0]  end_pop_class
);

    // acceptance
    wire [3:0] queue_full;
    wire [3:0] records_full;
    wire [3:0] abort_pending;
    wire       accept;

    assign word_ready = ~queue_full[word_class] & ~(word_last & records_full[word_class]) & ~abort_pending[word_class];
    assign accept = word_valid & word_ready;

    // write stage in front of port 0
    reg        stage_valid;
    reg [1:0]  stage_class;
    reg        stage_last;
    reg [1:0]  stage_bytes;
    reg [8:0]  stage_address;
    reg [31:0] stage_data;
    wire [8:0] write_address [0:3];

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n)
            stage_valid <= 1'b0;
        else
            stage_valid <= accept;
    end

    always @(posedge core_clk) begin
        stage_class <= word_class;
        stage_last <= word_last;
        stage_bytes <= word_bytes;
        stage_address <= write_address[word_class];
        stage_data <= word_data;
    end

    // read return
    // The group is too wide for the falling-edge data to cross it in half a period, so each
    // bank's word is registered beside its read pins and the class select takes the next cycle.
    // Each word is gated by a select flop of its own beside it, so only the OR of the four
    // gated words crosses the die. Exactly one select is set from the first edge on.
    reg        read_valid_bank;
    reg [1:0]  read_class_bank;
    reg        read_valid_word;
    wire [31:0] bank_rdata [0:3];
    wire [31:0] bank_word [0:3];
    wire [31:0] bank_gated [0:3];

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_bank <= 1'b0;
            read_valid_word <= 1'b0;
            read_data_valid <= 1'b0;
        end else begin
            read_valid_bank <= read_valid;
            read_valid_word <= read_valid_bank;
            read_data_valid <= read_valid_word;
        end
    end

    always @(posedge core_clk) begin
        read_class_bank <= read_class;
        read_data <= bank_gated[0] | bank_gated[1] | bank_gated[2] | bank_gated[3];
    end

    genvar bank_index;
    generate
        for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin : g_bank_word
            wire       word_clk;
            reg [31:0] word;
            reg        select;

            rtx_clock_gate u_word_gate (
                .clk       (core_clk),
                .enable    (read_valid_bank && read_class_bank == bank_index),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            always @(posedge word_clk) begin
                word <= bank_rdata[bank_index];
            end

            always @(posedge core_clk) begin
                select <= read_class_bank == bank_index;
            end

            assign bank_word[bank_index] = word;
            assign bank_gated[bank_index] = word & {32{select}};
        end
    endgenerate

    // class queues
    wire [3:0] bank_write;
    wire [3:0] bank_read;
    wire [7:0] bank_read_address [0:3];

    genvar class_index;
    genvar record_index;
    generate
        for (class_index = 0; class_index < 4; class_index = class_index + 1) begin : g_class
            wire        class_accept;
            wire        class_commit;
            wire        class_read;
            wire        class_pop;
            wire        stage_holds;
            wire        abort_push;
            wire        record_push;
            wire [8:0]  push_address;
            wire [1:0]  push_bytes;
            wire [11:0] push_word;
            reg  [8:0]  write_pointer;
            reg  [8:0]  read_pointer;
            reg         open;
            reg         abort_wait;
            reg  [2:0]  record_write;
            reg  [2:0]  record_read;
            reg  [3:0]  record_count;
            wire [11:0] record_word [0:7];

            assign class_accept = accept && word_class == class_index;
            assign stage_holds = stage_valid && stage_class == class_index;
            assign class_commit = stage_holds;
            assign class_read = read_valid && read_class == class_index;
            assign class_pop = end_pop && end_pop_class == class_index;

            // an abort record waits until the last word of its packet has left the write stage
            assign abort_push = abort_wait & ~stage_holds & ~record_count[3];
            assign record_push = (class_commit & stage_last) | abort_push;
            assign push_address = abort_push ? write_pointer - 9'd1 : stage_address;
            assign push_bytes = abort_push ? 2'd0 : stage_bytes;

            assign queue_full[class_index] = write_pointer - read_pointer == 9'd256;
            assign records_full[class_index] = record_count + {3'b0, stage_holds & stage_last} >= 4'd8;
            assign abort_pending[class_index] = abort_wait;
            assign write_address[class_index] = write_pointer;

            always @(posedge core_clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_pointer <= 9'd0;
                    read_pointer <= 9'd0;
                    open <= 1'b0;
                    abort_wait <= 1'b0;
                end else begin
                    if (class_accept)
                        write_pointer <= write_pointer + 9'd1;
                    if (class_read)
                        read_pointer <= read_pointer + 9'd1;
                    if (class_accept)
                        open <= ~word_last;
                    else if (abort_push)
                        open <= 1'b0;
                    if (stream_abort)
                        abort_wait <= open;
                    else if (abort_push)
                        abort_wait <= 1'b0;
                end
            end

            // end records
            always @(posedge core_clk or negedge rst_n) begin
                if (!rst_n) begin
                    record_write <= 3'd0;
                    record_read <= 3'd0;
                    record_count <= 4'd0;
                end else begin
                    if (record_push)
                        record_write <= record_write + 3'd1;
                    if (class_pop)
                        record_read <= record_read + 3'd1;
                    record_count <= record_count + {3'b0, record_push} - {3'b0, class_pop};
                end
            end

            for (record_index = 0; record_index < 8; record_index = record_index + 1) begin : g_record
                wire        record_clk;
                reg  [11:0] record;

                rtx_clock_gate u_gate (
                    .clk       (core_clk),
                    .enable    (record_push && record_write == record_index),
                    .scan_en   (scan_en),
                    .gated_clk (record_clk)
                );

                always @(posedge record_clk)
                    record <= push_word;

                assign record_word[record_index] = record;
            end

            // queue levels, registered and updated by event
            wire [8:0]  ready_next;
            wire [11:0] next_record;
            reg  [8:0]  ready_words;
            reg  [8:0]  head_words;
            reg  [11:0] head_record;
            reg         head_valid;

            assign ready_next = ready_words + {8'd0, class_commit} - {8'd0, class_read};
            assign push_word = {abort_push, push_bytes, push_address};
            assign next_record = (record_count == 4'd1) ? push_word : record_word[record_read + 3'd1];

            // the pointers carry a lap bit, so the record spans 1 to 256 words without ambiguity
            always @(posedge core_clk or negedge rst_n) begin
                if (!rst_n) begin
                    ready_words <= 9'd0;
                    head_words <= 9'd0;
                    head_valid <= 1'b0;
                    head_record <= 12'd0;
                end else begin
                    ready_words <= ready_next;
                    head_valid <= record_count + {3'b0, record_push} - {3'b0, class_pop} != 4'd0;
                    if (class_pop && (record_count != 4'd1 || record_push)) begin
                        head_words <= next_record[8:0] - head_record[8:0];
                        head_record <= next_record;
                    end else if (class_pop || record_count == 4'd0) begin
                        head_words <= ready_next;
                        head_record <= push_word;
                    end else begin
                        head_words <= head_words - {8'd0, class_read};
                    end
                end
            end

            assign avail_words[class_index*9 +: 9] = head_words;
            assign avail_end[class_index] = head_valid;
            assign avail_abort[class_index] = head_valid & head_record[11];
            assign avail_bytes[class_index*2 +: 2] = head_valid ? head_record[10:9] : 2'd0;

            assign bank_write[class_index] = class_commit;
            assign bank_read[class_index] = class_read;
            assign bank_read_address[class_index] = read_pointer[7:0];
        end
    endgenerate

    // banks, port 0 written from the stage, port 1 read by the builder
    rtx_sram_256x32 u_queue0 (
        .clk      (core_clk),
        .p0_cs    (bank_write[0]),
        .p0_we    (bank_write[0]),
        .p0_wmask (4'hf),
        .p0_addr  (stage_address[7:0]),
        .p0_wdata (stage_data),
        .p0_rdata (),
        .p1_cs    (bank_read[0]),
        .p1_addr  (bank_read_address[0]),
        .p1_rdata (bank_rdata[0])
    );

    rtx_sram_256x32 u_queue1 (
        .clk      (core_clk),
        .p0_cs    (bank_write[1]),
        .p0_we    (bank_write[1]),
        .p0_wmask (4'hf),
        .p0_addr  (stage_address[7:0]),
        .p0_wdata (stage_data),
        .p0_rdata (),
        .p1_cs    (bank_read[1]),
        .p1_addr  (bank_read_address[1]),
        .p1_rdata (bank_rdata[1])
    );

    rtx_sram_256x32 u_queue2 (
        .clk      (core_clk),
        .p0_cs    (bank_write[2]),
        .p0_we    (bank_write[2]),
        .p0_wmask (4'hf),
        .p0_addr  (stage_address[7:0]),
        .p0_wdata (stage_data),
        .p0_rdata (),
        .p1_cs    (bank_read[2]),
        .p1_addr  (bank_read_address[2]),
        .p1_rdata (bank_rdata[2])
    );

    rtx_sram_256x32 u_queue3 (
        .clk      (core_clk),
        .p0_cs    (bank_write[3]),
        .p0_we    (bank_write[3]),
        .p0_wmask (4'hf),
        .p0_addr  (stage_address[7:0]),
        .p0_wdata (stage_data),
        .p0_rdata (),
        .p1_cs    (bank_read[3]),
        .p1_addr  (bank_read_address[3]),
        .p1_rdata (bank_rdata[3])
    );

endmodule
