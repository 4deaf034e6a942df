-- Sector manager protocol, message level

const
  NUM_SLOTS: 2;
  NUM_REGIONS: 2;
  NUM_DETS: 1;
  NUM_SEGS: 2;
  PASS_LIMIT: 2;
  RETIRE_DEPTH: 1;
  NUM_SECTORS: 5;

type
  Slot: scalarset(NUM_SLOTS);
  Region: scalarset(NUM_REGIONS);
  Det: scalarset(NUM_DETS);
  Sector: scalarset(NUM_SECTORS);
  SegCount: 0..NUM_SEGS;
  Pass: 0..PASS_LIMIT;
  Rank: 0..NUM_SLOTS-1;
  Phase: enum { DETECT, QUEUED, DECODE };
  Content: enum { EMPTY, PARTIAL, COMPLETE };
  HdProgress: enum { HD_NONE, HD_PART, HD_DONE };
  RetireState: enum { RET_IDLE, RET_STREAM };

  -- manager tables
  SlotEntry: record
    resident: boolean;
    sector: Sector;
    rank: Rank;
    closed: boolean;
    pass: Pass;
    phase: Phase;
    dispatched: SegCount;
    completed: SegCount;
    has_region: boolean;
    region: Region;
    apriori_ready: boolean;
  end;

  RegionEntry: record
    resident: boolean;
    slot: Slot;
    job: boolean;
    dead: boolean;
    parked: boolean;
    wr_seen: boolean;
    hd_seen: boolean;
    conv: boolean;
    retiring: boolean;
    park_pass: Pass;
    owner: Sector;
    content: Content;
    content_pass: Pass;
    content_conv: boolean;
  end;

  RetireEntry: record
    sector: Sector;
    passes: Pass;
    converged: boolean;
    decisions: boolean;
    region: Region;
  end;

  DetEntry: record
    valid: boolean;
    slot: Slot;
  end;

  -- environment
  DetState: record
    busy: boolean;
    aborted: boolean;
    slot: Slot;
    seg: 0..NUM_SEGS-1;
    sector: Sector;
    pass: Pass;
  end;

  DoneMsg: record
    valid: boolean;
    slot: Slot;
    stale: boolean;
  end;

  DecJob: record
    valid: boolean;
    sector: Sector;
    pass: Pass;
    wr_done: boolean;
    hd: HdProgress;
  end;

  HdMsg: record
    valid: boolean;
    conv: boolean;
  end;

var
  slot: array[Slot] of SlotEntry;
  region: array[Region] of RegionEntry;
  entry: array[Det] of DetEntry;
  streaming: boolean;
  stream_region: Region;
  dq: array[0..NUM_SLOTS-1] of Slot;
  dq_count: 0..NUM_SLOTS;
  rq: array[0..RETIRE_DEPTH-1] of RetireEntry;
  rq_count: 0..RETIRE_DEPTH;
  ret_state: RetireState;
  ret: RetireEntry;

  done_msg: array[Det] of DoneMsg;
  hd_msg: array[Region] of HdMsg;

  writer_busy: boolean;
  writer_slot: Slot;
  det: array[Det] of DetState;
  port_busy: boolean;
  port_region: Region;
  port_sector: Sector;
  port_pass: Pass;
  port_zero: boolean;
  dec: array[Region] of DecJob;
  live: array[Sector] of boolean;

-- Table helpers

function resident_count(): 0..NUM_SLOTS;
var n: 0..NUM_SLOTS;
begin
  n := 0;
  for s: Slot do
    if slot[s].resident then n := n + 1; endif;
  endfor;
  return n;
end;

function region_free(r: Region): boolean;
begin
  return !region[r].resident & !region[r].job & !region[r].retiring & !region[r].parked;
end;

function wr_enable(r: Region): boolean;
begin
  return region[r].resident & region[r].job & !region[r].dead;
end;

function hd_enable(r: Region): boolean;
begin
  return (region[r].resident | region[r].parked) & region[r].job & !region[r].dead;
end;

function sector_referenced(x: Sector): boolean;
begin
  if live[x] then return true; endif;
  for s: Slot do
    if slot[s].resident & slot[s].sector = x then return true; endif;
  endfor;
  for r: Region do
    if !region_free(r) & region[r].owner = x then return true; endif;
    if dec[r].valid & dec[r].sector = x then return true; endif;
  endfor;
  for d: Det do
    if det[d].busy & !det[d].aborted & det[d].sector = x then return true; endif;
  endfor;
  for i: 0..RETIRE_DEPTH-1 do
    if i < rq_count & rq[i].decisions & rq[i].sector = x then return true; endif;
  endfor;
  if ret_state != RET_IDLE & ret.decisions & ret.sector = x then return true; endif;
  if port_busy & port_sector = x then return true; endif;
  return false;
