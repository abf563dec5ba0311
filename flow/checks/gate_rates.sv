// Clock gate enable rates

package gate_rates_pkg;
    bit running;
endpackage

module gate_rates_reset (
    input logic rst_n
);
    bit asserted = 0;

    // Count only after the reset has been asserted and released
    always @(rst_n) begin
        if (rst_n === 1'b0) asserted = 1;
        gate_rates_pkg::running = asserted && rst_n === 1'b1;
    end
endmodule

module gate_rates (
    input logic clk,
    input logic en,
    input logic test_en
);
    longint unsigned cycles = 0;
    longint unsigned enabled = 0;

    // Count the cycles out of reset and those the gate passes
    always @(posedge clk) begin
        if (gate_rates_pkg::running) begin
            cycles++;
            if (en || test_en) enabled++;
        end
    end

    // Print the gate's own name, without this monitor's. The name is taken
    // outside any block, which would add a level of its own to %m.
    string path;

    final begin
        path = $sformatf("%m");
        for (int index = path.len() - 1; index > 0; index--) begin
            if (path[index] == ".") begin
                path = path.substr(0, index - 1);
                break;
            end
        end
        $display("GATE_RATE %s %0d %0d %.6f", path, cycles, enabled,
                 cycles == 0 ? 0.0 : real'(enabled) / real'(cycles));
    end
endmodule

bind harz_tsp gate_rates_reset u_gate_rates_reset (.rst_n (rst_n));
bind clock_gate gate_rates u_gate_rates (.clk (clk), .en (en), .test_en (test_en));
