// Address bit from a flop cleared by a synchronized reset
module sram_case(clk, rst_n, wr_valid, wr_addr, wr_data, rd_data);
  input clk;
  input rst_n;
  input wr_valid;
  input [1:0] wr_addr;
  input wr_data;
  output [15:0] rd_data;
  wire one;
  wire zero;
  wire zero_inverted;
  wire enable;
  wire address_low;
  wire address_high;
  wire address_both;
  wire data;
  wire reset_sync;
  sg13g2_tiehi tie_one (.L_HI(one));
  sg13g2_tielo tie_zero (.L_LO(zero));
  sg13g2_inv_1 tie_inverter (.A(zero), .Y(zero_inverted));
  sg13g2_dfrbpq_1 reset_sync_reg (.CLK(clk), .D(one), .RESET_B(rst_n), .Q(reset_sync));
  sg13g2_dfrbpq_1 enable_reg (.CLK(clk), .D(reset_sync), .RESET_B(one), .Q(enable));
  sg13g2_dfrbpq_1 address_low_reg (.CLK(clk), .D(wr_addr[0]), .RESET_B(one), .Q(address_low));
  sg13g2_dfrbpq_1 address_high_reg (.CLK(clk), .D(wr_addr[1]), .RESET_B(reset_sync), .Q(address_high));
  sg13g2_nand2_1 address_gate (.A(address_low), .B(address_high), .Y(address_both));
  sg13g2_dfrbpq_1 data_reg (.CLK(clk), .D(wr_data), .RESET_B(1'b1), .Q(data));
  RM_IHPSG13_1P_512x16_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_DLY(one),
    .A_MEN(enable),
    .A_WEN(enable),
    .A_REN(zero),
    .A_ADDR({ address_both, address_low, address_high, zero, zero, zero, zero, zero, zero }),
    .A_DIN({ data, data, data, data, data, data, data, data, data, data, data, data, data, data, data, data }),
    .A_BM(16'hFFFF),
    .A_DOUT(rd_data),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(zero),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(16'd0),
    .A_BIST_BM(16'd0)
  );
endmodule
