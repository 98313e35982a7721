// the bond pad is metal alone, and the kit gives it no model; its pin only touches its net, so it is
// taken as an input, which drives nothing
module bondpad_70x70 (pad);
  input pad;
endmodule
