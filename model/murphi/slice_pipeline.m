-- Link slice pipeline, one rule firing per clock edge

const
  QUEUE_COUNT : 2;
  PAGE_COUNT : 3;
  BANK_COUNT : 4;
  LINE_UNITS : 2;
  PAGE_UNITS : BANK_COUNT * LINE_UNITS;
  POSITION_MOD : 16;
  PACKET_MIN : 3;
  PACKET_MAX : 4;
  MAX_CELL : 2;
  MAX_QUEUED : PAGE_COUNT * PAGE_UNITS;

  BUFFER_DEPTH : 4;
  PREFER_LEVEL : 2;
  STOP_LEVEL : 3;

  -- The cache keeps at most one page after a push, so the free list is used
  -- even with three pages. It never fills, as it holds every page.
  CACHE_SIZE : PAGE_COUNT + 1;
  PUSH_LEVEL : 2;
  LINK_QUEUE_DEPTH : 2;
  DONE_DEPTH : 2;
  -- packets per run, to keep the run within five minutes
  PACKET_BUDGET : 6;
  SOP_CHOICES : QUEUE_COUNT * (PACKET_MAX - PACKET_MIN + 1);

type
  queue_t : 0..QUEUE_COUNT-1;
  page_t : 0..PAGE_COUNT-1;
  bank_t : 0..BANK_COUNT-1;
  unit_t : 0..LINE_UNITS-1;
  position_t : 0..POSITION_MOD-1;
  offset_t : 0..PAGE_UNITS;
  size_t : PACKET_MIN..PACKET_MAX;
  queued_t : 0..MAX_QUEUED;
  level_t : 0..BUFFER_DEPTH;
  slot_t : 1..BUFFER_DEPTH;
  cache_count_t : 0..CACHE_SIZE;
  cache_slot_t : 1..CACHE_SIZE;
  link_slot_t : 1..LINK_QUEUE_DEPTH;
  done_slot_t : 1..DONE_DEPTH;
  beats_t : 1..MAX_CELL;

  -- content of one unit: the queue and stream position it was written for
  data_t : record
    queue : queue_t;
    position : position_t;
  end;

  -- Line write or merge. A merge writes the units from low up and keeps the
  -- ones below, which belong to the previous packet of the queue.
  entry_t : record
    page : page_t;
    queue : queue_t;
    start : position_t;
    low : unit_t;
    high : unit_t;
    read_done : boolean;
  end;

  buffer_t : record
    count : level_t;
    entry : array [slot_t] of entry_t;
  end;

  link_write_t : record
    page : page_t;
    next : page_t;
  end;

  done_t : record
    queue : queue_t;
    size : size_t;
    wait : array [bank_t] of level_t;
    link_wait : 0..LINK_QUEUE_DEPTH;
    page_valid : boolean;
    page : page_t;
    first : boolean;
  end;

  queue_state_t : record
    queued : queued_t;
    head_valid : boolean;
    head_page : page_t;
    head_offset : offset_t;
    head_position : position_t;
    next_valid : boolean;
    next_page : page_t;
    after_valid : boolean;
    after_page : page_t;
    tail_valid : boolean;
    tail_page : page_t;
    tail_offset : offset_t;
    tail_position : position_t;
    done_tail : page_t;
    held : 0..PAGE_COUNT;
  end;

  writer_t : record
    active : boolean;
    drop : boolean;
    queue : queue_t;
    size : size_t;
    start : position_t;
    reserve : 0..1;
    new_valid : boolean;
    new_page : page_t;
    old_tail_valid : boolean;
    old_tail_page : page_t;
    old_tail_offset : offset_t;
  end;

  cell_t : record
    active : boolean;
    queue : queue_t;
    start : position_t;
    base_offset : offset_t;
    units : 0..LINE_UNITS*MAX_CELL;
    beats : beats_t;
    beat : 0..MAX_CELL-1;
    page : array [0..1] of page_t;
    pages : 1..2;
  end;

  link_read_t : record
    active : boolean;
    pop : boolean;
    queue : queue_t;
    page : page_t;
  end;

