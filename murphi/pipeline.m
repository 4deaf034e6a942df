-- Sector manager event pipeline, cycle by cycle

const
  NUM_SLOTS: 2;
  NUM_REGIONS: 2;
  PASS_LIMIT: 1;
  NUM_SECTORS: 5;
  RUN_LIMIT: 2;
  NUMBER_LIMIT: 7;

type
  SlotIndex: 0..NUM_SLOTS-1;
  RegionIndex: 0..NUM_REGIONS-1;
  Sector: scalarset(NUM_SECTORS);
  Pass: 0..PASS_LIMIT;
  Count: 0..RUN_LIMIT;
  Number: 0..NUMBER_LIMIT;
  Phase: enum { DETECT, QUEUED, DECODE };
  Content: enum { EMPTY, COMPLETE };
  Stage: enum { SELECT, INDEX, FETCH, DECIDE, WRITE, SETTLE };
  Event: enum { EV_CLOSE, EV_TRUNC, EV_START, EV_DONE, EV_HD, EV_WR, EV_RDONE, EV_DJOB, EV_DISPATCH };
  WriterState: enum { W_IDLE, W_WAIT, W_DROP, W_FILL };
  DetState: enum { D_IDLE, D_RUN, D_ABORTED };
  HdProgress: enum { HD_NONE, HD_DONE };
  Action: enum { A_NONE, A_ASK, A_COUNT, A_DROP, A_CLOSE_FULL, A_CLOSE_SHORT, A_CLOSE_SHORT_ASK,
                 A_DET_WRITE, A_DET_DONE, A_DET_DRAIN, A_STALL, A_DRD, A_WR_LAST, A_HD_LAST,
                 A_RET_END };

  SlotEntry: record
    resident: boolean;
    sector: Sector;
    number: Number;
    closed: boolean;
    pass: Pass;
    phase: Phase;
    dispatched: boolean;
    queued: boolean;
    has_region: boolean;
    region: RegionIndex;
    apriori_ready: boolean;
  end;

  RegionEntry: record
    resident: boolean;
    slot: SlotIndex;
    job: boolean;
    dead: boolean;
    parked: boolean;
    wr_seen: boolean;
    hd_seen: boolean;
    conv: boolean;
    retiring: boolean;
    park_pass: Pass;
    park_number: Number;
    owner: Sector;
    content: Content;
    content_pass: Pass;
    content_conv: boolean;
  end;

  RetireEntry: record
    decisions: boolean;
    truncated: boolean;
    number: Number;
    length: Count;
    sector: Sector;
    passes: Pass;
    converged: boolean;
    region: RegionIndex;
  end;

  DecJob: record
    valid: boolean;
    sector: Sector;
    pass: Pass;
    wr_done: boolean;
    hd: HdProgress;
  end;

  Landing: record
    valid: boolean;
    region: RegionIndex;
    slot: SlotIndex;
    sector: Sector;
    pass: Pass;
    conv: boolean;
  end;

var
  -- manager tables
  slot: array[SlotIndex] of SlotEntry;
  older: SlotIndex;               -- the older of two resident slots
  region: array[RegionIndex] of RegionEntry;
  entry_valid: boolean;
  entry_slot: SlotIndex;
  streaming: boolean;
  stream_slot: SlotIndex;
  queue_first: SlotIndex;         -- the earlier of two queued slots
  rq_count: 0..1;
  rq: RetireEntry;
  ret_busy: boolean;
  ret: RetireEntry;

  -- event capture
  pend_close: boolean;
  pend_close_slot: SlotIndex;
  pend_close_short: boolean;
  pend_trunc: Count;
  pend_done: boolean;
  pend_done_slot: SlotIndex;
  pend_hd: array[RegionIndex] of boolean;
  pend_hd_conv: array[RegionIndex] of boolean;
  pend_wr: array[RegionIndex] of boolean;
  pend_rdone: boolean;

  -- event processor
  stage: Stage;
  ev: Event;
  ev_slot: SlotIndex;
  ev_region: RegionIndex;
  ev_short: boolean;
  ev_conv: boolean;
  ev_count: Count;
  ev_decisions: boolean;
  ev_valid: boolean;              -- the event has a target

  -- registered views of the tables, one and two cycles old
  view_free: boolean;
  view_free_slot: SlotIndex;
  view_oldest: SlotIndex;
  view_head: boolean;
  view_head_slot: SlotIndex;
  view_region_ok: boolean;
  view_region: RegionIndex;
  view_candidate: boolean;
  view_candidate_slot: SlotIndex;
  view2_candidate: boolean;
  view2_candidate_slot: SlotIndex;

  -- environment
  writer: WriterState;
  writer_slot: SlotIndex;
  writer_sector: Sector;
  writer_held: Count;              -- counts held behind an open request
  writer_close_due: boolean;       -- short sector granted, closed next cycle
  writer_close_slot: SlotIndex;
  det: DetState;
  det_slot: SlotIndex;
  det_sector: Sector;
  det_write: boolean;              -- LLR write granted this cycle, lands at the edge
  det_write_slot: SlotIndex;
  det_write_sector: Sector;
  port_busy: boolean;
  port_region: RegionIndex;
  port_sector: Sector;
  port_pass: Pass;
  port_zero: boolean;
  dec: array[RegionIndex] of DecJob;
  hd_land: Landing;                -- dec_hd word accepted this cycle
  wr_land: Landing;                -- dec_wr last word accepted this cycle
  retire_streaming: boolean;
  live: array[Sector] of boolean;

  -- Sector numbers are kept as their rank among the numbers that have not yet
  -- left (header taken by the retire unit, or dropped), 1 being the oldest, so
  -- that the state does not grow with the count of sectors.
  owed: Number;                    -- numbers that have not left
  count_owed: 0..2*RUN_LIMIT;      -- sectors sent as counts and not yet numbered

  -- inputs of this cycle
  in_close: boolean;
  in_close_short: boolean;
  in_close_slot: SlotIndex;
  in_trunc: Count;
  in_done: boolean;
  in_done_slot: SlotIndex;
  in_stall: boolean;
  in_drd: boolean;
  in_hd_last: array[RegionIndex] of boolean;
  in_hd_conv: array[RegionIndex] of boolean;
  in_wr_last: array[RegionIndex] of boolean;
  in_rdone: boolean;               -- rjob_done

