// bond pad: metal only, no function
module bondpad_70x70 (pad);
  inout pad;
endmodule
