// One copy of the decision's take, kept whole so that each copy drives only its own loads

(* keep_hierarchy *)
module slice_take (
  input  logic early,
  input  logic enough,
  input  logic at_cap,
  input  logic below_cap,
  output logic take
);

  assign take = early || (enough ? at_cap : below_cap);

endmodule