-- Table views

function region_free(r: RegionIndex): boolean;
begin
  return !region[r].resident & !region[r].job & !region[r].retiring & !region[r].parked;
end;

function wr_enable(r: RegionIndex): boolean;
begin
  return region[r].resident & region[r].job & !region[r].dead;
end;

function hd_enable(r: RegionIndex): boolean;
begin
  return (region[r].resident | region[r].parked) & region[r].job & !region[r].dead;
end;

function oldest(): SlotIndex;
begin
  if slot[0].resident & slot[1].resident then return older; endif;
  if slot[1].resident then return 1; endif;
  return 0;
end;

function free_any(): boolean;
begin
  return !slot[0].resident | !slot[1].resident;
end;

function free_slot(): SlotIndex;
begin
  if !slot[0].resident then return 0; endif;
  return 1;
end;

function head_any(): boolean;
begin
  return slot[0].queued | slot[1].queued;
end;

function head_slot(): SlotIndex;
begin
  if slot[0].queued & slot[1].queued then return queue_first; endif;
  if slot[1].queued then return 1; endif;
  return 0;
end;

function region_ok(): boolean;
var h: SlotIndex;
begin
  h := head_slot();
  if !head_any() then return false; endif;
  if slot[h].has_region then return true; endif;
  return region_free(0) | region_free(1);
end;

function region_pick(): RegionIndex;
var h: SlotIndex;
begin
  h := head_slot();
  if head_any() & slot[h].has_region then return slot[h].region; endif;
  if region_free(0) then return 0; endif;
  return 1;
end;

function candidate_ok(s: SlotIndex): boolean;
begin
  return slot[s].resident & slot[s].phase = DETECT & !slot[s].dispatched;
end;

-- first-pass segments before later ones, oldest sector first
function candidate_any(): boolean;
begin
  return candidate_ok(0) | candidate_ok(1);
end;

function candidate_slot(): SlotIndex;
var o: SlotIndex;
begin
  o := oldest();
  if candidate_ok(0) & candidate_ok(1) then
    if slot[0].pass = 1 & slot[1].pass != 1 then return 0; endif;
    if slot[1].pass = 1 & slot[0].pass != 1 then return 1; endif;
    return o;
  endif;
  if candidate_ok(1) then return 1; endif;
  return 0;
end;

function sector_referenced(x: Sector): boolean;
begin
  if live[x] then return true; endif;
  for r: RegionIndex do
    if !region_free(r) & region[r].owner = x then return true; endif;
    if dec[r].valid & dec[r].sector = x then return true; endif;
  endfor;
  if rq_count > 0 & rq.decisions & rq.sector = x then return true; endif;
  if ret_busy & ret.decisions & ret.sector = x then return true; endif;
  if port_busy & port_sector = x then return true; endif;
  if det = D_RUN & det_sector = x then return true; endif;
  if det_write & det_write_sector = x then return true; endif;
  if hd_land.valid & hd_land.sector = x then return true; endif;
  if wr_land.valid & wr_land.sector = x then return true; endif;
  return false;
end;

-- The decoder model holds one job at a time: the port takes a job only when
-- the decoder has returned both streams of the previous one.
function port_ready(): boolean;
begin
  return !port_busy & !dec[0].valid & !dec[1].valid;
end;

function requesting(): boolean;
begin
  return writer = W_WAIT | writer = W_DROP;
end;

function trunc_in_processor(): Count;
begin
  if stage != SELECT & stage != SETTLE then
    if ev = EV_TRUNC then return ev_count; endif;
  endif;
  return 0;
end;

-- places that hold number k: a resident slot, a parked region, the queued entry
function holders(k: Number): 0..NUM_SLOTS+NUM_REGIONS+1;
var n: 0..NUM_SLOTS+NUM_REGIONS+1;
begin
  n := 0;
  for s: SlotIndex do
    if slot[s].resident then
      if slot[s].number = k then n := n + 1; endif;
    endif;
  endfor;
  for r: RegionIndex do
    if region[r].parked then
      if region[r].park_number = k then n := n + 1; endif;
    endif;
  endfor;
  if rq_count > 0 then
    if rq.truncated then
      if rq.number <= k & k < rq.number + rq.length then n := n + 1; endif;
    elsif rq.number = k then
      n := n + 1;
    endif;
  endif;
  return n;
