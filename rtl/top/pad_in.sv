// Input pad

module pad_in (
    input  wire pad,
    output wire to_core
);

    // The ring's supply pins are joined by abutment in the layout
    sg13g2_IOPadIn u_cell (
        .pad (pad),
        .p2c (to_core)
    );

endmodule
