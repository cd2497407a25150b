// Round-robin choice of the next destination, three cycles ahead of its decision
module slice_selector #(
  parameter  int QUEUES = 48,
  localparam int QW     = $clog2(QUEUES)
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic [QUEUES-1:0]   nonempty,
  input  logic [QUEUES-1:0]   backpressure,
  input  logic [QUEUES-1:0]   unaligned,
  input  logic [2*QUEUES-1:0] first_bank,
  input  logic [QUEUES-1:0]   unlinked,
  input  logic                parked_valid,
  input  logic [QW-1:0]       parked_queue,
  input  logic                stage_valid,
  input  logic [QW-1:0]       stage_queue,
  input  logic                cand_valid,
  input  logic [QW-1:0]       cand_queue,
  input  logic                cand_last,
  input  logic                stage_last,
  input  logic [3:0]          bank_busy,
  input  logic                take,
  output logic                select_valid,
  output logic [QW-1:0]       select_queue
);

  // eligibility
  // A queue whose first beat waits for a link, the queue that gave up its place for a link and
  // a queue whose first beat reads a busy bank are picked only when no other queue can be, so
  // that the slot goes to a queue that can send meanwhile. So are the queue of the last pick
  // and the queues that the decision's stage and candidate hold. The table's view does not
  // show the charge of the last edge yet, and a second pick of such a queue would take the
  // stage with bytes that are already sent.
  logic [QUEUES-1:0] eligible;
  logic [QUEUES-1:0] linked;
  logic [QUEUES-1:0] cand_mask;
  logic [QUEUES-1:0] stage_mask;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [1:0] bank;
      logic       conflict;
      logic       parked;
      logic       held;
      bank = first_bank[2*q +: 2];
      conflict = bank_busy[bank] || (unaligned[q] && bank_busy[bank + 2'd1]);
      parked = parked_valid && parked_queue == QW'(q);
      cand_mask[q] = cand_valid && cand_queue == QW'(q);
      stage_mask[q] = stage_valid && stage_queue == QW'(q);
      held = (select_valid && select_queue == QW'(q)) || stage_mask[q] || cand_mask[q];
      eligible[q] = nonempty[q] && !backpressure[q];
      linked[q] = eligible[q] && !unlinked[q] && !parked && !held && !conflict;
    end
  end

  // rotating priority
  // The last pick is kept rather than the queue after it, so that no increment and wrap sit
  // behind the pick. After reset it is the highest queue, so the search starts at queue 0.
  // Linked queues and all eligible queues are searched side by side.
  logic [QW-1:0] last;

  function automatic logic [QW:0] search(input logic [QUEUES-1:0] mask, input logic [QW-1:0] from);
    logic          upper;
    logic [QW-1:0] upper_index;
    logic          found;
    logic [QW-1:0] index;
    upper = 1'b0;
    upper_index = '0;
    found = 1'b0;
    index = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (mask[q] && QW'(q) > from) begin
        upper = 1'b1;
        upper_index = QW'(q);
      end
      if (mask[q]) begin
        found = 1'b1;
        index = QW'(q);
      end
    end
    search = {found, upper ? upper_index : index};
  endfunction

  // last cells
  // A queue whose next cell in the decision takes all of its bytes (cand_last, stage_last) is
  // not picked at all, because the pick would reach the stage after that cell as an empty
  // queue and cost the slot after the next queue's last cell. Only the search of all eligible
  // queues can find the candidate's and the stage's queues, since they are held. The two terms
  // settle late, behind the credit register's fanout, so that search is made for each of them
  // and they pick one at its end.
  logic          found_linked;
  logic [QW-1:0] index_linked;
  logic [QW:0]   any_by [4];
  logic          found_any;
  logic [QW-1:0] index_any;

  assign {found_linked, index_linked} = search(linked, last);
  assign any_by[0] = search(eligible, last);
  assign any_by[1] = search(eligible & ~cand_mask, last);
  assign any_by[2] = search(eligible & ~stage_mask, last);
  assign any_by[3] = search(eligible & ~cand_mask & ~stage_mask, last);
  assign {found_any, index_any} = any_by[{stage_last, cand_last}];

  logic [QW-1:0] pick;
  logic [QW-1:0] last_next;

  assign pick = found_linked ? index_linked : index_any;
  assign last_next = found_any ? pick : last;

  // next or kept state
  // take settles late, behind the decision's page check, so it selects between the next and the
  // kept state at the D pins, in cells that synthesis keeps whole. Folded into the search it sat
  // nine gates ahead of last, where the A1 page check of a rounded cell, which waits for the
  // completion, missed setup by 30 ps.
  logic              advance;
  logic [2*QW:0]     state_next;
  logic [2*QW:0]     state_kept;
  logic [2*QW:0]     state;

  assign advance = !select_valid || take;
  assign state_next = {found_any, pick, last_next};
  assign state_kept = {select_valid, select_queue, last};

  for (genvar i = 0; i <= 2 * QW; i++) begin : g_hold
    slice_select_hold u_hold (
      .advance(advance),
      .next   (state_next[i]),
      .kept   (state_kept[i]),
      .value  (state[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
      last <= QW'(QUEUES - 1);
    end else begin
      select_valid <= state[2*QW];
      select_queue <= state[2*QW-1:QW];
      last <= state[QW-1:0];
    end
  end

endmodule
