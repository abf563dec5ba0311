// Slot-context SRAM

module ctx_ram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        read,
    input  logic        write,
    input  logic [5:0]  addr,
    input  logic [63:0] wdata,
    input  logic [63:0] bit_mask,
    output logic [63:0] rdata
);

    logic [63:0] macro_dout;

    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read | write),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (6'h00),
        .A_BIST_DIN  (64'h0),
        .A_BIST_BM   (64'h0)
    );

    // Register read data at the macro pins with no logic in front
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= '0;
        end else begin
            rdata <= macro_dout;
        end
    end

endmodule
