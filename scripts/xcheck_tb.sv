// Four-state reset check of fabric_ingress (CASE_FILE shortens the reset or forces X in tests)
`timescale 1ns/1ps

`ifdef CASE_FILE
`include `CASE_FILE
`endif

// minimum reset of the interface: rst_n low at three rising edges
`ifndef RESET_EDGES
`define RESET_EDGES 3
`endif

`ifndef CHECK_CYCLES
`define CHECK_CYCLES 400
`endif

module xcheck_tb;

  localparam int QUEUES = 48;
  localparam int Q = $clog2(QUEUES);
  localparam real PERIOD = 1.0;

  logic           clk = 1'b0;
  logic           rst_n;
  logic           scan_en;
  logic           test_mode;
  logic [35:0]    scan_in;
  logic [35:0]    scan_out;
  logic [3:0]     pipe_valid;
  logic [3:0]     pipe_ready;
  logic [1023:0]  pipe_data;
  logic [3:0]     pipe_sop;
  logic [3:0]     pipe_eop;
  logic [55:0]    pipe_length;
  logic [11:0]    pipe_link;
  logic [4*Q-1:0] pipe_queue;
  logic           pipe_config;
  logic           status_valid;
  logic [63:0]    status_data;
  logic [7:0]     adapter_valid;
  logic [7:0]     adapter_first;
  logic [2047:0]  adapter_data;
  logic [8*Q-1:0] adapter_dest;
  logic [23:0]    adapter_length;
  logic [7:0]     adapter_credit_valid;
  logic [31:0]    adapter_credit_count;
  logic [7:0]     adapter_xoff_valid;
  logic [8*Q-1:0] adapter_xoff_queue;
  logic [7:0]     adapter_xoff_on;
  logic           pass_in_valid;
  logic [7:0]     pass_in_control;
  logic [511:0]   pass_in_data;
  logic           pass_out_valid;
  logic [7:0]     pass_out_control;
  logic [511:0]   pass_out_data;

  fabric_ingress #(.QUEUES(QUEUES)) dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // Idle inputs
  // Valids and the test pins are 0. Everything that the interface only reads
  // together with a valid (beats and their marks, credit counts, xoff fields,
  // pass-through payload) is left at X, and so is scan_in while scan_en is low.
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
    pipe_valid = '0;
    pipe_data = 'x;
    pipe_sop = 'x;
    pipe_eop = 'x;
    pipe_length = 'x;
    pipe_link = 'x;
    pipe_queue = 'x;
    pipe_config = 1'bx;
    adapter_credit_valid = '0;
    adapter_credit_count = 'x;
    adapter_xoff_valid = '0;
    adapter_xoff_queue = 'x;
    adapter_xoff_on = 'x;
    pass_in_valid = 1'b0;
    pass_in_control = 'x;
    pass_in_data = 'x;
  end

  // Edge count
  // Edge 0 is the first rising edge, which samples rst_n low (R0 of the
  // interface). rst_n rises a quarter cycle after edge RESET_EDGES - 1.
  int edge_count = -1;
  int failures = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  initial begin
    repeat (`RESET_EDGES) @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b1;
  end

`ifdef CASE_AFTER_RESET
  initial begin
    repeat (`RESET_EDGES + 8) @(posedge clk);
    `CASE_AFTER_RESET
  end
`endif

  // Output checks
  // Outputs are read at the falling edge, which is what the next rising edge
  // samples. The interface lets pipe_ready stay active up to R2, status_valid
  // and pass_out_valid up to R3 and adapter_valid up to R5, so each group is
  // judged from the next edge on.
  localparam int READY_FROM = 3;
  localparam int STATUS_FROM = 4;
  localparam int ADAPTER_FROM = 6;

  task automatic unknown(input string name, input string value);
    failures++;
    if (failures <= 20) begin
      $display("XCHECK FAIL: %s is unknown (%s) at edge %0d", name, value, edge_count + 1);
    end
  endtask

  always @(negedge clk) begin
    if (edge_count + 1 >= READY_FROM) begin
      if ($isunknown(pipe_ready)) unknown("pipe_ready", $sformatf("%b", pipe_ready));
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%h", scan_out));
    end

    if (edge_count + 1 >= STATUS_FROM) begin
      if ($isunknown(status_valid)) unknown("status_valid", "x");
      else if (status_valid && $isunknown(status_data)) unknown("status_data", $sformatf("%h", status_data));
      if ($isunknown(pass_out_valid)) unknown("pass_out_valid", "x");
      else if (pass_out_valid && $isunknown({pass_out_control, pass_out_data})) unknown("pass_out_data", "x");
    end

    if (edge_count + 1 >= ADAPTER_FROM) begin
      if ($isunknown(adapter_valid)) unknown("adapter_valid", $sformatf("%b", adapter_valid));
      if ($isunknown(adapter_first)) unknown("adapter_first", $sformatf("%b", adapter_first));
      for (int link = 0; link < 8; link++) begin
        if (adapter_valid[link] === 1'b1 && $isunknown({adapter_data[256*link +: 256], adapter_dest[Q*link +: Q],
                                                        adapter_length[3*link +: 3]})) begin
          unknown("adapter data", $sformatf("link %0d", link));
        end
      end
    end
  end

  // Verdict
  initial begin
    wait (edge_count == `RESET_EDGES + `CHECK_CYCLES);
    @(negedge clk);
    if (failures == 0) begin
      $display("XCHECK PASS: control outputs known for %0d cycles after a reset of %0d edges",
               `CHECK_CYCLES, `RESET_EDGES);
      $finish;
    end
    $display("XCHECK FAIL: %0d unknown output samples, reset of %0d edges", failures, `RESET_EDGES);
    $fatal(1);
  end

endmodule