end;

-- Table updates

procedure release_regions();
begin
  for r: RegionIndex do
    if region_free(r) then
      undefine region[r];
      region[r].resident := false;
      region[r].job := false;
      region[r].retiring := false;
      region[r].parked := false;
      region[r].content := EMPTY;
    endif;
  endfor;
end;

procedure release_slot(s: SlotIndex);
begin
  undefine slot[s];
  slot[s].resident := false;
  slot[s].queued := false;
  slot[s].dispatched := false;
  undefine older;
end;

-- Give the next n numbers
procedure number_sectors(n: Count);
begin
  assert owed + n <= NUMBER_LIMIT "more numbers outstanding than the model holds";
  owed := owed + n;
end;

-- Let number k leave, and close the gap in the ranks above it
procedure number_leaves(k: Number);
begin
  assert k >= 1 & k <= owed "a sector number leaves twice";
  for s: SlotIndex do
    if slot[s].resident then
      if slot[s].number > k then slot[s].number := slot[s].number - 1; endif;
    endif;
  endfor;
  for r: RegionIndex do
    if region[r].parked then
      if region[r].park_number > k then region[r].park_number := region[r].park_number - 1; endif;
    endif;
  endfor;
  if rq_count > 0 then
    if rq.number > k then rq.number := rq.number - 1; endif;
  endif;
  owed := owed - 1;
end;

-- A truncated sector must leave ahead of every later one, so when number k
-- leaves truncated, no older sector may still be open and no later one queued.
function truncated_early(k: Number): boolean;
begin
  for s: SlotIndex do
    if slot[s].resident then
      if !slot[s].closed & slot[s].number < k then return true; endif;
    endif;
  endfor;
  if rq_count > 0 then
    if rq.truncated & rq.number > k then return true; endif;
  endif;
  return false;
end;

-- The queue is pushed with the registered count, so a pop in the same cycle
-- does not make room. The sector at the retire unit counts as an entry. A
-- refused entry is dropped and counted, a run with its length.
procedure retire_push(e: RetireEntry);
var dropped: Count;
begin
  if e.truncated then
    assert !truncated_early(e.number) "truncated sectors leave out of number order";
  endif;
  if rq_count = 0 & !ret_busy then
    rq := e;
    rq_count := 1;
    if e.decisions then
      region[e.region].retiring := true;
    endif;
  else
    if e.truncated then dropped := e.length; else dropped := 1; endif;
    for i: 1..RUN_LIMIT do
      if i <= dropped then number_leaves(e.number); endif;
    endfor;
  endif;
end;

procedure retire_header(x: Sector; k: Number; truncated: boolean);
var e: RetireEntry;
begin
  assert live[x] "a sector retires twice";
  live[x] := false;
  undefine e;
  e.decisions := false;
  e.truncated := truncated;
  e.number := k;
  if truncated then e.length := 1; endif;
  retire_push(e);
end;

procedure retire_decisions(x: Sector; k: Number; r: RegionIndex; p: Pass; c: boolean);
var e: RetireEntry;
begin
  assert live[x] "a sector retires twice";
  live[x] := false;
  undefine e;
  e.decisions := true;
  e.truncated := false;
  e.number := k;
  e.sector := x;
  e.passes := p;
  e.converged := c;
  e.region := r;
  retire_push(e);
end;

-- sectors truncated without a slot: numbered in order, queued as one run
procedure retire_run(n: Count);
var e: RetireEntry;
begin
  undefine e;
  e.decisions := false;
  e.truncated := true;
  e.number := owed + 1;
  e.length := n;
  number_sectors(n);
  retire_push(e);
end;

procedure abort_slot(s: SlotIndex);
begin
  if entry_valid & entry_slot = s then
    entry_valid := false;
    undefine entry_slot;
  endif;
  if det = D_RUN & det_slot = s then
    det := D_ABORTED;
    undefine det_slot;
    undefine det_sector;
  endif;
end;

procedure retire_last(s: SlotIndex);
begin
  if slot[s].pass > 1 then
    retire_decisions(slot[s].sector, slot[s].number, slot[s].region, slot[s].pass - 1, false);
  else
    retire_header(slot[s].sector, slot[s].number, false);
  endif;
  if slot[s].has_region then
    region[slot[s].region].resident := false;
  endif;
end;

-- Eviction; the stream flag is read in the write cycle together with that
-- cycle's dec_rd_last, so a job that the decoder took is never called dead.
procedure evict(s: SlotIndex);
var r: RegionIndex;
begin
  abort_slot(s);
  switch slot[s].phase
  case DETECT:
    retire_last(s);
  case QUEUED:
    retire_last(s);
  case DECODE:
    r := slot[s].region;
    if streaming & stream_slot = s & !in_drd then
      assert !dec[r].valid "a job that the decoder took is called dead";
      if port_busy then
        port_zero := true;
      endif;
      region[r].dead := true;
      retire_last(s);
    elsif region[r].hd_seen then
      retire_decisions(slot[s].sector, slot[s].number, r, slot[s].pass, region[r].conv);
      region[r].resident := false;
    else
      region[r].resident := false;
      region[r].parked := true;
      region[r].park_pass := slot[s].pass;
      region[r].park_number := slot[s].number;
    endif;
  endswitch;
  release_slot(s);
  release_regions();
