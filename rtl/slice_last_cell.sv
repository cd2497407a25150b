// Whether the cell at a cap takes every queued byte of its queue

// Synthesis keeps this block whole. The candidate's copy compares the credit with cand_cap as
// the loop does, and a flat netlist would share the loop's compare and load it with the
// selector's search.
(* keep_hierarchy *)
module slice_last_cell (
  input  logic [15:0] queued,
  input  logic [3:0]  cap,
  input  logic [7:0]  credit,
  input  logic        completing,
  output logic        last
);

  assign last = !completing && credit >= 8'(cap) && queued <= {7'd0, cap, 5'd0};

endmodule
