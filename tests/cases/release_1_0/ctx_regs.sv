// Slot context registers, release 1.0
// Release 1.0 source of ctx_regs, the reference for the gate proofs

module ctx_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctx_valid,
  input  logic [41:0] ctx_data,
  input  logic        restart,
  output logic [31:0] freq,
  output logic [7:0]  power,
  output logic        mod,
  output logic        en
);

  logic [31:0] shadow_freq;
  logic [7:0]  shadow_power;
  logic        shadow_mod;
  logic        shadow_en;

  // Shadow context, written during the slot before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_freq <= '0;
      shadow_power <= '0;
      shadow_mod <= 1'b0;
      shadow_en <= 1'b0;
    end else if (ctx_valid) begin
      shadow_freq <= ctx_data[31:0];
      shadow_power <= ctx_data[39:32];
      shadow_mod <= ctx_data[40];
      shadow_en <= ctx_data[41];
    end
  end

  // Active context
  always_ff @(posedge clk or negedge rst_n) begin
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