end;

procedure job_complete(r: RegionIndex);
var s: SlotIndex;
begin
  region[r].job := false;
  region[r].wr_seen := false;
  region[r].hd_seen := false;
  region[r].dead := false;
  if region[r].resident then
    s := region[r].slot;
    assert slot[s].phase = DECODE "job completes for a sector that is not decoding";
    if region[r].conv | slot[s].pass = PASS_LIMIT then
      retire_decisions(slot[s].sector, slot[s].number, r, slot[s].pass, region[r].conv);
      region[r].resident := false;
      release_slot(s);
    else
      slot[s].pass := slot[s].pass + 1;
      slot[s].phase := DETECT;
      slot[s].dispatched := false;
    endif;
  endif;
  release_regions();
end;

-- Event processor, one event at a time

procedure select_event();
var chosen: boolean;
var want_trunc: boolean;
var want_start: boolean;
begin
  -- a count waits for a close, a start for both, pending or arriving
  want_trunc := pend_trunc > 0 & !in_close & !pend_close;
  want_start := requesting() & !in_close & !pend_close & in_trunc = 0 & pend_trunc = 0;

  chosen := true;
  if pend_close then
    ev := EV_CLOSE;
    ev_slot := pend_close_slot;
    ev_short := pend_close_short;
    pend_close := false;
    undefine pend_close_slot;
    undefine pend_close_short;
  elsif want_trunc then
    ev := EV_TRUNC;
    ev_count := pend_trunc;
    pend_trunc := 0;
  elsif want_start then
    ev := EV_START;
  elsif pend_done then
    ev := EV_DONE;
    ev_slot := pend_done_slot;
    pend_done := false;
    undefine pend_done_slot;
  elsif pend_hd[0] | pend_hd[1] then
    if pend_hd[0] then ev_region := 0; else ev_region := 1; endif;
    ev := EV_HD;
    ev_conv := pend_hd_conv[ev_region];
    pend_hd[ev_region] := false;
    undefine pend_hd_conv[ev_region];
  elsif pend_wr[0] | pend_wr[1] then
    if pend_wr[0] then ev_region := 0; else ev_region := 1; endif;
    ev := EV_WR;
    pend_wr[ev_region] := false;
  elsif pend_rdone then
    ev := EV_RDONE;
    pend_rdone := false;
  elsif view_head & view_region_ok & !streaming & port_ready() & !in_stall then
    ev := EV_DJOB;
  elsif view2_candidate & det = D_IDLE & !entry_valid & !in_stall then
    ev := EV_DISPATCH;
  else
    chosen := false;
  endif;
  if chosen then
    stage := INDEX;
  endif;
end;

function views_fresh(): boolean;
begin
  if view_free != free_any() | view_head != head_any() | view_region_ok != region_ok()
     | view2_candidate != candidate_any() then
    return false;
  endif;
  if view_free & view_free_slot != free_slot() then return false; endif;
  if !view_free & view_oldest != oldest() then return false; endif;
  if view_head & view_head_slot != head_slot() then return false; endif;
  if view_region_ok & view_region != region_pick() then return false; endif;
  if view2_candidate & view2_candidate_slot != candidate_slot() then return false; endif;
  return true;
end;

-- The settle cycle exists so that every view read here is fresh.
procedure index_event();
begin
  assert views_fresh() "a registered view is stale when the event is indexed";
  switch ev
  case EV_START:
    ev_valid := view_free;
    if view_free then
      ev_slot := view_free_slot;
    else
      ev_slot := view_oldest;
    endif;
  case EV_DJOB:
    ev_valid := view_head & view_region_ok;
    if ev_valid then
      ev_slot := view_head_slot;
      ev_region := view_region;
    endif;
  case EV_DISPATCH:
    ev_valid := view2_candidate;
    if ev_valid then
      ev_slot := view2_candidate_slot;
    endif;
  case EV_RDONE:
    ev_valid := ret_busy;
    if ret_busy then
      ev_decisions := ret.decisions;
      if ret.decisions then ev_region := ret.region; endif;
    endif;
  else
    ev_valid := true;
  endswitch;
  stage := FETCH;
end;

