// Harz-TSP chip top

module harz_tsp (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        bst_clk,
    input  wire        bst_valid,
    input  wire        bst_frame,
    input  wire [7:0]  bst_data,
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        dac_clk,
    output wire [15:0] dac_i,
    output wire [15:0] dac_q,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [2:0]  scan_in,
    output wire [2:0]  scan_out
);

    // Core side of the pads
    logic        clk;
    logic        rst_n_in;
    logic        bst_clk_in;
    logic        bst_valid_in;
    logic        bst_frame_in;
    logic [7:0]  bst_data_in;
    logic        spi_sclk_in;
    logic        spi_cs_n_in;
    logic        spi_mosi_in;
    logic        spi_miso_out;
    logic        dac_clk_out;
    logic [15:0] dac_i_out;
    logic [15:0] dac_q_out;
    logic        test_mode_in;
    logic        scan_en_in;

    // Scan chain k runs from the scan_in pad through chain k of u_mod0 to
    // u_mod3 and out at the scan_out pad. The top's own segment and the
    // lockup latches between partitions are stitched in the layout.
    logic [2:0]  scan_link [5];

    // Bottom side, left to right
    pad_in  u_pad_bottom_core_clk (.pad (core_clk), .to_core (clk));
    pad_out u_pad_bottom_dac_q15 (.pad (dac_q[15]), .from_core (dac_q_out[15]));
    pad_out u_pad_bottom_dac_q14 (.pad (dac_q[14]), .from_core (dac_q_out[14]));
    pad_out u_pad_bottom_dac_q13 (.pad (dac_q[13]), .from_core (dac_q_out[13]));
    pad_out u_pad_bottom_dac_q12 (.pad (dac_q[12]), .from_core (dac_q_out[12]));
    pad_out u_pad_bottom_dac_q11 (.pad (dac_q[11]), .from_core (dac_q_out[11]));
    pad_out u_pad_bottom_dac_q10 (.pad (dac_q[10]), .from_core (dac_q_out[10]));
    pad_out u_pad_bottom_dac_q9 (.pad (dac_q[9]), .from_core (dac_q_out[9]));
    pad_out u_pad_bottom_dac_q8 (.pad (dac_q[8]), .from_core (dac_q_out[8]));
    (* keep *) pad_supply_iovdd u_pad_bottom_iovdd_0 ();
    (* keep *) pad_supply_iovss u_pad_bottom_iovss_0 ();
    pad_out u_pad_bottom_dac_clk (.pad (dac_clk), .from_core (dac_clk_out));
    pad_out u_pad_bottom_dac_q7 (.pad (dac_q[7]), .from_core (dac_q_out[7]));
    pad_out u_pad_bottom_dac_q6 (.pad (dac_q[6]), .from_core (dac_q_out[6]));
    pad_out u_pad_bottom_dac_q5 (.pad (dac_q[5]), .from_core (dac_q_out[5]));
    pad_out u_pad_bottom_dac_q4 (.pad (dac_q[4]), .from_core (dac_q_out[4]));
    pad_out u_pad_bottom_dac_q3 (.pad (dac_q[3]), .from_core (dac_q_out[3]));
    pad_out u_pad_bottom_dac_q2 (.pad (dac_q[2]), .from_core (dac_q_out[2]));
    pad_out u_pad_bottom_dac_q1 (.pad (dac_q[1]), .from_core (dac_q_out[1]));
    pad_out u_pad_bottom_dac_q0 (.pad (dac_q[0]), .from_core (dac_q_out[0]));

    // Right side, bottom to top
    pad_out u_pad_right_dac_i15 (.pad (dac_i[15]), .from_core (dac_i_out[15]));
    pad_out u_pad_right_dac_i14 (.pad (dac_i[14]), .from_core (dac_i_out[14]));
    pad_out u_pad_right_dac_i13 (.pad (dac_i[13]), .from_core (dac_i_out[13]));
    pad_out u_pad_right_dac_i12 (.pad (dac_i[12]), .from_core (dac_i_out[12]));
    pad_out u_pad_right_dac_i11 (.pad (dac_i[11]), .from_core (dac_i_out[11]));
    pad_out u_pad_right_dac_i10 (.pad (dac_i[10]), .from_core (dac_i_out[10]));
    pad_out u_pad_right_dac_i9 (.pad (dac_i[9]), .from_core (dac_i_out[9]));
    pad_out u_pad_right_dac_i8 (.pad (dac_i[8]), .from_core (dac_i_out[8]));
    (* keep *) pad_supply_vdd u_pad_right_vdd_0 ();
    (* keep *) pad_supply_vss u_pad_right_vss_0 ();
    (* keep *) pad_supply_iovdd u_pad_right_iovdd_0 ();
    (* keep *) pad_supply_iovss u_pad_right_iovss_0 ();
    pad_out u_pad_right_dac_i7 (.pad (dac_i[7]), .from_core (dac_i_out[7]));
    pad_out u_pad_right_dac_i6 (.pad (dac_i[6]), .from_core (dac_i_out[6]));
    pad_out u_pad_right_dac_i5 (.pad (dac_i[5]), .from_core (dac_i_out[5]));
    pad_out u_pad_right_dac_i4 (.pad (dac_i[4]), .from_core (dac_i_out[4]));
    pad_out u_pad_right_dac_i3 (.pad (dac_i[3]), .from_core (dac_i_out[3]));
    pad_out u_pad_right_dac_i2 (.pad (dac_i[2]), .from_core (dac_i_out[2]));
    pad_out u_pad_right_dac_i1 (.pad (dac_i[1]), .from_core (dac_i_out[1]));
    pad_out u_pad_right_dac_i0 (.pad (dac_i[0]), .from_core (dac_i_out[0]));

    // Left side, bottom to top
    (* keep *) pad_supply_vdd u_pad_left_vdd_0 ();
    (* keep *) pad_supply_vss u_pad_left_vss_0 ();
    (* keep *) pad_supply_iovdd u_pad_left_iovdd_0 ();
    (* keep *) pad_supply_iovss u_pad_left_iovss_0 ();
    pad_in  u_pad_left_rst_n (.pad (rst_n), .to_core (rst_n_in));
    pad_in  u_pad_left_bst_clk (.pad (bst_clk), .to_core (bst_clk_in));
    pad_in  u_pad_left_bst_valid (.pad (bst_valid), .to_core (bst_valid_in));
    pad_in  u_pad_left_bst_frame (.pad (bst_frame), .to_core (bst_frame_in));
    pad_in  u_pad_left_bst_data7 (.pad (bst_data[7]), .to_core (bst_data_in[7]));
    pad_in  u_pad_left_bst_data6 (.pad (bst_data[6]), .to_core (bst_data_in[6]));
    pad_in  u_pad_left_bst_data5 (.pad (bst_data[5]), .to_core (bst_data_in[5]));
    pad_in  u_pad_left_bst_data4 (.pad (bst_data[4]), .to_core (bst_data_in[4]));
    pad_in  u_pad_left_bst_data3 (.pad (bst_data[3]), .to_core (bst_data_in[3]));
    pad_in  u_pad_left_bst_data2 (.pad (bst_data[2]), .to_core (bst_data_in[2]));
    pad_in  u_pad_left_bst_data1 (.pad (bst_data[1]), .to_core (bst_data_in[1]));
    pad_in  u_pad_left_bst_data0 (.pad (bst_data[0]), .to_core (bst_data_in[0]));
    (* keep *) pad_supply_vdd u_pad_left_vdd_1 ();
    (* keep *) pad_supply_vss u_pad_left_vss_1 ();
    (* keep *) pad_supply_vdd u_pad_left_vdd_2 ();
    (* keep *) pad_supply_vss u_pad_left_vss_2 ();

    // Top side, left to right
    (* keep *) pad_supply_vdd u_pad_top_vdd_0 ();
    (* keep *) pad_supply_vss u_pad_top_vss_0 ();
    (* keep *) pad_supply_iovdd u_pad_top_iovdd_0 ();
    (* keep *) pad_supply_iovss u_pad_top_iovss_0 ();
    pad_in  u_pad_top_spi_sclk (.pad (spi_sclk), .to_core (spi_sclk_in));
    pad_in  u_pad_top_spi_cs_n (.pad (spi_cs_n), .to_core (spi_cs_n_in));
    pad_in  u_pad_top_spi_mosi (.pad (spi_mosi), .to_core (spi_mosi_in));
    pad_out u_pad_top_spi_miso (.pad (spi_miso), .from_core (spi_miso_out));
    pad_in  u_pad_top_test_mode (.pad (test_mode), .to_core (test_mode_in));
    pad_in  u_pad_top_scan_en (.pad (scan_en), .to_core (scan_en_in));
    pad_in  u_pad_top_scan_in2 (.pad (scan_in[2]), .to_core (scan_link[0][2]));
    pad_in  u_pad_top_scan_in1 (.pad (scan_in[1]), .to_core (scan_link[0][1]));
    pad_in  u_pad_top_scan_in0 (.pad (scan_in[0]), .to_core (scan_link[0][0]));
    pad_out u_pad_top_scan_out2 (.pad (scan_out[2]), .from_core (scan_link[4][2]));
    pad_out u_pad_top_scan_out1 (.pad (scan_out[1]), .from_core (scan_link[4][1]));
    pad_out u_pad_top_scan_out0 (.pad (scan_out[0]), .from_core (scan_link[4][0]));
    (* keep *) pad_supply_vdd u_pad_top_vdd_1 ();
    (* keep *) pad_supply_vss u_pad_top_vss_1 ();
    (* keep *) pad_supply_iovdd u_pad_top_iovdd_1 ();
    (* keep *) pad_supply_iovss u_pad_top_iovss_1 ();

    // Clocks and resets
    logic core_rst_n;
    logic bst_domain_clk;
    logic bst_rst_n;
    logic spi_domain_clk;
    logic spi_rst_n;
    logic spi_frame_rst_n;
    logic phase;

    clock_reset u_clock_reset (
        .core_clk        (clk),
        .bst_clk         (bst_clk_in),
        .spi_sclk        (spi_sclk_in),
        .rst_n           (rst_n_in),
        .spi_cs_n        (spi_cs_n_in),
        .test_mode       (test_mode_in),
        .core_rst_n      (core_rst_n),
        .bst_domain_clk  (bst_domain_clk),
        .bst_rst_n       (bst_rst_n),
        .spi_domain_clk  (spi_domain_clk),
        .spi_rst_n       (spi_rst_n),
        .spi_frame_rst_n (spi_frame_rst_n),
        .phase           (phase),
        .dac_clk         (dac_clk_out)
    );

    // Burst port
    logic        word_valid;
    logic [27:0] word_data;
    logic        word_pop;
    logic        overflow;
    logic        frame_align;
    logic [3:0]  bw_valid;
    logic        bw_carrier;
    logic [8:0]  bw_addr;
    logic [15:0] bw_data;

    burst_rx u_burst_rx (
        .bst_clk     (bst_domain_clk),
        .bst_rst_n   (bst_rst_n),
        .scan_en     (scan_en_in),
        .bst_valid   (bst_valid_in),
        .bst_data    (bst_data_in),
        .bst_frame   (bst_frame_in),
        .clk         (clk),
        .rst_n       (core_rst_n),
        .word_pop    (word_pop),
        .word_valid  (word_valid),
        .word_data   (word_data),
        .overflow    (overflow),
        .frame_align (frame_align)
    );

    burst_writer u_burst_writer (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en_in),
        .word_valid (word_valid),
        .word_data  (word_data),
        .word_pop   (word_pop),
        .bw_valid   (bw_valid),
        .bw_carrier (bw_carrier),
        .bw_addr    (bw_addr),
        .bw_data    (bw_data)
    );

    // Host interface
    logic        host_req;
    logic        host_write;
    logic [14:0] host_addr;
    logic [31:0] host_wdata;
    logic        host_done;
    logic [31:0] host_rdata;

    spi_slave u_spi_slave (
        .spi_clk         (spi_domain_clk),
        .spi_rst_n       (spi_rst_n),
        .spi_frame_rst_n (spi_frame_rst_n),
        .scan_en         (scan_en_in),
        .spi_mosi        (spi_mosi_in),
        .spi_miso        (spi_miso_out),
        .clk             (clk),
        .rst_n           (core_rst_n),
        .host_req        (host_req),
        .host_write      (host_write),
        .host_addr       (host_addr),
        .host_wdata      (host_wdata),
        .host_done       (host_done),
        .host_rdata      (host_rdata)
    );

    logic        mem_hop_request;
    logic        mem_ctx_request;
    logic        mem_write;
    logic [1:0]  mem_hop_macro;
    logic [7:0]  mem_hop_addr;
    logic [5:0]  mem_ctx_addr;
    logic        mem_ctx_upper;
    logic [31:0] mem_wdata;
    logic [31:0] hop_rdata [4];
    logic [63:0] ctx_rdata;
    logic        tb_load_request;
    logic        tb_load_pending;
    logic [21:0] tb_fn;
    logic [2:0]  tb_tn;
    logic        tb_converting;
    logic        run;
    logic [21:0] now_fn;
    logic [2:0]  now_tn;
    logic [11:0] gain;
    logic        engine_busy;

    reg_file u_reg_file (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en_in),
        .host_req        (host_req),
        .host_write      (host_write),
        .host_addr       (host_addr),
        .host_wdata      (host_wdata),
        .host_done       (host_done),
        .host_rdata      (host_rdata),
        .mem_hop_request (mem_hop_request),
        .mem_ctx_request (mem_ctx_request),
        .mem_write       (mem_write),
        .mem_hop_macro   (mem_hop_macro),
        .mem_hop_addr    (mem_hop_addr),
        .mem_ctx_addr    (mem_ctx_addr),
        .mem_ctx_upper   (mem_ctx_upper),
        .mem_wdata       (mem_wdata),
        .hop_rdata       (hop_rdata),
        .ctx_rdata       (ctx_rdata),
        .tb_load_request (tb_load_request),
        .tb_load_pending (tb_load_pending),
        .tb_converting   (tb_converting),
        .run             (run),
        .tb_fn           (tb_fn),
        .tb_tn           (tb_tn),
        .now_fn          (now_fn),
        .now_tn          (now_tn),
        .gain            (gain),
        .overflow        (overflow),
        .engine_busy     (engine_busy)
    );

    // Time base
    logic        slot_strobe;
    logic        engine_start;
    logic [3:0]  slot_id;
    logic [21:0] next_fn;
    logic [2:0]  access_tn;
    logic [5:0]  next_t1r;
    logic [4:0]  next_t2;
    logic [5:0]  next_t3;

    time_base u_time_base (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en_in),
        .phase           (phase),
        .frame_align     (frame_align),
        .load_request    (tb_load_request),
        .load_fn         (tb_fn),
        .load_tn         (tb_tn),
        .load_pending    (tb_load_pending),
        .converting      (tb_converting),
        .slot_strobe     (slot_strobe),
        .engine_start    (engine_start),
        .slot_id         (slot_id),
        .now_fn          (now_fn),
        .now_tn          (now_tn),
        .next_fn         (next_fn),
        .access_tn       (access_tn),
        .next_t1r        (next_t1r),
        .next_t2         (next_t2),
        .next_t3         (next_t3)
    );

    // Hopping engine and its SRAMs
    logic [3:0]  hop_ram_read;
    logic [3:0]  hop_ram_write;
    logic [7:0]  hop_ram_addr;
    logic [31:0] hop_ram_wdata;
    logic        ctx_ram_read;
    logic        ctx_ram_write;
    logic [5:0]  ctx_ram_addr;
    logic [63:0] ctx_ram_wdata;
    logic [63:0] ctx_ram_mask;
    logic        shadow_valid;
    logic [2:0]  shadow_carrier;
    logic [47:0] shadow_data;

    hop_engine u_hop_engine (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en_in),
        .start            (engine_start),
        .run              (run),
        .busy             (engine_busy),
        .next_fn          (next_fn),
        .access_tn        (access_tn),
        .next_t1r         (next_t1r),
        .next_t2          (next_t2),
        .next_t3          (next_t3),
        .host_hop_request (mem_hop_request),
        .host_ctx_request (mem_ctx_request),
        .host_write       (mem_write),
        .host_hop_macro   (mem_hop_macro),
        .host_hop_addr    (mem_hop_addr),
        .host_ctx_addr    (mem_ctx_addr),
        .host_ctx_upper   (mem_ctx_upper),
        .host_wdata       (mem_wdata),
        .hop_ram_read     (hop_ram_read),
        .hop_ram_write    (hop_ram_write),
        .hop_ram_addr     (hop_ram_addr),
        .hop_ram_wdata    (hop_ram_wdata),
        .hop_ram_rdata    (hop_rdata),
        .ctx_ram_read     (ctx_ram_read),
        .ctx_ram_write    (ctx_ram_write),
        .ctx_ram_addr     (ctx_ram_addr),
        .ctx_ram_wdata    (ctx_ram_wdata),
        .ctx_ram_mask     (ctx_ram_mask),
        .ctx_ram_rdata    (ctx_rdata[32:0]),
        .shadow_valid     (shadow_valid),
        .shadow_carrier   (shadow_carrier),
        .shadow_data      (shadow_data)
    );

    hop_ram u_hop_ram0 (
        .clk   (clk),
        .rst_n (core_rst_n),
        .read  (hop_ram_read[0]),
        .write (hop_ram_write[0]),
        .addr  (hop_ram_addr),
        .wdata (hop_ram_wdata),
        .rdata (hop_rdata[0])
    );

    hop_ram u_hop_ram1 (
        .clk   (clk),
        .rst_n (core_rst_n),
        .read  (hop_ram_read[1]),
        .write (hop_ram_write[1]),
        .addr  (hop_ram_addr),
        .wdata (hop_ram_wdata),
        .rdata (hop_rdata[1])
    );

    hop_ram u_hop_ram2 (
        .clk   (clk),
        .rst_n (core_rst_n),
        .read  (hop_ram_read[2]),
        .write (hop_ram_write[2]),
        .addr  (hop_ram_addr),
        .wdata (hop_ram_wdata),
        .rdata (hop_rdata[2])
    );

    hop_ram u_hop_ram3 (
        .clk   (clk),
        .rst_n (core_rst_n),
        .read  (hop_ram_read[3]),
        .write (hop_ram_write[3]),
        .addr  (hop_ram_addr),
        .wdata (hop_ram_wdata),
        .rdata (hop_rdata[3])
    );

    ctx_ram u_ctx_ram (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .read     (ctx_ram_read),
        .write    (ctx_ram_write),
        .addr     (ctx_ram_addr),
        .wdata    (ctx_ram_wdata),
        .bit_mask (ctx_ram_mask),
        .rdata    (ctx_rdata)
    );

    // Slot contexts to the partitions
    logic [3:0]  ctx_valid;
    logic        ctx_carrier;
    logic [47:0] ctx_data;
    logic [3:0]  ctx_load;
    logic [3:0]  ctx_slot;

    ctx_broadcast u_ctx_broadcast (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en_in),
        .slot_strobe    (slot_strobe),
        .slot_id        (slot_id),
        .engine_busy    (engine_busy),
        .shadow_valid   (shadow_valid),
        .shadow_carrier (shadow_carrier),
        .shadow_data    (shadow_data),
        .ctx_valid      (ctx_valid),
        .ctx_carrier    (ctx_carrier),
        .ctx_data       (ctx_data),
        .ctx_load       (ctx_load),
        .ctx_slot       (ctx_slot)
    );

    // Modulator partitions
    logic [3:0]         smp_valid;
    logic signed [17:0] smp_i [4];
    logic signed [17:0] smp_q [4];

    modulator u_mod0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .bw_valid    (bw_valid[0]),
        .bw_carrier  (bw_carrier),
        .bw_addr     (bw_addr),
        .bw_data     (bw_data),
        .ctx_valid   (ctx_valid[0]),
        .ctx_carrier (ctx_carrier),
        .ctx_data    (ctx_data),
        .ctx_load    (ctx_load[0]),
        .ctx_slot    (ctx_slot),
        .smp_valid   (smp_valid[0]),
        .smp_i       (smp_i[0]),
        .smp_q       (smp_q[0]),
        .test_mode   (test_mode_in),
        .scan_en     (scan_en_in),
        .scan_in     (scan_link[0]),
        .scan_out    (scan_link[1])
    );

    modulator u_mod1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .bw_valid    (bw_valid[1]),
        .bw_carrier  (bw_carrier),
        .bw_addr     (bw_addr),
        .bw_data     (bw_data),
        .ctx_valid   (ctx_valid[1]),
        .ctx_carrier (ctx_carrier),
        .ctx_data    (ctx_data),
        .ctx_load    (ctx_load[1]),
        .ctx_slot    (ctx_slot),
        .smp_valid   (smp_valid[1]),
        .smp_i       (smp_i[1]),
        .smp_q       (smp_q[1]),
        .test_mode   (test_mode_in),
        .scan_en     (scan_en_in),
        .scan_in     (scan_link[1]),
        .scan_out    (scan_link[2])
    );

    modulator u_mod2 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .bw_valid    (bw_valid[2]),
        .bw_carrier  (bw_carrier),
        .bw_addr     (bw_addr),
        .bw_data     (bw_data),
        .ctx_valid   (ctx_valid[2]),
        .ctx_carrier (ctx_carrier),
        .ctx_data    (ctx_data),
        .ctx_load    (ctx_load[2]),
        .ctx_slot    (ctx_slot),
        .smp_valid   (smp_valid[2]),
        .smp_i       (smp_i[2]),
        .smp_q       (smp_q[2]),
        .test_mode   (test_mode_in),
        .scan_en     (scan_en_in),
        .scan_in     (scan_link[2]),
        .scan_out    (scan_link[3])
    );

    modulator u_mod3 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .bw_valid    (bw_valid[3]),
        .bw_carrier  (bw_carrier),
        .bw_addr     (bw_addr),
        .bw_data     (bw_data),
        .ctx_valid   (ctx_valid[3]),
        .ctx_carrier (ctx_carrier),
        .ctx_data    (ctx_data),
        .ctx_load    (ctx_load[3]),
        .ctx_slot    (ctx_slot),
        .smp_valid   (smp_valid[3]),
        .smp_i       (smp_i[3]),
        .smp_q       (smp_q[3]),
        .test_mode   (test_mode_in),
        .scan_en     (scan_en_in),
        .scan_in     (scan_link[3]),
        .scan_out    (scan_link[4])
    );

    // Output datapath, I and Q alike
    logic               sum_i_valid;
    logic               sum_q_valid;
    logic signed [19:0] sum_i;
    logic signed [19:0] sum_q;
    logic               filtered_i_valid;
    logic               filtered_q_valid;
    logic signed [21:0] filtered_i;
    logic signed [21:0] filtered_q;

    wideband_sum u_wideband_sum_i (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en_in),
        .partition_valid  (smp_valid),
        .partition_sample (smp_i),
        .sum_valid        (sum_i_valid),
        .sum              (sum_i)
    );

    wideband_sum u_wideband_sum_q (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en_in),
        .partition_valid  (smp_valid),
        .partition_sample (smp_q),
        .sum_valid        (sum_q_valid),
        .sum              (sum_q)
    );

    inv_sinc u_inv_sinc_i (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en_in),
        .sample_valid (sum_i_valid),
        .sample       (sum_i),
        .out_valid    (filtered_i_valid),
        .out          (filtered_i)
    );

    inv_sinc u_inv_sinc_q (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en_in),
        .sample_valid (sum_q_valid),
        .sample       (sum_q),
        .out_valid    (filtered_q_valid),
        .out          (filtered_q)
    );

    output_stage u_output_stage_i (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en_in),
        .phase        (phase),
        .sample_valid (filtered_i_valid),
        .sample       (filtered_i),
        .gain         (gain),
        .dac_code     (dac_i_out)
    );

    output_stage u_output_stage_q (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en_in),
        .phase        (phase),
        .sample_valid (filtered_q_valid),
        .sample       (filtered_q),
        .gain         (gain),
        .dac_code     (dac_q_out)
    );

endmodule
