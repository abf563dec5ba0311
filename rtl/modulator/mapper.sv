// Symbol mapper

module mapper (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bits_valid,
  input  logic [2:0] bits,
  input  logic [3:0] bits_symbol,
  input  logic       bits_mod,
  input  logic       bits_first,
  output logic       symbol_valid,
  output logic [3:0] symbol
);

  logic       previous_bit;
  logic       difference;
  logic [2:0] gray;
  logic [3:0] point;
  logic [3:0] rotation;
  logic       point_valid;
  logic [3:0] point_q;
  logic [3:0] rotation_q;

  // Differential GMSK precoding
  assign difference = bits[0] ^ (previous_bit & ~bits_first);

  // 8PSK Gray map
  always_comb begin
    case (bits)
      3'd7: gray = 3'd0;
      3'd3: gray = 3'd1;
      3'd2: gray = 3'd2;
      3'd0: gray = 3'd3;
      3'd1: gray = 3'd4;
      3'd5: gray = 3'd5;
      3'd4: gray = 3'd6;
      default: gray = 3'd7;
    endcase
  end

  // Phase index and rotation, in sixteenths of a turn
  assign point = bits_mod ? {gray, 1'b0} : {difference, 3'b000};
  assign rotation = bits_mod ? 4'(3 * bits_symbol) : {bits_symbol[1:0], 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_bit <= 1'b0;
      point_valid <= 1'b0;
      point_q <= '0;
      rotation_q <= '0;
    end else begin
      if (bits_valid) begin
        previous_bit <= bits[0];
      end
      point_valid <= bits_valid;
      point_q <= point;
      rotation_q <= rotation;
    end
  end

  // Rotate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      symbol <= '0;
    end else begin
      symbol_valid <= point_valid;
      symbol <= point_q + rotation_q;
    end
  end

endmodule
