-- Bank and sequencer, one rule firing per clock edge

const
  -- 0 as designed; 1 victim may be an entry the line uses; 2 bank ignores
  -- fill_drop; 3 data write at the tag write edge; 4 no tag reuse on fill;
  -- 5 valid bit set without waiting for the back-pointer writes
  BROKEN: 0;

  -- the design waits 16 cycles for a tag slot; a shorter wait only removes
  -- repeated waiting states
  WAIT_LIMIT: 2;
  QUEUE_DEPTH: 1;
  KINDS: 3;

type
  Way: 0..1;
  Entry: 0..1;
  Page: 0..2;
  Kind: 0..KINDS;
  Block: 0..2;
  Wait: 0..WAIT_LIMIT;

  BackptrStep: enum { BP_DONE, BP_READ, BP_WRITE, BP_FRESH };

  CommitPhase: enum { COMMIT_IDLE, COMMIT_READ0, COMMIT_COMPARE0, COMMIT_WRITE0,
                      COMMIT_READ1, COMMIT_COMPARE1, COMMIT_WRITE1,
                      COMMIT_DATA, COMMIT_STAGE, COMMIT_BEAT0, COMMIT_BEAT1, COMMIT_WAIT };
  Commit: record
    phase: CommitPhase;
    kind: Kind;
    entry0: Entry;
    entry1: Entry;
    new0: boolean;
    new1: boolean;
    evict: boolean;
  end;

  Sequencer: record
    active: boolean;
    two_meg: boolean;
    page: Page;
    cycle: 1..8;
    matched: array [Entry] of boolean;
    second: boolean;
  end;

  FillPhase: enum { FILL_NONE, FILL_BEAT0, FILL_SLOT1, FILL_PICK, FILL_WORK, FILL_LATE };
  Fill: record
    phase: FillPhase;
    kind: Kind;
    entry0: Entry;
    entry1: Entry;
    new0: boolean;
    new1: boolean;
    way: Way;
    wait: Wait;
    step0: BackptrStep;
    step1: BackptrStep;
    tag_done: boolean;
    data_pending: boolean;
    data_done: boolean;
    stale: boolean;
  end;

  Inval: record
    valid: boolean;
    entry: Entry;
    bits: array [Way] of boolean;
  end;

  TableEntry: record
    valid: boolean;
    page: Page;
  end;

  Slot: record
    valid: boolean;
    tag: Kind;
    data: Kind;
    stale: boolean;
  end;

var
  -- top
  fetch: Block;
  queue: array [0..QUEUE_DEPTH-1] of Kind;
  queue_count: 0..QUEUE_DEPTH;
  commit: Commit;
  table: array [Entry] of TableEntry;
  older: Entry;
  sequencer: Sequencer;
  flush_cycle: 0..5;
  inval_out: Inval;
  inval_all_out: boolean;
  drop_out: boolean;
  ack: boolean;

  -- bank
  lookup_in: Block;
  lookup_tag: Block;
  lookup_lost: boolean;
  ways: array [Way] of Slot;
  backptr: array [Entry] of array [Way] of boolean;
  plru: Way;
  fill: Fill;
  fill_done: boolean;
  drop_in: boolean;
  inval_in: Inval;
  inval_row0: Inval;
  inval_all_in: boolean;

-- line kinds: 1 is block 1 on page 0, 2 is block 2 on page 1, 3 is block 1
-- on pages 0 and 2 (same tag entry as kind 1, other micro-ops)

function block_of(k: Kind): Block;
begin
  if k = 2 then return 2; else return 1; endif;
end;

function page0_of(k: Kind): Page;
begin
  if k = 2 then return 1; else return 0; endif;
end;

function two_pages(k: Kind): boolean;
begin
  return k = 3;
end;

function page1_of(k: Kind): Page;
begin
  return 2;
end;

function uses_page(k: Kind; p: Page): boolean;
begin
  return page0_of(k) = p | (two_pages(k) & page1_of(k) = p);
