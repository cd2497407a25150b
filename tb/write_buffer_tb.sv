// Unit testbench of one bank's write buffer with its macro
`timescale 1ns/1ps

module write_buffer_tb;

  localparam int DEPTH = 8;
  localparam int BUSY = 3;
  localparam int FULL = 4;
  localparam int CW = $clog2(DEPTH + 1);
  localparam int QUEUES = 16;
  localparam int ERROR_LIMIT = 10;
  localparam int CYCLE_LIMIT = 200000;

  // Assumptions on the inputs, which the slice obeys and the driver below keeps:
  // 1. At most one push per cycle. Pushes come from packets of 60 to 600 bytes at one feed
  //    beat per cycle, with idle cycles between packets, and a line is pushed at the beat that
  //    completes it. The buffer stands for bank 0, so a packet's line n is pushed here when
  //    its tail line in the page plus n is a multiple of four. A packet can end with an abort
  //    at any beat after its first: the abort beat pushes nothing, and the beats before it
  //    push their lines as usual.
  // 2. Only a packet's first line can be a merge, when its tail is not on a line boundary.
  //    The merge offset is the tail's byte within the line (1 to 31), and the merge's row
  //    holds a line that was written or pushed before.
  // 3. Rows are pages. A queue keeps its tail page until the page is full, and a new page is
  //    never one that a queue still writes or one that an entry still holds, except a page
  //    that an abort gave back. An abort puts its queue's tail back, so the next packet of
  //    the queue merges into the same row again, and the pages that the aborted packet took
  //    can be taken again a few cycles later while its lines still wait here.
  // 4. A cell reads on consecutive cycles from the cycle after it is charged: one or two
  //    lines in its first beat, one line in each later beat, banks in turn. The next cell is
  //    charged at the earliest in the cycle of the last beat of the one before.
  // 5. No cell whose first beat reads this bank is charged while the buffer holds BUSY
  //    entries or more, and no cell that reads this bank while it holds FULL or more.
  // 6. A cell reads only rows that no entry of the buffer holds.
  // The run row_rule alone breaks assumption 3 (see there).

  // Clock and ports
  logic clk = 1'b0;
  logic reset_n = 1'b0;

  logic         push_valid = 1'b0;
  logic [7:0]   push_row = '0;
  logic [255:0] push_data = '0;
  logic         push_merge = 1'b0;
  logic [4:0]   push_offset = '0;
  logic         read_valid = 1'b0;
  logic [7:0]   read_row = '0;
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [255:0] macro_write_data;
  logic [255:0] macro_read_data;
  logic [255:0] captured;
  logic [CW-1:0] count;
  logic         busy;
  logic         filled;
  logic [5:0]   taken;
  logic [5:0]   written;

  always #0.5 clk = ~clk;

  // Inputs are decided at the falling edge, after the checks of the cycle, and applied just
  // after the next rising edge, so every check sees the inputs of its own cycle.
  logic         next_push_valid = 1'b0;
  logic [7:0]   next_push_row = '0;
  logic [255:0] next_push_data = '0;
  logic         next_push_merge = 1'b0;
  logic [4:0]   next_push_offset = '0;
  logic         next_read_valid = 1'b0;
  logic [7:0]   next_read_row = '0;

  always @(posedge clk) begin
    #0.1;
    push_valid = next_push_valid;
    push_row = next_push_row;
    push_data = next_push_data;
    push_merge = next_push_merge;
    push_offset = next_push_offset;
    read_valid = next_read_valid;
    read_row = next_read_row;
  end

  slice_write_buffer #(.DEPTH(DEPTH), .BUSY(BUSY), .FULL(FULL)) dut (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_mode       (1'b0),
    .push_valid      (push_valid),
    .push_row        (push_row),
    .push_data       (push_data),
    .push_merge      (push_merge),
    .push_offset     (push_offset),
    .read_valid      (read_valid),
    .read_row        (read_row),
    .macro_enable    (macro_enable),
    .macro_write     (macro_write),
    .macro_address   (macro_address),
    .macro_write_data(macro_write_data),
    .macro_read_data (macro_read_data),
    .captured        (captured),
    .count           (count),
    .busy            (busy),
    .filled          (filled),
    .taken           (taken),
    .written         (written)
  );

  bank_ram u_bank (
    .clk       (clk),
    .enable    (macro_enable),
    .write     (macro_write),
    .address   (macro_address),
    .write_data(macro_write_data),
    .read_data (macro_read_data)
  );

  // Random numbers (xorshift64)
  typedef longint unsigned word_t;

  word_t random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic word_t random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % word_t'(limit));
  endfunction

  function automatic logic [255:0] random_line();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Reference bank
  // The written array follows the writes that the port makes. The intended array is the
  // bank after every pushed entry in push order, and a merge's expected line is taken from it.
  logic [255:0] bank_written  [256];
  logic [255:0] bank_intended [256];

  // Entries held, oldest first
  typedef struct {
    logic [7:0]   row;
    logic [255:0] line;
    bit           merge;
    bit           early;
    int           read_at;
  } entry_t;

  entry_t entries[$];
  int pushes = 0;
  int retired = 0;

  // Reads waiting for the capture register
  typedef struct {
    int           due;
    logic [7:0]   row;
    logic [255:0] line;
  } capture_t;

  capture_t captures[$];

  // Run and its options
  string test_name;
  int seed;
  int random_cycles;

  // Errors and figures
  int cycle = 0;
  int errors = 0;
  int highest_fill = 0;
  int full_push_merges = 0;
  int head_push_merges = 0;
  int merge_writes = 0;
  int early_writes = 0;
  int next_reads = 0;
  int kept_merges = 0;
  int double_pops = 0;
  int cell_reads = 0;
  int aborts = 0;
  int row_reads = 0;
  int plain_row_holds = 0;
  int held_page_takes = 0;
  int fill_rounds = 0;
  int fill_cycles [DEPTH + 1];

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    if (errors == 10 * ERROR_LIMIT) begin
      $display("TEST FAIL (stopped after %0d errors)", errors);
      $finish;
    end
  endfunction

  function automatic bit row_held(logic [7:0] row);
    foreach (entries[i]) begin
      if (entries[i].row == row) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void expect_capture(logic [7:0] row);
    capture_t item;
    item.due = cycle + 2;
    item.row = row;
    item.line = bank_written[row];
    captures.push_back(item);
  endfunction

  // Outputs of the buffer's own state
  function automatic void check_state();
    int held;
    held = entries.size();
    if (int'(count) != held) begin
      fail($sformatf("count %0d, expected %0d", count, held));
    end
    if (busy != (held >= BUSY)) begin
      fail($sformatf("busy %0b with %0d entries", busy, held));
    end
    if (filled != (held >= FULL)) begin
      fail($sformatf("filled %0b with %0d entries", filled, held));
    end
    if (taken != 6'(pushes)) begin
      fail($sformatf("taken %0d, expected %0d", taken, pushes % 64));
    end
    if (written != 6'(retired)) begin
      fail($sformatf("written %0d, expected %0d", written, retired % 64));
    end
    while (captures.size() != 0 && captures[0].due == cycle) begin
      if (captured !== captures[0].line) begin
        fail($sformatf("captured line of row %0d differs from the bank", captures[0].row));
      end
      void'(captures.pop_front());
    end
  endfunction

  // Macro port of one cycle
  // In the head merge's idle cycle a merge behind it reads in any row, and a plain line is
  // written early only in another row.
  function automatic bit next_may_go();
    if (entries.size() < 2) begin
      return 1'b0;
    end
    if (entries[1].merge) begin
      return entries[1].read_at < 0;
    end
    return entries[1].row != entries[0].row && !entries[1].early;
  endfunction

  function automatic void check_write();
    bit head_ready;
    bit next_data;
    bit early_ready;
    int target;
    if (entries.size() == 0) begin
      fail("write with no entry held");
      return;
    end
    next_data = entries.size() >= 2 && entries[1].merge && entries[1].read_at == cycle - 2;
    head_ready = entries[0].merge ? entries[0].read_at == cycle - 2 : !next_data;
    early_ready = entries[0].merge && entries[0].read_at == cycle - 1 && next_may_go() && !entries[1].merge;
    target = head_ready ? 0 : (early_ready ? 1 : -1);
    if (target < 0) begin
      fail($sformatf("write to row %0d with no entry ready", macro_address));
      return;
    end
    if (macro_address != entries[target].row) begin
      fail($sformatf("write to row %0d, entry %0d holds row %0d", macro_address, target, entries[target].row));
    end
    if (macro_write_data !== entries[target].line) begin
      fail($sformatf("write data of row %0d differs from the expected line", entries[target].row));
    end
    bank_written[entries[target].row] = entries[target].line;
    if (target == 1) begin
      entries[1].early = 1'b1;
      early_writes++;
      return;
    end
    if (entries[0].merge) begin
      merge_writes++;
      if (push_valid) begin
        head_push_merges++;
      end
      if (push_valid && entries.size() == DEPTH) begin
        full_push_merges++;
      end
    end
    void'(entries.pop_front());
    retired++;
    if (entries.size() != 0 && entries[0].early) begin
      void'(entries.pop_front());
      retired++;
      double_pops++;
    end
  endfunction

  function automatic void check_merge_read();
    int target;
    target = -1;
    if (entries.size() != 0 && entries[0].merge && entries[0].read_at < 0) begin
      target = 0;
    end else if (entries.size() != 0 && entries[0].merge && entries[0].read_at == cycle - 1 && next_may_go() && entries[1].merge) begin
      target = 1;
    end
    if (target < 0) begin
      fail($sformatf("read of row %0d with no merge to read", macro_address));
      return;
    end
    if (macro_address != entries[target].row) begin
      fail($sformatf("merge read of row %0d, entry %0d holds row %0d", macro_address, target, entries[target].row));
    end
    entries[target].read_at = cycle;
    if (target == 1) begin
      next_reads++;
    end
    if (target == 1 && entries[1].row == entries[0].row) begin
      row_reads++;
    end
    expect_capture(macro_address);
  endfunction

  // The bank may stay idle with entries held only in the cycle between the head merge's
  // read and its data when the next entry cannot go ahead, and when the next entry's merge
  // data arrives behind a plain head.
  function automatic void check_idle();
    bit gap;
    bit wait_next;
    if (entries.size() == 0) begin
      return;
    end
    gap = entries[0].merge && entries[0].read_at == cycle - 1 && !next_may_go();
    wait_next = !entries[0].merge && entries.size() >= 2 && entries[1].merge && entries[1].read_at == cycle - 2;
    if (!gap && !wait_next) begin
      fail("bank idle while an entry waits");
    end
    if (gap && entries.size() >= 2 && entries[1].row == entries[0].row && !entries[1].merge) begin
      plain_row_holds++;
    end
  endfunction

  function automatic void check_port();
    if (read_valid) begin
      cell_reads++;
      if (!macro_enable || macro_write || macro_address != read_row) begin
        fail($sformatf("cell read of row %0d does not get the bank", read_row));
      end
      expect_capture(read_row);
    end else if (macro_enable && macro_write) begin
      check_write();
    end else if (macro_enable) begin
      check_merge_read();
    end else begin
      check_idle();
    end

    // merged lines that lost their write stay as plain lines
    foreach (entries[i]) begin
      if (entries[i].merge && entries[i].read_at == cycle - 2) begin
        entries[i].merge = 1'b0;
        kept_merges++;
      end
    end

    if (push_valid) begin
      entry_t entry;
      // The entries behind an overflow are lost, so nothing after it can be judged.
      if (entries.size() == DEPTH) begin
        fail("push into a full buffer");
        report_figures();
        $display("TEST FAIL (write buffer overflow)");
        $finish;
      end
      entry.row = push_row;
      entry.merge = push_merge;
      entry.early = 1'b0;
      entry.read_at = -1;
      entry.line = push_data;
      if (push_merge) begin
        for (int b = 0; b < int'(push_offset); b++) begin
          entry.line[8*b +: 8] = bank_intended[push_row][8*b +: 8];
        end
      end
      bank_intended[push_row] = entry.line;
      entries.push_back(entry);
      pushes++;
    end
    if (entries.size() > highest_fill) begin
      highest_fill = entries.size();
    end
    if (entries.size() > round_highest) begin
      round_highest = entries.size();
    end
    if (entries.size() <= DEPTH) begin
      fill_cycles[entries.size()]++;
    end
  endfunction

  // Feed
  typedef struct {
    int         beat;
    logic [7:0] row;
    bit         merge;
    logic [4:0] offset;
  } arrival_t;

  arrival_t arrivals[$];
  bit packet_active = 1'b0;
  int packet_beat = 0;
  int packet_beats = 0;
  int next_page = 0;
  logic [7:0] queue_page [QUEUES];
  int queue_offset [QUEUES];

  // Pages given back by aborts, and the cycle from which each can be taken again. The slice
  // splices them onto the free list a few cycles after the abort beat, so RETURN_DELAY stays
  // on the late side of that.
  localparam int RETURN_DELAY = 4;

  int page_free_at [256];
  logic [7:0] returned_pages[$];
  logic [7:0] packet_pages[$];

  function automatic bit page_in_use(int page);
    if (page_free_at[page] > cycle) begin
      return 1'b1;
    end
    foreach (queue_page[q]) begin
      if (queue_offset[q] != 0 && int'(queue_page[q]) == page) begin
        return 1'b1;
      end
    end
    return row_held(8'(page));
  endfunction

  function automatic bit queue_tail_page(logic [7:0] page);
    foreach (queue_page[q]) begin
      if (queue_offset[q] != 0 && queue_page[q] == page) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A page that an abort gave back is taken first once it is free again, even while the
  // aborted packet's line still waits in the buffer.
  function automatic logic [7:0] take_page();
    foreach (returned_pages[i]) begin
      if (page_free_at[returned_pages[i]] <= cycle && !queue_tail_page(returned_pages[i])) begin
        take_page = returned_pages[i];
        returned_pages.delete(i);
        if (row_held(take_page)) begin
          held_page_takes++;
        end
        packet_pages.push_back(take_page);
        return take_page;
      end
    end
    for (int tries = 0; tries < 256 && page_in_use(next_page); tries++) begin
      next_page = (next_page + 1) % 256;
    end
    if (page_in_use(next_page)) begin
      fail("no free page");
    end
    take_page = 8'(next_page);
    next_page = (next_page + 1) % 256;
    foreach (returned_pages[i]) begin
      if (returned_pages[i] == take_page) begin
        returned_pages.delete(i);
        break;
      end
    end
    packet_pages.push_back(take_page);
  endfunction

  // Pages of the packet being started go back at its abort beat
  function automatic void give_back_pages(int abort_beat);
    foreach (packet_pages[i]) begin
      page_free_at[packet_pages[i]] = cycle + abort_beat + RETURN_DELAY;
      returned_pages.push_back(packet_pages[i]);
    end
    packet_pages.delete();
  endfunction

  // Bank 0 lines of a packet laid out from its tail (page byte 0 to 127), by beat: 0 none,
  // 1 a plain line, 2 a merge
  function automatic string bank_pattern(int length, int offset);
    int stream;
    int inner;
    int first_line;
    int beats;
    int beat;
    int last_byte;
    string pattern;
    stream = length + 2;
    inner = offset % 32;
    first_line = offset / 32;
    beats = (length + 31) / 32;
    pattern = "";
    for (int beat_index = 0; beat_index < beats; beat_index++) begin
      pattern = {pattern, "0"};
    end
    for (int line = 0; line < (inner + stream + 31) / 32; line++) begin
      if ((first_line + line) % 4 == 0) begin
        last_byte = 32 * (line + 1) - inner - 1;
        beat = (last_byte <= 33) ? 0 : (last_byte - 2) / 32;
        if (last_byte >= stream - 1 || beat > beats - 1) begin
          beat = beats - 1;
        end
        pattern.putc(beat, (line == 0 && inner != 0) ? "2" : "1");
      end
    end
    return pattern;
  endfunction

  // Lays out a packet from its tail (page and byte 0 to 127 in it), as the write path
  // does, and returns the end of its stream in the last page. A packet with abort_beat
  // above 0 ends at that beat, which pushes nothing.
  function automatic int start_packet(int length, logic [7:0] page, int offset, int abort_beat, output logic [7:0] last_page);
    int stream;
    int inner;
    int first_line;
    int lines;
    int pages;
    int beats;
    logic [7:0] page_of [8];
    if (packet_active) begin
      fail("packet started while another is in flight");
    end
    stream = length + 2;
    inner = offset % 32;
    first_line = offset / 32;
    lines = (inner + stream + 31) / 32;
    pages = (offset + stream + 127) / 128;
    beats = (length + 31) / 32;
    if (abort_beat < 0 || abort_beat >= beats) begin
      fail($sformatf("abort at beat %0d of a packet of %0d beats", abort_beat, beats));
    end
    page_of[0] = page;
    for (int k = 1; k < pages; k++) begin
      page_of[k] = take_page();
    end
    packet_beats = (abort_beat > 0) ? abort_beat + 1 : beats;
    packet_beat = 0;
    packet_active = 1'b1;
    for (int line = 0; line < lines; line++) begin
      if ((first_line + line) % 4 == 0) begin
        arrival_t arrival;
        int last_byte;
        last_byte = 32 * (line + 1) - inner - 1;
        arrival.beat = (last_byte <= 33) ? 0 : (last_byte - 2) / 32;
        if (last_byte >= stream - 1 || arrival.beat > beats - 1) begin
          arrival.beat = beats - 1;
        end
        arrival.row = page_of[(first_line + line) / 4];
        arrival.merge = line == 0 && inner != 0;
        arrival.offset = 5'(inner);
        if (abort_beat == 0 || arrival.beat < abort_beat) begin
          arrivals.push_back(arrival);
        end
      end
    end
    if (abort_beat > 0) begin
      aborts++;
      give_back_pages(abort_beat);
    end
    packet_pages.delete();
    last_page = page_of[pages - 1];
    return offset + stream - 128 * (pages - 1);
  endfunction

  // An aborted packet leaves its queue's tail where it was
  function automatic void queue_packet(int queue, int length, int abort_beat);
    logic [7:0] page;
    int offset;
    int tail;
    logic [7:0] last_page;
    packet_pages.delete();
    if (queue_offset[queue] == 0 || queue_offset[queue] == 128) begin
      page = take_page();
      offset = 0;
    end else begin
      page = queue_page[queue];
      offset = queue_offset[queue];
    end
    tail = start_packet(length, page, offset, abort_beat, last_page);
    if (abort_beat == 0) begin
      queue_offset[queue] = tail;
      queue_page[queue] = last_page;
    end
  endfunction

  function automatic void drive_feed();
    next_push_valid = 1'b0;
    next_push_merge = 1'b0;
    next_push_row = '0;
    next_push_offset = '0;
    next_push_data = random_line();
    if (arrivals.size() != 0 && arrivals[0].beat == packet_beat) begin
      next_push_valid = 1'b1;
      next_push_row = arrivals[0].row;
      next_push_merge = arrivals[0].merge;
      next_push_offset = arrivals[0].offset;
      void'(arrivals.pop_front());
      if (arrivals.size() != 0 && arrivals[0].beat == packet_beat) begin
        fail("two lines of one beat in one bank");
      end
    end
  endfunction

  function automatic void end_beat();
    if (packet_active) begin
      packet_beat++;
      if (packet_beat == packet_beats) begin
        packet_active = 1'b0;
      end
    end
  endfunction

  // Cells
  // Each element is the read of one cycle from the current one on, so a new cell may be
  // charged when at most the current cycle's element is left.
  bit cell_plan[$];

  function automatic bit cell_hits(bit two_lines, int bank, int beat);
    if (beat == 0) begin
      return bank == 0 || (two_lines && bank == 3);
    end
    return (bank + beat + int'(two_lines)) % 4 == 0;
  endfunction

  function automatic bit slot_free();
    return cell_plan.size() <= 1;
  endfunction

  function automatic bit cell_allowed(int beats, bit two_lines, int bank);
    int held;
    bit reads_here;
    held = entries.size();
    reads_here = 1'b0;
    for (int b = 0; b < beats; b++) begin
      reads_here |= cell_hits(two_lines, bank, b);
    end
    if (!slot_free() || (reads_here && held >= FULL)) begin
      return 1'b0;
    end
    return !(cell_hits(two_lines, bank, 0) && held >= BUSY);
  endfunction

  function automatic void charge_cell(int beats, bit two_lines, int bank);
    if (!cell_allowed(beats, two_lines, bank)) begin
      fail($sformatf("cell of %0d beats from bank %0d breaks the bank rule", beats, bank));
      return;
    end
    if (cell_plan.size() == 0) begin
      cell_plan.push_back(1'b0);
    end
    for (int b = 0; b < beats; b++) begin
      cell_plan.push_back(cell_hits(two_lines, bank, b));
    end
  endfunction

  function automatic void drive_read(logic [7:0] row);
    next_read_valid = cell_plan.size() != 0 && cell_plan[0];
    next_read_row = row;
  endfunction

  function automatic logic [7:0] free_row();
    logic [7:0] row;
    row = 8'(random_below(256));
    for (int tries = 0; tries < 256 && row_held(row); tries++) begin
      row = row + 8'd1;
    end
    return row;
  endfunction

  // Directed run: the buffer fills to eight entries, and its head, a merge, is written and
  // popped together with the early line behind it in the cycle of a push into the same entry.
  // Each step charges cells and starts packets in the cycle given. Packets of 60 bytes at
  // byte 1 of a page push one merge at their first beat; packets of 96 bytes at byte 31
  // add a plain line in the next page at their third beat. The last push is a plain line,
  // or a merge in the run full_push_merge.
  bit last_merge = 1'b0;

  function automatic void full_push_step(int step);
    logic [7:0] last_page;
    case (step)
      0: begin
        void'(start_packet(60, 8'd20, 1, 0, last_page));
        charge_cell(1, 1'b0, 0);
      end
      1: charge_cell(1, 1'b0, 0);
      2: begin
        void'(start_packet(60, 8'd21, 1, 0, last_page));
        charge_cell(1, 1'b0, 0);
      end
      3: charge_cell(1, 1'b0, 0);
      4: begin
        void'(start_packet(60, 8'd22, 1, 0, last_page));
        charge_cell(2, 1'b0, 3);
      end
      6: begin
        void'(start_packet(96, 8'd23, 31, 0, last_page));
        charge_cell(2, 1'b0, 3);
      end
      8: charge_cell(7, 1'b0, 2);
      9: void'(start_packet(96, 8'd24, 31, 0, last_page));
      12: void'(start_packet(96, 8'd25, 31, 0, last_page));
      15: void'(start_packet(96, 8'd26, 31, 0, last_page));
      18: void'(start_packet(60, 8'd27, last_merge ? 1 : 0, 0, last_page));
      default: ;
    endcase
  endfunction

  // Directed run abort_row: packets cut by an abort at their second beat, each followed by the
  // next packet of its queue, which merges into the same row at the same offset. One-beat
  // cells on bank 0 hold the first merge back until the second is behind it, so the second
  // merge reads in the first one's idle cycle, before the first is written, and must still
  // keep the queue's bytes below its offset (pages 40 and 43, where the third merge follows a
  // second that has no idle cycle). Pages 41 and 42 give the same order with two rows. Page
  // 44 takes an aborted packet of 200 bytes whose line in the next page is still held here
  // when a new packet takes that page again.
  function automatic void abort_row_step(int step);
    logic [7:0] last_page;
    case (step)
      0: void'(start_packet(100, 8'd40, 5, 1, last_page));
      2: void'(start_packet(60, 8'd40, 5, 0, last_page));
      12: void'(start_packet(100, 8'd41, 7, 1, last_page));
      14: void'(start_packet(60, 8'd42, 9, 0, last_page));
      24: void'(start_packet(65, 8'd43, 11, 1, last_page));
      26: void'(start_packet(100, 8'd43, 11, 1, last_page));
      28: void'(start_packet(62, 8'd43, 11, 0, last_page));
      44: void'(start_packet(200, 8'd44, 100, 3, last_page));
      52: void'(start_packet(60, take_page(), 0, 0, last_page));
      default: ;
    endcase
    if ((step <= 2) || (step >= 12 && step <= 14) || (step >= 24 && step <= 28) || (step >= 44 && step <= 55)) begin
      charge_cell(1, 1'b0, 0);
    end
  endfunction

  // Directed run abort_stream: packets of 100 bytes cut by an abort at their second beat, back
  // to back to one queue whose tail is at byte 5 of a line in this bank, with no cell traffic.
  // Every packet pushes a merge into the same row, and each merge behind another reads in that
  // one's idle cycle, so the bank takes a merge every two cycles, as fast as they come.
  localparam int STREAM_PACKETS = 30;

  function automatic void abort_stream_step(int step);
    logic [7:0] last_page;
    if (step % 2 == 0 && step < 2 * STREAM_PACKETS) begin
      void'(start_packet(100, 8'd50, 5, 1, last_page));
    end
  endfunction

  // Directed run row_rule: a merge of row 60 with a plain line of the same row pushed right
  // behind it, then the same with rows 61 and 62. The slice never pushes the first pair.
  // A plain line of a row follows a merge of that row only once its page has been freed and
  // taken again, which waits for the merge to be written, and after an abort the queue's
  // next line there is a merge again. The run breaks assumption 3 on purpose and tests the
  // row rule of the buffer alone: the plain line of row 60 must wait for the merge, and the
  // one of row 62 is written early.
  function automatic void row_rule_step(int step);
    logic [7:0] last_page;
    case (step)
      0: void'(start_packet(60, 8'd60, 5, 0, last_page));
      2: void'(start_packet(60, 8'd60, 0, 0, last_page));
      12: void'(start_packet(60, 8'd61, 5, 0, last_page));
      14: void'(start_packet(60, 8'd62, 0, 0, last_page));
      default: ;
    endcase
    if (step <= 2 || (step >= 12 && step <= 14)) begin
      charge_cell(1, 1'b0, 0);
    end
  endfunction

  function automatic void directed_step(int step);
    if (test_name == "abort_row") begin
      abort_row_step(step);
    end else if (test_name == "abort_stream") begin
      abort_stream_step(step);
    end else if (test_name == "row_rule") begin
      row_rule_step(step);
    end else begin
      full_push_step(step);
    end
  endfunction

  // Fill rounds
  // Shortest ways to fill the buffer from empty (16 cycles), taken from the states of the
  // write buffer search. There is one token a cycle: the bank 0 lines of the packet started
  // in that cycle by beat ("20" is a merge at beat 0 of a two-beat packet), then the bank 0
  // reads of the cell charged in it by beat ("x" reads bank 0), and "-" for none. Each round
  // draws a packet and page for every line pattern and a cell for every read pattern.
  localparam int FILL_PLANS = 7;

  string fill_plans [FILL_PLANS] = '{
    "20/x -/x 20/x -/x 20/.x -/- 201/.x -/- -/.x...x 201/- -/- -/- 201/- -/- -/. 100/.",
    "20/x -/x 20/x -/x 20/.x -/- 20/.x -/- 201/..x...x -/- -/- 201/- -/- -/- 201/- -/- -/- 10/-",
    "20/x -/x 20/x -/x 20/.x -/- 201/.x -/- -/..x...x 10/- -/- 201/- -/- -/- 201/- -/.. -/- 1000/-",
    "20/x -/x 20/x -/x 20/.x -/- 201/.x -/- -/..x...x 201/- -/- -/- 01/- -/- 201/- -/- -/- 1001/-",
    "20/x -/x 20/x -/x 20/.x -/- 201/.x -/- -/..x...x. 201/- -/- -/- 20/- -/- 201/- -/- -/- 200/.",
    "20/x -/x 20/x -/x 20/.x -/- 201/.x -/- -/..x...x 201/- -/- -/- 10/- -/- 201/- -/... -/- 200100/-",
    "20/x -/x 20/x -/x 20/.x -/- 201/.x -/- -/..x...x. 201/- -/- -/- 201/- -/- -/- 20/- -/- 20/..."
  };

  string fill_tokens[$];
  int round_highest = 0;

  function automatic bit quiet();
    return entries.size() == 0 && !packet_active && arrivals.size() == 0 && cell_plan.size() == 0;
  endfunction

  function automatic void start_fill_round(int plan);
    string text;
    int from;
    text = fill_plans[plan];
    from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == " ") begin
        fill_tokens.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
    end
    round_highest = 0;
    fill_rounds++;
  endfunction

  // One packet drawn from every length and tail with these bank 0 lines
  function automatic void start_pattern_packet(string pattern);
    int beats;
    int shortest;
    int found;
    int length;
    int offset;
    logic [7:0] last_page;
    beats = pattern.len();
    shortest = (32 * (beats - 1) + 1 < 60) ? 60 : 32 * (beats - 1) + 1;
    found = 0;
    for (int candidate = shortest; candidate <= 32 * beats; candidate++) begin
      for (int tail = 0; tail < 128; tail++) begin
        if (bank_pattern(candidate, tail) == pattern) begin
          found++;
          if (random_below(found) == 0) begin
            length = candidate;
            offset = tail;
          end
        end
      end
    end
    if (found == 0) begin
      fail($sformatf("no packet has the bank 0 lines %s", pattern));
      return;
    end
    packet_pages.delete();
    void'(start_packet(length, take_page(), offset, 0, last_page));
  endfunction

  function automatic void charge_pattern_cell(string reads);
    int beats;
    int choices;
    int chosen_two [8];
    int chosen_bank [8];
    int pick;
    bit same;
    beats = reads.len();
    choices = 0;
    for (int two = 0; two < 2; two++) begin
      for (int bank = 0; bank < 4; bank++) begin
        same = 1'b1;
        for (int b = 0; b < beats; b++) begin
          same &= cell_hits(two == 1, bank, b) == (reads[b] == "x");
        end
        if (same) begin
          chosen_two[choices] = two;
          chosen_bank[choices] = bank;
          choices++;
        end
      end
    end
    if (choices == 0) begin
      fail($sformatf("no cell has the bank 0 reads %s", reads));
      return;
    end
    pick = random_below(choices);
    charge_cell(beats, chosen_two[pick] == 1, chosen_bank[pick]);
  endfunction

  function automatic void fill_step();
    string token;
    int slash;
    token = fill_tokens.pop_front();
    slash = 0;
    while (slash < token.len() && token[slash] != "/") begin
      slash++;
    end
    if (token.substr(0, slash - 1) != "-") begin
      start_pattern_packet(token.substr(0, slash - 1));
    end
    if (token.substr(slash + 1, token.len() - 1) != "-") begin
      charge_pattern_cell(token.substr(slash + 1, token.len() - 1));
    end
  endfunction

  // Run fill_plans: every plan in turn, each from a quiet buffer, and each must fill it
  int next_plan = 0;
  bit round_open = 1'b0;

  function automatic void fill_plans_step();
    if (fill_tokens.size() != 0) begin
      fill_step();
      return;
    end
    if (!quiet()) begin
      return;
    end
    if (round_open && round_highest != DEPTH) begin
      fail($sformatf("fill plan %0d reached %0d entries", next_plan - 1, round_highest));
    end
    round_open = 1'b0;
    if (next_plan < FILL_PLANS) begin
      start_fill_round(next_plan);
      next_plan++;
      round_open = 1'b1;
      fill_step();
    end
  endfunction

  // Random run
  // In phases of 400 cycles the feed's idle share, the cell rate, the aim and the share of
  // aborted packets change. An aimed packet goes to a queue whose tail lies inside a line of
  // this bank, so it starts with a merge here, and it is short, or long enough to leave its
  // own tail inside such a line. This loads the bank much harder than traffic spread evenly
  // over the banks. After an abort the next packet goes to the same queue half of the time,
  // as a source that sends the packet again. One phase in three begins with a fill round,
  // which waits until the buffer is empty and quiet.
  int feed_idle_percent = 30;
  int cell_percent = 50;
  int aim_percent = 50;
  int abort_percent = 0;
  int retry_queue = -1;
  bit fill_wanted = 1'b0;

  function automatic bit tail_here(int queue);
    return queue_offset[queue] % 128 != 0 && queue_offset[queue] < 32;
  endfunction

  function automatic int packet_length(int queue, bit aim);
    int start;
    int length;
    start = queue_offset[queue] % 128;
    length = 60 + random_below(random_below(4) == 0 ? 541 : 100);
    if (aim && random_below(2) == 0) begin
      length = 60 + random_below(5);
    end else if (aim) begin
      for (int tries = 0; tries < 600 && !((start + length + 2) % 128 > 0 && (start + length + 2) % 128 < 32); tries++) begin
        length = (length + 1 > 600) ? 60 : length + 1;
      end
    end
    return length;
  endfunction

  // The allowed cell with the most reads of this bank per beat
  function automatic void densest_cell(output int beats, output bit two_lines, output int bank);
    int best;
    int reads;
    best = 0;
    beats = 1;
    two_lines = 1'b0;
    bank = 0;
    for (int length = 1; length <= 8; length++) begin
      for (int two = 0; two < 2; two++) begin
        for (int first = 0; first < 4; first++) begin
          reads = 0;
          for (int b = 0; b < length; b++) begin
            reads += int'(cell_hits(two == 1, first, b));
          end
          if (cell_allowed(length, two == 1, first) && reads * beats > best * length) begin
            best = reads;
            beats = length;
            two_lines = two == 1;
            bank = first;
          end
        end
      end
    end
  endfunction

  function automatic void random_step();
    int beats;
    bit two_lines;
    int bank;
    int queue;
    int length;
    int abort_beat;
    bit aim;
    if (cycle % 400 == 0) begin
      feed_idle_percent = random_below(4) * 15;
      cell_percent = 30 + random_below(71);
      aim_percent = random_below(101);
      abort_percent = random_below(3) * 10;
      fill_wanted = random_below(3) == 0;
    end

    // fill round
    if (fill_tokens.size() != 0) begin
      fill_step();
      return;
    end
    if (fill_wanted) begin
      if (quiet()) begin
        fill_wanted = 1'b0;
        start_fill_round(random_below(FILL_PLANS));
        fill_step();
      end
      return;
    end

    // cells
    if (random_below(100) < cell_percent) begin
      beats = 1 + random_below(8);
      two_lines = random_below(2) == 1;
      bank = random_below(4);
      if (random_below(100) < aim_percent) begin
        densest_cell(beats, two_lines, bank);
      end
      if (cell_allowed(beats, two_lines, bank)) begin
        charge_cell(beats, two_lines, bank);
      end
    end

    // packets
    if (!packet_active && random_below(100) >= feed_idle_percent) begin
      if (retry_queue >= 0 && random_below(2) == 0) begin
        queue = retry_queue;
        aim = 1'b0;
      end else begin
        queue = random_below(QUEUES);
        aim = random_below(100) < aim_percent;
        for (int tries = 0; aim && tries < QUEUES && !tail_here(queue); tries++) begin
          queue = (queue + 1) % QUEUES;
        end
      end
      length = packet_length(queue, aim);
      abort_beat = 0;
      if (random_below(100) < abort_percent) begin
        abort_beat = (random_below(2) == 0) ? 1 : 1 + random_below((length + 31) / 32 - 1);
      end
      queue_packet(queue, length, abort_beat);
      retry_queue = (abort_beat > 0) ? queue : -1;
    end
  endfunction

  // One cycle: check the outputs and the port, then drive the next cycle's inputs
  function automatic void finish_cycle();
    check_port();
    if (cell_plan.size() != 0) begin
      void'(cell_plan.pop_front());
    end
    end_beat();
    cycle++;
  endfunction

  localparam int IDLE = 0;
  localparam int PRELOAD = 1;
  localparam int DIRECTED = 2;
  localparam int RANDOM = 3;
  localparam int FILL = 4;

  task automatic run_cycle(int mode, int step);
    @(negedge clk);
    check_state();
    finish_cycle();
    case (mode)
      PRELOAD: preload_step();
      DIRECTED: directed_step(step);
      RANDOM: random_step();
      FILL: fill_plans_step();
      default: ;
    endcase
    drive_feed();
    drive_read(free_row());
    if (cycle > CYCLE_LIMIT) begin
      fail("cycle limit");
    end
  endtask

  // Every row written once by packets of 126 bytes that each fill a page, so every merge
  // row holds a known line.
  int preload_row = 0;

  function automatic void preload_step();
    logic [7:0] last_page;
    if (!packet_active && preload_row < 256) begin
      void'(start_packet(126, 8'(preload_row), 0, 0, last_page));
      preload_row++;
    end
  endfunction

  function automatic bit drained();
    return entries.size() == 0 && cell_plan.size() <= 1 && !packet_active;
  endfunction

  // Reads every row as one-line cells and compares the bank with the entries in push order
  task automatic read_back();
    for (int row = 0; row <= 256; row++) begin
      @(negedge clk);
      check_state();
      finish_cycle();
      if (row < 256 && slot_free()) begin
        charge_cell(1, 1'b0, 0);
      end
      next_push_valid = 1'b0;
      drive_read(8'(row - 1));
    end
    while (captures.size() != 0) begin
      @(negedge clk);
      check_state();
      finish_cycle();
      next_read_valid = 1'b0;
    end
    foreach (bank_written[row]) begin
      if (bank_written[row] !== bank_intended[row]) begin
        fail($sformatf("row %0d holds a line other than its entries in push order", row));
      end
    end
  endtask

  function automatic void report_figures();
    $display("FIGURE highest_fill %0d", highest_fill);
    $display("FIGURE full_push_merges %0d", full_push_merges);
    $display("FIGURE head_push_merges %0d", head_push_merges);
    $display("FIGURE merge_writes %0d", merge_writes);
    $display("FIGURE early_writes %0d", early_writes);
    $display("FIGURE next_reads %0d", next_reads);
    $display("FIGURE kept_merges %0d", kept_merges);
    $display("FIGURE double_pops %0d", double_pops);
    $display("FIGURE cell_reads %0d", cell_reads);
    $display("FIGURE pushes %0d", pushes);
    $display("FIGURE aborts %0d", aborts);
    $display("FIGURE row_reads %0d", row_reads);
    $display("FIGURE plain_row_holds %0d", plain_row_holds);
    $display("FIGURE held_page_takes %0d", held_page_takes);
    $display("FIGURE fill_rounds %0d", fill_rounds);
    $display("FIGURE cycles %0d", cycle);
    for (int fill = 4; fill <= DEPTH; fill++) begin
      $display("FIGURE cycles_at_fill_%0d %0d", fill, fill_cycles[fill]);
    end
  endfunction

  localparam int PRELOAD_STAGE = 0;
  localparam int SETTLE_STAGE = 1;
  localparam int RUN_STAGE = 2;
  localparam int DRAIN_STAGE = 3;
  localparam int DONE_STAGE = 4;

  int stage;
  int step;
  int mode;
  int run_mode;
  int run_steps;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "full_push";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", random_cycles)) begin
      random_cycles = 5000;
    end
    random_state = random_state ^ word_t'(seed) * 64'h0000_0100_0000_01b3;
    foreach (queue_offset[q]) begin
      queue_offset[q] = 0;
      queue_page[q] = '0;
    end
    foreach (page_free_at[page]) begin
      page_free_at[page] = 0;
    end

    // reset
    repeat (4) @(negedge clk);
    reset_n = 1'b1;

    // The run's own steps
    last_merge = test_name == "full_push_merge";
    if (test_name == "full_push" || test_name == "full_push_merge") begin
      run_mode = DIRECTED;
      run_steps = 19;
    end else if (test_name == "abort_row" || test_name == "row_rule") begin
      run_mode = DIRECTED;
      run_steps = 60;
    end else if (test_name == "abort_stream") begin
      run_mode = DIRECTED;
      run_steps = 2 * STREAM_PACKETS;
    end else if (test_name == "fill_plans") begin
      run_mode = FILL;
      run_steps = 100 * FILL_PLANS;
    end else if (test_name == "random") begin
      run_mode = RANDOM;
      run_steps = random_cycles;
    end else begin
      fail($sformatf("unknown test %s", test_name));
      run_mode = IDLE;
      run_steps = 0;
    end

    // Preload, drain, the run's steps and drain again, all through one call of run_cycle,
    // because Verilator copies the whole cycle into every place that calls it.
    stage = PRELOAD_STAGE;
    step = 0;
    while (stage != DONE_STAGE) begin
      if (stage == PRELOAD_STAGE) begin
        mode = PRELOAD;
      end else if (stage == RUN_STAGE) begin
        mode = run_mode;
      end else begin
        mode = IDLE;
      end
      run_cycle(mode, step);
      step++;
      case (stage)
        PRELOAD_STAGE: if (preload_row == 256) begin
          stage = SETTLE_STAGE;
          step = 0;
        end
        RUN_STAGE: if (step >= run_steps || (run_mode == FILL && next_plan == FILL_PLANS && !round_open)) begin
          if (run_mode == FILL && (next_plan != FILL_PLANS || round_open)) begin
            fail("fill rounds did not finish");
          end
          stage = DRAIN_STAGE;
          step = 0;
        end
        default: if (drained() || step >= 100) begin
          if (!drained()) begin
            fail("buffer does not drain");
          end
          stage = (stage == SETTLE_STAGE) ? RUN_STAGE : DONE_STAGE;
          step = 0;
        end
      endcase
    end
    read_back();
    report_figures();

    // what each run must reach
    if (test_name == "full_push" || test_name == "full_push_merge") begin
      if (full_push_merges == 0) begin
        fail("the full buffer's head merge was never written in a push cycle");
      end
    end else if (test_name == "abort_stream") begin
      if (aborts != STREAM_PACKETS || row_reads == 0) begin
        fail($sformatf("the stream gave %0d aborts and %0d same-row merge reads", aborts, row_reads));
      end
    end else if (test_name == "abort_row") begin
      if (aborts < 5 || row_reads < 2 || next_reads == 0 || held_page_takes == 0) begin
        fail("the run missed one of its aborts, same-row merge reads, next reads or held page takes");
      end
    end else if (test_name == "row_rule") begin
      if (plain_row_holds == 0 || early_writes == 0) begin
        fail("the plain line of the head merge's row was never held, or no line was written early");
      end
    end else if (test_name == "random") begin
      if (highest_fill != DEPTH || aborts == 0 || row_reads == 0) begin
        fail($sformatf("the run reached %0d entries with %0d aborts and %0d same-row merge reads", highest_fill, aborts, row_reads));
      end
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
