// Configuration command unit
//
// The unit reads the commands of a configuration beat in place at the head of
// pipe 0 and carries them out one at a time. Each command is first copied,
// with its target decoded, into a register. A top register command or an
// error is answered in the next cycle, while a slice command is launched on
// the spine bus in that cycle and answered when the slice's answer returns.
// The beat is released to the framer with its last command, so pipe 0 stalls
// meanwhile.
module top_config_unit (
  input  logic         clk,
  input  logic         reset_n,

  // Beat at the head of pipe 0
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [2:0]   beat_commands,
  input  logic         beat_part,
  output logic         beat_done,

  // Top registers
  output logic         register_write,
  output logic [7:0]   register_address,
  output logic [31:0]  register_wdata,
  input  logic [31:0]  register_rdata,

  // Slice bus, launched at the west end
  output logic [7:0]   command_valid,
  output logic         command_write,
  output logic [7:0]   command_address,
  output logic [31:0]  command_wdata,
  input  logic [7:0]   answer_valid,
  input  logic [255:0] answer_data,

  // Status stream
  output logic         status_valid,
  output logic [63:0]  status_data,

  // Counted in CONFIG_ERRORS
  output logic         error_command,
  output logic         error_part
);

  logic [1:0] index;
  logic       waiting;
  logic       launched;
  logic       pending;
  logic       accept;
  logic       launch;
  logic       answered;
  logic       last_command;

  // Command register
  // The target is decoded on the way into the register (top, error, one bit
  // per slice), because the held target reached the answer, the status word
  // and pipe 0's pop through 12 to 21 levels.
  logic [63:0] word;
  logic [3:0]  word_target;
  logic [7:0]  word_address;
  logic        word_top;
  logic        word_error;
  logic [31:0] held_wdata;
  logic [7:0]  held_address;
  logic [3:0]  held_target;
  logic        held_write;
  logic [15:0] held_tag;
  logic        held_top;
  logic        held_error;
  logic [7:0]  held_slice;

  assign word = beat_data[64*index +: 64];
  assign word_target = word[43:40];
  assign word_address = word[39:32];
  assign word_top = word_target == 4'd8;
  assign word_error = (word_target > 4'd8) | (word_top & (word_address > 8'h08)) | (!word_target[3] & (word_address > 8'h07));

  always_ff @(posedge clk) begin
    if (accept) begin
      held_wdata <= word[31:0];
      held_address <= word_address;
      held_target <= word_target;
      held_write <= word[44];
      held_tag <= word[63:48];
      held_top <= word_top;
      held_error <= word_error;
      held_slice <= (word_top | word_error) ? 8'd0 : 8'(1) << word_target[2:0];
    end
  end

  // Sequencing
  assign pending = beat_valid & ({1'b0, index} < beat_commands);
  assign accept = pending & !waiting;
  assign launch = waiting & !launched & !held_error & !held_top;
  assign answered = waiting & (held_error | held_top | (launched & ((answer_valid & held_slice) != 8'd0)));
  assign last_command = 3'(index) + 3'd1 == beat_commands;
  assign beat_done = beat_valid & ((beat_commands == 3'd0) | (answered & last_command));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index <= 2'd0;
      waiting <= 1'b0;
      launched <= 1'b0;
    end else begin
      if (beat_done) begin
        index <= 2'd0;
      end else if (answered) begin
        index <= index + 2'd1;
      end
      if (accept) begin
        waiting <= 1'b1;
      end else if (answered) begin
        waiting <= 1'b0;
      end
      if (launch) begin
        launched <= 1'b1;
      end else if (answered) begin
        launched <= 1'b0;
      end
    end
  end

  // Top registers
  assign register_write = answered & held_top & !held_error & held_write;
  assign register_address = held_address;
  assign register_wdata = held_wdata;

  // Slice bus
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 8'd0;
    end else begin
      command_valid <= launch ? held_slice : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      command_write <= held_write;
      command_address <= held_address;
      command_wdata <= held_wdata;
    end
  end

  // Answer
  logic [31:0] read_data;
  logic [31:0] slice_data;

  always_comb begin
    slice_data = 32'd0;
    for (int s = 0; s < 8; s++) begin
      slice_data |= held_slice[s] ? answer_data[32*s +: 32] : 32'd0;
    end
  end

  assign read_data = held_top ? register_rdata : slice_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= answered;
    end
  end

  always_ff @(posedge clk) begin
    if (answered) begin
      status_data <= {held_tag, 2'b00, held_error, held_write, held_target, held_address, (held_error | held_write) ? 32'd0 : read_data};
    end
  end

  assign error_command = answered & held_error;
  assign error_part = beat_done & beat_part;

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

  // Command order
  always_ff @(posedge clk) begin
    if (reset_seen && reset_n) begin
      assert (!(waiting && !beat_valid)) else $error("configuration beat left while a command is open");
      assert (!(answer_valid != 8'd0 && !(launched && answer_valid == 8'(1) << held_target[2:0]))) else $error("slice answer without an open command");
      assert (!(beat_valid && beat_commands > 3'd4)) else $error("more than four commands in a beat");
      assert (!(waiting && held_slice != ((held_top || held_error) ? 8'd0 : 8'(1) << held_target[2:0]))) else $error("target decode out of step");
    end
  end

endmodule
