// Burst SRAM wrapper

module burst_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_req,
  input  logic [8:0]  rd_addr,
  input  logic        wr_valid,
  input  logic [8:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic        scan_en,
  output logic [15:0] rd_data
);

  logic        mem_enable;
  logic        write_enable;
  logic        read_enable;
  logic [8:0]  mem_addr;
  logic [15:0] mem_din;
  logic [15:0] mem_dout;
  logic        held_valid;
  logic [8:0]  held_addr;
  logic [15:0] held_data;
  logic        held_load;
  logic        clk_held;
  logic        access_reset_n;
  logic        held_access;

  // Sample the reset for the macro's enables
  // The macro takes address and data up to 0.85 ns after its clock edge, so
  // a reset that changed its pins at once could write another word. The
  // registers below change only at clock edges, and the enables clear from
  // the reset as sampled here. The synchronizer has no reset of its own,
  // since that would clear the enables between edges again.
  sync_2ff_noreset u_access_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (access_reset_n)
  );

  // Drive the macro from flip-flops
  // A read takes the port first. A write that meets it waits one cycle in
  // the held entry, which is enough because reads are at least two cycles
  // apart.
  always_ff @(posedge clk) begin
    if (!access_reset_n) begin
      mem_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else if (rd_req) begin
      mem_enable <= 1'b1;
      write_enable <= 1'b0;
      read_enable <= 1'b1;
    end else if (held_access) begin
      mem_enable <= 1'b1;
      write_enable <= 1'b1;
      read_enable <= 1'b0;
    end else begin
      mem_enable <= wr_valid;
      write_enable <= wr_valid;
      read_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req) begin
      mem_addr <= rd_addr;
    end else if (held_access) begin
      mem_addr <= held_addr;
      mem_din <= held_data;
    end else begin
      mem_addr <= wr_addr;
      mem_din <= wr_data;
    end
  end

  // Held write
  assign held_load = rd_req ? wr_valid : held_valid;

  clock_gate u_gate_held (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (held_load),
    .test_en (scan_en),
    .gclk    (clk_held)
  );

  always_ff @(posedge clk_held or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (held_load) begin
      held_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk_held) begin
    if (held_load) begin
      held_addr <= wr_addr;
      held_data <= wr_data;
    end
  end

  // Copy the held flag for the port select
  // The copy loads what held_valid loads and has no reset, so the select of
  // address and data changes only at clock edges.
  always_ff @(posedge clk) begin
    held_access <= held_load ? wr_valid : held_valid;
  end

  RM_IHPSG13_1P_512x16_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (mem_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (mem_addr),
    .A_DIN       (mem_din),
    .A_DLY       (1'b1),
    .A_DOUT      (mem_dout),
    .A_BM        (16'hFFFF),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  // Register read data at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= mem_dout;
    end
  end

endmodule