procedure write_event();
var s: SlotIndex;
var r: RegionIndex;
begin
  switch ev
  case EV_CLOSE:
    s := ev_slot;
    assert slot[s].resident & !slot[s].closed & slot[s].pass = 1 "close of a slot that is not filling";
    if ev_short then
      abort_slot(s);
      retire_header(slot[s].sector, slot[s].number, true);
      release_slot(s);
      release_regions();
    else
      slot[s].closed := true;
    endif;

  case EV_TRUNC:
    assert !pend_close "a count is taken before the close that comes ahead of it";
    count_owed := count_owed - ev_count;
    retire_run(ev_count);

  case EV_START:
    assert requesting() "start taken twice";
    assert !pend_close "a start is taken before the close that comes ahead of it";
    assert count_owed = 0 "a start is taken before the count that comes ahead of it";
    if ev_valid then
      assert free_any() & free_slot() = ev_slot "stale free slot";
      s := ev_slot;
      if slot[1 - s].resident then
        older := 1 - s;
      endif;
      number_sectors(1);
      slot[s].resident := true;
      slot[s].sector := writer_sector;
      slot[s].number := owed;
      slot[s].closed := false;
      slot[s].pass := 1;
      slot[s].phase := DETECT;
      slot[s].dispatched := false;
      slot[s].queued := false;
      slot[s].has_region := false;
      slot[s].apriori_ready := false;
      -- a sector found short while it waited is closed at once, empty
      if writer = W_DROP then
        writer := W_IDLE;
        writer_close_due := true;
        writer_close_slot := s;
      else
        writer := W_FILL;
        writer_slot := s;
      endif;
      undefine writer_sector;
    else
      assert !free_any() & oldest() = ev_slot "stale oldest slot";
      evict(ev_slot);
    endif;

  case EV_DONE:
    if entry_valid & entry_slot = ev_slot then
      s := ev_slot;
      entry_valid := false;
      undefine entry_slot;
      assert slot[s].phase = DETECT & slot[s].dispatched "done for a slot with no segment out";
      slot[s].phase := QUEUED;
      if slot[1 - s].queued then
        queue_first := 1 - s;
      endif;
      slot[s].queued := true;
    endif;

  case EV_HD:
    r := ev_region;
    assert region[r].job & !region[r].hd_seen "dec_hd_last for a tag with no outstanding job";
    region[r].hd_seen := true;
    region[r].conv := ev_conv;
    if region[r].parked then
      retire_decisions(region[r].owner, region[r].park_number, r, region[r].park_pass, ev_conv);
      region[r].parked := false;
      undefine region[r].park_pass;
      undefine region[r].park_number;
    endif;
    if region[r].wr_seen then
      job_complete(r);
    endif;

  case EV_WR:
    r := ev_region;
    assert region[r].job & !region[r].wr_seen "dec_wr_last for a tag with no outstanding job";
    region[r].wr_seen := true;
    if region[r].hd_seen then
      job_complete(r);
    endif;

  -- A take of this cycle goes ahead of the clear, as the in-flight flag
  -- gives it priority.
  case EV_RDONE:
    if ev_valid then
      if ev_decisions then
        region[ev_region].retiring := false;
      endif;
      ret_busy := false;
      -- the retire unit keeps its job until its stream ends
      if !retire_streaming then
        undefine ret;
      endif;
      release_regions();
    endif;

  case EV_DJOB:
    if ev_valid then
      assert head_any() & head_slot() = ev_slot & region_ok() & region_pick() = ev_region "stale decoder job";
      assert !streaming "decoder job offered during a stream";
      -- offer for one cycle, taken if the port is ready now
      if port_ready() & !in_stall then
        s := ev_slot;
        r := ev_region;
        assert !dec[r].valid "a tag is reused before both returns of its previous job";
        if !slot[s].has_region then
          slot[s].has_region := true;
          slot[s].region := r;
          region[r].resident := true;
          region[r].slot := s;
          region[r].owner := slot[s].sector;
          region[r].content := EMPTY;
        endif;
        region[r].job := true;
        region[r].dead := false;
        region[r].wr_seen := false;
        region[r].hd_seen := false;
        undefine region[r].conv;
        slot[s].queued := false;
        undefine queue_first;
        slot[s].phase := DECODE;
        slot[s].apriori_ready := false;
        streaming := true;
        stream_slot := s;
        port_busy := true;
        port_region := r;
        port_sector := slot[s].sector;
        port_pass := slot[s].pass;
        port_zero := false;
      endif;
    endif;

  case EV_DISPATCH:
    if ev_valid then
      assert candidate_any() & candidate_slot() = ev_slot "stale dispatch candidate";
      assert !entry_valid "dispatch over a held job";
      if det = D_IDLE & !in_stall then
        s := ev_slot;
        if slot[s].pass > 1 then
          assert slot[s].apriori_ready "a later pass starts before the write-back of the previous job";
          assert !dec[slot[s].region].valid "a later pass starts before both lasts of the previous job";
        endif;
        entry_valid := true;
        entry_slot := s;
        slot[s].dispatched := true;
        det := D_RUN;
        det_slot := s;
        det_sector := slot[s].sector;
      endif;
    endif;
  endswitch;
  undefine ev;
  undefine ev_slot;
  undefine ev_region;
  undefine ev_short;
  undefine ev_conv;
  undefine ev_count;
  undefine ev_decisions;
  undefine ev_valid;
  stage := SETTLE;
end;

procedure clear_inputs();
begin
  in_close := false;
  undefine in_close_short;
  undefine in_close_slot;
  in_trunc := 0;
  in_done := false;
  undefine in_done_slot;
  in_stall := false;
  in_drd := false;
  for r: RegionIndex do
    in_hd_last[r] := false;
    undefine in_hd_conv[r];
    in_wr_last[r] := false;
  endfor;
  in_rdone := false;
end;