end;

function ready(): boolean;
begin
  return !sequencer.active & flush_cycle = 0;
end;

-- A valid line whose page entry is already freed or reused is still safe
-- while an invalidation in flight will read its bit or a flush will clear it.
function covered(w: Way): boolean;
begin
  return inval_all_out | inval_all_in
         | (inval_out.valid & backptr[inval_out.entry][w])
         | (inval_in.valid & backptr[inval_in.entry][w])
         | (inval_row0.valid & inval_row0.bits[w]);
end;

function linked(w: Way; p: Page): boolean;
begin
  return exists e: Entry do table[e].valid & table[e].page = p & backptr[e][w] end;
end;

procedure clear_inval(var i: Inval);
begin
  undefine i;
  i.valid := false;
end;

procedure idle_commit(var c: Commit);
begin
  undefine c;
  c.phase := COMMIT_IDLE;
end;

procedure idle_fill(var f: Fill);
begin
  undefine f;
  f.phase := FILL_NONE;
end;

procedure idle_sequencer(var s: Sequencer);
begin
  undefine s;
  s.active := false;
end;

startstate
begin
  fetch := 0;
  undefine queue;
  queue_count := 0;
  idle_commit(commit);
  for e: Entry do
    undefine table[e];
    table[e].valid := false;
    for w: Way do backptr[e][w] := false; end;
  end;
  older := 0;
  idle_sequencer(sequencer);
  flush_cycle := 0;
  clear_inval(inval_out);
  inval_all_out := false;
  drop_out := false;
  ack := false;

  lookup_in := 0;
  lookup_tag := 0;
  lookup_lost := false;
  for w: Way do
    ways[w].valid := false;
    ways[w].tag := 0;
    ways[w].data := 0;
    ways[w].stale := false;
  end;
  plru := 0;
  idle_fill(fill);
  fill_done := false;
  drop_in := false;
  clear_inval(inval_in);
  clear_inval(inval_row0);
  inval_all_in := false;
end;

