// Clocks and resets

module clock_reset (
    input  logic core_clk,
    input  logic bst_clk,
    input  logic spi_sclk,
    input  logic rst_n,
    input  logic spi_cs_n,
    input  logic test_mode,
    output logic core_rst_n,
    output logic bst_domain_clk,
    output logic bst_rst_n,
    output logic spi_domain_clk,
    output logic spi_rst_n,
    output logic spi_frame_rst_n,
    output logic phase,
    output logic dac_clk
);

    // Test clock muxes
    clock_mux u_bst_clock_mux (
        .clk0    (bst_clk),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (bst_domain_clk)
    );

    clock_mux u_spi_clock_mux (
        .clk0    (spi_sclk),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (spi_domain_clk)
    );

    // Core and burst port resets
    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_bst_reset_sync (
        .clk       (bst_domain_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (bst_rst_n)
    );

    // SPI resets
    // SCLK runs only during a transfer, so these resets are released without
    // a synchronizer: the host keeps SCLK still while rst_n rises and while
    // spi_cs_n falls. The handshake registers see only rst_n, because a reset
    // by spi_cs_n would fake a toggle on the crossing.
    assign spi_rst_n = rst_n;
    assign spi_frame_rst_n = rst_n & ~(spi_cs_n & ~test_mode);

    // Sample phase and DAC clock divider
    // The forwarded clock has its own register, so that the pad is the only
    // load of the generated clock's source.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase   <= 1'b0;
            dac_clk <= 1'b0;
        end else begin
            phase   <= ~phase;
            dac_clk <= ~dac_clk;
        end
    end

endmodule
