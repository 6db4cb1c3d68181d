-- Invalidation and line commit, message level

const
  -- 0 as designed; 1 victim may be an entry the line uses; 2 bank ignores
  -- fill_drop; 3 valid bit set before the back-pointer write; 4 core reset
  -- loses the acknowledge of an accepted snoop; 5 builder takes any group
  -- after the drop window; 6 a group gives its line only its first page;
  -- 7 builder stops waiting when the core completes a flush
  BROKEN: 0;

  DECODE_DEPTH: 2;
  QUEUE_DEPTH: 1;
  DOWN_DEPTH: 7;
  UP_DEPTH: 5;

type
  Way: scalarset(2);
  Entry: scalarset(2);
  Page: scalarset(3);
  Block: scalarset(2);

  -- The design records page0 and, if two is set, page1. The line also
  -- holds bytes of page1 without recording it if unrecorded is set. It is
  -- stale once the L2 has newer bytes of one of its pages.
  Line: record
    block: Block;
    page0: Page;
    two: boolean;
    page1: Page;
    unrecorded: boolean;
    stale: boolean;
  end;

  -- A group held by the decoders was fetched before the latest event. It
  -- is old once the L2 has newer bytes of some page since its fetch, and
  -- then holds that page (any page if page is undefined).
  Group: record
    old: boolean;
    page: Page;
  end;

  Slot: record
    valid: boolean;
    tag: Block;
    data: Block;
    line: Line;
  end;

  TableEntry: record
    valid: boolean;
    page: Page;
  end;

  DownKind: enum { DOWN_FILL, DOWN_INVAL, DOWN_INVAL_ALL, DOWN_DROP_ON, DOWN_DROP_OFF, DOWN_MARK };
  Down: record
    kind: DownKind;
    entry: Entry;
  end;

  UpKind: enum { UP_FILL_DONE, UP_INVAL_DONE };

  CommitPhase: enum { COMMIT_IDLE, COMMIT_PAGE0, COMMIT_PAGE1, COMMIT_SEND, COMMIT_WAIT };
  Commit: record
    phase: CommitPhase;
    line: Line;
    entry0: Entry;
    entry1: Entry;
    new0: boolean;
    new1: boolean;
  end;

  SnoopKind: enum { ONE_PAGE, TWO_MEG };
  SequencerPhase: enum { SEQ_IDLE, SEQ_LOOKUP, SEQ_WAIT, SEQ_FLUSH };
  Sequencer: record
    phase: SequencerPhase;
    kind: SnoopKind;
    page: Page;
    pending: 0..UP_DEPTH;
    matched: array [Entry] of boolean;
  end;

  RequesterState: enum { L2_IDLE, L2_REQUEST, L2_ACCEPTED };
  Requester: record
    state: RequesterState;
    kind: SnoopKind;
    page: Page;
  end;

  -- In FLUSH_CROSSING the core has done the flush and the acknowledge is
  -- still on its way back to the APB port.
  FlushState: enum { FLUSH_IDLE, FLUSH_REQUEST, FLUSH_ACTIVE, FLUSH_CROSSING };

  FillPhase: enum { FILL_NONE, FILL_BUFFERED, FILL_LINKED, FILL_WRITTEN, FILL_VALID_EARLY };
  Fill: record
    phase: FillPhase;
    line: Line;
    entry0: Entry;
    entry1: Entry;
    new0: boolean;
    new1: boolean;
    way: Way;
  end;

var
  decoded: array [0..DECODE_DEPTH-1] of Group;
  decoded_count: 0..DECODE_DEPTH;
  waiting: boolean;

  ways: array [Way] of Slot;
  table: array [Entry] of TableEntry;
  backptr: array [Entry] of array [Way] of boolean;

  queue: array [0..QUEUE_DEPTH-1] of Line;
  queue_count: 0..QUEUE_DEPTH;
  commit: Commit;
  drop: boolean;
  evictions: 0..2;
  sequencer: Sequencer;
  requester: Requester;
  ack_wire: boolean;
  flush: FlushState;

  down: array [0..DOWN_DEPTH-1] of Down;
  down_count: 0..DOWN_DEPTH;
  fill_message: Fill;
  up: array [0..UP_DEPTH-1] of UpKind;
  up_count: 0..UP_DEPTH;

  fill: Fill;
  drop_seen: boolean;

