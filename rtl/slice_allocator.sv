// Free pages and the link memory port.
// Pages come from a 16-entry cache, which refills from the free list in the link memory, and
// when the cache is empty after reset from a counter of pages never used. Released pages go to
// the cache below 14 entries and to the list above, and an aborted packet's one or two pages go
// straight back to the cache. Link writes, list writes and the splice of a longer aborted
// packet pass one queue in order, so a list read never overtakes a link write. The list takes
// pages at its tail, so a list write never needs the head that a refill is reading.
module slice_allocator #(
  parameter  int QUEUES = 48,
  localparam int QW     = $clog2(QUEUES)
) (
  input  logic          clk,
  input  logic          reset_n,

  // admission and writer
  input  logic          reserve_valid,
  input  logic [6:0]    reserve_count,
  input  logic          return_valid,
  input  logic [6:0]    return_count,
  input  logic          allocate,
  output logic [7:0]    allocated_page,
  output logic [8:0]    free_pages,

  // link writes from the writer
  input  logic          link_push,
  input  logic          link_splice,
  input  logic [7:0]    link_address,
  input  logic [7:0]    link_data,
  input  logic [6:0]    link_count,
  output logic [5:0]    link_taken,
  output logic [5:0]    link_written,
  input  logic          link_drain,

  // released pages
  input  logic          release_valid,
  input  logic [1:0]    release_count,
  input  logic [7:0]    release_first,
  input  logic [7:0]    release_second,

  // head fetches
  input  logic          fetch_valid,
  input  logic [QW-1:0] fetch_queue,
  input  logic [7:0]    fetch_page,
  input  logic          fetch_chain,
  output logic          fetch_grant,
  output logic          fill_valid,
  output logic [QW-1:0] fill_queue,
  output logic [7:0]    fill_page,
  output logic [7:0]    fill_link,
  output logic          fetch_done,
  output logic          read_grant,
  output logic [QW-1:0] read_queue,
  output logic [7:0]    read_page,

  // abort of a packet that started in page cut_page of queue cut_queue
  input  logic          cut_valid,
  input  logic [QW-1:0] cut_queue,
  input  logic [7:0]    cut_page,

  // link memory
  output logic          macro_enable,
  output logic          macro_write,
  output logic [7:0]    macro_address,
  output logic [7:0]    macro_write_data,
  input  logic [7:0]    macro_read_data
);

  typedef enum logic [1:0] {
    OP_NONE,
    OP_FETCH,
    OP_POP
  } operation_t;

  // cache
  logic [7:0] cache [16];
  logic [4:0] cache_count;
  logic [8:0] unused;
  logic       from_cache;

  assign from_cache = cache_count != '0;
  assign allocated_page = from_cache ? cache[4'(cache_count - 5'd1)] : unused[7:0];

  // staging of released pages
  logic [7:0] staged [4];
  logic [1:0] stage_head;
  logic [1:0] stage_tail;
  logic [2:0] stage_count;

  // write queue
  logic [7:0] queue_address [8];
  logic [7:0] queue_data    [8];
  logic [6:0] queue_count   [8];
  logic       queue_splice  [8];
  logic       queue_list    [8];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_used;

  // free list
  logic [7:0] list_head;
  logic [7:0] list_tail;
  logic [8:0] list_count;
  logic       list_empty;

  assign list_empty = list_count == '0;

  // operations in flight
  operation_t first_op;
  logic [QW-1:0] first_queue;
  logic [7:0] first_page;
  logic       first_chain;
  operation_t second_op;
  logic [QW-1:0] second_queue;
  logic [7:0] second_page;
  logic       second_chain;
  logic       second_killed;
  logic [7:0] read_data;

  // list head as known now
  // A refill that took the last page of the list reads a link that no list write has set, so
  // that read is dropped.
  logic       first_emptied;
  logic       second_emptied;
  logic [7:0] head_now;

  assign head_now = (second_op == OP_POP && !second_emptied) ? read_data : list_head;

  // fill events
  // A read killed by an abort gives no fill, but it still ends its fetch.
  assign fill_valid = second_op == OP_FETCH && !second_killed;
  assign fill_queue = second_queue;
  assign fill_page = second_page;
  assign fill_link = read_data;
  assign fetch_done = second_op == OP_FETCH && (!second_chain || second_killed);

  // port choice
  logic chain_read;
  logic pop_allowed;
  logic pop_urgent;
  logic pop_wanted;
  logic queue_ready;
  logic do_pop;
  logic do_fetch;
  logic do_queue;

  assign chain_read = second_op == OP_FETCH && second_chain && !second_killed;
  // The list refills the cache while the counter still has pages too. Left
  // until the counter ran out, the cache could be empty in that cycle, and the
  // allocation then took the counter's wrapped value, page 0, a second time.
  assign pop_allowed = !list_empty && first_op != OP_POP;
  assign pop_urgent = pop_allowed && cache_count < 5'd4;
  assign pop_wanted = pop_allowed && 5'(cache_count) + 5'(stage_count) < 5'd12;
  assign queue_ready = queue_used != '0;

  // fetch hold
  // A link read ahead of the queued bytes can ask for a link whose write still waits in the
  // write queue, so a fetch waits while an entry holds its page. In the cycle that an abort
  // takes back the links beyond its start page, the fetch of that queue is not started, and
  // the table drops it, because its page can be the start page, whose link is then stale.
  logic       write_waiting;
  logic       fetch_cut;
  logic       fetch_ready;

  always_comb begin
    write_waiting = 1'b0;
    for (int k = 0; k < 8; k++) begin
      logic [2:0] position;
      position = 3'(k) - queue_head;
      if (4'(position) < queue_used && queue_address[k] == fetch_page) begin
        write_waiting = 1'b1;
      end
    end
  end

  assign fetch_cut = cut_valid && cut_queue == fetch_queue;
  assign fetch_ready = fetch_valid && !write_waiting && !fetch_cut;

  always_comb begin
    do_pop = 1'b0;
    do_fetch = 1'b0;
    do_queue = 1'b0;
    if (chain_read) begin
    end else if (pop_urgent) begin
      do_pop = 1'b1;
    end else if (queue_ready && (queue_used >= 4'd6 || link_drain)) begin
      do_queue = 1'b1;
    end else if (fetch_ready) begin
      do_fetch = 1'b1;
    end else if (queue_ready) begin
      do_queue = 1'b1;
    end else if (pop_wanted) begin
      do_pop = 1'b1;
    end
  end

  assign fetch_grant = do_fetch;

  // A list write into an empty list only sets the head and tail, and leaves the RAM alone.
  logic queue_to_ram;

  assign queue_to_ram = do_queue && !(queue_list[queue_head] && list_empty);

  // read that enters the first stage, whose fill comes two edges later
  assign read_grant = chain_read || do_fetch;
  assign read_queue = chain_read ? second_queue : fetch_queue;
  assign read_page = chain_read ? read_data : fetch_page;

  always_comb begin
    macro_enable = chain_read || do_pop || do_fetch || queue_to_ram;
    macro_write = queue_to_ram;
    macro_address = queue_list[queue_head] ? list_tail : queue_address[queue_head];
    macro_write_data = queue_data[queue_head];
    if (chain_read) begin
      macro_address = read_data;
    end else if (do_pop) begin
      macro_address = head_now;
    end else if (do_fetch) begin
      macro_address = fetch_page;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_op <= OP_NONE;
      second_op <= OP_NONE;
      first_emptied <= 1'b0;
      second_emptied <= 1'b0;
      second_killed <= 1'b0;
    end else begin
      second_killed <= first_op == OP_FETCH && cut_valid && first_queue == cut_queue && first_page == cut_page;
      if (chain_read || do_fetch) begin
        first_op <= OP_FETCH;
      end else if (do_pop) begin
        first_op <= OP_POP;
      end else begin
        first_op <= OP_NONE;
      end
      second_op <= first_op;
      first_emptied <= do_pop && list_count == 9'd1;
      second_emptied <= first_emptied;
    end
    first_queue <= chain_read ? second_queue : fetch_queue;
    first_page <= chain_read ? read_data : fetch_page;
    first_chain <= !chain_read && fetch_chain;
    second_queue <= first_queue;
    second_page <= first_page;
    second_chain <= first_chain;
    read_data <= macro_read_data;
  end

  // pages of a short aborted packet
  logic       abort_return;
  logic [1:0] abort_pages;
  logic       link_queued;

  assign abort_return = link_splice && link_count <= 7'd2;
  assign abort_pages = abort_return ? 2'(link_count) : 2'd0;
  assign link_queued = link_push && !abort_return;

  // cache after this cycle's allocation
  // Released pages enter the cache only below 14 entries, and a refill stops at 12. With the
  // aborted packet's pages, which the cache gave out, it then never holds more than 16.
  logic       cache_remove;
  logic [4:0] cache_left;

  assign cache_remove = allocate && from_cache;
  assign cache_left = cache_count - 5'(cache_remove);

  // staging output
  logic       stage_out;
  logic       stage_to_cache;
  logic       stage_to_list;
  logic [7:0] stage_page;

  assign stage_page = staged[stage_head];
  assign stage_out = stage_count != '0;
  assign stage_to_cache = stage_out && !do_pop && cache_left < 5'd14;
  assign stage_to_list = stage_out && !stage_to_cache && !link_queued && queue_used != 4'd8 && !do_pop;

  // cache update
  // An abort beat takes no page, so the aborted pages go above the insert of that cycle, and
  // their slot is worked out without the late allocate.
  logic       cache_insert;
  logic [7:0] insert_page;
  logic [4:0] return_slot;
  logic [4:0] cache_next;

  assign cache_insert = do_pop || stage_to_cache;
  assign insert_page = do_pop ? head_now : stage_page;
  assign return_slot = cache_count + 5'(do_pop || (stage_out && cache_count < 5'd14));
  assign cache_next = cache_left + 5'(cache_insert) + 5'(abort_pages);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cache_count <= '0;
      unused <= '0;
    end else begin
      if (cache_insert) begin
        cache[cache_left[3:0]] <= insert_page;
      end
      if (abort_return) begin
        cache[return_slot[3:0]] <= link_data;
      end
      if (abort_pages == 2'd2) begin
        cache[4'(return_slot + 5'd1)] <= link_address;
      end
      cache_count <= cache_next;
      if (allocate && !from_cache) begin
        unused <= unused + 9'd1;
      end
    end
  end

  // staging update
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_head <= '0;
      stage_tail <= '0;
      stage_count <= '0;
    end else begin
      if (release_valid) begin
        staged[stage_tail] <= release_first;
        if (release_count == 2'd2) begin
          staged[stage_tail + 2'd1] <= release_second;
        end
        stage_tail <= stage_tail + 2'(release_count);
      end
      if (stage_to_cache || stage_to_list) begin
        stage_head <= stage_head + 2'd1;
      end
      stage_count <= stage_count + (release_valid ? 3'(release_count) : 3'd0) - 3'(stage_to_cache || stage_to_list);
    end
  end

  // write queue and list
  logic queue_in;

  assign queue_in = link_queued || stage_to_list;

  always_ff @(posedge clk) begin
    if (queue_in) begin
      queue_address[queue_tail] <= link_queued ? link_address : stage_page;
      queue_data[queue_tail] <= link_queued ? link_data : stage_page;
      queue_count[queue_tail] <= link_count;
      queue_splice[queue_tail] <= link_queued && link_splice;
      queue_list[queue_tail] <= !link_queued || link_splice;
    end
  end

  // list writes at the tail
  logic list_push;
  logic list_splice;
  logic list_write;

  assign list_push = do_queue && queue_list[queue_head] && !queue_splice[queue_head];
  assign list_splice = do_queue && queue_splice[queue_head];
  assign list_write = list_push || list_splice;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_used <= '0;
      link_taken <= '0;
      link_written <= '0;
      list_count <= '0;
    end else begin
      if (queue_in) begin
        queue_tail <= queue_tail + 3'd1;
        link_taken <= link_taken + 6'd1;
      end
      if (do_queue) begin
        queue_head <= queue_head + 3'd1;
        link_written <= link_written + 6'd1;
      end
      queue_used <= queue_used + 4'(queue_in) - 4'(do_queue);
      list_count <= list_count + (list_push ? 9'd1 : 9'd0) + (list_splice ? 9'(queue_count[queue_head]) : 9'd0) - (do_pop ? 9'd1 : 9'd0);
    end
    if (list_write && list_empty) begin
      list_head <= queue_data[queue_head];
    end else begin
      list_head <= head_now;
    end
    if (list_write) begin
      list_tail <= queue_address[queue_head];
    end
  end

  // free pages
  logic [9:0] free_next;

  always_comb begin
    free_next = 10'(free_pages);
    if (reserve_valid) begin
      free_next = free_next - 10'(reserve_count);
    end
    if (return_valid) begin
      free_next = free_next + 10'(return_count);
    end
    if (release_valid) begin
      free_next = free_next + 10'(release_count);
    end
    if (list_splice) begin
      free_next = free_next + 10'(queue_count[queue_head]);
    end
    if (abort_return) begin
      free_next = free_next + 10'(abort_pages);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_pages <= 9'd256;
    end else begin
      free_pages <= free_next[8:0];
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
      assert (!(allocate && !from_cache && unused[8])) else $error("no page in the cache when one is needed");
      assert (!(release_valid && 4'(stage_count) + 4'(release_count) - 4'(stage_to_cache || stage_to_list) > 4'd4)) else $error("release staging overflow");
      assert (!(queue_in && queue_used == 4'd8 && !do_queue)) else $error("link write queue overflow");
      assert (!(link_queued && stage_to_list)) else $error("two link writes queued in one cycle");
      assert (free_next <= 10'd256) else $error("free page count out of range");
      assert (!(abort_return && allocate)) else $error("aborted pages returned in a cycle that takes a page");
      assert (cache_next <= 5'd16) else $error("free-page cache overflow");
    end
  end

endmodule
