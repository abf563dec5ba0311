// CIC interpolator, partition mutant 10
// Sign-off mutant 10 of the partition's draw (all) as RTL: x_valid stuck at 1 as the load condition of the gated x delay bank, written as if (1'b1)

module cic_interp_m10 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               x_valid,
  input  logic               x_lead,
  input  logic               x_first,
  input  logic signed [14:0] x,
  input  logic               scan_en,
  output logic               mark,
  output logic               mark_first,
  output logic               y_first,
  output logic signed [15:0] y
);

  logic signed [14:0] x_newest;
  logic signed [14:0] x_older;
  logic               c1_valid;
  logic               c1_lead;
  logic               c1_first;
  logic signed [15:0] c1;
  logic signed [15:0] c1_newest;
  logic signed [15:0] c1_older;
  logic               c2_valid;
  logic               c2_lead;
  logic               c2_first;
  logic signed [16:0] c2;
  logic signed [16:0] c2_newest;
  logic signed [16:0] c2_older;
  logic               u_lead;
  logic               u_first;
  logic signed [17:0] u;
  logic               clk_x_delay;
  logic               clk_c1_delay;
  logic               clk_c2_delay;

  logic signed [23:0] i1_newest;
  logic signed [23:0] i1_older;
  logic               i1_first;
  logic signed [23:0] i2_newest;
  logic signed [23:0] i2_older;
  logic               i2_first;
  logic signed [23:0] i3_newest;
  logic signed [23:0] i3_older;
  logic               i3_first;

  // Combs at the input rate
  // I and Q pass in consecutive cycles, so each delay is a pair of
  // registers that shifts only with valid data.
  clock_gate u_gate_x_delay (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (x_valid),
    .test_en (scan_en),
    .gclk    (clk_x_delay)
  );

  always_ff @(posedge clk_x_delay or negedge rst_n) begin
    if (!rst_n) begin
      x_newest <= '0;
      x_older <= '0;
    end else if (1'b1) begin
      x_newest <= x;
      x_older <= x_newest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_lead <= 1'b0;
      c1_first <= 1'b0;
      c1 <= '0;
    end else begin
      c1_valid <= x_valid;
      c1_lead <= x_lead;
      c1_first <= x_first;
      c1 <= 16'(x) - (x_first ? 16'sd0 : 16'(x_older));
    end
  end

  clock_gate u_gate_c1_delay (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (c1_valid),
    .test_en (scan_en),
    .gclk    (clk_c1_delay)
  );

  always_ff @(posedge clk_c1_delay or negedge rst_n) begin
    if (!rst_n) begin
      c1_newest <= '0;
      c1_older <= '0;
    end else if (c1_valid) begin
      c1_newest <= c1;
      c1_older <= c1_newest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c2_lead <= 1'b0;
      c2_first <= 1'b0;
      c2 <= '0;
    end else begin
      c2_valid <= c1_valid;
      c2_lead <= c1_lead;
      c2_first <= c1_first;
      c2 <= 17'(c1) - (c1_first ? 17'sd0 : 17'(c1_older));
    end
  end

  // Third comb, zero-stuffed to the output rate
  clock_gate u_gate_c2_delay (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (c2_valid),
    .test_en (scan_en),
    .gclk    (clk_c2_delay)
  );

  always_ff @(posedge clk_c2_delay or negedge rst_n) begin
    if (!rst_n) begin
      c2_newest <= '0;
      c2_older <= '0;
    end else if (c2_valid) begin
      c2_newest <= c2;
      c2_older <= c2_newest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_lead <= 1'b0;
      u_first <= 1'b0;
      u <= '0;
    end else begin
      u_lead <= c2_valid & c2_lead;
      u_first <= c2_valid & c2_first;
      if (c2_valid) begin
        u <= 18'(c2) - (c2_first ? 18'sd0 : 18'(c2_older));
      end else begin
        u <= '0;
      end
    end
  end

  assign mark = u_lead;
  assign mark_first = u_lead & u_first;

  // Integrators at the output rate, I and Q interleaved
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i1_newest <= '0;
      i1_older <= '0;
      i1_first <= 1'b0;
      i2_newest <= '0;
      i2_older <= '0;
      i2_first <= 1'b0;
      i3_newest <= '0;
      i3_older <= '0;
      i3_first <= 1'b0;
    end else begin
      i1_newest <= (u_first ? 24'sd0 : i1_older) + 24'(u);
      i1_older <= i1_newest;
      i1_first <= u_first;
      i2_newest <= (i1_first ? 24'sd0 : i2_older) + i1_newest;
      i2_older <= i2_newest;
      i2_first <= i1_first;
      i3_newest <= (i2_first ? 24'sd0 : i3_older) + i2_newest;
      i3_older <= i3_newest;
      i3_first <= i2_first;
    end
  end

  // Scale by 1/32 with rounding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
      y_first <= 1'b0;
    end else begin
      y <= 16'((21'(signed'(i3_newest[23:4])) + 21'sd1) >>> 1);
      y_first <= i3_first;
    end
  end

endmodule
