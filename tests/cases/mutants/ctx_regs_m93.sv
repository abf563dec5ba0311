// Slot context registers, sign-off mutant 93
// Sign-off mutant 93 of the chip's draw (control) as RTL: ctx_valid stuck at 1 as the load condition of the shadow bank, written as if (1'b1)

module ctx_regs_m93 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctx_valid,
  input  logic [41:0] ctx_data,
  input  logic        restart,
  input  logic        scan_en,
  output logic [31:0] freq,
  output logic [7:0]  power,
  output logic        mod,
  output logic        en
);

  logic [31:0] shadow_freq;
  logic [7:0]  shadow_power;
  logic        shadow_mod;
  logic        shadow_en;
  logic        clk_shadow;
  logic        clk_active;

  // Shadow context, written during the slot before
  clock_gate u_gate_shadow (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (ctx_valid),
    .test_en (scan_en),
    .gclk    (clk_shadow)
  );

  always_ff @(posedge clk_shadow or negedge rst_n) begin
    if (!rst_n) begin
      shadow_freq <= '0;
      shadow_power <= '0;
      shadow_mod <= 1'b0;
      shadow_en <= 1'b0;
    end else if (1'b1) begin
      shadow_freq <= ctx_data[31:0];
      shadow_power <= ctx_data[39:32];
      shadow_mod <= ctx_data[40];
      shadow_en <= ctx_data[41];
    end
  end

  // Active context
  clock_gate u_gate_active (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (restart),
    .test_en (scan_en),
    .gclk    (clk_active)
  );

  always_ff @(posedge clk_active or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
      power <= '0;
      mod <= 1'b0;
      en <= 1'b0;
    end else if (restart) begin
      freq <= shadow_freq;
      power <= shadow_power;
      mod <= shadow_mod;
      en <= shadow_en;
    end
  end

endmodule
