// Scan shift of a level's netlist, matching each scan_out against its scan_in
`timescale 1ns/1ps

module scan_sim_tb #(
  parameter int CHAINS = 4
);

  localparam int MAX_CYCLES = 65536;
  // matched cycles that make a chance match unlikely
  localparam int WINDOW = 256;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // The wrapper holds reset and both test inputs and ties every functional
  // input to 0, so only the shift path moves.
  scan_sim_dut dut (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // 10 ns, the shift mode's period
  always #5 clk = ~clk;

  // Shift
  // scan_in is set at the falling edge and scan_out read there, so a bit set
  // at falling edge n comes out at falling edge n + length.
  int cycles;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int length;
  int inverted;
  bit match;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES || cycles <= WINDOW) begin
      $display("SCAN FAIL: +cycles=N (up to %0d) is needed", MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hace1_0001 + 32'(chain) * 32'h1357_9bdf;
    end

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      seen[n] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      sent[n] = scan_in;
    end

    // Match
    // The shortest delay at which every later output equals the input, or its
    // complement, is the chain's length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = -1;
      inverted = 0;
      for (int delay = 1; delay <= cycles - WINDOW && length < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          match = 1'b1;
          for (int n = delay; n < cycles && match; n++) begin
            if (seen[n][chain] !== (sent[n - delay][chain] ^ 1'(polarity))) match = 1'b0;
          end
          if (match) begin
            length = delay;
            inverted = polarity;
          end
        end
      end
      if (length < 0) begin
        $display("SCAN CHAIN %0d: no match within %0d cycles", chain, cycles);
      end else begin
        $display("SCAN CHAIN %0d: length %0d inverted %0d", chain, length, inverted);
      end
    end
    $display("SCAN SIMULATION DONE");
    $finish;
  end

endmodule
