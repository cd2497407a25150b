// Queue state of the slice, one set of flops per destination queue.
// Each event writes its own queue. A decision is registered here and written one cycle later, on
// top of any completion or link fill of its queue in that cycle, and until then the snapshot,
// completion, fill and selector views of that queue take the registered values. The link of a
// new page is taken from the writer's link write when the queue's known pages reach its tail
// page, so a packet joins its queue with its pages known. Other links are fetched, up to the third
// page after the head page, for a queue whose queued bytes reach past its known pages or whose
// writer has moved past them.
module slice_queue_table #(
  parameter  int QUEUES = 48,
  localparam int QW     = $clog2(QUEUES)
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_mode,

  // decision
  input  logic                decision_valid,
  input  logic [QW-1:0]       decision_queue,
  input  logic [15:0]         decision_queued,
  input  logic [7:0]          decision_head_page,
  input  logic [7:0]          decision_head_offset,
  input  logic [7:0]          decision_next_page,
  input  logic                decision_next_valid,
  input  logic [7:0]          decision_after_page,
  input  logic                decision_after_valid,
  input  logic [7:0]          decision_third_page,
  input  logic                decision_third_valid,
  input  logic                decision_head_awaiting,
  input  logic                decision_want,
  input  logic                decision_chain,
  input  logic                decision_nonempty,

  // completion
  input  logic                complete_valid,
  input  logic [QW-1:0]       complete_queue,
  input  logic [QUEUES-1:0]   complete_hit,
  input  logic [13:0]         complete_bytes,
  output logic                added_valid,
  output logic [QW-1:0]       added_queue,
  output logic [13:0]         added_bytes,

  // link fill
  input  logic                fill_valid,
  input  logic [QW-1:0]       fill_queue,
  input  logic [7:0]          fill_page,
  input  logic [7:0]          fill_link,
  input  logic                fetch_done,
  output logic                fill_to_next,
  output logic                fill_to_after,
  output logic                fill_to_third,

  // link fetch request
  output logic                fetch_valid,
  output logic [QW-1:0]       fetch_queue,
  output logic [7:0]          fetch_page,
  output logic                fetch_chain,
  input  logic                fetch_grant,

  // admission
  input  logic [QW-1:0]       admit_queue,
  output logic [7:0]          admit_tail_offset,
  output logic                admit_tail_valid,
  input  logic [QW-1:0]       admit_held_queue,
  output logic [8:0]          admit_held,
  input  logic [QW-1:0]       admit_page_queue,
  output logic [7:0]          admit_tail_page,
  input  logic [QUEUES-1:0]   tail_hit,
  input  logic [7:0]          tail_offset,
  input  logic                tail_valid,
  input  logic [8:0]          held_change,

  // pages taken by the writer
  input  logic                page_write,
  input  logic [QW-1:0]       page_queue,
  input  logic [7:0]          page_number,
  input  logic                page_first,

  // link writes of the writer
  input  logic                link_push,
  input  logic                link_splice,
  input  logic [7:0]          link_address,
  input  logic [7:0]          link_data,
  output logic                taken_valid,
  output logic [QW-1:0]       taken_queue,
  output logic [7:0]          taken_page,
  output logic [2:0]          taken_to,
  output logic [2:0]          taken_keep,
  output logic                cut_valid,
  output logic [QW-1:0]       cut_queue,
  output logic [7:0]          cut_page,

  // pages given back by the reader
  input  logic                release_valid,
  input  logic [QW-1:0]       release_queue,
  input  logic [1:0]          release_count,

  // backpressure
  input  logic                xoff_valid,
  input  logic [QW-1:0]       xoff_queue,
  input  logic                xoff_on,

  // snapshot for the decision
  input  logic [QW-1:0]       snapshot_queue,
  output logic [15:0]         snapshot_queued,
  output logic [7:0]          snapshot_head_page,
  output logic [7:0]          snapshot_head_offset,
  output logic [7:0]          snapshot_next_page,
  output logic                snapshot_next_valid,
  output logic [7:0]          snapshot_after_page,
  output logic                snapshot_after_valid,
  output logic [7:0]          snapshot_third_page,
  output logic                snapshot_third_valid,
  output logic                snapshot_blocked,
  input  logic [QW-1:0]       check_queue,
  output logic                check_backpressure,

  // selector view
  output logic [QUEUES-1:0]   nonempty,
  output logic [QUEUES-1:0]   backpressure,
  output logic [QUEUES-1:0]   unaligned,
  output logic [2*QUEUES-1:0] first_bank,
  output logic [QUEUES-1:0]   unlinked
);

  logic [15:0] queued       [QUEUES];
  logic [7:0]  head_page    [QUEUES];
  logic [7:0]  head_offset  [QUEUES];
  logic [7:0]  next_page    [QUEUES];
  logic        next_valid   [QUEUES];
  logic [7:0]  after_page   [QUEUES];
  logic        after_valid  [QUEUES];
  logic [7:0]  third_page   [QUEUES];
  logic        third_valid  [QUEUES];
  logic [7:0]  tail_page    [QUEUES];
  logic [7:0]  tail_offsets [QUEUES];
  logic        tail_valids  [QUEUES];
  logic [8:0]  held         [QUEUES];
  logic        blocked      [QUEUES];
  logic        pending      [QUEUES];
  logic        behind       [QUEUES];
  logic        filled_queue [QUEUES];

  // registered decision
  logic              update_valid;
  logic [QW-1:0]     update_queue;
  logic [QUEUES-1:0] update_hit;
  logic [15:0]       update_queued;
  logic [7:0]        update_head_page;
  logic [7:0]        update_head_stored;
  logic              update_awaiting;
  logic [7:0]        update_head_offset;
  logic [7:0]        update_next_page;
  logic              update_next_valid;
  logic [7:0]        update_after_page;
  logic              update_after_valid;
  logic [7:0]        update_third_page;
  logic              update_third_valid;
  logic              update_want;
  logic              update_chain;
  logic              update_nonempty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
      update_hit <= '0;
    end else begin
      update_valid <= decision_valid;
      for (int q = 0; q < QUEUES; q++) begin
        update_hit[q] <= decision_valid && decision_queue == QW'(q);
      end
    end
    update_queue <= decision_queue;
    update_queued <= decision_queued;
    update_head_stored <= decision_head_page;
    update_awaiting <= decision_valid && decision_head_awaiting;
    update_head_offset <= decision_head_offset;
    update_next_page <= decision_next_page;
    update_next_valid <= decision_next_valid;
    update_after_page <= decision_after_page;
    update_after_valid <= decision_after_valid;
    update_third_page <= decision_third_page;
    update_third_valid <= decision_third_valid;
    update_want <= decision_want;
    update_chain <= decision_chain;
    update_nonempty <= decision_nonempty;
  end

  // A cell that reads its last lines from a page whose link arrives at the next edge leaves its
  // head in that page. The decision then gives the page before it, and the new head page is the
  // fill of that link, which comes in the cycle that the decision is written.
  assign update_head_page = update_awaiting ? fill_link : update_head_stored;

  // registered completion
  // A completion is taken into a register here and only then added, by the table and by the
  // decision in the same cycle, so its path from the write side ends in a flop. The packet
  // joins its queue one cycle later, which no reader can tell from a slower write.
  logic [QUEUES-1:0] added_hit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      added_valid <= 1'b0;
      added_hit <= '0;
    end else begin
      added_valid <= complete_valid;
      added_hit <= complete_hit;
    end
    added_queue <= complete_queue;
    added_bytes <= complete_bytes;
  end

  logic added_some;

  assign added_some = added_bytes != '0;

  // update values of the one queue that changes
  // Byte counts and pages held are added in each queue's own adder, so no update waits for a
  // read of the table behind a queue decode.
  logic        fill_pending;
  logic [7:0]  fill_head_page;
  logic [7:0]  fill_next_page;
  logic        fill_next_valid;
  logic        fill_after_valid;
  logic [7:0]  fill_after_page;
  logic        fill_third_valid;

  assign fill_pending = update_valid && update_queue == fill_queue;
  assign fill_head_page = fill_pending ? update_head_page : head_page[fill_queue];
  assign fill_next_page = fill_pending ? update_next_page : next_page[fill_queue];
  assign fill_next_valid = fill_pending ? update_next_valid : next_valid[fill_queue];
  assign fill_after_valid = fill_pending ? update_after_valid : after_valid[fill_queue];
  assign fill_after_page = fill_pending ? update_after_page : after_page[fill_queue];
  assign fill_third_valid = fill_pending ? update_third_valid : third_valid[fill_queue];
  assign fill_to_next = !fill_next_valid && fill_head_page == fill_page;
  assign fill_to_after = fill_next_valid && !fill_after_valid && fill_next_page == fill_page;
  assign fill_to_third = fill_next_valid && fill_after_valid && !fill_third_valid && fill_after_page == fill_page;

  // links taken from the writer
  // A page that the writer opens behind the tail page is linked at once, and the link is taken
  // here one cycle later when the tail page is the last known page of its queue. The packet
  // joins its queue at least two cycles after that, since its completion waits for this link
  // write to reach the link RAM. An aborted packet's pages go back to the free list, so its
  // splice takes back every link known beyond the tail page that the packet started from.
  // Queued bytes never reach these pages, so no fetch is in flight for them.
  logic              taken_cut;
  logic [7:0]        taken_from;
  logic [QUEUES-1:0] taken_hit;
  logic              taken_write;

  assign taken_write = link_push && (!link_splice || page_write);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken_valid <= 1'b0;
      taken_hit <= '0;
    end else begin
      taken_valid <= taken_write;
      for (int q = 0; q < QUEUES; q++) begin
        taken_hit[q] <= taken_write && page_queue == QW'(q);
      end
    end
    taken_cut <= link_splice;
    taken_queue <= page_queue;
    taken_from <= link_splice ? page_number : link_address;
    taken_page <= link_data;
  end

  logic       taken_pending;
  logic [7:0] taken_head_page;
  logic [7:0] taken_next_page;
  logic       taken_next_valid;
  logic [7:0] taken_after_page;
  logic       taken_after_valid;
  logic       taken_third_valid;
  logic       taken_at_head;
  logic       taken_at_next;
  logic       taken_at_after;

  assign taken_pending = update_valid && update_queue == taken_queue;
  assign taken_head_page = taken_pending ? update_head_page : head_page[taken_queue];
  assign taken_next_page = taken_pending ? update_next_page : next_page[taken_queue];
  assign taken_next_valid = taken_pending ? update_next_valid : next_valid[taken_queue];
  assign taken_after_page = taken_pending ? update_after_page : after_page[taken_queue];
  assign taken_after_valid = taken_pending ? update_after_valid : after_valid[taken_queue];
  assign taken_third_valid = taken_pending ? update_third_valid : third_valid[taken_queue];
  assign taken_at_head = taken_head_page == taken_from;
  assign taken_at_next = taken_next_valid && taken_next_page == taken_from;
  assign taken_at_after = taken_next_valid && taken_after_valid && taken_after_page == taken_from;

  always_comb begin
    if (taken_cut) begin
      taken_to = '0;
      taken_keep[0] = !taken_at_head;
      taken_keep[1] = !taken_at_head && !taken_at_next;
      taken_keep[2] = !taken_at_head && !taken_at_next && !taken_at_after;
    end else begin
      taken_to[0] = taken_at_head && !taken_next_valid;
      taken_to[1] = taken_at_next && !taken_after_valid;
      taken_to[2] = taken_at_after && !taken_third_valid;
      taken_keep = '1;
    end
  end

  // The allocator does not start a fetch of the cut queue in this cycle and gives no fill for
  // a read of the start page's link already under way.
  assign cut_valid = taken_valid && taken_cut;
  assign cut_queue = taken_queue;
  assign cut_page = taken_from;

  // writer ahead of the known pages
  // A link write that no slot takes leaves the queue behind its writer: the link of its last
  // known page is in the link RAM, or in the write queue on its way there, and can be fetched
  // before any queued byte needs it. The queue is level with its writer again once a fill
  // brings its tail page. An abort takes the tail page back to the packet's start page, and
  // its cut clears the mark, which the next link write of the queue sets again when the known
  // pages still end short of that page.
  logic       taken_missed;
  logic [7:0] fill_tail_page;
  logic       fill_closes;

  assign taken_missed = !taken_cut && taken_to == '0;
  assign fill_tail_page = tail_page[fill_queue];
  assign fill_closes = fill_link == fill_tail_page;

  // per-queue state
  logic [2:0] fill_fits [QUEUES];

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic decision_hit;
    logic completed;
    logic first_hit;
    logic fill_hit;
    logic tailed;
    logic release_hit;
    logic page_hit;
    logic taken;

    assign decision_hit = update_hit[q];
    assign completed = added_hit[q];
    assign first_hit = page_write && page_first && page_queue == QW'(q);
    assign fill_hit = fill_valid && fill_queue == QW'(q) && !first_hit;
    assign tailed = tail_hit[q];
    assign release_hit = release_valid && release_queue == QW'(q);
    assign page_hit = page_write && page_queue == QW'(q);
    assign taken = taken_hit[q];

    logic [15:0] queued_base;
    logic [8:0]  held_step;
    logic        fill_next;
    logic        fill_after;
    logic        fill_third;
    logic        taken_next;
    logic        taken_after;
    logic        taken_third;
    logic [7:0]  link_in;
    logic        next_valid_q;
    logic        after_valid_q;
    logic        third_valid_q;
    logic        tail_valid_q;
    logic        behind_q;
    logic        pending_q;
    logic        nonempty_q;
    logic        blocked_q;
    logic [15:0] queued_q;
    logic [7:0]  head_page_q;
    logic [7:0]  head_offset_q;
    logic [7:0]  next_page_q;
    logic [7:0]  after_page_q;
    logic [7:0]  third_page_q;
    logic [7:0]  tail_offset_q;
    logic [8:0]  held_q;
    logic [7:0]  tail_page_q;

    assign queued_base = decision_hit ? update_queued : queued_q;
    assign held_step = (tailed ? held_change : 9'd0) - (release_hit ? 9'(release_count) : 9'd0);

    // Each queue compares the filled page with its own pages, so the fill does not wait for a
    // read of the table by the fill's queue.
    always_comb begin
      if (decision_hit) begin
        fill_next = !update_next_valid && update_head_page == fill_page;
        fill_after = update_next_valid && !update_after_valid && update_next_page == fill_page;
        fill_third = update_next_valid && update_after_valid && !update_third_valid && update_after_page == fill_page;
      end else begin
        fill_next = !next_valid_q && head_page_q == fill_page;
        fill_after = next_valid_q && !after_valid_q && next_page_q == fill_page;
        fill_third = next_valid_q && after_valid_q && !third_valid_q && after_page_q == fill_page;
      end
    end

    assign fill_fits[q] = {fill_next, fill_after, fill_third};

    assign taken_next = taken && taken_to[0];
    assign taken_after = taken && taken_to[1];
    assign taken_third = taken && taken_to[2];

    // A fill and a taken link never go into one queue in one cycle: a fill carries the link of a
    // page that queued bytes pass, and a taken link follows the tail page, which they do not pass.
    // So the two share one input.
    assign link_in = (fill_hit && (fill_next || fill_after || fill_third)) ? fill_link : taken_page;

    // read side
    // The selector reads whether the queue holds bytes from a flop of its own, loaded beside
    // the count, so that the zero test of 16 bits is not in front of its search.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        queued_q <= '0;
        nonempty_q <= 1'b0;
      end else if (decision_hit || completed) begin
        queued_q <= queued_base + (completed ? 16'(added_bytes) : 16'd0);
        nonempty_q <= (completed && added_some) || (decision_hit ? update_nonempty : nonempty_q);
      end
    end

    always_ff @(posedge clk) begin
      if (decision_hit || first_hit) begin
        head_page_q <= decision_hit ? update_head_page : page_number;
        head_offset_q <= decision_hit ? update_head_offset : 8'd0;
      end
      if (decision_hit || (fill_hit && fill_next) || taken_next) begin
        next_page_q <= ((fill_hit && fill_next) || taken_next) ? link_in : update_next_page;
      end
      if (decision_hit || (fill_hit && fill_after) || taken_after) begin
        after_page_q <= ((fill_hit && fill_after) || taken_after) ? link_in : update_after_page;
      end
      if (decision_hit || (fill_hit && fill_third) || taken_third) begin
        third_page_q <= ((fill_hit && fill_third) || taken_third) ? link_in : update_third_page;
      end
    end

    // write side
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        held_q <= '0;
      end else if (tailed || release_hit) begin
        held_q <= held_q + held_step;
      end
    end

    always_ff @(posedge clk) begin
      if (tailed) begin
        tail_offset_q <= tail_offset;
      end
      if (page_hit) begin
        tail_page_q <= page_number;
      end
    end

    assign queued[q] = queued_q;
    assign filled_queue[q] = nonempty_q;
    assign head_page[q] = head_page_q;
    assign head_offset[q] = head_offset_q;
    assign next_page[q] = next_page_q;
    assign after_page[q] = after_page_q;
    assign third_page[q] = third_page_q;
    assign tail_offsets[q] = tail_offset_q;
    assign held[q] = held_q;
    assign tail_page[q] = tail_page_q;

    // flags
    // An abort's cut also takes back a fill of its cycle that lies beyond the start page, since
    // a link read ahead of the queued bytes can arrive just then.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        next_valid_q <= 1'b0;
        after_valid_q <= 1'b0;
        third_valid_q <= 1'b0;
      end else if (decision_hit) begin
        next_valid_q <= ((update_next_valid || (fill_hit && fill_next)) && (!taken || taken_keep[0])) || taken_next;
        after_valid_q <= ((update_after_valid || (fill_hit && fill_after)) && (!taken || taken_keep[1])) || taken_after;
        third_valid_q <= ((update_third_valid || (fill_hit && fill_third)) && (!taken || taken_keep[2])) || taken_third;
      end else if (first_hit) begin
        next_valid_q <= 1'b0;
        after_valid_q <= 1'b0;
        third_valid_q <= 1'b0;
      end else if (fill_hit || taken) begin
        next_valid_q <= ((next_valid_q || (fill_hit && fill_next)) && (!taken || taken_keep[0])) || taken_next;
        after_valid_q <= ((after_valid_q || (fill_hit && fill_after)) && (!taken || taken_keep[1])) || taken_after;
        third_valid_q <= ((third_valid_q || (fill_hit && fill_third)) && (!taken || taken_keep[2])) || taken_third;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        behind_q <= 1'b0;
      end else if (first_hit) begin
        behind_q <= 1'b0;
      end else if (taken && taken_cut) begin
        behind_q <= 1'b0;
      end else if (taken || fill_hit) begin
        behind_q <= (behind_q || (taken && taken_missed))
                    && !(fill_hit && (fill_next || fill_after || fill_third || (decision_hit && update_awaiting))
                         && fill_closes);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pending_q <= 1'b0;
      end else if (fetch_valid && fetch_grant && fetch_queue == QW'(q)) begin
        pending_q <= 1'b1;
      end else if (fetch_done && fill_queue == QW'(q)) begin
        pending_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        tail_valid_q <= 1'b0;
      end else if (tailed) begin
        tail_valid_q <= tail_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        blocked_q <= 1'b0;
      end else if (xoff_valid && xoff_queue == QW'(q)) begin
        blocked_q <= xoff_on;
      end
    end

    assign next_valid[q] = next_valid_q;
    assign after_valid[q] = after_valid_q;
    assign third_valid[q] = third_valid_q;
    assign tail_valids[q] = tail_valid_q;
    assign behind[q] = behind_q;
    assign pending[q] = pending_q;
    assign blocked[q] = blocked_q;
  end

  // read ports
  assign admit_tail_offset = tail_offsets[admit_queue];
  assign admit_tail_valid = tail_valids[admit_queue];
  assign admit_held = held[admit_held_queue];
  assign admit_tail_page = tail_page[admit_page_queue];

  logic snapshot_pending;

  assign snapshot_pending = update_valid && update_queue == snapshot_queue;
  assign snapshot_queued = snapshot_pending ? update_queued : queued[snapshot_queue];
  assign snapshot_head_page = snapshot_pending ? update_head_page : head_page[snapshot_queue];
  assign snapshot_head_offset = snapshot_pending ? update_head_offset : head_offset[snapshot_queue];
  assign snapshot_next_page = snapshot_pending ? update_next_page : next_page[snapshot_queue];
  assign snapshot_next_valid = snapshot_pending ? update_next_valid : next_valid[snapshot_queue];
  assign snapshot_after_page = snapshot_pending ? update_after_page : after_page[snapshot_queue];
  assign snapshot_after_valid = snapshot_pending ? update_after_valid : after_valid[snapshot_queue];
  assign snapshot_third_page = snapshot_pending ? update_third_page : third_page[snapshot_queue];
  assign snapshot_third_valid = snapshot_pending ? update_third_valid : third_valid[snapshot_queue];
  assign snapshot_blocked = blocked[snapshot_queue];
  assign check_backpressure = blocked[check_queue];

  // selector view
  // A queue is unlinked when the first beat of its next cell reaches into a page whose link
  // is not known yet: the head lies in the last line of its page, past the line's start or at
  // the page end, and the queued bytes go past the page.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [15:0] view_queued;
      logic [7:0]  view_offset;
      logic        view_next_valid;
      logic [5:0]  first_end;
      view_queued = update_hit[q] ? update_queued : queued[q];
      view_offset = update_hit[q] ? update_head_offset : head_offset[q];
      view_next_valid = update_hit[q] ? update_next_valid : next_valid[q];
      first_end = 6'(view_offset[4:0]) + 6'(view_queued[4:0]);
      nonempty[q] = update_hit[q] ? update_nonempty : filled_queue[q];
      backpressure[q] = blocked[q];
      unaligned[q] = view_offset[4:0] != '0;
      first_bank[2*q +: 2] = view_offset[6:5];
      unlinked[q] = !view_next_valid && view_queued != '0
                    && (view_offset[7] || (view_offset[6:5] == 2'd3 && view_offset[4:0] != '0
                                          && (view_queued[15:5] != '0 || first_end > 6'd32)));
    end
  end

  // link fetch scan
  // The need of every queue is judged from the table and registered, and the fetch register
  // picks the lowest queue from these flags in the next cycle. Two views are newer than the
  // flags and take their place. The registered decision brings its own judgement of the
  // charged queue, so that a cell that moves the head into a new page starts the next fetch
  // as early as before. The queue of a link fill is judged again in the fill's cycle, so that
  // a fetch that follows a fill is not a cycle later either. A completion can leave a flag a
  // cycle behind, which only delays that fetch, because the bytes it adds are never needed
  // within the cycle. A charge and a fill are the only events that can clear a need.
  // The link of the page after next is fetched as soon as the queued bytes reach past that page,
  // so it is known as the third page before the head moves into the next page. A cell that
  // then follows at once finds all its pages known. A queue that misses two links reads both
  // in one request, so that a queue that fell behind its cells catches up.
  logic [QUEUES-1:0] want;
  logic [QUEUES-1:0] chain;
  logic [9:0]        end_low [QUEUES];
  logic [QUEUES-1:0] beyond;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic past_head;
      logic past_next;
      logic past_after;
      end_low[q] = 10'(head_offset[q]) + 10'(queued[q][8:0]);
      beyond[q] = queued[q][15:9] != '0;
      past_head = beyond[q] || end_low[q] > 10'd128;
      past_next = beyond[q] || end_low[q] > 10'd256;
      past_after = beyond[q] || end_low[q] > 10'd384;
      // An empty queue never needs a link. Its head offset is not reset, so without this term
      // a random offset above 128 would start a fetch after reset.
      want[q] = queued[q] != '0 && ((!next_valid[q] && past_head) || (next_valid[q] && !after_valid[q] && past_next)
                                    || (next_valid[q] && after_valid[q] && !third_valid[q] && past_after));
      chain[q] = queued[q] != '0 && ((!next_valid[q] && past_next) || (next_valid[q] && !after_valid[q] && past_after));
    end
  end

  // need flags
  logic [QUEUES-1:0] want_seen;
  logic [QUEUES-1:0] chain_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      want_seen <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        want_seen[q] <= update_hit[q] ? update_want : want[q];
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      chain_seen[q] <= update_hit[q] ? update_chain : chain[q];
    end
  end

  // queue of the last fill
  logic [9:0]        refill_end;
  logic              refill_beyond;
  logic              refill_next_valid;
  logic              refill_after_valid;
  logic              refill_third_valid;
  logic              refill_past_head;
  logic              refill_past_next;
  logic              refill_past_after;
  logic [QUEUES-1:0] refill_hit;
  logic              refill_want;
  logic              refill_chain;

  assign refill_end = fill_pending ? 10'(update_head_offset) + 10'(update_queued[8:0]) : end_low[fill_queue];
  assign refill_beyond = fill_pending ? update_queued[15:9] != '0 : beyond[fill_queue];
  assign refill_next_valid = fill_next_valid || fill_to_next;
  assign refill_after_valid = fill_after_valid || fill_to_after;
  assign refill_third_valid = fill_third_valid || fill_to_third;
  assign refill_past_head = refill_beyond || refill_end > 10'd128;
  assign refill_past_next = refill_beyond || refill_end > 10'd256;
  assign refill_past_after = refill_beyond || refill_end > 10'd384;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refill_hit <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        refill_hit[q] <= fill_valid && fill_queue == QW'(q);
      end
    end
    refill_want <= (!refill_next_valid && refill_past_head) || (refill_next_valid && !refill_after_valid && refill_past_next)
                   || (refill_next_valid && refill_after_valid && !refill_third_valid && refill_past_after);
    refill_chain <= (!refill_next_valid && refill_past_next) || (refill_next_valid && !refill_after_valid && refill_past_after);
  end

  // links ahead of the queued bytes
  // A queue behind its writer fetches the link of its last known page while it has bytes
  // queued and a free slot, with no chained read, because a page past it need not be linked
  // yet. These flags are judged from flops in the cycle of the pick. In the cycle of an abort's
  // cut they still show the links beyond the start page, so a cut queue fetches none then.
  logic [QUEUES-1:0] ahead;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic view_nonempty;
      logic view_third_valid;
      view_nonempty = update_hit[q] ? update_nonempty : filled_queue[q];
      view_third_valid = update_hit[q] ? update_third_valid : third_valid[q];
      ahead[q] = behind[q] && view_nonempty && !view_third_valid && !(taken_hit[q] && taken_cut);
    end
  end

  // pick
  logic [QUEUES-1:0] need;
  logic [QUEUES-1:0] lower;
  logic [QUEUES-1:0] grant;
  logic [QUEUES-1:0] chain_now;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic wanted;
      if (update_hit[q]) begin
        wanted = update_want;
        chain_now[q] = update_chain;
      end else if (refill_hit[q]) begin
        wanted = refill_want;
        chain_now[q] = refill_chain;
      end else begin
        wanted = want_seen[q];
        chain_now[q] = chain_seen[q];
      end
      need[q] = !pending[q] && !(fetch_valid && fetch_queue == QW'(q)) && (wanted || ahead[q]);
    end
    lower[0] = 1'b0;
    for (int q = 1; q < QUEUES; q++) begin
      lower[q] = lower[q-1] || need[q-1];
    end
    grant = need & ~lower;
  end

  logic          found;
  logic [QW-1:0] found_queue;
  logic [7:0]    found_page;
  logic          found_chain;

  always_comb begin
    found_queue = '0;
    found_page = '0;
    found_chain = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      logic [7:0] page;
      if (update_hit[q]) begin
        page = !update_next_valid ? update_head_page : !update_after_valid ? update_next_page : update_after_page;
      end else begin
        page = !next_valid[q] ? head_page[q] : !after_valid[q] ? next_page[q] : after_page[q];
      end
      found_queue = found_queue | (grant[q] ? QW'(q) : '0);
      found_page = found_page | (grant[q] ? page : 8'd0);
      found_chain = found_chain | (grant[q] && chain_now[q]);
    end
  end

  assign found = need != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
    end else if (!fetch_valid || fetch_grant || (cut_valid && cut_queue == fetch_queue)) begin
      fetch_valid <= found;
      fetch_queue <= found_queue;
      fetch_page <= found_page;
      fetch_chain <= found_chain;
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

  always_ff @(posedge clk) begin
    if (reset_seen && reset_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        assert (filled_queue[q] == (queued[q] != '0)) else $error("queue's nonempty flag differs from its count");
      end
    end
  end

  // the table's own judgement of the registered decision and of every queue now, for the checks
  logic              update_want_check;
  logic              update_chain_check;
  logic [QUEUES-1:0] want_now;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      want_now[q] = (update_hit[q] ? update_want : want[q]) || ahead[q];
    end
  end

  always_comb begin
    logic [9:0] end_low;
    logic       beyond_low_bits;
    logic       past_head;
    logic       past_next;
    logic       past_after;
    end_low = 10'(update_head_offset) + 10'(update_queued[8:0]);
    beyond_low_bits = update_queued[15:9] != '0;
    past_head = beyond_low_bits || end_low > 10'd128;
    past_next = beyond_low_bits || end_low > 10'd256;
    past_after = beyond_low_bits || end_low > 10'd384;
    update_want_check = (!update_next_valid && past_head) || (update_next_valid && !update_after_valid && past_next)
                        || (update_next_valid && update_after_valid && !update_third_valid && past_after);
    update_chain_check = (!update_next_valid && past_next) || (update_next_valid && !update_after_valid && past_after);
  end

  // pages that the queued bytes of the taken link's queue pass, with a completion of this cycle
  logic taken_past_head;
  logic taken_past_next;
  logic taken_past_after;

  always_comb begin
    logic [16:0] end_total;
    end_total = taken_pending ? 17'(update_head_offset) + 17'(update_queued)
                              : 17'(head_offset[taken_queue]) + 17'(queued[taken_queue]);
    if (added_valid && added_queue == taken_queue) begin
      end_total = end_total + 17'(added_bytes);
    end
    taken_past_head = end_total > 17'd128;
    taken_past_next = end_total > 17'd256;
    taken_past_after = end_total > 17'd384;
  end

  // invariants
  always_ff @(posedge clk) begin
    if (reset_seen && reset_n) begin
      assert (!(taken_valid && !taken_cut && ((taken_to[0] && taken_past_head) || (taken_to[1] && taken_past_next) || (taken_to[2] && taken_past_after)))) else $error("link taken from the writer after queued bytes reached its page");
      assert (!(taken_valid && !taken_cut && ((taken_at_head && taken_next_valid) || (taken_at_next && taken_after_valid) || (taken_at_after && taken_third_valid)))) else $error("link written for a page whose link is known");
      assert (!(taken_valid && taken_cut && ((!taken_keep[0] && taken_past_head) || (!taken_keep[1] && taken_past_next) || (!taken_keep[2] && taken_past_after)))) else $error("abort takes back a link that queued bytes need");
      assert (!(update_valid && page_write && page_first && update_queue == page_queue)) else $error("head set by the writer while its queue is decided");
      assert (!(page_write && page_first && queued[page_queue] != '0)) else $error("first page for a queue with queued bytes");
      assert (!(update_valid && update_want != update_want_check)) else $error("decision and table disagree on a link fetch");
      assert (!(update_valid && update_nonempty != (update_queued != '0))) else $error("decision and table disagree on an empty queue");
      assert (!(fill_valid && fill_queue < QW'(QUEUES) && fill_fits[fill_queue] != {fill_to_next, fill_to_after, fill_to_third})) else $error("fill placed differently by the queue and by the table");
      assert (!(found && (!fetch_valid || fetch_grant) && (grant & ~want_now) != '0)) else $error("link fetch picked for a queue that needs none");
      assert (!(update_valid && update_want && update_chain != update_chain_check)) else $error("decision and table disagree on a chained fetch");
      assert (!(update_awaiting && !(fill_valid && fill_queue == update_queue && fill_page == update_head_stored))) else $error("head page of a decision not filled when it is written");
    end
  end

  // A queue behind its writer never has its tail page as its last known page, whose link would
  // then not be written yet. An abort moves the tail back one cycle before its cut clears the mark.
  always_ff @(posedge clk) begin
    if (reset_seen && reset_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        logic [7:0] last_page;
        last_page = third_valid[q] ? third_page[q] : after_valid[q] ? after_page[q] : next_valid[q] ? next_page[q] : head_page[q];
        assert (!(behind[q] && filled_queue[q] && tail_valids[q] && !update_hit[q] && !(taken_hit[q] && taken_cut)
                  && last_page == tail_page[q])) else $error("queue behind its writer at its tail page");
      end
    end
  end

endmodule
