// One bit of the selector's state select, kept whole so that advance stays its last input

(* keep_hierarchy *)
module slice_select_hold (
  input  logic advance,
  input  logic next,
  input  logic kept,
  output logic value
);

  assign value = advance ? next : kept;

endmodule