startstate
begin
  for s: SlotIndex do
    undefine slot[s];
    slot[s].resident := false;
    slot[s].queued := false;
    slot[s].dispatched := false;
  endfor;
  undefine older;
  for r: RegionIndex do
    undefine region[r];
    region[r].resident := false;
    region[r].job := false;
    region[r].retiring := false;
    region[r].parked := false;
    region[r].content := EMPTY;
    pend_hd[r] := false;
    undefine pend_hd_conv[r];
    pend_wr[r] := false;
    undefine dec[r];
    dec[r].valid := false;
  endfor;
  entry_valid := false;
  undefine entry_slot;
  streaming := false;
  undefine stream_slot;
  undefine queue_first;
  rq_count := 0;
  undefine rq;
  ret_busy := false;
  undefine ret;
  pend_close := false;
  undefine pend_close_slot;
  undefine pend_close_short;
  pend_trunc := 0;
  pend_done := false;
  undefine pend_done_slot;
  pend_rdone := false;
  stage := SELECT;
  undefine ev;
  undefine ev_slot;
  undefine ev_region;
  undefine ev_short;
  undefine ev_conv;
  undefine ev_count;
  undefine ev_decisions;
  undefine ev_valid;
  view_free := true;
  view_free_slot := 0;
  undefine view_oldest;
  view_head := false;
  undefine view_head_slot;
  view_region_ok := false;
  undefine view_region;
  view_candidate := false;
  undefine view_candidate_slot;
  view2_candidate := false;
  undefine view2_candidate_slot;
  writer := W_IDLE;
  undefine writer_slot;
  undefine writer_sector;
  writer_held := 0;
  writer_close_due := false;
  undefine writer_close_slot;
  det := D_IDLE;
  undefine det_slot;
  undefine det_sector;
  det_write := false;
  undefine det_write_slot;
  undefine det_write_sector;
  port_busy := false;
  undefine port_region;
  undefine port_sector;
  undefine port_pass;
  undefine port_zero;
  undefine hd_land;
  hd_land.valid := false;
  undefine wr_land;
  wr_land.valid := false;
  retire_streaming := false;
  for x: Sector do
    live[x] := false;
  endfor;
  owed := 0;
  count_owed := 0;
  clear_inputs();
end;

-- One input acts in a cycle, and inputs act only in the select and write
-- cycles of the processor. A pulse in an index, fetch, decide or settle cycle
-- is captured like one in the next write or select cycle, and pending flags make
-- the order of pulses inside one event irrelevant, so neither limit removes a
-- behaviour of the pipeline.

function input_cycle(): boolean;
begin
  return stage = SELECT | stage = WRITE;
end;

-- A new sector takes the first identity that nothing refers to; all free
-- identities are equivalent.
procedure writer_asks();
var found: boolean;
begin
  found := false;
  for x: Sector do
    if !found & !sector_referenced(x) then
      writer := W_WAIT;
      writer_sector := x;
      live[x] := true;
      found := true;
    endif;
  endfor;
  assert found "no free sector identity";
end;

procedure writer_closes(short: boolean);
begin
  in_close := true;
  in_close_short := short;
  in_close_slot := writer_slot;
  writer := W_IDLE;
  undefine writer_slot;
end;

function action_enabled(a: Action; r: RegionIndex): boolean;
begin
  if a != A_HD_LAST & a != A_WR_LAST & r != 0 then return false; endif;
  if a != A_NONE & !input_cycle() then return false; endif;
  switch a
  case A_NONE:
    return true;
  case A_ASK:
    return writer = W_IDLE;
  -- Counts are sent while no request is open, and held behind a request whose
  -- sector was found short. A count held behind a request marks that sector
  -- short. A sector with no count behind it is marked short in the write
  -- cycle of its grant, which stands for any earlier cycle of its wait.
  -- Counts come only while no decoder job is under way, so that they do not
  -- multiply the decoder's states.
  case A_COUNT:
    if port_busy | region[0].job | region[1].job then return false; endif;
    return (writer = W_IDLE & pend_trunc < RUN_LIMIT) | (requesting() & writer_held < RUN_LIMIT);
  case A_DROP:
    return writer = W_WAIT & stage = WRITE & ev = EV_START & ev_valid;
  -- a short close may also come with the next start, which orders them
  case A_CLOSE_FULL, A_CLOSE_SHORT, A_CLOSE_SHORT_ASK:
    return writer = W_FILL;
  case A_DET_WRITE:
    return det = D_RUN;
  case A_DET_DONE:
    return det = D_RUN & (slot[det_slot].pass > 1 | slot[det_slot].closed);
  case A_DET_DRAIN:
    return det = D_ABORTED;
  -- ready inputs fall only where an offer or a retire job is presented
  case A_STALL:
    return stage = WRITE & (ev = EV_DJOB | ev = EV_DISPATCH | (rq_count > 0 & !ret_busy));
  case A_DRD:
    return port_busy;
  case A_WR_LAST:
    return dec[r].valid & !dec[r].wr_done;
  case A_HD_LAST:
    return dec[r].valid & dec[r].hd = HD_NONE;
  case A_RET_END:
    return retire_streaming;
  endswitch;
  return false;
end;

