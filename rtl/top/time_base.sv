// Time base

module time_base (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        phase,
    input  logic        frame_align,

    // register load
    input  logic        load_request,
    input  logic [21:0] load_fn,
    input  logic [2:0]  load_tn,
    output logic        load_pending,
    output logic        converting,

    // current slot
    output logic        slot_strobe,
    output logic        engine_start,
    output logic [3:0]  slot_id,
    output logic [21:0] now_fn,
    output logic [2:0]  now_tn,

    // next slot, for the hop engine
    output logic [21:0] next_fn,
    output logic [2:0]  access_tn,
    output logic [5:0]  next_t1r,
    output logic [4:0]  next_t2,
    output logic [5:0]  next_t3
);

    localparam logic [16:0] SLOT_LAST_CYCLE = 17'd74999;
    localparam logic [16:0] ALIGN_START_EVEN = 17'd73977;
    localparam logic [16:0] ALIGN_START_ODD = 17'd73976;
    localparam logic [21:0] FN_LAST = 22'd2715647;
    localparam logic [21:0] HYPERFRAME = 22'd2715648;
    localparam logic [11:0] T1_DIVISOR = 12'd1326;
    localparam logic [5:0] T2_DIVISOR = 6'd26;
    localparam logic [6:0] T3_DIVISOR = 7'd51;
    localparam logic [4:0] FN_BITS = 5'd22;

    logic [2:0]  next_tn;

    // Slot cycle counter and strobe
    // A realignment at cycle f puts the next strobe at f + 1024 when f has
    // phase 0 and at f + 1025 otherwise, so strobes stay on phase 0. It also
    // wins over a strobe due in its own cycle, which then does not happen.
    logic [16:0] slot_cycle;
    logic        strobe_due;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_cycle <= '0;
            strobe_due <= 1'b1;
        end else if (frame_align) begin
            slot_cycle <= phase ? ALIGN_START_ODD : ALIGN_START_EVEN;
            strobe_due <= 1'b0;
        end else begin
            slot_cycle <= slot_cycle == SLOT_LAST_CYCLE ? 17'd0 : slot_cycle + 17'd1;
            strobe_due <= slot_cycle == SLOT_LAST_CYCLE;
        end
    end

    assign slot_strobe = strobe_due && !frame_align;

    // Load request
    logic take_load;

    assign take_load = slot_strobe && load_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_pending <= 1'b0;
        end else if (load_request) begin
            load_pending <= 1'b1;
        end else if (take_load) begin
            load_pending <= 1'b0;
        end
    end

    // FN to T1, T2 and T3 for a load
    // The strobe that takes a load starts a restoring division of TB_FN as it
    // is in that cycle, one bit a cycle, which keeps the remainders by 1326,
    // 26 and 51 at once. The FN rotates through the shifter and is whole
    // again at the end. Next takes the result 23 cycles after the strobe, and
    // only then does the hop engine start. A realignment in that time drops
    // the load. An FN of a hyperframe or more loses one hyperframe.
    logic [4:0]  convert_count;
    logic [21:0] convert_shift;
    logic [10:0] remainder_1326;
    logic [11:0] quotient;
    logic [4:0]  remainder_26;
    logic [5:0]  remainder_51;
    logic [11:0] trial_1326;
    logic [5:0]  trial_26;
    logic [6:0]  trial_51;
    logic        convert_done;
    logic        convert_step;
    logic [21:0] loaded_fn;
    logic        clk_convert;

    assign trial_1326 = {remainder_1326, convert_shift[21]};
    assign trial_26 = {remainder_26, convert_shift[21]};
    assign trial_51 = {remainder_51, convert_shift[21]};
    assign convert_done = converting && convert_count == 5'd0 && !frame_align;
    assign convert_step = !frame_align && (take_load || convert_count != 5'd0);

    // The hyperframe, 0x297000, has twelve low zero bits
    assign loaded_fn = quotient[11] ? {convert_shift[21:12] - HYPERFRAME[21:12], convert_shift[11:0]} : convert_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            converting    <= 1'b0;
            convert_count <= '0;
        end else if (frame_align) begin
            converting    <= 1'b0;
            convert_count <= '0;
        end else if (take_load) begin
            converting    <= 1'b1;
            convert_count <= FN_BITS;
        end else if (convert_count != 5'd0) begin
            convert_count <= convert_count - 5'd1;
        end else if (convert_done) begin
            converting <= 1'b0;
        end
    end

    // Gate the division registers
    clock_gate u_gate_convert (
        .clk     (clk),
        .rst_n       (rst_n),
        .en      (convert_step),
        .test_en (scan_en),
        .gclk    (clk_convert)
    );

    always_ff @(posedge clk_convert or negedge rst_n) begin
        if (!rst_n) begin
            convert_shift  <= '0;
            remainder_1326 <= '0;
            quotient       <= '0;
            remainder_26   <= '0;
            remainder_51   <= '0;
        end else if (convert_step) begin
            if (take_load) begin
                convert_shift  <= load_fn;
                remainder_1326 <= '0;
                quotient       <= '0;
                remainder_26   <= '0;
                remainder_51   <= '0;
            end else begin
                convert_shift <= {convert_shift[20:0], convert_shift[21]};
                if (trial_1326 >= T1_DIVISOR) begin
                    remainder_1326 <= 11'(trial_1326 - T1_DIVISOR);
                    quotient       <= {quotient[10:0], 1'b1};
                end else begin
                    remainder_1326 <= trial_1326[10:0];
                    quotient       <= {quotient[10:0], 1'b0};
                end
                remainder_26 <= trial_26 >= T2_DIVISOR ? 5'(trial_26 - T2_DIVISOR) : trial_26[4:0];
                remainder_51 <= trial_51 >= T3_DIVISOR ? 6'(trial_51 - T3_DIVISOR) : trial_51[5:0];
            end
        end
    end

    // Start the hop engine for each new next slot
    assign engine_start = (slot_strobe && !take_load) || frame_align || convert_done;

    // Frame step
    // The values one frame on are kept ready in registers, two cycles behind
    // next, because next changes at most once in ten cycles and is stepped
    // only at a strobe or realignment. The current slot's copy moves with it
    // at the strobe, so a realignment right after a strobe finds it ready too.
    // T1 steps when T2 and T3 wrap together, every 1326 frames.
    logic [11:0] next_fn_low_plus_one;
    logic [10:0] next_fn_high;
    logic        next_fn_last;
    logic [4:0]  next_t2_plus_one;
    logic [5:0]  next_t3_plus_one;
    logic [10:0] next_t1_plus_one;
    logic [10:0] next_t1_held;
    logic [21:0] next_step_fn;
    logic [10:0] next_step_t1;
    logic [4:0]  next_step_t2;
    logic [5:0]  next_step_t3;
    logic [21:0] now_step_fn;
    logic [10:0] now_step_t1;
    logic [4:0]  now_step_t2;
    logic [5:0]  now_step_t3;
    logic [10:0] next_t1;
    logic        step_from_now;
    logic [21:0] frame_fn;
    logic [10:0] frame_t1;
    logic [4:0]  frame_t2;
    logic [5:0]  frame_t3;
    logic        clk_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_fn_low_plus_one <= 12'd1;
            next_fn_high         <= '0;
            next_fn_last         <= 1'b0;
            next_t2_plus_one     <= 5'd1;
            next_t3_plus_one     <= 6'd1;
            next_t1_plus_one     <= 11'd1;
            next_t1_held         <= '0;
            next_step_fn         <= 22'd1;
            next_step_t1         <= '0;
            next_step_t2         <= 5'd1;
            next_step_t3         <= 6'd1;
            now_step_fn          <= 22'd1;
            now_step_t2          <= 5'd1;
            now_step_t3          <= 6'd1;
        end else begin
            next_fn_low_plus_one <= {1'b0, next_fn[10:0]} + 12'd1;
            next_fn_high         <= next_fn[21:11];
            next_fn_last         <= next_fn == FN_LAST;
            next_t2_plus_one     <= next_t2 == 5'd25 ? 5'd0 : next_t2 + 5'd1;
            next_t3_plus_one     <= next_t3 == 6'd50 ? 6'd0 : next_t3 + 6'd1;
            next_t1_plus_one     <= next_t1 + 11'd1;
            next_t1_held         <= next_t1;
            if (next_fn_last) begin
                next_step_fn <= 22'd0;
            end else begin
                next_step_fn <= {next_fn_high + {10'h000, next_fn_low_plus_one[11]}, next_fn_low_plus_one[10:0]};
            end
            if (next_t2_plus_one == 5'd0 && next_t3_plus_one == 6'd0) begin
                next_step_t1 <= next_t1_plus_one;
            end else begin
                next_step_t1 <= next_t1_held;
            end
            next_step_t2 <= next_t2_plus_one;
            next_step_t3 <= next_t3_plus_one;
            if (slot_strobe) begin
                now_step_fn <= next_step_fn;
                now_step_t2 <= next_step_t2;
                now_step_t3 <= next_step_t3;
            end
        end
    end

    // Gate the current slot
    // The copies of the frame step with a non-zero reset value stay on the
    // ungated clock above. The simulator starts registers at zero and sees no
    // reset edge at power-up, so a gated one would hold zero until its load.
    clock_gate u_gate_slot (
        .clk     (clk),
        .rst_n       (rst_n),
        .en      (slot_strobe),
        .test_en (scan_en),
        .gclk    (clk_slot)
    );

    always_ff @(posedge clk_slot or negedge rst_n) begin
        if (!rst_n) begin
            now_fn      <= '0;
            now_tn      <= '0;
            now_step_t1 <= '0;
        end else if (slot_strobe) begin
            now_fn      <= next_fn;
            now_tn      <= next_tn;
            now_step_t1 <= next_step_t1;
        end
    end

    // Step from the current slot on a realignment
    assign step_from_now = frame_align;
    assign frame_fn = step_from_now ? now_step_fn : next_step_fn;
    assign frame_t1 = step_from_now ? now_step_t1 : next_step_t1;
    assign frame_t2 = step_from_now ? now_step_t2 : next_step_t2;
    assign frame_t3 = step_from_now ? now_step_t3 : next_step_t3;

    // Next slot
    logic frame_step;
    logic next_frame_load;
    logic clk_next;

    assign frame_step = frame_align || (slot_strobe && !take_load && next_tn == 3'd7);
    assign next_frame_load = frame_step || (!take_load && convert_done);

    logic [2:0] next_tn_d;

    always_comb begin
        next_tn_d = next_tn;
        if (frame_step) begin
            next_tn_d = 3'd0;
        end else if (take_load) begin
            next_tn_d = load_tn;
        end else if (slot_strobe && !convert_done) begin
            next_tn_d = next_tn + 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_tn <= '0;
        end else begin
            next_tn <= next_tn_d;
        end
    end

    // Copy TN for the context SRAM's address
    // The SRAM takes its address up to 0.85 ns after the clock edge, so a
    // reset must not change it at once. The copy has no reset and takes the
    // reset value at the next clock edge.
    always_ff @(posedge clk) begin
        access_tn <= next_tn_d;
    end

    // Gate the next frame numbers
    clock_gate u_gate_next (
        .clk     (clk),
        .rst_n       (rst_n),
        .en      (next_frame_load),
        .test_en (scan_en),
        .gclk    (clk_next)
    );

    always_ff @(posedge clk_next or negedge rst_n) begin
        if (!rst_n) begin
            next_fn <= '0;
            next_t1 <= '0;
            next_t2 <= '0;
            next_t3 <= '0;
        end else if (next_frame_load) begin
            if (frame_step) begin
                next_fn <= frame_fn;
                next_t1 <= frame_t1;
                next_t2 <= frame_t2;
                next_t3 <= frame_t3;
            end else begin
                next_fn <= loaded_fn;
                next_t1 <= quotient[10:0];
                next_t2 <= remainder_26;
                next_t3 <= remainder_51;
            end
        end
    end

    assign slot_id = {next_fn[0], next_tn};
    assign next_t1r = next_t1[5:0];

endmodule
