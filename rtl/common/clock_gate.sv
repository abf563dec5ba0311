// Clock gate

module clock_gate (
    input  logic clk,
    input  logic rst_n,
    input  logic en,
    input  logic test_en,
    output logic gclk
);

`ifdef HARZ_GATE_AS_ENABLE
    // Pass the clock for the proofs against release 1.0
    // Every gated bank keeps en as its own load enable, so with the clock
    // passed the bank's load enable alone decides.
    assign gclk = clk;
    logic unused_ok;
    assign unused_ok = en ^ test_en ^ rst_n;
`else
    logic open;

    // Open the gate in shift and in reset
    // The registers' reset is asynchronous, but a simulator acts on its
    // falling edge. A gated register whose reset is already low when a run
    // starts would keep its start value until its first load, so the gate
    // passes the clock in reset, as the free clock did in release 1.0.
    assign open = test_en | ~rst_n;

    // Kit gate, latch open while clk is low
    sg13g2_slgcp_1 u_cg (
        .CLK  (clk),
        .GATE (en),
        .SCE  (open),
        .GCLK (gclk)
    );
`endif

endmodule
