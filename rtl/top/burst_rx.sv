// Burst port receiver

module burst_rx (
    // burst port domain
    input  logic        bst_clk,
    input  logic        bst_rst_n,
    input  logic        scan_en,
    input  logic        bst_valid,
    input  logic [7:0]  bst_data,
    input  logic        bst_frame,

    // core domain
    input  logic        clk,
    input  logic        rst_n,
    input  logic        word_pop,
    output logic        word_valid,
    output logic [27:0] word_data,
    output logic        overflow,
    output logic        frame_align
);

    localparam int DEPTH = 8;

    // Port registers
    logic       valid_q;
    logic [7:0] data_q;
    logic       frame_q;
    logic       frame_previous;

    always_ff @(posedge bst_clk or negedge bst_rst_n) begin
        if (!bst_rst_n) begin
            valid_q        <= 1'b0;
            data_q         <= '0;
            frame_q        <= 1'b0;
            frame_previous <= 1'b0;
        end else begin
            valid_q        <= bst_valid;
            data_q         <= bst_data;
            frame_q        <= bst_frame;
            frame_previous <= frame_q;
        end
    end

    // Word assembly
    logic [1:0]  byte_count;
    logic [6:0]  header;
    logic [4:0]  word_index;
    logic [7:0]  data_high;
    logic        word_done;
    logic [27:0] new_word;
    logic        data_high_load;
    logic        clk_data_high;

    assign data_high_load = valid_q && byte_count == 2'd2;

    always_ff @(posedge bst_clk or negedge bst_rst_n) begin
        if (!bst_rst_n) begin
            byte_count  <= '0;
            header      <= '0;
            word_index  <= '0;
        end else begin
            if (valid_q) begin
                byte_count <= byte_count + 2'd1;
            end else begin
                byte_count <= '0;
            end
            if (valid_q && byte_count == 2'd0) begin
                header <= {data_q[7:4], data_q[2:0]};
            end
            if (valid_q && byte_count == 2'd1) begin
                word_index <= data_q[4:0];
            end
        end
    end

    clock_gate u_gate_data_high (
        .clk     (bst_clk),
        .rst_n       (bst_rst_n),
        .en      (data_high_load),
        .test_en (scan_en),
        .gclk    (clk_data_high)
    );

    always_ff @(posedge clk_data_high or negedge bst_rst_n) begin
        if (!bst_rst_n) begin
            data_high <= '0;
        end else if (data_high_load) begin
            data_high <= data_q;
        end
    end

    assign word_done = valid_q && byte_count == 2'd3;

    // Word layout: carrier, parity, timeslot, word index, data
    assign new_word = {header, word_index, data_high, data_q};

    // FIFO write side
    logic [DEPTH-1:0][27:0] memory;
    logic [3:0]  write_binary;
    logic [3:0]  write_binary_next;
    logic [3:0]  write_gray;
    logic [3:0]  read_gray_in_bst;
    logic        full;
    logic        push;
    logic        overflow_toggle;
    logic        overflow_seen;
    logic        overflow_ack_in_bst;
    logic        overflow_report;
    logic        frame_toggle;
    logic        clk_write_pointer;
    logic [DEPTH-1:0] entry_write;

    assign full = write_gray == {~read_gray_in_bst[3:2], read_gray_in_bst[1:0]};
    assign push = word_done && !full;
    assign write_binary_next = write_binary + 4'd1;

    // The overflow toggle carries one report at a time. A word dropped while
    // the last report has not come back from the core joins that report, so
    // that drops seen by a slow or stopped core_clk still set OVERFLOW.
    assign overflow_report = word_done && full && overflow_toggle == overflow_ack_in_bst;

    always_ff @(posedge bst_clk or negedge bst_rst_n) begin
        if (!bst_rst_n) begin
            overflow_toggle <= 1'b0;
            frame_toggle    <= 1'b0;
        end else begin
            if (overflow_report) begin
                overflow_toggle <= ~overflow_toggle;
            end
            if (frame_q && !frame_previous) begin
                frame_toggle <= ~frame_toggle;
            end
        end
    end

    // Gate the write pointer
    clock_gate u_gate_write_pointer (
        .clk     (bst_clk),
        .rst_n       (bst_rst_n),
        .en      (push),
        .test_en (scan_en),
        .gclk    (clk_write_pointer)
    );

    always_ff @(posedge clk_write_pointer or negedge bst_rst_n) begin
        if (!bst_rst_n) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (push) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // Gate each FIFO entry
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic clk_memory;
        logic [27:0] word;

        assign entry_write[entry] = push && write_binary[2:0] == entry;

        clock_gate u_gate_memory (
            .clk     (bst_clk),
            .rst_n       (bst_rst_n),
            .en      (entry_write[entry]),
            .test_en (scan_en),
            .gclk    (clk_memory)
        );

        // Keep each word in a register of its own, without a reset
        always_ff @(posedge clk_memory) begin
            if (entry_write[entry]) begin
                word <= new_word;
            end
        end

        assign memory[entry] = word;
    end

    // Pointer crossings
    logic [3:0] read_binary;
    logic [3:0] read_binary_next;
    logic [3:0] read_gray;
    logic [3:0] write_gray_in_core;
    logic       read_advance;
    logic       clk_read_pointer;
    logic [2:0] read_select;

    sync_2ff #(.WIDTH(4)) u_write_pointer_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_gray),
        .q     (write_gray_in_core)
    );

    sync_2ff #(.WIDTH(4)) u_read_pointer_sync (
        .clk   (bst_clk),
        .rst_n (bst_rst_n),
        .d     (read_gray),
        .q     (read_gray_in_bst)
    );

    // FIFO read side
    // The word is taken only when the synchronized write pointer shows it,
    // so the memory entry has been stable for two core cycles.
    assign word_valid = read_gray != write_gray_in_core;
    assign word_data = memory[read_select];
    assign read_binary_next = read_binary + 4'd1;
    assign read_advance = word_pop && word_valid;

    clock_gate u_gate_read_pointer (
        .clk     (clk),
        .rst_n       (rst_n),
        .en      (read_advance),
        .test_en (scan_en),
        .gclk    (clk_read_pointer)
    );

    always_ff @(posedge clk_read_pointer or negedge rst_n) begin
        if (!rst_n) begin
            read_binary <= '0;
            read_gray   <= '0;
        end else if (read_advance) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // Copy the read pointer for the word select
    // The words and their select have no reset, so a reset changes no word
    // that the burst writer may be taking. The copy loads what the pointer
    // loads and takes the reset value at the next clock edge.
    always_ff @(posedge clk) begin
        read_select <= read_advance ? read_binary_next[2:0] : read_binary[2:0];
    end

    // Overflow and frame pulses into the core domain
    logic overflow_toggle_in_core;
    logic frame_toggle_in_core;
    logic frame_seen;

    sync_2ff u_overflow_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (overflow_toggle),
        .q     (overflow_toggle_in_core)
    );

    // The core's copy of the toggle goes back as the report's acknowledge
    sync_2ff u_overflow_ack_sync (
        .clk   (bst_clk),
        .rst_n (bst_rst_n),
        .d     (overflow_seen),
        .q     (overflow_ack_in_bst)
    );

    sync_2ff u_frame_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (frame_toggle),
        .q     (frame_toggle_in_core)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_seen <= 1'b0;
            overflow      <= 1'b0;
            frame_seen    <= 1'b0;
            frame_align   <= 1'b0;
        end else begin
            overflow_seen <= overflow_toggle_in_core;
            overflow      <= overflow_toggle_in_core ^ overflow_seen;
            frame_seen    <= frame_toggle_in_core;
            frame_align   <= frame_toggle_in_core ^ frame_seen;
        end
    end

endmodule
