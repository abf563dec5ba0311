// Output pad

module pad_out (
    output wire pad,
    input  wire from_core
);

    // The ring's supply pins are joined by abutment in the layout
    sg13g2_IOPadOut16mA u_cell (
        .pad (pad),
        .c2p (from_core)
    );

endmodule