end;

-- Clear the fields of free regions

procedure release_regions();
begin
  for r: Region do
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

-- Retire queue: push or drop. The sector at the retire unit counts as one of
-- the queue's entries.

function retire_room(): boolean;
begin
  if ret_state = RET_IDLE then
    return rq_count < RETIRE_DEPTH;
  endif;
  return rq_count + 1 < RETIRE_DEPTH;
end;

procedure retire_push(e: RetireEntry);
begin
  if e.decisions then
    assert live[e.sector] "a sector retires twice";
    live[e.sector] := false;
  endif;
  if retire_room() then
    rq[rq_count] := e;
    rq_count := rq_count + 1;
    if e.decisions then
      region[e.region].retiring := true;
    endif;
  endif;
end;

procedure retire_header(x: Sector);
var e: RetireEntry;
begin
  assert live[x] "a sector retires twice";
  live[x] := false;
  undefine e;
  e.decisions := false;
  if retire_room() then
    rq[rq_count] := e;
    rq_count := rq_count + 1;
  endif;
end;

procedure retire_decisions(x: Sector; r: Region; p: Pass; c: boolean);
var e: RetireEntry;
begin
  undefine e;
  e.sector := x;
  e.passes := p;
  e.converged := c;
  e.decisions := true;
  e.region := r;
  retire_push(e);
end;

-- Slot release keeps the ranks dense, 0 being the oldest

procedure free_slot(s: Slot);
var k: Rank;
begin
  k := slot[s].rank;
  for t: Slot do
    if slot[t].resident & slot[t].rank > k then
      slot[t].rank := slot[t].rank - 1;
    endif;
  endfor;
  undefine slot[s];
  slot[s].resident := false;
end;

procedure abort_slot(s: Slot);
begin
  for d: Det do
    if entry[d].valid & entry[d].slot = s then
      undefine entry[d];
      entry[d].valid := false;
    endif;
    if det[d].busy & !det[d].aborted & det[d].slot = s then
      det[d].aborted := true;
      undefine det[d].sector;
      undefine det[d].pass;
      undefine det[d].seg;
    endif;
    if done_msg[d].valid & done_msg[d].slot = s then
      done_msg[d].stale := true;
    endif;
  endfor;
end;

procedure dq_remove(s: Slot);
var j: 0..NUM_SLOTS;
begin
  j := 0;
  for i: 0..NUM_SLOTS-1 do
    if i < dq_count & dq[i] != s then
      dq[j] := dq[i];
      j := j + 1;
    endif;
  endfor;
  assert j + 1 = dq_count "queued sector missing from the decoder queue";
  dq_count := j;
  for i: 0..NUM_SLOTS-1 do
    if i >= dq_count then undefine dq[i]; endif;
  endfor;
end;

-- Retire a sector from its slot with its last completed job, or a header alone.
-- A resident sector's last completed job is pass - 1 and did not converge.

procedure retire_last(s: Slot);
begin
  if slot[s].pass > 1 then
    retire_decisions(slot[s].sector, slot[s].region, slot[s].pass - 1, false);
  else
    retire_header(slot[s].sector);
  endif;
  if slot[s].has_region then
    region[slot[s].region].resident := false;
  endif;
end;

-- Eviction of the oldest resident sector, by its state

procedure evict(s: Slot);
var r: Region;
begin
  abort_slot(s);
  switch slot[s].phase
  case DETECT:
    retire_last(s);
  case QUEUED:
    dq_remove(s);
    retire_last(s);
  case DECODE:
    r := slot[s].region;
    if streaming & stream_region = r then
      -- rest of dec_rd is zeros, returns dropped
      if port_busy then
        port_zero := true;
      endif;
      region[r].dead := true;
      retire_last(s);
    elsif region[r].hd_seen then
      retire_decisions(slot[s].sector, r, slot[s].pass, region[r].conv);
      region[r].resident := false;
    else
      region[r].resident := false;
      region[r].parked := true;
      region[r].park_pass := slot[s].pass;
    endif;
  endswitch;
  free_slot(s);
  release_regions();
end;

-- Both lasts of a job have arrived