-- helpers

function records_page(l: Line; p: Page): boolean;
begin
  return l.page0 = p | (l.two & l.page1 = p);
end;

function holds_page(l: Line; p: Page): boolean;
begin
  return records_page(l, p) | (l.unrecorded & l.page1 = p);
end;

function entry_used(l: Line; e: Entry): boolean;
begin
  return table[e].valid & records_page(l, table[e].page);
end;

procedure send_down(k: DownKind);
begin
  assert down_count < DOWN_DEPTH "down link overflow";
  down[down_count].kind := k;
  undefine down[down_count].entry;
  down_count := down_count + 1;
end;

procedure send_inval(e: Entry);
begin
  assert down_count < DOWN_DEPTH "down link overflow";
  down[down_count].kind := DOWN_INVAL;
  down[down_count].entry := e;
  down_count := down_count + 1;
end;

procedure pop_down();
begin
  for i: 0..DOWN_DEPTH-2 do
    down[i] := down[i+1];
  end;
  undefine down[DOWN_DEPTH-1];
  down_count := down_count - 1;
end;

procedure send_up(k: UpKind);
begin
  assert up_count < UP_DEPTH "up link overflow";
  up[up_count] := k;
  up_count := up_count + 1;
end;

procedure pop_up();
begin
  for i: 0..UP_DEPTH-2 do
    if i + 1 < up_count then up[i] := up[i+1]; else undefine up[i]; endif;
  end;
  undefine up[UP_DEPTH-1];
  up_count := up_count - 1;
end;

procedure clear_queue();
begin
  undefine queue;
  queue_count := 0;
end;

procedure idle_commit();
begin
  undefine commit;
  commit.phase := COMMIT_IDLE;
end;

procedure idle_sequencer();
begin
  undefine sequencer;
  sequencer.phase := SEQ_IDLE;
end;

procedure idle_fill();
begin
  undefine fill;
  fill.phase := FILL_NONE;
end;

-- Tag and data of an invalid way are dropped to keep the state small, except
-- on the way that a fill has already written.
procedure invalidate(w: Way);
begin
  if (fill.phase = FILL_WRITTEN | fill.phase = FILL_VALID_EARLY) & fill.way = w then
    ways[w].valid := false;
    undefine ways[w].line;
  else
    undefine ways[w];
    ways[w].valid := false;
  endif;
end;

procedure free_entry(e: Entry);
begin
  undefine table[e];
  table[e].valid := false;
end;

procedure set_backptr(e: Entry; fresh: boolean; w: Way);
begin
  if fresh then
    for v: Way do backptr[e][v] := false; end;
  endif;
  backptr[e][w] := true;
end;

procedure next_page();
begin
  if commit.phase = COMMIT_PAGE0 & commit.line.two then
    commit.phase := COMMIT_PAGE1;
  else
    commit.phase := COMMIT_SEND;
  endif;
end;

procedure take_entry(e: Entry; fresh: boolean);
begin
  if commit.phase = COMMIT_PAGE0 then
    commit.entry0 := e;
    commit.new0 := fresh;
  else
    commit.entry1 := e;
    commit.new1 := fresh;
  endif;
  next_page();
end;

function current_page(): Page;
begin
  if commit.phase = COMMIT_PAGE0 then
    return commit.line.page0;
  else
    return commit.line.page1;
  endif;
end;

