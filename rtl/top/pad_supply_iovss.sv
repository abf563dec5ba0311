// I/O ground pad

module pad_supply_iovss;

    (* keep *)
    sg13g2_IOPadIOVss u_cell ();

endmodule
