// Hopping engine

module hop_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic        run,
    output logic        busy,

    // next slot
    input  logic [21:0] next_fn,
    input  logic [2:0]  access_tn,
    input  logic [5:0]  next_t1r,
    input  logic [4:0]  next_t2,
    input  logic [5:0]  next_t3,

    // host access, which has priority
    input  logic        host_hop_request,
    input  logic        host_ctx_request,
    input  logic        host_write,
    input  logic [1:0]  host_hop_macro,
    input  logic [7:0]  host_hop_addr,
    input  logic [5:0]  host_ctx_addr,
    input  logic        host_ctx_upper,
    input  logic [31:0] host_wdata,

    // SRAM ports
    output logic [3:0]  hop_ram_read,
    output logic [3:0]  hop_ram_write,
    output logic [7:0]  hop_ram_addr,
    output logic [31:0] hop_ram_wdata,
    input  logic [31:0] hop_ram_rdata [4],
    output logic        ctx_ram_read,
    output logic        ctx_ram_write,
    output logic [5:0]  ctx_ram_addr,
    output logic [63:0] ctx_ram_wdata,
    output logic [63:0] ctx_ram_mask,
    input  logic [32:0] ctx_ram_rdata,

    // shadow context writes
    output logic        shadow_valid,
    output logic [2:0]  shadow_carrier,
    output logic [47:0] shadow_data
);

    typedef enum logic [3:0] {
        STATE_IDLE,
        STATE_DISABLE,
        STATE_CTX_READ,
        STATE_CTX_WAIT,
        STATE_CTX_TAKE,
        STATE_RN_LOOKUP,
        STATE_M_FORM,
        STATE_M_COMPARE,
        STATE_SELECT,
        STATE_MOD_S,
        STATE_S_PLUS_MAIO,
        STATE_MOD_MAI,
        STATE_HOP_READ,
        STATE_HOP_WAIT,
        STATE_HOP_TAKE
    } state_t;

    localparam logic [4:0] SMALL_OPERAND_BITS = 5'd7;
    localparam logic [4:0] S_OPERAND_BITS = 5'd8;
    localparam logic [4:0] FN_OPERAND_BITS = 5'd22;

    state_t      state;
    logic [2:0]  carrier;
    state_t      access_state;
    logic [2:0]  access_carrier;
    logic        start_delayed;

    // Context fields
    logic [5:0]  maio;
    logic [5:0]  hsn;
    logic [6:0]  count_n;
    logic [3:0]  list;
    logic        hopping;
    logic        modulation;
    logic [7:0]  power;

    // MAI terms
    logic [6:0]  rn_addr;
    logic [6:0]  rn_data;
    logic [6:0]  rn_value;
    logic [6:0]  nbin_mask;
    logic [6:0]  m_prime;
    logic [5:0]  t3_masked;
    logic        m_below_n;
    logic [6:0]  m_plus_maio;
    logic [7:0]  m_plus_t3;
    logic [6:0]  m_sum;
    logic [5:0]  mai;

    // FN + MAIO for cyclic hopping, added in two short steps
    logic [11:0] fn_low_sum;
    logic [21:0] fn_plus_maio;

    // Remainder by N, one operand bit a cycle from the MSB
    logic [21:0] operand;
    logic [4:0]  operand_count;
    logic [5:0]  remainder;
    logic [6:0]  trial;
    logic [5:0]  remainder_next;
    logic [6:0]  s_plus_maio;

    assign trial = {remainder, operand[21]};
    assign remainder_next = trial >= count_n ? 6'(trial - count_n) : trial[5:0];
    assign s_plus_maio = {1'b0, remainder} + {1'b0, maio};

    // Look up RNTABLE and form M
    // M mod 2^NBIN needs only the low seven bits of M, since NBIN <= 7.
    rn_rom u_rn_rom (
        .addr (rn_addr),
        .data (rn_data)
    );

    assign m_sum = {2'b00, next_t2} + rn_value;

    // 2^NBIN - 1 with NBIN = floor(log2 N) + 1: N with every bit below its top bit set
    logic [6:0] nbin_mask_next;

    assign nbin_mask_next = count_n | (count_n >> 1) | (count_n >> 2) | (count_n >> 3) | (count_n >> 4) | (count_n >> 5) | (count_n >> 6);

    // Host first; the engine retries in the next cycle
    logic engine_ctx_grant;
    logic engine_hop_grant;

    assign engine_ctx_grant = access_state == STATE_CTX_READ && !host_ctx_request;
    assign engine_hop_grant = access_state == STATE_HOP_READ && !host_hop_request;

    always_comb begin
        ctx_ram_wdata = {host_wdata, host_wdata};
        ctx_ram_mask  = host_ctx_upper ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
        hop_ram_wdata = host_wdata;
        if (host_ctx_request) begin
            ctx_ram_read  = !host_write;
            ctx_ram_write = host_write;
            ctx_ram_addr  = host_ctx_addr;
        end else begin
            ctx_ram_read  = engine_ctx_grant;
            ctx_ram_write = 1'b0;
            ctx_ram_addr  = {access_tn, access_carrier};
        end
        if (host_hop_request) begin
            hop_ram_read  = host_write ? 4'b0000 : (4'b0001 << host_hop_macro);
            hop_ram_write = host_write ? (4'b0001 << host_hop_macro) : 4'b0000;
            hop_ram_addr  = host_hop_addr;
        end else begin
            hop_ram_read  = engine_hop_grant ? (4'b0001 << list[3:2]) : 4'b0000;
            hop_ram_write = 4'b0000;
            hop_ram_addr  = {list[1:0], mai};
        end
    end

    // Load enables of the gated banks
    logic context_take;
    logic lookup_take;
    logic form_take;
    logic compare_take;
    logic divide_step;
    logic shadow_write;

    assign context_take = !start_delayed && state == STATE_CTX_TAKE;
    assign lookup_take = !start_delayed && state == STATE_RN_LOOKUP;
    assign form_take = !start_delayed && state == STATE_M_FORM;
    assign compare_take = !start_delayed && state == STATE_M_COMPARE;
    assign divide_step = !start_delayed && (state == STATE_SELECT || state == STATE_MOD_S || state == STATE_S_PLUS_MAIO || state == STATE_MOD_MAI);
    assign shadow_write = !start_delayed && (state == STATE_DISABLE || state == STATE_HOP_TAKE || (state == STATE_CTX_TAKE && !ctx_ram_rdata[24]));

    // Carrier sequence
    state_t      state_d;
    logic        busy_d;
    logic [2:0]  carrier_d;
    logic [6:0]  count_n_d;
    logic [5:0]  mai_d;
    logic        shadow_valid_d;

    always_comb begin
        state_d        = state;
        busy_d         = busy;
        carrier_d      = carrier;
        count_n_d      = count_n;
        mai_d          = mai;
        shadow_valid_d = 1'b0;
        if (start_delayed) begin
            // Restart the sequence for the new next slot. With RUN at 0
            // every carrier gets a disabled context and no SRAM is read,
            // so contents that were never written reach no carrier.
            state_d = run ? STATE_CTX_READ : STATE_DISABLE;
            busy_d = 1'b1;
            carrier_d = '0;
        end else begin
            case (state)
                STATE_DISABLE: begin
                    shadow_valid_d = 1'b1;
                    carrier_d = carrier + 3'd1;
                    if (carrier == 3'd7) begin
                        busy_d = 1'b0;
                        state_d = STATE_IDLE;
                    end
                end
                STATE_CTX_READ: begin
                    if (engine_ctx_grant) begin
                        state_d = STATE_CTX_WAIT;
                    end
                end
                STATE_CTX_WAIT: begin
                    state_d = STATE_CTX_TAKE;
                end
                STATE_CTX_TAKE: begin
                    count_n_d = {1'b0, ctx_ram_rdata[17:12]} + 7'd1;

                    // Give a carrier with EN at 0 an all-zero context at
                    // once, without reading its hop-list word, which the
                    // host need not have written.
                    if (ctx_ram_rdata[24]) begin
                        state_d = STATE_RN_LOOKUP;
                    end else begin
                        shadow_valid_d = 1'b1;
                        carrier_d = carrier + 3'd1;
                        if (carrier == 3'd7) begin
                            busy_d = 1'b0;
                            state_d = STATE_IDLE;
                        end else begin
                            state_d = STATE_CTX_READ;
                        end
                    end
                end
                STATE_RN_LOOKUP: begin
                    state_d = STATE_M_FORM;
                end
                STATE_M_FORM: begin
                    state_d = STATE_M_COMPARE;
                end
                STATE_M_COMPARE: begin
                    state_d = STATE_SELECT;
                end
                STATE_SELECT: begin
                    if (!hopping || hsn == 6'd0 || m_below_n) begin
                        state_d = STATE_MOD_MAI;
                    end else begin
                        state_d = STATE_MOD_S;
                    end
                end
                STATE_MOD_S: begin
                    if (operand_count == 5'd1) begin
                        state_d = STATE_S_PLUS_MAIO;
                    end
                end
                STATE_S_PLUS_MAIO: begin
                    state_d = STATE_MOD_MAI;
                end
                STATE_MOD_MAI: begin
                    if (operand_count == 5'd1) begin
                        mai_d = remainder_next;
                        state_d = STATE_HOP_READ;
                    end
                end
                STATE_HOP_READ: begin
                    if (engine_hop_grant) begin
                        state_d = STATE_HOP_WAIT;
                    end
                end
                STATE_HOP_WAIT: begin
                    state_d = STATE_HOP_TAKE;
                end
                STATE_HOP_TAKE: begin
                    shadow_valid_d = 1'b1;
                    carrier_d = carrier + 3'd1;
                    if (carrier == 3'd7) begin
                        busy_d = 1'b0;
                        state_d = STATE_IDLE;
                    end else begin
                        state_d = STATE_CTX_READ;
                    end
                end
                default: begin
                    state_d = STATE_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= STATE_IDLE;
            busy          <= 1'b0;
            carrier       <= '0;
            start_delayed <= 1'b0;
            count_n       <= 7'd1;
            shadow_valid  <= 1'b0;
        end else begin
            // Take the start one cycle late, off the strobe's wide fan-out
            start_delayed <= start;
            state         <= state_d;
            busy          <= busy_d;
            carrier       <= carrier_d;
            count_n       <= count_n_d;
            shadow_valid  <= shadow_valid_d;
        end
    end

    // Copy the sequence for the SRAM pins
    // The SRAMs take address and data up to 0.85 ns after the clock edge, so
    // a reset must not change these pins at once. The copies load what the
    // sequence registers load and have no reset, so they take the reset
    // values at the next clock edge. MAI and the list serve only the hop-list
    // read and need no reset.
    always_ff @(posedge clk) begin
        access_state   <= state_d;
        access_carrier <= carrier_d;
        mai            <= mai_d;
    end

    // Context fields
    // N stays on the ungated clock for its reset value of 1. The simulator
    // starts registers at zero and sees no reset edge at power-up.
    logic clk_context;

    clock_gate u_gate_context (
        .clk     (clk),
        .rst_n       (rst_n),
        .en      (context_take),
        .test_en (scan_en),
        .gclk    (clk_context)
    );

    always_ff @(posedge clk_context or negedge rst_n) begin
        if (!rst_n) begin
            maio       <= '0;
            hsn        <= '0;
            hopping    <= 1'b0;
            modulation <= 1'b0;
            power      <= '0;
            rn_addr    <= '0;
            fn_low_sum <= '0;
        end else if (context_take) begin
            maio       <= ctx_ram_rdata[5:0];
            hsn        <= ctx_ram_rdata[11:6];
            hopping    <= ctx_ram_rdata[22];
            modulation <= ctx_ram_rdata[23];
            power      <= ctx_ram_rdata[32:25];
            rn_addr    <= {1'b0, ctx_ram_rdata[11:6] ^ next_t1r} + {1'b0, next_t3};
            fn_low_sum <= {1'b0, next_fn[10:0]} + {6'h00, ctx_ram_rdata[5:0]};
        end
    end

    always_ff @(posedge clk_context) begin
        if (context_take) begin
            list <= ctx_ram_rdata[21:18];
        end
    end

    // RNTABLE value, NBIN mask and FN + MAIO
    logic clk_lookup;

    clock_gate u_gate_lookup (
        .clk     (clk),
        .rst_n       (rst_n),
        .en      (lookup_take),
        .test_en (scan_en),
        .gclk    (clk_lookup)
    );

    always_ff @(posedge clk_lookup or negedge rst_n) begin
        if (!rst_n) begin
            rn_value     <= '0;
            nbin_mask    <= '0;
            fn_plus_maio <= '0;
        end else if (lookup_take) begin
            rn_value     <= rn_data;
            nbin_mask    <= nbin_mask_next;
            fn_plus_maio <= {next_fn[21:11] + {10'h000, fn_low_sum[11]}, fn_low_sum[10:0]};
        end
    end

    // M and T3 masked to NBIN bits
    logic clk_form;

    clock_gate u_gate_form (
        .clk     (clk),
        .rst_n       (rst_n),
        .en      (form_take),
        .test_en (scan_en),
        .gclk    (clk_form)
    );

    always_ff @(posedge clk_form or negedge rst_n) begin
        if (!rst_n) begin
            m_prime   <= '0;
            t3_masked <= '0;
        end else if (form_take) begin
            m_prime   <= m_sum & nbin_mask;
            t3_masked <= next_t3 & nbin_mask[5:0];
        end
    end

    // Compare and add
    logic clk_compare;

    clock_gate u_gate_compare (
        .clk     (clk),
        .rst_n       (rst_n),
        .en      (compare_take),
        .test_en (scan_en),
        .gclk    (clk_compare)
    );

    always_ff @(posedge clk_compare or negedge rst_n) begin
        if (!rst_n) begin
            m_below_n   <= 1'b0;
            m_plus_maio <= '0;
            m_plus_t3   <= '0;
        end else if (compare_take) begin
            m_below_n   <= m_prime < count_n;
            m_plus_maio <= m_prime + {1'b0, maio};
            m_plus_t3   <= {1'b0, m_prime} + {2'b00, t3_masked};
        end
    end

    // Division registers
    logic clk_divide;

    clock_gate u_gate_divide (
        .clk     (clk),
        .rst_n       (rst_n),
        .en      (divide_step),
        .test_en (scan_en),
        .gclk    (clk_divide)
    );

    always_ff @(posedge clk_divide or negedge rst_n) begin
        if (!rst_n) begin
            operand       <= '0;
            operand_count <= '0;
            remainder     <= '0;
        end else if (divide_step) begin
            case (state)
                STATE_SELECT: begin
                    remainder <= '0;
                    if (!hopping) begin
                        operand       <= {1'b0, maio, 15'h0};
                        operand_count <= SMALL_OPERAND_BITS;
                    end else if (hsn == 6'd0) begin
                        operand       <= fn_plus_maio;
                        operand_count <= FN_OPERAND_BITS;
                    end else if (m_below_n) begin
                        operand       <= {m_plus_maio, 15'h0};
                        operand_count <= SMALL_OPERAND_BITS;
                    end else begin
                        operand       <= {m_plus_t3, 14'h0};
                        operand_count <= S_OPERAND_BITS;
                    end
                end
                STATE_S_PLUS_MAIO: begin
                    // S is known: go on with (S + MAIO) mod N
                    operand       <= {s_plus_maio, 15'h0};
                    operand_count <= SMALL_OPERAND_BITS;
                    remainder     <= '0;
                end
                default: begin
                    operand       <= {operand[20:0], 1'b0};
                    operand_count <= operand_count - 5'd1;
                    remainder     <= remainder_next;
                end
            endcase
        end
    end

    // Shadow context write
    logic clk_shadow;

    clock_gate u_gate_shadow (
        .clk     (clk),
        .rst_n       (rst_n),
        .en      (shadow_write),
        .test_en (scan_en),
        .gclk    (clk_shadow)
    );

    always_ff @(posedge clk_shadow or negedge rst_n) begin
        if (!rst_n) begin
            shadow_carrier <= '0;
            shadow_data    <= '0;
        end else if (shadow_write) begin
            shadow_carrier <= carrier;
            if (state == STATE_HOP_TAKE) begin
                shadow_data <= {6'h0, 1'b1, modulation, power, hop_ram_rdata[list[3:2]]};
            end else begin
                shadow_data <= '0;
            end
        end
    end

endmodule
