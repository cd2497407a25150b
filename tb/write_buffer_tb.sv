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
  //    its tail line in the page plus n is a multiple of four.
  // 2. Only a packet's first line can be a merge, when its tail is not on a line boundary.
  //    The merge offset is the tail's byte within the line (1 to 31), and the merge's row
  //    holds a line that was written or pushed before.
  // 3. Rows are pages. A queue keeps its tail page until the page is full, and a new page is
  //    never one that a queue still writes or one that an entry still holds.
  // 4. A cell reads on consecutive cycles from the cycle after it is charged: one or two
  //    lines in its first beat, one line in each later beat, banks in turn. The next cell is
  //    charged at the earliest in the cycle of the last beat of the one before.
  // 5. No cell is charged while the buffer holds FULL entries or more, and no cell whose
  //    first beat reads this bank while it holds BUSY or more.
  // 6. A cell reads only rows that no entry of the buffer holds.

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
  function automatic bit next_may_go();
    if (entries.size() < 2 || entries[1].row == entries[0].row) begin
      return 1'b0;
    end
    if (entries[1].merge) begin
      return entries[1].read_at < 0;
    end
    return !entries[1].early;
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
      if (entries.size() == DEPTH) begin
        fail("push into a full buffer");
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

  function automatic bit page_in_use(int page);
    foreach (queue_page[q]) begin
      if (queue_offset[q] != 0 && int'(queue_page[q]) == page) begin
        return 1'b1;
      end
    end
    return row_held(8'(page));
  endfunction

  function automatic logic [7:0] take_page();
    for (int tries = 0; tries < 256 && page_in_use(next_page); tries++) begin
      next_page = (next_page + 1) % 256;
    end
    if (page_in_use(next_page)) begin
      fail("no free page");
    end
    take_page = 8'(next_page);
    next_page = (next_page + 1) % 256;
  endfunction

  // Lays out a packet from its tail (page and byte 0 to 127 in it), as the write path
  // does, and returns the end of its stream in the last page.
  function automatic int start_packet(int length, logic [7:0] page, int offset, output logic [7:0] last_page);
    int stream;
    int inner;
    int first_line;
    int lines;
    int pages;
    logic [7:0] page_of [8];
    if (packet_active) begin
      fail("packet started while another is in flight");
    end
    stream = length + 2;
    inner = offset % 32;
    first_line = offset / 32;
    lines = (inner + stream + 31) / 32;
    pages = (offset + stream + 127) / 128;
    page_of[0] = page;
    for (int k = 1; k < pages; k++) begin
      page_of[k] = take_page();
    end
    packet_beats = (length + 31) / 32;
    packet_beat = 0;
    packet_active = 1'b1;
    for (int line = 0; line < lines; line++) begin
      if ((first_line + line) % 4 == 0) begin
        arrival_t arrival;
        int last_byte;
        last_byte = 32 * (line + 1) - inner - 1;
        arrival.beat = (last_byte <= 33) ? 0 : (last_byte - 2) / 32;
        if (last_byte >= stream - 1 || arrival.beat > packet_beats - 1) begin
          arrival.beat = packet_beats - 1;
        end
        arrival.row = page_of[(first_line + line) / 4];
        arrival.merge = line == 0 && inner != 0;
        arrival.offset = 5'(inner);
        arrivals.push_back(arrival);
      end
    end
    last_page = page_of[pages - 1];
    return offset + stream - 128 * (pages - 1);
  endfunction

  function automatic void queue_packet(int queue, int length);
    logic [7:0] page;
    int offset;
    logic [7:0] last_page;
    if (queue_offset[queue] == 0 || queue_offset[queue] == 128) begin
      page = take_page();
      offset = 0;
    end else begin
      page = queue_page[queue];
      offset = queue_offset[queue];
    end
    queue_offset[queue] = start_packet(length, page, offset, last_page);
    queue_page[queue] = last_page;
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
    held = entries.size();
    if (!slot_free() || held >= FULL) begin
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

  function automatic void directed_step(int step);
    logic [7:0] last_page;
    case (step)
      0: begin
        void'(start_packet(60, 8'd20, 1, last_page));
        charge_cell(1, 1'b0, 0);
      end
      1: charge_cell(1, 1'b0, 0);
      2: begin
        void'(start_packet(60, 8'd21, 1, last_page));
        charge_cell(1, 1'b0, 0);
      end
      3: charge_cell(1, 1'b0, 0);
      4: begin
        void'(start_packet(60, 8'd22, 1, last_page));
        charge_cell(2, 1'b0, 3);
      end
      6: begin
        void'(start_packet(96, 8'd23, 31, last_page));
        charge_cell(2, 1'b0, 3);
      end
      8: charge_cell(7, 1'b0, 2);
      9: void'(start_packet(96, 8'd24, 31, last_page));
      12: void'(start_packet(96, 8'd25, 31, last_page));
      15: void'(start_packet(96, 8'd26, 31, last_page));
      18: void'(start_packet(60, 8'd27, last_merge ? 1 : 0, last_page));
      default: ;
    endcase
  endfunction

  // Random run
  // In phases of 400 cycles the feed's idle share, the cell rate and the aim change. An
  // aimed packet goes to a queue whose tail lies inside a line of this bank, so it starts
  // with a merge here, and it is short, or long enough to leave its own tail inside such a
  // line. This loads the bank much harder than traffic spread evenly over the banks.
  int feed_idle_percent = 30;
  int cell_percent = 50;
  int aim_percent = 50;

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
    bit aim;
    if (cycle % 400 == 0) begin
      feed_idle_percent = random_below(4) * 15;
      cell_percent = 30 + random_below(71);
      aim_percent = random_below(101);
    end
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
    if (!packet_active && random_below(100) >= feed_idle_percent) begin
      queue = random_below(QUEUES);
      aim = random_below(100) < aim_percent;
      for (int tries = 0; aim && tries < QUEUES && !tail_here(queue); tries++) begin
        queue = (queue + 1) % QUEUES;
      end
      queue_packet(queue, packet_length(queue, aim));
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

  task automatic run_cycle(int mode, int step);
    @(negedge clk);
    check_state();
    finish_cycle();
    case (mode)
      PRELOAD: preload_step();
      DIRECTED: directed_step(step);
      RANDOM: random_step();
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
      void'(start_packet(126, 8'(preload_row), 0, last_page));
      preload_row++;
    end
  endfunction

  task automatic drain();
    int quiet;
    quiet = 0;
    while ((entries.size() != 0 || cell_plan.size() > 1 || packet_active) && quiet < 100) begin
      run_cycle(IDLE, 0);
      quiet++;
    end
    if (entries.size() != 0 || packet_active) begin
      fail("buffer does not drain");
    end
  endtask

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

  string test_name;
  int seed;
  int random_cycles;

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

    // reset
    repeat (4) @(negedge clk);
    reset_n = 1'b1;

    while (preload_row < 256) begin
      run_cycle(PRELOAD, 0);
    end
    drain();

    if (test_name == "full_push" || test_name == "full_push_merge") begin
      last_merge = test_name == "full_push_merge";
      for (int step = 0; step < 19; step++) begin
        run_cycle(DIRECTED, step);
      end
      drain();
    end else if (test_name == "random") begin
      for (int step = 0; step < random_cycles; step++) begin
        run_cycle(RANDOM, 0);
      end
      drain();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    read_back();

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
    $display("FIGURE cycles %0d", cycle);
    for (int fill = 4; fill <= DEPTH; fill++) begin
      $display("FIGURE cycles_at_fill_%0d %0d", fill, fill_cycles[fill]);
    end
    if (test_name != "random" && full_push_merges == 0) begin
      fail("the full buffer's head merge was never written in a push cycle");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
