// expect: pipe_ready is unknown
// The space flop of pipe 2's skid buffer forced to X once reset is over
`define CASE_AFTER_RESET force dut.gen_pipe[2].u_framer.u_skid.space = 1'bx;