-- a snoop or flush drops every line that is not yet valid
procedure start_drop();
begin
  drop := true;
  send_down(DOWN_DROP_ON);
  waiting := BROKEN != 5;
  clear_queue();
  if commit.phase = COMMIT_PAGE0 | commit.phase = COMMIT_PAGE1 | commit.phase = COMMIT_SEND then
    idle_commit();
  endif;
end;

-- The L2 serves new bytes of page p from here on.
procedure new_data(p: Page);
begin
  for w: Way do
    if ways[w].valid then
      if holds_page(ways[w].line, p) then ways[w].line.stale := true; endif;
    endif;
  end;
  if fill.phase != FILL_NONE then
    if holds_page(fill.line, p) then fill.line.stale := true; endif;
  endif;
  if commit.phase != COMMIT_IDLE then
    if holds_page(commit.line, p) then commit.line.stale := true; endif;
  endif;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if holds_page(queue[i], p) then queue[i].stale := true; endif;
    endif;
  end;
  for i: 0..DECODE_DEPTH-1 do
    if i < decoded_count & !decoded[i].old then
      decoded[i].old := true;
      decoded[i].page := p;
    endif;
  end;
end;

procedure new_data_all();
begin
  for i: 0..DECODE_DEPTH-1 do
    if i < decoded_count & !decoded[i].old then decoded[i].old := true; endif;
  end;
  for p: Page do new_data(p); end;
end;

-- At snoop_ack, at the end of a flush and at the end of a core reset the
-- decoders hold as many groups fetched before it as they can. The builder
-- drops them one at a time, which covers holding fewer.
procedure decoders_hold();
begin
  for i: 0..DECODE_DEPTH-1 do
    if i >= decoded_count then
      decoded[i].old := false;
      undefine decoded[i].page;
    endif;
  end;
  decoded_count := DECODE_DEPTH;
end;

procedure core_reset();
begin
  waiting := BROKEN != 5;
  idle_fill();
  for w: Way do invalidate(w); end;
  for e: Entry do free_entry(e); end;
  clear_queue();
  idle_commit();
  drop := false;
  evictions := 0;
  idle_sequencer();
  undefine down;
  down_count := 0;
  undefine fill_message;
  undefine up;
  up_count := 0;
  drop_seen := false;
end;

startstate
begin
  for e: Entry do for w: Way do backptr[e][w] := false; end; end;
  undefine decoded;
  decoded_count := 0;
  core_reset();
  undefine requester;
  requester.state := L2_IDLE;
  ack_wire := false;
  flush := FLUSH_IDLE;
end;

-- builder

procedure pop_group();
begin
  for i: 0..DECODE_DEPTH-1 do
    if i + 1 < decoded_count then decoded[i] := decoded[i+1]; else undefine decoded[i]; endif;
  end;
  decoded_count := decoded_count - 1;
end;

rule "builder drops group"
  decoded_count > 0 & (drop | waiting)
==>
begin
  pop_group();
end;

-- A line is built from the decoders' oldest group or, when they hold none,
-- from a fresh group with build_start.
procedure queue_line(b: Block; p0: Page);
begin
  queue[queue_count].block := b;
  queue[queue_count].page0 := p0;
  queue[queue_count].two := false;
  queue[queue_count].unrecorded := false;
  queue[queue_count].stale := decoded_count > 0 & decoded[0].old;
  queue_count := queue_count + 1;
  if decoded_count > 0 then pop_group(); endif;
  waiting := false;
end;

procedure add_page(p: Page; recorded: boolean);
begin
  queue[queue_count-1].two := recorded;
  queue[queue_count-1].unrecorded := !recorded;
  queue[queue_count-1].page1 := p;
end;

-- The decoders may still mark a group fresh until the FLUSH write has
-- completed at the APB port, so the wait lasts at least until then.
function can_build(): boolean;
begin
  return !drop & (flush != FLUSH_CROSSING | BROKEN = 7)
         & (decoded_count = 0 | !waiting) & queue_count < QUEUE_DEPTH;
end;

