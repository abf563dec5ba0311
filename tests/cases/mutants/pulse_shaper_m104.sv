// Linearized GMSK pulse shaper, partition mutant 104
// Sign-off mutant 104 of the partition's draw (control) as RTL: symbol_in_valid stuck at 1 as the load condition of the gated history bank, written as if (1'b1)

module pulse_shaper_m104 (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                en,
  input  logic [4:0]          slot_cycle,
  input  logic [11:0]         sample_index,
  input  logic                symbol_valid,
  input  logic [3:0]          symbol,
  input  logic                scan_en,
  output logic                x_valid,
  output logic                x_lead,
  output logic                x_first,
  output logic signed [14:0]  x
);

  logic             symbol_in_valid;
  logic [3:0]       symbol_in;
  logic [4:0][3:0]  history;
  logic             clk_history;

  logic             start;
  logic             first_issue;
  logic             busy;
  logic [3:0]       step;
  logic [3:0]       branch;
  logic [2:0]       depth;
  logic             enable;
  logic             clk_setup;

  logic             issue;
  logic             issue_item_first;
  logic [3:0]       issue_step;
  logic [3:0]       issue_branch;
  logic [2:0]       issue_depth;
  logic             issue_enable;
  logic [2:0]       term;
  logic [2:0]       history_index;
  logic [3:0]       point;
  logic [3:0]       table_index;
  logic signed [7:0] coefficient;
  logic [11:0]      tap;

  logic             coef_valid;
  logic             coef_lead;
  logic             coef_first;
  logic             coef_last;
  logic             coef_item_first;
  logic signed [7:0] coef_value;
  logic [11:0]      coef_tap;

  logic             part_valid;
  logic             part_lead;
  logic             part_first;
  logic             part_last;
  logic             part_item_first;
  logic signed [13:0] part_low;
  logic signed [13:0] part_high;

  logic             prod_valid;
  logic             prod_lead;
  logic             prod_first;
  logic             prod_last;
  logic             prod_item_first;
  logic signed [19:0] product;

  logic             acc_done;
  logic             acc_lead;
  logic             acc_item_first;
  logic signed [21:0] acc_newest;
  logic signed [21:0] acc_older;
  logic             clk_acc;

  // Take each new symbol into the history
  // The shift lands on the ninth cycle of the symbol's first sample, after
  // that sample has read its older taps and before it reads the new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_in_valid <= 1'b0;
      symbol_in <= '0;
    end else begin
      symbol_in_valid <= symbol_valid;
      symbol_in <= symbol;
    end
  end

  clock_gate u_gate_history (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (symbol_in_valid),
    .test_en (scan_en),
    .gclk    (clk_history)
  );

  always_ff @(posedge clk_history or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (1'b1) begin
      history <= {history[3:0], symbol_in};
    end
  end

  // Sequence the ten products of a sample
  // Sample q issues its products in lane cycles 30q to 30q+9, taps 4 down
  // to 0, I before Q. Sample 0 of a slot has only tap 0, issued in cycles 8
  // and 9 from the lane counter, so that the last sample of a slot cut short
  // by a load still finishes on the sequencer.
  assign start = (slot_cycle == 5'd0) && (sample_index != 12'd0);
  assign first_issue = (sample_index == 12'd0) && (slot_cycle[4:1] == 4'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 4'd1;
    end else if (busy) begin
      busy <= (step != 4'd9);
      step <= step + 4'd1;
    end
  end

  // Keep the sample's branch, depth and enable for its sequence
  clock_gate u_gate_setup (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (start),
    .test_en (scan_en),
    .gclk    (clk_setup)
  );

  always_ff @(posedge clk_setup or negedge rst_n) begin
    if (!rst_n) begin
      branch <= '0;
      depth <= '0;
      enable <= 1'b0;
    end else if (start) begin
      branch <= issue_branch;
      depth <= issue_depth;
      enable <= issue_enable;
    end
  end

  // Issue from the counter, the sequencer or the lone tap of sample 0
  // Depth is the number of older symbols the sample reaches, at most 4.
  always_comb begin
    issue = 1'b1;
    issue_step = step;
    issue_branch = branch;
    issue_depth = depth;
    issue_enable = enable;
    if (start) begin
      issue_step = 4'd0;
      issue_branch = sample_index[3:0];
      issue_depth = (sample_index[11:6] != 6'd0) ? 3'd4 : {1'b0, sample_index[5:4]};
      issue_enable = en;
    end else if (!busy) begin
      issue = first_issue;
      issue_step = {3'b100, slot_cycle[0]};
      issue_branch = 4'd0;
      issue_depth = 3'd0;
      issue_enable = en;
    end
  end

  assign issue_item_first = first_issue & ~start & ~busy;

  // Select the tap and its symbol
  // Before the history shift of a symbol's first sample, tap k sits at
  // history position k-1.
  assign term = 3'd4 - issue_step[3:1];
  assign history_index = (term == 3'd0) ? 3'd0 : (issue_branch == 4'd0) ? term - 3'd1 : term;

  always_comb begin
    case (history_index)
      3'd0: point = history[0];
      3'd1: point = history[1];
      3'd2: point = history[2];
      3'd3: point = history[3];
      default: point = history[4];
    endcase
  end

  // Constellation 127 cos(pi p/8), with the sine read four places back
  assign table_index = issue_step[0] ? point + 4'd12 : point;

  always_comb begin
    case (table_index)
      4'd0: coefficient = 8'sd127;
      4'd1: coefficient = 8'sd117;
      4'd2: coefficient = 8'sd90;
      4'd3: coefficient = 8'sd49;
      4'd4: coefficient = 8'sd0;
      4'd5: coefficient = -8'sd49;
      4'd6: coefficient = -8'sd90;
      4'd7: coefficient = -8'sd117;
      4'd8: coefficient = -8'sd127;
      4'd9: coefficient = -8'sd117;
      4'd10: coefficient = -8'sd90;
      4'd11: coefficient = -8'sd49;
      4'd12: coefficient = 8'sd0;
      4'd13: coefficient = 8'sd49;
      4'd14: coefficient = 8'sd90;
      default: coefficient = 8'sd117;
    endcase
  end

  c0_rom u_c0 (
    .addr (7'({term, issue_branch})),
    .data (tap)
  );

  // Register the operands
  // Taps before the first symbol and every tap of a disabled lane get a zero
  // coefficient. That also keeps unwritten SRAM words out of the sum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_lead <= 1'b0;
      coef_first <= 1'b0;
      coef_last <= 1'b0;
      coef_item_first <= 1'b0;
      coef_value <= '0;
      coef_tap <= '0;
    end else begin
      coef_valid <= issue;
      coef_lead <= ~issue_step[0];
      coef_first <= (issue_step[3:1] == 3'd0) | issue_item_first;
      coef_last <= (issue_step[3:1] == 3'd4);
      coef_item_first <= issue_item_first;
      coef_value <= (issue_enable && (term <= issue_depth)) ? coefficient : 8'sd0;
      coef_tap <= tap;
    end
  end

  // Multiply in two halves of the tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_lead <= 1'b0;
      part_first <= 1'b0;
      part_last <= 1'b0;
      part_item_first <= 1'b0;
      part_low <= '0;
      part_high <= '0;
    end else begin
      part_valid <= coef_valid;
      part_lead <= coef_lead;
      part_first <= coef_first;
      part_last <= coef_last;
      part_item_first <= coef_item_first;
      part_low <= 14'(coef_value) * 14'(signed'({1'b0, coef_tap[5:0]}));
      part_high <= 14'(coef_value) * 14'(signed'({1'b0, coef_tap[11:6]}));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
      prod_lead <= 1'b0;
      prod_first <= 1'b0;
      prod_last <= 1'b0;
      prod_item_first <= 1'b0;
      product <= '0;
    end else begin
      prod_valid <= part_valid;
      prod_lead <= part_lead;
      prod_first <= part_first;
      prod_last <= part_last;
      prod_item_first <= part_item_first;
      product <= (20'(part_high) <<< 6) + 20'(part_low);
    end
  end

  // Accumulate I and Q in alternate cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      acc_lead <= 1'b0;
      acc_item_first <= 1'b0;
    end else begin
      acc_done <= prod_valid & prod_last;
      acc_lead <= prod_lead;
      acc_item_first <= prod_item_first;
    end
  end

  clock_gate u_gate_acc (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (prod_valid),
    .test_en (scan_en),
    .gclk    (clk_acc)
  );

  always_ff @(posedge clk_acc or negedge rst_n) begin
    if (!rst_n) begin
      acc_newest <= '0;
      acc_older <= '0;
    end else if (prod_valid) begin
      acc_newest <= (prod_first ? 22'sd0 : acc_older) + 22'(product);
      acc_older <= acc_newest;
    end
  end

  // Round to the shaper output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_lead <= 1'b0;
      x_first <= 1'b0;
      x <= '0;
    end else begin
      x_valid <= acc_done;
      x_lead <= acc_lead;
      x_first <= acc_item_first;
      x <= 15'((17'(signed'(acc_newest[21:6])) + 17'sd1) >>> 1);
    end
  end

endmodule
