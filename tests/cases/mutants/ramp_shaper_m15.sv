// Ramp shaper, sign-off mutant 15
// Sign-off mutant 15 of the chip's draw (all) as RTL: bit 0 of the hold arm of slot_power stuck at 0, written as an else arm that clears slot_power[0]

module ramp_shaper_m15 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mod,
  input  logic               en,
  input  logic [7:0]         power,
  input  logic               mark,
  input  logic               mark_first,
  input  logic signed [15:0] y,
  input  logic               scan_en,
  output logic signed [15:0] b
);

  logic [11:0]        position;
  logic               table_mod;
  logic               power_load;
  logic [7:0]         slot_power;
  logic [6:0]         segment;
  logic [4:0]         rom_addr;
  logic [8:0]         rom_data;
  logic [8:0]         ramp;
  logic [8:0]         ramp_q;
  logic [12:0]        gain_low;
  logic [12:0]        gain_high;
  logic [15:0]        gain;
  logic signed [23:0] prod_low;
  logic signed [23:0] prod_high;
  logic signed [23:0] scaled;
  logic               clk_position;
  logic               clk_slot_power;

  // Ramp position, one step a shaper sample
  // The position runs four cycles ahead of the samples at the multiplier,
  // which covers the table and gain pipeline below. Modulation and power are
  // copied when sample 0 of a slot reaches the stage that uses them, because
  // the last samples of a slot that a load cuts short are still in flight.
  // The position holds at its end, past the ramp-down, in a stretched slot.
  clock_gate u_gate_position (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (mark),
    .test_en (scan_en),
    .gclk    (clk_position)
  );

  always_ff @(posedge clk_position or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (mark_first) begin
      position <= '0;
    end else if (mark && position != 12'hFFF) begin
      position <= position + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_mod <= 1'b0;
      power_load <= 1'b0;
    end else begin
      if (mark_first) begin
        table_mod <= mod;
      end
      power_load <= mark_first;
    end
  end

  clock_gate u_gate_slot_power (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (power_load),
    .test_en (scan_en),
    .gclk    (clk_slot_power)
  );

  always_ff @(posedge clk_slot_power or negedge rst_n) begin
    if (!rst_n) begin
      slot_power <= '0;
    end else if (power_load) begin
      slot_power <= en ? power : 8'd0;
    end else begin
      slot_power[0] <= 1'b0;
    end
  end

  // Ramp up over the first 32 positions, hold, ramp down from 2368
  assign segment = position[11:5];
  assign rom_addr = (segment == 7'd74) ? ~position[4:0] : position[4:0];

  ramp_rom u_ramp (
    .mod  (table_mod),
    .addr (rom_addr),
    .data (rom_data)
  );

  always_comb begin
    if (segment == 7'd0 || segment == 7'd74) begin
      ramp = rom_data;
    end else if (segment < 7'd74) begin
      ramp = 9'd256;
    end else begin
      ramp = 9'd0;
    end
  end

  // Gain in two halves of the power
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_q <= '0;
      gain_low <= '0;
      gain_high <= '0;
      gain <= '0;
    end else begin
      ramp_q <= ramp;
      gain_low <= 13'(ramp_q) * 13'(slot_power[3:0]);
      gain_high <= 13'(ramp_q) * 13'(slot_power[7:4]);
      gain <= 16'({gain_high, 4'b0000} + 17'(gain_low));
    end
  end

  // Apply the gain in two halves, then round off 16 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_low <= '0;
      prod_high <= '0;
      b <= '0;
    end else begin
      prod_low <= 24'(y) * 24'(signed'({1'b0, gain[7:0]}));
      prod_high <= 24'(y) * 24'(signed'({1'b0, gain[15:8]}));
      b <= 16'(scaled >>> 8);
    end
  end

  assign scaled = prod_high + (prod_low >>> 8) + 24'sd128;

endmodule
