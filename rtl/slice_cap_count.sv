// Cap of a newly loaded queue, from the snapshot's byte count and the completion's part

// Synthesis keeps this block whole, so that its inputs and its output stay nets of the
// netlist. A1 changes the part in front of them, which a flat netlist can fold into the adder.
(* keep_hierarchy *)
module slice_cap_count (
  input  logic [15:0] queued,
  input  logic [8:0]  added,
  output logic [3:0]  cap
);

  logic [8:0] low;
  logic       many;

  assign low = 9'(queued[7:0]) + added;
  assign many = queued[15:8] != '0 || low[8];
  assign cap = many ? 4'd8 : (low[7:5] == '0) ? 4'd1 : 4'(low[7:5]);

endmodule