procedure apply_action(a: Action; r: RegionIndex);
begin
  switch a
  case A_NONE:
  case A_ASK:
    writer_asks();
  case A_COUNT:
    if writer = W_IDLE then
      in_trunc := 1;
      count_owed := count_owed + 1;
    else
      writer := W_DROP;
      writer_held := writer_held + 1;
    endif;
  case A_DROP:
    writer := W_DROP;
  case A_CLOSE_FULL:
    writer_closes(false);
  case A_CLOSE_SHORT:
    writer_closes(true);
  case A_CLOSE_SHORT_ASK:
    writer_closes(true);
    writer_asks();

  -- detector
  case A_DET_WRITE:
    det_write := true;
    det_write_slot := det_slot;
    det_write_sector := det_sector;
  case A_DET_DONE:
    in_done := true;
    in_done_slot := det_slot;
    det := D_IDLE;
    undefine det_slot;
    undefine det_sector;
  case A_DET_DRAIN:
    det := D_IDLE;
  case A_STALL:
    in_stall := true;

  -- decoder port and decoder
  case A_DRD:
    if !port_zero then
      assert region[port_region].resident & slot[region[port_region].slot].sector = port_sector "dec_rd reads a slot that another sector owns";
    endif;
    dec[port_region].valid := true;
    dec[port_region].sector := port_sector;
    dec[port_region].pass := port_pass;
    dec[port_region].wr_done := false;
    dec[port_region].hd := HD_NONE;
    in_drd := true;
    port_busy := false;
    undefine port_region;
    undefine port_sector;
    undefine port_pass;
    undefine port_zero;
  case A_WR_LAST:
    if wr_enable(r) then
      wr_land.valid := true;
      wr_land.region := r;
      wr_land.slot := region[r].slot;
      wr_land.sector := dec[r].sector;
      wr_land.pass := dec[r].pass;
    endif;
    in_wr_last[r] := true;
    dec[r].wr_done := true;
    if dec[r].hd = HD_DONE then
      undefine dec[r];
      dec[r].valid := false;
    endif;
  case A_HD_LAST:
    if hd_enable(r) then
      hd_land.valid := true;
      hd_land.region := r;
      hd_land.sector := dec[r].sector;
      hd_land.pass := dec[r].pass;
      hd_land.conv := false;
    endif;
    in_hd_last[r] := true;
    in_hd_conv[r] := false;
    dec[r].hd := HD_DONE;
    if dec[r].wr_done then
      undefine dec[r];
      dec[r].valid := false;
    endif;

  -- retire unit
  case A_RET_END:
    retire_streaming := false;
    in_rdone := true;
  endswitch;
end;

-- Clock edge

procedure clock_edge();
var w_stage: Stage;
var pop: boolean;
var n_free: boolean;
var n_free_slot: SlotIndex;
var n_oldest: SlotIndex;
var n_head: boolean;
var n_head_slot: SlotIndex;
var n_region_ok: boolean;
var n_region: RegionIndex;
var n_candidate: boolean;
var n_candidate_slot: SlotIndex;
var header_done: boolean;
var rdone_event: boolean;
var taken: Number;
begin
  -- the writer closes a short sector in the cycle after its grant, and sends
  -- the counts it held with the close
  if writer_close_due then
    in_close := true;
    in_close_short := true;
    in_close_slot := writer_close_slot;
    in_trunc := writer_held;
    count_owed := count_owed + writer_held;
    writer_held := 0;
    writer_close_due := false;
    undefine writer_close_slot;
  endif;

  -- A retire without decisions holds no region, so its end clears the
  -- in-flight flag here and raises no event.
  header_done := false;
  rdone_event := false;
  if in_rdone then
    if ret.decisions then rdone_event := true; else header_done := true; endif;
  endif;

  -- views are taken from the tables as they stand in this cycle
  undefine n_free_slot;
  undefine n_oldest;
  undefine n_head_slot;
  undefine n_region;
  undefine n_candidate_slot;
  n_free := free_any();
  if n_free then n_free_slot := free_slot(); else n_oldest := oldest(); endif;
  n_head := head_any();
  if n_head then n_head_slot := head_slot(); endif;
  n_region_ok := region_ok();
  if n_region_ok then n_region := region_pick(); endif;
  n_candidate := candidate_any();
  if n_candidate then n_candidate_slot := candidate_slot(); endif;
  pop := rq_count > 0 & !ret_busy & !retire_streaming & !in_stall;

  -- bank writes of this cycle land
  if det_write then
    assert slot[det_write_slot].resident & slot[det_write_slot].sector = det_write_sector "a detector LLR write lands in a slot that another sector owns";
    det_write := false;
    undefine det_write_slot;
    undefine det_write_sector;
  endif;
  if wr_land.valid then
    assert slot[wr_land.slot].resident & slot[wr_land.slot].sector = wr_land.sector "dec_wr lands in a slot that another sector owns";
    assert slot[wr_land.slot].pass = wr_land.pass "dec_wr of an old job lands";
    slot[wr_land.slot].apriori_ready := true;
    undefine wr_land;
    wr_land.valid := false;
  endif;
  if hd_land.valid then
    assert region[hd_land.region].owner = hd_land.sector "dec_hd lands in a region that another sector owns";
    region[hd_land.region].content := COMPLETE;
    region[hd_land.region].content_pass := hd_land.pass;
    region[hd_land.region].content_conv := hd_land.conv;
    undefine hd_land;
    hd_land.valid := false;
  endif;

  -- processor stage
  w_stage := stage;
  switch w_stage
  case SELECT:
    select_event();
  case INDEX:
    index_event();
  case FETCH:
    stage := DECIDE;
  case DECIDE:
    stage := WRITE;
  case WRITE:
    write_event();
  case SETTLE:
    stage := SELECT;
  endswitch;

  -- retire job handshake; the push above saw the count before this take
  -- A run hands out one header per take and is popped with its last. A take
  -- goes ahead of a clear in the same cycle.
  if header_done then
    ret_busy := false;
    undefine ret;
  endif;
  if pop then
    taken := rq.number;
    ret := rq;
    undefine ret.truncated;
    undefine ret.number;
    undefine ret.length;
    ret_busy := true;
    retire_streaming := true;
    if rq.truncated & rq.length > 1 then
      rq.number := rq.number + 1;
      rq.length := rq.length - 1;
    else
      rq_count := 0;
      undefine rq;
    endif;
    number_leaves(taken);
  endif;

  -- dec_rd_last clears the stream flag directly
  if in_drd then
    assert streaming "dec_rd_last with no stream under way";
    streaming := false;
    undefine stream_slot;
  endif;

  -- capture the pulses of this cycle
  if in_close then
    assert !pend_close "close lost";
    pend_close := true;
    pend_close_slot := in_close_slot;
    pend_close_short := in_close_short;
  endif;
  if in_trunc > 0 then
    assert pend_trunc + in_trunc <= RUN_LIMIT "count sum beyond the model";
    pend_trunc := pend_trunc + in_trunc;
  endif;
  if in_done then
    assert !pend_done "done lost";
    pend_done := true;
    pend_done_slot := in_done_slot;
  endif;
  for r: RegionIndex do
    if in_hd_last[r] then
      assert !pend_hd[r] "dec_hd_last lost";
      pend_hd[r] := true;
      pend_hd_conv[r] := in_hd_conv[r];
    endif;
    if in_wr_last[r] then
      assert !pend_wr[r] "dec_wr_last lost";
      pend_wr[r] := true;
    endif;
  endfor;
  if rdone_event then
    assert !pend_rdone "retire end lost";
    pend_rdone := true;
  endif;

  -- registered views
  view2_candidate := view_candidate;
  if view_candidate then view2_candidate_slot := view_candidate_slot; else undefine view2_candidate_slot; endif;
  view_free := n_free;
  if n_free then view_free_slot := n_free_slot; else undefine view_free_slot; endif;
  if n_free then undefine view_oldest; else view_oldest := n_oldest; endif;
  view_head := n_head;
  if n_head then view_head_slot := n_head_slot; else undefine view_head_slot; endif;
  view_region_ok := n_region_ok;
  if n_region_ok then view_region := n_region; else undefine view_region; endif;
  view_candidate := n_candidate;
  if n_candidate then view_candidate_slot := n_candidate_slot; else undefine view_candidate_slot; endif;

  clear_inputs();