-- an old group holds the page whose new bytes came after its fetch
function group_on(p0: Page; two: boolean; p1: Page): boolean;
begin
  return decoded_count = 0 | !decoded[0].old | isundefined(decoded[0].page)
         | decoded[0].page = p0 | (two & decoded[0].page = p1);
end;

ruleset b: Block; p0: Page do
  rule "builder builds one-page line"
    can_build() & group_on(p0, false, p0)
  ==>
  begin
    queue_line(b, p0);
  end;
end;

ruleset b: Block; p0: Page; p1: Page do
  rule "builder builds line of a two-page group"
    can_build() & p0 != p1 & group_on(p0, true, p1)
  ==>
  begin
    queue_line(b, p0);
    add_page(p1, BROKEN != 6);
  end;
end;

-- commit, page table step

rule "commit start"
  commit.phase = COMMIT_IDLE & queue_count > 0 & !drop & sequencer.phase = SEQ_IDLE
==>
begin
  commit.phase := COMMIT_PAGE0;
  commit.line := queue[0];
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < queue_count then queue[i] := queue[i+1]; else undefine queue[i]; endif;
  end;
  queue_count := queue_count - 1;
end;

ruleset e: Entry do
  rule "commit finds page"
    (commit.phase = COMMIT_PAGE0 | commit.phase = COMMIT_PAGE1) & sequencer.phase = SEQ_IDLE
    & table[e].valid & table[e].page = current_page()
  ==>
  begin
    take_entry(e, false);
  end;

  rule "commit allocates free entry"
    (commit.phase = COMMIT_PAGE0 | commit.phase = COMMIT_PAGE1) & sequencer.phase = SEQ_IDLE
    & !(exists i: Entry do table[i].valid & table[i].page = current_page() end)
    & !table[e].valid
  ==>
  begin
    table[e].valid := true;
    table[e].page := current_page();
    take_entry(e, true);
  end;

  rule "commit evicts entry"
    (commit.phase = COMMIT_PAGE0 | commit.phase = COMMIT_PAGE1) & sequencer.phase = SEQ_IDLE
    & (forall i: Entry do table[i].valid & table[i].page != current_page() end)
    & (BROKEN = 1 | !entry_used(commit.line, e))
  ==>
  begin
    -- the victim goes to the bank ahead of the fill, and the new page is
    -- written at once
    send_inval(e);
    evictions := evictions + 1;
    table[e].page := current_page();
    take_entry(e, true);
  end;
end;

rule "commit sends fill"
  commit.phase = COMMIT_SEND & !drop
==>
begin
  fill_message.phase := FILL_BUFFERED;
  fill_message.line := commit.line;
  fill_message.entry0 := commit.entry0;
  fill_message.new0 := commit.new0;
  if commit.line.two then
    fill_message.entry1 := commit.entry1;
    fill_message.new1 := commit.new1;
  else
    undefine fill_message.entry1;
    undefine fill_message.new1;
  endif;
  undefine fill_message.way;
  send_down(DOWN_FILL);
  commit.phase := COMMIT_WAIT;
end;

-- top receives from the bank

rule "top receives"
  up_count > 0
==>
begin
  switch up[0]
  case UP_FILL_DONE:
    if commit.phase != COMMIT_WAIT then error "fill_done with no fill outstanding"; endif;
    idle_commit();

  case UP_INVAL_DONE:
    -- replies come back in the order of the requests
    if evictions > 0 then
      evictions := evictions - 1;

    elsif sequencer.phase = SEQ_WAIT then
      sequencer.pending := sequencer.pending - 1;
      if sequencer.pending = 0 then
        decoders_hold();
        if sequencer.kind = TWO_MEG then
          new_data_all();
        else
          new_data(sequencer.page);
        endif;
        for w: Way do
          if ways[w].valid then
            assert !ways[w].line.stale "acknowledge while a dependent line is valid";
          endif;
        end;
        ack_wire := true;
        drop := false;
        send_down(DOWN_DROP_OFF);
        idle_sequencer();
      endif;

    elsif sequencer.phase = SEQ_FLUSH then
      for w: Way do
        assert !ways[w].valid "flush completes with a valid line";
      end;
      flush := FLUSH_CROSSING;
      drop := false;
      send_down(DOWN_DROP_OFF);
      idle_sequencer();

    else
      error "inval_done with no invalidation outstanding";
    endif;
  endswitch;
  pop_up();
