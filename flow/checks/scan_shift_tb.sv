// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD = 50.0;
    localparam real RESET_GUARD = 15.0;
    localparam int MAX_CYCLES = 20000;

    logic        core_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [2:0]  scan_in = '0;
    wire  [2:0]  scan_out;
    wire         spi_miso;
    wire         dac_clk;
    wire  [15:0] dac_i;
    wire  [15:0] dac_q;

    harz_tsp dut (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .bst_clk   (1'b0),
        .bst_valid (1'b0),
        .bst_frame (1'b0),
        .bst_data  (8'h00),
        .spi_sclk  (1'b0),
        .spi_cs_n  (1'b1),
        .spi_mosi  (1'b0),
        .spi_miso  (spi_miso),
        .dac_clk   (dac_clk),
        .dac_i     (dac_i),
        .dac_q     (dac_q),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    int chains;
    int extra;
    int length [3];
    int invert [3];
    logic driven [3][MAX_CYCLES];
    logic seen [3][MAX_CYCLES];
    logic [31:0] lfsr [3];
    int cycles;
    int failed;

    always #(PERIOD / 2) core_clk = ~core_clk;

    // Check the tester rule that the shift constraints rely on: rst_n,
    // whose removal is not timed in shift, changes at least RESET_GUARD
    // away from every rising edge of core_clk
    realtime last_rise = -PERIOD;
    realtime release_time;

    always @(posedge core_clk) last_rise = $realtime;

    always @(rst_n) begin
        realtime since;
        since = $realtime - last_rise;
        if (since < RESET_GUARD || PERIOD - since < RESET_GUARD) begin
            $display("scan_shift_tb: reset FAIL rst_n changed %.1f ns after a rising edge of core_clk", since);
            $error("rst_n changed within %.1f ns of a rising edge of core_clk", RESET_GUARD);
        end
    end

    // Read the chain lengths measured on the netlist
    initial begin
        if (!$value$plusargs("chains=%d", chains)) chains = 3;
        if (!$value$plusargs("extra=%d", extra)) extra = 400;
        cycles = 0;
        for (int k = 0; k < chains; k++) begin
            string name;
            name = $sformatf("length%0d=%%d", k);
            if (!$value$plusargs(name, length[k])) begin
                $display("scan_shift_tb: chain %0d FAIL no length given", k);
                $error("no length for chain %0d", k);
                $finish;
            end
            name = $sformatf("invert%0d=%%d", k);
            if (!$value$plusargs(name, invert[k])) invert[k] = 0;
            if (length[k] + extra > cycles) cycles = length[k] + extra;
            lfsr[k] = 32'h1234_5678 + k * 32'h0101_0101;
        end
        if (cycles > MAX_CYCLES) begin
            $display("scan_shift_tb: chain 0 FAIL %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
            $error("chains too long for the bench");
            $finish;
        end
    end

    // Reset the chains once, releasing at a falling edge, then shift with
    // reset high
    initial begin
        if (!$value$plusargs("release=%f", release_time)) release_time = PERIOD * 2.0;
        #(release_time);
        rst_n = 1'b1;
        repeat (2) @(posedge core_clk);

        for (int cycle = 0; cycle < cycles; cycle++) begin
            #(PERIOD / 4);
            for (int k = 0; k < chains; k++) begin
                driven[k][cycle] = lfsr[k][0];
                scan_in[k] = lfsr[k][0];
                lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
            end
            #(PERIOD / 2);
            for (int k = 0; k < chains; k++) seen[k][cycle] = scan_out[k];
            if (cycle % 1000 == 999) $display("scan_shift_tb: %0d of %0d cycles shifted", cycle + 1, cycles);
            @(posedge core_clk);
        end

        // Compare each chain's output with its input, one chain length later
        failed = 0;
        for (int k = 0; k < chains; k++) begin
            int wrong;
            int unknown;
            int first;
            wrong = 0;
            unknown = 0;
            first = -1;
            for (int cycle = length[k]; cycle < length[k] + extra; cycle++) begin
                logic expected;
                expected = driven[k][cycle - length[k]] ^ invert[k][0];
                if (seen[k][cycle] === 1'bx || seen[k][cycle] === 1'bz) unknown++;
                else if (seen[k][cycle] !== expected) wrong++;
                if (seen[k][cycle] !== expected && first < 0) first = cycle;
            end
            if (wrong == 0 && unknown == 0) begin
                $display("scan_shift_tb: chain %0d PASS %0d bits out of scan_out[%0d] match scan_in[%0d] %0d cycles later",
                         k, extra, k, k, length[k]);
            end else begin
                $display("scan_shift_tb: chain %0d FAIL %0d of %0d bits wrong and %0d unknown, first at cycle %0d (length %0d)",
                         k, wrong, extra, unknown, first, length[k]);
                failed++;
            end
        end
        if (failed > 0) $error("%0d scan chains failed", failed);
        $finish;
    end

endmodule
