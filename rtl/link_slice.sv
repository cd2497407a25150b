// Link slice: destination queues in four SRAM banks and the packed-cell sender of one fabric link.
// Packets from the feed are admitted, packed into their queue's byte stream and written through
// per-bank write buffers. For every link slot a destination and cell length are chosen, the
// cell's lines are read, and the rotator sends the stream as 256-bit beats to the adapter.
module link_slice #(
  parameter  int QUEUES = 48,
  localparam int QW     = $clog2(QUEUES)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,

  input  logic          feed_valid,
  input  logic          feed_sop,
  input  logic          feed_eop,
  input  logic          feed_abort,
  input  logic [255:0]  feed_data,
  input  logic [13:0]   feed_length,
  input  logic [QW-1:0] feed_queue,

  input  logic          cfg_valid,
  input  logic          cfg_write,
  input  logic [7:0]    cfg_address,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_rvalid,
  output logic [31:0]   cfg_rdata,

  output logic          adapter_valid,
  output logic          adapter_first,
  output logic [255:0]  adapter_data,
  output logic [QW-1:0] adapter_dest,
  output logic [2:0]    adapter_length,
  input  logic          adapter_credit_valid,
  input  logic [3:0]    adapter_credit_count,
  input  logic          adapter_xoff_valid,
  input  logic [QW-1:0] adapter_xoff_queue,
  input  logic          adapter_xoff_on
);

  // scan chains are stitched by the layout flow
  assign scan_out = '0;

  // reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // adapter inputs
  logic          credit_valid;
  logic [3:0]    credit_count;
  logic          xoff_valid;
  logic [QW-1:0] xoff_queue;
  logic          xoff_on;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_valid <= 1'b0;
      xoff_valid <= 1'b0;
    end else begin
      credit_valid <= adapter_credit_valid;
      xoff_valid <= adapter_xoff_valid && 32'(adapter_xoff_queue) < QUEUES;
    end
    credit_count <= adapter_credit_count;
    xoff_queue <= adapter_xoff_queue;
    xoff_on <= adapter_xoff_on;
  end

  // registers
  logic [7:0] credit;
  logic [7:0] credit_max;
  logic [8:0] page_limit;
  logic       credit_max_write;
  logic [7:0] credit_max_value;
  logic [8:0] free_pages;
  logic       count_drop_full;
  logic       count_drop_limit;
  logic       count_abort;
  logic       credit_overflow;
  logic       complete_valid;
  logic       added_valid;

  slice_registers u_registers (
    .clk             (clk),
    .reset_n         (reset_n),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .credit          (credit),
    .free_pages      (free_pages),
    .count_drop_full (count_drop_full),
    .count_drop_limit(count_drop_limit),
    .count_abort     (count_abort),
    .count_overflow  (credit_overflow),
    .count_packet    (added_valid),
    .credit_max      (credit_max),
    .page_limit      (page_limit),
    .credit_max_write(credit_max_write),
    .credit_max_value(credit_max_value)
  );

  // admission
  logic [QW-1:0] admit_queue;
  logic [7:0]    admit_tail_offset;
  logic          admit_tail_valid;
  logic [QW-1:0] admit_held_queue;
  logic [8:0]    admit_held;
  logic [QW-1:0] admit_page_queue;
  logic [7:0]    admit_tail_page;
  logic [QUEUES-1:0] tail_hit;
  logic [7:0]    tail_offset;
  logic          tail_valid;
  logic [8:0]    held_change;
  logic          reserve_valid;
  logic [6:0]    reserve_count;
  logic          release_valid;
  logic [QW-1:0] release_queue;
  logic [1:0]    release_count;
  logic          write_valid;
  logic          write_first;
  logic          write_last;
  logic          write_abort;
  logic [255:0]  write_rotated;
  logic [QW-1:0] write_queue;
  logic [13:0]   write_length;
  logic [4:0]    write_offset;
  logic [1:0]    write_line;
  logic          write_new_page;
  logic          write_first_page;
  logic          write_extra;
  logic [6:0]    write_need;
  logic [7:0]    write_tail_page;
  logic [31:0]   first_from_carry;
  logic [31:0]   first_from_beat;
  logic [31:0]   second_from_carry;
  logic          next_beat;
  logic          next_first;
  logic [1:0]    next_bank;
  logic          next_two;
  logic          next_start;
  logic [255:0]  next_carry_start;

  slice_admission #(.QUEUES(QUEUES)) u_admission (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_mode        (test_mode),
    .feed_valid       (feed_valid),
    .feed_sop         (feed_sop),
    .feed_eop         (feed_eop),
    .feed_abort       (feed_abort),
    .feed_data        (feed_data),
    .feed_length      (feed_length),
    .feed_queue       (feed_queue),
    .admit_queue      (admit_queue),
    .admit_tail_offset(admit_tail_offset),
    .admit_tail_valid (admit_tail_valid),
    .admit_held_queue (admit_held_queue),
    .admit_held       (admit_held),
    .admit_page_queue (admit_page_queue),
    .admit_tail_page  (admit_tail_page),
    .tail_hit         (tail_hit),
    .tail_offset      (tail_offset),
    .tail_valid       (tail_valid),
    .held_change      (held_change),
    .free_pages       (free_pages),
    .page_limit       (page_limit),
    .reserve_valid    (reserve_valid),
    .reserve_count    (reserve_count),
    .release_valid    (release_valid),
    .release_queue    (release_queue),
    .release_count    (release_count),
    .count_drop_full  (count_drop_full),
    .count_drop_limit (count_drop_limit),
    .count_abort      (count_abort),
    .write_valid      (write_valid),
    .write_first      (write_first),
    .write_last       (write_last),
    .write_abort      (write_abort),
    .write_rotated    (write_rotated),
    .write_queue      (write_queue),
    .write_length     (write_length),
    .write_offset     (write_offset),
    .write_line       (write_line),
    .write_new_page   (write_new_page),
    .write_first_page (write_first_page),
    .write_extra      (write_extra),
    .write_need       (write_need),
    .write_tail_page  (write_tail_page),
    .first_from_carry (first_from_carry),
    .first_from_beat  (first_from_beat),
    .second_from_carry(second_from_carry),
    .next_beat        (next_beat),
    .next_first       (next_first),
    .next_bank        (next_bank),
    .next_two         (next_two),
    .next_start       (next_start),
    .next_carry_start (next_carry_start)
  );

  // writer
  logic             allocate;
  logic [7:0]       allocated_page;
  logic [3:0]       push_valid;
  logic [4*8-1:0]   push_row;
  logic [4*256-1:0] push_data;
  logic [3:0]       push_merge;
  logic [4*5-1:0]   push_offset;
  logic             link_push;
  logic             link_splice;
  logic [7:0]       link_address;
  logic [7:0]       link_data;
  logic [6:0]       link_count;
  logic             page_write;
  logic [QW-1:0]    page_queue;
  logic [7:0]       page_number;
  logic             page_first;
  logic             done_valid;
  logic [QW-1:0]    done_queue;
  logic [13:0]      done_bytes;
  logic             return_valid;
  logic [6:0]       return_count;

  slice_writer #(.QUEUES(QUEUES)) u_writer (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .write_valid     (write_valid),
    .write_first     (write_first),
    .write_last      (write_last),
    .write_abort     (write_abort),
    .write_rotated   (write_rotated),
    .write_queue     (write_queue),
    .write_length    (write_length),
    .write_offset    (write_offset),
    .write_line      (write_line),
    .write_new_page  (write_new_page),
    .write_first_page(write_first_page),
    .write_extra     (write_extra),
    .write_need      (write_need),
    .write_tail_page (write_tail_page),
    .first_from_carry(first_from_carry),
    .first_from_beat (first_from_beat),
    .second_from_carry(second_from_carry),
    .next_beat       (next_beat),
    .next_first      (next_first),
    .next_bank       (next_bank),
    .next_two        (next_two),
    .next_start      (next_start),
    .next_carry_start(next_carry_start),
    .allocate        (allocate),
    .allocated_page  (allocated_page),
    .push_valid      (push_valid),
    .push_row        (push_row),
    .push_data       (push_data),
    .push_merge      (push_merge),
    .push_offset     (push_offset),
    .link_push       (link_push),
    .link_splice     (link_splice),
    .link_address    (link_address),
    .link_data       (link_data),
    .link_count      (link_count),
    .page_write      (page_write),
    .page_queue      (page_queue),
    .page_number     (page_number),
    .page_first      (page_first),
    .done_valid      (done_valid),
    .done_queue      (done_queue),
    .done_bytes      (done_bytes),
    .return_valid    (return_valid),
    .return_count    (return_count)
  );

  // read scheduler
  logic             fire;
  logic [QW-1:0]    cell_queue;
  logic [3:0]       cell_beats;
  logic [8:0]       cell_bytes;
  logic [5:0]       cell_first_bytes;
  logic [4:0]       cell_shift;
  logic [2:0]       cell_line;
  logic             cell_two_lines;
  logic [7:0]       cell_head_page;
  logic [7:0]       cell_next_page;
  logic             cell_next_valid;
  logic [7:0]       cell_after_page;
  logic             cell_after_valid;
  logic [1:0]       cell_release_count;
  logic [7:0]       cell_release_first;
  logic [7:0]       cell_release_second;
  logic             slot_free;
  logic [3:0]       read_valid;
  logic [4*8-1:0]   read_row;
  logic             beat_valid;
  logic             beat_first;
  logic             beat_last;
  logic [4:0]       beat_shift;
  logic [1:0]       beat_low_bank;
  logic             beat_low_carry;
  logic [1:0]       beat_high_bank;
  logic [5:0]       beat_bytes;
  logic [QW-1:0]    beat_queue;
  logic [2:0]       beat_length;
  logic [7:0]       release_first;
  logic [7:0]       release_second;
  logic             fill_valid;
  logic [QW-1:0]    fill_queue;
  logic [7:0]       fill_page;
  logic [7:0]       fill_link;

  slice_read_scheduler #(.QUEUES(QUEUES)) u_read_scheduler (
    .clk                (clk),
    .reset_n            (reset_n),
    .fire               (fire),
    .cell_queue         (cell_queue),
    .cell_beats         (cell_beats),
    .cell_bytes         (cell_bytes),
    .cell_first_bytes   (cell_first_bytes),
    .cell_shift         (cell_shift),
    .cell_line          (cell_line),
    .cell_two_lines     (cell_two_lines),
    .cell_head_page     (cell_head_page),
    .cell_next_page     (cell_next_page),
    .cell_next_valid    (cell_next_valid),
    .cell_after_page    (cell_after_page),
    .cell_after_valid   (cell_after_valid),
    .cell_release_count (cell_release_count),
    .cell_release_first (cell_release_first),
    .cell_release_second(cell_release_second),
    .slot_free          (slot_free),
    .fill_valid         (fill_valid),
    .fill_queue         (fill_queue),
    .fill_page          (fill_page),
    .fill_link          (fill_link),
    .read_valid         (read_valid),
    .read_row           (read_row),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .beat_shift         (beat_shift),
    .beat_low_bank      (beat_low_bank),
    .beat_low_carry     (beat_low_carry),
    .beat_high_bank     (beat_high_bank),
    .beat_bytes         (beat_bytes),
    .beat_queue         (beat_queue),
    .beat_length        (beat_length),
    .release_valid      (release_valid),
    .release_queue      (release_queue),
    .release_count      (release_count),
    .release_first      (release_first),
    .release_second     (release_second)
  );

  // banks
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [4*8-1:0]   bank_address;
  logic [4*256-1:0] bank_write_data;
  logic [4*256-1:0] bank_read_data;
  logic [4*256-1:0] bank_captured;
  logic [4*6-1:0]   bank_taken;
  logic [4*6-1:0]   bank_written;
  logic [3:0]       bank_busy;
  logic [3:0]       bank_filled;

  // Depth and levels go together: with busy at 3 and full at 4 the write buffer search reaches
  // exactly eight entries in one bank.
  localparam int BUFFER_DEPTH = 8;
  localparam int BUFFER_BUSY  = 3;
  localparam int BUFFER_FULL  = 4;
  localparam int BW           = $clog2(BUFFER_DEPTH + 1);

  logic [4*BW-1:0]  buffer_count;

  for (genvar k = 0; k < 4; k++) begin : g_buffer
    slice_write_buffer #(.DEPTH(BUFFER_DEPTH), .BUSY(BUFFER_BUSY), .FULL(BUFFER_FULL)) u_write_buffer (
      .clk             (clk),
      .reset_n         (reset_n),
      .test_mode       (test_mode),
      .push_valid      (push_valid[k]),
      .push_row        (push_row[8*k +: 8]),
      .push_data       (push_data[256*k +: 256]),
      .push_merge      (push_merge[k]),
      .push_offset     (push_offset[5*k +: 5]),
      .read_valid      (read_valid[k]),
      .read_row        (read_row[8*k +: 8]),
      .macro_enable    (bank_enable[k]),
      .macro_write     (bank_write[k]),
      .macro_address   (bank_address[8*k +: 8]),
      .macro_write_data(bank_write_data[256*k +: 256]),
      .macro_read_data (bank_read_data[256*k +: 256]),
      .captured        (bank_captured[256*k +: 256]),
      .count           (buffer_count[BW*k +: BW]),
      .busy            (bank_busy[k]),
      .filled          (bank_filled[k]),
      .taken           (bank_taken[6*k +: 6]),
      .written         (bank_written[6*k +: 6])
    );

  end

  bank_ram u_bank0 (
    .clk       (clk),
    .enable    (bank_enable[0]),
    .write     (bank_write[0]),
    .address   (bank_address[7:0]),
    .write_data(bank_write_data[255:0]),
    .read_data (bank_read_data[255:0])
  );

  bank_ram u_bank1 (
    .clk       (clk),
    .enable    (bank_enable[1]),
    .write     (bank_write[1]),
    .address   (bank_address[15:8]),
    .write_data(bank_write_data[511:256]),
    .read_data (bank_read_data[511:256])
  );

  bank_ram u_bank2 (
    .clk       (clk),
    .enable    (bank_enable[2]),
    .write     (bank_write[2]),
    .address   (bank_address[23:16]),
    .write_data(bank_write_data[767:512]),
    .read_data (bank_read_data[767:512])
  );

  bank_ram u_bank3 (
    .clk       (clk),
    .enable    (bank_enable[3]),
    .write     (bank_write[3]),
    .address   (bank_address[31:24]),
    .write_data(bank_write_data[1023:768]),
    .read_data (bank_read_data[1023:768])
  );

  // completion
  logic [QW-1:0]     complete_queue;
  logic [QUEUES-1:0] complete_hit;
  logic [13:0]       complete_bytes;
  logic [QW-1:0]     added_queue;
  logic [13:0]       added_bytes;
  logic [5:0]    link_taken;
  logic [5:0]    link_written;
  logic          completion_full;

  // See the specification's write path for the depth and the stop level.
  slice_completion #(.QUEUES(QUEUES), .DEPTH(32), .STOP(16), .AGE(16)) u_completion (
    .clk           (clk),
    .reset_n       (reset_n),
    .done_valid    (done_valid),
    .done_queue    (done_queue),
    .done_bytes    (done_bytes),
    .bank_taken    (bank_taken),
    .bank_written  (bank_written),
    .link_taken    (link_taken),
    .link_written  (link_written),
    .complete_valid(complete_valid),
    .complete_queue(complete_queue),
    .complete_hit  (complete_hit),
    .complete_bytes(complete_bytes),
    .full          (completion_full)
  );

  // allocator and link memory
  logic          fetch_valid;
  logic [QW-1:0] fetch_queue;
  logic [7:0]    fetch_page;
  logic          fetch_chain;
  logic          fetch_grant;
  logic          fetch_done;
  logic          read_grant;
  logic [QW-1:0] read_queue;
  logic [7:0]    read_page;
  logic          cut_valid;
  logic [QW-1:0] cut_queue;
  logic [7:0]    cut_page;
  logic          fill_to_next;
  logic          fill_to_after;
  logic          fill_to_third;
  logic          link_enable;
  logic          link_write;
  logic [7:0]    link_macro_address;
  logic [7:0]    link_write_data;
  logic [7:0]    link_read_data;

  slice_allocator #(.QUEUES(QUEUES)) u_allocator (
    .clk             (clk),
    .reset_n         (reset_n),
    .reserve_valid   (reserve_valid),
    .reserve_count   (reserve_count),
    .return_valid    (return_valid),
    .return_count    (return_count),
    .allocate        (allocate),
    .allocated_page  (allocated_page),
    .free_pages      (free_pages),
    .link_push       (link_push),
    .link_splice     (link_splice),
    .link_address    (link_address),
    .link_data       (link_data),
    .link_count      (link_count),
    .link_taken      (link_taken),
    .link_written    (link_written),
    .link_drain      (completion_full),
    .release_valid   (release_valid),
    .release_count   (release_count),
    .release_first   (release_first),
    .release_second  (release_second),
    .fetch_valid     (fetch_valid),
    .fetch_queue     (fetch_queue),
    .fetch_page      (fetch_page),
    .fetch_chain     (fetch_chain),
    .fetch_grant     (fetch_grant),
    .fill_valid      (fill_valid),
    .fill_queue      (fill_queue),
    .fill_page       (fill_page),
    .fill_link       (fill_link),
    .fetch_done      (fetch_done),
    .read_grant      (read_grant),
    .read_queue      (read_queue),
    .read_page       (read_page),
    .cut_valid       (cut_valid),
    .cut_queue       (cut_queue),
    .cut_page        (cut_page),
    .macro_enable    (link_enable),
    .macro_write     (link_write),
    .macro_address   (link_macro_address),
    .macro_write_data(link_write_data),
    .macro_read_data (link_read_data)
  );

  link_ram u_link_ram (
    .clk       (clk),
    .enable    (link_enable),
    .write     (link_write),
    .address   (link_macro_address),
    .write_data(link_write_data),
    .read_data (link_read_data)
  );

  // queue table
  logic [QUEUES-1:0]   nonempty;
  logic [QUEUES-1:0]   backpressure;
  logic [QUEUES-1:0]   unaligned;
  logic [2*QUEUES-1:0] first_bank;
  logic [QUEUES-1:0]   unlinked;
  logic [QW-1:0]       select_queue;
  logic                select_valid;
  logic                take;
  logic                parked_valid;
  logic [QW-1:0]       parked_queue;
  logic                stage_valid;
  logic [QW-1:0]       stage_queue;
  logic                cand_valid;
  logic [QW-1:0]       cand_queue;
  logic                cand_last;
  logic                stage_last;
  logic [15:0]         snapshot_queued;
  logic [7:0]          snapshot_head_page;
  logic [7:0]          snapshot_head_offset;
  logic [7:0]          snapshot_next_page;
  logic                snapshot_next_valid;
  logic [7:0]          snapshot_after_page;
  logic                snapshot_after_valid;
  logic [7:0]          snapshot_third_page;
  logic                snapshot_third_valid;
  logic                snapshot_blocked;
  logic [QW-1:0]       check_queue;
  logic                check_backpressure;
  logic [15:0]         new_queued;
  logic [7:0]          new_head_page;
  logic                new_head_awaiting;
  logic [7:0]          new_head_offset;
  logic [7:0]          new_next_page;
  logic                new_next_valid;
  logic [7:0]          new_after_page;
  logic                new_after_valid;
  logic [7:0]          new_third_page;
  logic                new_third_valid;
  logic                new_want;
  logic                new_chain;
  logic                new_nonempty;
  logic                taken_valid;
  logic [QW-1:0]       taken_queue;
  logic [7:0]          taken_page;
  logic [2:0]          taken_to;
  logic [2:0]          taken_keep;

  slice_queue_table #(.QUEUES(QUEUES)) u_queue_table (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_mode           (test_mode),
    .decision_valid      (fire),
    .decision_queue      (cell_queue),
    .decision_queued     (new_queued),
    .decision_head_page  (new_head_page),
    .decision_head_awaiting(new_head_awaiting),
    .decision_head_offset(new_head_offset),
    .decision_next_page  (new_next_page),
    .decision_next_valid (new_next_valid),
    .decision_after_page (new_after_page),
    .decision_after_valid(new_after_valid),
    .decision_third_page (new_third_page),
    .decision_third_valid(new_third_valid),
    .decision_want       (new_want),
    .decision_chain      (new_chain),
    .decision_nonempty   (new_nonempty),
    .complete_valid      (complete_valid),
    .complete_queue      (complete_queue),
    .complete_hit        (complete_hit),
    .complete_bytes      (complete_bytes),
    .added_valid         (added_valid),
    .added_queue         (added_queue),
    .added_bytes         (added_bytes),
    .fill_valid          (fill_valid),
    .fill_queue          (fill_queue),
    .fill_page           (fill_page),
    .fill_link           (fill_link),
    .fetch_done          (fetch_done),
    .fill_to_next        (fill_to_next),
    .fill_to_after       (fill_to_after),
    .fill_to_third       (fill_to_third),
    .fetch_valid         (fetch_valid),
    .fetch_queue         (fetch_queue),
    .fetch_page          (fetch_page),
    .fetch_chain         (fetch_chain),
    .fetch_grant         (fetch_grant),
    .admit_queue         (admit_queue),
    .admit_tail_offset   (admit_tail_offset),
    .admit_tail_valid    (admit_tail_valid),
    .admit_held_queue    (admit_held_queue),
    .admit_held          (admit_held),
    .admit_page_queue    (admit_page_queue),
    .admit_tail_page     (admit_tail_page),
    .tail_hit            (tail_hit),
    .tail_offset         (tail_offset),
    .tail_valid          (tail_valid),
    .held_change         (held_change),
    .page_write          (page_write),
    .page_queue          (page_queue),
    .page_number         (page_number),
    .page_first          (page_first),
    .link_push           (link_push),
    .link_splice         (link_splice),
    .link_address        (link_address),
    .link_data           (link_data),
    .taken_valid         (taken_valid),
    .taken_queue         (taken_queue),
    .taken_page          (taken_page),
    .taken_to            (taken_to),
    .taken_keep          (taken_keep),
    .cut_valid           (cut_valid),
    .cut_queue           (cut_queue),
    .cut_page            (cut_page),
    .release_valid       (release_valid),
    .release_queue       (release_queue),
    .release_count       (release_count),
    .xoff_valid          (xoff_valid),
    .xoff_queue          (xoff_queue),
    .xoff_on             (xoff_on),
    .snapshot_queue      (select_queue),
    .snapshot_queued     (snapshot_queued),
    .snapshot_head_page  (snapshot_head_page),
    .snapshot_head_offset(snapshot_head_offset),
    .snapshot_next_page  (snapshot_next_page),
    .snapshot_next_valid (snapshot_next_valid),
    .snapshot_after_page (snapshot_after_page),
    .snapshot_after_valid(snapshot_after_valid),
    .snapshot_third_page (snapshot_third_page),
    .snapshot_third_valid(snapshot_third_valid),
    .snapshot_blocked    (snapshot_blocked),
    .check_queue         (check_queue),
    .check_backpressure  (check_backpressure),
    .nonempty            (nonempty),
    .backpressure        (backpressure),
    .unaligned           (unaligned),
    .first_bank          (first_bank),
    .unlinked            (unlinked)
  );

  // selector and decision
  slice_selector #(.QUEUES(QUEUES)) u_selector (
    .clk         (clk),
    .reset_n     (reset_n),
    .nonempty    (nonempty),
    .backpressure(backpressure),
    .unaligned   (unaligned),
    .first_bank  (first_bank),
    .unlinked    (unlinked),
    .parked_valid(parked_valid),
    .parked_queue(parked_queue),
    .stage_valid (stage_valid),
    .stage_queue (stage_queue),
    .cand_valid  (cand_valid),
    .cand_queue  (cand_queue),
    .cand_last   (cand_last),
    .stage_last  (stage_last),
    .bank_busy   (bank_busy),
    .take        (take),
    .select_valid(select_valid),
    .select_queue(select_queue)
  );

  slice_decision #(.QUEUES(QUEUES)) u_decision (
    .clk                 (clk),
    .reset_n             (reset_n),
    .select_valid        (select_valid),
    .select_queue        (select_queue),
    .take                (take),
    .parked_valid        (parked_valid),
    .parked_queue        (parked_queue),
    .stage_valid         (stage_valid),
    .stage_queue         (stage_queue),
    .cand_valid          (cand_valid),
    .cand_queue          (cand_queue),
    .cand_last           (cand_last),
    .stage_last          (stage_last),
    .snapshot_queued     (snapshot_queued),
    .snapshot_head_page  (snapshot_head_page),
    .snapshot_head_offset(snapshot_head_offset),
    .snapshot_next_page  (snapshot_next_page),
    .snapshot_next_valid (snapshot_next_valid),
    .snapshot_after_page (snapshot_after_page),
    .snapshot_after_valid(snapshot_after_valid),
    .snapshot_third_page (snapshot_third_page),
    .snapshot_third_valid(snapshot_third_valid),
    .snapshot_blocked    (snapshot_blocked),
    .complete_valid      (added_valid),
    .complete_queue      (added_queue),
    .complete_bytes      (added_bytes),
    .arriving_valid      (complete_valid),
    .arriving_queue      (complete_queue),
    .arriving_bytes      (complete_bytes),
    .fill_valid          (fill_valid),
    .fill_queue          (fill_queue),
    .fill_page           (fill_page),
    .fill_link           (fill_link),
    .fill_to_next        (fill_to_next),
    .fill_to_after       (fill_to_after),
    .fill_to_third       (fill_to_third),
    .taken_valid         (taken_valid),
    .taken_queue         (taken_queue),
    .taken_page          (taken_page),
    .taken_to            (taken_to),
    .taken_keep          (taken_keep),
    .read_grant          (read_grant),
    .read_queue          (read_queue),
    .read_page           (read_page),
    .xoff_valid          (xoff_valid),
    .xoff_queue          (xoff_queue),
    .xoff_on             (xoff_on),
    .check_queue         (check_queue),
    .check_backpressure  (check_backpressure),
    .bank_busy           (bank_busy),
    .bank_filled         (bank_filled),
    .completion_full     (completion_full),
    .slot_free           (slot_free),
    .credit_valid        (credit_valid),
    .credit_count        (credit_count),
    .credit_max          (credit_max),
    .credit_max_write    (credit_max_write),
    .credit_max_value    (credit_max_value),
    .credit              (credit),
    .credit_overflow     (credit_overflow),
    .fire                (fire),
    .cell_queue          (cell_queue),
    .new_queued          (new_queued),
    .new_head_page       (new_head_page),
    .new_head_awaiting   (new_head_awaiting),
    .new_head_offset     (new_head_offset),
    .new_next_page       (new_next_page),
    .new_next_valid      (new_next_valid),
    .new_after_page      (new_after_page),
    .new_after_valid     (new_after_valid),
    .new_third_page      (new_third_page),
    .new_third_valid     (new_third_valid),
    .new_want            (new_want),
    .new_chain           (new_chain),
    .new_nonempty        (new_nonempty),
    .cell_beats          (cell_beats),
    .cell_bytes          (cell_bytes),
    .cell_first_bytes    (cell_first_bytes),
    .cell_shift          (cell_shift),
    .cell_line           (cell_line),
    .cell_two_lines      (cell_two_lines),
    .cell_head_page      (cell_head_page),
    .cell_next_page      (cell_next_page),
    .cell_next_valid     (cell_next_valid),
    .cell_after_page     (cell_after_page),
    .cell_after_valid    (cell_after_valid),
    .cell_release_count  (cell_release_count),
    .cell_release_first  (cell_release_first),
    .cell_release_second (cell_release_second)
  );

  // rotator
  slice_rotator #(.QUEUES(QUEUES)) u_rotator (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_shift    (beat_shift),
    .beat_low_bank (beat_low_bank),
    .beat_low_carry(beat_low_carry),
    .beat_high_bank(beat_high_bank),
    .beat_bytes    (beat_bytes),
    .beat_queue    (beat_queue),
    .beat_length   (beat_length),
    .bank_data     (bank_captured),
    .adapter_valid (adapter_valid),
    .adapter_first (adapter_first),
    .adapter_data  (adapter_data),
    .adapter_dest  (adapter_dest),
    .adapter_length(adapter_length)
  );

endmodule
