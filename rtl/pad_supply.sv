module pad_supply #(
    parameter bit IO_RING = 1'b0,
    parameter bit GROUND  = 1'b0
) ();

    if (IO_RING && GROUND) begin : g_iovss
        (* keep *) sg13g2_IOPadIOVss u_cell ();
    end else if (IO_RING) begin : g_iovdd
        (* keep *) sg13g2_IOPadIOVdd u_cell ();
    end else if (GROUND) begin : g_vss
        (* keep *) sg13g2_IOPadVss u_cell ();
    end else begin : g_vdd
        (* keep *) sg13g2_IOPadVdd u_cell ();
    end

endmodule
