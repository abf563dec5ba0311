// NCO and complex mixer

module nco_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               phase,
  input  logic [31:0]        freq,
  input  logic               en,
  input  logic               first,
  input  logic signed [15:0] b,
  input  logic               scan_en,
  output logic signed [15:0] o
);

  logic [31:0]        slot_freq;
  logic [15:0]        phase_low;
  logic               phase_carry;
  logic [15:0]        phase_high;
  logic [16:0]        low_sum;
  logic [9:0]         angle;
  logic [1:0]         quadrant;
  logic [7:0]         rom_addr;
  logic [14:0]        magnitude;
  logic [14:0]        cos_mag;
  logic               cos_neg;
  logic [14:0]        mag_a;
  logic [14:0]        mag_b;
  logic               neg_a;
  logic               neg_b;
  logic signed [15:0] b_i;
  logic signed [15:0] b_i_pair;
  logic signed [15:0] b_q_pair;
  logic               phase_zero;
  logic               freq_load;
  logic               clk_slot_freq;
  logic               clk_phase_low;
  logic               clk_phase_high;
  logic               clk_even;
  logic               clk_pair;

  logic signed [23:0] part_a_low;
  logic signed [23:0] part_a_high;
  logic signed [23:0] part_b_low;
  logic signed [23:0] part_b_high;
  logic               part_neg_a;
  logic               part_neg_b;
  logic signed [31:0] prod_a;
  logic signed [31:0] prod_b;
  logic               prod_neg_a;
  logic               prod_neg_b;
  logic [31:0]        term_a;
  logic [31:0]        term_b;
  logic [15:0]        low_total;
  logic [1:0]         low_carry;
  logic [17:0]        high_a;
  logic [17:0]        high_b;
  logic signed [17:0] total;

  // Phase accumulator in two 16-bit halves
  // The low half adds on phase 0 and the high half on phase 1, so the angle
  // of sample j is stable over both cycles of its lookup. The frequency word
  // is copied with sample 0 of a slot, after the previous slot has drained.
  // A disabled lane takes 0, so that an unknown word cannot turn its zero
  // samples unknown through the sine table in four-state simulation.
  assign low_sum = {1'b0, phase_low} + {1'b0, slot_freq[15:0]};
  assign phase_zero = ~phase;
  assign freq_load = phase_zero & first;

  // Frequency word of the slot
  clock_gate u_gate_slot_freq (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (freq_load),
    .test_en (scan_en),
    .gclk    (clk_slot_freq)
  );

  always_ff @(posedge clk_slot_freq or negedge rst_n) begin
    if (!rst_n) begin
      slot_freq <= '0;
    end else if (freq_load) begin
      slot_freq <= en ? freq : '0;
    end
  end

  // Low half on phase 0
  clock_gate u_gate_phase_low (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (phase_zero),
    .test_en (scan_en),
    .gclk    (clk_phase_low)
  );

  always_ff @(posedge clk_phase_low or negedge rst_n) begin
    if (!rst_n) begin
      phase_low <= '0;
      phase_carry <= 1'b0;
    end else if (phase_zero) begin
      if (first) begin
        phase_low <= '0;
        phase_carry <= 1'b0;
      end else begin
        phase_low <= low_sum[15:0];
        phase_carry <= low_sum[16];
      end
    end
  end

  // High half on phase 1
  clock_gate u_gate_phase_high (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (phase),
    .test_en (scan_en),
    .gclk    (clk_phase_high)
  );

  always_ff @(posedge clk_phase_high or negedge rst_n) begin
    if (!rst_n) begin
      phase_high <= '0;
    end else if (phase) begin
      if (first) begin
        phase_high <= '0;
      end else begin
        phase_high <= phase_high + slot_freq[31:16] + {15'd0, phase_carry};
      end
    end
  end

  // Look up cosine on phase 0 and sine on phase 1
  assign angle = phase_high[15:6];
  assign quadrant = angle[9:8] + {1'b0, ~phase};
  assign rom_addr = quadrant[0] ? ~angle[7:0] : angle[7:0];

  sine_rom u_sine (
    .addr (rom_addr),
    .data (magnitude)
  );

  // Pair the operands of one sample
  // Phase 0 forms b_i cos - b_q sin and phase 1 forms b_i sin + b_q cos, so
  // the table operands swap places after phase 0. Signs of the table values
  // are applied in the sum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_a <= '0;
      mag_b <= '0;
      neg_a <= 1'b0;
      neg_b <= 1'b0;
    end else if (!phase) begin
      mag_a <= mag_b;
      mag_b <= mag_a;
      neg_a <= ~neg_b;
      neg_b <= neg_a;
    end else begin
      mag_a <= cos_mag;
      mag_b <= magnitude;
      neg_a <= cos_neg;
      neg_b <= ~quadrant[1];
    end
  end

  // Keep the cosine and b_i of phase 0
  clock_gate u_gate_even (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (phase_zero),
    .test_en (scan_en),
    .gclk    (clk_even)
  );

  always_ff @(posedge clk_even or negedge rst_n) begin
    if (!rst_n) begin
      cos_mag <= '0;
      cos_neg <= 1'b0;
      b_i <= '0;
    end else if (phase_zero) begin
      cos_mag <= magnitude;
      cos_neg <= quadrant[1];
      b_i <= b;
    end
  end

  // Take both halves of the sample on phase 1
  clock_gate u_gate_pair (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (phase),
    .test_en (scan_en),
    .gclk    (clk_pair)
  );

  always_ff @(posedge clk_pair or negedge rst_n) begin
    if (!rst_n) begin
      b_i_pair <= '0;
      b_q_pair <= '0;
    end else if (phase) begin
      b_i_pair <= b_i;
      b_q_pair <= b;
    end
  end

  // Multiply in two halves of each magnitude
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_a_low <= '0;
      part_a_high <= '0;
      part_b_low <= '0;
      part_b_high <= '0;
      part_neg_a <= 1'b0;
      part_neg_b <= 1'b0;
    end else begin
      part_a_low <= 24'(b_i_pair) * 24'(signed'({1'b0, mag_a[7:0]}));
      part_a_high <= 24'(b_i_pair) * 24'(signed'({1'b0, mag_a[14:8]}));
      part_b_low <= 24'(b_q_pair) * 24'(signed'({1'b0, mag_b[7:0]}));
      part_b_high <= 24'(b_q_pair) * 24'(signed'({1'b0, mag_b[14:8]}));
      part_neg_a <= neg_a;
      part_neg_b <= neg_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_a <= '0;
      prod_b <= '0;
      prod_neg_a <= 1'b0;
      prod_neg_b <= 1'b0;
    end else begin
      prod_a <= {part_a_high + (part_a_low >>> 8), part_a_low[7:0]};
      prod_b <= {part_b_high + (part_b_low >>> 8), part_b_low[7:0]};
      prod_neg_a <= part_neg_a;
      prod_neg_b <= part_neg_b;
    end
  end

  // Add with rounding, low 14 bits first
  // A negative term is its complement plus one, and both ones enter the low
  // half with the rounding constant, so its carry can reach 2.
  assign term_a = prod_neg_a ? ~prod_a : prod_a;
  assign term_b = prod_neg_b ? ~prod_b : prod_b;
  assign low_total = {2'b00, term_a[13:0]} + {2'b00, term_b[13:0]} + 16'd8192 + {15'd0, prod_neg_a} + {15'd0, prod_neg_b};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_carry <= '0;
      high_a <= '0;
      high_b <= '0;
    end else begin
      low_carry <= 2'(low_total >> 14);
      high_a <= term_a[31:14];
      high_b <= term_b[31:14];
    end
  end

  // High half and saturation
  assign total = signed'(high_a + high_b + {16'd0, low_carry});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      o <= '0;
    end else if (total > 18'sd32767) begin
      o <= 16'sd32767;
    end else if (total < -18'sd32768) begin
      o <= -16'sd32768;
    end else begin
      o <= total[15:0];
    end
  end

endmodule
