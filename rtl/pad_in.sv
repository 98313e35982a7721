module pad_in (
    input  wire  pad,
    output logic core
);

    // the cell model declares its pad pin inout, so the input port reaches it through a net
    wire pad_net;

    assign pad_net = pad;

    (* keep *) sg13g2_IOPadIn u_cell (
        .pad (pad_net),
        .p2c (core)
    );

endmodule
