// Two-entry skid buffer with a registered ready
//
// The two entries are written and read by pointers, so a pop only moves the
// read pointer and the grant path ends at a few flops. The few control bits
// that the framing decides on are also kept in a head register of their own,
// because a mux behind the read pointer would add to that path. Ready comes
// from a flop and is high while an entry is free. The next value of that
// flop is also given out, for a register stage ahead of the buffer.
module top_skid_buffer #(
  parameter int CONTROL = 8,
  parameter int WIDTH = 8
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_mode,

  input  logic               in_valid,
  output logic               in_ready,
  output logic               space_next,
  input  logic [CONTROL-1:0] in_control,
  input  logic [WIDTH-1:0]   in_data,

  output logic               out_valid,
  input  logic               out_ready,
  output logic [CONTROL-1:0] out_control,
  output logic [WIDTH-1:0]   out_data
);

  logic       push;
  logic       pop;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_pointer;
  logic       read_pointer;
  logic       space;

  // The reset register gates ready, so no beat is taken in the cycle in
  // which the buffer is being cleared.
  assign in_ready = space & reset_n;
  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign count_next = count + 2'(push) - 2'(pop);
  assign space_next = count_next != 2'd2;

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      space <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      space <= space_next;
      out_valid <= count_next != 2'd0;
    end
  end

  // Entries
  // The free entry at the write pointer takes the input in every cycle that
  // ready is high, and only a push makes it valid.
  logic [1:0][CONTROL-1:0] entry_control;
  logic [1:0][WIDTH-1:0]   entry_data;

  for (genvar k = 0; k < 2; k++) begin : gen_entry
    logic               entry_clk;
    logic [CONTROL-1:0] control;
    logic [WIDTH-1:0]   data;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (in_ready & (write_pointer == 1'(k))),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      control <= in_control;
      data <= in_data;
    end

    assign entry_control[k] = control;
    assign entry_data[k] = data;
  end

  assign out_data = entry_data[read_pointer];

  // Head control
  // With the buffer empty after a pop, the next head is the beat arriving now.
  always_ff @(posedge clk) begin
    out_control <= (count == 2'(pop)) ? in_control : entry_control[read_pointer ^ pop];
  end

  // check enable
  // Simulation starts this flop at 0, so no check judges the random state that
  // comes before the first reset. Synthesis drops it together with the checks.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // No beat lost
  always_ff @(posedge clk) begin
    if (reset_seen && reset_n) begin
      assert (!(push && count == 2'd2)) else $error("skid buffer overrun");
      assert (!(pop && count == 2'd0)) else $error("skid buffer underrun");
      assert (!(out_valid && out_control != entry_control[read_pointer])) else $error("head control out of step");
    end
  end

endmodule
