// Carrier sum

module carrier_sum #(
  parameter int CARRIERS = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             phase,
  input  logic [CARRIERS-1:0][15:0]        sample,
  input  logic                             scan_en,
  output logic                             smp_valid,
  output logic signed [17:0]               smp_i,
  output logic signed [17:0]               smp_q
);

  logic signed [17:0] total;
  logic signed [17:0] total_i;
  logic               phase_zero;
  logic               clk_total_i;
  logic               clk_sample;

  // Add the lanes
  always_comb begin
    total = '0;
    for (int lane = 0; lane < CARRIERS; lane++) begin
      total = total + 18'(signed'(sample[lane]));
    end
  end

  // Hold I until Q arrives, then present both on phase 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= phase;
    end
  end

  assign phase_zero = ~phase;

  clock_gate u_gate_total_i (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (phase_zero),
    .test_en (scan_en),
    .gclk    (clk_total_i)
  );

  always_ff @(posedge clk_total_i or negedge rst_n) begin
    if (!rst_n) begin
      total_i <= '0;
    end else if (phase_zero) begin
      total_i <= total;
    end
  end

  clock_gate u_gate_sample (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (phase),
    .test_en (scan_en),
    .gclk    (clk_sample)
  );

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      smp_i <= '0;
      smp_q <= '0;
    end else if (phase) begin
      smp_i <= total_i;
      smp_q <= total;
    end
  end

endmodule
