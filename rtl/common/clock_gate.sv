// Clock gate for a bank of flip-flops that share one load enable
//
// The only place where a clock gate enters the design: synthesis infers none.
// It holds the kit's latch-based integrated clock gate with a test enable.
// The latch opens while clk is low, so gclk passes the rising edge of clk in
// the cycles where en was high at that edge, and stays low otherwise. test_en
// takes scan_en, so that every gated flip-flop is clocked in shift mode,
// while capture runs on the functional enable.
//
// A gated bank keeps en as the load enable of its own registers, so its
// next-state logic and its timing are those of release 1.0, and the gate only
// removes the clock edges in which the registers would hold. With
// HARZ_GATE_AS_ENABLE defined (the proofs against release 1.0), gclk is clk
// and the bank's load enable alone decides, as in release 1.0.

module clock_gate (
    input  logic clk,
    input  logic en,
    input  logic test_en,
    output logic gclk
);

`ifdef HARZ_GATE_AS_ENABLE
    assign gclk = clk;
    logic unused_ok;
    assign unused_ok = en ^ test_en;
`else
    sg13g2_slgcp_1 u_cg (
        .CLK  (clk),
        .GATE (en),
        .SCE  (test_en),
        .GCLK (gclk)
    );
`endif

endmodule
