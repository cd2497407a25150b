// Top-level testbench of fabric_ingress, checked against the reference model's runs
`timescale 1ns/1ps

// QUEUES follows the design's own default. The bench of QUEUES = 96 (make bench-queues96)
// builds a copy of the RTL whose default is changed and sets this parameter to match.
module fabric_ingress_tb #(
  parameter int QUEUES = 48
);

  localparam int QB = $clog2(QUEUES);
  localparam int LINKS = 8;
  localparam int PIPES = 4;
  localparam int DESTS = LINKS * QUEUES;
  localparam int CASE_WORDS = 1 << 17;
  localparam int MAX_PACKETS = 16384;
  localparam int ANSWER_SLOTS = 4096;
  localparam int KNOWN_SLOTS = 1024;
  localparam int ERROR_LIMIT = 20;

  // Packet outcomes and program steps, as in the reference model
  localparam int DELIVER = 0;
  localparam int LATE_EOP = 4;

  localparam int OP_END = 0;
  localparam int OP_PHASE = 1;
  localparam int OP_WAIT_PIPES = 2;
  localparam int OP_WAIT_CYCLES = 3;
  localparam int OP_WAIT_QUIET = 4;
  localparam int OP_ADAPTER = 5;
  localparam int OP_CREDIT = 6;
  localparam int OP_XOFF = 8;
  localparam int OP_RESET = 9;
  localparam int OP_MEASURE = 10;
  localparam int OP_CELLS = 11;
  localparam int OP_PASS = 12;
  localparam int OP_CHECKS = 13;
  localparam int OP_XOFF_RANDOM = 14;
  localparam int OP_WAIT_SILENT = 15;
  localparam int OP_WAIT_RECEIVED = 16;
  localparam int OP_BURST = 17;
  localparam int OP_CREDIT_TIMED = 18;
  localparam int OP_SHARE = 19;
  localparam int OP_XOFF_START = 20;
  localparam int OP_FEED = 21;

  // Faults that a check names in its error message
  localparam int FAULT_ROUNDED_CELL = 1;
  localparam int FAULT_HELD_SLOT = 2;
  localparam int FAULT_LINK_WAIT = 3;
  localparam int FAULT_EMPTIED_TURN = 4;

  localparam int MODE_MANUAL = 0;
  localparam int MODE_RATE = 1;

  // Timing rules. A cell is charged six edges before its first beat is sampled.
  // After the first edge that samples rst_n low, outputs may stay active for up to
  // six edges, so the monitors start again from there.
  localparam int QUEUED_AFTER = 64;
  localparam int QUEUED_LATE = 1200;
  localparam int DECISION_TO_BEAT = 6;
  localparam int XOFF_BOUND = 8;
  localparam int LATENCY_LIMIT = 9;
  localparam int RESET_SETTLE = 6;
  // A slice register write takes effect three edges before its answer is sampled
  localparam int WRITE_TO_ANSWER = 3;
  localparam int QUIET_EDGES = 32;
  localparam int QUIET_LIMIT = 40000;

  // Parser states of one destination stream
  localparam int PARSE_HIGH = 0;
  localparam int PARSE_LOW = 1;
  localparam int PARSE_BODY = 2;
  localparam int PARSE_PAD = 3;
  localparam int PARSE_LONE = 4;

  // Clock and reset
  real period_ns = 0.941;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  event reset_event;
  int reset_low_edges = 3;
  real reset_fall_fraction = 0.3;

  // Design ports
  logic [3:0] pipe_valid = '0;
  logic [3:0] pipe_ready;
  logic [1023:0] pipe_data = '0;
  logic [3:0] pipe_sop = '0;
  logic [3:0] pipe_eop = '0;
  logic [55:0] pipe_length = '0;
  logic [11:0] pipe_link = '0;
  logic [4*QB-1:0] pipe_queue = '0;
  logic pipe_config = 1'b0;
  logic status_valid;
  logic [63:0] status_data;
  logic [7:0] adapter_valid;
  logic [7:0] adapter_first;
  logic [2047:0] adapter_data;
  logic [8*QB-1:0] adapter_dest;
  logic [23:0] adapter_length;
  logic [7:0] adapter_credit_valid = '0;
  logic [31:0] adapter_credit_count = '0;
  logic [7:0] adapter_xoff_valid = '0;
  logic [8*QB-1:0] adapter_xoff_queue = '0;
  logic [7:0] adapter_xoff_on = '0;
  logic pass_in_valid = 1'b0;
  logic [7:0] pass_in_control = '0;
  logic [511:0] pass_in_data = '0;
  logic pass_out_valid;
  logic [7:0] pass_out_control;
  logic [511:0] pass_out_data;
  logic [35:0] scan_out;

  fabric_ingress dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (36'd0),
    .scan_out            (scan_out),
    .pipe_valid          (pipe_valid),
    .pipe_ready          (pipe_ready),
    .pipe_data           (pipe_data),
    .pipe_sop            (pipe_sop),
    .pipe_eop            (pipe_eop),
    .pipe_length         (pipe_length),
    .pipe_link           (pipe_link),
    .pipe_queue          (pipe_queue),
    .pipe_config         (pipe_config),
    .status_valid        (status_valid),
    .status_data         (status_data),
    .adapter_valid       (adapter_valid),
    .adapter_first       (adapter_first),
    .adapter_data        (adapter_data),
    .adapter_dest        (adapter_dest),
    .adapter_length      (adapter_length),
    .adapter_credit_valid(adapter_credit_valid),
    .adapter_credit_count(adapter_credit_count),
    .adapter_xoff_valid  (adapter_xoff_valid),
    .adapter_xoff_queue  (adapter_xoff_queue),
    .adapter_xoff_on     (adapter_xoff_on),
    .pass_in_valid       (pass_in_valid),
    .pass_in_control     (pass_in_control),
    .pass_in_data        (pass_in_data),
    .pass_out_valid      (pass_out_valid),
    .pass_out_control    (pass_out_control),
    .pass_out_data       (pass_out_data)
  );

  // Run description
  string test_name;
  logic [63:0] case_words [CASE_WORDS];
  int packet_base, packet_count, program_base, program_count;
  int answer_base, cells_base, command_base;
  int watchdog_edges;
  bit probe_first_reset;
  bit stepping_a1;

  // Packet table, one entry per packet id
  int packet_length [MAX_PACKETS];
  int packet_link [MAX_PACKETS];
  int packet_queue [MAX_PACKETS];
  int packet_pipe [MAX_PACKETS];
  bit packet_config [MAX_PACKETS];
  int packet_outcome [MAX_PACKETS];
  int packet_previous [MAX_PACKETS];
  int packet_phase [MAX_PACKETS];
  int packet_driven [MAX_PACKETS];
  int packet_eop_beat [MAX_PACKETS];
  int packet_stray [MAX_PACKETS];
  int packet_pause [MAX_PACKETS];
  int packet_gap [MAX_PACKETS];
  int packet_delay [MAX_PACKETS];
  int packet_commands [MAX_PACKETS];
  int packet_answers [MAX_PACKETS];
  int packet_answer_count [MAX_PACKETS];

  // Packet progress
  int packet_epoch [MAX_PACKETS];
  bit packet_sent [MAX_PACKETS];
  bit packet_received [MAX_PACKETS];
  bit packet_owed [MAX_PACKETS];
  bit packet_known [MAX_PACKETS];
  int packet_last_edge [MAX_PACKETS];
  int owed_count = 0;

  int pipe_ids [PIPES][MAX_PACKETS];
  int pipe_total [PIPES];

  // Bench state
  int edge_number = 0;
  int error_count = 0;
  bit reset_sampled_low = 1'b1;
  int reset_edge = 1;
  int release_edge = 1 << 30;
  int epoch = 0;
  bit probe_reset = 1'b0;
  bit running = 1'b0;
  int random_state = 32'h1234_5678;

  // Per-edge trace of one link, from +trace_link=N
  int trace_link = -1;

  // Check switches
  bit check_idle = 1'b1;
  bit check_latency = 1'b1;
  bit print_latency = 1'b0;
  int latency_minimum = 0;

  // Sequencer
  int program_counter = 0;
  int current_phase = 0;
  int wait_left = 0;
  int wait_kind = -1;
  int wait_argument = 0;
  int wait_start = 0;
  bit finished = 1'b0;

  // Pipe drivers
  int pipe_position [PIPES];
  int pipe_beat [PIPES];
  int pipe_stray_left [PIPES];
  int pipe_delay_left [PIPES];
  int pipe_pause_left [PIPES];
  bit pipe_loaded [PIPES];
  bit pipe_stray_beat [PIPES];
  int pipe_hold_until = 0;

  // Packets that a pipe must hand over at one beat per edge: the first and last id,
  // and whether the first beat has been taken (first -1 for none)
  int feed_first [PIPES];
  int feed_last [PIPES];
  bit feed_started [PIPES];

  // Throughput
  bit measuring = 1'b0;
  longint measured_bytes = 0;
  int measure_start = 0;
  int measure_figure = 0;

  // Adapter model, per link
  int adapter_mode [LINKS];
  int adapter_buffer [LINKS];
  int adapter_rate_num [LINKS];
  int adapter_rate_den [LINKS];
  int adapter_chunk [LINKS];
  int adapter_fill [LINKS];
  int adapter_accumulator [LINKS];
  int adapter_pending [LINKS];
  bit adapter_grant [LINKS];
  int manual_credit [LINKS];
  int manual_xoff_queue [LINKS];
  int manual_xoff_on [LINKS];
  bit random_xoff_enable [LINKS];
  int random_xoff_probability [LINKS];
  int random_xoff_queues [LINKS];
  bit random_xoff_set [LINKS][QUEUES];

  // Credit model, per link. credit_exact is C after edge k = edge_number - 6.
  int credit_exact [LINKS];
  int credit_history1 [LINKS];
  int credit_history2 [LINKS];
  int credit_max [LINKS];
  int overflow_count [LINKS];
  int return_delay [LINKS][8];
  int timed_count [LINKS];
  int timed_offset [LINKS];
  int timed_edge [LINKS];
  int credit_view [LINKS];
  longint credit_returned [LINKS];
  longint beats_sent [LINKS];

  // Sticky overflow flag of A1, and the edge of a pending clearing write
  bit overflow_flag [LINKS];
  int flag_clear_edge [LINKS];
  int edge_clears = 0;
  int minimum_edge_clears = 0;

  // Backpressure as sampled by the design
  bit xoff_state [LINKS][QUEUES];
  int xoff_edge [LINKS][QUEUES];
  int xoff_on_edge [LINKS];

  // Cell monitor, per link
  int cell_left [LINKS];
  int cell_beats [LINKS];
  int cell_dest [LINKS];
  int cell_start [LINKS];
  int silent_edges [LINKS];
  int idle_edges [LINKS];
  int last_cell_beats [DESTS];
  int rounded_cells = 0;
  int minimum_rounded = 0;
  int cells_left [DESTS];
  int cells_next [DESTS];
  int cells_fault [DESTS];

  // A1 length rule, per destination. Stream positions count real bytes only. The last
  // cell without padding (x_*) is kept until the next cell shows whether it left a short
  // tail, and a one-beat cell that ends in a lone 00 waits for the next cell (y_*).
  int cell_credit [LINKS];
  int cell_base [DESTS];
  int padding_from [DESTS];
  int word_begin [DESTS];
  int packet_begin [DESTS];
  bit x_valid [DESTS];
  int x_beats [DESTS];
  int x_base [DESTS];
  int x_credit [DESTS];
  bit y_pending [DESTS];
  int y_beats [DESTS];
  int y_base [DESTS];
  int y_credit [DESTS];

  // Stream parser, per destination
  int parse_state [DESTS];
  int parse_high [DESTS];
  int parse_length [DESTS];
  int parse_index [DESTS];
  int parse_id [DESTS];
  int parse_start [DESTS];

  // Queued bytes as the bench knows them. A whole packet can wait in a skid buffer
  // while other pipes feed its slice, so a packet counts as queued 64 edges after its
  // last beat only when no other packet to its link is younger than that, and
  // otherwise 1,200 edges after its last beat (three of the longest packets ahead).
  int known_count [DESTS];
  int maturing [LINKS];
  int known_id [KNOWN_SLOTS];
  int known_edge [KNOWN_SLOTS];
  int known_head = 0;
  int known_tail = 0;
  int late_id [KNOWN_SLOTS];
  int late_edge [KNOWN_SLOTS];
  int late_head = 0;
  int late_tail = 0;

  // Bursts that must leave back to back, per link: beats still due, the edge of the
  // first credit return after the step, and whether the first beat has come
  int burst_left [LINKS];
  int burst_return_edge [LINKS];
  bit burst_started [LINKS];
  int burst_fault [LINKS];
  bit burst_first_only [LINKS];

  // First beat a fixed number of edges after an xoff off, per link (queue -1 for none,
  // edge -1 until the off is sampled)
  int start_queue [LINKS];
  int start_edges [LINKS];
  int start_fault [LINKS];
  int start_edge [LINKS];

  // Share of edges with a beat during a burst of short packets. The window opens 40 edges
  // after the pipe takes the burst's first beat and closes with its last beat.
  int share_first [LINKS];
  int share_packets [LINKS];
  int share_minimum [LINKS];
  int share_start [LINKS];
  int share_end [LINKS];
  int share_beats [LINKS];
  int share_edges [LINKS];

  // Latency samples
  bit latency_armed [LINKS];
  int latency_start [LINKS];
  int latency_worst = 0;
  int latency_samples = 0;

  // Status answers
  int answer_queue [ANSWER_SLOTS];
  int answer_head = 0;
  int answer_tail = 0;

  // Pass-through
  bit pass_enable = 1'b1;
  int pass_probability = 128;
  logic pass_history_valid [2];
  logic [7:0] pass_history_control [2];
  logic [511:0] pass_history_data [2];
  int pass_history_edge [2];

  // Common functions
  function automatic int next_random();
    int value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >>> 17 & 32'h7FFF);
    value = value ^ (value << 5);
    random_state = value;
    return value & 32'h7FFF_FFFF;
  endfunction

  // Payload bytes as in the reference model, and filler for the rest of a beat
  function automatic logic [7:0] payload_byte(int id, int index);
    if (index == 0) return 8'(id >> 8);
    if (index == 1) return 8'(id);
    return 8'(id * 158 + index * 59 + (index >> 8) * 113 + 92);
  endfunction

  function automatic logic [7:0] filler_byte(int id, int index);
    return 8'(id * 29 + index * 83 + 165);
  endfunction

  function automatic int beats_of(int length);
    return (length + 31) / 32;
  endfunction

  function automatic bit delivered(int id);
    return !packet_config[id]
        && (packet_outcome[id] == DELIVER || packet_outcome[id] == LATE_EOP);
  endfunction

  function automatic int command_count(int id);
    if (!packet_config[id] || packet_length[id] < 8 || packet_length[id] > 9216) return 0;
    return packet_length[id] / 8;
  endfunction

  function automatic string fault_text(int fault);
    case (fault)
      FAULT_ROUNDED_CELL: return ": the known pages cut the A1 rounded cell";
      FAULT_HELD_SLOT: return ": a queue waiting for the link of its new page held the free slot";
      FAULT_LINK_WAIT: return ": a cell waited for the link of a page with credit and bytes queued";
      FAULT_EMPTIED_TURN: return ": a slot stayed empty after queues emptied in turn";
      default: return "";
    endcase
  endfunction

  task automatic fail(string message);
    error_count++;
    $display("BENCH ERROR edge %0d: %s", edge_number, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endtask

  // Run loading
  task automatic load_case();
    logic [63:0] word;
    string path;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    path = {"tests/cases/", test_name, ".memh"};
    for (int index = 0; index < 16; index++) case_words[index] = '0;
    $readmemh(path, case_words);
    if (case_words[0] != 64'h4246_4341_5345_0001) begin
      $display("BENCH FAIL: %s is not a run file", path);
      $finish;
    end
    packet_base = int'(case_words[1][31:0]);
    packet_count = int'(case_words[1][63:32]);
    program_base = int'(case_words[2][31:0]);
    program_count = int'(case_words[2][63:32]);
    answer_base = int'(case_words[3][31:0]);
    cells_base = int'(case_words[4][31:0]);
    command_base = int'(case_words[5][31:0]);
    watchdog_edges = int'(case_words[8][31:0]);
    reset_low_edges = int'(case_words[8][39:32]);
    probe_first_reset = case_words[8][40];
    stepping_a1 = case_words[8][41];
    random_state = int'(case_words[9][31:0]) * 32'h9E37_79B9 + 1;
    if (int'(case_words[10][15:0]) != QUEUES) begin
      $display("BENCH FAIL: %s is written for %0d queues, the bench has %0d", path,
               int'(case_words[10][15:0]), QUEUES);
      $finish;
    end
    for (int pipe = 0; pipe < PIPES; pipe++) pipe_total[pipe] = 0;
    for (int id = 0; id < packet_count; id++) begin
      word = case_words[packet_base + 3 * id];
      packet_length[id] = int'(word[13:0]);
      packet_link[id] = int'(word[16:14]);
      packet_queue[id] = int'(word[23:17]);
      packet_pipe[id] = int'(word[25:24]);
      packet_config[id] = word[26];
      packet_outcome[id] = int'(word[31:27]);
      packet_previous[id] = int'(word[47:32]) - 1;
      packet_phase[id] = int'(word[63:48]);
      word = case_words[packet_base + 3 * id + 1];
      packet_driven[id] = int'(word[15:0]);
      packet_eop_beat[id] = word[31:16] == 16'hFFFF ? -1 : int'(word[31:16]);
      packet_stray[id] = int'(word[39:32]);
      packet_pause[id] = int'(word[47:40]);
      packet_gap[id] = int'(word[55:48]);
      packet_delay[id] = int'(word[63:56]);
      word = case_words[packet_base + 3 * id + 2];
      packet_commands[id] = int'(word[23:0]);
      packet_answers[id] = int'(word[47:24]);
      packet_answer_count[id] = int'(word[63:48]);
      packet_epoch[id] = -1;
      packet_sent[id] = 1'b0;
      packet_received[id] = 1'b0;
      packet_owed[id] = 1'b0;
      packet_known[id] = 1'b0;
      packet_last_edge[id] = 0;
      pipe_ids[packet_pipe[id]][pipe_total[packet_pipe[id]]] = id;
      pipe_total[packet_pipe[id]]++;
    end
    $display("BENCH run %s: %0d packets, %0d program steps, stepping %s", test_name,
             packet_count, program_count, stepping_a1 ? "A1" : "A0");
  endtask

  // State cleared by every reset of the design
  task automatic clear_link_state();
    for (int link = 0; link < LINKS; link++) begin
      credit_exact[link] = 0;
      credit_history1[link] = 0;
      credit_history2[link] = 0;
      credit_max[link] = 255;
      overflow_count[link] = 0;
      credit_view[link] = 0;
      credit_returned[link] = 0;
      beats_sent[link] = 0;
      for (int slot = 0; slot < 8; slot++) return_delay[link][slot] = -1;
      timed_offset[link] = -1;
      timed_edge[link] = -1;
      overflow_flag[link] = 1'b0;
      flag_clear_edge[link] = -1;
      cell_left[link] = 0;
      cell_beats[link] = 0;
      silent_edges[link] = 0;
      idle_edges[link] = 0;
      xoff_on_edge[link] = 0;
      latency_armed[link] = 1'b0;
      maturing[link] = 0;
      adapter_fill[link] = 0;
      adapter_pending[link] = 0;
      adapter_accumulator[link] = 0;
      adapter_grant[link] = adapter_mode[link] == MODE_RATE;
      for (int queue = 0; queue < QUEUES; queue++) begin
        xoff_state[link][queue] = 1'b0;
        xoff_edge[link][queue] = 0;
        random_xoff_set[link][queue] = 1'b0;
      end
    end
    for (int dest = 0; dest < DESTS; dest++) begin
      parse_state[dest] = PARSE_HIGH;
      known_count[dest] = 0;
      last_cell_beats[dest] = 0;
      cell_base[dest] = 0;
      packet_begin[dest] = 0;
      x_valid[dest] = 1'b0;
      y_pending[dest] = 1'b0;
    end
    known_head = 0;
    known_tail = 0;
    late_head = 0;
    late_tail = 0;
    answer_head = 0;
    answer_tail = 0;
    owed_count = 0;
  endtask

  initial begin
    void'($value$plusargs("trace_link=%d", trace_link));
    load_case();
    for (int link = 0; link < LINKS; link++) begin
      adapter_mode[link] = MODE_MANUAL;
      adapter_buffer[link] = 96;
      adapter_rate_num[link] = 25;
      adapter_rate_den[link] = 34;
      adapter_chunk[link] = 15;
      manual_credit[link] = 0;
      burst_left[link] = 0;
      start_queue[link] = -1;
      share_packets[link] = 0;
      manual_xoff_queue[link] = -1;
      manual_xoff_on[link] = 0;
      random_xoff_enable[link] = 1'b0;
    end
    for (int dest = 0; dest < DESTS; dest++) begin
      cells_left[dest] = 0;
      cells_next[dest] = 0;
      cells_fault[dest] = 0;
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipe_position[pipe] = 0;
      pipe_beat[pipe] = 0;
      pipe_stray_left[pipe] = 0;
      pipe_delay_left[pipe] = 0;
      pipe_loaded[pipe] = 1'b0;
      pipe_stray_beat[pipe] = 1'b0;
      feed_first[pipe] = -1;
    end
    for (int slot = 0; slot < 2; slot++) begin
      pass_history_valid[slot] = 1'b0;
      pass_history_edge[slot] = 0;
    end
    clear_link_state();
    probe_reset = probe_first_reset;
    running = 1'b1;
  end

  // Clock, at the period that the sign-off run appends
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH clock period %0.3f ns", period_ns);
    end
    #(period_ns / 2.0);
    forever begin
      clk = ~clk;
      #(period_ns / 2.0);
    end
  end

  // Reset: the first one from the start of simulation, later ones on request.
  // rst_n moves away from the clock edge, so exactly reset_low_edges edges sample it low.
  initial begin
    rst_n = 1'b0;
    wait (running);
    repeat (reset_low_edges) @(posedge clk);
    #(period_ns * 0.35);
    rst_n = 1'b1;
    forever begin
      @(reset_event);
      #(period_ns * reset_fall_fraction);
      rst_n = 1'b0;
      repeat (reset_low_edges) @(posedge clk);
      #(period_ns * 0.35);
      rst_n = 1'b1;
    end
  end

  // Reset tracking
  function automatic bit in_blind_window();
    return reset_sampled_low || edge_number < reset_edge + RESET_SETTLE
        || edge_number < release_edge;
  endfunction

  task automatic track_reset();
    if (!rst_n && !reset_sampled_low) begin
      reset_sampled_low = 1'b1;
      reset_edge = edge_number;
      release_edge = 1 << 30;
      epoch++;
      abandon_traffic();
    end else if (rst_n && reset_sampled_low) begin
      reset_sampled_low = 1'b0;
      release_edge = edge_number;
      clear_link_state();
      $display("BENCH reset released at edge %0d (low from edge %0d)", release_edge,
               reset_edge);
    end
  endtask

  // Every packet in progress is lost, and the processor starts with the next phase.
  task automatic abandon_traffic();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      while (pipe_position[pipe] < pipe_total[pipe]
             && packet_phase[pipe_ids[pipe][pipe_position[pipe]]] <= current_phase) begin
        pipe_position[pipe]++;
      end
      pipe_beat[pipe] = 0;
      pipe_loaded[pipe] = 1'b0;
      pipe_stray_beat[pipe] = 1'b0;
      if (feed_first[pipe] >= 0) fail($sformatf("pipe %0d: full-rate stream cut by a reset", pipe));
      feed_first[pipe] = -1;
    end
    pipe_hold_until = edge_number + RESET_SETTLE;
    current_phase++;
    for (int id = 0; id < packet_count; id++) packet_owed[id] = 1'b0;
    measuring = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      if (burst_left[link] != 0) begin
        fail($sformatf("link %0d: burst cut by a reset%s", link, fault_text(burst_fault[link])));
      end
      if (share_packets[link] != 0) fail($sformatf("link %0d: short-packet burst cut by a reset", link));
      if (start_queue[link] >= 0) begin
        fail($sformatf("link %0d: xoff off of queue %0d cut by a reset%s", link, start_queue[link],
                       fault_text(start_fault[link])));
      end
      burst_left[link] = 0;
      share_packets[link] = 0;
      start_queue[link] = -1;
    end
  endtask

  // Output levels while in reset
  task automatic check_reset_levels();
    bit held;
    held = reset_sampled_low || edge_number <= release_edge + 3;
    if (held && edge_number >= reset_edge + 3 && pipe_ready !== 4'b0) begin
      fail($sformatf("pipe_ready %b in reset", pipe_ready));
    end
    if (held && edge_number >= reset_edge + 4 && status_valid !== 1'b0) begin
      fail("status_valid high in reset");
    end
    if ((reset_sampled_low || edge_number <= release_edge + 12)
        && edge_number >= reset_edge + 6 && adapter_valid !== 8'b0) begin
      fail($sformatf("adapter_valid %b in reset", adapter_valid));
    end
  endtask

  // Pipes: handshake and bookkeeping
  task automatic accept_beats();
    int id;
    int bytes;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (feed_first[pipe] >= 0 && feed_started[pipe] && !(pipe_valid[pipe] && pipe_ready[pipe])) begin
        fail($sformatf("pipe %0d took no beat inside packets %0d to %0d, which the slice must take at full rate",
                       pipe, feed_first[pipe], feed_last[pipe]));
        feed_first[pipe] = -1;
      end
      if (!(pipe_valid[pipe] && pipe_ready[pipe])) continue;
      if (reset_sampled_low || edge_number < release_edge + 4) begin
        fail($sformatf("pipe %0d took a beat in reset", pipe));
      end
      if (pipe_stray_beat[pipe]) begin
        pipe_stray_left[pipe]--;
        continue;
      end
      id = pipe_ids[pipe][pipe_position[pipe]];
      if (pipe_beat[pipe] == 0 && id == feed_first[pipe]) feed_started[pipe] = 1'b1;
      if (pipe_beat[pipe] == 0) begin
        packet_epoch[id] = epoch;
        for (int link = 0; link < LINKS; link++) begin
          if (share_packets[link] != 0 && id == share_first[link]) share_start[link] = edge_number + 40;
        end
        if (pipe == 0) begin
          for (int link = 0; link < LINKS; link++) begin
            if (timed_offset[link] >= 0) timed_edge[link] = edge_number + timed_offset[link];
            timed_offset[link] = -1;
          end
        end
        if (!packet_config[id]) maturing[packet_link[id]]++;
        if (packet_config[id]) begin
          for (int index = 0; index < packet_answer_count[id]; index++) begin
            answer_queue[answer_tail % ANSWER_SLOTS] = packet_answers[id] + index;
            answer_tail++;
          end
        end
      end
      if (measuring && delivered(id) && pipe_beat[pipe] < beats_of(packet_length[id])) begin
        bytes = packet_length[id] - 32 * pipe_beat[pipe];
        measured_bytes += bytes > 32 ? 32 : bytes;
      end
      pipe_beat[pipe]++;
      if (pipe_beat[pipe] == packet_driven[id]) begin
        packet_sent[id] = 1'b1;
        if (id == feed_last[pipe] && feed_started[pipe]) feed_first[pipe] = -1;
        for (int link = 0; link < LINKS; link++) begin
          if (share_packets[link] != 0 && id == share_first[link] + share_packets[link] - 1) begin
            share_end[link] = edge_number;
          end
        end
        packet_last_edge[id] = edge_number;
        if (delivered(id)) begin
          packet_owed[id] = 1'b1;
          owed_count++;
          if (packet_received[id]) fail($sformatf("packet %0d arrived before its last beat", id));
        end
        if (!packet_config[id]) begin
          known_id[known_tail % KNOWN_SLOTS] = id;
          known_edge[known_tail % KNOWN_SLOTS] = edge_number + QUEUED_AFTER;
          known_tail++;
        end
        pipe_position[pipe]++;
        pipe_beat[pipe] = 0;
        pipe_loaded[pipe] = 1'b0;
      end
    end
  endtask

  function automatic bit pipe_has_work(int pipe);
    return pipe_position[pipe] < pipe_total[pipe]
        && packet_phase[pipe_ids[pipe][pipe_position[pipe]]] <= current_phase;
  endfunction

  task automatic drive_pipes();
    int id;
    int beat;
    int index;
    int word_index;
    logic [255:0] data;
    logic [63:0] word;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      // Hold a beat that was not taken
      if (pipe_valid[pipe] && !pipe_ready[pipe] && !reset_sampled_low) continue;
      pipe_valid[pipe] <= 1'b0;
      pipe_stray_beat[pipe] = 1'b0;
      if (edge_number < pipe_hold_until || !pipe_has_work(pipe)) continue;
      id = pipe_ids[pipe][pipe_position[pipe]];
      if (!pipe_loaded[pipe]) begin
        pipe_loaded[pipe] = 1'b1;
        pipe_stray_left[pipe] = packet_stray[id];
        pipe_delay_left[pipe] = packet_delay[id];
        pipe_pause_left[pipe] = packet_pause[id];
      end
      if (pipe_delay_left[pipe] > 0) begin
        pipe_delay_left[pipe]--;
        continue;
      end

      // pause in front of the last beat
      if (pipe_stray_left[pipe] == 0 && pipe_beat[pipe] > 0 && pipe_beat[pipe] == packet_driven[id] - 1
          && pipe_pause_left[pipe] > 0) begin
        pipe_pause_left[pipe]--;
        continue;
      end
      if (packet_gap[id] != 0 && (next_random() & 255) < packet_gap[id]) continue;
      pipe_valid[pipe] <= 1'b1;
      pipe_link[3*pipe +: 3] <= 3'(next_random());
      pipe_queue[QB*pipe +: QB] <= QB'(next_random());
      pipe_length[14*pipe +: 14] <= 14'(next_random());
      if (pipe == 0) pipe_config <= 1'(next_random());
      if (pipe_stray_left[pipe] > 0) begin
        pipe_stray_beat[pipe] = 1'b1;
        pipe_sop[pipe] <= 1'b0;
        pipe_eop[pipe] <= (packet_stray[id] - pipe_stray_left[pipe]) % 2 == 1;
        for (int part = 0; part < 8; part++) data[32*part +: 32] = 32'(next_random());
        pipe_data[256*pipe +: 256] <= data;
        continue;
      end
      beat = pipe_beat[pipe];
      pipe_sop[pipe] <= beat == 0;
      pipe_eop[pipe] <= beat == packet_eop_beat[id];
      if (beat == 0) begin
        pipe_length[14*pipe +: 14] <= 14'(packet_length[id]);
        pipe_link[3*pipe +: 3] <= 3'(packet_link[id]);
        pipe_queue[QB*pipe +: QB] <= QB'(packet_queue[id]);
        if (pipe == 0) pipe_config <= packet_config[id];
      end
      if (packet_config[id]) begin
        for (int slot = 0; slot < 4; slot++) begin
          word_index = 4 * beat + slot;
          if (word_index < command_count(id)) begin
            word = case_words[command_base + packet_commands[id] + word_index];
          end else begin
            for (int part = 0; part < 8; part++) word[8*part +: 8] = filler_byte(id, 8 * word_index + part);
          end
          data[64*slot +: 64] = word;
        end
      end else begin
        for (int part = 0; part < 32; part++) begin
          index = 32 * beat + part;
          data[8*part +: 8] = index < packet_length[id] ? payload_byte(id, index)
                                                          : filler_byte(id, index);
        end
      end
      pipe_data[256*pipe +: 256] <= data;
    end
  endtask

  // Queued bytes that the bench can count on
  task automatic age_known();
    int id;
    while (known_head != known_tail && known_edge[known_head % KNOWN_SLOTS] <= edge_number) begin
      id = known_id[known_head % KNOWN_SLOTS];
      known_head++;
      if (packet_epoch[id] != epoch) continue;
      maturing[packet_link[id]]--;
      if (!packet_owed[id] || packet_received[id]) continue;
      if (maturing[packet_link[id]] == 0) begin
        mark_known(id);
      end else begin
        late_id[late_tail % KNOWN_SLOTS] = id;
        late_edge[late_tail % KNOWN_SLOTS] = packet_last_edge[id] + QUEUED_LATE;
        late_tail++;
      end
    end
    while (late_head != late_tail && late_edge[late_head % KNOWN_SLOTS] <= edge_number) begin
      id = late_id[late_head % KNOWN_SLOTS];
      late_head++;
      if (packet_epoch[id] == epoch && packet_owed[id] && !packet_received[id]) mark_known(id);
    end
  endtask

  task automatic mark_known(int id);
    if (packet_known[id]) return;
    packet_known[id] = 1'b1;
    known_count[packet_link[id] * QUEUES + packet_queue[id]]++;
  endtask

  function automatic bit eligible_bytes(int link);
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (known_count[link * QUEUES + queue] > 0 && !xoff_state[link][queue]
          && edge_number - xoff_edge[link][queue] >= 12) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Credit returns and backpressure as the design samples them
  task automatic sample_adapter_inputs();
    int count;
    int queue;
    for (int link = 0; link < LINKS; link++) begin
      count = -1;
      if (adapter_credit_valid[link]) count = int'(adapter_credit_count[4*link +: 4]);
      if (edge_number < release_edge + 5 || reset_sampled_low) count = -1;
      return_delay[link][edge_number % 8] = count;
      if (count >= 0) begin
        if (burst_left[link] > 0 && burst_return_edge[link] < 0) begin
          burst_return_edge[link] = edge_number;
        end
        if (check_latency && !latency_armed[link] && credit_view[link] == 0
            && silent_edges[link] >= 10 && cell_left[link] == 0 && eligible_bytes(link)) begin
          latency_armed[link] = 1'b1;
          latency_start[link] = edge_number;
        end
        credit_returned[link] += count;
        credit_view[link] = credit_view[link] + count > credit_max[link]
                          ? credit_max[link] : credit_view[link] + count;
      end
      if (adapter_xoff_valid[link] && edge_number >= release_edge + 5 && !reset_sampled_low) begin
        queue = int'(adapter_xoff_queue[QB*link +: QB]);
        if (queue < QUEUES && xoff_state[link][queue] != adapter_xoff_on[link]) begin
          xoff_state[link][queue] = adapter_xoff_on[link];
          xoff_edge[link][queue] = edge_number;
          if (!adapter_xoff_on[link] && queue == start_queue[link]) start_edge[link] = edge_number;
          if (adapter_xoff_on[link]) begin
            latency_armed[link] = 1'b0;
            xoff_on_edge[link] = edge_number;
          end
        end
      end
    end
  endtask

  // Exact credit, following the specification's formula with the charge at the decision
  task automatic step_credit(int link, int beats);
    int returned;
    int sum;
    bit overflow;
    returned = return_delay[link][(edge_number - DECISION_TO_BEAT - 1 + 8) % 8];
    credit_history2[link] = credit_history1[link];
    credit_history1[link] = credit_exact[link];
    if (beats > credit_exact[link]) begin
      fail($sformatf("link %0d: cell of %0d beats decided with credit %0d", link, beats,
                     credit_exact[link]));
    end
    sum = credit_exact[link] + (returned > 0 ? returned : 0);
    overflow = returned >= 0 && sum > credit_max[link];
    if (overflow) begin
      if (overflow_count[link] < 65535) overflow_count[link]++;
    end
    if (edge_number - DECISION_TO_BEAT == flag_clear_edge[link]) begin
      overflow_flag[link] = overflow;
      flag_clear_edge[link] = -1;
      if (overflow) edge_clears++;
    end else if (overflow) begin
      overflow_flag[link] = 1'b1;
    end
    credit_exact[link] = (sum > credit_max[link] ? credit_max[link] : sum) - beats;
  endtask

  // Cell monitor and stream parser
  task automatic parse_byte(int link, int dest, logic [7:0] value, int position, bit cell_end);
    int length;
    int id;
    case (parse_state[dest])
      PARSE_HIGH: begin
        if (cell_end && value == 8'h00) begin
          parse_state[dest] = PARSE_LONE;
        end else begin
          parse_high[dest] = value;
          parse_state[dest] = PARSE_LOW;
          word_begin[dest] = cell_base[dest] + position;
        end
        parse_start[dest] = cell_start[link];
      end
      PARSE_LONE: begin
        // First byte of the next cell decides what the lone 00 byte was
        if (value < 60) begin
          if (last_cell_beats[dest] != 1 && !stepping_a1) begin
            fail($sformatf("dest %0d.%0d: padding byte in a %0d-beat cell", link, dest % QUEUES,
                           last_cell_beats[dest]));
          end
          if (last_cell_beats[dest] > 1) rounded_cells++;
          cell_base[dest]--;
          lone_resolved(link, dest, 1'b1);
          parse_high[dest] = value;
          parse_state[dest] = PARSE_LOW;
          parse_start[dest] = cell_start[link];
          word_begin[dest] = cell_base[dest];
        end else begin
          lone_resolved(link, dest, 1'b0);
          packet_begin[dest] = cell_base[dest] - 1;
          start_packet(link, dest, int'(value));
        end
      end
      PARSE_LOW: begin
        length = parse_high[dest] * 256 + value;
        if (length == 0) begin
          if (position < 2) fail($sformatf("dest %0d.%0d: cell with padding only", link, dest % QUEUES));
          // A1 rounds a cell up over the last partial line, so padding can end a longer
          // cell, but it never starts before that cell's last beat
          if (cell_beats[link] != 1 && !stepping_a1) begin
            fail($sformatf("dest %0d.%0d: padding in a %0d-beat cell", link, dest % QUEUES,
                           cell_beats[link]));
          end else if (position - 1 < 32 * (cell_beats[link] - 1)) begin
            fail($sformatf("dest %0d.%0d: padding from byte %0d of a %0d-beat cell", link,
                           dest % QUEUES, position - 1, cell_beats[link]));
          end
          if (cell_beats[link] > 1) rounded_cells++;
          padding_from[dest] = position - 1;
          parse_state[dest] = cell_end ? PARSE_HIGH : PARSE_PAD;
        end else begin
          packet_begin[dest] = word_begin[dest];
          start_packet(link, dest, length);
        end
      end
      PARSE_PAD: begin
        if (value != 8'h00) begin
          fail($sformatf("dest %0d.%0d: padding byte %02x is not zero", link, dest % QUEUES, value));
        end
        if (cell_end) parse_state[dest] = PARSE_HIGH;
      end
      PARSE_BODY: begin
        if (parse_index[dest] == 0) begin
          parse_id[dest] = int'(value) << 8;
        end else if (parse_index[dest] == 1) begin
          parse_id[dest] = parse_id[dest] | int'(value);
          identify_packet(link, dest);
        end else if (parse_id[dest] >= 0
                     && value != payload_byte(parse_id[dest], parse_index[dest])) begin
          fail($sformatf("dest %0d.%0d: packet %0d byte %0d is %02x, expected %02x", link,
                         dest % QUEUES, parse_id[dest], parse_index[dest], value,
                         payload_byte(parse_id[dest], parse_index[dest])));
          parse_id[dest] = -1;
        end
        parse_index[dest]++;
        if (parse_index[dest] == parse_length[dest]) begin
          id = parse_id[dest];
          if (id >= 0) finish_packet(id);
          parse_state[dest] = PARSE_HIGH;
        end
      end
      default: ;
    endcase
  endtask

  task automatic start_packet(int link, int dest, int length);
    if (length < 60 || length > 9216) begin
      fail($sformatf("dest %0d.%0d: length word %0d", link, dest % QUEUES, length));
    end
    parse_length[dest] = length;
    parse_index[dest] = 0;
    parse_id[dest] = -1;
    parse_state[dest] = PARSE_BODY;
  endtask

  task automatic identify_packet(int link, int dest);
    int id;
    int previous;
    id = parse_id[dest];
    if (id >= packet_count || packet_config[id]) begin
      fail($sformatf("dest %0d.%0d: unknown packet id %0d", link, dest % QUEUES, id));
      parse_id[dest] = -1;
      return;
    end
    if (packet_link[id] != link || packet_queue[id] != dest % QUEUES
        || packet_length[id] != parse_length[dest]) begin
      fail($sformatf("dest %0d.%0d: packet %0d of length %0d belongs to %0d.%0d, length %0d",
                     link, dest % QUEUES, id, parse_length[dest], packet_link[id],
                     packet_queue[id], packet_length[id]));
      parse_id[dest] = -1;
      return;
    end
    if (!delivered(id)) begin
      fail($sformatf("packet %0d (outcome %0d) must not be sent", id, packet_outcome[id]));
    end
    if (packet_received[id]) fail($sformatf("packet %0d sent twice", id));
    if (packet_epoch[id] != epoch) begin
      fail($sformatf("packet %0d was not taken since the last reset", id));
    end else if (!packet_sent[id]) begin
      fail($sformatf("packet %0d sent before its last beat was taken", id));
    end else if (packet_epoch[id] == epoch
                 && packet_last_edge[id] + DECISION_TO_BEAT >= parse_start[dest]) begin
      fail($sformatf("packet %0d readable at edge %0d, its last beat came at edge %0d", id,
                     parse_start[dest], packet_last_edge[id]));
    end
    previous = packet_previous[id];
    if (previous >= 0 && !packet_received[previous] && packet_epoch[previous] == packet_epoch[id]) begin
      fail($sformatf("packet %0d sent ahead of packet %0d, which comes first in its queue", id,
                     previous));
    end
  endtask

  task automatic finish_packet(int id);
    packet_received[id] = 1'b1;
    if (packet_owed[id]) begin
      packet_owed[id] = 1'b0;
      owed_count--;
    end
    if (packet_known[id]) begin
      packet_known[id] = 1'b0;
      known_count[packet_link[id] * QUEUES + packet_queue[id]]--;
    end
  endtask

  // Share of a short-packet burst against its minimum
  task automatic finish_share(int link);
    real share;
    share = 100.0 * real'(share_beats[link]) / real'(share_edges[link]);
    $display("BENCH link %0d carried a beat on %0d of %0d edges (%0.1f%%) of the short-packet burst",
             link, share_beats[link], share_edges[link], share);
    if (share_beats[link] * 1000 < share_minimum[link] * share_edges[link]) begin
      fail($sformatf("link %0d: burst share %0.1f%% of the edges, the interface's aligned burst of short packets needs at least %0.1f%%",
                     link, share, real'(share_minimum[link]) / 10.0));
    end
    share_packets[link] = 0;
  endtask

  // A1 length rule. Cell X without padding, of b beats, is followed by a one-beat cell of
  // `tail` bytes and padding. Every packet is at least 62 stream bytes and padding ends a
  // cell only when Q is sent, so X was charged with exactly 32b + tail bytes queued, unless
  // the tail's packet completed at X's charge and filled the padding of a rounded X. That
  // packet then starts in X's last beat.
  task automatic judge_short_tail(int link, int dest, int tail);
    if (!stepping_a1 || !x_valid[dest] || x_beats[dest] >= 8) return;
    if (packet_begin[dest] > x_base[dest] + 32 * (x_beats[dest] - 1)) return;
    if (x_credit[dest] > x_beats[dest]) begin
      fail($sformatf("dest %0d.%0d: a %0d-beat cell left %0d bytes with credit %0d, where the A1 rule takes %0d beats",
                     link, dest % QUEUES, x_beats[dest], tail, x_credit[dest], x_beats[dest] + 1));
    end
  endtask

  // A lone 00 that ended the last cell turns out padding or the high byte of a length
  task automatic lone_resolved(int link, int dest, bit padding);
    if (!y_pending[dest]) return;
    y_pending[dest] = 1'b0;
    if (padding) begin
      if (y_beats[dest] == 1) judge_short_tail(link, dest, 31);
      x_valid[dest] = 1'b0;
    end else begin
      x_valid[dest] = 1'b1;
      x_beats[dest] = y_beats[dest];
      x_base[dest] = y_base[dest];
      x_credit[dest] = y_credit[dest];
    end
  endtask

  // End of a cell: padding, an open lone 00, or a full cell
  task automatic end_cell(int link, int dest);
    int beats;
    int base;
    beats = cell_beats[link];
    base = cell_base[dest];
    if (padding_from[dest] >= 0) begin
      if (beats == 1) judge_short_tail(link, dest, padding_from[dest]);
      x_valid[dest] = 1'b0;
      cell_base[dest] = base + padding_from[dest];
    end else if (parse_state[dest] == PARSE_LONE) begin
      y_pending[dest] = 1'b1;
      y_beats[dest] = beats;
      y_base[dest] = base;
      y_credit[dest] = cell_credit[link];
      cell_base[dest] = base + 32 * beats;
    end else begin
      x_valid[dest] = 1'b1;
      x_beats[dest] = beats;
      x_base[dest] = base;
      x_credit[dest] = cell_credit[link];
      cell_base[dest] = base + 32 * beats;
    end
  endtask

  task automatic monitor_cells();
    int dest;
    int beats;
    int expected;
    logic [255:0] data;
    bit first;
    for (int link = 0; link < LINKS; link++) begin
      beats = 0;
      if (share_packets[link] != 0 && share_start[link] >= 0 && edge_number >= share_start[link]) begin
        share_edges[link]++;
        if (adapter_valid[link]) share_beats[link]++;
        if (edge_number >= share_end[link]) finish_share(link);
      end
      first = adapter_first[link];
      if (!adapter_valid[link]) begin
        if (first) fail($sformatf("link %0d: adapter_first without adapter_valid", link));
        if (cell_left[link] != 0) fail($sformatf("link %0d: gap inside a cell", link));
        cell_left[link] = 0;
        silent_edges[link]++;
      end else begin
        silent_edges[link] = 0;
        if (first) begin
          if (cell_left[link] != 0) fail($sformatf("link %0d: new cell inside a cell", link));
          dest = int'(adapter_dest[QB*link +: QB]);
          if (dest >= QUEUES) begin
            fail($sformatf("link %0d: cell for queue %0d, which does not exist", link, dest));
            dest = dest % QUEUES;
          end
          dest = link * QUEUES + dest;
          beats = int'(adapter_length[3*link +: 3]) + 1;
          cell_beats[link] = beats;
          cell_left[link] = beats;
          cell_dest[link] = dest;
          cell_start[link] = edge_number;
          cell_credit[link] = credit_exact[link];
          padding_from[dest] = -1;
          beats_sent[link] += beats;
          if (beats_sent[link] > credit_returned[link]) begin
            fail($sformatf("link %0d: %0d beats sent against %0d credits returned", link,
                           beats_sent[link], credit_returned[link]));
          end
          credit_view[link] -= beats;
          adapter_fill[link] += beats;
          if (xoff_state[link][dest % QUEUES]
              && edge_number > xoff_edge[link][dest % QUEUES] + XOFF_BOUND) begin
            fail($sformatf("link %0d: cell for queue %0d at edge %0d after xoff at edge %0d",
                           link, dest % QUEUES, edge_number, xoff_edge[link][dest % QUEUES]));
          end
          if (cells_left[dest] > 0) begin
            expected = int'(case_words[cells_base + cells_next[dest]]);
            if (beats != expected) begin
              fail($sformatf("dest %0d.%0d: cell of %0d beats, expected %0d%s", link,
                             dest % QUEUES, beats, expected, fault_text(cells_fault[dest])));
            end
            cells_next[dest]++;
            cells_left[dest]--;
          end
          if (start_queue[link] == dest % QUEUES && start_edge[link] >= 0) begin
            if (edge_number - start_edge[link] != start_edges[link]) begin
              fail($sformatf("link %0d: queue %0d's first beat at E+%0d after its xoff off at E, the interface gives E+%0d%s",
                             link, dest % QUEUES, edge_number - start_edge[link], start_edges[link],
                             fault_text(start_fault[link])));
            end
            start_queue[link] = -1;
          end
          if (latency_armed[link]) begin
            latency_armed[link] = 1'b0;
            latency_samples++;
            if (edge_number - latency_start[link] > latency_worst) begin
              latency_worst = edge_number - latency_start[link];
            end
            if (edge_number - latency_start[link] > LATENCY_LIMIT) begin
              fail($sformatf("link %0d: first beat %0d edges after the credit return", link,
                             edge_number - latency_start[link]));
            end
          end
        end else begin
          if (cell_left[link] == 0) fail($sformatf("link %0d: beat outside a cell", link));
          if (adapter_dest[QB*link +: QB] != '0 || adapter_length[3*link +: 3] != '0) begin
            fail($sformatf("link %0d: dest or length on a beat that is not first", link));
          end
        end
        if (cell_left[link] > 0) begin
          dest = cell_dest[link];
          data = adapter_data[256*link +: 256];
          for (int part = 0; part < 32; part++) begin
            parse_byte(link, dest, data[8*part +: 8], 32 * (cell_beats[link] - cell_left[link]) + part,
                       cell_left[link] == 1 && part == 31);
          end
          cell_left[link]--;
          if (cell_left[link] == 0) begin
            last_cell_beats[dest] = cell_beats[link];
            end_cell(link, dest);
          end
        end
      end
      step_credit(link, first && adapter_valid[link] ? beats : 0);
      if (link == trace_link) begin
        $display("TRACE %0d valid %b first %b dest %0d beats %0d return %0d credit %0d/%0d/%0d eligible %b",
                 edge_number, adapter_valid[link], first, int'(adapter_dest[QB*link +: QB]), beats,
                 return_delay[link][edge_number % 8], credit_exact[link], credit_history1[link],
                 credit_history2[link], eligible_bytes(link));
      end

      check_burst(link);

      // A free slot, credit before and after the slot's decision, and queued bytes. Each
      // idle stretch counts as one error, so that later cases of the run still report.
      if (check_idle && !adapter_valid[link] && edge_number > release_edge + 100
          && edge_number - xoff_on_edge[link] >= 12
          && credit_history1[link] >= 1 && credit_history2[link] >= 1 && eligible_bytes(link)) begin
        if (idle_edges[link] == 0) begin
          fail($sformatf("link %0d idle with credit %0d and queued bytes", link,
                         credit_history1[link]));
        end
        idle_edges[link]++;
      end else if (idle_edges[link] != 0) begin
        $display("BENCH link %0d idle for %0d edges up to edge %0d", link, idle_edges[link],
                 edge_number - 1);
        idle_edges[link] = 0;
      end
      if (latency_armed[link] && edge_number - latency_start[link] > 64) begin
        fail($sformatf("link %0d: no cell within 64 edges of a credit return", link));
        latency_armed[link] = 1'b0;
      end
      if (start_queue[link] >= 0 && start_edge[link] >= 0 && edge_number - start_edge[link] > 64) begin
        fail($sformatf("link %0d: no cell of queue %0d within 64 edges of its xoff off%s", link,
                       start_queue[link], fault_text(start_fault[link])));
        start_queue[link] = -1;
      end
    end
  endtask

  // A burst starts within the latency bound of its first credit return and then has a
  // beat at every edge until its last beat, which ends a cell.
  task automatic check_burst(int link);
    if (burst_left[link] == 0) return;
    if (!burst_started[link]) begin
      if (adapter_valid[link]) begin
        if (!adapter_first[link]) begin
          fail($sformatf("link %0d: burst starts inside a cell%s", link, fault_text(burst_fault[link])));
        end else if (burst_return_edge[link] < 0) begin
          fail($sformatf("link %0d: burst beat before its credit return%s", link,
                         fault_text(burst_fault[link])));
        end else if (edge_number - burst_return_edge[link] > LATENCY_LIMIT) begin
          fail($sformatf("link %0d: burst starts %0d edges after its credit return%s", link,
                         edge_number - burst_return_edge[link], fault_text(burst_fault[link])));
        end
        burst_started[link] = 1'b1;
      end else if (burst_return_edge[link] >= 0
                   && edge_number - burst_return_edge[link] > LATENCY_LIMIT) begin
        fail($sformatf("link %0d: no burst beat within %0d edges of the credit return%s", link,
                       LATENCY_LIMIT, fault_text(burst_fault[link])));
        burst_left[link] = 0;
        return;
      end
    end
    if (!burst_started[link]) return;
    if (!adapter_valid[link]) begin
      fail($sformatf("link %0d: idle edge inside a burst, %0d beats still due%s", link,
                     burst_left[link], fault_text(burst_fault[link])));
      burst_left[link] = 0;
      return;
    end
    burst_left[link]--;
    if (burst_left[link] == 0 && cell_left[link] != 0 && !burst_first_only[link]) begin
      fail($sformatf("link %0d: burst ends inside a cell%s", link, fault_text(burst_fault[link])));
    end
  endtask

  // Adapter drivers
  task automatic drive_adapter();
    int count;
    bit junk;
    for (int link = 0; link < LINKS; link++) begin
      count = 0;
      junk = probe_reset && edge_number >= reset_edge
          && (reset_sampled_low || edge_number < release_edge + 4);
      if (adapter_mode[link] == MODE_RATE && !reset_sampled_low && edge_number >= release_edge + 4) begin
        if (adapter_grant[link]) begin
          adapter_pending[link] += adapter_buffer[link];
          adapter_grant[link] = 1'b0;
        end
        if (adapter_fill[link] > 0) begin
          adapter_accumulator[link] += adapter_rate_num[link];
          if (adapter_accumulator[link] >= adapter_rate_den[link]) begin
            adapter_accumulator[link] -= adapter_rate_den[link];
            adapter_fill[link]--;
            adapter_pending[link]++;
          end
        end
        if (manual_credit[link] == 0 && adapter_pending[link] > 0
            && ((next_random() & 1) == 1 || adapter_pending[link] >= 8)) begin
          count = adapter_pending[link] > adapter_chunk[link] ? adapter_chunk[link]
                                                              : adapter_pending[link];
          adapter_pending[link] -= count;
        end
      end else begin
        adapter_fill[link] = 0;
      end
      if (manual_credit[link] > 0) begin
        count = manual_credit[link];
        manual_credit[link] = 0;
      end
      if (timed_edge[link] == edge_number + 1) begin
        count = timed_count[link];
        timed_edge[link] = -1;
      end
      if (junk) count = 1 + next_random() % 15;
      adapter_credit_valid[link] <= count > 0;
      adapter_credit_count[4*link +: 4] <= 4'(count);

      adapter_xoff_valid[link] <= 1'b0;
      adapter_xoff_queue[QB*link +: QB] <= QB'(next_random());
      adapter_xoff_on[link] <= 1'(next_random());
      if (manual_xoff_queue[link] >= 0) begin
        adapter_xoff_valid[link] <= 1'b1;
        adapter_xoff_queue[QB*link +: QB] <= QB'(manual_xoff_queue[link]);
        adapter_xoff_on[link] <= 1'(manual_xoff_on[link]);
        manual_xoff_queue[link] = -1;
      end else if (junk) begin
        adapter_xoff_valid[link] <= 1'b1;
        adapter_xoff_queue[QB*link +: QB] <= QB'(QUEUES - 3);
        adapter_xoff_on[link] <= 1'b1;
      end else if (probe_reset && edge_number == release_edge + 4) begin
        adapter_xoff_valid[link] <= 1'b1;
        adapter_xoff_queue[QB*link +: QB] <= QB'(QUEUES - 2);
        adapter_xoff_on[link] <= 1'b1;
      end else if (!reset_sampled_low && edge_number >= release_edge + 4) begin
        drive_random_xoff(link);
      end
    end
  endtask

  task automatic drive_random_xoff(int link);
    int queue;
    bit on;
    if (random_xoff_enable[link]) begin
      if ((next_random() & 255) < random_xoff_probability[link]) begin
        queue = next_random() % random_xoff_queues[link];
        on = 1'(next_random());
        random_xoff_set[link][queue] = on;
        adapter_xoff_valid[link] <= 1'b1;
        adapter_xoff_queue[QB*link +: QB] <= QB'(queue);
        adapter_xoff_on[link] <= on;
      end
    end else begin
      for (int queue_index = 0; queue_index < QUEUES; queue_index++) begin
        if (random_xoff_set[link][queue_index]) begin
          random_xoff_set[link][queue_index] = 1'b0;
          adapter_xoff_valid[link] <= 1'b1;
          adapter_xoff_queue[QB*link +: QB] <= QB'(queue_index);
          adapter_xoff_on[link] <= 1'b0;
          break;
        end
      end
    end
  endtask

  // Status answers
  task automatic monitor_status();
    int entry;
    logic [63:0] command;
    logic [63:0] expected;
    logic [63:0] mask;
    int substitution;
    int target;
    int address;
    if (!status_valid) return;
    if (answer_head == answer_tail) begin
      fail($sformatf("status word %016x with no command waiting", status_data));
      return;
    end
    entry = answer_queue[answer_head % ANSWER_SLOTS];
    answer_head++;
    command = case_words[answer_base + 4 * entry];
    expected = case_words[answer_base + 4 * entry + 1];
    mask = case_words[answer_base + 4 * entry + 2];
    substitution = int'(case_words[answer_base + 4 * entry + 3]);
    target = int'(command[43:40]);
    address = int'(command[39:32]);
    if (substitution == 1 || substitution == 3) expected[7:0] = 8'(credit_exact[target]);
    if (substitution == 2) expected[31:0] = 32'(overflow_count[target]);
    if (substitution == 3) expected[8] = overflow_flag[target];
    if ((status_data & mask) != (expected & mask)) begin
      fail($sformatf("answer %016x to command %016x, expected %016x (mask %016x)", status_data,
                     command, expected, mask));
    end
    // Writes that the credit model follows
    if (command[44] && !expected[45] && target < LINKS) begin
      if (address == 0) begin
        credit_max[target] = int'(command[7:0]);
        if (credit_exact[target] > credit_max[target]) credit_exact[target] = credit_max[target];
        if (credit_view[target] > credit_max[target]) credit_view[target] = credit_max[target];
      end
      if (address == 6) overflow_count[target] = 0;
      if (address == 2 && command[8]) begin
        if (flag_clear_edge[target] >= 0) fail("two clearing writes of the overflow flag at once");
        flag_clear_edge[target] = edge_number - WRITE_TO_ANSWER;
      end
    end
  endtask

  // Pass-through
  task automatic monitor_pass();
    bit expected_valid;
    if (edge_number >= reset_edge + 4) begin
      expected_valid = pass_history_valid[1] && !reset_sampled_low
                    && pass_history_edge[1] >= release_edge + 4;
      if (pass_out_valid !== expected_valid) begin
        fail($sformatf("pass_out_valid %b, expected %b", pass_out_valid, expected_valid));
      end else if (expected_valid && (pass_out_control !== pass_history_control[1]
                                      || pass_out_data !== pass_history_data[1])) begin
        fail("pass_out_data differs from pass_in_data two cycles earlier");
      end
    end
    pass_history_valid[1] = pass_history_valid[0];
    pass_history_control[1] = pass_history_control[0];
    pass_history_data[1] = pass_history_data[0];
    pass_history_edge[1] = pass_history_edge[0];
    pass_history_valid[0] = pass_in_valid;
    pass_history_control[0] = pass_in_control;
    pass_history_data[0] = pass_in_data;
    pass_history_edge[0] = edge_number;
  endtask

  task automatic drive_pass();
    logic [511:0] data;
    bit valid;
    valid = pass_enable && (next_random() & 255) < pass_probability;
    if (probe_reset && edge_number >= reset_edge
        && (reset_sampled_low || edge_number < release_edge + 4)) valid = 1'b1;
    for (int part = 0; part < 16; part++) data[32*part +: 32] = 32'(next_random());
    pass_in_valid <= valid;
    pass_in_control <= 8'(next_random());
    pass_in_data <= data;
  endtask

  // Program
  function automatic bit pipes_done();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (pipe_has_work(pipe) || pipe_valid[pipe]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit links_silent(int edges);
    for (int link = 0; link < LINKS; link++) begin
      if (silent_edges[link] < edges || cell_left[link] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit quiet();
    if (!pipes_done() || owed_count != 0 || answer_head != answer_tail) return 1'b0;
    if (!links_silent(QUIET_EDGES) || edge_number < release_edge + 16) return 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      if (adapter_mode[link] == MODE_RATE
          && (adapter_pending[link] != 0 || adapter_fill[link] != 0 || adapter_grant[link])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic report_owed();
    int shown;
    shown = 0;
    for (int id = 0; id < packet_count && shown < 8; id++) begin
      if (packet_owed[id]) begin
        $display("BENCH   packet %0d to %0d.%0d length %0d, last beat at edge %0d not received",
                 id, packet_link[id], packet_queue[id], packet_length[id], packet_last_edge[id]);
        shown++;
      end
    end
  endtask

  task automatic run_program();
    logic [63:0] word;
    int code;
    int argument_link;
    bit same_cycle;
    if (reset_sampled_low || edge_number < release_edge || finished) return;

    // Steps that wait
    if (wait_kind >= 0) begin
      case (wait_kind)
        OP_WAIT_CYCLES: begin
          wait_left--;
          if (wait_left > 0) return;
        end
        OP_WAIT_PIPES: if (!pipes_done()) return;
        OP_WAIT_SILENT: if (!links_silent(wait_argument)) return;
        OP_WAIT_RECEIVED: if (!packet_received[wait_argument]) return;
        OP_WAIT_QUIET: begin
          if (!quiet()) begin
            if (edge_number - wait_start > QUIET_LIMIT) begin
              fail($sformatf("no quiet state after %0d edges, %0d packets owed", QUIET_LIMIT,
                             owed_count));
              report_owed();
              finish_run();
            end
            return;
          end
        end
        default: ;
      endcase
      wait_kind = -1;
    end

    do begin
      if (program_counter >= program_count) begin
        finish_run();
        return;
      end
      word = case_words[program_base + program_counter];
      program_counter++;
      code = int'(word[63:56]);
      same_cycle = word[55];
      argument_link = int'(word[2:0]);
      case (code)
        OP_END: begin
          finish_run();
          return;
        end
        OP_PHASE: current_phase = int'(word[15:0]);
        OP_WAIT_CYCLES, OP_WAIT_PIPES, OP_WAIT_SILENT, OP_WAIT_RECEIVED, OP_WAIT_QUIET: begin
          wait_kind = code;
          wait_left = int'(word[31:0]);
          wait_argument = int'(word[31:0]);
          wait_start = edge_number;
          if (code == OP_WAIT_CYCLES && wait_left == 0) wait_kind = -1;
          return;
        end
        OP_ADAPTER: begin
          for (int link = 0; link < LINKS; link++) begin
            if (!word[link]) continue;
            if (int'(word[9:8]) == MODE_RATE && adapter_mode[link] != MODE_RATE) begin
              adapter_grant[link] = 1'b1;
              adapter_fill[link] = 0;
            end
            adapter_mode[link] = int'(word[9:8]);
            adapter_buffer[link] = int'(word[17:10]);
            adapter_rate_num[link] = int'(word[27:18]);
            adapter_rate_den[link] = int'(word[37:28]);
            adapter_chunk[link] = int'(word[41:38]);
          end
        end
        OP_CREDIT: manual_credit[argument_link] = int'(word[6:3]);
        OP_XOFF: begin
          manual_xoff_queue[argument_link] = int'(word[9:3]);
          manual_xoff_on[argument_link] = int'(word[10]);
        end
        OP_RESET: begin
          reset_low_edges = int'(word[7:0]);
          probe_reset = word[8];
          reset_fall_fraction = real'(int'(word[15:9])) / 128.0;
          -> reset_event;
          return;
        end
        OP_MEASURE: begin
          measure_figure = int'(word[3:1]);
          if (word[0]) begin
            measuring = 1'b1;
            measured_bytes = 0;
            measure_start = edge_number;
          end else if (measuring) begin
            measuring = 1'b0;
            report_throughput();
          end else begin
            fail("throughput window was cut by a reset");
          end
        end
        OP_CELLS: begin
          cells_left[argument_link * QUEUES + int'(word[9:3])] = int'(word[25:10]);
          cells_next[argument_link * QUEUES + int'(word[9:3])] = int'(word[49:26]);
          cells_fault[argument_link * QUEUES + int'(word[9:3])] = int'(word[53:50]);
        end
        OP_PASS: begin
          pass_enable = word[0];
          pass_probability = int'(word[8:1]);
        end
        OP_BURST: begin
          // a count of 0 judges the first beat alone
          burst_left[argument_link] = word[26:3] == '0 ? 1 : int'(word[26:3]);
          burst_first_only[argument_link] = word[26:3] == '0;
          burst_fault[argument_link] = int'(word[30:27]);
          burst_return_edge[argument_link] = -1;
          burst_started[argument_link] = 1'b0;
        end
        OP_XOFF_START: begin
          start_queue[argument_link] = int'(word[9:3]);
          start_edges[argument_link] = int'(word[17:10]);
          start_fault[argument_link] = int'(word[21:18]);
          start_edge[argument_link] = -1;
        end
        OP_FEED: begin
          feed_first[int'(word[1:0])] = int'(word[17:2]);
          feed_last[int'(word[1:0])] = int'(word[33:18]);
          feed_started[int'(word[1:0])] = 1'b0;
        end
        OP_CHECKS: begin
          check_idle = word[0];
          check_latency = word[1];
          print_latency = word[2];
          latency_minimum = int'(word[31:16]);
          minimum_rounded = int'(word[47:32]);
          minimum_edge_clears = int'(word[54:48]);
        end
        OP_SHARE: begin
          share_first[argument_link] = int'(word[28:13]);
          share_packets[argument_link] = int'(word[44:29]);
          share_minimum[argument_link] = int'(word[12:3]);
          share_start[argument_link] = -1;
          share_end[argument_link] = 1 << 30;
          share_beats[argument_link] = 0;
          share_edges[argument_link] = 0;
        end
        OP_CREDIT_TIMED: begin
          timed_count[argument_link] = int'(word[6:3]);
          timed_offset[argument_link] = int'(word[15:7]);
        end
        OP_XOFF_RANDOM: begin
          for (int link = 0; link < LINKS; link++) begin
            if (!word[link]) continue;
            random_xoff_probability[link] = int'(word[15:8]);
            random_xoff_enable[link] = word[16];
            random_xoff_queues[link] = int'(word[23:17]);
          end
        end
        default: fail($sformatf("unknown program step %016x", word));
      endcase
    end while (same_cycle);
  endtask

  task automatic report_throughput();
    real cycles;
    real gbps;
    cycles = real'(edge_number - measure_start);
    gbps = real'(measured_bytes) * 8.0 * 1.0625 / cycles;
    $display("BENCH %0d bytes taken in %0d cycles", measured_bytes, edge_number - measure_start);
    if (measure_figure == 0) $display("FIGURE fabric_gbps %0.1f", gbps);
    else $display("FIGURE mix_gbps %0.1f", gbps);
  endtask

  task automatic finish_run();
    int shown;
    finished = 1'b1;
    if (owed_count != 0) begin
      fail($sformatf("%0d packets taken by the pipes were never sent", owed_count));
      report_owed();
    end
    for (int dest = 0; dest < DESTS; dest++) begin
      if (parse_state[dest] == PARSE_LONE) lone_resolved(dest / QUEUES, dest, 1'b1);
      if (parse_state[dest] != PARSE_HIGH && parse_state[dest] != PARSE_LONE) begin
        fail($sformatf("dest %0d.%0d ends inside a packet", dest / QUEUES, dest % QUEUES));
      end
      if (cells_left[dest] != 0) begin
        fail($sformatf("dest %0d.%0d: %0d expected cells never came", dest / QUEUES,
                       dest % QUEUES, cells_left[dest]));
      end
    end
    if (answer_head != answer_tail) fail("commands without an answer");
    for (int link = 0; link < LINKS; link++) begin
      if (burst_left[link] != 0) fail($sformatf("link %0d: %0d burst beats never came%s", link,
                                                burst_left[link], fault_text(burst_fault[link])));
      if (start_queue[link] >= 0) begin
        fail($sformatf("link %0d: no cell of queue %0d after its xoff off%s", link, start_queue[link],
                       fault_text(start_fault[link])));
      end
      if (share_packets[link] != 0) fail($sformatf("link %0d: the short-packet burst never ended", link));
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (feed_first[pipe] >= 0) fail($sformatf("pipe %0d: packets %0d to %0d never all taken", pipe,
                                                feed_first[pipe], feed_last[pipe]));
    end
    if (print_latency) begin
      $display("BENCH %0d latency samples", latency_samples);
      $display("FIGURE credit_to_beat_cycles %0d", latency_worst);
    end
    if (latency_samples < latency_minimum) begin
      fail($sformatf("only %0d latency samples, %0d needed", latency_samples, latency_minimum));
    end
    if (stepping_a1) $display("BENCH %0d cells of two or more beats ended in padding", rounded_cells);
    if (rounded_cells < minimum_rounded) begin
      fail($sformatf("only %0d rounded cells, %0d needed", rounded_cells, minimum_rounded));
    end
    if (minimum_edge_clears > 0) begin
      $display("BENCH %0d clearing writes met an overflow at their edge", edge_clears);
    end
    if (edge_clears < minimum_edge_clears) begin
      fail($sformatf("only %0d clearing writes met an overflow at their edge, %0d needed",
                     edge_clears, minimum_edge_clears));
    end
    shown = 0;
    for (int id = 0; id < packet_count; id++) if (packet_received[id]) shown++;
    $display("BENCH %0d packets received, %0d edges", shown, edge_number);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // Every edge
  always @(posedge clk) begin
    if (running) begin
      edge_number++;
      if (edge_number > watchdog_edges) begin
        $display("BENCH FAIL: watchdog at edge %0d, program step %0d", edge_number,
                 program_counter);
        report_owed();
        $finish;
      end
      accept_beats();
      track_reset();
      check_reset_levels();
      if (!in_blind_window()) begin
        age_known();
        sample_adapter_inputs();
        monitor_cells();
        monitor_status();
        if (measuring) begin
          for (int pipe = 0; pipe < PIPES; pipe++) begin
            if (!pipe_has_work(pipe)) fail($sformatf("pipe %0d ran dry while measuring", pipe));
          end
        end
      end
      monitor_pass();
      run_program();
      drive_pipes();
      drive_adapter();
      drive_pass();
    end
  end

endmodule
