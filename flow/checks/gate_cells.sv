// Kit cell models for the rate simulation

// Integrated clock gate. The latch is open while CLK is low and holds GATE or
// SCE, so GCLK is CLK in the cycles whose rising edge found either high.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);
    logic enable;

    always_latch begin
        if (!CLK) enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;
endmodule

// Clock and reset multiplexer
module sg13g2_mux2_2 (
    output wire X,
    input  wire A0,
    input  wire A1,
    input  wire S
);
    assign X = S ? A1 : A0;
endmodule

// Pads, as their Liberty functions; supply pads have no logic
module sg13g2_IOPadIn (
    output wire p2c,
    input  wire pad
);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
    output wire pad,
    input  wire c2p
);
    assign pad = c2p;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