var
  memory : array [page_t] of array [bank_t] of array [unit_t] of data_t;
  link : array [page_t] of page_t;

  queue : array [queue_t] of queue_state_t;
  owner_valid : array [page_t] of boolean;
  owner : array [page_t] of queue_t;

  unused_next : 0..PAGE_COUNT;
  cache_count : cache_count_t;
  cache : array [cache_slot_t] of page_t;
  list_count : 0..PAGE_COUNT;
  list_head : page_t;
  reserved : 0..PAGE_COUNT;

  buffer : array [bank_t] of buffer_t;
  link_count : 0..LINK_QUEUE_DEPTH;
  link_queue : array [link_slot_t] of link_write_t;
  link_read : link_read_t;
  done_count : 0..DONE_DEPTH;
  done : array [done_slot_t] of done_t;

  writer : writer_t;
  cell : cell_t;
  select_valid : boolean;
  select_queue : queue_t;
  pointer : queue_t;
  packets_left : 0..PACKET_BUDGET;

-- helpers

function add(position : position_t; amount : 0..POSITION_MOD) : position_t;
begin
  return (position + amount) % POSITION_MOD;
end;

function distance(from : position_t; until : position_t) : position_t;
begin
  return (until + POSITION_MOD - from) % POSITION_MOD;
end;

function min(a : 0..63; b : 0..63) : 0..63;
begin
  if a < b then return a; else return b; endif;
end;

function free_pages() : 0..PAGE_COUNT*2;
begin
  return cache_count + list_count + (PAGE_COUNT - unused_next);
end;

procedure clear_entry(var e : entry_t);
begin
  undefine e;
end;

procedure clear_page(p : page_t);
begin
  for b : bank_t do
    for u : unit_t do
      undefine memory[p][b][u];
    endfor;
  endfor;
end;

-- ownership

procedure take_page(p : page_t; q : queue_t);
begin
  assert !owner_valid[p] "allocated page is already held";
  owner_valid[p] := true;
  owner[p] := q;
  queue[q].held := queue[q].held + 1;
end;

procedure push_cache(p : page_t);
begin
  if cache_count = CACHE_SIZE then
    error "free page cache overflow";
  endif;
  cache_count := cache_count + 1;
  cache[cache_count] := p;
end;

procedure release_page(p : page_t);
var q : queue_t;
begin
  assert owner_valid[p] "freed page is not held";
  q := owner[p];
  owner_valid[p] := false;
  undefine owner[p];
  queue[q].held := queue[q].held - 1;
  clear_page(p);
  undefine link[p];
  push_cache(p);
end;

-- Allocation takes the cache first, then the never-used counter. The free
-- list reaches allocation only through the cache prefetch.
procedure allocate(q : queue_t; var p : page_t);
begin
  if cache_count > 0 then
    p := cache[1];
    for i := 1 to CACHE_SIZE - 1 do
      if i < cache_count then
        cache[i] := cache[i+1];
      else
        undefine cache[i];
      endif;
    endfor;
    undefine cache[CACHE_SIZE];
    cache_count := cache_count - 1;
  elsif unused_next < PAGE_COUNT then
    p := unused_next;
    unused_next := unused_next + 1;
  else
    error "reserved page not available at allocation";
  endif;
  assert reserved > 0 "allocation without reservation";
  reserved := reserved - 1;
  take_page(p, q);
end;

-- write buffers

procedure queue_line(q : queue_t; p : page_t; b : bank_t; start : position_t;
                     low : unit_t; high : unit_t);
var n : level_t;
begin
  n := buffer[b].count;
  if n = BUFFER_DEPTH then
    error "write buffer overflow";
  endif;
  n := n + 1;
  buffer[b].count := n;
  buffer[b].entry[n].page := p;
  buffer[b].entry[n].queue := q;
  buffer[b].entry[n].start := start;
  buffer[b].entry[n].low := low;
  buffer[b].entry[n].high := high;
  buffer[b].entry[n].read_done := false;
end;

procedure pop_buffer(b : bank_t);
begin
  for i := 1 to BUFFER_DEPTH - 1 do
    if i < buffer[b].count then
      buffer[b].entry[i] := buffer[b].entry[i+1];
    else
      clear_entry(buffer[b].entry[i]);
    endif;
  endfor;
  clear_entry(buffer[b].entry[BUFFER_DEPTH]);
  buffer[b].count := buffer[b].count - 1;
  for d : done_slot_t do
    if d <= done_count & done[d].wait[b] > 0 then
      done[d].wait[b] := done[d].wait[b] - 1;
    endif;
  endfor;
