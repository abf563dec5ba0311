// Four-state testbench of the chip outputs

`timescale 1ns/1ps

module xprop_tb;

    localparam real CORE_PERIOD = 7.692;
    localparam real BURST_PERIOD = 38.46;
    localparam real SPI_HALF = 25.0;
    localparam real SPI_GAP = 250.0;
    localparam real RESET_LENGTH = 200.0;

    logic        core_clk = 1'b0;
    logic        bst_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        bst_valid = 1'b0;
    logic        bst_frame = 1'b0;
    logic [7:0]  bst_data = 8'h00;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    wire         spi_miso;
    wire         dac_clk;
    wire  [15:0] dac_i;
    wire  [15:0] dac_q;
    wire  [2:0]  scan_out;

    harz_tsp dut (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .bst_clk   (bst_clk),
        .bst_valid (bst_valid),
        .bst_frame (bst_frame),
        .bst_data  (bst_data),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .dac_clk   (dac_clk),
        .dac_i     (dac_i),
        .dac_q     (dac_q),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (3'b000),
        .scan_out  (scan_out)
    );

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(BURST_PERIOD / 2) bst_clk = ~bst_clk;

    // Unknown output bits, counted at every core clock edge after reset
    localparam int OUTPUTS = 5;
    string output_name [OUTPUTS] = '{"dac_clk", "dac_i", "dac_q", "spi_miso", "scan_out"};
    int unknown [OUTPUTS];
    realtime first_unknown [OUTPUTS];
    logic checking = 1'b0;
    int samples = 0;
    int moving = 0;

    function automatic bit known(logic [15:0] value);
        return !$isunknown(value);
    endfunction

    task automatic look(int which, bit ok);
        if (!ok) begin
            if (unknown[which] == 0) begin
                first_unknown[which] = $realtime;
                $display("xprop_tb: %s is unknown at %0.1f ns", output_name[which], $realtime);
            end
            unknown[which]++;
        end
    endtask

    always @(core_clk) begin
        if (checking) begin
            look(0, known(16'(dac_clk)));
            look(1, known(dac_i));
            look(2, known(dac_q));
            look(3, known(16'(spi_miso)));
            look(4, known(16'(scan_out)));
            samples++;
            if (known(dac_i) && known(dac_q) && (dac_i != 16'h8000 || dac_q != 16'h8000)) moving++;
        end
    end

    // SPI master, mode 0, one 56-bit transfer
    task automatic spi_transfer(input bit read, input logic [14:0] address, input logic [31:0] data,
                                output logic [31:0] answer);
        logic [55:0] frame;
        frame = {read, address, 8'h00, data};
        answer = 'x;
        spi_cs_n = 1'b0;
        spi_mosi = frame[55];
        for (int bit_index = 0; bit_index < 56; bit_index++) begin
            #(SPI_HALF);
            spi_sclk = 1'b1;
            if (bit_index >= 24) answer = {answer[30:0], spi_miso};
            #(SPI_HALF);
            spi_sclk = 1'b0;
            if (bit_index < 55) spi_mosi = frame[54 - bit_index];
        end
        #(SPI_HALF);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(SPI_GAP);
    endtask

    task automatic spi_write(input logic [14:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        spi_transfer(1'b0, address, data, ignored);
    endtask

    // Burst port, one word as four bytes on falling edges of bst_clk
    task automatic burst_word(input int carrier, input int parity, input int slot, input int word, input logic [15:0] data);
        logic [7:0] bytes [4];
        bytes[0] = {3'(carrier), 1'(parity), 1'b0, 3'(slot)};
        bytes[1] = {3'b000, 5'(word)};
        bytes[2] = data[15:8];
        bytes[3] = data[7:0];
        for (int index = 0; index < 4; index++) begin
            @(negedge bst_clk);
            bst_valid = 1'b1;
            bst_data = bytes[index];
        end
        @(negedge bst_clk);
        bst_valid = 1'b0;
    endtask

    logic [31:0] identity;
    int failed;

    initial begin
        for (int which = 0; which < OUTPUTS; which++) unknown[which] = 0;

        // Reset from an unknown start
        #(RESET_LENGTH);
        rst_n = 1'b1;
        checking = 1'b1;
        $display("xprop_tb: reset released at %0.1f ns", $realtime);
        repeat (40) @(posedge core_clk);

        fork
            // Registers, contexts of time slot 0 and one hop-list word; carrier 0 on, GMSK, fixed list 0
            begin
                spi_write(15'h0005, 32'h0000_0100);
                spi_write(15'h1000, 32'h0200_0000);
                for (int carrier = 0; carrier < 8; carrier++) begin
                    spi_write(15'h2000 + 2 * carrier, carrier == 0 ? 32'h8100_0000 : 32'h0000_0000);
                    spi_write(15'h2001 + 2 * carrier, carrier == 0 ? 32'h0000_0001 : 32'h0000_0000);
                end
                spi_write(15'h0001, 32'h0000_0002);
                spi_transfer(1'b1, 15'h0000, 32'h0, identity);
                $display("xprop_tb: %0d SPI writes done, ID reads %h at %0.1f ns", 19, identity, $realtime);
            end

            // Burst words of carrier 0, time slot 0, both frame parities
            begin
                repeat (6) @(posedge bst_clk);
                for (int parity = 0; parity < 2; parity++) begin
                    for (int word = 0; word < 32; word++) begin
                        burst_word(0, parity, 0, word, 16'hA5C3 ^ 16'(word * 16'h1357) ^ 16'(parity * 16'h0F0F));
                    end
                end
                $display("xprop_tb: 64 burst words sent at %0.1f ns", $realtime);
            end
        join

        // Align the frame, which brings a slot boundary about 1024 cycles later
        @(negedge bst_clk);
        bst_frame = 1'b1;
        @(negedge bst_clk);
        bst_frame = 1'b0;
        $display("xprop_tb: frame strobe sent at %0.1f ns", $realtime);
        repeat (3500) @(posedge core_clk);

        // Report every output
        checking = 1'b0;
        failed = 0;
        $display("xprop_tb: %0d checks of each output, %0d with a DAC sample off zero", samples, moving);
        if ($isunknown(identity) || identity !== 32'h4854_5350) begin
            $display("xprop_tb: spi_read FAIL ID reads %h", identity);
            failed++;
        end else begin
            $display("xprop_tb: spi_read PASS ID reads %h", identity);
        end
        for (int which = 0; which < OUTPUTS; which++) begin
            if (unknown[which] == 0) begin
                $display("xprop_tb: %s PASS never unknown after reset", output_name[which]);
            end else begin
                $display("xprop_tb: %s FAIL unknown at %0d checks, first at %0.1f ns", output_name[which],
                         unknown[which], first_unknown[which]);
                failed++;
            end
        end
        if (failed > 0) $error("%0d outputs unknown after reset", failed);
        $finish;
    end

endmodule
