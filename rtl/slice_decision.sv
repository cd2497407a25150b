// Decision loop: the stage, the candidate queue, the cell length and the link credit.
// The selector's pick loads the stage with the table entry of its queue, and the candidate loads
// from the stage, so no path runs from the table's queue select into the loop. Stage and
// candidate both follow completions, link fills, taken links and xoff while they wait, and the
// candidate keeps the cap of its byte count in a register of its own. In the cycle that a cell
// can start, the length is min(cap, C) and the credit is charged in the same cycle. Everything
// that depends on the length is computed for every length and for both results of the credit
// compare, which is the last select.
module slice_decision #(
  parameter  int QUEUES = 48,
  localparam int QW     = $clog2(QUEUES)
) (
  input  logic          clk,
  input  logic          reset_n,

  // selector and snapshot
  input  logic          select_valid,
  input  logic [QW-1:0] select_queue,
  output logic          take,
  output logic          parked_valid,
  output logic [QW-1:0] parked_queue,
  output logic          stage_valid,
  output logic [QW-1:0] stage_queue,
  output logic          cand_valid,
  output logic [QW-1:0] cand_queue,
  output logic          cand_last,
  output logic          stage_last,
  input  logic [15:0]   snapshot_queued,
  input  logic [7:0]    snapshot_head_page,
  input  logic [7:0]    snapshot_head_offset,
  input  logic [7:0]    snapshot_next_page,
  input  logic          snapshot_next_valid,
  input  logic [7:0]    snapshot_after_page,
  input  logic          snapshot_after_valid,
  input  logic [7:0]    snapshot_third_page,
  input  logic          snapshot_third_valid,
  input  logic          snapshot_blocked,

  // events applied to the table in this cycle
  input  logic          complete_valid,
  input  logic [QW-1:0] complete_queue,
  input  logic [13:0]   complete_bytes,
  input  logic          fill_valid,
  input  logic [QW-1:0] fill_queue,
  input  logic [7:0]    fill_page,
  input  logic [7:0]    fill_link,
  input  logic          fill_to_next,
  input  logic          fill_to_after,
  input  logic          fill_to_third,
  input  logic          taken_valid,
  input  logic [QW-1:0] taken_queue,
  input  logic [7:0]    taken_page,
  input  logic [2:0]    taken_to,
  input  logic [2:0]    taken_keep,

  // link read that the allocator starts in this cycle, whose fill comes two edges later
  input  logic          read_grant,
  input  logic [QW-1:0] read_queue,
  input  logic [7:0]    read_page,

  // completion that the table registers at this edge
  input  logic          arriving_valid,
  input  logic [QW-1:0] arriving_queue,
  input  logic [13:0]   arriving_bytes,

  // backpressure
  input  logic          xoff_valid,
  input  logic [QW-1:0] xoff_queue,
  input  logic          xoff_on,
  output logic [QW-1:0] check_queue,
  input  logic          check_backpressure,

  // checks at the charge
  input  logic [3:0]    bank_busy,
  input  logic [3:0]    bank_filled,
  input  logic          completion_full,
  input  logic          slot_free,

  // credit
  input  logic          credit_valid,
  input  logic [3:0]    credit_count,
  input  logic [7:0]    credit_max,
  input  logic          credit_max_write,
  input  logic [7:0]    credit_max_value,
  output logic [7:0]    credit,
  output logic          credit_overflow,

  // table update
  output logic          fire,
  output logic [QW-1:0] cell_queue,
  output logic [15:0]   new_queued,
  output logic [7:0]    new_head_page,
  output logic          new_head_awaiting,
  output logic [7:0]    new_head_offset,
  output logic [7:0]    new_next_page,
  output logic          new_next_valid,
  output logic [7:0]    new_after_page,
  output logic          new_after_valid,
  output logic [7:0]    new_third_page,
  output logic          new_third_valid,
  output logic          new_want,
  output logic          new_chain,
  output logic          new_nonempty,

  // cell for the read scheduler
  output logic [3:0]    cell_beats,
  output logic [8:0]    cell_bytes,
  output logic [5:0]    cell_first_bytes,
  output logic [4:0]    cell_shift,
  output logic [2:0]    cell_line,
  output logic          cell_two_lines,
  output logic [7:0]    cell_head_page,
  output logic [7:0]    cell_next_page,
  output logic          cell_next_valid,
  output logic [7:0]    cell_after_page,
  output logic          cell_after_valid,
  output logic [1:0]    cell_release_count,
  output logic [7:0]    cell_release_first,
  output logic [7:0]    cell_release_second
);

  // candidate
  logic [15:0]   cand_queued;
  logic [7:0]    cand_head_page;
  logic [7:0]    cand_head_offset;
  logic [7:0]    cand_next_page;
  logic          cand_next_valid;
  logic [7:0]    cand_after_page;
  logic          cand_after_valid;
  logic [7:0]    cand_third_page;
  logic          cand_third_valid;
  logic          cand_blocked;
  logic [3:0]    cand_cap;
  logic          cand_two_lines;
  logic          cand_extra_line;
  logic          cand_coming;
  logic          cand_awaiting;
  logic          cand_nonempty;
  logic          cand_end_head;
  logic          cand_end_next;

  assign check_queue = cand_queue;
  assign cell_queue = cand_queue;

  // stage
  logic [15:0]   stage_queued;
  logic [7:0]    stage_head_page;
  logic [7:0]    stage_head_offset;
  logic [7:0]    stage_next_page;
  logic          stage_next_valid;
  logic [7:0]    stage_after_page;
  logic          stage_after_valid;
  logic [7:0]    stage_third_page;
  logic          stage_third_valid;
  logic          stage_blocked;
  logic          stage_charged;
  logic          stage_charged_count;
  logic          stage_same;

  // cap of a byte count
  // Every load of cand_queued loads cand_cap with the cap of the same value, so the loop reads
  // the cap from a flop and no decode of Q follows the credit compare.
  function automatic logic [3:0] cap_of(input logic [15:0] queued);
    logic [10:0] lines;
    lines = queued[15:5];
    if (lines >= 11'd8) begin
      cap_of = 4'd8;
    end else if (lines == '0) begin
      cap_of = 4'd1;
    end else begin
      cap_of = {1'b0, lines[2:0]};
    end
  endfunction

  // page move and head offset at the end of a cell
  function automatic logic [1:0] advance_of(input logic [9:0] end_offset);
    if (end_offset > 10'd256) begin
      advance_of = 2'd2;
    end else if (end_offset > 10'd128) begin
      advance_of = 2'd1;
    end else begin
      advance_of = 2'd0;
    end
  endfunction

  function automatic logic [7:0] offset_of(input logic [9:0] end_offset);
    if (end_offset > 10'd256) begin
      offset_of = 8'(end_offset - 10'd256);
    end else if (end_offset > 10'd128) begin
      offset_of = 8'(end_offset - 10'd128);
    end else begin
      offset_of = 8'(end_offset);
    end
  endfunction

  function automatic logic [3:0] lines_of(input logic [15:0] queued);
    if (queued[15:8] != '0) begin
      lines_of = 4'd8;
    end else begin
      lines_of = {1'b0, queued[7:5]};
    end
  endfunction

  // first beat that reads two lines
  function automatic logic two_lines_of(input logic [15:0] queued, input logic [7:0] head_offset);
    logic [4:0] start;
    start = head_offset[4:0];
    two_lines_of = start != '0 && queued > 16'(6'd32 - 6'(start));
  endfunction

  // beats that fit in the pages whose links are known
  function automatic logic [3:0] room_of(input logic [7:0] head_offset, input logic next_known,
                                         input logic after_known);
    logic [9:0] room;
    if (next_known && after_known) begin
      room_of = 4'd8;
    end else begin
      room = (next_known ? 10'd256 : 10'd128) - 10'(head_offset);
      room_of = (room[9:5] >= 5'd8) ? 4'd8 : 4'(room[9:5]);
    end
  endfunction

  // beats that read no bank with a full write buffer
  // A beat that starts inside a line also reads the next one. With no full buffer the banks
  // set no bound.
  function automatic logic [3:0] open_of(input logic [7:0] head_offset, input logic [3:0] filled);
    logic [1:0] bank;
    logic [2:0] lines;
    bank = head_offset[6:5];
    lines = 3'd4;
    for (int k = 3; k >= 0; k--) begin
      if (filled[bank + 2'(k)]) begin
        lines = 3'(k);
      end
    end
    if (lines == 3'd4) begin
      open_of = 4'd8;
    end else if (head_offset[4:0] != '0 && lines != '0) begin
      open_of = 4'(lines) - 4'd1;
    end else begin
      open_of = 4'(lines);
    end
  endfunction

  // A room of 0 counts as 1. Such a cell is held by the page and bank checks of the charge,
  // and its cap must not shrink, since the cell can go in the cycle that the room grows.
  function automatic logic [3:0] room_and_open(input logic [7:0] head_offset, input logic next_known,
                                               input logic after_known, input logic [3:0] filled);
    logic [3:0] pages;
    logic [3:0] banks;
    logic [3:0] room;
    pages = room_of(head_offset, next_known, after_known);
    banks = open_of(head_offset, filled);
    room = (banks < pages) ? banks : pages;
    room_and_open = (room == '0) ? 4'd1 : room;
  endfunction

  // cap within a room
  // The room bounds the whole lines, and a cap whose lines fit is kept as it is. A0 then has
  // min(cap, room), and the A1 cap, rounded up, still takes its partial line, which the cell's
  // own page check judges by its real bytes.
  function automatic logic [3:0] limit_of(input logic [15:0] queued, input logic [3:0] room);
    if (lines_of(queued) <= room) begin
      limit_of = cap_of(queued);
    end else begin
      limit_of = room;
    end
  endfunction

  // extra line of a cell that ends where the queued bytes end
  // Such a cell reads one line more than its beats only when its last bytes spill past the end
  // of a line, not whenever the head is inside one.
  function automatic logic extra_line_of(input logic [15:0] queued, input logic [7:0] head_offset);
    extra_line_of = 6'(head_offset[4:0]) + 6'(queued[4:0]) > 6'd32;
  endfunction

  // length
  logic       enough;
  logic [3:0] beats;

  assign enough = credit >= 8'(cand_cap);
  assign beats = enough ? cand_cap : credit[3:0];

  // first beat
  logic [4:0] shift;
  logic [2:0] line;
  logic       two_lines;
  logic [1:0] bank;
  logic       bank_conflict;

  assign shift = cand_head_offset[4:0];
  assign line = cand_head_offset[7:5];
  assign bank = cand_head_offset[6:5];
  assign two_lines = cand_two_lines;
  assign bank_conflict = bank_busy[bank] || (two_lines && bank_busy[bank + 2'd1]);

  // completion and fill of the candidate in this cycle
  // A link that arrives in the cycle of the charge already counts as known.
  // Waiting for it to reach the candidate register costs an idle cycle when
  // the previous cell moved the head into a new page.
  logic        completing;
  logic [13:0] added;
  logic [15:0] queued_total;
  logic [7:0]  slot_page  [4];
  logic        slot_valid [4];

  // The queue compare is registered beside the candidate, so the sum does not wait for it.
  assign added = completing ? complete_bytes : '0;
  assign queued_total = completing ? cand_queued + 16'(complete_bytes) : cand_queued;

  // A candidate whose head is awaiting takes its head page from the fill of this cycle (see the
  // charge below), and that fill is not a next page.
  always_comb begin
    slot_page[0] = cand_awaiting ? fill_link : cand_head_page;
    slot_valid[0] = 1'b1;
    slot_page[1] = cand_next_page;
    slot_valid[1] = cand_next_valid;
    slot_page[2] = cand_after_page;
    slot_valid[2] = cand_after_valid;
    slot_page[3] = cand_third_page;
    slot_valid[3] = cand_third_valid;
    if (fill_valid && fill_queue == cand_queue) begin
      if (!cand_awaiting && !cand_next_valid && cand_head_page == fill_page) begin
        slot_page[1] = fill_link;
        slot_valid[1] = 1'b1;
      end
      if (cand_next_valid && !cand_after_valid && cand_next_page == fill_page) begin
        slot_page[2] = fill_link;
        slot_valid[2] = 1'b1;
      end
      if (cand_next_valid && cand_after_valid && !cand_third_valid && cand_after_page == fill_page) begin
        slot_page[3] = fill_link;
        slot_valid[3] = 1'b1;
      end
    end
  end

  // pages kept after this cycle
  // A link taken from the writer, or taken back by an abort, concerns only pages that the queued
  // bytes do not reach. It enters the kept pages but not the page check or the caps of this
  // cycle, so the loop does not wait for its queue compare.
  logic          taken_here;
  logic [7:0]    kept_page  [4];
  logic          kept_valid [4];

  assign taken_here = taken_valid && taken_queue == cand_queue;

  always_comb begin
    kept_page[0] = slot_page[0];
    kept_valid[0] = 1'b1;
    for (int k = 1; k < 4; k++) begin
      kept_page[k] = (taken_here && taken_to[k-1]) ? taken_page : slot_page[k];
      kept_valid[k] = taken_here ? (slot_valid[k] && taken_keep[k-1]) || taken_to[k-1] : slot_valid[k];
    end
  end

  // outcome for every length
  // A plain cell of k beats carries 32k bytes. The queue keeps the rest, and its cap after the
  // charge is decoded here, ahead of the length.
  logic [8:0]  bytes_for     [9];
  logic        pages_ok_for  [9];
  logic [1:0]  advance_for   [9];
  logic [7:0]  offset_for    [9];
  logic [15:0] remaining_for [9];
  logic [3:0]  cap_for       [9];
  logic        known_after   [3][2];

  always_comb begin
    known_after[0][0] = slot_valid[1];
    known_after[0][1] = slot_valid[2];
    known_after[1][0] = slot_valid[2];
    known_after[1][1] = slot_valid[3];
    known_after[2][0] = slot_valid[3];
    known_after[2][1] = 1'b0;
  end

  // The cap after a cell needs the lines of Q only up to 16, so it comes from a sum of 10 bits
  // of the count and the completion's part (sum_added, at most 512 bytes, see the completions
  // below), and not from queued_total.
  logic [9:0]  sum_added;
  logic [9:0]  line_sum;
  logic [4:0]  lines_total;
  logic [15:0] short_for [9];

  assign line_sum = 10'(cand_queued[8:0]) + sum_added;
  assign lines_total = (cand_queued[15:9] != '0 || line_sum[9]) ? 5'd16 : {1'b0, line_sum[8:5]};

  // pages whose link arrives at the next edge
  // A page counts as known when its link read started in the cycle before (cand_coming) and the
  // cell reads its first line two or more cycles after the charge, because the read scheduler
  // takes the fill by then. The page after next is read four or more cycles after the charge,
  // the next page only from a head in line 0 or 1, or at the start of line 2.
  logic next_late;
  logic next_coming;
  logic after_coming;

  assign next_late = 4'(line) + 4'(two_lines) <= 4'd2;
  assign next_coming = cand_coming && !cand_next_valid && next_late;
  assign after_coming = cand_coming && cand_next_valid && !cand_after_valid;

  always_comb begin
    for (int k = 0; k <= 8; k++) begin
      logic [9:0] end_offset;
      bytes_for[k] = 9'(32 * k);
      end_offset = 10'(cand_head_offset) + 10'(32 * k);
      pages_ok_for[k] = (end_offset <= 10'd128 || slot_valid[1] || next_coming)
                        && (end_offset <= 10'd256 || slot_valid[2] || after_coming);
      advance_for[k] = advance_of(end_offset);
      offset_for[k] = offset_of(end_offset);
      remaining_for[k] = {queued_total[15:5] - 11'(k), queued_total[4:0]};
      short_for[k] = {6'd0, lines_total - 5'(k), line_sum[4:0]};
      cap_for[k] = limit_of(short_for[k],
                            room_and_open(offset_for[k], known_after[advance_for[k]][0],
                                          known_after[advance_for[k]][1], bank_filled));
    end
  end

  // cell that takes all of Q
  // Fewer than 32 queued bytes make a one-beat cell of exactly those bytes, and the queue keeps
  // only the bytes that complete in this cycle.
  logic [10:0] lines_queued;
  logic        whole;
  logic [8:0]  whole_bytes;
  logic [9:0]  whole_end;
  logic        whole_pages_ok;
  logic [1:0]  whole_advance;
  logic [7:0]  whole_offset;
  logic [15:0] whole_remaining;
  logic [3:0]  whole_cap;

  assign lines_queued = cand_queued[15:5];
  assign whole = lines_queued == '0;
  assign whole_bytes = cand_queued[8:0];
  assign whole_end = 10'(cand_head_offset) + 10'(whole_bytes);
  // The whole cell ends where the queued bytes end, and the candidate keeps that end against
  // its head page and the next one in two flags, so the check takes no sum.
  assign whole_pages_ok = (cand_end_head || slot_valid[1] || next_coming) && (cand_end_next || slot_valid[2] || after_coming);
  assign whole_advance = advance_of(whole_end);
  assign whole_offset = offset_of(whole_end);
  assign whole_remaining = 16'(added);
  assign whole_cap = limit_of(whole_remaining,
                              room_and_open(whole_offset, known_after[whole_advance][0],
                                            known_after[whole_advance][1], bank_filled));

  // registered decision
  // The queue's state after the charge of the last edge, as the table registers it too. The
  // copy here has only the stage's loads, where the table's drives every queue.
  logic [15:0] update_queued;
  logic [7:0]  update_head_page;
  logic [7:0]  update_head_stored;
  logic        update_awaiting;
  logic [7:0]  update_head_offset;
  logic [7:0]  update_next_page;
  logic        update_next_valid;
  logic [7:0]  update_after_page;
  logic        update_after_valid;
  logic [7:0]  update_third_page;
  logic        update_third_valid;

  always_ff @(posedge clk) begin
    update_queued <= new_queued;
    update_head_stored <= new_head_page;
    update_awaiting <= fire && new_head_awaiting;
    update_head_offset <= new_head_offset;
    update_next_page <= new_next_page;
    update_next_valid <= new_next_valid;
    update_after_page <= new_after_page;
    update_after_valid <= new_after_valid;
    update_third_page <= new_third_page;
    update_third_valid <= new_third_valid;
  end

  assign update_head_page = update_awaiting ? fill_link : update_head_stored;

  // stage entry in this cycle
  // A queue that the candidate charged at the edge that loaded it into the stage was read from
  // the table before that cell. Its entry is then taken from the registered decision, which
  // holds the queue after the cell, and the stage's own copy of the load is not used.
  logic [15:0] held_queued;
  logic [7:0]  held_head_offset;
  logic [7:0]  held_page  [4];
  logic        held_valid [4];

  assign held_queued = stage_charged_count ? update_queued : stage_queued;
  assign held_head_offset = stage_charged ? update_head_offset : stage_head_offset;

  always_comb begin
    held_page[0] = stage_charged ? update_head_page : stage_head_page;
    held_valid[0] = 1'b1;
    held_page[1] = stage_charged ? update_next_page : stage_next_page;
    held_valid[1] = stage_charged ? update_next_valid : stage_next_valid;
    held_page[2] = stage_charged ? update_after_page : stage_after_page;
    held_valid[2] = stage_charged ? update_after_valid : stage_after_valid;
    held_page[3] = stage_charged ? update_third_page : stage_third_page;
    held_valid[3] = stage_charged ? update_third_valid : stage_third_valid;
  end

  // completion, fill and xoff of the stage's queue
  logic        load_completing;
  logic [15:0] load_queued;
  logic        stage_empty;
  logic        stage_blocked_now;
  logic [7:0]  stage_slot_page  [4];
  logic        stage_slot_valid [4];

  assign load_queued = load_completing ? held_queued + 16'(complete_bytes) : held_queued;
  assign stage_empty = held_queued == '0 && !load_completing;
  assign stage_blocked_now = (xoff_valid && xoff_queue == stage_queue) ? xoff_on : stage_blocked;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stage_slot_page[k] = held_page[k];
      stage_slot_valid[k] = held_valid[k];
    end
    if (fill_valid && fill_queue == stage_queue) begin
      if (!held_valid[1] && held_page[0] == fill_page) begin
        stage_slot_page[1] = fill_link;
        stage_slot_valid[1] = 1'b1;
      end
      if (held_valid[1] && !held_valid[2] && held_page[1] == fill_page) begin
        stage_slot_page[2] = fill_link;
        stage_slot_valid[2] = 1'b1;
      end
      if (held_valid[1] && held_valid[2] && !held_valid[3] && held_page[2] == fill_page) begin
        stage_slot_page[3] = fill_link;
        stage_slot_valid[3] = 1'b1;
      end
    end
  end

  // links taken for the stage's queue
  // A link taken in the cycle of a load reaches the stage one cycle later, from a copy of that
  // cycle's event, so the load from the selector's queue takes no compare. A charged load
  // already has it in the registered decision.
  logic          late_valid;
  logic [QW-1:0] late_queue;
  logic [7:0]    late_page;
  logic [2:0]    late_to;
  logic [2:0]    late_keep;
  logic          late_here;
  logic          stage_taken_here;
  logic [7:0]    stage_loaded_page  [4];
  logic          stage_loaded_valid [4];
  logic [7:0]    stage_kept_page    [4];
  logic          stage_kept_valid   [4];

  assign late_here = late_valid && late_queue == stage_queue && !stage_charged;
  assign stage_taken_here = taken_valid && taken_queue == stage_queue;

  always_comb begin
    stage_loaded_page[0] = stage_slot_page[0];
    stage_loaded_valid[0] = 1'b1;
    stage_kept_page[0] = stage_slot_page[0];
    stage_kept_valid[0] = 1'b1;
    for (int k = 1; k < 4; k++) begin
      stage_loaded_page[k] = (late_here && late_to[k-1]) ? late_page : stage_slot_page[k];
      stage_loaded_valid[k] = late_here ? (stage_slot_valid[k] && late_keep[k-1]) || late_to[k-1]
                                        : stage_slot_valid[k];
      stage_kept_page[k] = (stage_taken_here && taken_to[k-1]) ? taken_page : stage_loaded_page[k];
      stage_kept_valid[k] = stage_taken_here ? (stage_loaded_valid[k] && taken_keep[k-1]) || taken_to[k-1]
                                             : stage_loaded_valid[k];
    end
  end

  // two-line first beat and extra line after each cell
  logic two_for   [9];
  logic extra_for [9];
  logic whole_two;
  logic whole_extra;

  always_comb begin
    for (int k = 0; k <= 8; k++) begin
      two_for[k] = two_lines_of(remaining_for[k], offset_for[k]);
      extra_for[k] = extra_line_of(remaining_for[k], offset_for[k]);
    end
  end

  assign whole_two = two_lines_of(whole_remaining, whole_offset);
  assign whole_extra = extra_line_of(whole_remaining, whole_offset);

  // pick by cap, by C, then by their compare
  // Entry 0 is the cell at the cap and entry 1 the cell of C beats below it. The cap side
  // comes from registers and the completion alone, and C picks the other side, so the credit
  // compare is the last select. Below the cap, C is at most 7.
  logic [8:0]  bytes_by     [2];
  logic        pages_by     [2];
  logic [1:0]  advance_by   [2];
  logic [7:0]  offset_by    [2];
  logic [15:0] remaining_by [2];
  logic [3:0]  cap_by       [2];
  logic        two_by       [2];
  logic        extra_by     [2];

  assign bytes_by[0] = whole ? whole_bytes : bytes_for[cand_cap];
  assign pages_by[0] = whole ? whole_pages_ok : pages_ok_for[cand_cap];
  assign advance_by[0] = whole ? whole_advance : advance_for[cand_cap];
  assign offset_by[0] = whole ? whole_offset : offset_for[cand_cap];
  assign remaining_by[0] = whole ? whole_remaining : remaining_for[cand_cap];
  assign cap_by[0] = whole ? whole_cap : cap_for[cand_cap];
  assign two_by[0] = whole ? whole_two : two_for[cand_cap];
  assign extra_by[0] = whole ? whole_extra : extra_for[cand_cap];

  assign bytes_by[1] = bytes_for[credit[2:0]];
  assign pages_by[1] = pages_ok_for[credit[2:0]];
  assign advance_by[1] = advance_for[credit[2:0]];
  assign offset_by[1] = offset_for[credit[2:0]];
  assign remaining_by[1] = remaining_for[credit[2:0]];
  assign cap_by[1] = cap_for[credit[2:0]];
  assign two_by[1] = two_for[credit[2:0]];
  assign extra_by[1] = extra_for[credit[2:0]];

  logic [8:0]  bytes;
  logic        pages_ok;
  logic [1:0]  advance;
  logic [7:0]  offset;
  logic [15:0] remaining;

  assign bytes = enough ? bytes_by[0] : bytes_by[1];
  assign pages_ok = enough ? pages_by[0] : pages_by[1];
  assign advance = enough ? advance_by[0] : advance_by[1];
  assign offset = enough ? offset_by[0] : offset_by[1];
  assign remaining = enough ? remaining_by[0] : remaining_by[1];

  // banks that the cell can read
  // The cap bounds the length, so the cell reads at most cap lines, and one more when the head
  // is inside a line. A cell that ends where Q ends takes the extra line only when its last
  // bytes spill into it (cand_extra_line). A full buffer holds back only the cells that read its
  // bank. The cap stops in front of such a bank already, so this holds a cell only when a
  // buffer filled after its cap was made, or when the A1 cell's partial line reads that bank.
  logic [3:0] reach;
  logic [3:0] reach_lines;
  logic       reach_full;

  assign reach_lines = cand_cap + 4'(whole ? cand_extra_line : shift != '0);

  always_comb begin
    reach = '0;
    for (int k = 0; k < 4; k++) begin
      if (reach_lines > 4'(k)) begin
        reach[bank + 2'(k)] = 1'b1;
      end
    end
  end

  assign reach_full = (reach & bank_filled) != '0;

  // charge
  // A candidate whose first bank is busy, or whose cell of cap beats needs a page whose link is
  // not known yet or reads a bank whose buffer is full, gives up its place when the stage holds
  // a pick, so that another queue takes the slot meanwhile. With no pick it waits, and it goes
  // in the cycle that the bank frees, the link arrives or the buffer drains. The drop is
  // judged at the cap, so it does not wait for the credit compare. A shorter cell that the
  // credit allows still goes.
  logic ready;
  logic pages_wait;
  logic drop;
  logic stay;
  logic fire_by [2];
  logic take_by [2];
  logic same_by [2];

  assign ready = cand_valid && slot_free && credit != '0 && cand_nonempty && !cand_blocked && !bank_conflict
                 && !reach_full && !completion_full;
  assign pages_wait = !pages_by[0] && stage_valid;
  assign drop = cand_valid && (!cand_nonempty || cand_blocked || (bank_conflict && stage_valid) || pages_wait
                               || (reach_full && stage_valid));

  // The charged queue stays the candidate when the stage holds nothing, the same queue or a
  // queue that is empty. The stage can hold a queue that the charge in front of it emptied.
  assign stay = !stage_valid || stage_same || stage_empty;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fire_by[b] = ready && pages_by[b];
      take_by[b] = !cand_valid || fire_by[b] || drop;
      same_by[b] = fire_by[b] && stay;
    end
  end

  logic cand_take;
  logic same_queue;
  logic load;

  assign fire = enough ? fire_by[0] : fire_by[1];
  assign cand_take = enough ? take_by[0] : take_by[1];
  assign same_queue = enough ? same_by[0] : same_by[1];
  assign load = cand_take && !same_queue;

  // The stage moves on whenever the candidate is taken, and the selector when the stage does.
  // A stage that holds an empty queue or the candidate's own queue moves on as well. The
  // first would only be dropped, and the second only keeps another queue out of the stage,
  // which costs a slot when the candidate's cell empties its queue.
  // take settles late and loads the selector's and the stage's registers, so each of the two
  // gets a copy of its own.
  logic take_early;
  logic stage_advance;

  assign take_early = !stage_valid || stage_empty || stage_same;

  slice_take u_take_pick (
    .early    (take_early),
    .enough   (enough),
    .at_cap   (take_by[0]),
    .below_cap(take_by[1]),
    .take     (take)
  );

  slice_take u_take_stage (
    .early    (take_early),
    .enough   (enough),
    .at_cap   (take_by[0]),
    .below_cap(take_by[1]),
    .take     (stage_advance)
  );

  // last cells
  // The selector passes over a queue whose next cell takes all of its bytes, because a pick of
  // it would reach the stage after that cell as an empty queue. The candidate's cell goes at
  // cand_cap if the credit covers it, and a shorter cell never empties the queue. The stage's
  // term leaves out the room, which only makes the selector pass over its queue for a cycle.
  // Both terms read registers only.
  logic [3:0] stage_cap;

  assign stage_cap = cap_of(held_queued);

  slice_last_cell u_cand_last (
    .queued    (cand_queued),
    .cap       (cand_cap),
    .credit    (credit),
    .completing(completing),
    .last      (cand_last)
  );

  slice_last_cell u_stage_last (
    .queued    (held_queued),
    .cap       (stage_cap),
    .credit    (credit),
    .completing(load_completing),
    .last      (stage_last)
  );

  // queue that gave up its place for a link
  // The selector passes it over until a link of that queue arrives, so two queues do not
  // take turns at the slot while neither can go. A cell of that queue, sent when no other
  // queue could go, also ends it, so that a queue that needs no more links is not passed
  // over for good.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parked_valid <= 1'b0;
    end else if (cand_valid && pages_wait && !fire) begin
      parked_valid <= 1'b1;
    end else if ((fill_valid && fill_queue == parked_queue) || (fire && cand_queue == parked_queue)) begin
      parked_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_valid && pages_wait && !fire) begin
      parked_queue <= cand_queue;
    end
  end

  // new queue state after either cell
  // A cell that reads its last lines from a page whose link is still arriving leaves its head in
  // that page. The head is then given as the page before it, marked awaiting, and whoever holds
  // the queue in the next cycle takes the head page from that cycle's fill.
  logic [7:0] charged_head_page   [2];
  logic       awaiting_by         [2];
  logic [7:0] charged_next_page   [2];
  logic       charged_next_valid  [2];
  logic [7:0] charged_after_page  [2];
  logic       charged_after_valid [2];
  logic [7:0] charged_third_page  [2];
  logic       charged_third_valid [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      awaiting_by[b] = !slot_valid[advance_by[b]];
      charged_head_page[b] = awaiting_by[b] ? slot_page[2'(advance_by[b] - 2'd1)] : slot_page[advance_by[b]];
      charged_next_page[b] = kept_page[3];
      charged_next_valid[b] = kept_valid[3];
      charged_after_page[b] = kept_page[3];
      charged_after_valid[b] = 1'b0;
      charged_third_page[b] = kept_page[3];
      charged_third_valid[b] = 1'b0;
      case (advance_by[b])
        2'd0: begin
          charged_next_page[b] = kept_page[1];
          charged_next_valid[b] = kept_valid[1];
          charged_after_page[b] = kept_page[2];
          charged_after_valid[b] = kept_valid[2];
          charged_third_valid[b] = kept_valid[3];
        end
        2'd1: begin
          charged_next_page[b] = kept_page[2];
          charged_next_valid[b] = kept_valid[2];
          charged_after_valid[b] = kept_valid[3];
        end
        default: begin
        end
      endcase
    end
  end

  assign new_queued = remaining;
  assign new_nonempty = enough ? remaining_by[0] != '0 : remaining_by[1] != '0;
  assign new_head_offset = offset;
  assign new_head_page = enough ? charged_head_page[0] : charged_head_page[1];
  assign new_head_awaiting = enough ? awaiting_by[0] : awaiting_by[1];
  assign new_next_page = enough ? charged_next_page[0] : charged_next_page[1];
  assign new_next_valid = enough ? charged_next_valid[0] : charged_next_valid[1];
  assign new_after_page = enough ? charged_after_page[0] : charged_after_page[1];
  assign new_after_valid = enough ? charged_after_valid[0] : charged_after_valid[1];
  assign new_third_page = enough ? charged_third_page[0] : charged_third_page[1];
  assign new_third_valid = enough ? charged_third_valid[0] : charged_third_valid[1];

  // link fetch after the charge
  // A charge leaves the end of the queued bytes where it was and moves the head back by one
  // page for every page it passes, so the link fetch that the queue needs afterwards follows
  // from the end and the advance. The table takes it from here instead of adding the new head
  // and byte count again behind the decision.
  logic [16:0] end_total;
  logic [5:0]  past;

  assign end_total = 17'(cand_head_offset) + 17'(queued_total);

  always_comb begin
    for (int m = 0; m <= 5; m++) begin
      past[m] = end_total > 17'(128 * m);
    end
  end

  always_comb begin
    logic past_head;
    logic past_next;
    logic past_after;
    past_head = past[1];
    past_next = past[2];
    past_after = past[3];
    case (advance)
      2'd1: begin
        past_head = past[2];
        past_next = past[3];
        past_after = past[4];
      end
      2'd2: begin
        past_head = past[3];
        past_next = past[4];
        past_after = past[5];
      end
      default: begin
      end
    endcase
    new_want = (!new_next_valid && past_head) || (new_next_valid && !new_after_valid && past_next)
               || (new_next_valid && new_after_valid && !new_third_valid && past_after);
    new_chain = (!new_next_valid && past_next) || (new_next_valid && !new_after_valid && past_after);
  end

  // cell
  assign cell_beats = beats;
  assign cell_bytes = bytes;
  assign cell_first_bytes = (cand_queued >= 16'd32) ? 6'd32 : 6'(cand_queued);
  assign cell_shift = shift;
  assign cell_line = line;
  assign cell_two_lines = two_lines;
  assign cell_head_page = cand_head_page;
  assign cell_next_page = slot_page[1];
  assign cell_next_valid = slot_valid[1];
  assign cell_after_page = slot_page[2];
  assign cell_after_valid = slot_valid[2];
  assign cell_release_count = advance;
  assign cell_release_first = cand_head_page;
  assign cell_release_second = slot_page[1];

  // stage load from the selector's pick
  // The table compares the filled page with its own entry of the fill's queue, which is the
  // snapshot when the two queues are the same, so the snapshot's pages are not compared here.
  logic        pick_completing;
  logic [15:0] pick_queued;
  logic [7:0]  pick_page  [4];
  logic        pick_valid [4];
  logic        pick_blocked;

  assign pick_completing = complete_valid && complete_queue == select_queue;
  assign pick_queued = snapshot_queued + (pick_completing ? 16'(complete_bytes) : 16'd0);
  assign pick_blocked = (xoff_valid && xoff_queue == select_queue) ? xoff_on : snapshot_blocked;

  always_comb begin
    pick_page[0] = snapshot_head_page;
    pick_valid[0] = 1'b1;
    pick_page[1] = snapshot_next_page;
    pick_valid[1] = snapshot_next_valid;
    pick_page[2] = snapshot_after_page;
    pick_valid[2] = snapshot_after_valid;
    pick_page[3] = snapshot_third_page;
    pick_valid[3] = snapshot_third_valid;
    if (fill_valid && fill_queue == select_queue) begin
      if (fill_to_next) begin
        pick_page[1] = fill_link;
        pick_valid[1] = 1'b1;
      end
      if (fill_to_after) begin
        pick_page[2] = fill_link;
        pick_valid[2] = 1'b1;
      end
      if (fill_to_third) begin
        pick_page[3] = fill_link;
        pick_valid[3] = 1'b1;
      end
    end
  end

  // cap of a loaded queue
  // The cap needs the lines only up to 8, so the completion counts at most 256 bytes here and
  // is added to the low byte of the stage's count. Lines 8 and up are then the count's bits
  // 15:8 and bit 8 of that sum. A queue never holds more than the 32,768 bytes of the banks, so
  // the carry out of bit 15 that load_queued drops never makes the two counts differ.
  // The completion's part is registered beside the table's own register of the completion,
  // already selected by the queue compare of the next cycle (see the completions below). A1
  // changes only the logic in front of these registers.
  // A second count of the same form gives the whole lines that the room is compared with. It
  // equals the cap in A0 and keeps the lines in A1, whose cap counts 31 bytes more.
  logic [8:0] cap_bytes;
  logic [8:0] cap_added;
  logic [3:0] load_cap;
  logic [8:0] line_bytes;
  logic [8:0] line_added;
  logic [3:0] load_lines;
  logic [3:0] load_room;
  logic [3:0] load_limit;

  assign cap_bytes = (arriving_bytes[13:8] != '0) ? 9'd256 : 9'(arriving_bytes[7:0]);
  assign line_bytes = (arriving_bytes[13:8] != '0) ? 9'd256 : 9'(arriving_bytes[7:0]);

  slice_cap_count u_cap_count (
    .queued(held_queued),
    .added (cap_added),
    .cap   (load_cap)
  );

  slice_cap_count u_line_count (
    .queued(held_queued),
    .added (line_added),
    .cap   (load_lines)
  );

  assign load_room = room_and_open(held_head_offset, stage_slot_valid[1], stage_slot_valid[2], bank_filled);
  assign load_limit = (load_lines <= load_room) ? load_cap : load_room;

  // cap of the waiting candidate
  // The same two counts on the candidate's own byte count, so that its cap does not wait for
  // the sum of 16 bits either.
  logic [8:0] kept_cap_added;
  logic [3:0] kept_cap;
  logic [8:0] kept_line_added;
  logic [3:0] kept_lines;
  logic [3:0] kept_room;
  logic [3:0] kept_limit;

  slice_cap_count u_kept_cap_count (
    .queued(cand_queued),
    .added (kept_cap_added),
    .cap   (kept_cap)
  );

  slice_cap_count u_kept_line_count (
    .queued(cand_queued),
    .added (kept_line_added),
    .cap   (kept_lines)
  );

  assign kept_room = room_and_open(cand_head_offset, slot_valid[1], slot_valid[2], bank_filled);
  assign kept_limit = (kept_lines <= kept_room) ? kept_cap : kept_room;

  // stage register
  // A charge of the stage's queue at the edge that loads it marks the load as charged, and the
  // next cycle takes the queue from the registered decision. stage_charged_count is a second
  // flop of that mark for the byte count alone, so that neither drives all of the stage's
  // selects. stage_same marks a stage that holds the candidate's queue, whose copy is then not
  // loaded after a charge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= taken_valid && stage_advance;
    end
    late_queue <= taken_queue;
    late_page <= taken_page;
    late_to <= taken_to;
    late_keep <= taken_keep;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_charged <= 1'b0;
      stage_charged_count <= 1'b0;
      stage_same <= 1'b0;
      stage_blocked <= 1'b0;
    end else if (stage_advance) begin
      stage_valid <= select_valid;
      stage_charged <= fire && select_queue == cand_queue;
      stage_charged_count <= fire && select_queue == cand_queue;
      stage_same <= select_queue == (load ? stage_queue : cand_queue);
      stage_blocked <= pick_blocked;
    end else begin
      stage_charged <= 1'b0;
      stage_charged_count <= 1'b0;
      stage_blocked <= stage_blocked_now;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_advance) begin
      stage_queue <= select_queue;
      stage_queued <= pick_queued;
      stage_head_page <= pick_page[0];
      stage_head_offset <= snapshot_head_offset;
      stage_next_page <= pick_page[1];
      stage_next_valid <= pick_valid[1];
      stage_after_page <= pick_page[2];
      stage_after_valid <= pick_valid[2];
      stage_third_page <= pick_page[3];
      stage_third_valid <= pick_valid[3];
    end else begin
      stage_queued <= load_queued;
      stage_head_page <= held_page[0];
      stage_head_offset <= held_head_offset;
      stage_next_page <= stage_kept_page[1];
      stage_next_valid <= stage_kept_valid[1];
      stage_after_page <= stage_kept_page[2];
      stage_after_valid <= stage_kept_valid[2];
      stage_third_page <= stage_kept_page[3];
      stage_third_valid <= stage_kept_valid[3];
    end
  end

  // candidate register
  // Each result of the credit compare has its own next state of the candidate: the charged
  // queue after its cell, the stage's entry or the kept entry, and the compare picks one at the
  // D pins. The kept entry takes the completion and the fill of this cycle, and its cap again.
  typedef struct packed {
    logic [15:0] queued;
    logic [3:0]  cap;
    logic [7:0]  head_page;
    logic [7:0]  head_offset;
    logic [7:0]  next_page;
    logic        next_valid;
    logic [7:0]  after_page;
    logic        after_valid;
    logic [7:0]  third_page;
    logic        third_valid;
    logic        two_lines;
    logic        extra_line;
    logic        coming;
    logic        awaiting;
    logic        nonempty;
    logic        end_head;
    logic        end_next;
  } entry_t;

  // link reads under way for the next candidate
  // The read that starts now brings the link of the queue's last known page up to the next
  // page, which is the first unknown page of the kept, the charged or the loaded entry.
  logic kept_coming;
  logic load_coming;

  assign kept_coming = read_grant && read_queue == cand_queue
                       && read_page == (kept_valid[1] ? kept_page[1] : kept_page[0]);
  assign load_coming = read_grant && read_queue == stage_queue
                       && read_page == (stage_kept_valid[1] ? stage_kept_page[1] : stage_kept_page[0]);

  entry_t kept_entry;
  entry_t load_entry;
  entry_t charged_entry [2];
  entry_t next_entry    [2];
  entry_t cand_next;
  logic   valid_by      [2];
  logic   cand_valid_next;

  always_comb begin
    kept_entry.queued = queued_total;
    kept_entry.cap = kept_limit;
    kept_entry.two_lines = two_lines_of(queued_total, cand_head_offset);
    kept_entry.extra_line = extra_line_of(queued_total, cand_head_offset);
    kept_entry.coming = kept_coming;
    kept_entry.awaiting = 1'b0;
    kept_entry.nonempty = cand_nonempty || (completing && complete_bytes != '0);
    kept_entry.end_head = !past[1];
    kept_entry.end_next = !past[2];
    kept_entry.head_page = slot_page[0];
    kept_entry.head_offset = cand_head_offset;
    kept_entry.next_page = kept_page[1];
    kept_entry.next_valid = kept_valid[1];
    kept_entry.after_page = kept_page[2];
    kept_entry.after_valid = kept_valid[2];
    kept_entry.third_page = kept_page[3];
    kept_entry.third_valid = kept_valid[3];

    load_entry.queued = load_queued;
    load_entry.cap = load_limit;
    load_entry.two_lines = two_lines_of(load_queued, held_head_offset);
    load_entry.extra_line = extra_line_of(load_queued, held_head_offset);
    load_entry.coming = load_coming;
    load_entry.awaiting = 1'b0;
    load_entry.nonempty = load_queued != '0;
    load_entry.end_head = 17'(held_head_offset) + 17'(load_queued) <= 17'd128;
    load_entry.end_next = 17'(held_head_offset) + 17'(load_queued) <= 17'd256;
    load_entry.head_page = held_page[0];
    load_entry.head_offset = held_head_offset;
    load_entry.next_page = stage_kept_page[1];
    load_entry.next_valid = stage_kept_valid[1];
    load_entry.after_page = stage_kept_page[2];
    load_entry.after_valid = stage_kept_valid[2];
    load_entry.third_page = stage_kept_page[3];
    load_entry.third_valid = stage_kept_valid[3];

    for (int b = 0; b < 2; b++) begin
      entry_t charged;
      charged.queued = remaining_by[b];
      charged.cap = cap_by[b];
      charged.two_lines = two_by[b];
      charged.extra_line = extra_by[b];
      charged.coming = kept_coming;
      charged.awaiting = awaiting_by[b];
      charged.nonempty = remaining_by[b] != '0;
      charged.end_head = !past[3'(advance_by[b]) + 3'd1];
      charged.end_next = !past[3'(advance_by[b]) + 3'd2];
      charged.head_page = charged_head_page[b];
      charged.head_offset = offset_by[b];
      charged.next_page = charged_next_page[b];
      charged.next_valid = charged_next_valid[b];
      charged.after_page = charged_after_page[b];
      charged.after_valid = charged_after_valid[b];
      charged.third_page = charged_third_page[b];
      charged.third_valid = charged_third_valid[b];
      charged_entry[b] = charged;
      if (!take_by[b]) begin
        next_entry[b] = kept_entry;
        valid_by[b] = cand_valid;
      end else if (same_by[b]) begin
        next_entry[b] = charged_entry[b];
        valid_by[b] = 1'b1;
      end else begin
        next_entry[b] = load_entry;
        valid_by[b] = stage_valid;
      end
    end
  end

  assign cand_next = enough ? next_entry[0] : next_entry[1];
  assign cand_valid_next = enough ? valid_by[0] : valid_by[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= cand_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cand_queue <= stage_queue;
    end
    cand_queued <= cand_next.queued;
    cand_cap <= cand_next.cap;
    cand_head_page <= cand_next.head_page;
    cand_head_offset <= cand_next.head_offset;
    cand_next_page <= cand_next.next_page;
    cand_next_valid <= cand_next.next_valid;
    cand_after_page <= cand_next.after_page;
    cand_after_valid <= cand_next.after_valid;
    cand_third_page <= cand_next.third_page;
    cand_third_valid <= cand_next.third_valid;
    cand_two_lines <= cand_next.two_lines;
    cand_extra_line <= cand_next.extra_line;
    cand_coming <= cand_next.coming;
    cand_awaiting <= cand_next.awaiting;
    cand_nonempty <= cand_next.nonempty;
    cand_end_head <= cand_next.end_head;
    cand_end_next <= cand_next.end_next;
  end

  // completions of the candidate's and the stage's queues
  // The queue compare of a completion is made a cycle ahead, against the queues that the
  // candidate and the stage hold after this edge, and the parts of the completion that the
  // caps add are registered already selected, so that the byte counts and caps of the next
  // cycle start from flops.
  logic cand_hit;
  logic stage_hit;

  assign cand_hit = arriving_valid && (load ? arriving_queue == stage_queue : arriving_queue == cand_queue);
  assign stage_hit = arriving_valid && (stage_advance ? arriving_queue == select_queue : arriving_queue == stage_queue);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      completing <= 1'b0;
      load_completing <= 1'b0;
    end else begin
      completing <= cand_hit;
      load_completing <= stage_hit;
    end
  end

  always_ff @(posedge clk) begin
    cap_added <= stage_hit ? cap_bytes : 9'd0;
    line_added <= stage_hit ? line_bytes : 9'd0;
    kept_cap_added <= cand_hit ? cap_bytes : 9'd0;
    kept_line_added <= cand_hit ? line_bytes : 9'd0;
    sum_added <= !cand_hit ? 10'd0 : (arriving_bytes[13:9] != '0) ? 10'd512 : 10'(arriving_bytes[8:0]);
  end

  // backpressure bit of the candidate
  // The candidate keeps its own copy of its queue's bit, set and cleared by the same xoff
  // events as the table, so the charge does not wait for a read of the table.
  logic xoff_kept;

  assign xoff_kept = xoff_valid && xoff_queue == cand_queue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_blocked <= 1'b0;
    end else if (load) begin
      cand_blocked <= stage_blocked_now;
    end else begin
      cand_blocked <= xoff_kept ? xoff_on : cand_blocked;
    end
  end

  // credit loop
  // The credit after a charge of every length from 0 to 8 is worked out from registers alone,
  // and the length and the charge only pick one of them at the end. min(C + returned, max) - k
  // is max - k when the sum is over the maximum and C + (returned - k) otherwise. Every compare
  // puts C alone on one side, so that none of them waits for the sum.
  logic [3:0]        returned;
  logic signed [9:0] over_bound;
  logic              over;
  logic [7:0]        charged_for [9];
  logic [7:0]        credit_next;

  assign returned = credit_valid ? credit_count : 4'd0;
  assign over_bound = 10'(credit_max) - 10'(returned);
  assign over = $signed({2'b00, credit}) > over_bound;
  assign credit_overflow = credit_valid && over;

  // Entry 0 is the credit below the maximum and entry 1 the clamped one, and the compare that
  // tells them apart picks late, just ahead of the credit compare.
  logic [7:0] clamp_for [2][9];

  always_comb begin
    for (int k = 0; k <= 8; k++) begin
      logic [8:0]        from_max;
      logic [9:0]        from_sum;
      logic signed [9:0] sum_bound;
      logic              above_sum;
      logic              above_max;
      from_max = 9'(credit_max) - 9'(k);
      from_sum = 10'(credit) + 10'(signed'(5'(returned) - 5'(k)));
      sum_bound = 10'(credit_max_value) + 10'(k) - 10'(returned);
      above_sum = $signed({2'b00, credit}) > sum_bound;
      above_max = from_max > 9'(credit_max_value);
      clamp_for[0][k] = (credit_max_write && above_sum) ? credit_max_value : from_sum[7:0];
      clamp_for[1][k] = (credit_max_write && above_max) ? credit_max_value : from_max[7:0];
      charged_for[k] = over ? clamp_for[1][k] : clamp_for[0][k];
    end
  end

  // The credit after each cell, or after none when the cell cannot go, is worked out for the
  // cell at the cap and for each C below it. C then picks among the second, the overflow
  // compare picks next, and the credit compare between cap and C is the last select in front
  // of the register.
  logic [7:0] next_for  [2][8];
  logic [7:0] at_cap    [2];
  logic [7:0] below_cap [2];
  logic [7:0] credit_at_cap;
  logic [7:0] credit_below_cap;

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      for (int k = 0; k < 8; k++) begin
        next_for[o][k] = (ready && pages_ok_for[k]) ? clamp_for[o][k] : clamp_for[o][0];
      end
      at_cap[o] = fire_by[0] ? clamp_for[o][cand_cap] : clamp_for[o][0];
      below_cap[o] = next_for[o][credit[2:0]];
    end
  end

  assign credit_at_cap = over ? at_cap[1] : at_cap[0];
  assign credit_below_cap = over ? below_cap[1] : below_cap[0];
  assign credit_next = enough ? credit_at_cap : credit_below_cap;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= '0;
    end else begin
      credit <= credit_next;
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

  // the first unknown page of the candidate and of the stage, where the table may place a taken link
  logic [2:0] taken_check;
  logic [2:0] stage_taken_check;

  assign taken_check[0] = !slot_valid[1];
  assign taken_check[1] = slot_valid[1] && !slot_valid[2];
  assign taken_check[2] = slot_valid[1] && slot_valid[2] && !slot_valid[3];
  assign stage_taken_check[0] = !stage_loaded_valid[1];
  assign stage_taken_check[1] = stage_loaded_valid[1] && !stage_loaded_valid[2];
  assign stage_taken_check[2] = stage_loaded_valid[1] && stage_loaded_valid[2] && !stage_loaded_valid[3];

  // invariants
  always_ff @(posedge clk) begin
    if (reset_seen && reset_n) begin
      assert (completing == (complete_valid && complete_queue == cand_queue)) else $error("candidate's completion compare differs");
      assert (load_completing == (complete_valid && complete_queue == stage_queue)) else $error("stage's completion compare differs");
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && reset_n && cand_valid) begin
      assert (cand_blocked == check_backpressure) else $error("candidate backpressure copy differs from the table");
      assert (cand_cap != '0 && cand_cap <= cap_of(cand_queued)) else $error("candidate cap above the cap of its byte count");
      assert (cand_two_lines == two_lines_of(cand_queued, cand_head_offset)) else $error("candidate's two-line flag differs from its head");
      assert (cand_extra_line == extra_line_of(cand_queued, cand_head_offset)) else $error("candidate's extra-line flag differs from its bytes");
      assert (!(cand_awaiting && !(fill_valid && fill_queue == cand_queue && fill_page == cand_head_page))) else $error("candidate's awaited head page not filled");
      assert (!(cand_coming && fill_valid && fill_queue == cand_queue)) else $error("two link reads of the candidate's queue under way");
      assert (cand_nonempty == (cand_queued != '0)) else $error("candidate's nonempty flag differs from its count");
      assert (cand_end_head == (17'(cand_head_offset) + 17'(cand_queued) <= 17'd128)) else $error("candidate's end flag differs from its bytes");
      assert (cand_end_next == (17'(cand_head_offset) + 17'(cand_queued) <= 17'd256)) else $error("candidate's end flag differs from its bytes");
      assert (kept_limit == limit_of(queued_total, kept_room)) else $error("kept cap differs from the cap of the byte count");
      assert (!(ready && pages_ok != ((enough && whole) ? whole_pages_ok : pages_ok_for[beats]))) else $error("pages checked for another length");
      assert (!(taken_here && (taken_to & ~taken_check) != '0)) else $error("table and candidate disagree on where a taken link goes");
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && reset_n && stage_valid) begin
      assert (!(stage_taken_here && (taken_to & ~stage_taken_check) != '0)) else $error("table and stage disagree on where a taken link goes");
      assert (!(stage_same && cand_valid && stage_queue != cand_queue)) else $error("stage marked as the candidate's queue");
      assert (stage_charged_count == stage_charged) else $error("copies of the stage's charge mark differ");
      assert (!(stage_same && cand_valid && !stage_charged && stage_queued != cand_queued)) else $error("stage and candidate differ on one queue");
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && reset_n && fire) begin
      assert (8'(beats) <= credit) else $error("credit below zero");
      assert (9'(bytes) <= 9'(cand_queued) || cand_queued > 16'd256) else $error("queued below zero");
      assert (beats != '0) else $error("cell without beats");
      assert (!cand_awaiting) else $error("cell charged while its head page is awaited");
      assert (credit_next == charged_for[beats]) else $error("credit charged for another length");
      assert (remaining == ((enough && whole) ? whole_remaining : remaining_for[beats])) else $error("queue charged for another length");
      assert ((enough && whole) || cap_for[beats] == limit_of(remaining_for[beats],
                                  room_and_open(offset_for[beats], known_after[advance_for[beats]][0],
                                                known_after[advance_for[beats]][1], bank_filled)))
        else $error("cap after the cell differs from the cap of its byte count");
    end
  end

endmodule