end;

procedure queue_link(page : page_t; next : page_t);
begin
  if link_count = LINK_QUEUE_DEPTH then
    error "link write queue overflow";
  endif;
  link_count := link_count + 1;
  link_queue[link_count].page := page;
  link_queue[link_count].next := next;
end;

procedure pop_link();
begin
  link[link_queue[1].page] := link_queue[1].next;
  for i := 1 to LINK_QUEUE_DEPTH - 1 do
    if i < link_count then
      link_queue[i] := link_queue[i+1];
    else
      undefine link_queue[i];
    endif;
  endfor;
  undefine link_queue[LINK_QUEUE_DEPTH];
  link_count := link_count - 1;
  for d : done_slot_t do
    if d <= done_count & done[d].link_wait > 0 then
      done[d].link_wait := done[d].link_wait - 1;
    endif;
  endfor;
end;

-- Look-ahead. The next page and the page after it are known to the queue
-- table. A new page joins them when the writer links it behind the tail
-- page and the tail page ends the look-ahead. The rest are read from the
-- link RAM whenever the chain of added packets goes on beyond them.
function lookahead_end(q : queue_t) : page_t;
begin
  if queue[q].after_valid then return queue[q].after_page; endif;
  if queue[q].next_valid then return queue[q].next_page; endif;
  return queue[q].head_page;
end;

function lookahead_has(q : queue_t; p : page_t) : boolean;
begin
  return queue[q].head_valid
         & (queue[q].head_page = p
            | (queue[q].next_valid & queue[q].next_page = p)
            | (queue[q].after_valid & queue[q].after_page = p));
end;

procedure take_link(q : queue_t; tail : page_t; page : page_t);
begin
  if queue[q].head_valid & !queue[q].after_valid & lookahead_end(q) = tail then
    if queue[q].next_valid then
      queue[q].after_valid := true;
      queue[q].after_page := page;
    else
      queue[q].next_valid := true;
      queue[q].next_page := page;
    endif;
  endif;
end;

-- Writer: put the lines of stream units first..last of the packet in
-- progress into the bank buffers. A line that starts a page takes the
-- packet's new page and links it behind the tail page.
procedure write_units(first : position_t; last : position_t);
var
  q : queue_t;
  position : position_t;
  line_start : position_t;
  offset : offset_t;
  page : page_t;
  bank : bank_t;
  low : unit_t;
  high : unit_t;
  count : 0..POSITION_MOD;
begin
  q := writer.queue;
  position := first;
  count := distance(first, last) + 1;
  while count > 0 do
    line_start := position - position % LINE_UNITS;
    low := position % LINE_UNITS;
    if distance(position, last) + 1 >= LINE_UNITS - low then
      high := LINE_UNITS - 1;
    else
      high := low + distance(position, last);
    endif;

    if !queue[q].tail_valid | queue[q].tail_offset = PAGE_UNITS then
      if !writer.new_valid then
        allocate(q, page);
        writer.new_valid := true;
        writer.new_page := page;
        writer.reserve := 0;
        if queue[q].tail_valid then
          queue_link(queue[q].tail_page, page);
          take_link(q, queue[q].tail_page, page);
        endif;
      endif;
      queue[q].tail_valid := true;
      queue[q].tail_page := writer.new_page;
      queue[q].tail_offset := 0;
    endif;

    page := queue[q].tail_page;
    offset := queue[q].tail_offset;
    bank := offset / LINE_UNITS;
    queue_line(q, page, bank, line_start, low, high);

    queue[q].tail_offset := offset + (high - low + 1);
    queue[q].tail_position := add(position, high - low + 1);
    count := count - (high - low + 1);
    position := add(position, high - low + 1);
  endwhile;
end;

procedure finish_packet();
var
  n : 0..DONE_DEPTH;
  q : queue_t;