end;

-- snoop port

ruleset p: Page do
  rule "L2 requests one-page snoop"
    requester.state = L2_IDLE & !ack_wire
  ==>
  begin
    requester.state := L2_REQUEST;
    requester.kind := ONE_PAGE;
    requester.page := p;
  end;
end;

rule "L2 requests 2 MB remap"
  requester.state = L2_IDLE & !ack_wire
==>
begin
  requester.state := L2_REQUEST;
  requester.kind := TWO_MEG;
end;

rule "snoop accepted"
  requester.state = L2_REQUEST & sequencer.phase = SEQ_IDLE
==>
begin
  requester.state := L2_ACCEPTED;
  sequencer.phase := SEQ_LOOKUP;
  sequencer.kind := requester.kind;
  if requester.kind = ONE_PAGE then sequencer.page := requester.page; endif;
  start_drop();
end;

rule "sequencer reads page table"
  sequencer.phase = SEQ_LOOKUP
==>
var count: 0..2;
begin
  count := 0;
  for e: Entry do
    if table[e].valid & (sequencer.kind = TWO_MEG | table[e].page = sequencer.page) then
      sequencer.matched[e] := true;
      send_inval(e);
      free_entry(e);
      count := count + 1;
    else
      sequencer.matched[e] := false;
    endif;
  end;

  -- With no match the acknowledge still waits for the drop to reach the
  -- bank, which the fixed latency of the invalidation pipeline gives.
  if count = 0 then
    send_down(DOWN_MARK);
    count := 1;
  endif;
  sequencer.pending := count;
  sequencer.phase := SEQ_WAIT;
end;

rule "L2 receives acknowledge"
  ack_wire
==>
begin
  if requester.state != L2_ACCEPTED then error "snoop_ack with no snoop outstanding"; endif;
  ack_wire := false;
  undefine requester;
  requester.state := L2_IDLE;
end;

-- APB flush

rule "APB writes FLUSH"
  flush = FLUSH_IDLE
==>
begin
  flush := FLUSH_REQUEST;
end;

rule "flush reaches the core"
  flush = FLUSH_REQUEST & sequencer.phase = SEQ_IDLE
==>
begin
  flush := FLUSH_ACTIVE;
  sequencer.phase := SEQ_FLUSH;
  start_drop();
  send_down(DOWN_INVAL_ALL);
  for e: Entry do free_entry(e); end;
end;

rule "FLUSH write completes at the APB port"
  flush = FLUSH_CROSSING
==>
begin
  decoders_hold();
  new_data_all();
  flush := FLUSH_IDLE;
end;

-- core reset

rule "core reset"
  true
==>
begin
  core_reset();
  decoders_hold();
  if requester.state = L2_ACCEPTED & BROKEN != 4 then
    ack_wire := true;
    if requester.kind = TWO_MEG then
      new_data_all();
    else
      new_data(requester.page);
    endif;
  endif;
  -- The APB side still waits for the write, which completes after the reset
  -- or after the core has taken the request again and run the flush once more.
  if flush = FLUSH_ACTIVE then
    flush := FLUSH_CROSSING;
  endif;
end;

-- bank receives from the top

rule "bank receives"
  down_count > 0
