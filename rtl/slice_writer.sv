// Writer: packs each admitted packet into its queue's stream and hands lines to the bank buffers.
// Admission rotates each beat by (tail offset + 2) mod 32 so that the length word goes in front
// of the first byte, and the spill is carried to the next beat. With a tail offset of 30 or 31
// the first beat also sends the line that holds the length word, and the last beat can send the
// carried spill, so at most two consecutive lines of one queue leave in a cycle.
module slice_writer #(
  parameter  int QUEUES = 48,
  localparam int QW     = $clog2(QUEUES)
) (
  input  logic           clk,
  input  logic           reset_n,
  input  logic           test_mode,

  // beat from admission
  input  logic           write_valid,
  input  logic           write_first,
  input  logic           write_last,
  input  logic           write_abort,
  input  logic [255:0]   write_rotated,
  input  logic [QW-1:0]  write_queue,
  input  logic [13:0]    write_length,
  input  logic [4:0]     write_offset,
  input  logic [1:0]     write_line,
  input  logic           write_new_page,
  input  logic           write_first_page,
  input  logic           write_extra,
  input  logic [6:0]     write_need,
  input  logic [7:0]     write_tail_page,

  // byte sources of the lines
  input  logic [31:0]    first_from_carry,
  input  logic [31:0]    first_from_beat,
  input  logic [31:0]    second_from_carry,

  // lines of the next beat
  input  logic           next_beat,
  input  logic           next_first,
  input  logic [1:0]     next_bank,
  input  logic           next_two,
  input  logic           next_start,
  input  logic [255:0]   next_carry_start,

  // page allocation
  output logic           allocate,
  input  logic [7:0]     allocated_page,

  // bank buffers
  output logic [3:0]     push_valid,
  output logic [4*8-1:0] push_row,
  output logic [4*256-1:0] push_data,
  output logic [3:0]     push_merge,
  output logic [4*5-1:0] push_offset,

  // link memory writes
  output logic           link_push,
  output logic           link_splice,
  output logic [7:0]     link_address,
  output logic [7:0]     link_data,
  output logic [6:0]     link_count,

  // queue table
  output logic           page_write,
  output logic [QW-1:0]  page_queue,
  output logic [7:0]     page_number,
  output logic           page_first,

  // packet written, pages returned by an abort
  output logic           done_valid,
  output logic [QW-1:0]  done_queue,
  output logic [13:0]    done_bytes,
  output logic           return_valid,
  output logic [6:0]     return_count
);

  // running tail
  logic          run_valid;
  logic [QW-1:0] run_queue;
  logic [7:0]    run_page;
  logic [2:0]    run_line;

  // packet in progress
  logic [7:0]    start_page;
  logic [6:0]    page_count;
  logic [7:0]    chain_first;
  logic [7:0]    chain_last;
  logic          had_page;

  // carry
  // The carry holds the spill of the last beat, or the length word of a packet that starts in
  // the next cycle. The last beat of a packet leaves no spill that a later line reads.
  logic         data_beat;
  logic [255:0] carry;
  logic         carry_clock;

  assign data_beat = write_valid && !write_abort;

  clock_gate u_carry_gate (
    .clk      (clk),
    .enable   (data_beat || next_start),
    .test_mode(test_mode),
    .gated_clk(carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    carry <= next_start ? next_carry_start : write_rotated;
  end

  // lines of this beat
  logic         two;
  logic [255:0] first_data;
  logic [255:0] second_data;
  logic         first_merge;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      first_data[8*b +: 8] = (carry[8*b +: 8] & {8{first_from_carry[b]}}) | (write_rotated[8*b +: 8] & {8{first_from_beat[b]}});
      second_data[8*b +: 8] = second_from_carry[b] ? carry[8*b +: 8] : write_rotated[8*b +: 8];
    end
  end

  assign two = (write_first && write_offset >= 5'd30) || (write_last && write_extra);
  assign first_merge = write_first && write_offset != '0;

  // positions and pages
  logic [7:0] base_page;
  logic [2:0] base_line;
  logic       base_has_page;
  logic       new_first;
  logic       new_second;
  logic [7:0] first_page;
  logic [1:0] first_bank;
  logic [7:0] second_page;
  logic [1:0] second_bank;
  logic [7:0] previous_page;

  always_comb begin
    if (write_first) begin
      base_page = (run_valid && run_queue == write_queue) ? run_page : write_tail_page;
      base_line = write_new_page ? 3'd4 : {1'b0, write_line};
      base_has_page = !write_first_page;
    end else begin
      base_page = run_page;
      base_line = run_line;
      base_has_page = 1'b1;
    end
    new_first = base_line == 3'd4;
    new_second = two && base_line == 3'd3;
    first_page = new_first ? allocated_page : base_page;
    first_bank = new_first ? 2'd0 : base_line[1:0];
    second_page = new_second ? allocated_page : first_page;
    second_bank = first_bank + 2'd1;
    previous_page = new_first ? base_page : first_page;
  end

  assign allocate = data_beat && (new_first || new_second);

  // push selects
  // The bank of each line is registered one cycle ahead, from admission's terms for the next
  // beat and the bank of the next run_line, because the choice from base_line reached the
  // 256-bit data select late and through a long buffer chain. Assertions hold them to it.
  logic [1:0] run_bank_next;
  logic [1:0] next_first_bank;
  logic [3:0] first_select;
  logic [3:0] second_select;

  assign run_bank_next = data_beat ? (two ? second_bank : first_bank) + 2'd1 : run_line[1:0];
  assign next_first_bank = next_first ? next_bank : run_bank_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_select <= '0;
      second_select <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        first_select[k] <= next_beat && next_first_bank == 2'(k);
        second_select[k] <= next_beat && next_two && next_first_bank + 2'd1 == 2'(k);
      end
    end
  end

  // bank pushes
  // The data of a bank that is not pushed is not read, so one select picks between the lines.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      push_valid[k] = first_select[k] || second_select[k];
      push_row[8*k +: 8] = (first_page & {8{first_select[k]}}) | (second_page & {8{second_select[k]}});
      push_data[256*k +: 256] = first_select[k] ? first_data : second_data;
      push_merge[k] = first_select[k] && first_merge;
      push_offset[5*k +: 5] = write_offset & {5{first_select[k]}};
    end
  end

  // links, table and returns
  logic abort_beat;

  assign abort_beat = write_valid && write_abort;

  always_comb begin
    link_push = 1'b0;
    link_splice = 1'b0;
    link_address = previous_page;
    link_data = allocated_page;
    link_count = page_count;
    page_write = 1'b0;
    page_queue = write_queue;
    page_number = allocated_page;
    page_first = 1'b0;
    if (allocate) begin
      page_write = 1'b1;
      page_first = new_first && !base_has_page;
      link_push = !page_first;
    end else if (abort_beat) begin
      page_write = had_page;
      page_number = start_page;
      link_splice = page_count != '0;
      link_push = page_count != '0;
      link_address = chain_last;
      link_data = chain_first;
    end
  end

  assign return_valid = abort_beat;
  assign return_count = write_need - page_count;

  // running state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_valid <= 1'b0;
      page_count <= '0;
    end else if (data_beat) begin
      run_valid <= 1'b1;
      run_queue <= write_queue;
      run_page <= two ? second_page : first_page;
      run_line <= two ? {1'b0, second_bank} + 3'd1 : {1'b0, first_bank} + 3'd1;
      if (write_first) begin
        start_page <= base_page;
        had_page <= base_has_page;
        page_count <= 7'(allocate);
      end else begin
        page_count <= page_count + 7'(allocate);
      end
      if (allocate && (write_first || page_count == '0)) begin
        chain_first <= allocated_page;
      end
      if (allocate) begin
        chain_last <= allocated_page;
      end
    end else if (abort_beat) begin
      run_valid <= had_page;
      run_page <= start_page;
      page_count <= '0;
    end
  end

  // packet done
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= data_beat && write_last;
    end
    done_queue <= write_queue;
    done_bytes <= write_length + 14'd2;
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

  // byte choices made from the tail offset
  logic [4:0]   check_shift;
  logic [31:0]  check_below;
  logic         check_pre_line;
  logic [7:0]   length_high;
  logic [7:0]   length_low;
  logic [255:0] check_start;

  assign check_shift = write_offset + 5'd2;
  assign check_pre_line = write_first && write_offset >= 5'd30;
  assign length_high = {2'b00, write_length[13:8]};
  assign length_low = write_length[7:0];

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      check_below[b] = 5'(b) < check_shift;
    end
  end

  always_comb begin
    check_start = '0;
    if (write_offset <= 5'd29) begin
      check_start = 256'({length_low, length_high}) << {write_offset, 3'b000};
    end else begin
      check_start[8*30 +: 8] = length_high;
      check_start[8*31 +: 8] = (write_offset == 5'd30) ? length_low : length_high;
      if (write_offset == 5'd31) begin
        check_start[7:0] = length_low;
      end
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (reset_seen && reset_n) begin
      assert (!(data_beat && first_from_carry != (check_pre_line ? 32'hc000_0000 : check_below))) else $error("first line carry bytes differ from the shift");
      assert (!(data_beat && first_from_beat != (check_pre_line ? 32'd0 : ~check_below))) else $error("first line beat bytes differ from the shift");
      assert (!(data_beat && second_from_carry != (write_first ? check_below : 32'd0))) else $error("second line carry bytes differ from the shift");
      assert (!(data_beat && write_first && carry != check_start)) else $error("carry differs from the length word on a first beat");
      assert (!(next_start && data_beat && !write_last)) else $error("length word loaded over a spill that a later line reads");
      assert (!(write_valid && write_first && write_abort)) else $error("abort on a first beat reached the writer");
      assert (!(abort_beat && write_need < page_count)) else $error("more pages taken than reserved");
      assert (!(data_beat && write_last && page_count + 7'(allocate) != write_need)) else $error("pages taken differ from the reservation");
      assert (first_select == (data_beat ? 4'(1) << first_bank : 4'd0)) else $error("first line select differs from the bank choice");
      assert (second_select == (data_beat && two ? 4'(1) << second_bank : 4'd0)) else $error("second line select differs from the bank choice");
    end
  end

endmodule
