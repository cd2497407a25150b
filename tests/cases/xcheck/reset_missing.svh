// expect: pipe_ready is unknown
// rst_n never low, so nothing leaves its X start
`define RESET_EDGES 0