begin
  q := writer.queue;
  if done_count = DONE_DEPTH then
    error "completion queue overflow";
  endif;
  n := done_count + 1;
  done_count := n;
  done[n].queue := q;
  done[n].size := writer.size;
  for b : bank_t do
    done[n].wait[b] := buffer[b].count;
  endfor;
  done[n].link_wait := link_count;
  done[n].page_valid := writer.new_valid;
  if writer.new_valid then
    done[n].page := writer.new_page;
  else
    undefine done[n].page;
  endif;
  done[n].first := writer.old_tail_valid = false;
end;

procedure clear_writer();
begin
  undefine writer;
  writer.active := false;
end;

-- An aborted packet gives back its tail, its page and its reservation.
-- Its lines may still sit in the buffers, and they are written to a page
-- that is free again. Their units lie beyond the queue's bytes.
procedure abort_packet();
var q : queue_t;
begin
  q := writer.queue;
  queue[q].tail_valid := writer.old_tail_valid;
  if writer.old_tail_valid then
    queue[q].tail_page := writer.old_tail_page;
    queue[q].tail_offset := writer.old_tail_offset;
  else
    undefine queue[q].tail_page;
    undefine queue[q].tail_offset;
  endif;
  queue[q].tail_position := writer.start;
  reserved := reserved - writer.reserve;
  if writer.new_valid then
    -- the table gives back the link that it took for the page
    if writer.old_tail_valid & queue[q].head_valid then
      if queue[q].head_page = writer.old_tail_page then
        queue[q].next_valid := false;
        undefine queue[q].next_page;
        queue[q].after_valid := false;
        undefine queue[q].after_page;
      elsif queue[q].next_valid & queue[q].next_page = writer.old_tail_page then
        queue[q].after_valid := false;
        undefine queue[q].after_page;
      endif;
    endif;
    release_page(writer.new_page);
  endif;
end;

-- queue table

procedure clear_queue(q : queue_t);
begin
  undefine queue[q];
  queue[q].queued := 0;
  queue[q].head_valid := false;
  queue[q].next_valid := false;
  queue[q].after_valid := false;
  queue[q].tail_valid := false;
  queue[q].tail_position := 0;
  queue[q].head_position := 0;
  queue[q].held := 0;
end;

function needs_fetch(q : queue_t) : boolean;
begin
  return queue[q].head_valid & !queue[q].after_valid
         & !lookahead_has(q, queue[q].done_tail)
         & !(link_read.active & !link_read.pop & link_read.queue = q);
end;

procedure complete_packet();
var
  q : queue_t;
begin
  q := done[1].queue;
  if done[1].first then
    queue[q].head_valid := true;
    queue[q].head_page := done[1].page;
    queue[q].head_offset := 0;
  endif;
  if done[1].page_valid then
    queue[q].done_tail := done[1].page;
  endif;
  if queue[q].queued + done[1].size > MAX_QUEUED then
    error "queued bytes beyond the model's range";
  endif;
  queue[q].queued := queue[q].queued + done[1].size;
  for i := 1 to DONE_DEPTH - 1 do
    if i < done_count then
      done[i] := done[i+1];
    else
      undefine done[i];
    endif;
  endfor;
  undefine done[DONE_DEPTH];
  done_count := done_count - 1;
end;

-- read side

-- Page of the cell (0 head, 1 next) that holds a unit position relative to
-- the start of the head page.
function line_page(relative : 0..15) : 0..3;
begin
  return relative / PAGE_UNITS;
end;

procedure read_line(relative : 0..15);
var
  page : page_t;
  bank : bank_t;
  q : queue_t;
begin
  q := cell.queue;
  if line_page(relative) >= cell.pages then
    error "cell reads a page it does not know";
  endif;
  page := cell.page[line_page(relative)];
  bank := (relative % PAGE_UNITS) / LINE_UNITS;
  assert owner_valid[page] & owner[page] = q "cell reads a page its queue does not hold";
  for u : unit_t do
    -- only units that hold queued bytes are checked; the rest go out as zero
    if relative + u >= cell.base_offset
       & relative + u < cell.base_offset + cell.units then
      for s : slot_t do
        if s <= buffer[bank].count & buffer[bank].entry[s].page = page
           & buffer[bank].entry[s].low <= u & u <= buffer[bank].entry[s].high then
          error "cell reads a line still in a write buffer";
        endif;
      endfor;
      if isundefined(memory[page][bank][u].queue) then
        error "cell reads a unit never written since reset or freed";
      endif;
      assert memory[page][bank][u].queue = q "cell reads another queue's data";
      assert memory[page][bank][u].position = add(cell.start, relative + u - cell.base_offset)
        "cell reads the wrong byte of its stream";
      -- a byte is sent once, so the model forgets it after the read
      undefine memory[page][bank][u];
    endif;
  endfor;
