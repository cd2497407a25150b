// Pipe input and packet framing
//
// Each pipe beat is registered, enters a skid buffer and is framed at the
// buffer head by the beat count of its packet length, never by pipe_eop alone. A good data packet
// asks its slice's arbiter for a grant at its first beat and then forwards one
// beat whenever the head holds one, while a configuration packet on pipe 0 is
// handed beat by beat to the configuration unit. Bad packets, stray beats and
// beats after the counted last one are discarded here and reported as events.
module top_pipe_framer #(
  parameter int QUEUES = 64,
  parameter int Q = 6,
  parameter bit CONFIG = 1'b0
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,

  // Pipe port
  input  logic         pipe_valid,
  output logic         pipe_ready,
  input  logic [255:0] pipe_data,
  input  logic         pipe_sop,
  input  logic         pipe_eop,
  input  logic [13:0]  pipe_length,
  input  logic [2:0]   pipe_link,
  input  logic [Q-1:0] pipe_queue,
  input  logic         pipe_config,

  // Arbitration, one bit per slice
  output logic [7:0]   request,
  output logic         request_last,
  input  logic         grant,
  output logic [7:0]   finish,

  // Beat towards the spine
  output logic         beat_present,
  output logic [255:0] beat_data,
  output logic [13:0]  beat_length,
  output logic [Q-1:0] beat_queue,
  output logic         continue_valid,
  output logic         continue_eop,
  output logic         continue_abort,

  // Configuration beat
  output logic         config_valid,
  output logic [2:0]   config_commands,
  output logic         config_part,
  input  logic         config_done,

  // Framing errors
  output logic         event_bad_length,
  output logic         event_bad_queue,
  output logic         event_early_eop,
  output logic         event_late_eop,
  output logic         event_sop_inside,
  output logic         event_stray
);

  localparam int CONTROL = 22;
  localparam int WIDTH = 256 + 14 + Q + 9;

  typedef enum logic [1:0] {
    MODE_FORWARD,
    MODE_CONFIG,
    MODE_DISCARD
  } mode_t;

  // Input register
  // Every pipe input is registered before the compares below, which did not
  // fit behind the 425 ps input budget. Ready is high while the register is
  // empty or hands its beat to the skid buffer at this edge, so together with
  // the two entries one beat per cycle still passes, at one cycle more of
  // latency.
  logic         ready;
  logic         staged_valid;
  logic         staged_ready;
  logic         staged_next;
  logic         space_next;
  logic         stage_clk;
  logic [255:0] staged_data;
  logic         staged_sop;
  logic         staged_eop;
  logic [13:0]  staged_length;
  logic [2:0]   staged_link;
  logic [Q-1:0] staged_queue;
  logic         staged_config;

  assign pipe_ready = ready & reset_n;
  assign staged_next = (pipe_valid & pipe_ready) | (staged_valid & !staged_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      staged_valid <= staged_next;
      ready <= !staged_next | space_next;
    end
  end

  // The register takes the port in every cycle that ready is high, and only
  // a transfer makes it valid.
  clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (pipe_ready),
    .test_mode(test_mode),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_data <= pipe_data;
    staged_sop <= pipe_sop;
    staged_eop <= pipe_eop;
    staged_length <= pipe_length;
    staged_link <= pipe_link;
    staged_queue <= pipe_queue;
    staged_config <= pipe_config;
  end

  // Classification on the way in
  // The request, the beat count and the commands of the last beat are worked
  // out before the skid buffer, which keeps the compares and the subtraction
  // off the grant and configuration paths at the head.
  logic                in_config;
  logic                in_length_ok;
  logic                in_queue_ok;
  logic                in_single;
  logic                in_request;
  logic [7:0]          in_slice_select;
  logic [13:0]         in_length_less_one;
  logic [8:0]          in_remaining;
  logic [2:0]          in_commands;
  logic                in_part;
  logic [CONTROL-1:0]  in_control;
  logic [WIDTH-1:0]    in_data;

  assign in_config = CONFIG & staged_config;
  assign in_length_ok = (staged_length <= 14'd9216) & (staged_length >= (in_config ? 14'd8 : 14'd60));
  assign in_queue_ok = 32'(staged_queue) < QUEUES;
  assign in_single = staged_length <= 14'd32;
  assign in_request = staged_sop & in_length_ok & !in_config & in_queue_ok;
  assign in_slice_select = 8'(1) << staged_link;
  assign in_length_less_one = staged_length - 14'd1;
  assign in_remaining = in_length_less_one[13:5];
  assign in_commands = CONFIG ? 3'((6'(in_length_less_one[4:0]) + 6'd1) >> 3) : 3'd0;
  assign in_part = CONFIG & (staged_length[2:0] != 3'd0);
  assign in_control = {in_request, in_slice_select, in_part, in_commands, in_single, in_queue_ok, in_length_ok, in_config, staged_eop, staged_sop, staged_link};
  assign in_data = {in_remaining, staged_queue, staged_length, staged_data};

  // Skid buffer
  logic                head_valid;
  logic                head_ready;
  logic [CONTROL-1:0]  head_control;
  logic [WIDTH-1:0]    head_fields;
  logic [255:0]        head_data;
  logic [13:0]         head_length;
  logic [2:0]          head_link;
  logic [Q-1:0]        head_queue;
  logic                head_sop;
  logic                head_eop;
  logic                head_config;
  logic                head_length_ok;
  logic                head_queue_ok;
  logic                head_single;
  logic                head_request;
  logic [7:0]          head_slice_select;
  logic [8:0]          head_remaining;
  logic [2:0]          head_commands;
  logic                head_part;

  top_skid_buffer #(
    .CONTROL(CONTROL),
    .WIDTH  (WIDTH)
  ) u_skid (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .in_valid   (staged_valid),
    .in_ready   (staged_ready),
    .space_next (space_next),
    .in_control (in_control),
    .in_data    (in_data),
    .out_valid  (head_valid),
    .out_ready  (head_ready),
    .out_control(head_control),
    .out_data   (head_fields)
  );

  assign {head_request, head_slice_select, head_part, head_commands, head_single, head_queue_ok, head_length_ok, head_config, head_eop, head_sop, head_link} = head_control;
  assign {head_remaining, head_queue, head_length, head_data} = head_fields;

  // Packet state
  logic       active;
  mode_t      mode;
  logic [8:0] remaining;
  logic [2:0] slice;
  logic [2:0] tail_commands;
  logic       tail_part;

  // Head beat cases
  logic       start;
  logic       bad_length;
  logic       bad_queue;
  logic       data_start;
  logic       config_start;
  logic       stray;
  logic       sop_inside;
  logic       in_forward;
  logic       in_config_packet;
  logic       in_discard;
  logic       last;
  logic       early;
  logic [8:0] start_remaining;
  logic [2:0] start_commands;
  logic       start_part;

  assign start = head_valid & !active & head_sop;
  assign bad_length = start & !head_length_ok;
  assign bad_queue = start & head_length_ok & !head_config & !head_queue_ok;
  assign data_start = head_valid & !active & head_request;
  assign config_start = start & head_length_ok & head_config;
  assign stray = head_valid & !active & !head_sop;
  assign sop_inside = head_valid & active & head_sop;
  assign in_forward = head_valid & active & !head_sop & (mode == MODE_FORWARD);
  assign in_config_packet = head_valid & active & !head_sop & (mode == MODE_CONFIG);
  assign in_discard = head_valid & active & !head_sop & (mode == MODE_DISCARD);
  assign last = active ? (remaining == 9'd1) : head_single;
  assign early = head_eop & !last;

  // Beats after the first, and the commands in the last beat of a configuration packet
  assign start_remaining = head_remaining;
  assign start_commands = head_commands;
  assign start_part = head_part;

  // Arbitration
  logic [7:0] slice_select;

  assign slice_select = 8'(1) << slice;
  assign request = data_start ? head_slice_select : 8'd0;

  // Forwarding
  // The first beat of a packet goes out with its grant. The later beats of a
  // granted packet, and the abort beat of a pipe_sop inside it, are reported
  // apart from the grant so that the arbiter's select code does not wait for
  // the grant of another pipe.
  logic data_first;

  assign data_first = data_start & grant;
  assign request_last = data_start & head_eop;
  assign continue_valid = in_forward | (sop_inside & (mode == MODE_FORWARD));
  assign continue_eop = continue_valid & (sop_inside | last | head_eop);
  assign continue_abort = continue_valid & (sop_inside | early);
  assign finish = continue_eop ? slice_select : 8'd0;

  assign beat_present = head_valid;
  assign beat_data = head_data;
  assign beat_length = head_length;
  assign beat_queue = head_queue;

  // Configuration
  // The beat that carries an early pipe_eop holds no command, because the
  // packet is cut there.
  assign config_valid = CONFIG & (config_start | in_config_packet) & !early;
  assign config_commands = !last ? 3'd4 : (active ? tail_commands : start_commands);
  assign config_part = last & (active ? tail_part : start_part);

  // Pop
  logic config_taken;

  assign config_taken = config_valid & config_done;
  assign head_ready = stray | bad_length | bad_queue | data_first | in_forward | in_discard | config_taken | ((config_start | in_config_packet) & early);

  // Events
  assign event_bad_length = bad_length;
  assign event_bad_queue = bad_queue;
  assign event_early_eop = early & (data_first | in_forward | config_start | in_config_packet);
  assign event_late_eop = last & !head_eop & (in_forward | config_taken);
  assign event_sop_inside = sop_inside & (mode != MODE_DISCARD);
  assign event_stray = stray;

  // Next state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      mode <= MODE_FORWARD;
    end else if (sop_inside) begin
      active <= 1'b0;
    end else if (bad_length || bad_queue) begin
      active <= !head_eop;
      mode <= MODE_DISCARD;
    end else if (data_first) begin
      active <= !head_eop;
      mode <= MODE_FORWARD;
    end else if ((config_start || in_config_packet) && early) begin
      active <= 1'b0;
    end else if (config_taken) begin
      active <= !(last && head_eop);
      mode <= mode_t'(last ? MODE_DISCARD : MODE_CONFIG);
    end else if (in_forward) begin
      active <= !head_eop;
      mode <= mode_t'(last ? MODE_DISCARD : MODE_FORWARD);
    end else if (in_discard) begin
      active <= !head_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (data_first || (config_start && config_taken)) begin
      remaining <= start_remaining;
      slice <= head_link;
      tail_commands <= start_commands;
      tail_part <= start_part;
    end else if (in_forward || (in_config_packet && config_taken)) begin
      remaining <= remaining - 9'd1;
    end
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

  // Framing invariants
  always_ff @(posedge clk) begin
    if (reset_seen && reset_n) begin
      assert (!(head_valid && active && mode != MODE_DISCARD && remaining == 9'd0)) else $error("packet past its last counted beat");
      assert (!(pipe_valid && pipe_ready && staged_valid && !staged_ready)) else $error("input register overrun");
      assert (CONFIG || !config_valid) else $error("configuration beat on a data pipe");
      assert (!(grant && !data_start)) else $error("grant without a request");
      assert (!(head_valid && head_request != (head_sop && head_length_ok && !head_config && head_queue_ok))) else $error("request class out of step");
    end
  end

endmodule
