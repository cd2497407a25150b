// Write buffer and port of one bank.
// A cell read always takes the bank, and in any other cycle the oldest entry is served. A merge
// reads its line, and two cycles later keeps the old bytes below its offset and writes the line
// back, or keeps the merged line in the entry if a cell takes the bank. In the cycle between, the
// next entry goes ahead: a merge issues its read, and a plain line in another row is written and
// retired together with the merge, so the written count stays in order.
module slice_write_buffer #(
  parameter  int DEPTH = 8,
  parameter  int BUSY  = 3,
  parameter  int FULL  = 4,
  localparam int PW    = $clog2(DEPTH),
  localparam int CW    = $clog2(DEPTH + 1)
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,

  // new line
  input  logic         push_valid,
  input  logic [7:0]   push_row,
  input  logic [255:0] push_data,
  input  logic         push_merge,
  input  logic [4:0]   push_offset,

  // cell read
  input  logic         read_valid,
  input  logic [7:0]   read_row,

  // macro port
  output logic         macro_enable,
  output logic         macro_write,
  output logic [7:0]   macro_address,
  output logic [255:0] macro_write_data,
  input  logic [255:0] macro_read_data,

  // captured line, entries held, entries taken and written
  output logic [255:0] captured,
  output logic [CW-1:0] count,
  output logic         busy,
  output logic         filled,
  output logic [5:0]   taken,
  output logic [5:0]   written
);

  logic [255:0] data   [DEPTH];
  logic [7:0]   row    [DEPTH];
  logic         merge  [DEPTH];
  logic         asked  [DEPTH];
  logic         early  [DEPTH];
  logic [4:0]   offset [DEPTH];
  logic         fresh  [DEPTH];
  logic [7:0]   last_row;
  logic         row_differs;
  logic [PW-1:0] head;
  logic [PW-1:0] next;
  logic [PW-1:0] tail;

  // merge reads in flight, the entry of each
  logic       first_valid;
  logic [PW-1:0] first_entry;
  logic       second_valid;
  logic [PW-1:0] second_entry;

  // entry read port
  // Merge data only ever arrives for the head or the entry behind it, and an early write is
  // never in the same cycle as merge data, so one port serves both. A plain head write waits
  // one cycle when the next entry's merge data arrives.
  // The port and the write data are chosen without the cell read of this cycle, which comes
  // late from the read scheduler and only decides whether a write happens at all.
  // The select of the entry and of the merge is also held in registers of its own, loaded from
  // the next state (below). They drive the 256-bit select alone, so placement puts them beside
  // the entries, while the control stays where the decision reads the bank rule's flags.
  logic          merging_head;
  logic          next_merging;
  logic          early_ready;
  logic [PW-1:0] port_entry;
  logic [4:0]    merge_offset;
  logic          occupied;
  logic          write_next;

  assign occupied = count != '0;
  assign merging_head = second_valid && second_entry == head;
  assign next_merging = second_valid && !merging_head;
  assign early_ready = !merging_head && occupied && merge[head] && asked[head] && count >= CW'(2) && fresh[next] && !merge[next] && !early[next];
  assign port_entry = (next_merging || early_ready) ? next : head;
  assign merge_offset = next_merging ? offset[next] : offset[head];

  // data select registers
  logic [DEPTH-1:0] port_select;
  logic             port_merging;
  logic [4:0]       port_offset;
  logic [255:0]     port_line;

  always_comb begin
    port_line = '0;
    for (int e = 0; e < DEPTH; e++) begin
      port_line = port_line | (data[e] & {256{port_select[e]}});
    end
  end

  // merged line of the entry whose old line is in the capture register
  logic [255:0] merged;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      merged[8*b +: 8] = (5'(b) < port_offset) ? captured[8*b +: 8] : port_line[8*b +: 8];
    end
  end

  // choice of the bank operation
  logic       write_merged;
  logic       write_plain;
  logic       read_head;
  logic       waiting;
  logic       read_next;
  logic       merge_read;
  logic       pop;
  logic       pop_two;
  logic [PW-1:0] after;
  logic [PW-1:0] read_entry;

  assign next = (head == PW'(DEPTH - 1)) ? '0 : head + 1'b1;
  assign after = (next == PW'(DEPTH - 1)) ? '0 : next + 1'b1;
  assign write_merged = !read_valid && merging_head;
  assign write_plain = !read_valid && !write_merged && occupied && !merge[head] && !next_merging;
  assign read_head = !read_valid && !write_merged && occupied && merge[head] && !asked[head];
  assign waiting = !read_valid && !write_merged && occupied && merge[head] && asked[head] && count >= CW'(2);

  // A merge behind a merge of its own row reads before that merge is written. Both come from one
  // queue whose tail an abort put back, so they have the same offset, and the bytes below it are
  // the queue's own, which the first merge writes back unchanged.
  assign read_next = waiting && merge[next] && !asked[next];
  assign write_next = !read_valid && early_ready;
  assign merge_read = read_head || read_next;
  assign pop = write_plain || write_merged;
  assign pop_two = pop && count >= CW'(2) && early[next];
  assign read_entry = read_next ? next : head;

  // macro port
  assign macro_enable = read_valid || write_plain || write_merged || write_next || merge_read;
  assign macro_write = write_plain || write_merged || write_next;
  assign macro_address = read_valid ? read_row : ((read_next || write_next) ? row[next] : row[head]);
  assign macro_write_data = port_merging ? merged : port_line;

  // capture
  logic read_done;
  logic capture_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= macro_enable && !macro_write;
    end
  end

  clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (read_done),
    .test_mode(test_mode),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured <= macro_read_data;
  end

  // entry state of the next cycle
  logic       merge_next  [DEPTH];
  logic       asked_next  [DEPTH];
  logic       early_next  [DEPTH];
  logic [4:0] offset_next [DEPTH];

  assign row_differs = push_row != last_row;

  // entry data
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic load_push;
    logic load_merge;
    logic entry_clock;

    assign load_push = push_valid && tail == PW'(e);
    assign load_merge = second_valid && second_entry == PW'(e);

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (load_push || load_merge),
      .test_mode(test_mode),
      .gated_clk(entry_clock)
    );

    logic [255:0] line;

    always_ff @(posedge entry_clock) begin
      line <= load_push ? push_data : merged;
    end

    assign data[e] = line;

    // An entry is fresh when its row differs from the entry pushed before it, which is the
    // compare that an early write needs between the head and the next entry.
    always_ff @(posedge clk) begin
      if (load_push) begin
        row[e] <= push_row;
        offset[e] <= push_offset;
        fresh[e] <= row_differs;
      end
    end

    assign merge_next[e] = load_push ? push_merge : merge[e] && !load_merge;
    assign asked_next[e] = !load_push && (asked[e] || (merge_read && read_entry == PW'(e)));
    assign early_next[e] = !load_push && (early[e] || (write_next && next == PW'(e)));
    assign offset_next[e] = load_push ? push_offset : offset[e];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        merge[e] <= 1'b0;
        asked[e] <= 1'b0;
        early[e] <= 1'b0;
      end else begin
        merge[e] <= merge_next[e];
        asked[e] <= asked_next[e];
        early[e] <= early_next[e];
      end
    end
  end

  // pointers and merges in flight
  // The bank rule's flags are registered from the next count, so the decision reads flops
  // that hold exactly the compare of the count.
  logic [CW-1:0] count_next;

  assign count_next = count + CW'(push_valid) - CW'(pop) - CW'(pop_two);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      busy <= 1'b0;
      filled <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      taken <= '0;
      written <= '0;
    end else begin
      first_entry <= read_entry;
      if (push_valid) begin
        last_row <= push_row;
      end
      second_entry <= first_entry;
      if (push_valid) begin
        tail <= (tail == PW'(DEPTH - 1)) ? '0 : tail + 1'b1;
        taken <= taken + 6'd1;
      end
      if (pop_two) begin
        head <= after;
        written <= written + 6'd2;
      end else if (pop) begin
        head <= next;
        written <= written + 6'd1;
      end
      count <= count_next;
      busy <= count_next >= CW'(BUSY);
      filled <= count_next >= CW'(FULL);
      first_valid <= merge_read;
      second_valid <= first_valid;
    end
  end

  // data select of the next cycle
  // The select is worked out for each step that the head can take at this edge (0, 1 or 2
  // entries) and picked by the pops, which keeps the late cell read out of the deep part.
  // Merge data of the next cycle belongs to the read in flight now (first_entry).
  // A pushed row is compared with the row before it only at the register: its page can come
  // from the allocator's page cache late in the cycle, so the entry select is worked out for
  // both results of the compare, and the compare picks one of the two last.
  logic [PW-1:0]    ahead          [4];
  logic [DEPTH-1:0] select_step    [2][3];
  logic             merging_step   [3];
  logic [4:0]       offset_step    [3];
  logic [1:0]       step;
  logic [DEPTH-1:0] select_same;
  logic [DEPTH-1:0] select_differs;

  assign ahead[0] = head;
  assign ahead[1] = next;
  assign ahead[2] = after;
  assign ahead[3] = (after == PW'(DEPTH - 1)) ? '0 : after + 1'b1;

  for (genvar k = 0; k < 3; k++) begin : g_step
    logic two_left;
    logic next_merging_step;
    logic behind_pushed;
    logic early_ready_held;

    assign two_left = count + CW'(push_valid) >= CW'(k + 2);
    assign merging_step[k] = first_valid && first_entry == ahead[k];
    assign next_merging_step = first_valid && !merging_step[k];
    assign behind_pushed = push_valid && tail == ahead[k + 1];
    assign early_ready_held = !merging_step[k] && two_left && merge_next[ahead[k]] && asked_next[ahead[k]] && !merge_next[ahead[k + 1]] && !early_next[ahead[k + 1]];
    assign offset_step[k] = next_merging_step ? offset_next[ahead[k + 1]] : offset_next[ahead[k]];

    for (genvar v = 0; v < 2; v++) begin : g_compare
      logic fresh_behind;
      logic early_ready_step;

      assign fresh_behind = behind_pushed ? 1'(v) : fresh[ahead[k + 1]];
      assign early_ready_step = early_ready_held && fresh_behind;
      assign select_step[v][k] = DEPTH'(1) << ((next_merging_step || early_ready_step) ? ahead[k + 1] : ahead[k]);
    end
  end

  assign step = pop_two ? 2'd2 : {1'b0, pop};
  assign select_same = select_step[0][step];
  assign select_differs = select_step[1][step];

  // Reset leaves the head at entry 0 with no merge in flight, so the offset register follows
  // entry 0 in a reset cycle, as the select does.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_select <= DEPTH'(1);
      port_merging <= 1'b0;
      port_offset <= offset_next[0];
    end else begin
      port_select <= row_differs ? select_differs : select_same;
      port_merging <= merging_step[step];
      port_offset <= offset_step[step];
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

  // invariants
  always_ff @(posedge clk) begin
    if (reset_seen && reset_n) begin
      assert (!(push_valid && count == CW'(DEPTH) && !pop)) else $error("write buffer overflow");
      assert (!(read_valid && macro_write)) else $error("two accesses to one bank in one cycle");
      assert (32'(write_plain) + 32'(write_merged) + 32'(read_head) + 32'(read_next) + 32'(write_next) <= 1) else $error("two buffer operations in one cycle");
      assert (!(occupied && early[head])) else $error("early line at the head of the buffer");
      assert (!(second_valid && second_entry != head && second_entry != next)) else $error("merge data for an entry that is neither head nor next");
      assert (!(write_next && second_valid)) else $error("early write in a cycle with merge data");
      assert (!(occupied && count >= CW'(2) && fresh[next] != (row[next] != row[head]))) else $error("fresh flag differs from the row compare");
      assert (!(read_next && !fresh[next] && offset[next] != offset[head])) else $error("merge read ahead of a merge of its row at another offset");
      assert (busy == (count >= CW'(BUSY)) && filled == (count >= CW'(FULL))) else $error("bank rule flags differ from the count");
      // An offset stays unknown in four-state simulation until its entry is first pushed, in the
      // register as in the select, so the offset is compared with ===.
      assert (port_select == DEPTH'(1) << port_entry && port_merging == merging_head && port_offset === merge_offset) else $error("data select registers differ from the select");
    end
  end

endmodule