end;

-- Lines of beat k, relative to the head page start, that hold queued units.
procedure read_beat(var banks_read : array [bank_t] of boolean);
var
  first_line : 0..15;
  line : 0..15;
  last_unit : 0..15;
begin
  first_line := cell.base_offset - cell.base_offset % LINE_UNITS;
  last_unit := cell.base_offset + cell.units - 1;
  if cell.beat = 0 then
    line := first_line;
    if line <= last_unit then
      read_line(line);
      banks_read[(line % PAGE_UNITS) / LINE_UNITS] := true;
    endif;
    if cell.base_offset % LINE_UNITS != 0 then
      line := first_line + LINE_UNITS;
      if line <= last_unit then
        read_line(line);
        banks_read[(line % PAGE_UNITS) / LINE_UNITS] := true;
      endif;
    endif;
  else
    line := first_line + LINE_UNITS * cell.beat;
    if cell.base_offset % LINE_UNITS != 0 then
      line := line + LINE_UNITS;
    endif;
    if line <= last_unit then
      read_line(line);
      banks_read[(line % PAGE_UNITS) / LINE_UNITS] := true;
    endif;
  endif;
end;

-- Bank that beat 0 of a cell of queue q reads first.
function first_bank(q : queue_t) : bank_t;
begin
  return (queue[q].head_offset % PAGE_UNITS) / LINE_UNITS;
end;

function can_start(q : queue_t) : boolean;
begin
  return queue[q].queued > 0 & queue[q].head_valid;
end;

procedure reset_slice();
begin
  for q : queue_t do
    clear_queue(q);
  endfor;
  for p : page_t do
    owner_valid[p] := false;
    undefine owner[p];
  endfor;
  unused_next := 0;
  cache_count := 0;
  undefine cache;
  list_count := 0;
  undefine list_head;
  reserved := 0;
  for b : bank_t do
    buffer[b].count := 0;
    undefine buffer[b].entry;
  endfor;
  link_count := 0;
  undefine link_queue;
  undefine link_read;
  link_read.active := false;
  done_count := 0;
  undefine done;
  clear_writer();
  undefine cell;
  cell.active := false;
  select_valid := false;
  undefine select_queue;
  pointer := 0;
end;

startstate
begin
  -- SRAM contents after power-up or a reset are unknown
  undefine memory;
  undefine link;
  reset_slice();
  packets_left := PACKET_BUDGET;
end;

-- One clock edge. The feed offers nothing, the first beat of a packet
-- (queue and size), or the last beat with or without an abort, which
-- follows the first beat at once. The link either has credit for a whole
-- cell or none.
ruleset feed : 0..SOP_CHOICES+2;
        credit : boolean do
rule "edge"
  (writer.active -> feed > SOP_CHOICES)
  & (!writer.active -> feed <= SOP_CHOICES)
  & (feed >= 1 & feed <= SOP_CHOICES -> packets_left > 0)
==>
var
  banks_read : array [bank_t] of boolean;
  q : queue_t;
  size : size_t;
  need : 0..1;
  room : offset_t;
  beats : 0..MAX_CELL;
  cap : 0..MAX_CELL;
  units : 0..LINE_UNITS*MAX_CELL;
  advance : 0..15;
  deciding : boolean;
  blocked : boolean;
  preferred : boolean;
  candidate : queue_t;
  old_page : page_t;