-- Inputs of one cycle: a lookup of block 1, a one-page snoop of page 0 or
-- page 2 (snoop 1 and 3) or a 2 MB remap (snoop 4), a flush, a built line.
-- A snoop of page 1 would repeat page 0 with the other block.
ruleset lookup: 0..1; snoop: 0..4; flush: boolean; build: Kind do
  rule "clock"
    snoop != 2 & (snoop = 0 | ready()) & (!flush | (ready() & snoop = 0))
    & (build = 0 | (queue_count < QUEUE_DEPTH & !drop_out & ready()))
  ==>
  var
    accept: boolean;
    tag_port: boolean;
    data_read: boolean;
    data_write: boolean;
    backptr_port: boolean;
    hit_way: Way;
    hits: 0..2;
    p: Page;
    found: boolean;
    free: boolean;
    e: Entry;
    victim: Way;
    reuse: boolean;
    next_fetch: Block;
    next_lookup_in: Block;
    next_lookup_tag: Block;
    next_lookup_lost: boolean;
    next_ways: array [Way] of Slot;
    next_backptr: array [Entry] of array [Way] of boolean;
    next_plru: Way;
    next_fill: Fill;
    next_fill_done: boolean;
    next_inval_in: Inval;
    next_inval_row0: Inval;
    next_commit: Commit;
    next_table: array [Entry] of TableEntry;
    next_older: Entry;
    next_sequencer: Sequencer;
    next_flush_cycle: 0..5;
    next_inval_out: Inval;
    next_inval_all_out: boolean;
    next_ack: boolean;
    beat0: boolean;
    beat1: boolean;
  begin
    accept := snoop != 0 | flush;

    -- bank: lookup compare, with the data macro read at this edge

    next_ways := ways;
    next_backptr := backptr;
    next_plru := plru;
    next_fill := fill;
    next_fill_done := false;
    data_read := false;
    data_write := false;
    tag_port := false;
    backptr_port := false;

    if lookup_tag != 0 & !lookup_lost then
      hits := 0;
      for w: Way do
        if ways[w].valid & ways[w].tag != 0 then
          if block_of(ways[w].tag) = lookup_tag then
            hits := hits + 1;
            hit_way := w;
          endif;
        endif;
      end;
      assert hits <= 1 "lookup hits more than one way";
      if hits = 1 then
        data_read := true;
        assert ways[hit_way].data = ways[hit_way].tag "hit returns micro-ops of another line";
        assert !ways[hit_way].stale "hit on a line whose page was acknowledged";
      endif;
    endif;

    -- bank: invalidation, with absolute priority on the back-pointer macro

    clear_inval(next_inval_row0);
    if inval_in.valid then
      backptr_port := true;
      next_inval_row0.valid := true;
      next_inval_row0.entry := inval_in.entry;
      for w: Way do next_inval_row0.bits[w] := backptr[inval_in.entry][w]; end;
    endif;
    if inval_row0.valid then
      -- row 2e+1 is read at this edge; with two lines it holds no bits
      backptr_port := true;
      for w: Way do
        if inval_row0.bits[w] then next_ways[w].valid := false; endif;
      end;
    endif;
    if inval_all_in then
      for w: Way do next_ways[w].valid := false; end;
    endif;

    -- bank: commit of a buffered line

    if fill.phase = FILL_BEAT0 then
      assert !drop_in "fill_drop while a fill is on the bus";
    endif;

    if fill.phase != FILL_NONE & fill.phase != FILL_BEAT0 & fill.phase != FILL_LATE
       & drop_in & BROKEN != 2 then
      idle_fill(next_fill);
      next_fill_done := true;

    elsif fill.phase = FILL_SLOT1 then
      if lookup_in = 0 | fill.wait = WAIT_LIMIT then
        tag_port := true;
        next_fill.phase := FILL_PICK;
        next_fill.wait := 0;
      else
        next_fill.wait := fill.wait + 1;
      endif;

    elsif fill.phase = FILL_PICK then
      reuse := false;
      if BROKEN != 4 then
        for w: Way do
          if ways[w].valid & ways[w].tag != 0 then
            if block_of(ways[w].tag) = block_of(fill.kind) then
              reuse := true;
              victim := w;
            endif;
          endif;
        end;
      endif;
      if !reuse then victim := plru; endif;
      next_ways[victim].valid := false;
      next_plru := 1 - victim;
      next_fill.way := victim;
      if fill.new0 then next_fill.step0 := BP_FRESH; else next_fill.step0 := BP_READ; endif;
      if two_pages(fill.kind) then
        if fill.new1 then next_fill.step1 := BP_FRESH; else next_fill.step1 := BP_READ; endif;
      else
        next_fill.step1 := BP_DONE;
      endif;
      next_fill.tag_done := false;
      next_fill.data_pending := false;
      next_fill.data_done := false;
      next_fill.phase := FILL_WORK;

    elsif fill.phase = FILL_WORK | fill.phase = FILL_LATE then
      -- back-pointer read-modify-write, page 0 row first; a read that an
      -- invalidation separates from its write is done again
      if backptr_port then
        if fill.step0 = BP_WRITE then next_fill.step0 := BP_READ; endif;
        if fill.step1 = BP_WRITE then next_fill.step1 := BP_READ; endif;
      elsif fill.step0 != BP_DONE then
        backptr_port := true;
        if fill.step0 = BP_READ then
          next_fill.step0 := BP_WRITE;
        else
          if fill.step0 = BP_FRESH then
            for w: Way do next_backptr[fill.entry0][w] := false; end;
          endif;
          next_backptr[fill.entry0][fill.way] := true;
          next_fill.step0 := BP_DONE;
        endif;
      elsif fill.step1 != BP_DONE then
        backptr_port := true;
        if fill.step1 = BP_READ then
          next_fill.step1 := BP_WRITE;
        else
          if fill.step1 = BP_FRESH then
            for w: Way do next_backptr[fill.entry1][w] := false; end;
          endif;
          next_backptr[fill.entry1][fill.way] := true;
          next_fill.step1 := BP_DONE;
        endif;
      endif;

      if fill.phase = FILL_LATE then
        if next_fill.step0 = BP_DONE & next_fill.step1 = BP_DONE then
          idle_fill(next_fill);
          next_fill_done := true;
        endif;
      else
        -- second tag slot, then the data write one edge later
        if !fill.tag_done & (lookup_in = 0 | fill.wait = WAIT_LIMIT) then
          tag_port := true;
          next_ways[fill.way].tag := fill.kind;
          next_fill.tag_done := true;
          next_fill.wait := 0;
          if BROKEN = 3 then
            data_write := true;
            next_ways[fill.way].data := fill.kind;
            next_fill.data_done := true;
          else
            next_fill.data_pending := true;
          endif;
        elsif !fill.tag_done then
          next_fill.wait := fill.wait + 1;
        endif;

        if fill.data_pending then
          data_write := true;
          next_ways[fill.way].data := fill.kind;
          next_fill.data_pending := false;
          next_fill.data_done := true;
        endif;

        -- valid bit strictly after the data and back-pointer writes
        if fill.data_done & (!drop_in | BROKEN = 2)
           & ((fill.step0 = BP_DONE & fill.step1 = BP_DONE) | BROKEN = 5) then
          next_ways[fill.way].valid := true;
          next_ways[fill.way].stale := fill.stale;
          if fill.step0 = BP_DONE & fill.step1 = BP_DONE then
            idle_fill(next_fill);
            next_fill_done := true;
          else
            next_fill.phase := FILL_LATE;
          endif;
        endif;
      endif;
    endif;

    assert !(data_read & data_write) "data macro read and written at one edge";

    -- bank: lookup pipeline

    next_lookup_in := fetch;
    next_lookup_tag := lookup_in;
    next_lookup_lost := lookup_in != 0 & tag_port;

    -- top: commit sequence

    next_commit := commit;
    next_table := table;
    next_older := older;
    clear_inval(next_inval_out);
    beat0 := false;
    beat1 := false;

    switch commit.phase
    case COMMIT_IDLE:
      if queue_count > 0 & !drop_out & !accept & ready() & !ack then
        next_commit.phase := COMMIT_READ0;
        next_commit.kind := queue[0];
        next_commit.new0 := false;
        next_commit.new1 := false;
      endif;

    case COMMIT_READ0:
      next_commit.phase := COMMIT_COMPARE0;

    case COMMIT_READ1:
      next_commit.phase := COMMIT_COMPARE1;

    case COMMIT_COMPARE0, COMMIT_COMPARE1:
      if commit.phase = COMMIT_COMPARE0 then p := page0_of(commit.kind); else p := page1_of(commit.kind); endif;
      found := false;
      for i: Entry do
        if table[i].valid & table[i].page = p then found := true; e := i; endif;
      end;

      if found then
        if commit.phase = COMMIT_COMPARE0 then
          next_commit.entry0 := e;
          if two_pages(commit.kind) then next_commit.phase := COMMIT_READ1; else next_commit.phase := COMMIT_DATA; endif;
        else
          next_commit.entry1 := e;
          next_commit.phase := COMMIT_DATA;
        endif;
      else
        -- a free way, else the older entry unless this line uses it
        free := false;
        for i: Entry do
          if !table[i].valid & !free then free := true; e := i; endif;
        end;
        if !free then
          e := older;
          if BROKEN != 1 & uses_page(commit.kind, table[e].page) then e := 1 - e; endif;
        endif;
        next_commit.evict := !free;
        if commit.phase = COMMIT_COMPARE0 then
          next_commit.entry0 := e;
          next_commit.new0 := true;
          next_commit.phase := COMMIT_WRITE0;
        else
          next_commit.entry1 := e;
          next_commit.new1 := true;
          next_commit.phase := COMMIT_WRITE1;
        endif;
      endif;

    case COMMIT_WRITE0, COMMIT_WRITE1:
      -- the victim goes to the banks at the edge that writes the new page
      if commit.phase = COMMIT_WRITE0 then
        e := commit.entry0;
        p := page0_of(commit.kind);
      else
        e := commit.entry1;
        p := page1_of(commit.kind);
      endif;
      if commit.evict then
        next_inval_out.valid := true;
        next_inval_out.entry := e;
        undefine next_inval_out.bits;
      endif;
      next_table[e].valid := true;
      next_table[e].page := p;
      next_older := 1 - e;
      undefine next_commit.evict;
      if commit.phase = COMMIT_WRITE0 & two_pages(commit.kind) then
        next_commit.phase := COMMIT_READ1;
      else
        next_commit.phase := COMMIT_DATA;
      endif;

    case COMMIT_DATA:
      next_commit.phase := COMMIT_STAGE;

    case COMMIT_STAGE:
      next_commit.phase := COMMIT_BEAT0;

    case COMMIT_BEAT0:
      assert !drop_out "fill started while fill_drop is high";
      beat0 := true;
      next_commit.phase := COMMIT_BEAT1;

    case COMMIT_BEAT1:
      beat1 := true;
      next_commit.phase := COMMIT_WAIT;

    case COMMIT_WAIT:
      if fill_done then idle_commit(next_commit); endif;
    endswitch;

    if commit.phase != COMMIT_WAIT & fill_done then
      error "fill_done with no fill outstanding";
    endif;

    -- A snoop or flush stops a commit before its beat 0 at once. A page
    -- table write in the cycle of acceptance still happens.
    if accept then
      if commit.phase != COMMIT_BEAT0 & commit.phase != COMMIT_BEAT1 & commit.phase != COMMIT_WAIT then
        idle_commit(next_commit);
      endif;
    endif;

    -- bank: fill bus

    if beat0 then
      if fill.phase != FILL_NONE then error "fill beat 0 while a line is buffered"; endif;
      next_fill.phase := FILL_BEAT0;
      next_fill.kind := commit.kind;
      next_fill.entry0 := commit.entry0;
      next_fill.new0 := commit.new0;
      if two_pages(commit.kind) then
        next_fill.entry1 := commit.entry1;
        next_fill.new1 := commit.new1;
      endif;
      next_fill.stale := false;
    endif;
    if beat1 then
      if fill.phase != FILL_BEAT0 then error "fill beat 1 without beat 0"; endif;
      next_fill.phase := FILL_SLOT1;
      next_fill.wait := 0;
    endif;

    -- top: builder queue, which a snoop or flush empties

    if accept | drop_out | sequencer.active | flush_cycle != 0 then
      undefine queue;
      queue_count := 0;
    else
      if commit.phase = COMMIT_IDLE & next_commit.phase = COMMIT_READ0 then
        for i: 0..QUEUE_DEPTH-1 do
          if i + 1 < queue_count then queue[i] := queue[i+1]; else undefine queue[i]; endif;
        end;
        queue_count := queue_count - 1;
      endif;
      if build != 0 then
        queue[queue_count] := build;
        queue_count := queue_count + 1;
      endif;
    endif;

    -- top: invalidation sequencer

    next_sequencer := sequencer;
    next_flush_cycle := 0;
    next_inval_all_out := false;
    next_ack := false;

    if snoop != 0 then
      next_sequencer.active := true;
      next_sequencer.two_meg := snoop = 4;
      if snoop != 4 then next_sequencer.page := snoop - 1; endif;
      next_sequencer.cycle := 1;
    endif;

    if sequencer.active then
      if sequencer.cycle < 8 then next_sequencer.cycle := sequencer.cycle + 1; endif;
      if sequencer.cycle = 2 then
        for i: Entry do
          next_sequencer.matched[i] := table[i].valid & (sequencer.two_meg | table[i].page = sequencer.page);
        end;
        next_sequencer.second := next_sequencer.matched[0] & next_sequencer.matched[1];

        -- entries are freed as they are sent, one every second cycle
        for i: Entry do
          if next_sequencer.matched[i] & !next_inval_out.valid then
            next_inval_out.valid := true;
            next_inval_out.entry := i;
            undefine next_table[i];
            next_table[i].valid := false;
          endif;
        end;
      endif;
      if sequencer.cycle = 4 & sequencer.second then
        next_inval_out.valid := true;
        next_inval_out.entry := 1;
        undefine next_table[1];
        next_table[1].valid := false;
      endif;

      -- acknowledge register loads at the edge that clears the last row
      if sequencer.cycle = 8 | (sequencer.cycle = 6 & !sequencer.second) then
        next_ack := true;
        for w: Way do
          if sequencer.two_meg | (ways[w].tag != 0 & uses_page(ways[w].tag, sequencer.page)) then
            next_ways[w].stale := true;
            assert !next_ways[w].valid "acknowledge while a dependent line is valid";
          endif;
        end;
        if next_fill.phase != FILL_NONE then
          if sequencer.two_meg | uses_page(next_fill.kind, sequencer.page) then next_fill.stale := true; endif;
        endif;
        idle_sequencer(next_sequencer);
      endif;
    endif;

    -- flush: page table cleared at the end of X+1 with inval_all sent,
    -- banks clear at the end of X+3, acknowledge in X+5
    if flush then
      next_flush_cycle := 1;
    endif;
    if flush_cycle = 1 then
      next_inval_all_out := true;
      for i: Entry do
        undefine next_table[i];
        next_table[i].valid := false;
      end;
    endif;
    if flush_cycle != 0 & flush_cycle < 5 then
      next_flush_cycle := flush_cycle + 1;
    endif;

    -- bank input registers

    next_inval_in := inval_out;
    if next_inval_in.valid then undefine next_inval_in.bits; endif;
    inval_all_in := inval_all_out;
    drop_in := drop_out;
    fill_done := next_fill_done;

    -- commit the edge

    if lookup != 0 then next_fetch := lookup; else next_fetch := 0; endif;
    fetch := next_fetch;
    lookup_in := next_lookup_in;
    lookup_tag := next_lookup_tag;
    lookup_lost := next_lookup_lost;
    plru := next_plru;
    backptr := next_backptr;
    fill := next_fill;
    inval_row0 := next_inval_row0;
    inval_in := next_inval_in;
    commit := next_commit;
    table := next_table;
    older := next_older;
    sequencer := next_sequencer;
    flush_cycle := next_flush_cycle;
    inval_out := next_inval_out;
    inval_all_out := next_inval_all_out;
    ack := next_ack;
    drop_out := sequencer.active | ack | (flush_cycle >= 2 & flush_cycle <= 4);

    -- an invalid way's contents only matter to a fill that has written them
    for w: Way do
      if !next_ways[w].valid & !(fill.phase = FILL_WORK & next_fill.phase = FILL_WORK & fill.way = w) then
        next_ways[w].tag := 0;
        next_ways[w].data := 0;
        next_ways[w].stale := false;
      endif;
    end;
    ways := next_ways;
  end;
end;

-- properties

invariant "valid line is linked from every page"
  forall w: Way do
    (ways[w].valid & !covered(w)) ->
      (linked(w, page0_of(ways[w].tag)) & (two_pages(ways[w].tag) -> linked(w, page1_of(ways[w].tag))))
  end;

-- The acknowledge and the flush run on fixed counters, so only the commit
-- needs a liveness check.
liveness "every commit finishes or is dropped"
  commit.phase = COMMIT_IDLE;