==>
begin
  switch down[0].kind
  case DOWN_FILL:
    if fill.phase != FILL_NONE then error "fill while a fill is buffered"; endif;
    fill := fill_message;
    undefine fill_message;

  case DOWN_DROP_ON:
    -- The fill goes at the first edge with the drop registered, not at a
    -- later one, or a short flush can come and go under a buffered fill.
    drop_seen := true;
    if fill.phase != FILL_NONE & fill.phase != FILL_VALID_EARLY & BROKEN != 2 then
      send_up(UP_FILL_DONE);
      idle_fill();
    endif;

  case DOWN_DROP_OFF:
    drop_seen := false;

  case DOWN_INVAL:
    for w: Way do
      if backptr[down[0].entry][w] then invalidate(w); endif;
    end;
    send_up(UP_INVAL_DONE);

  case DOWN_INVAL_ALL:
    for w: Way do invalidate(w); end;
    send_up(UP_INVAL_DONE);

  case DOWN_MARK:
    send_up(UP_INVAL_DONE);
  endswitch;
  pop_down();
end;

-- bank commit steps

ruleset w: Way do
  rule "bank slot 1: victim and back-pointers"
    fill.phase = FILL_BUFFERED
    & ((exists v: Way do ways[v].valid & ways[v].tag = fill.line.block end)
       -> (ways[w].valid & ways[w].tag = fill.line.block))
  ==>
  begin
    fill.way := w;
    invalidate(w);
    if BROKEN != 3 then
      set_backptr(fill.entry0, fill.new0, w);
      if fill.line.two then set_backptr(fill.entry1, fill.new1, w); endif;
    endif;
    fill.phase := FILL_LINKED;
  end;
end;

rule "bank slot 2: tag and data write"
  fill.phase = FILL_LINKED
==>
begin
  ways[fill.way].tag := fill.line.block;
  ways[fill.way].data := fill.line.block;
  fill.phase := FILL_WRITTEN;
end;

rule "bank sets valid"
  fill.phase = FILL_WRITTEN & (!drop_seen | BROKEN = 2)
==>
begin
  ways[fill.way].valid := true;
  ways[fill.way].line := fill.line;
  if BROKEN = 3 then
    fill.phase := FILL_VALID_EARLY;
  else
    send_up(UP_FILL_DONE);
    idle_fill();
  endif;
end;

rule "bank writes back-pointers late"
  fill.phase = FILL_VALID_EARLY
==>
begin
  set_backptr(fill.entry0, fill.new0, fill.way);
  if fill.line.two then set_backptr(fill.entry1, fill.new1, fill.way); endif;
  send_up(UP_FILL_DONE);
  idle_fill();
end;

-- properties

-- A line whose entry is already freed or reused is still safe while an
-- invalidation on its way to the bank will read its bit.
function covered(w: Way): boolean;
begin
  return exists i: 0..DOWN_DEPTH-1 do
    i < down_count
    & (down[i].kind = DOWN_INVAL_ALL | (down[i].kind = DOWN_INVAL & backptr[down[i].entry][w]))
  end;
end;

invariant "valid line is linked from every page"
  forall w: Way do
    (ways[w].valid & !covered(w)) ->
      forall p: Page do
        holds_page(ways[w].line, p) ->
          exists e: Entry do table[e].valid & table[e].page = p & backptr[e][w] end
      end
  end;

invariant "lookup hits one way only"
  forall v: Way do forall w: Way do
    (v != w & ways[v].valid & ways[w].valid) -> ways[v].tag != ways[w].tag
  end end;

invariant "hit returns the committed line"
  forall w: Way do
    ways[w].valid -> (ways[w].data = ways[w].tag & ways[w].data = ways[w].line.block)
  end;

invariant "no hit on a line whose page was acknowledged"
  forall w: Way do
    ways[w].valid -> !ways[w].line.stale
  end;

liveness "every snoop is acknowledged"
  requester.state != L2_ACCEPTED;

liveness "every commit finishes or is dropped"
  commit.phase = COMMIT_IDLE;

liveness "every flush completes"
  flush != FLUSH_ACTIVE & flush != FLUSH_CROSSING;

liveness "the builder takes groups again"
  !waiting;