end;

ruleset a: Action; r: RegionIndex do
  rule "cycle"
    action_enabled(a, r)
  ==>
  begin
    apply_action(a, r);
    clock_edge();
  end;
end;

-- Ownership

invariant "slot and region tables agree"
  forall s: SlotIndex do
    (slot[s].resident & slot[s].has_region)
      -> (region[slot[s].region].resident & region[slot[s].region].slot = s
          & region[slot[s].region].owner = slot[s].sector)
  endforall
  & forall r: RegionIndex do
    region[r].resident -> (slot[region[r].slot].resident & slot[region[r].slot].has_region
                           & slot[region[r].slot].region = r)
  endforall;

invariant "an outstanding job has its decoder state"
  forall r: RegionIndex do dec[r].valid -> region[r].job endforall;

invariant "a retiring region is not resident"
  forall r: RegionIndex do region[r].retiring -> !region[r].resident endforall;

-- Data

invariant "retired decisions come from one complete job"
  ((rq_count > 0 & rq.decisions)
      -> (region[rq.region].content = COMPLETE
          & region[rq.region].owner = rq.sector
          & region[rq.region].content_pass = rq.passes
          & region[rq.region].content_conv = rq.converged))
  & ((retire_streaming & ret.decisions)
      -> (region[ret.region].content = COMPLETE
          & region[ret.region].owner = ret.sector
          & region[ret.region].content_pass = ret.passes
          & region[ret.region].content_conv = ret.converged));

-- Numbers and order

invariant "every number that has not left is held exactly once"
  forall k: Number do
    k >= 1 -> holders(k) = (k <= owed ? 1 : 0)
  endforall;

invariant "no count is lost"
  count_owed = pend_trunc + trunc_in_processor();

-- Retire in flight

invariant "no two retires in flight"
  retire_streaming -> ret_busy;

invariant "a retire end event belongs to an ended retire with decisions"
  (pend_rdone | (stage != SELECT & stage != SETTLE & ev = EV_RDONE))
    -> (ret_busy & !retire_streaming & ret.decisions);

invariant "a retire with decisions keeps its region until its event"
  (((ret_busy | retire_streaming) & ret.decisions) -> region[ret.region].retiring)
  & ((rq_count > 0 & rq.decisions) -> region[rq.region].retiring);

-- Progress

liveness "every captured event, count and start is taken"
  stage = SELECT & !requesting() & !writer_close_due
  & !pend_close & pend_trunc = 0 & !pend_done & !pend_rdone
  & forall r: RegionIndex do !pend_hd[r] & !pend_wr[r] endforall;
