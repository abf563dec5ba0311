// I/O supply pad

module pad_supply_iovdd;

    (* keep *)
    sg13g2_IOPadIOVdd u_cell ();

endmodule
