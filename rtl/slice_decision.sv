// Decision loop: the candidate queue, the cell length and the link credit.
// The candidate register mirrors the table entry of the queue that the selector chose, so it
// follows completions and link fills while it waits, and it keeps the cap of its byte count in
// a register of its own. The cap already stops at the known pages and at the first bank whose
// write buffer is full. In the cycle that a cell can start, the length is min(cap, C) and the
// credit is charged in the same cycle. Everything that depends on the length, the next cap
// included, is computed for every length in parallel and only picked by the credit compare.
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
  input  logic          snapshot_nonempty,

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

  // completion that the table registers at this edge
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
  output logic [7:0]    new_head_offset,
  output logic [7:0]    new_next_page,
  output logic          new_next_valid,
  output logic [7:0]    new_after_page,
  output logic          new_after_valid,
  output logic [7:0]    new_third_page,
  output logic          new_third_valid,
  output logic          new_want,
  output logic          new_chain,

  // cell for the read scheduler
  output logic [3:0]    cell_beats,
  output logic [8:0]    cell_bytes,
  output logic [5:0]    cell_first_bytes,
  output logic [4:0]    cell_shift,
  output logic [2:0]    cell_line,
  output logic          cell_two_lines,
  output logic [7:0]    cell_head_page,
  output logic [7:0]    cell_next_page,
  output logic [7:0]    cell_after_page,
  output logic [1:0]    cell_release_count,
  output logic [7:0]    cell_release_first,
  output logic [7:0]    cell_release_second
);

  // candidate
  logic          cand_valid;
  logic [QW-1:0] cand_queue;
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

  assign check_queue = cand_queue;
  assign cell_queue = cand_queue;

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

  function automatic logic [3:0] room_and_open(input logic [7:0] head_offset, input logic next_known,
                                               input logic after_known, input logic [3:0] filled);
    logic [3:0] pages;
    logic [3:0] banks;
    pages = room_of(head_offset, next_known, after_known);
    banks = open_of(head_offset, filled);
    room_and_open = (banks < pages) ? banks : pages;
  endfunction

  // cap within a room
  // The room bounds the whole lines, and a cap whose lines fit is kept as it is. A0 then has
  // min(cap, room), and the A1 cap, rounded up, still takes its partial line, which the cell's
  // own page check judges by its real bytes. A room of 0 leaves a cap of 1 that cannot go
  // until the room grows.
  function automatic logic [3:0] limit_of(input logic [15:0] queued, input logic [3:0] room);
    if (lines_of(queued) <= room) begin
      limit_of = cap_of(queued);
    end else if (room == '0) begin
      limit_of = 4'd1;
    end else begin
      limit_of = room;
    end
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
  assign two_lines = shift != '0 && cand_queued > 16'(6'd32 - 6'(shift));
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

  // The queue compare selects after the sum, so the sum does not wait for it.
  assign completing = complete_valid && complete_queue == cand_queue;
  assign added = completing ? complete_bytes : '0;
  assign queued_total = completing ? cand_queued + 16'(complete_bytes) : cand_queued;

  always_comb begin
    slot_page[0] = cand_head_page;
    slot_valid[0] = 1'b1;
    slot_page[1] = cand_next_page;
    slot_valid[1] = cand_next_valid;
    slot_page[2] = cand_after_page;
    slot_valid[2] = cand_after_valid;
    slot_page[3] = cand_third_page;
    slot_valid[3] = cand_third_valid;
    if (fill_valid && fill_queue == cand_queue) begin
      if (!cand_next_valid && cand_head_page == fill_page) begin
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
  // cycle, so the loop does not wait for its queue compare. A link taken in the cycle of a load
  // reaches the loaded candidate one cycle later, from a copy of that cycle's event, so the load
  // from the selector's queue takes no compare either.
  logic          late_valid;
  logic [QW-1:0] late_queue;
  logic [7:0]    late_page;
  logic [2:0]    late_to;
  logic [2:0]    late_keep;
  logic          late_here;
  logic          taken_here;
  logic [7:0]    loaded_page [4];
  logic          loaded_valid [4];
  logic [7:0]    kept_page  [4];
  logic          kept_valid [4];

  assign late_here = late_valid && late_queue == cand_queue;
  assign taken_here = taken_valid && taken_queue == cand_queue;

  always_comb begin
    loaded_page[0] = slot_page[0];
    loaded_valid[0] = 1'b1;
    kept_page[0] = slot_page[0];
    kept_valid[0] = 1'b1;
    for (int k = 1; k < 4; k++) begin
      loaded_page[k] = (late_here && late_to[k-1]) ? late_page : slot_page[k];
      loaded_valid[k] = late_here ? (slot_valid[k] && late_keep[k-1]) || late_to[k-1] : slot_valid[k];
      kept_page[k] = (taken_here && taken_to[k-1]) ? taken_page : loaded_page[k];
      kept_valid[k] = taken_here ? (loaded_valid[k] && taken_keep[k-1]) || taken_to[k-1] : loaded_valid[k];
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

  always_comb begin
    for (int k = 0; k <= 8; k++) begin
      logic [9:0] end_offset;
      bytes_for[k] = 9'(32 * k);
      end_offset = 10'(cand_head_offset) + 10'(32 * k);
      pages_ok_for[k] = (end_offset <= 10'd128 || slot_valid[1]) && (end_offset <= 10'd256 || slot_valid[2]);
      advance_for[k] = advance_of(end_offset);
      offset_for[k] = offset_of(end_offset);
      remaining_for[k] = {queued_total[15:5] - 11'(k), queued_total[4:0]};
      cap_for[k] = limit_of(remaining_for[k],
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
  assign whole_pages_ok = (whole_end <= 10'd128 || slot_valid[1]) && (whole_end <= 10'd256 || slot_valid[2]);
  assign whole_advance = advance_of(whole_end);
  assign whole_offset = offset_of(whole_end);
  assign whole_remaining = 16'(added);
  assign whole_cap = limit_of(whole_remaining,
                              room_and_open(whole_offset, known_after[whole_advance][0],
                                            known_after[whole_advance][1], bank_filled));

  // pick by cap, by C, then by their compare
  // The cap side comes from registers and the completion alone, so the credit compare is the
  // last select. Below the cap, C is at most 7.
  logic [8:0]  bytes_by_cap;
  logic        pages_by_cap;
  logic [1:0]  advance_by_cap;
  logic [7:0]  offset_by_cap;
  logic [15:0] remaining_by_cap;
  logic [3:0]  cap_by_cap;

  assign bytes_by_cap = whole ? whole_bytes : bytes_for[cand_cap];
  assign pages_by_cap = whole ? whole_pages_ok : pages_ok_for[cand_cap];
  assign advance_by_cap = whole ? whole_advance : advance_for[cand_cap];
  assign offset_by_cap = whole ? whole_offset : offset_for[cand_cap];
  assign remaining_by_cap = whole ? whole_remaining : remaining_for[cand_cap];
  assign cap_by_cap = whole ? whole_cap : cap_for[cand_cap];

  logic [8:0]  bytes;
  logic        pages_ok;
  logic [1:0]  advance;
  logic [7:0]  offset;
  logic [15:0] remaining;
  logic [3:0]  cap_next;

  assign bytes = enough ? bytes_by_cap : bytes_for[credit[2:0]];
  assign pages_ok = enough ? pages_by_cap : pages_ok_for[credit[2:0]];
  assign advance = enough ? advance_by_cap : advance_for[credit[2:0]];
  assign offset = enough ? offset_by_cap : offset_for[credit[2:0]];
  assign remaining = enough ? remaining_by_cap : remaining_for[credit[2:0]];
  assign cap_next = enough ? cap_by_cap : cap_for[credit[2:0]];

  // banks that the cell can read
  // The cap bounds the length, so the cell reads at most cap lines, one more when the first
  // beat takes two. A full buffer holds back only the cells that read its bank. The cap stops
  // in front of such a bank already, so this holds a cell only when a buffer filled after its
  // cap was made, or when the A1 cell's partial line reads that bank.
  logic [3:0] reach;
  logic [3:0] reach_lines;
  logic       reach_full;

  assign reach_lines = cand_cap + 4'(shift != '0);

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
  // A candidate whose cell of cap beats needs a page whose link is not known yet, or reads a
  // bank whose buffer is full, gives up its place when the selector holds a pick, so that
  // another queue takes the slot meanwhile. With no pick it waits, and it goes in the cycle
  // that the link arrives or the buffer drains. The drop is judged at the cap, so it does not
  // wait for the credit compare. A shorter cell that the credit allows still goes.
  logic ready;
  logic pages_wait;
  logic drop;

  assign ready = cand_valid && slot_free && credit != '0 && cand_queued != '0 && !cand_blocked && !bank_conflict
                 && !reach_full && !completion_full;
  assign fire = ready && pages_ok;
  assign pages_wait = !pages_by_cap && select_valid;
  assign drop = cand_valid && (cand_queued == '0 || cand_blocked || bank_conflict || pages_wait
                               || (reach_full && select_valid));
  assign take = !cand_valid || fire || drop;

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

  // new queue state
  always_comb begin
    new_queued = remaining;
    new_head_offset = offset;
    new_head_page = slot_page[advance];
    new_next_page = kept_page[3];
    new_next_valid = kept_valid[3];
    new_after_page = kept_page[3];
    new_after_valid = 1'b0;
    new_third_page = kept_page[3];
    new_third_valid = 1'b0;
    case (advance)
      2'd0: begin
        new_next_page = kept_page[1];
        new_next_valid = kept_valid[1];
        new_after_page = kept_page[2];
        new_after_valid = kept_valid[2];
        new_third_valid = kept_valid[3];
      end
      2'd1: begin
        new_next_page = kept_page[2];
        new_next_valid = kept_valid[2];
        new_after_valid = kept_valid[3];
      end
      default: begin
      end
    endcase
  end

  // link fetch after the charge
  // A charge leaves the end of the queued bytes where it was and moves the head back by one
  // page for every page it passes, so the link fetch that the queue needs afterwards follows
  // from the end and the advance. The table takes it from here instead of adding the new head
  // and byte count again behind the decision.
  logic [16:0] end_total;
  logic [4:0]  past;

  assign end_total = 17'(cand_head_offset) + 17'(queued_total);

  always_comb begin
    for (int m = 0; m <= 4; m++) begin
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
    // After a move of two pages the page after next is unknown, so past_after is not used there.
    case (advance)
      2'd1: begin
        past_head = past[2];
        past_next = past[3];
        past_after = past[4];
      end
      2'd2: begin
        past_head = past[3];
        past_next = past[4];
      end
      default: begin
      end
    endcase
    new_want = (!new_next_valid && past_head) || (new_next_valid && !new_after_valid && past_next)
               || (new_next_valid && new_after_valid && !new_third_valid && past_after);
    new_chain = !new_next_valid && past_next;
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
  assign cell_after_page = slot_page[2];
  assign cell_release_count = advance;
  assign cell_release_first = cand_head_page;
  assign cell_release_second = slot_page[1];

  // candidate register
  // The charged queue also stays the candidate when the selector holds nothing
  // or a queue that is already empty. The selector loads from the table as it
  // was before the charge at the same edge, so it can pick a queue that this
  // charge emptied, and loading that queue would lose the next slot to a drop.
  logic        selected_empty;
  logic        same_queue;
  logic        load_completing;
  logic [15:0] load_queued;
  logic [7:0]  load_page  [4];
  logic        load_valid [4];

  assign load_completing = complete_valid && complete_queue == select_queue;
  assign selected_empty = !snapshot_nonempty && !load_completing;
  assign same_queue = fire && (!select_valid || select_queue == cand_queue || selected_empty);
  assign load_queued = snapshot_queued + (load_completing ? 16'(complete_bytes) : 16'd0);

  // cap of a loaded queue
  // The snapshot comes through the table's queue select, and the high bits of load_queued
  // settle last, so the cap has a count of its own. The cap needs the lines only up to 8, so
  // the completion counts at most 256 bytes here and is added to the snapshot's low byte.
  // Lines 8 and up are then the snapshot's bits 15:8 and bit 8 of that sum. A queue never
  // holds more than the 32,768 bytes of the banks, so the carry out of bit 15 that
  // load_queued drops never makes the two counts differ.
  // The completion's part is registered beside the table's own register of the completion.
  // A1 changes only the logic in front of that register and the part's select, which settle
  // long before the snapshot.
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

  always_ff @(posedge clk) begin
    cap_bytes <= (arriving_bytes[13:8] != '0) ? 9'd256 : 9'(arriving_bytes[7:0]);
    line_bytes <= (arriving_bytes[13:8] != '0) ? 9'd256 : 9'(arriving_bytes[7:0]);
  end

  assign cap_added = load_completing ? cap_bytes : 9'd0;
  assign line_added = load_completing ? line_bytes : 9'd0;

  slice_cap_count u_cap_count (
    .queued(snapshot_queued),
    .added (cap_added),
    .cap   (load_cap)
  );

  slice_cap_count u_line_count (
    .queued(snapshot_queued),
    .added (line_added),
    .cap   (load_lines)
  );

  // The room of a loaded queue comes from the snapshot's head and pages, which settle before
  // its byte count, so only the compare and the select follow the counts.
  assign load_room = room_and_open(snapshot_head_offset, load_valid[1], load_valid[2], bank_filled);
  assign load_limit = (load_lines <= load_room) ? load_cap : (load_room == '0) ? 4'd1 : load_room;

  // The table compares the filled page with its own entry of the fill's queue, which is the
  // snapshot when the two queues are the same, so the snapshot's pages are not compared here.
  always_comb begin
    load_page[0] = snapshot_head_page;
    load_valid[0] = 1'b1;
    load_page[1] = snapshot_next_page;
    load_valid[1] = snapshot_next_valid;
    load_page[2] = snapshot_after_page;
    load_valid[2] = snapshot_after_valid;
    load_page[3] = snapshot_third_page;
    load_valid[3] = snapshot_third_valid;
    if (fill_valid && fill_queue == select_queue) begin
      if (fill_to_next) begin
        load_page[1] = fill_link;
        load_valid[1] = 1'b1;
      end
      if (fill_to_after) begin
        load_page[2] = fill_link;
        load_valid[2] = 1'b1;
      end
      if (fill_to_third) begin
        load_page[3] = fill_link;
        load_valid[3] = 1'b1;
      end
    end
  end

  // backpressure bit of the candidate
  // The candidate keeps its own copy of its queue's bit, set and cleared by the same xoff
  // events as the table, so the charge does not wait for a read of the table.
  logic load;
  logic xoff_selected;
  logic xoff_kept;

  assign load = take && !same_queue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= taken_valid && load;
    end
    late_queue <= taken_queue;
    late_page <= taken_page;
    late_to <= taken_to;
    late_keep <= taken_keep;
  end

  assign xoff_selected = xoff_valid && xoff_queue == select_queue;
  assign xoff_kept = xoff_valid && xoff_queue == cand_queue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_blocked <= 1'b0;
    end else if (load) begin
      cand_blocked <= xoff_selected ? xoff_on : snapshot_blocked;
    end else begin
      cand_blocked <= xoff_kept ? xoff_on : cand_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_valid <= 1'b0;
    end else if (take) begin
      if (same_queue) begin
        cand_queued <= new_queued;
        cand_cap <= cap_next;
        cand_head_page <= new_head_page;
        cand_head_offset <= new_head_offset;
        cand_next_page <= new_next_page;
        cand_next_valid <= new_next_valid;
        cand_after_page <= new_after_page;
        cand_after_valid <= new_after_valid;
        cand_third_page <= new_third_page;
        cand_third_valid <= new_third_valid;
      end else begin
        cand_valid <= select_valid;
        cand_queue <= select_queue;
        cand_queued <= load_queued;
        cand_cap <= load_limit;
        cand_head_page <= snapshot_head_page;
        cand_head_offset <= snapshot_head_offset;
        cand_next_page <= load_page[1];
        cand_next_valid <= load_valid[1];
        cand_after_page <= load_page[2];
        cand_after_valid <= load_valid[2];
        cand_third_page <= load_page[3];
        cand_third_valid <= load_valid[3];
      end
    end else begin
      cand_queued <= queued_total;
      cand_cap <= limit_of(queued_total, room_and_open(cand_head_offset, slot_valid[1], slot_valid[2], bank_filled));
      cand_next_page <= kept_page[1];
      cand_next_valid <= kept_valid[1];
      cand_after_page <= kept_page[2];
      cand_after_valid <= kept_valid[2];
      cand_third_page <= kept_page[3];
      cand_third_valid <= kept_valid[3];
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
  logic [7:0]        credit_charged;
  logic [7:0]        credit_next;

  assign returned = credit_valid ? credit_count : 4'd0;
  assign over_bound = 10'(credit_max) - 10'(returned);
  assign over = $signed({2'b00, credit}) > over_bound;
  assign credit_overflow = credit_valid && over;

  always_comb begin
    for (int k = 0; k <= 8; k++) begin
      logic [8:0]        from_max;
      logic [9:0]        from_sum;
      logic signed [9:0] sum_bound;
      logic [7:0]        kept;
      logic              above;
      from_max = 9'(credit_max) - 9'(k);
      from_sum = 10'(credit) + 10'(signed'(5'(returned) - 5'(k)));
      sum_bound = 10'(credit_max_value) + 10'(k) - 10'(returned);
      kept = over ? from_max[7:0] : from_sum[7:0];
      above = over ? from_max > 9'(credit_max_value) : $signed({2'b00, credit}) > sum_bound;
      charged_for[k] = (credit_max_write && above) ? credit_max_value : kept;
    end
  end

  // picked like the cell's outcome, by cap, by C and then by their compare
  logic [7:0] charged_by_cap;
  logic [7:0] charged_by_credit;

  assign charged_by_cap = charged_for[cand_cap];
  assign charged_by_credit = charged_for[credit[2:0]];
  assign credit_charged = enough ? charged_by_cap : charged_by_credit;
  assign credit_next = fire ? credit_charged : charged_for[0];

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

  // the first unknown page of the candidate, where the table may place a taken link
  logic [2:0] taken_check;

  assign taken_check[0] = !loaded_valid[1];
  assign taken_check[1] = loaded_valid[1] && !loaded_valid[2];
  assign taken_check[2] = loaded_valid[1] && loaded_valid[2] && !loaded_valid[3];

  // invariants
  always_ff @(posedge clk) begin
    if (reset_seen && reset_n && cand_valid) begin
      assert (cand_blocked == check_backpressure) else $error("candidate backpressure copy differs from the table");
      assert (cand_cap != '0 && cand_cap <= cap_of(cand_queued)) else $error("candidate cap above the cap of its byte count");
      assert (!(ready && pages_ok != ((enough && whole) ? whole_pages_ok : pages_ok_for[beats]))) else $error("pages checked for another length");
      assert (!(taken_here && (taken_to & ~taken_check) != '0)) else $error("table and candidate disagree on where a taken link goes");
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && reset_n && fire) begin
      assert (8'(beats) <= credit) else $error("credit below zero");
      assert (9'(bytes) <= 9'(cand_queued) || cand_queued > 16'd256) else $error("queued below zero");
      assert (beats != '0) else $error("cell without beats");
      assert (credit_charged == charged_for[beats]) else $error("credit charged for another length");
      assert (remaining == ((enough && whole) ? whole_remaining : remaining_for[beats])) else $error("queue charged for another length");
    end
  end

endmodule
