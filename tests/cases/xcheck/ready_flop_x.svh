// expect: pipe_ready is unknown
// The ready flop of pipe 2's input register forced to X once reset is over
`define CASE_AFTER_RESET force dut.gen_pipe[2].u_framer.ready = 1'bx;
