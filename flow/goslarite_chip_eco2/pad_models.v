// the kit's signal pads as the logic sees them, for the equivalence check of the chip
module sg13g2_IOPadIn (
    output p2c,
    input  pad
);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
    input  c2p,
    output pad
);
    assign pad = c2p;
endmodule
