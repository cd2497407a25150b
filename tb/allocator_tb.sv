// Unit testbench of the page allocator: random packets, aborts, releases and fetches
`timescale 1ns/1ps

module allocator_tb;

  localparam int QUEUES = 48;
  localparam int STREAMS = 6;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #0.5 clk = !clk;

  // writer side
  logic       reserve_valid = 1'b0;
  logic [6:0] reserve_count = '0;
  logic       return_valid = 1'b0;
  logic [6:0] return_count = '0;
  logic       allocate = 1'b0;
  logic [7:0] allocated_page;
  logic [8:0] free_pages;
  logic       link_push = 1'b0;
  logic       link_splice = 1'b0;
  logic [7:0] link_address = '0;
  logic [7:0] link_chain = '0;
  logic [7:0] link_data;
  logic [6:0] link_count = '0;
  logic [5:0] link_taken;
  logic [5:0] link_written;
  logic       link_drain = 1'b0;

  // The page that an allocation takes is linked in the same cycle, as in the writer.
  assign link_data = allocate ? allocated_page : link_chain;

  // read scheduler side
  logic       release_valid = 1'b0;
  logic [1:0] release_count = '0;
  logic [7:0] release_first = '0;
  logic [7:0] release_second = '0;

  // queue table side
  logic       fetch_valid = 1'b0;
  logic [5:0] fetch_queue = '0;
  logic [7:0] fetch_page = '0;
  logic       fetch_chain = 1'b0;
  logic       fetch_grant;
  logic       fill_valid;
  logic [5:0] fill_queue;
  logic [7:0] fill_page;
  logic [7:0] fill_link;
  logic       fetch_done;
  logic       read_grant;
  logic [5:0] read_queue;
  logic [7:0] read_page;

  // no abort cuts a fetch here
  logic       cut_valid = 1'b0;
  logic [5:0] cut_queue = '0;
  logic [7:0] cut_page = '0;

  logic       macro_enable;
  logic       macro_write;
  logic [7:0] macro_address;
  logic [7:0] macro_write_data;
  logic [7:0] macro_read_data;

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
    .link_drain      (link_drain),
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
    .macro_enable    (macro_enable),
    .macro_write     (macro_write),
    .macro_address   (macro_address),
    .macro_write_data(macro_write_data),
    .macro_read_data (macro_read_data)
  );

  link_ram u_link_ram (
    .clk       (clk),
    .enable    (macro_enable),
    .write     (macro_write),
    .address   (macro_address),
    .write_data(macro_write_data),
    .read_data (macro_read_data)
  );

  // pages the testbench holds: stream pages of each queue, oldest first, and the open packet's
  // Each stream is a ring of pages, because Verilator 5.046 reads a wrong value from
  // pop_front on a queue that is an array element.
  bit     held [256];
  int     ring [STREAMS][256];
  int     ring_first [STREAMS];
  int     ring_size [STREAMS];
  int     chain [$];
  int     errors = 0;
  int     given = 0;
  int     spliced = 0;
  int     returned = 0;
  longint cycle = 0;

  function automatic int oldest(int queue);
    return ring[queue][ring_first[queue]];
  endfunction

  function automatic int newest(int queue);
    return ring[queue][(ring_first[queue] + ring_size[queue] - 1) % 256];
  endfunction

  function automatic void append(int queue, int page);
    ring[queue][(ring_first[queue] + ring_size[queue]) % 256] = page;
    ring_size[queue]++;
  endfunction

  function automatic int take_oldest(int queue);
    int page = oldest(queue);
    ring_first[queue] = (ring_first[queue] + 1) % 256;
    ring_size[queue]--;
    return page;
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("ALLOCATOR ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // every page not held is in the cache, the staging register, the list or the counter's
  // range, exactly once
  task automatic inventory();
    int seen [256];
    int page;
    int count;
    foreach (seen[p]) seen[p] = 0;
    for (int k = 0; k < int'(u_allocator.cache_count); k++) begin
      seen[u_allocator.cache[k]]++;
    end
    for (int k = 0; k < int'(u_allocator.stage_count); k++) begin
      seen[u_allocator.staged[2'(int'(u_allocator.stage_head) + k)]]++;
    end
    page = u_allocator.list_head;
    for (int k = 0; k < int'(u_allocator.list_count); k++) begin
      seen[page]++;
      page = u_link_ram.u_ram.mem[page][7:0];
    end
    for (int p = int'(u_allocator.unused); p < 256; p++) begin
      seen[p]++;
    end
    count = 0;
    foreach (held[p]) begin
      if (held[p]) count++;
      if (seen[p] != (held[p] ? 0 : 1)) begin
        fail($sformatf("page %0d seen %0d times among the free pages, held %0d", p, seen[p], held[p]));
      end
    end
    if (int'(free_pages) != 256 - count) begin
      fail($sformatf("free pages %0d with %0d pages held", free_pages, count));
    end
  endtask

  // allocation check, before the edge moves the cache
  always @(posedge clk) begin
    if (reset_n && allocate) begin
      if (held[allocated_page]) begin
        fail($sformatf("page %0d given out while held", allocated_page));
      end
    end
  end

  // one packet of the writer: reserve, take its pages over its beats, then end or abort
  task automatic packet(int queue, int pages, bit abort, int abort_after);
    int start;
    int taken = 0;
    int beats = (abort ? abort_after : pages) * 2 + 1 + $urandom_range(0, 2);
    start = newest(queue);
    chain.delete();
    @(negedge clk);
    reserve_valid = 1'b1;
    reserve_count = 7'(pages);
    for (int beat = 0; beat < beats; beat++) begin
      if (beat > 0) begin
        @(negedge clk);
        reserve_valid = 1'b0;
        if (allocate) held[chain[$]] = 1'b1;
      end
      allocate = 1'b0;
      link_push = 1'b0;
      if (beat % 2 == 0 && taken < (abort ? abort_after : pages)) begin
        allocate = 1'b1;
        link_push = 1'b1;
        link_address = 8'(taken == 0 ? start : chain[$]);
        #0.1;
        chain.push_back(int'(allocated_page));
        taken++;
        given++;
      end
    end
    @(negedge clk);
    reserve_valid = 1'b0;
    if (allocate) held[chain[$]] = 1'b1;
    allocate = 1'b0;
    link_push = 1'b0;
    if (abort) begin
      link_push = taken != 0;
      link_splice = taken != 0;
      link_address = 8'(taken != 0 ? chain[$] : 0);
      link_chain = 8'(taken != 0 ? chain[0] : 0);
      link_count = 7'(taken);
      return_valid = 1'b1;
      return_count = 7'(pages - taken);
      @(posedge clk);
      #0.1;
      foreach (chain[k]) held[chain[k]] = 1'b0;
      if (taken > 2) spliced++;
      else if (taken > 0) returned++;
      @(negedge clk);
      link_push = 1'b0;
      link_splice = 1'b0;
      return_valid = 1'b0;
    end else begin
      foreach (chain[k]) append(queue, chain[k]);
    end
  endtask

  // cells of the read scheduler: one release at the last beat, two pages only after 4 beats
  task automatic cells(int count, int only = -1);
    int beats;
    int pages;
    int queue;
    int page;
    for (int c = 0; c < count; c++) begin
      beats = $urandom_range(1, 8);
      queue = only >= 0 ? only : $urandom_range(0, STREAMS - 1);
      pages = $urandom_range(0, beats >= 4 ? 2 : 1);
      if (ring_size[queue] <= pages) pages = ring_size[queue] - 1;
      repeat (beats - 1) @(negedge clk);
      @(negedge clk);
      if (pages > 0) begin
        release_valid = 1'b1;
        release_count = 2'(pages);
        page = take_oldest(queue);
        release_first = 8'(page);
        held[page] = 1'b0;
        if (pages == 2) begin
          page = take_oldest(queue);
          release_second = 8'(page);
          held[page] = 1'b0;
        end
        @(negedge clk);
        release_valid = 1'b0;
      end
    end
  endtask

  // fetches and the completion's stop at random
  bit traffic = 1'b0;

  always @(negedge clk) begin
    fetch_valid <= traffic && $urandom_range(0, 3) == 0;
    fetch_page <= 8'($urandom);
    fetch_queue <= 6'($urandom_range(0, QUEUES - 1));
    fetch_chain <= 1'($urandom);
    link_drain <= traffic && $urandom_range(0, 9) == 0;
  end

  // cases that the run must meet
  int refill_then_write = 0;
  int full_returns = 0;
  int highest_queue = 0;

  always @(posedge clk) begin
    cycle++;
    if (reset_n) begin
      if (u_allocator.first_emptied && u_allocator.list_write) refill_then_write++;
      if (u_allocator.abort_return && u_allocator.cache_next >= 5'd15) full_returns++;
      if (int'(u_allocator.queue_used) > highest_queue) highest_queue = int'(u_allocator.queue_used);
    end
  end

  // Each round holds about `target` pages, so that few pages go round the cache and the list
  // and the list often runs empty.
  task automatic rounds_of_traffic(int rounds);
    int target;
    int held_count;
    for (int round = 0; round < rounds; round++) begin
      target = $urandom_range(180, 245);
      for (int step = 0; step < 400; step++) begin
        held_count = 0;
        foreach (held[p]) if (held[p]) held_count++;
        fork
          begin
            automatic int queue = $urandom_range(0, STREAMS - 1);
            automatic int pages = $urandom_range(0, 4);
            automatic bit abort = $urandom_range(0, 2) != 0;
            if (int'(free_pages) >= pages + 8 && held_count + pages <= target) begin
              packet(queue, pages, abort, $urandom_range(0, pages));
            end else begin
              @(negedge clk);
            end
          end
          begin
            if (held_count > target - 20) cells($urandom_range(1, 3));
          end
        join
      end
      traffic = 1'b0;
      repeat (40) @(negedge clk);
      inventory();
      traffic = 1'b1;
    end
  endtask

  int seed;
  int rounds;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 20;
    void'($urandom(seed));
    foreach (held[p]) held[p] = 1'b0;
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (4) @(negedge clk);

    // one page per stream, as a queue keeps its last page
    for (int q = 0; q < STREAMS; q++) begin
      @(negedge clk);
      reserve_valid = 1'b1;
      reserve_count = 7'd1;
      allocate = 1'b1;
      #0.1;
      ring_first[q] = 0;
      ring_size[q] = 0;
      append(q, int'(allocated_page));
      @(negedge clk);
      held[oldest(q)] = 1'b1;
      reserve_valid = 1'b0;
      allocate = 1'b0;
    end
    traffic = 1'b1;
    rounds_of_traffic(rounds);

    // everything back but each stream's last page
    traffic = 1'b0;
    for (int q = 0; q < STREAMS; q++) begin
      while (ring_size[q] > 1) cells(1, q);
    end
    repeat (40) @(negedge clk);
    inventory();
    $display("ALLOCATOR %0d pages given, %0d short aborts returned, %0d spliced, %0d cycles",
             given, returned, spliced, cycle);
    $display("ALLOCATOR %0d list writes behind a refill that emptied the list, %0d returns into a cache of 15 or 16, link write queue up to %0d",
             refill_then_write, full_returns, highest_queue);
    if (refill_then_write == 0) fail("no list write behind a refill that emptied the list");
    if (full_returns == 0) fail("no return into a cache of 15 or 16");
    if (errors == 0) $display("ALLOCATOR PASS");
    else $display("ALLOCATOR FAIL: %0d errors", errors);
    $finish;
  end

endmodule
