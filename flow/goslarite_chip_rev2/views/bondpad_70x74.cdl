* release 2.0's bond pad: the kit's bond pad with 4 um of exit metal, metal alone with no device;
* its one pin is the pad
.SUBCKT bondpad_70x74 pad
.ENDS