procedure job_complete(r: Region);
var s: Slot;
begin
  region[r].job := false;
  region[r].wr_seen := false;
  region[r].hd_seen := false;
  region[r].dead := false;
  if region[r].resident then
    s := region[r].slot;
    assert slot[s].phase = DECODE "job completes for a sector that is not decoding";
    if region[r].conv | slot[s].pass = PASS_LIMIT then
      retire_decisions(slot[s].sector, r, slot[s].pass, region[r].conv);
      region[r].resident := false;
      free_slot(s);
    else
      slot[s].pass := slot[s].pass + 1;
      slot[s].phase := DETECT;
      slot[s].dispatched := 0;
      slot[s].completed := 0;
    endif;
  endif;
  release_regions();
end;

startstate
begin
  for s: Slot do
    undefine slot[s];
    slot[s].resident := false;
  endfor;
  for r: Region do
    undefine region[r];
    region[r].resident := false;
    region[r].job := false;
    region[r].retiring := false;
    region[r].parked := false;
    region[r].content := EMPTY;
    undefine hd_msg[r];
    hd_msg[r].valid := false;
    undefine dec[r];
    dec[r].valid := false;
  endfor;
  for d: Det do
    undefine entry[d];
    entry[d].valid := false;
    undefine det[d];
    det[d].busy := false;
    undefine done_msg[d];
    done_msg[d].valid := false;
  endfor;
  streaming := false;
  undefine stream_region;
  undefine dq;
  dq_count := 0;
  undefine rq;
  rq_count := 0;
  ret_state := RET_IDLE;
  undefine ret;
  writer_busy := false;
  undefine writer_slot;
  port_busy := false;
  undefine port_region;
  undefine port_sector;
  undefine port_pass;
  undefine port_zero;
  for x: Sector do
    live[x] := false;
  endfor;
end;

-- Ingress writer and sector start

ruleset x: Sector; s: Slot do
  rule "sector start"
    !writer_busy & !sector_referenced(x)
    & (!slot[s].resident | (resident_count() = NUM_SLOTS & slot[s].rank = 0))
  ==>
  begin
    if slot[s].resident then
      evict(s);
    endif;
    slot[s].resident := true;
    slot[s].sector := x;
    slot[s].rank := resident_count() - 1;
    slot[s].closed := false;
    slot[s].pass := 1;
    slot[s].phase := DETECT;
    slot[s].dispatched := 0;
    slot[s].completed := 0;
    slot[s].has_region := false;
    slot[s].apriori_ready := false;
    live[x] := true;
    writer_busy := true;
    writer_slot := s;
  end;
end;

-- Sample storage is not modelled: a first-pass segment may start at any time,
-- and the last one ends only after the sector is closed full.

rule "sector closed full"
  writer_busy
==>
begin
  slot[writer_slot].closed := true;
  writer_busy := false;
  undefine writer_slot;
end;

rule "sector closed short"
  writer_busy
==>
var s: Slot;
begin
  s := writer_slot;
  assert slot[s].pass = 1 & slot[s].phase = DETECT & !slot[s].has_region "a truncated sector left its first pass";
  abort_slot(s);
  retire_header(slot[s].sector);
  free_slot(s);
  release_regions();
  writer_busy := false;
  undefine writer_slot;
end;

-- Detector jobs

ruleset d: Det; s: Slot do
  rule "segment dispatch"
    !det[d].busy & !entry[d].valid & !done_msg[d].valid
    & slot[s].resident & slot[s].phase = DETECT
    & slot[s].dispatched < NUM_SEGS
  ==>
  begin
    if slot[s].pass > 1 then
      assert slot[s].apriori_ready "a later pass starts before the write-back of the previous job";
      assert !dec[slot[s].region].valid "a later pass starts before both lasts of the previous job";
    endif;
    entry[d].valid := true;
    entry[d].slot := s;
    slot[s].dispatched := slot[s].dispatched + 1;
    det[d].busy := true;
    det[d].aborted := false;
    det[d].slot := s;
    det[d].seg := slot[s].dispatched - 1;
    det[d].sector := slot[s].sector;
    det[d].pass := slot[s].pass;
  end;
end;

