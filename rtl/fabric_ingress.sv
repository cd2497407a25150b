// Fabric ingress top level
//
// Four processor pipes are framed at the west end and each whole packet is
// steered to one of eight link slices. The pipe beats and one select code per
// slice are registered at the west end and broadcast along the spine, where
// each slice's door picks its pipe into the feed register. Configuration
// packets on pipe 0 drive the top registers and the slice bus, and the
// pass-through bus crosses the spine in two register stages.
module fabric_ingress #(
  parameter int QUEUES = 48,
  localparam int Q = $clog2(QUEUES)
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [35:0]    scan_in,
  output logic [35:0]    scan_out,

  // Processor pipes
  input  logic [3:0]     pipe_valid,
  output logic [3:0]     pipe_ready,
  input  logic [1023:0]  pipe_data,
  input  logic [3:0]     pipe_sop,
  input  logic [3:0]     pipe_eop,
  input  logic [55:0]    pipe_length,
  input  logic [11:0]    pipe_link,
  input  logic [4*Q-1:0] pipe_queue,
  input  logic           pipe_config,

  // Status stream
  output logic           status_valid,
  output logic [63:0]    status_data,

  // Fabric adapter
  output logic [7:0]     adapter_valid,
  output logic [7:0]     adapter_first,
  output logic [2047:0]  adapter_data,
  output logic [8*Q-1:0] adapter_dest,
  output logic [23:0]    adapter_length,
  input  logic [7:0]     adapter_credit_valid,
  input  logic [31:0]    adapter_credit_count,
  input  logic [7:0]     adapter_xoff_valid,
  input  logic [8*Q-1:0] adapter_xoff_queue,
  input  logic [7:0]     adapter_xoff_on,

  // Pass-through bus
  input  logic           pass_in_valid,
  input  logic [7:0]     pass_in_control,
  input  logic [511:0]   pass_in_data,
  output logic           pass_out_valid,
  output logic [7:0]     pass_out_control,
  output logic [511:0]   pass_out_data
);

  // Reset pipeline
  // The synchronizer output rises at E1 and the top reset register at E2.
  // Each door and the east pass-through stage hold a further register, which
  // rises at E3.
  logic synced_reset_n;
  logic top_reset_n;
  logic pass_reset_n;

  reset_synchronizer u_reset_synchronizer (
    .clk          (clk),
    .async_reset_n(rst_n),
    .sync_reset_n (synced_reset_n)
  );

  always_ff @(posedge clk) begin
    top_reset_n <= synced_reset_n;
    pass_reset_n <= top_reset_n;
  end

  // Pipes
  logic [3:0][7:0] request;
  logic [3:0]      request_last;
  logic [3:0][7:0] finish;
  logic [3:0]      grant;
  logic [3:0]      beat_present;
  logic [1023:0]   beat_data;
  logic [55:0]     beat_length;
  logic [4*Q-1:0]  beat_queue;
  logic [3:0]      continue_valid;
  logic [3:0]      continue_eop;
  logic [3:0]      continue_abort;
  logic [3:0]      config_valid;
  logic [3:0][2:0] config_commands;
  logic [3:0]      config_part;
  logic            config_done;
  logic [3:0]      event_bad_length;
  logic [3:0]      event_bad_queue;
  logic [3:0]      event_early_eop;
  logic [3:0]      event_late_eop;
  logic [3:0]      event_sop_inside;
  logic [3:0]      event_stray;

  for (genvar p = 0; p < 4; p++) begin : gen_pipe
    // A named constant, because Icarus cannot read a genvar compare in a port connection
    localparam bit FIRST = p == 0;
    top_pipe_framer #(
      .QUEUES(QUEUES),
      .Q     (Q),
      .CONFIG(p == 0)
    ) u_framer (
      .clk             (clk),
      .reset_n         (top_reset_n),
      .test_mode       (test_mode),
      .pipe_valid      (pipe_valid[p]),
      .pipe_ready      (pipe_ready[p]),
      .pipe_data       (pipe_data[256*p +: 256]),
      .pipe_sop        (pipe_sop[p]),
      .pipe_eop        (pipe_eop[p]),
      .pipe_length     (pipe_length[14*p +: 14]),
      .pipe_link       (pipe_link[3*p +: 3]),
      .pipe_queue      (pipe_queue[Q*p +: Q]),
      .pipe_config     (FIRST ? pipe_config : 1'b0),
      .request         (request[p]),
      .request_last    (request_last[p]),
      .grant           (grant[p]),
      .finish          (finish[p]),
      .beat_present    (beat_present[p]),
      .beat_data       (beat_data[256*p +: 256]),
      .beat_length     (beat_length[14*p +: 14]),
      .beat_queue      (beat_queue[Q*p +: Q]),
      .continue_valid  (continue_valid[p]),
      .continue_eop    (continue_eop[p]),
      .continue_abort  (continue_abort[p]),
      .config_valid    (config_valid[p]),
      .config_commands (config_commands[p]),
      .config_part     (config_part[p]),
      .config_done     (FIRST ? config_done : 1'b0),
      .event_bad_length(event_bad_length[p]),
      .event_bad_queue (event_bad_queue[p]),
      .event_early_eop (event_early_eop[p]),
      .event_late_eop  (event_late_eop[p]),
      .event_sop_inside(event_sop_inside[p]),
      .event_stray     (event_stray[p])
    );
  end

  // Arbiters
  logic [7:0][3:0] slice_grant;
  logic [7:0]      next_valid;
  logic [15:0]     next_pipe;
  logic [7:0]      next_sop;
  logic [7:0]      next_eop;
  logic [7:0]      next_abort;

  for (genvar s = 0; s < 8; s++) begin : gen_arbiter
    top_slice_arbiter u_arbiter (
      .clk           (clk),
      .reset_n       (top_reset_n),
      .request       ({request[3][s], request[2][s], request[1][s], request[0][s]}),
      .request_last  (request_last),
      .finish        ({finish[3][s], finish[2][s], finish[1][s], finish[0][s]}),
      .continue_valid(continue_valid),
      .continue_eop  (continue_eop),
      .continue_abort(continue_abort),
      .grant         (slice_grant[s]),
      .select_valid  (next_valid[s]),
      .select_pipe   (next_pipe[2*s +: 2]),
      .select_sop    (next_sop[s]),
      .select_eop    (next_eop[s]),
      .select_abort  (next_abort[s])
    );
  end

  // check enable
  // Simulation starts this flop at 0, so no check judges the random state that
  // comes before the first reset. Synthesis drops it together with the checks.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!top_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : gen_grant
    logic [7:0] by_slice;

    for (genvar s = 0; s < 8; s++) begin : gen_slice
      assign by_slice[s] = slice_grant[s][p];
    end

    assign grant[p] = by_slice != 8'd0;

    // One grant per pipe
    always_ff @(posedge clk) begin
      if (reset_seen && top_reset_n) begin
        assert ((by_slice & (by_slice - 8'd1)) == 8'd0) else $error("pipe granted by two slices");
      end
    end
  end

  // Spine launch
  logic [1023:0]  spine_data;
  logic [55:0]    spine_length;
  logic [4*Q-1:0] spine_queue;
  logic [7:0]     select_valid;
  logic [15:0]    select_pipe;
  logic [7:0]     select_sop;
  logic [7:0]     select_eop;
  logic [7:0]     select_abort;

  top_broadcast #(
    .Q(Q)
  ) u_broadcast (
    .clk          (clk),
    .reset_n      (top_reset_n),
    .test_mode    (test_mode),
    .beat_present (beat_present),
    .beat_data    (beat_data),
    .beat_length  (beat_length),
    .beat_queue   (beat_queue),
    .next_valid   (next_valid),
    .next_pipe    (next_pipe),
    .next_sop     (next_sop),
    .next_eop     (next_eop),
    .next_abort   (next_abort),
    .spine_data   (spine_data),
    .spine_length (spine_length),
    .spine_queue  (spine_queue),
    .select_valid (select_valid),
    .select_pipe  (select_pipe),
    .select_sop   (select_sop),
    .select_eop   (select_eop),
    .select_abort (select_abort)
  );

  // Configuration
  logic [7:0]   command_valid;
  logic         command_write;
  logic [7:0]   command_address;
  logic [31:0]  command_wdata;
  logic [7:0]   answer_valid;
  logic [255:0] answer_data;
  logic         register_write;
  logic [7:0]   register_address;
  logic [31:0]  register_wdata;
  logic [31:0]  register_rdata;
  logic         error_command;
  logic         error_part;

  top_config_unit u_config_unit (
    .clk             (clk),
    .reset_n         (top_reset_n),
    .beat_valid      (config_valid[0]),
    .beat_data       (beat_data[255:0]),
    .beat_commands   (config_commands[0]),
    .beat_part       (config_part[0]),
    .beat_done       (config_done),
    .register_write  (register_write),
    .register_address(register_address),
    .register_wdata  (register_wdata),
    .register_rdata  (register_rdata),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_address (command_address),
    .command_wdata   (command_wdata),
    .answer_valid    (answer_valid),
    .answer_data     (answer_data),
    .status_valid    (status_valid),
    .status_data     (status_data),
    .error_command   (error_command),
    .error_part      (error_part)
  );

  top_config_registers #(
    .QUEUES(QUEUES)
  ) u_config_registers (
    .clk             (clk),
    .reset_n         (top_reset_n),
    .event_bad_length(event_bad_length),
    .event_bad_queue (event_bad_queue),
    .event_early_eop (event_early_eop),
    .event_late_eop  (event_late_eop),
    .event_sop_inside(event_sop_inside),
    .event_stray     (event_stray),
    .error_command   (error_command),
    .error_part      (error_part),
    .write           (register_write),
    .address         (register_address),
    .wdata           (register_wdata),
    .rdata           (register_rdata)
  );

  // Doors
  logic [7:0]            slice_reset_n;
  logic [7:0]            feed_valid;
  logic [7:0]            feed_sop;
  logic [7:0]            feed_eop;
  logic [7:0]            feed_abort;
  logic [7:0][255:0]     feed_data;
  logic [7:0][13:0]      feed_length;
  logic [7:0][Q-1:0]     feed_queue;
  logic [7:0]            cfg_valid;
  logic [7:0]            cfg_write;
  logic [7:0][7:0]       cfg_address;
  logic [7:0][31:0]      cfg_wdata;
  logic [7:0]            cfg_rvalid;
  logic [7:0][31:0]      cfg_rdata;

  for (genvar s = 0; s < 8; s++) begin : gen_door
    top_door #(
      .Q(Q)
    ) u_door (
      .clk            (clk),
      .test_mode      (test_mode),
      .top_reset_n    (top_reset_n),
      .slice_reset_n  (slice_reset_n[s]),
      .select_valid   (select_valid[s]),
      .select_pipe    (select_pipe[2*s +: 2]),
      .select_sop     (select_sop[s]),
      .select_eop     (select_eop[s]),
      .select_abort   (select_abort[s]),
      .spine_data     (spine_data),
      .spine_length   (spine_length),
      .spine_queue    (spine_queue),
      .command_valid  (command_valid[s]),
      .command_write  (command_write),
      .command_address(command_address),
      .command_wdata  (command_wdata),
      .answer_valid   (answer_valid[s]),
      .answer_data    (answer_data[32*s +: 32]),
      .feed_valid     (feed_valid[s]),
      .feed_sop       (feed_sop[s]),
      .feed_eop       (feed_eop[s]),
      .feed_abort     (feed_abort[s]),
      .feed_data      (feed_data[s]),
      .feed_length    (feed_length[s]),
      .feed_queue     (feed_queue[s]),
      .cfg_valid      (cfg_valid[s]),
      .cfg_write      (cfg_write[s]),
      .cfg_address    (cfg_address[s]),
      .cfg_wdata      (cfg_wdata[s]),
      .cfg_rvalid     (cfg_rvalid[s]),
      .cfg_rdata      (cfg_rdata[s])
    );
  end

  // Link slices
  link_slice #(.QUEUES(QUEUES)) u_slice0 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .feed_valid          (feed_valid[0]),
    .feed_sop            (feed_sop[0]),
    .feed_eop            (feed_eop[0]),
    .feed_abort          (feed_abort[0]),
    .feed_data           (feed_data[0]),
    .feed_length         (feed_length[0]),
    .feed_queue          (feed_queue[0]),
    .cfg_valid           (cfg_valid[0]),
    .cfg_write           (cfg_write[0]),
    .cfg_address         (cfg_address[0]),
    .cfg_wdata           (cfg_wdata[0]),
    .cfg_rvalid          (cfg_rvalid[0]),
    .cfg_rdata           (cfg_rdata[0]),
    .adapter_valid       (adapter_valid[0]),
    .adapter_first       (adapter_first[0]),
    .adapter_data        (adapter_data[255:0]),
    .adapter_dest        (adapter_dest[Q*0 +: Q]),
    .adapter_length      (adapter_length[2:0]),
    .adapter_credit_valid(adapter_credit_valid[0]),
    .adapter_credit_count(adapter_credit_count[3:0]),
    .adapter_xoff_valid  (adapter_xoff_valid[0]),
    .adapter_xoff_queue  (adapter_xoff_queue[Q*0 +: Q]),
    .adapter_xoff_on     (adapter_xoff_on[0])
  );

  link_slice #(.QUEUES(QUEUES)) u_slice1 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[1]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .feed_valid          (feed_valid[1]),
    .feed_sop            (feed_sop[1]),
    .feed_eop            (feed_eop[1]),
    .feed_abort          (feed_abort[1]),
    .feed_data           (feed_data[1]),
    .feed_length         (feed_length[1]),
    .feed_queue          (feed_queue[1]),
    .cfg_valid           (cfg_valid[1]),
    .cfg_write           (cfg_write[1]),
    .cfg_address         (cfg_address[1]),
    .cfg_wdata           (cfg_wdata[1]),
    .cfg_rvalid          (cfg_rvalid[1]),
    .cfg_rdata           (cfg_rdata[1]),
    .adapter_valid       (adapter_valid[1]),
    .adapter_first       (adapter_first[1]),
    .adapter_data        (adapter_data[511:256]),
    .adapter_dest        (adapter_dest[Q*1 +: Q]),
    .adapter_length      (adapter_length[5:3]),
    .adapter_credit_valid(adapter_credit_valid[1]),
    .adapter_credit_count(adapter_credit_count[7:4]),
    .adapter_xoff_valid  (adapter_xoff_valid[1]),
    .adapter_xoff_queue  (adapter_xoff_queue[Q*1 +: Q]),
    .adapter_xoff_on     (adapter_xoff_on[1])
  );

  link_slice #(.QUEUES(QUEUES)) u_slice2 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[2]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .feed_valid          (feed_valid[2]),
    .feed_sop            (feed_sop[2]),
    .feed_eop            (feed_eop[2]),
    .feed_abort          (feed_abort[2]),
    .feed_data           (feed_data[2]),
    .feed_length         (feed_length[2]),
    .feed_queue          (feed_queue[2]),
    .cfg_valid           (cfg_valid[2]),
    .cfg_write           (cfg_write[2]),
    .cfg_address         (cfg_address[2]),
    .cfg_wdata           (cfg_wdata[2]),
    .cfg_rvalid          (cfg_rvalid[2]),
    .cfg_rdata           (cfg_rdata[2]),
    .adapter_valid       (adapter_valid[2]),
    .adapter_first       (adapter_first[2]),
    .adapter_data        (adapter_data[767:512]),
    .adapter_dest        (adapter_dest[Q*2 +: Q]),
    .adapter_length      (adapter_length[8:6]),
    .adapter_credit_valid(adapter_credit_valid[2]),
    .adapter_credit_count(adapter_credit_count[11:8]),
    .adapter_xoff_valid  (adapter_xoff_valid[2]),
    .adapter_xoff_queue  (adapter_xoff_queue[Q*2 +: Q]),
    .adapter_xoff_on     (adapter_xoff_on[2])
  );

  link_slice #(.QUEUES(QUEUES)) u_slice3 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[19:16]),
    .scan_out            (scan_out[19:16]),
    .feed_valid          (feed_valid[3]),
    .feed_sop            (feed_sop[3]),
    .feed_eop            (feed_eop[3]),
    .feed_abort          (feed_abort[3]),
    .feed_data           (feed_data[3]),
    .feed_length         (feed_length[3]),
    .feed_queue          (feed_queue[3]),
    .cfg_valid           (cfg_valid[3]),
    .cfg_write           (cfg_write[3]),
    .cfg_address         (cfg_address[3]),
    .cfg_wdata           (cfg_wdata[3]),
    .cfg_rvalid          (cfg_rvalid[3]),
    .cfg_rdata           (cfg_rdata[3]),
    .adapter_valid       (adapter_valid[3]),
    .adapter_first       (adapter_first[3]),
    .adapter_data        (adapter_data[1023:768]),
    .adapter_dest        (adapter_dest[Q*3 +: Q]),
    .adapter_length      (adapter_length[11:9]),
    .adapter_credit_valid(adapter_credit_valid[3]),
    .adapter_credit_count(adapter_credit_count[15:12]),
    .adapter_xoff_valid  (adapter_xoff_valid[3]),
    .adapter_xoff_queue  (adapter_xoff_queue[Q*3 +: Q]),
    .adapter_xoff_on     (adapter_xoff_on[3])
  );

  link_slice #(.QUEUES(QUEUES)) u_slice4 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[4]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[23:20]),
    .scan_out            (scan_out[23:20]),
    .feed_valid          (feed_valid[4]),
    .feed_sop            (feed_sop[4]),
    .feed_eop            (feed_eop[4]),
    .feed_abort          (feed_abort[4]),
    .feed_data           (feed_data[4]),
    .feed_length         (feed_length[4]),
    .feed_queue          (feed_queue[4]),
    .cfg_valid           (cfg_valid[4]),
    .cfg_write           (cfg_write[4]),
    .cfg_address         (cfg_address[4]),
    .cfg_wdata           (cfg_wdata[4]),
    .cfg_rvalid          (cfg_rvalid[4]),
    .cfg_rdata           (cfg_rdata[4]),
    .adapter_valid       (adapter_valid[4]),
    .adapter_first       (adapter_first[4]),
    .adapter_data        (adapter_data[1279:1024]),
    .adapter_dest        (adapter_dest[Q*4 +: Q]),
    .adapter_length      (adapter_length[14:12]),
    .adapter_credit_valid(adapter_credit_valid[4]),
    .adapter_credit_count(adapter_credit_count[19:16]),
    .adapter_xoff_valid  (adapter_xoff_valid[4]),
    .adapter_xoff_queue  (adapter_xoff_queue[Q*4 +: Q]),
    .adapter_xoff_on     (adapter_xoff_on[4])
  );

  link_slice #(.QUEUES(QUEUES)) u_slice5 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[5]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[27:24]),
    .scan_out            (scan_out[27:24]),
    .feed_valid          (feed_valid[5]),
    .feed_sop            (feed_sop[5]),
    .feed_eop            (feed_eop[5]),
    .feed_abort          (feed_abort[5]),
    .feed_data           (feed_data[5]),
    .feed_length         (feed_length[5]),
    .feed_queue          (feed_queue[5]),
    .cfg_valid           (cfg_valid[5]),
    .cfg_write           (cfg_write[5]),
    .cfg_address         (cfg_address[5]),
    .cfg_wdata           (cfg_wdata[5]),
    .cfg_rvalid          (cfg_rvalid[5]),
    .cfg_rdata           (cfg_rdata[5]),
    .adapter_valid       (adapter_valid[5]),
    .adapter_first       (adapter_first[5]),
    .adapter_data        (adapter_data[1535:1280]),
    .adapter_dest        (adapter_dest[Q*5 +: Q]),
    .adapter_length      (adapter_length[17:15]),
    .adapter_credit_valid(adapter_credit_valid[5]),
    .adapter_credit_count(adapter_credit_count[23:20]),
    .adapter_xoff_valid  (adapter_xoff_valid[5]),
    .adapter_xoff_queue  (adapter_xoff_queue[Q*5 +: Q]),
    .adapter_xoff_on     (adapter_xoff_on[5])
  );

  link_slice #(.QUEUES(QUEUES)) u_slice6 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[6]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[31:28]),
    .scan_out            (scan_out[31:28]),
    .feed_valid          (feed_valid[6]),
    .feed_sop            (feed_sop[6]),
    .feed_eop            (feed_eop[6]),
    .feed_abort          (feed_abort[6]),
    .feed_data           (feed_data[6]),
    .feed_length         (feed_length[6]),
    .feed_queue          (feed_queue[6]),
    .cfg_valid           (cfg_valid[6]),
    .cfg_write           (cfg_write[6]),
    .cfg_address         (cfg_address[6]),
    .cfg_wdata           (cfg_wdata[6]),
    .cfg_rvalid          (cfg_rvalid[6]),
    .cfg_rdata           (cfg_rdata[6]),
    .adapter_valid       (adapter_valid[6]),
    .adapter_first       (adapter_first[6]),
    .adapter_data        (adapter_data[1791:1536]),
    .adapter_dest        (adapter_dest[Q*6 +: Q]),
    .adapter_length      (adapter_length[20:18]),
    .adapter_credit_valid(adapter_credit_valid[6]),
    .adapter_credit_count(adapter_credit_count[27:24]),
    .adapter_xoff_valid  (adapter_xoff_valid[6]),
    .adapter_xoff_queue  (adapter_xoff_queue[Q*6 +: Q]),
    .adapter_xoff_on     (adapter_xoff_on[6])
  );

  link_slice #(.QUEUES(QUEUES)) u_slice7 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[7]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[35:32]),
    .scan_out            (scan_out[35:32]),
    .feed_valid          (feed_valid[7]),
    .feed_sop            (feed_sop[7]),
    .feed_eop            (feed_eop[7]),
    .feed_abort          (feed_abort[7]),
    .feed_data           (feed_data[7]),
    .feed_length         (feed_length[7]),
    .feed_queue          (feed_queue[7]),
    .cfg_valid           (cfg_valid[7]),
    .cfg_write           (cfg_write[7]),
    .cfg_address         (cfg_address[7]),
    .cfg_wdata           (cfg_wdata[7]),
    .cfg_rvalid          (cfg_rvalid[7]),
    .cfg_rdata           (cfg_rdata[7]),
    .adapter_valid       (adapter_valid[7]),
    .adapter_first       (adapter_first[7]),
    .adapter_data        (adapter_data[2047:1792]),
    .adapter_dest        (adapter_dest[Q*7 +: Q]),
    .adapter_length      (adapter_length[23:21]),
    .adapter_credit_valid(adapter_credit_valid[7]),
    .adapter_credit_count(adapter_credit_count[31:28]),
    .adapter_xoff_valid  (adapter_xoff_valid[7]),
    .adapter_xoff_queue  (adapter_xoff_queue[Q*7 +: Q]),
    .adapter_xoff_on     (adapter_xoff_on[7])
  );

  // Pass-through, stage 1 at the east edge and stage 2 at the west edge
  logic         pass_middle_valid;
  logic [7:0]   pass_middle_control;
  logic [511:0] pass_middle_data;

  top_pass_stage u_pass_east (
    .clk        (clk),
    .reset_n    (pass_reset_n),
    .test_mode  (test_mode),
    .in_valid   (pass_in_valid),
    .in_control (pass_in_control),
    .in_data    (pass_in_data),
    .out_valid  (pass_middle_valid),
    .out_control(pass_middle_control),
    .out_data   (pass_middle_data)
  );

  top_pass_stage u_pass_west (
    .clk        (clk),
    .reset_n    (top_reset_n),
    .test_mode  (test_mode),
    .in_valid   (pass_middle_valid),
    .in_control (pass_middle_control),
    .in_data    (pass_middle_data),
    .out_valid  (pass_out_valid),
    .out_control(pass_out_control),
    .out_data   (pass_out_data)
  );

  // Top scan chains are stitched by the flow
  assign scan_out[3:0] = 4'd0;

endmodule
