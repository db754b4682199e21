// Positions of the two set bits of a two-hot group.
module stc_prune_pair (
  input  logic [3:0] group,
  output logic [1:0] first,
  output logic [1:0] second
);

  assign first = group[0] ? 2'd0 : (group[1] ? 2'd1 : 2'd2);
  assign second = group[3] ? 2'd3 : (group[2] ? 2'd2 : 2'd1);

endmodule