ruleset d: Det do
  -- a detector never reads a sample word that is not yet stored
  rule "detector done"
    det[d].busy & !det[d].aborted & !done_msg[d].valid
    & (det[d].pass > 1 | slot[det[d].slot].closed | det[d].seg + 1 < NUM_SEGS)
  ==>
  begin
    assert slot[det[d].slot].resident & slot[det[d].slot].sector = det[d].sector "a detector writes into a slot that another sector owns";
    done_msg[d].valid := true;
    done_msg[d].slot := det[d].slot;
    done_msg[d].stale := false;
    undefine det[d];
    det[d].busy := false;
  end;

  rule "aborted detector drains"
    det[d].busy & det[d].aborted
  ==>
  begin
    undefine det[d];
    det[d].busy := false;
  end;

  rule "manager takes done"
    done_msg[d].valid
  ==>
  var s: Slot;
  begin
    if entry[d].valid & entry[d].slot = done_msg[d].slot then
      s := entry[d].slot;
      undefine entry[d];
      entry[d].valid := false;
      slot[s].completed := slot[s].completed + 1;
      if slot[s].completed = NUM_SEGS then
        slot[s].phase := QUEUED;
        dq[dq_count] := s;
        dq_count := dq_count + 1;
      endif;
    else
      assert done_msg[d].stale "done for a job that the manager never gave";
    endif;
    undefine done_msg[d];
    done_msg[d].valid := false;
  end;
end;

-- Decoder jobs

ruleset r: Region do
  rule "decoder job issue"
    !streaming & dq_count > 0
    & ((slot[dq[0]].has_region & slot[dq[0]].region = r) | (!slot[dq[0]].has_region & region_free(r)))
  ==>
  var s: Slot;
  begin
    s := dq[0];
    assert !dec[r].valid "a tag is reused before both returns of its previous job";
    assert slot[s].completed = NUM_SEGS "a decoder job reads a pass that is not complete";
    if !slot[s].has_region then
      slot[s].has_region := true;
      slot[s].region := r;
      region[r].resident := true;
      region[r].slot := s;
      region[r].owner := slot[s].sector;
      region[r].content := EMPTY;
      undefine region[r].content_pass;
      undefine region[r].content_conv;
    endif;
    region[r].job := true;
    region[r].dead := false;
    region[r].wr_seen := false;
    region[r].hd_seen := false;
    undefine region[r].conv;
    dq_remove(s);
    slot[s].phase := DECODE;
    slot[s].apriori_ready := false;
    streaming := true;
    stream_region := r;
    port_busy := true;
    port_region := r;
    port_sector := slot[s].sector;
    port_pass := slot[s].pass;
    port_zero := false;
  end;
end;

rule "dec_rd_last accepted"
  port_busy
==>
var r: Region;
begin
  r := port_region;
  if !port_zero then
    assert region[r].resident & slot[region[r].slot].sector = port_sector "dec_rd reads a slot that another sector owns";
  endif;
  dec[r].valid := true;
  dec[r].sector := port_sector;
  dec[r].pass := port_pass;
  dec[r].wr_done := false;
  dec[r].hd := HD_NONE;
  -- the manager's stream flag falls with the pulse itself
  assert streaming & stream_region = r "dec_rd_last with no stream under way";
  streaming := false;
  undefine stream_region;
  port_busy := false;
  undefine port_region;
  undefine port_sector;
  undefine port_pass;
  undefine port_zero;
end;

ruleset r: Region do
  rule "dec_wr last word"
    dec[r].valid & !dec[r].wr_done
  ==>
  var s: Slot;
  begin
    if wr_enable(r) then
      s := region[r].slot;
      assert slot[s].resident & slot[s].sector = dec[r].sector "dec_wr reaches a slot that another sector owns";
      assert dec[r].pass = slot[s].pass "dec_wr of an old job reaches the slot";
      slot[s].apriori_ready := true;
    endif;
    dec[r].wr_done := true;
    if dec[r].hd = HD_DONE then
      undefine dec[r];
      dec[r].valid := false;
    endif;
    -- the manager takes dec_wr_last at once
    assert region[r].job & !region[r].wr_seen "dec_wr_last for a tag with no outstanding job";
    region[r].wr_seen := true;
    if region[r].hd_seen then
      job_complete(r);
    endif;
  end;

  rule "dec_hd first word"
    dec[r].valid & dec[r].hd = HD_NONE
  ==>
  begin
    if hd_enable(r) then
      assert region[r].owner = dec[r].sector "dec_hd reaches a region that another sector owns";
      region[r].content := PARTIAL;
      region[r].content_pass := dec[r].pass;
      undefine region[r].content_conv;
    endif;
    dec[r].hd := HD_PART;
  end;

  ruleset c: boolean do
    rule "dec_hd last word"
      dec[r].valid & dec[r].hd = HD_PART & !hd_msg[r].valid
    ==>
    begin
      if hd_enable(r) then
        assert region[r].owner = dec[r].sector "dec_hd reaches a region that another sector owns";
        assert region[r].content = PARTIAL & region[r].content_pass = dec[r].pass "dec_hd stream split";
        region[r].content := COMPLETE;
        region[r].content_conv := c;
      endif;
      hd_msg[r].valid := true;
      hd_msg[r].conv := c;
      dec[r].hd := HD_DONE;
      if dec[r].wr_done then
        undefine dec[r];
        dec[r].valid := false;
      endif;
    end;
  end;

  rule "manager takes dec_hd_last"
    hd_msg[r].valid
  ==>
  begin
    assert region[r].job & !region[r].hd_seen "dec_hd_last for a tag with no outstanding job";
    region[r].hd_seen := true;
    region[r].conv := hd_msg[r].conv;
    undefine hd_msg[r];
    hd_msg[r].valid := false;
    if region[r].parked then
      retire_decisions(region[r].owner, r, region[r].park_pass, region[r].conv);
      region[r].parked := false;
      undefine region[r].park_pass;
    endif;
    if region[r].wr_seen then
      job_complete(r);
    endif;
  end;
