// Adds written packets to their queues in order, once all their lines and links are in the macros.
// For each packet the entry counts of the four bank buffers and of the link write queue are
// kept as they were after its last line. The oldest packet is added when every count has been
// written. While it holds STOP or more packets, or its oldest packet has waited AGE cycles,
// no new cell is charged, so that the banks and the link write queue drain.
module slice_completion #(
  parameter  int QUEUES = 48,
  parameter  int DEPTH  = 8,
  parameter  int STOP   = 4,
  parameter  int AGE    = 16,
  localparam int QW     = $clog2(QUEUES),
  localparam int AW     = $clog2(DEPTH)
) (
  input  logic          clk,
  input  logic          reset_n,

  input  logic          done_valid,
  input  logic [QW-1:0] done_queue,
  input  logic [13:0]   done_bytes,

  input  logic [4*6-1:0] bank_taken,
  input  logic [4*6-1:0] bank_written,
  input  logic [5:0]    link_taken,
  input  logic [5:0]    link_written,

  output logic              complete_valid,
  output logic [QW-1:0]     complete_queue,
  output logic [QUEUES-1:0] complete_hit,
  output logic [13:0]       complete_bytes,
  output logic              full
);

  logic [QW-1:0]  queue     [DEPTH];
  logic [13:0]    bytes     [DEPTH];
  logic [4*6-1:0] bank_mark [DEPTH];
  logic [5:0]     link_mark [DEPTH];
  logic [AW-1:0]  head;
  logic [AW-1:0]  tail;
  logic [AW:0]    count;
  logic [AW:0]    count_next;
  logic [4:0]     waited;
  logic [4:0]     waited_next;

  // oldest packet
  logic ready;

  always_comb begin
    logic [5:0] distance;
    ready = count != '0;
    for (int k = 0; k < 4; k++) begin
      distance = bank_written[6*k +: 6] - bank_mark[head][6*k +: 6];
      if (distance[5]) begin
        ready = 1'b0;
      end
    end
    distance = link_written - link_mark[head];
    if (distance[5]) begin
      ready = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      queue[tail] <= done_queue;
      bytes[tail] <= done_bytes;
      bank_mark[tail] <= bank_taken;
      link_mark[tail] <= link_taken;
    end
  end

  // oldest packet's wait
  // The written counts are compared with the marks modulo 64, so the wait must end before
  // any bank writes 32 entries past the oldest packet's mark.
  assign count_next = count + (AW+1)'(done_valid) - (AW+1)'(ready);
  assign waited_next = (count == '0 || ready) ? '0 : (waited == 5'(AGE)) ? waited : waited + 5'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      waited <= '0;
      full <= 1'b0;
      complete_valid <= 1'b0;
      complete_hit <= '0;
    end else begin
      if (done_valid) begin
        tail <= (tail == AW'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (ready) begin
        head <= (head == AW'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count <= count_next;
      waited <= waited_next;
      full <= count_next >= (AW+1)'(STOP) || waited_next == 5'(AGE);
      complete_valid <= ready;
      for (int q = 0; q < QUEUES; q++) begin
        complete_hit[q] <= ready && queue[head] == QW'(q);
      end
    end
    complete_queue <= queue[head];
    complete_bytes <= bytes[head];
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

  // invariants
  always_ff @(posedge clk) begin
    if (reset_seen && reset_n) begin
      assert (!(done_valid && count == (AW+1)'(DEPTH) && !ready)) else $error("completion queue overflow");
    end
  end

endmodule
