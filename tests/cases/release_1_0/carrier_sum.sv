// Carrier sum, release 1.0
// Release 1.0 source of carrier_sum, the reference for the gate proofs

module carrier_sum #(
  parameter int CARRIERS = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             phase,
  input  logic [CARRIERS-1:0][15:0]        sample,
  output logic                             smp_valid,
  output logic signed [17:0]               smp_i,
  output logic signed [17:0]               smp_q
);

  logic signed [17:0] total;
  logic signed [17:0] total_i;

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
      total_i <= '0;
      smp_i <= '0;
      smp_q <= '0;
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= phase;
      if (!phase) begin
        total_i <= total;
      end else begin
        smp_i <= total_i;
        smp_q <= total;
      end
    end
  end

endmodule