begin
  for b : bank_t do
    banks_read[b] := false;
  endfor;

  -- link RAM read data from the previous edge
  if link_read.active then
    if isundefined(link[link_read.page]) then
      error "link RAM read returns a link not written since reset";
    endif;
    if link_read.pop then
      list_head := link[link_read.page];
    else
      q := link_read.queue;
      if queue[q].head_valid & queue[q].head_page = link_read.page then
        queue[q].next_valid := true;
        queue[q].next_page := link[link_read.page];
      elsif queue[q].next_valid & queue[q].next_page = link_read.page then
        queue[q].after_valid := true;
        queue[q].after_page := link[link_read.page];
      else
        error "look-ahead read returns for a page the head has left";
      endif;
    endif;
    undefine link_read;
    link_read.active := false;
  endif;

  -- cell reads win their banks
  deciding := !cell.active;
  if cell.active then
    read_beat(banks_read);
    if cell.beat = cell.beats - 1 then
      -- a page passed by the cell is freed after the cell's last beat
      if cell.pages = 2 then
        release_page(cell.page[0]);
      endif;
      undefine cell;
      cell.active := false;
      deciding := true;
    else
      cell.beat := cell.beat + 1;
    endif;
  endif;

  -- bank buffers write in cycles without a read
  for b : bank_t do
    if !banks_read[b] & buffer[b].count > 0 then
      if buffer[b].entry[1].low > 0 & !buffer[b].entry[1].read_done then
        buffer[b].entry[1].read_done := true;
      else
        -- A line of an aborted packet can land in a page that is free again.
        -- Free pages hold no defined data in the model, so it is dropped.
        for u : unit_t do
          if buffer[b].entry[1].low <= u & u <= buffer[b].entry[1].high
             & owner_valid[buffer[b].entry[1].page] then
            memory[buffer[b].entry[1].page][b][u].queue := buffer[b].entry[1].queue;
            memory[buffer[b].entry[1].page][b][u].position :=
              add(buffer[b].entry[1].start, u);
          endif;
        endfor;
        pop_buffer(b);
      endif;
    endif;
  endfor;

  -- decision
  if deciding & credit & select_valid then
    q := select_queue;
    blocked := exists b : bank_t do buffer[b].count >= STOP_LEVEL endexists;
    if can_start(q) & !blocked then
      cap := min(MAX_CELL, queue[q].queued / LINE_UNITS);
      if cap < 1 then cap := 1; endif;
      beats := cap;
      units := min(queue[q].queued, LINE_UNITS * beats);

      cell.active := true;
      cell.queue := q;
      cell.start := queue[q].head_position;
      cell.base_offset := queue[q].head_offset;
      cell.units := units;
      cell.beats := beats;
      cell.beat := 0;
      cell.page[0] := queue[q].head_page;
      cell.pages := 1;
      undefine cell.page[1];

      advance := queue[q].head_offset + units;
      if advance > PAGE_UNITS then
        if !queue[q].next_valid then
          error "cell needs the next page before it is known";
        endif;
        cell.page[1] := queue[q].next_page;
        cell.pages := 2;
        queue[q].head_page := queue[q].next_page;
        queue[q].head_offset := advance - PAGE_UNITS;
        queue[q].next_valid := queue[q].after_valid;
        if queue[q].after_valid then
          queue[q].next_page := queue[q].after_page;
        else
          undefine queue[q].next_page;
        endif;
        queue[q].after_valid := false;
        undefine queue[q].after_page;
      else
        queue[q].head_offset := advance;
      endif;
      queue[q].head_position := add(queue[q].head_position, units);
      queue[q].queued := queue[q].queued - units;
      pointer := q;
    endif;
  endif;

  -- selection for the next edge, avoiding a bank with a long buffer
  select_valid := false;
  undefine select_queue;
  preferred := false;
  for i := 1 to QUEUE_COUNT do
    candidate := (pointer + i) % QUEUE_COUNT;
    if can_start(candidate)
       & !(cell.active & cell.queue = candidate) then
      if buffer[first_bank(candidate)].count < PREFER_LEVEL then
        if !preferred then
          select_valid := true;
          select_queue := candidate;
          preferred := true;
        endif;
      elsif !select_valid then
        select_valid := true;
        select_queue := candidate;
      endif;
    endif;
  endfor;

  -- completion, oldest packet first
  if done_count > 0 then
    if done[1].link_wait = 0
       & forall b : bank_t do done[1].wait[b] = 0 endforall then
      complete_packet();
    endif;
  endif;

  -- one link RAM access: head look-ahead, free list pop, link write, push
  if exists i : queue_t do needs_fetch(i) endexists then
    for i : queue_t do
      if !link_read.active & needs_fetch(i) then
        link_read.active := true;
        link_read.pop := false;
        link_read.queue := i;
        link_read.page := lookahead_end(i);
      endif;
    endfor;
  elsif cache_count = 0 & list_count > 0 & !link_read.active then
    -- the last page of the list needs no read
    push_cache(list_head);
    if list_count > 1 then
      link_read.active := true;
      link_read.pop := true;
      link_read.page := list_head;
      undefine link_read.queue;
    endif;
    undefine list_head;
    list_count := list_count - 1;
  elsif link_count > 0 then
    pop_link();
  elsif cache_count >= PUSH_LEVEL then
    if list_count > 0 then
      link[cache[cache_count]] := list_head;
    else
      undefine link[cache[cache_count]];
    endif;
    list_head := cache[cache_count];
    undefine cache[cache_count];
    cache_count := cache_count - 1;
    list_count := list_count + 1;
  endif;

  -- feed beat
  if feed > 0 & feed <= SOP_CHOICES then
    packets_left := packets_left - 1;
    q := (feed - 1) % QUEUE_COUNT;
    size := PACKET_MIN + (feed - 1) / QUEUE_COUNT;
    undefine writer;
    writer.active := true;
    writer.queue := q;
    writer.size := size;
    writer.start := queue[q].tail_position;
    writer.new_valid := false;
    undefine writer.new_page;
    writer.old_tail_valid := queue[q].tail_valid;
    if queue[q].tail_valid then
      writer.old_tail_page := queue[q].tail_page;
      writer.old_tail_offset := queue[q].tail_offset;
      room := PAGE_UNITS - queue[q].tail_offset;
    else
      undefine writer.old_tail_page;
      undefine writer.old_tail_offset;
      room := 0;
    endif;
    if size > room then need := 1; else need := 0; endif;
    writer.drop := need > free_pages() - reserved;
    if writer.drop then
      writer.reserve := 0;
    else
      writer.reserve := need;
      reserved := reserved + need;
      -- first beat completes the first line
      write_units(writer.start, add(writer.start, LINE_UNITS - writer.start % LINE_UNITS - 1));
    endif;
  elsif feed > SOP_CHOICES then
    if !writer.drop then
      if feed = SOP_CHOICES + 2 then
        abort_packet();
      else
        write_units(queue[writer.queue].tail_position,
                    add(writer.start, writer.size - 1));
        finish_packet();
      endif;
    endif;
    clear_writer();
  endif;
