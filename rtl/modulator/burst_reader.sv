// Burst bit reader

module burst_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  slot,
  input  logic        mod,
  input  logic [4:0]  slot_cycle,
  input  logic [11:0] sample_index,
  output logic        rd_req,
  output logic [8:0]  rd_addr,
  input  logic [15:0] rd_data,
  output logic        bits_valid,
  output logic [2:0]  bits,
  output logic [3:0]  bits_symbol,
  output logic        bits_mod,
  output logic        bits_first
);

  logic [7:0]      symbol;
  logic [4:0]      word;
  logic [2:0]      fetch_valid;
  logic [2:0][3:0] fetch_symbol;
  logic [2:0]      fetch_mod;
  logic [2:0]      fetch_first;
  logic [3:0]      offset;
  logic [15:0]     previous_word;
  logic [31:0]     window;

  // Fetch one word at the start of every symbol
  // The word read holds the symbol's last bit. An 8PSK symbol that starts in
  // the word before finds its first bits in the previous fetch.
  assign symbol = sample_index[11:4];
  assign word = mod ? 5'((3 * symbol + 2) >> 4) : 5'(symbol >> 4);
  assign rd_req = (slot_cycle == 5'd0) && (sample_index[3:0] == 4'd0);
  assign rd_addr = {slot, word};

  // Carry the symbol's tags over the SRAM latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= '0;
      fetch_symbol <= '0;
      fetch_mod <= '0;
      fetch_first <= '0;
    end else begin
      fetch_valid <= {fetch_valid[1:0], rd_req};
      fetch_symbol <= {fetch_symbol[1:0], symbol[3:0]};
      fetch_mod <= {fetch_mod[1:0], mod};
      fetch_first <= {fetch_first[1:0], symbol == 8'd0};
    end
  end

  // Select the symbol's bits from the two latest words
  assign offset = fetch_mod[2] ? 4'(3 * fetch_symbol[2] + 2) : fetch_symbol[2];
  assign window = {previous_word, rd_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_word <= '0;
      bits_valid <= 1'b0;
      bits <= '0;
      bits_symbol <= '0;
      bits_mod <= 1'b0;
      bits_first <= 1'b0;
    end else begin
      if (fetch_valid[2]) begin
        previous_word <= rd_data;
      end
      bits_valid <= fetch_valid[2];
      bits <= 3'(window >> (5'd15 - {1'b0, offset}));
      bits_symbol <= fetch_symbol[2];
      bits_mod <= fetch_mod[2];
      bits_first <= fetch_first[2];
    end
  end

endmodule
