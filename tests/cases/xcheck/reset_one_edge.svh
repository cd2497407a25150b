// expect: slice answer without an open command
// rst_n low at one rising edge, two short of the minimum
`define RESET_EDGES 1
