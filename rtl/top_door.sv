// Door registers of one slice: feed mux, configuration bus and reset
module top_door #(
  parameter int Q = 6
) (
  input  logic           clk,
  input  logic           test_mode,
  input  logic           top_reset_n,
  output logic           slice_reset_n,

  // Spine
  input  logic           select_valid,
  input  logic [1:0]     select_pipe,
  input  logic           select_sop,
  input  logic           select_eop,
  input  logic           select_abort,
  input  logic [1023:0]  spine_data,
  input  logic [55:0]    spine_length,
  input  logic [4*Q-1:0] spine_queue,
  input  logic           command_valid,
  input  logic           command_write,
  input  logic [7:0]     command_address,
  input  logic [31:0]    command_wdata,
  output logic           answer_valid,
  output logic [31:0]    answer_data,

  // Slice ports
  output logic           feed_valid,
  output logic           feed_sop,
  output logic           feed_eop,
  output logic           feed_abort,
  output logic [255:0]   feed_data,
  output logic [13:0]    feed_length,
  output logic [Q-1:0]   feed_queue,
  output logic           cfg_valid,
  output logic           cfg_write,
  output logic [7:0]     cfg_address,
  output logic [31:0]    cfg_wdata,
  input  logic           cfg_rvalid,
  input  logic [31:0]    cfg_rdata
);

  // Reset pipeline stage of the slice
  // Kept as a register of its own in every door, since synthesis otherwise
  // merges the eight equal copies into one that drives every slice.
  (* keep *) always_ff @(posedge clk) begin
    slice_reset_n <= top_reset_n;
  end

  // Control
  always_ff @(posedge clk) begin
    if (!slice_reset_n) begin
      feed_valid <= 1'b0;
      cfg_valid <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      feed_valid <= select_valid;
      cfg_valid <= command_valid;
      answer_valid <= cfg_rvalid;
    end
  end

  // Feed mux
  logic feed_clk;

  clock_gate u_gate (
    .clk      (clk),
    .enable   (select_valid),
    .test_mode(test_mode),
    .gated_clk(feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    feed_data <= spine_data[256*select_pipe +: 256];
    feed_length <= spine_length[14*select_pipe +: 14];
    feed_queue <= spine_queue[Q*select_pipe +: Q];
  end

  // Marks and answer
  // A slice answers in bits 17:0 and holds the rest at zero, so those bits
  // are not captured here.
  always_ff @(posedge clk) begin
    feed_sop <= select_sop;
    feed_eop <= select_eop;
    feed_abort <= select_abort;
    answer_data <= {14'd0, cfg_rdata[17:0]};
  end

  // Configuration bus
  // Each door takes the bus only with its own command, and the slice reads
  // these fields only with cfg_valid. Registers that took the bus in every
  // cycle were equal in all eight doors, so synthesis merged them into one
  // that drove every slice from wherever it was placed.
  logic command_clk;

  clock_gate u_command_gate (
    .clk      (clk),
    .enable   (command_valid),
    .test_mode(test_mode),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    cfg_write <= command_write;
    cfg_address <= command_address;
    cfg_wdata <= command_wdata;
  end

endmodule
