// Register file and host memory access

module reg_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // host requests
    input  logic        host_req,
    input  logic        host_write,
    input  logic [14:0] host_addr,
    input  logic [31:0] host_wdata,
    output logic        host_done,
    output logic [31:0] host_rdata,

    // host access to the hop-list and context SRAMs
    output logic        mem_hop_request,
    output logic        mem_ctx_request,
    output logic        mem_write,
    output logic [1:0]  mem_hop_macro,
    output logic [7:0]  mem_hop_addr,
    output logic [5:0]  mem_ctx_addr,
    output logic        mem_ctx_upper,
    output logic [31:0] mem_wdata,
    input  logic [31:0] hop_rdata [4],
    input  logic [63:0] ctx_rdata,

    // time base and hop engine
    output logic        tb_load_request,
    input  logic        tb_load_pending,
    input  logic        tb_converting,
    output logic        run,
    output logic [21:0] tb_fn,
    output logic [2:0]  tb_tn,
    input  logic [21:0] now_fn,
    input  logic [2:0]  now_tn,

    // output gain and status
    output logic [11:0] gain,
    input  logic        overflow,
    input  logic        engine_busy
);

    localparam logic [31:0] CHIP_ID = 32'h4854_5350;
    localparam logic [11:0] GAIN_RESET = 12'd128;

    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_CTRL = 8'h01;
    localparam logic [7:0] ADDR_TB_FN = 8'h02;
    localparam logic [7:0] ADDR_TB_TN = 8'h03;
    localparam logic [7:0] ADDR_TB_NOW = 8'h04;
    localparam logic [7:0] ADDR_GAIN = 8'h05;
    localparam logic [7:0] ADDR_STATUS = 8'h06;

    // Decode the region
    logic       in_registers;
    logic       in_hop_lists;
    logic       in_contexts;
    logic [7:0] register_index;
    logic       register_write;

    assign in_registers = host_addr[14:8] == 7'h00;
    assign in_hop_lists = host_addr[14:10] == 5'b00100;
    assign in_contexts = host_addr[14:7] == 8'b0100_0000;
    assign register_index = host_addr[7:0];
    assign register_write = host_req && host_write && in_registers;

    // Registers
    logic overflow_sticky;
    logic tb_fn_write;
    logic clk_tb_fn;

    assign tb_fn_write = register_write && register_index == ADDR_TB_FN;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tb_tn           <= '0;
            gain            <= GAIN_RESET;
            run             <= 1'b0;
            tb_load_request <= 1'b0;
            overflow_sticky <= 1'b0;
        end else begin
            // CTRL is written whole: bit 0 requests a load, bit 1 sets RUN
            tb_load_request <= register_write && register_index == ADDR_CTRL && host_wdata[0];
            if (register_write && register_index == ADDR_CTRL) begin
                run <= host_wdata[1];
            end
            if (register_write && register_index == ADDR_TB_TN) begin
                tb_tn <= host_wdata[2:0];
            end
            if (register_write && register_index == ADDR_GAIN) begin
                gain <= host_wdata[11:0];
            end
            // A new overflow wins over a clear in the same cycle
            if (overflow) begin
                overflow_sticky <= 1'b1;
            end else if (register_write && register_index == ADDR_STATUS && host_wdata[0]) begin
                overflow_sticky <= 1'b0;
            end
        end
    end

    // Gate TB_FN
    // GAIN stays on the ungated clock, as does every register with a non-zero
    // reset value. The simulator starts registers at zero and sees no reset
    // edge at power-up, so a gated one would hold zero until its first load.
    clock_gate u_gate_tb_fn (
        .clk     (clk),
        .rst_n       (rst_n),
        .en      (tb_fn_write),
        .test_en (scan_en),
        .gclk    (clk_tb_fn)
    );

    always_ff @(posedge clk_tb_fn or negedge rst_n) begin
        if (!rst_n) begin
            tb_fn <= '0;
        end else if (tb_fn_write) begin
            tb_fn <= host_wdata[21:0];
        end
    end

    // Register read mux
    logic [31:0] register_value;

    always_comb begin
        register_value = 32'h0;
        case (register_index)
            ADDR_ID:     register_value = CHIP_ID;
            ADDR_CTRL:   register_value = {30'h0, run, tb_load_pending};
            ADDR_TB_FN:  register_value = {10'h0, tb_fn};
            ADDR_TB_TN:  register_value = {29'h0, tb_tn};
            ADDR_TB_NOW: register_value = {7'h0, now_tn, now_fn};
            ADDR_GAIN:   register_value = {20'h0, gain};
            ADDR_STATUS: register_value = {30'h0, engine_busy | tb_converting, overflow_sticky};
            default:     register_value = 32'h0;
        endcase
    end

    // Access pipeline
    // Every access answers four cycles after its request: one to issue the
    // SRAM request, two for the SRAM and its read register, one to select.
    logic [2:0]  access_stage;
    logic        access_hop;
    logic        access_ctx;
    logic [31:0] access_register_value;
    logic        clk_access;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_stage <= '0;
        end else begin
            access_stage <= {access_stage[1:0], host_req};
        end
    end

    // Drive the SRAM requests from registers without a reset
    // The SRAMs take address and data up to 0.85 ns after the clock edge, so
    // a reset must not change these pins at once. host_req is 0 in reset,
    // so the requests clear at the next clock edge.
    always_ff @(posedge clk) begin
        mem_hop_request <= host_req && in_hop_lists;
        mem_ctx_request <= host_req && in_contexts;
    end

    // Gate the request fields
    clock_gate u_gate_access (
        .clk     (clk),
        .rst_n       (rst_n),
        .en      (host_req),
        .test_en (scan_en),
        .gclk    (clk_access)
    );

    always_ff @(posedge clk_access or negedge rst_n) begin
        if (!rst_n) begin
            access_hop            <= 1'b0;
            access_ctx            <= 1'b0;
            access_register_value <= '0;
        end else if (host_req) begin
            access_hop            <= in_hop_lists;
            access_ctx            <= in_contexts;
            access_register_value <= in_registers ? register_value : 32'h0;
        end
    end

    always_ff @(posedge clk_access) begin
        if (host_req) begin
            mem_write     <= host_write;
            mem_hop_macro <= host_addr[9:8];
            mem_hop_addr  <= host_addr[7:0];
            mem_ctx_addr  <= host_addr[6:1];
            mem_ctx_upper <= host_addr[0];
            mem_wdata     <= host_wdata;
        end
    end

    // Answer
    logic clk_answer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_done <= 1'b0;
        end else begin
            host_done <= access_stage[2];
        end
    end

    clock_gate u_gate_answer (
        .clk     (clk),
        .rst_n       (rst_n),
        .en      (access_stage[2]),
        .test_en (scan_en),
        .gclk    (clk_answer)
    );

    always_ff @(posedge clk_answer or negedge rst_n) begin
        if (!rst_n) begin
            host_rdata <= '0;
        end else if (access_stage[2]) begin
            if (access_hop) begin
                host_rdata <= hop_rdata[mem_hop_macro];
            end else if (access_ctx) begin
                host_rdata <= mem_ctx_upper ? ctx_rdata[63:32] : ctx_rdata[31:0];
            end else begin
                host_rdata <= access_register_value;
            end
        end
    end

endmodule
