// The two leading columns under a complete pairwise order of four columns.
module stc_prune_leaders (
  input  logic [5:0] order,             // high column of the pair ranks first
  output logic [3:0] leaders
);

  // Pairs 0 to 5 are the columns 01, 02, 03, 12, 13 and 23. A column leads
  // when it ranks first in at least two of its three pairs.
  function automatic logic majority(input logic first, input logic second, input logic third);
    return (first & second) | (first & third) | (second & third);
  endfunction

  assign leaders[0] = majority(!order[0], !order[1], !order[2]);
  assign leaders[1] = majority(order[0], !order[3], !order[4]);
  assign leaders[2] = majority(order[1], order[3], !order[5]);
  assign leaders[3] = majority(order[2], order[4], order[5]);

endmodule
