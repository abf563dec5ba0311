// Modulator partition

module modulator #(
  parameter int CARRIERS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bw_valid,
  input  logic               bw_carrier,
  input  logic [8:0]         bw_addr,
  input  logic [15:0]        bw_data,
  input  logic               ctx_valid,
  input  logic               ctx_carrier,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]        ctx_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               ctx_load,
  input  logic [3:0]         ctx_slot,
  output logic               smp_valid,
  output logic signed [17:0] smp_i,
  output logic signed [17:0] smp_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]         scan_out
);

  logic        bw_valid_q;
  logic        bw_carrier_q;
  logic [8:0]  bw_addr_q;
  logic [15:0] bw_data_q;
  logic        ctx_valid_q;
  logic        ctx_carrier_q;
  logic [41:0] ctx_data_q;
  logic        ctx_load_q;
  logic [3:0]  ctx_slot_q;
  logic        phase;
  logic [3:0]  slot;

  logic [CARRIERS-1:0]       lane_write;
  logic [CARRIERS-1:0]       lane_context;
  logic [CARRIERS-1:0][15:0] lane_sample;

  // Register the input ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bw_valid_q <= 1'b0;
      ctx_valid_q <= 1'b0;
      ctx_carrier_q <= 1'b0;
      ctx_data_q <= '0;
      ctx_load_q <= 1'b0;
      ctx_slot_q <= '0;
    end else begin
      bw_valid_q <= bw_valid;
      ctx_valid_q <= ctx_valid;
      ctx_carrier_q <= ctx_carrier;
      ctx_data_q <= ctx_data[41:0];
      ctx_load_q <= ctx_load;
      ctx_slot_q <= ctx_slot;
    end
  end

  // Register the burst word without a reset
  // A reset clears bw_valid_q alone, so a write in flight keeps its lane,
  // address and data.
  always_ff @(posedge clk) begin
    bw_carrier_q <= bw_carrier;
    bw_addr_q <= bw_addr;
    bw_data_q <= bw_data;
  end

  // Sample phase and active slot
  // The phase is forced at every load so that lane time 0 falls on phase 0,
  // whatever the reset release did.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      slot <= '0;
    end else begin
      phase <= ~phase & ~ctx_load_q;
      if (ctx_load_q) begin
        slot <= ctx_slot_q;
      end
    end
  end

  // Lanes
  for (genvar lane = 0; lane < CARRIERS; lane++) begin : g_lane
    assign lane_write[lane] = bw_valid_q & (bw_carrier_q == 1'(lane));
    assign lane_context[lane] = ctx_valid_q & (ctx_carrier_q == 1'(lane));

    carrier_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .phase      (phase),
      .restart    (ctx_load_q),
      .slot       (slot),
      .bw_valid   (lane_write[lane]),
      .bw_addr    (bw_addr_q),
      .bw_data    (bw_data_q),
      .ctx_valid  (lane_context[lane]),
      .ctx_data   (ctx_data_q),
      .scan_en    (scan_en),
      .sample     (lane_sample[lane])
    );
  end

  carrier_sum #(
    .CARRIERS (CARRIERS)
  ) u_sum (
    .clk       (clk),
    .rst_n     (rst_n),
    .phase     (phase),
    .sample    (lane_sample),
    .scan_en   (scan_en),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