end;
endruleset;

function held_count() : 0..PAGE_COUNT;
var n : 0..PAGE_COUNT;
begin
  n := 0;
  for p : page_t do
    if owner_valid[p] then n := n + 1; endif;
  endfor;
  return n;
end;

function held_by(q : queue_t) : 0..PAGE_COUNT;
var n : 0..PAGE_COUNT;
begin
  n := 0;
  for p : page_t do
    if owner_valid[p] then
      if owner[p] = q then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- A page is free or held by exactly one queue, and never lost.
invariant "pages accounted"
  cache_count + list_count + (PAGE_COUNT - unused_next) + held_count() = PAGE_COUNT;

invariant "held pages match ownership"
  forall q : queue_t do queue[q].held = held_by(q) endforall;

invariant "cached pages are free"
  forall i : cache_slot_t do
    i <= cache_count -> !owner_valid[cache[i]]
  endforall;

invariant "reservations covered"
  reserved <= free_pages();

liveness "packets complete"
  done_count = 0;

-- Once the traffic stops, every queue can drain to its last page.
liveness "queues drain and pages return"
  !cell.active & !writer.active & done_count = 0
  & forall q : queue_t do queue[q].queued = 0 & queue[q].held <= 1 endforall;

cover "merge written"
  exists b : bank_t do
    buffer[b].count > 0 & buffer[b].entry[1].low > 0 & buffer[b].entry[1].read_done
  endexists;

cover "free list in use"
  list_count > 0;

cover "buffer at the stop level"
  exists b : bank_t do buffer[b].count >= STOP_LEVEL endexists;
