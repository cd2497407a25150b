// Feed input and packet admission.
// The first beat of a packet reads its queue's tail, the next cycle lays the packet out from the
// tail and counts its new pages, and the cycle after that reserves them if the page limit and
// the free pages allow. An accepted packet moves the queue's tail offset to its end at once, so
// the next packet of the queue is admitted against it, and an abort puts the tail and the
// reservation back. Beats pass the same three stages, so the feed is never held, and the last
// stage rotates each beat into place for the writer.
module slice_admission #(
  parameter  int QUEUES = 48,
  localparam int QW     = $clog2(QUEUES)
) (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          test_mode,

  // feed
  input  logic          feed_valid,
  input  logic          feed_sop,
  input  logic          feed_eop,
  input  logic          feed_abort,
  input  logic [255:0]  feed_data,
  input  logic [13:0]   feed_length,
  input  logic [QW-1:0] feed_queue,

  // queue table
  output logic [QW-1:0] admit_queue,
  input  logic [7:0]    admit_tail_offset,
  input  logic          admit_tail_valid,
  output logic [QW-1:0] admit_held_queue,
  input  logic [8:0]    admit_held,
  output logic [QW-1:0] admit_page_queue,
  input  logic [7:0]    admit_tail_page,
  output logic [QUEUES-1:0] tail_hit,
  output logic [7:0]    tail_offset,
  output logic          tail_valid,
  output logic [8:0]    held_change,

  // free pages and limit
  input  logic [8:0]    free_pages,
  input  logic [8:0]    page_limit,
  output logic          reserve_valid,
  output logic [6:0]    reserve_count,

  // pages given back by the reader
  input  logic          release_valid,
  input  logic [QW-1:0] release_queue,
  input  logic [1:0]    release_count,

  // counters
  output logic          count_drop_full,
  output logic          count_drop_limit,
  output logic          count_abort,

  // writer
  output logic          write_valid,
  output logic          write_first,
  output logic          write_last,
  output logic          write_abort,
  output logic [255:0]  write_rotated,
  output logic [QW-1:0] write_queue,
  output logic [13:0]   write_length,
  output logic [4:0]    write_offset,
  output logic [1:0]    write_line,
  output logic          write_new_page,
  output logic          write_first_page,
  output logic          write_extra,
  output logic [6:0]    write_need,
  output logic [7:0]    write_tail_page,

  // byte sources of the writer's lines
  output logic [31:0]   first_from_carry,
  output logic [31:0]   first_from_beat,
  output logic [31:0]   second_from_carry,

  // lines of the next beat
  output logic          next_beat,
  output logic          next_first,
  output logic [1:0]    next_bank,
  output logic          next_two,
  output logic          next_start,
  output logic [255:0]  next_carry_start
);

  // input register
  logic          in_valid;
  logic          in_sop;
  logic          in_eop;
  logic          in_abort;
  logic [255:0]  in_data;
  logic [13:0]   in_length;
  logic [QW-1:0] in_queue;
  logic          in_clock;

  clock_gate u_input_gate (
    .clk      (clk),
    .enable   (feed_valid),
    .test_mode(test_mode),
    .gated_clk(in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_data <= feed_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= feed_valid;
    end
    in_sop <= feed_sop;
    in_eop <= feed_eop;
    in_abort <= feed_abort;
    in_length <= feed_length;
    in_queue <= feed_queue;
  end

  assign admit_queue = in_queue;

  // tail written in this or the previous cycle
  // The table was read before either write landed, so both are forwarded. Only an abort
  // can write in this cycle, because a packet has at least two beats.
  logic          restore;
  logic          recent;
  logic [QW-1:0] recent_queue;
  logic [7:0]    recent_offset;
  logic          recent_valid;
  logic [8:0]    recent_change;
  logic          written;
  logic [QW-1:0] saved_queue;
  logic [7:0]    saved_offset;
  logic          saved_valid;
  logic [6:0]    saved_need;
  logic [7:0]    old_offset;
  logic          old_valid;

  // queue read
  logic          r1_valid;
  logic          r1_sop;
  logic          r1_eop;
  logic          r1_abort;
  logic [255:0]  r1_data;
  logic [13:0]   r1_length;
  logic [QW-1:0] r1_queue;
  logic [7:0]    r1_tail_offset;
  logic          r1_tail_valid;
  logic          r1_clock;

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (in_valid),
    .test_mode(test_mode),
    .gated_clk(r1_clock)
  );

  always_ff @(posedge r1_clock) begin
    r1_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= in_valid;
    end
    r1_sop <= in_sop;
    r1_eop <= in_eop;
    r1_abort <= in_abort;
    r1_length <= in_length;
    r1_queue <= in_queue;
    r1_tail_offset <= written ? recent_offset : admit_tail_offset;
    r1_tail_valid <= written ? recent_valid : admit_tail_valid;
  end

  // The tail page is read one stage later than the tail offset, because a page that an
  // older packet of the queue takes on its last beat reaches the table only then.
  assign admit_page_queue = r1_queue;

  always_comb begin
    old_offset = r1_tail_offset;
    old_valid = r1_tail_valid;
    if (restore && saved_queue == r1_queue) begin
      old_offset = saved_offset;
      old_valid = saved_valid;
    end else if (recent && recent_queue == r1_queue) begin
      old_offset = recent_offset;
      old_valid = recent_valid;
    end
  end

  // layout of the packet
  logic        new_page;
  logic [14:0] end_position;
  logic [6:0]  need;
  logic [7:0]  final_offset;
  logic [4:0]  offset;
  logic [9:0]  lines;
  logic [9:0]  beats;
  logic        pre_line;
  logic        extra;
  logic [8:0]  limit;
  logic [10:0] headroom;

  assign new_page = !old_valid || old_offset == 8'd128;
  assign end_position = new_page ? 15'(r1_length) + 15'd1 : 15'(old_offset) + 15'(r1_length) + 15'd1;
  assign need = new_page ? 7'(end_position[14:7]) + 7'd1 : 7'(end_position[14:7]);
  assign final_offset = {1'b0, end_position[6:0]} + 8'd1;
  assign offset = new_page ? 5'd0 : old_offset[4:0];
  assign lines = 10'((15'(offset) + 15'(r1_length) + 15'd1) >> 5) + 10'd1;
  assign beats = 10'((15'(r1_length) + 15'd31) >> 5);
  assign pre_line = offset >= 5'd30;
  assign extra = lines > beats + 10'(pre_line);
  assign limit = (page_limit > 9'd256) ? 9'd256 : page_limit;
  assign headroom = 11'(limit) - 11'(need);

  // pages held
  // Pages held are read a stage ahead of the decision, so that the table's read mux is not in
  // the decision cycle. The read misses three changes that reach the table before the
  // decision: the write in the table update register, an abort restored in this cycle, and a
  // release in this cycle. Their sum for this queue goes along with the value.
  logic [10:0] held_missed;

  assign admit_held_queue = r1_queue;

  always_comb begin
    held_missed = '0;
    if (recent && recent_queue == r1_queue) begin
      held_missed = held_missed + 11'($signed(recent_change));
    end
    if (restore && saved_queue == r1_queue) begin
      held_missed = held_missed - 11'(saved_need);
    end
    if (release_valid && release_queue == r1_queue) begin
      held_missed = held_missed - 11'(release_count);
    end
  end

  // decision stage
  logic          r2_valid;
  logic          r2_sop;
  logic          r2_eop;
  logic          r2_abort;
  logic [255:0]  r2_data;
  logic [13:0]   r2_length;
  logic [QW-1:0] r2_queue;
  logic [7:0]    r2_old_offset;
  logic          r2_old_valid;
  logic          r2_new_page;
  logic [6:0]    r2_need;
  logic [7:0]    r2_final_offset;
  logic [4:0]    r2_offset;
  logic          r2_extra;
  logic [10:0]   r2_headroom;
  logic [8:0]    r2_held;
  logic [10:0]   r2_held_missed;
  logic [7:0]    r2_tail_page;
  logic [4:0]    r2_shift;
  logic          r2_clock;

  clock_gate u_decide_gate (
    .clk      (clk),
    .enable   (r1_valid),
    .test_mode(test_mode),
    .gated_clk(r2_clock)
  );

  always_ff @(posedge r2_clock) begin
    r2_data <= r1_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
    r2_sop <= r1_sop;
    r2_eop <= r1_eop;
    r2_abort <= r1_abort;
    r2_length <= r1_length;
    r2_queue <= r1_queue;
    r2_old_offset <= old_offset;
    r2_old_valid <= old_valid;
    r2_new_page <= new_page;
    r2_need <= need;
    r2_final_offset <= final_offset;
    r2_offset <= offset;
    r2_extra <= extra;
    r2_headroom <= headroom;
    r2_held <= admit_held;
    r2_held_missed <= held_missed;
    r2_tail_page <= admit_tail_page;
    if (r1_valid && r1_sop) begin
      r2_shift <= offset + 5'd2;
    end
  end

  logic over_limit;
  logic no_room;
  logic accept;

  assign over_limit = $signed(11'(r2_held) + r2_held_missed) > $signed(r2_headroom);
  assign no_room = 9'(r2_need) > free_pages;
  assign accept = !over_limit && !no_room;

  // packet in progress
  logic accepting;
  logic start;
  logic abort_end;

  assign start = r2_valid && r2_sop && !r2_abort;
  assign abort_end = r2_valid && !r2_sop && r2_eop && r2_abort && accepting;
  assign restore = abort_end;

  // table and free page updates
  logic          decided;
  logic [QW-1:0] decided_queue;
  logic [7:0]    decided_offset;
  logic          decided_valid;
  logic [8:0]    decided_change;

  always_comb begin
    decided = 1'b0;
    decided_queue = r2_queue;
    decided_offset = r2_final_offset;
    decided_valid = 1'b1;
    decided_change = 9'(r2_need);
    if (start && accept) begin
      decided = 1'b1;
    end else if (abort_end) begin
      decided = 1'b1;
      decided_queue = saved_queue;
      decided_offset = saved_offset;
      decided_valid = saved_valid;
      decided_change = -9'(saved_need);
    end
  end

  assign tail_offset = recent_offset;
  assign tail_valid = recent_valid;
  assign held_change = recent_change;

  // table update register
  // Tail and pages held are written into the table one cycle after the decision, from this
  // register, so the table's update logic starts from flops. The next packet of the queue
  // sees the write through the forwarding above and through the overlay on the tail read.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepting <= 1'b0;
      recent <= 1'b0;
      tail_hit <= '0;
    end else begin
      recent <= decided;
      for (int q = 0; q < QUEUES; q++) begin
        tail_hit[q] <= decided && decided_queue == QW'(q);
      end
      if (start) begin
        accepting <= accept;
      end else if (r2_valid && r2_eop) begin
        accepting <= 1'b0;
      end
    end
    if (start) begin
      saved_queue <= r2_queue;
      saved_offset <= r2_old_offset;
      saved_valid <= r2_old_valid;
      saved_need <= r2_need;
    end
    recent_queue <= decided_queue;
    recent_offset <= decided_offset;
    recent_valid <= decided_valid;
    recent_change <= decided_change;
  end

  assign written = recent && recent_queue == in_queue;

  // The reservation reaches the free pages one cycle later. The next packet is decided two
  // cycles later at the earliest, because a packet has at least two beats.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserve_valid <= 1'b0;
    end else begin
      reserve_valid <= start && accept;
    end
    reserve_count <= r2_need;
  end
  assign count_drop_limit = start && over_limit;
  assign count_drop_full = start && !over_limit && no_room;
  assign count_abort = r2_valid && r2_eop && r2_abort;

  // to the writer
  logic r3_clock;

  clock_gate u_write_gate (
    .clk      (clk),
    .enable   (r2_valid),
    .test_mode(test_mode),
    .gated_clk(r3_clock)
  );

  // beat rotation and byte sources
  // The beat is rotated here by its packet's shift, (tail offset + 2) mod 32, and the writer's
  // byte choices are registered with it, so that the selects into the write buffers' line
  // registers start at flops. r2_shift holds the shift of the packet in the decision stage
  // from its first beat on.
  logic [511:0] doubled;
  logic [31:0]  below_shift;
  logic         with_pre_line;

  assign doubled = {r2_data, r2_data} << {r2_shift, 3'b000};
  assign with_pre_line = r2_sop && r2_offset >= 5'd30;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      below_shift[b] = 5'(b) < r2_shift;
    end
  end

  always_ff @(posedge r3_clock) begin
    write_rotated <= doubled[511:256];
    for (int b = 0; b < 32; b++) begin
      first_from_carry[b] <= with_pre_line ? b >= 30 : below_shift[b];
      first_from_beat[b] <= !with_pre_line && !below_shift[b];
      second_from_carry[b] <= r2_sop && below_shift[b];
    end
  end

  logic write_next;

  assign write_next = (start && accept) || (r2_valid && !r2_sop && accepting);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_next;
    end
    write_first <= r2_sop;
    write_last <= r2_eop;
    write_abort <= r2_abort;
    if (start) begin
      write_queue <= r2_queue;
      write_length <= r2_length;
      write_offset <= r2_offset;
      write_line <= r2_old_offset[6:5];
      write_new_page <= r2_new_page;
      write_first_page <= !r2_old_valid;
      write_extra <= r2_extra;
      write_need <= r2_need;
      write_tail_page <= r2_tail_page;
    end
  end

  // The writer registers the bank of each line of the next beat from these terms, so that its
  // 256-bit push selects start at flops. A first beat with data always has start set, so the
  // decision stage's layout stands for the packet fields that load at this edge.
  assign next_beat = write_next && !r2_abort;
  assign next_first = r2_sop;
  assign next_bank = r2_new_page ? 2'd0 : r2_old_offset[6:5];
  assign next_two = (r2_sop && r2_offset >= 5'd30) || (r2_eop && (start ? r2_extra : write_extra));

  // The writer's carry takes the length word of a starting packet, placed at the tail offset,
  // so that its first line reads the word from the carry as later lines read the spill. With a
  // tail offset of 30 or 31 the word (or its high byte) ends the old line at bytes 30 and 31.
  assign next_start = start;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      if (5'(b) == r2_offset) begin
        next_carry_start[8*b +: 8] = {2'b00, r2_length[13:8]};
      end else if (5'(b) == r2_offset + 5'd1) begin
        next_carry_start[8*b +: 8] = r2_length[7:0];
      end else if (b == 30 && r2_offset == 5'd31) begin
        next_carry_start[8*b +: 8] = {2'b00, r2_length[13:8]};
      end else begin
        next_carry_start[8*b +: 8] = 8'd0;
      end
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

  // unrotated beat
  // Only the check below reads it, so synthesis drops it too.
  logic [255:0] check_data;
  logic [511:0] check_doubled;

  always_ff @(posedge r3_clock) begin
    check_data <= r2_data;
  end

  assign check_doubled = {check_data, check_data} << {write_offset + 5'd2, 3'b000};

  // invariants
  always_ff @(posedge clk) begin
    if (reset_seen && reset_n) begin
      assert (!(start && reserve_valid)) else $error("packet decided before the last reservation reached the free pages");
      assert (!(start && r1_valid && r1_sop)) else $error("first beat right behind an admitted first beat");
      assert (!(write_valid && !write_abort && write_rotated != check_doubled[511:256])) else $error("rotated beat differs from the beat rotated by the tail offset");
    end
  end

endmodule
