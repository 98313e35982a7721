// release 2.0's bond pad: the kit's bond pad with exit metal, metal alone, one pin
module bondpad_70x74 (
    input wire pad
);

endmodule
