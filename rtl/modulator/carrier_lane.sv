// Carrier lane

module carrier_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,
  input  logic        restart,
  input  logic [3:0]  slot,
  input  logic        bw_valid,
  input  logic [8:0]  bw_addr,
  input  logic [15:0] bw_data,
  input  logic        ctx_valid,
  input  logic [41:0] ctx_data,
  input  logic        scan_en,
  output logic [15:0] sample
);

  logic [31:0]        freq;
  logic [7:0]         power;
  logic               mod;
  logic               en;
  logic [4:0]         slot_cycle;
  logic [11:0]        sample_index;
  logic               sample_load;
  logic               clk_sample_index;
  logic               rd_req;
  logic [11:0]        index_next;
  logic               fetch_access;
  logic [8:0]         rd_addr;
  logic [15:0]        rd_data;
  logic               bits_valid;
  logic [2:0]         bits;
  logic [3:0]         bits_symbol;
  logic               bits_mod;
  logic               bits_first;
  logic               symbol_valid;
  logic [3:0]         symbol;
  logic               x_valid;
  logic               x_lead;
  logic               x_first;
  logic signed [14:0] x;
  logic               mark;
  logic               mark_first;
  logic               y_first;
  logic signed [15:0] y;
  logic signed [15:0] b;
  logic signed [15:0] o;

  ctx_regs u_ctx (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctx_valid (ctx_valid),
    .ctx_data  (ctx_data),
    .restart   (restart),
    .scan_en   (scan_en),
    .freq      (freq),
    .power     (power),
    .mod       (mod),
    .en        (en)
  );

  // Lane time in shaper samples of 30 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= '0;
    end else if (restart) begin
      slot_cycle <= '0;
    end else if (slot_cycle == 5'd29) begin
      slot_cycle <= '0;
    end else begin
      slot_cycle <= slot_cycle + 5'd1;
    end
  end

  assign sample_load = restart | (slot_cycle == 5'd29);

  // Hold the sample count at its end
  // Close bst_frame pulses can stretch a slot without limit. A count that
  // wrapped would start the burst again with no ctx_load.
  clock_gate u_gate_sample_index (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (sample_load),
    .test_en (scan_en),
    .gclk    (clk_sample_index)
  );

  always_ff @(posedge clk_sample_index or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
    end else if (sample_load) begin
      sample_index <= restart ? 12'd0 : index_next;
    end
  end

  assign index_next = (sample_index == 12'hFFF) ? sample_index : sample_index + 12'd1;

  // Copy the fetch request for the burst SRAM
  // The copy loads the request of the next cycle and has no reset, so the
  // burst SRAM's port select changes only at clock edges.
  always_ff @(posedge clk) begin
    fetch_access <= sample_load && (restart || index_next[3:0] == 4'd0);
  end

  burst_ram u_ram (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_req   (fetch_access),
    .rd_addr  (rd_addr),
    .wr_valid (bw_valid),
    .wr_addr  (bw_addr),
    .wr_data  (bw_data),
    .scan_en  (scan_en),
    .rd_data  (rd_data)
  );

  burst_reader u_reader (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot         (slot),
    .mod          (mod),
    .slot_cycle   (slot_cycle),
    .sample_index (sample_index),
    .rd_req       (rd_req),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .bits_valid   (bits_valid),
    .bits         (bits),
    .bits_symbol  (bits_symbol),
    .bits_mod     (bits_mod),
    .bits_first   (bits_first)
  );

  mapper u_mapper (
    .clk          (clk),
    .rst_n        (rst_n),
    .bits_valid   (bits_valid),
    .bits         (bits),
    .bits_symbol  (bits_symbol),
    .bits_mod     (bits_mod),
    .bits_first   (bits_first),
    .symbol_valid (symbol_valid),
    .symbol       (symbol)
  );

  pulse_shaper u_shaper (
    .clk          (clk),
    .rst_n        (rst_n),
    .en           (en),
    .slot_cycle   (slot_cycle),
    .sample_index (sample_index),
    .symbol_valid (symbol_valid),
    .symbol       (symbol),
    .scan_en      (scan_en),
    .x_valid      (x_valid),
    .x_lead       (x_lead),
    .x_first      (x_first),
    .x            (x)
  );

  cic_interp u_cic (
    .clk        (clk),
    .rst_n      (rst_n),
    .x_valid    (x_valid),
    .x_lead     (x_lead),
    .x_first    (x_first),
    .x          (x),
    .scan_en    (scan_en),
    .mark       (mark),
    .mark_first (mark_first),
    .y_first    (y_first),
    .y          (y)
  );

  ramp_shaper u_ramp (
    .clk        (clk),
    .rst_n      (rst_n),
    .mod        (mod),
    .en         (en),
    .power      (power),
    .mark       (mark),
    .mark_first (mark_first),
    .y          (y),
    .scan_en    (scan_en),
    .b          (b)
  );

  nco_mixer u_nco (
    .clk     (clk),
    .rst_n   (rst_n),
    .phase   (phase),
    .freq    (freq),
    .en      (en),
    .first   (y_first),
    .b       (b),
    .scan_en (scan_en),
    .o       (o)
  );

  assign sample = o;

endmodule
