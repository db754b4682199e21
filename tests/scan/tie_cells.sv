// Tie cells, whose constant outputs Yosys leaves out of the Liberty models.
module TIELOx1_ASAP7_75t_L (output L);
  assign L = 1'b0;
endmodule

module TIELOx1_ASAP7_75t_R (output L);
  assign L = 1'b0;
endmodule

module TIELOx1_ASAP7_75t_SL (output L);
  assign L = 1'b0;
endmodule

module TIEHIx1_ASAP7_75t_L (output H);
  assign H = 1'b1;
endmodule

module TIEHIx1_ASAP7_75t_R (output H);
  assign H = 1'b1;
endmodule

module TIEHIx1_ASAP7_75t_SL (output H);
  assign H = 1'b1;
endmodule