end;

-- Retire unit

rule "retire job taken"
  ret_state = RET_IDLE & rq_count > 0
==>
begin
  ret := rq[0];
  for i: 0..RETIRE_DEPTH-1 do
    if i + 1 < rq_count then
      rq[i] := rq[i + 1];
    endif;
  endfor;
  rq_count := rq_count - 1;
  undefine rq[rq_count];
  ret_state := RET_STREAM;
end;

rule "retire stream ends"
  ret_state = RET_STREAM
==>
var r: Region;
begin
  if ret.decisions then
    r := ret.region;
    assert region[r].retiring "retire end for a region that is not retiring";
    region[r].retiring := false;
    release_regions();
  endif;
  ret_state := RET_IDLE;
  undefine ret;
end;

-- Ownership

invariant "a region belongs to one resident sector"
  forall s: Slot do forall t: Slot do
    (s != t & slot[s].resident & slot[t].resident & slot[s].has_region & slot[t].has_region)
      -> slot[s].region != slot[t].region
  endforall endforall;

invariant "slot and region tables agree"
  forall s: Slot do
    (slot[s].resident & slot[s].has_region)
      -> (region[slot[s].region].resident & region[slot[s].region].slot = s
          & region[slot[s].region].owner = slot[s].sector)
  endforall
  & forall r: Region do
    region[r].resident -> (slot[region[r].slot].resident & slot[region[r].slot].has_region
                           & slot[region[r].slot].region = r)
  endforall;

invariant "a retiring region is not resident"
  forall r: Region do region[r].retiring -> !region[r].resident endforall;

invariant "the writer fills a resident slot in its first pass"
  writer_busy -> (slot[writer_slot].resident & !slot[writer_slot].closed
                  & slot[writer_slot].pass = 1 & slot[writer_slot].phase = DETECT);

invariant "detector table matches the detectors"
  forall d: Det do
    entry[d].valid -> (det[d].busy & !det[d].aborted & det[d].slot = entry[d].slot)
                      | (done_msg[d].valid & !done_msg[d].stale & done_msg[d].slot = entry[d].slot)
  endforall;

invariant "an outstanding job has its decoder state"
  forall r: Region do
    dec[r].valid -> region[r].job
  endforall;

-- Data and order

invariant "retired decisions come from one complete job"
  forall i: 0..RETIRE_DEPTH-1 do
    (i < rq_count & rq[i].decisions)
      -> (region[rq[i].region].content = COMPLETE
          & region[rq[i].region].owner = rq[i].sector
          & region[rq[i].region].content_pass = rq[i].passes
          & region[rq[i].region].content_conv = rq[i].converged)
  endforall
  & ((ret_state = RET_STREAM & ret.decisions)
      -> (region[ret.region].content = COMPLETE
          & region[ret.region].owner = ret.sector
          & region[ret.region].content_pass = ret.passes
          & region[ret.region].content_conv = ret.converged));

invariant "a parked sector holds its region"
  forall r: Region do region[r].parked -> (region[r].job & !region[r].resident & !region[r].dead) endforall;

-- Progress

liveness "every sector drains"
  !writer_busy & ret_state = RET_IDLE & rq_count = 0 & !port_busy & !streaming
  & forall s: Slot do !slot[s].resident endforall
  & forall r: Region do region_free(r) & !dec[r].valid endforall
  & forall d: Det do !det[d].busy & !done_msg[d].valid endforall;
