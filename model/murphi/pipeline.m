-- Write combiner ingress pipeline, cycle level

const
  LINES: 3;
  ADDRS: 2;
  QUARTERS: 2;
  DOMAINS: 2;
  BEATS: 3;
  FENCES: 1;
  COMMANDS: 2;
  CFG_RESETS: 1;

  -- Data beats, fences and commands together
  WORK: 4;

  -- Open lines at which the oldest is closed; at LINES the rule never fires
  CAPACITY: LINES;

  -- Variants of the command sequencing, kept to replay their counterexamples
  WRITE_FIRST: true;
  CFG_BLOCK: true;
  EGRESS_COMPLETION: true;

type
  Line: 0..LINES - 1;
  Pos: 0..LINES - 1;
  Count: 0..LINES;
  DrainCount: 0..LINES + 1;
  Addr: 0..ADDRS - 1;
  Quarter: 0..QUARTERS - 1;
  Domain: 0..DOMAINS - 1;
  Version: 0..BEATS;
  Epoch: 0..FENCES;
  Gen: 0..COMMANDS * 2;
  Id: 0..COMMANDS;
  Way: 0..1;
  Input: 0..1 + ADDRS * QUARTERS * DOMAINS;

  HitVector: array[Line] of boolean;
  Mask: array[Quarter] of boolean;
  PageSet: array[Addr] of boolean;

  Op: enum { REVOKE, TABLE_WRITE };
  OwnerState: enum { O_IDLE, O_READ, O_WRITE, O_SNAP, O_CLOSE, O_DRAIN, O_WRITE_NEW, O_DONE };
  DispatchState: enum { D_IDLE, D_STEAL, D_READY, D_HALF1 };

  -- Page of line address a is a; both pages share one table set
  Entry: record
    valid: boolean;
    tag: Addr;
    domain: Domain;
  end;

  Command: record
    op: Op;
    way: Way;
    entry: Entry;
    id: Id;
  end;

  Beat: record
    valid: boolean;
    fence: boolean;
    addr: Addr;
    quarter: Quarter;
    domain: Domain;
    version: Version;
    epoch: Epoch;
    gen: Gen;
    revoked: boolean;
    pass: boolean;
    hit: HitVector;
  end;

  WriteStage: record
    valid: boolean;
    line: Line;
    alloc: boolean;
    mask_read: Mask;
    addr: Addr;
    quarter: Quarter;
    domain: Domain;
    version: Version;
    epoch: Epoch;
    gen: Gen;
  end;

  FullStage: record
    valid: boolean;
    line: Line;
    full: boolean;
  end;

  Forward: record
    valid: boolean;
    line: Line;
    mask: Mask;
  end;

  LineState: record
    alloc: boolean;
    open: boolean;
    addr: Addr;
    domain: Domain;
    epoch: Epoch;
    gen: Gen;
    data: array[Quarter] of Version;
    written: Mask;
    read: Mask;
  end;

  Release: record
    line: Line;
    full: boolean;
  end;

  -- Engines and egress as one stage of one line
  Downstream: record
    valid: boolean;
    addr: Addr;
    gen: Gen;
  end;

var
  s0: Beat;
  s1: Beat;
  s2: Beat;
  s3: WriteStage;
  s4: FullStage;
  fwd: Forward;
  lines: array[Line] of LineState;
  mask_ram: array[Line] of Mask;
  age: array[Pos] of Line;
  age_count: Count;
  rel: array[Pos] of Release;
  rel_count: Count;
  fence_pending: boolean;
  table: array[Way] of Entry;

  disp_state: DispatchState;
  disp_line: Line;
  disp_mask: Mask;
  disp_data: array[Quarter] of Version;
  downstream: Downstream;

  owner_state: OwnerState;
  owner_cmd: Command;
  owner_old: Entry;
  flush_pages: PageSet;
  flush_vec: HitVector;
  drain_count: DrainCount;
  busy: boolean;
  ack: boolean;

  cfg_req: boolean;
  cfg_cmd: Command;
  cfg_blocked: boolean;
  cfg_issued: Id;
  cfg_resets: 0..CFG_RESETS;

  -- Set when the environment stops offering work, to check that the pipeline drains
  draining: boolean;

  -- checking state
  beats_in: Version;
  fences_in: Epoch;
  gen: array[Addr] of Gen;

-- Functions

function work_done(): 0..BEATS + FENCES + COMMANDS;
begin
  return beats_in + fences_in + cfg_issued;
end;

function hit_any(h: HitVector): boolean;
begin
  return exists k: Line do h[k] end;
end;

function hit_line(h: HitVector): Line;
begin
  for k: Line do
    if h[k] then
      return k;
    endif;
  end;
  error "hit_line of an empty vector";
end;

function lookup_pass(a: Addr; d: Domain): boolean;
begin
  if table[0].valid & table[0].tag = a then
    return table[0].domain = d;
  endif;
  if table[1].valid & table[1].tag = a then
    return table[1].domain = d;
  endif;
  return false;
end;

function any_free(): boolean;
begin
  return exists k: Line do !lines[k].alloc end;
end;

function first_free(): Line;
begin
  for k: Line do
    if !lines[k].alloc then
      return k;
    endif;
  end;
  error "no free line";
end;

function s2_needs_alloc(): boolean;
begin
  return s2.valid & !s2.fence & s2.pass & !hit_any(s2.hit);
end;

function flush_any(): boolean;
begin
  return exists k: Line do flush_vec[k] & lines[k].open end;
end;

-- Variant: the flush closes every open line of the pages, every cycle
function page_flush_any(): boolean;
begin
  return exists k: Line do lines[k].open & flush_pages[lines[k].addr] end;
end;

function owner_hold(): boolean;
begin
  if WRITE_FIRST then
    return owner_state = O_READ | owner_state = O_WRITE | owner_state = O_SNAP | owner_state = O_CLOSE;
  else
    return owner_state = O_READ | owner_state = O_WRITE | owner_state = O_SNAP | owner_state = O_WRITE_NEW;
  endif;
end;

function hold(): boolean;
begin
  return owner_hold()
       | disp_state = D_STEAL
       | (s2_needs_alloc() & !any_free())
       | (s2.valid & s2.fence & age_count > 0);
end;

-- A holder is a beat in S1 to S3 that will write the line
function held(k: Line): boolean;
begin
  return (s1.valid & !s1.fence & !s1.revoked & s1.hit[k])
       | (s2.valid & !s2.fence & s2.pass & s2.hit[k])
       | (s3.valid & s3.line = k);
end;

function can_accept(): boolean;
begin
  return !fence_pending & (!s0.valid | !hold());
end;

function quiescent(): boolean;
begin
  return !s0.valid & !s1.valid & !s2.valid & !s3.valid & !s4.valid
       & (forall k: Line do !lines[k].alloc end)
       & rel_count = 0 & disp_state = D_IDLE & !downstream.valid
       & owner_state = O_IDLE & !busy & !ack & !cfg_req & !fence_pending;
end;

-- Copy a stored byte version; a quarter never written holds stale bytes
procedure copy_version(var dst: Version; src: Version);
begin
  if isundefined(src) then
    undefine dst;
  else
    dst := src;
  endif;
end;

procedure clear_beat(var b: Beat);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_lines_of_pages();
begin
  for k: Line do
    flush_vec[k] := false;
  end;
end;

-- Mark beats that read the old entry of a page
procedure mark_revoked(var n1: Beat; var n2: Beat);
begin
  if n1.valid & !n1.fence & flush_pages[n1.addr] then
    n1.revoked := true;
  endif;
  if n2.valid & !n2.fence & flush_pages[n2.addr] then
    n2.pass := false;
    n2.revoked := true;
  endif;
end;

-- A leaving line carries the last writer's bytes, in release order, and respects fences
procedure check_departure(k: Line);
begin
  alias l: lines[k] do
    for q: Quarter do
      assert disp_mask[q] = l.written[q] "mask bit disagrees with the bytes written";
    end;
    for m: Line do
      if m != k & lines[m].alloc then
        assert lines[m].epoch >= l.epoch "line of an earlier fence epoch left late";
        if lines[m].addr = l.addr then
          for q: Quarter do
            if l.written[q] & lines[m].written[q] then
              assert disp_data[q] < lines[m].data[q] "newer bytes left before older ones";
            endif;
          end;
        endif;
      endif;
    end;
  end;
  assert !(s0.valid & !s0.fence & s0.epoch < lines[k].epoch) "line left ahead of an earlier beat";
  assert !(s1.valid & !s1.fence & s1.epoch < lines[k].epoch) "line left ahead of an earlier beat";
  assert !(s2.valid & !s2.fence & s2.epoch < lines[k].epoch) "line left ahead of an earlier beat";
  assert !(s3.valid & s3.epoch < lines[k].epoch) "line left ahead of an earlier beat";
end;

-- Every line of a revoked page must be out when the command completes
procedure check_completion();
begin
  for k: Line do
    if lines[k].alloc & flush_pages[lines[k].addr] then
      assert lines[k].gen = gen[lines[k].addr] "line of a revoked page left after completion";
    endif;
  end;
  if downstream.valid & flush_pages[downstream.addr] then
    assert downstream.gen = gen[downstream.addr] "line of a revoked page left egress after completion";
  endif;
end;

startstate "reset"
begin
  clear_beat(s0);
  clear_beat(s1);
  clear_beat(s2);
  undefine s3;
  s3.valid := false;
  undefine s4;
  s4.valid := false;
  undefine fwd;
  fwd.valid := false;
  for k: Line do
    undefine lines[k];
    lines[k].alloc := false;
    lines[k].open := false;
    undefine mask_ram[k];
  end;
  undefine age;
  age_count := 0;
  undefine rel;
  rel_count := 0;
  fence_pending := false;
  table[0].valid := true;
  table[0].tag := 0;
  table[0].domain := 0;
  table[1].valid := true;
  table[1].tag := 1;
  table[1].domain := 1;
  disp_state := D_IDLE;
  undefine disp_line;
  undefine disp_mask;
  undefine disp_data;
  undefine downstream;
  downstream.valid := false;
  owner_state := O_IDLE;
  undefine owner_cmd;
  undefine owner_old;
  for a: Addr do
    flush_pages[a] := false;
  end;
  clear_lines_of_pages();
  undefine drain_count;
  busy := false;
  ack := false;
  cfg_req := false;
  undefine cfg_cmd;
  cfg_blocked := false;
  cfg_issued := 0;
  cfg_resets := 0;
  beats_in := 0;
  fences_in := 0;
  for a: Addr do
    gen[a] := 0;
  end;
  draining := false;
end;

-- One core_clk cycle. inp: 0 none, 1 fence, else a data beat.
-- engine_free: the next engine accepts a line, which needs the downstream
-- stage empty or emptied in this cycle. leave: the downstream line leaves
-- egress. expire: the oldest line times out.
-- Every decision reads the state at the start of the cycle; updates land at its end.
ruleset inp: Input; engine_free: boolean; expire: boolean; leave: boolean do
rule "cycle"
  (inp = 0 | can_accept())
  & (!leave | downstream.valid)
  & (!engine_free | !downstream.valid | leave)
  & (!draining | (inp = 0 & engine_free & expire = (age_count > 0) & leave = downstream.valid & !quiescent()))
  & (inp != 1 | (fences_in < FENCES & work_done() < WORK))
  & (inp < 2 | (beats_in < BEATS & work_done() < WORK))
  & (!expire | age_count > 0)
==>
var
  stall: boolean;
  close_valid: boolean;
  close_line: Line;
  close_full: boolean;
  alloc_valid: boolean;
  alloc_line: Line;
  write_valid: boolean;
  write_line: Line;
  write_quarter: Quarter;
  new_mask: Mask;
  full: boolean;
  n0: Beat;
  n1: Beat;
  n2: Beat;
  n3: WriteStage;
  n4: FullStage;
  nfwd: Forward;
  k: Line;
  pos: Count;
  pop: boolean;
  free_line: Line;
  head: Line;
  code: 0..ADDRS * QUARTERS * DOMAINS;
  ack_seen: boolean;
  busy_seen: boolean;
  owner_cmd_id: Id;
begin
  ack_seen := ack;
  busy_seen := busy;
  undefine owner_cmd_id;
  if ack then
    owner_cmd_id := owner_cmd.id;
  endif;
  stall := hold();

  -- Line out of egress
  if leave then
    undefine downstream;
    downstream.valid := false;
  endif;

  n0 := s0;
  n1 := s1;
  n2 := s2;

  -- Choose the one close of this cycle
  close_valid := false;
  close_full := false;
  undefine close_line;
  if s4.valid & s4.full & lines[s4.line].open then
    close_valid := true;
    close_line := s4.line;
    close_full := true;
  elsif WRITE_FIRST & owner_state = O_CLOSE & flush_any() then
    close_valid := true;
    for j: Pos do
      if isundefined(close_line) & j < age_count then
        if flush_vec[age[j]] then
          close_line := age[j];
        endif;
      endif;
    end;
  elsif !WRITE_FIRST & (owner_state = O_CLOSE) & page_flush_any() then
    close_valid := true;
    for j: Pos do
      if isundefined(close_line) & j < age_count then
        if flush_pages[lines[age[j]].addr] then
          close_line := age[j];
        endif;
      endif;
    end;
  elsif s2.valid & s2.fence & age_count > 0 then
    close_valid := true;
    close_line := age[0];
  elsif age_count >= CAPACITY then
    close_valid := true;
    close_line := age[0];
  elsif expire & age_count > 0 then
    close_valid := true;
    close_line := age[0];
  endif;

  -- Compute the S3 write of this edge
  write_valid := s3.valid;
  undefine write_line;
  undefine write_quarter;
  undefine new_mask;
  full := false;
  if s3.valid then
    write_line := s3.line;
    write_quarter := s3.quarter;
    for q: Quarter do
      if s3.alloc then
        new_mask[q] := false;
      elsif fwd.valid & fwd.line = s3.line then
        new_mask[q] := fwd.mask[q];
      else
        new_mask[q] := s3.mask_read[q];
      endif;
    end;
    new_mask[s3.quarter] := true;
    full := forall q: Quarter do new_mask[q] end;
    alias l: lines[s3.line] do
      assert l.alloc "write to a free line";
      assert !l.read[s3.quarter] "byte written after the dispatch read";
      assert l.addr = s3.addr "write to a line of another address";
      assert l.domain = s3.domain "two trust domains merged into one line";
      assert l.gen = s3.gen "beat of a new table entry joined an older line";
      assert l.epoch = s3.epoch "beat crossed a fence";
    end;
  endif;

  -- Advance S0 to S3 unless held
  alloc_valid := false;
  undefine alloc_line;
  undefine n3;
  n3.valid := false;
  if !stall then
    if s2.valid & !s2.fence & s2.pass then
      if hit_any(s2.hit) then
        k := hit_line(s2.hit);
      else
        k := first_free();
        alloc_valid := true;
        alloc_line := k;
      endif;
      n3.valid := true;
      n3.line := k;
      n3.alloc := alloc_valid;
      if alloc_valid | (write_valid & write_line = k) then
        undefine n3.mask_read;
      else
        n3.mask_read := mask_ram[k];
      endif;
      n3.addr := s2.addr;
      n3.quarter := s2.quarter;
      n3.domain := s2.domain;
      n3.version := s2.version;
      n3.epoch := s2.epoch;
      n3.gen := s2.gen;
    endif;
    if s2.valid & s2.fence then
      fence_pending := false;
    endif;

    -- S1 to S2 with the verdict and the allocation snoop
    n2 := s1;
    if s1.valid & !s1.fence then
      n2.pass := !s1.revoked & lookup_pass(s1.addr, s1.domain);
      n2.gen := gen[s1.addr];
      if alloc_valid & s1.addr = s2.addr then
        n2.hit[alloc_line] := true;
      endif;
    endif;

    -- S0 to S1 with the CAM compare and the allocation snoop
    n1 := s0;
    if s0.valid & !s0.fence then
      for j: Line do
        n1.hit[j] := lines[j].open & lines[j].addr = s0.addr;
      end;
      if alloc_valid & s0.addr = s2.addr then
        n1.hit[alloc_line] := true;
      endif;
      n1.revoked := false;
    endif;
    clear_beat(n0);
  endif;

  -- Accept a new beat into S0
  if inp = 1 then
    clear_beat(n0);
    n0.valid := true;
    n0.fence := true;
    fences_in := fences_in + 1;
    fence_pending := true;
  elsif inp >= 2 then
    code := inp - 2;
    clear_beat(n0);
    n0.valid := true;
    n0.fence := false;
    n0.addr := code / (QUARTERS * DOMAINS);
    n0.quarter := (code / DOMAINS) % QUARTERS;
    n0.domain := code % DOMAINS;
    beats_in := beats_in + 1;
    n0.version := beats_in;
    n0.epoch := fences_in;
    for j: Line do
      n0.hit[j] := false;
    end;
  endif;

  -- Dispatch reads, which see the memories before the write of this edge
  pop := false;
  undefine free_line;
  undefine head;
  if rel_count > 0 then
    head := rel[0].line;
  endif;
  switch disp_state
  case D_IDLE:
    if rel_count > 0 then
      assert lines[head].alloc & !lines[head].open "release queue names a line that is not closed";
      if !held(head) then
        disp_line := head;
        if rel[0].full then
          for q: Quarter do
            disp_mask[q] := true;
          end;
          if engine_free then
            assert !(write_valid & write_line = head) "dispatch read of a line written at the same edge";
            copy_version(disp_data[0], lines[head].data[0]);
            lines[head].read[0] := true;
            disp_state := D_HALF1;
          else
            disp_state := D_READY;
          endif;
        else
          disp_state := D_STEAL;
        endif;
      endif;
    endif;
  case D_STEAL:
    assert !(write_valid & write_line = disp_line) "mask read of a line written at the same edge";
    disp_mask := mask_ram[disp_line];
    disp_state := D_READY;
  case D_READY:
    if engine_free then
      assert !(write_valid & write_line = disp_line) "dispatch read of a line written at the same edge";
      copy_version(disp_data[0], lines[disp_line].data[0]);
      lines[disp_line].read[0] := true;
      disp_state := D_HALF1;
    endif;
  case D_HALF1:
    assert !(write_valid & write_line = disp_line) "dispatch read of a line written at the same edge";
    copy_version(disp_data[1], lines[disp_line].data[1]);
    lines[disp_line].read[1] := true;
    pop := true;
    free_line := disp_line;
    check_departure(disp_line);
    assert !downstream.valid "line dispatched into a busy engine";
    downstream.valid := true;
    downstream.addr := lines[disp_line].addr;
    downstream.gen := lines[disp_line].gen;
    undefine disp_line;
      undefine disp_mask;
    undefine disp_data;
    disp_state := D_IDLE;
  endswitch;

  -- Land the S3 write
  undefine nfwd;
  nfwd.valid := false;
  undefine n4;
  n4.valid := false;
  if write_valid then
    lines[write_line].data[write_quarter] := s3.version;
    lines[write_line].written[write_quarter] := true;
    mask_ram[write_line] := new_mask;
    nfwd.valid := true;
    nfwd.line := write_line;
    nfwd.mask := new_mask;
    n4.valid := true;
    n4.line := write_line;
    n4.full := full;
  endif;

  -- Free the dispatched line
  if !isundefined(free_line) then
    undefine lines[free_line];
    undefine mask_ram[free_line];
    lines[free_line].alloc := false;
    lines[free_line].open := false;
  endif;

  -- Allocate a free line
  if alloc_valid then
    alias l: lines[alloc_line] do
      l.alloc := true;
      l.open := true;
      l.addr := s2.addr;
      l.domain := s2.domain;
      l.epoch := s2.epoch;
      l.gen := s2.gen;
      for q: Quarter do
        l.written[q] := false;
        l.read[q] := false;
      end;
    end;
  endif;

  -- Close, remove from the age order, push into the release queue
  if close_valid then
    lines[close_line].open := false;
    pos := 0;
    for j: Pos do
      if j < age_count & age[j] = close_line then
        pos := j;
      endif;
    end;
    for j: Pos do
      if j >= pos & j + 1 < age_count then
        age[j] := age[j + 1];
      endif;
    end;
    undefine age[age_count - 1];
    age_count := age_count - 1;
    rel[rel_count].line := close_line;
    rel[rel_count].full := close_full;
    rel_count := rel_count + 1;
  endif;
  if alloc_valid then
    age[age_count] := alloc_line;
    age_count := age_count + 1;
  endif;
  if pop then
    for j: Pos do
      if j + 1 < rel_count then
        rel[j] := rel[j + 1];
      endif;
    end;
    undefine rel[rel_count - 1];
    rel_count := rel_count - 1;
  endif;

  -- Owner command sequencer
  switch owner_state
  case O_IDLE:
    if ack & !cfg_req then
      ack := false;
      undefine owner_cmd;
    elsif !ack & cfg_req then
      owner_cmd := cfg_cmd;
      busy := true;
      owner_state := O_READ;
    endif;
  case O_READ:
    owner_state := O_WRITE;
  case O_WRITE:
    for a: Addr do
      flush_pages[a] := false;
    end;
    if owner_cmd.op = REVOKE then
      flush_pages[owner_cmd.entry.tag] := true;
      for w: Way do
        if table[w].valid & table[w].tag = owner_cmd.entry.tag then
          undefine table[w];
          table[w].valid := false;
        endif;
      end;
    else
      owner_old := table[owner_cmd.way];
      if owner_old.valid then
        flush_pages[owner_old.tag] := true;
      endif;
      if owner_cmd.entry.valid then
        flush_pages[owner_cmd.entry.tag] := true;
      endif;
      if WRITE_FIRST then
        table[owner_cmd.way] := owner_cmd.entry;
      else
        undefine table[owner_cmd.way];
        table[owner_cmd.way].valid := false;
      endif;
      undefine owner_old;
    endif;
    for a: Addr do
      if flush_pages[a] then
        gen[a] := gen[a] + 1;
      endif;
    end;
    mark_revoked(n1, n2);
    owner_state := O_SNAP;
  case O_SNAP:
    for j: Line do
      flush_vec[j] := lines[j].open & flush_pages[lines[j].addr];
    end;
    owner_state := O_CLOSE;
  case O_CLOSE:
    if (WRITE_FIRST & !flush_any()) | (!WRITE_FIRST & !page_flush_any()) then
      owner_state := O_DRAIN;
      drain_count := rel_count;
      if EGRESS_COMPLETION & downstream.valid then
        drain_count := drain_count + 1;
      endif;
    endif;
  case O_DRAIN:
    if drain_count = 0 then
      check_completion();
      if !WRITE_FIRST & owner_cmd.op = TABLE_WRITE then
        owner_state := O_WRITE_NEW;
      else
        owner_state := O_DONE;
      endif;
    elsif (EGRESS_COMPLETION & leave) | (!EGRESS_COMPLETION & pop) then
      drain_count := drain_count - 1;
    endif;
  case O_WRITE_NEW:
    table[owner_cmd.way] := owner_cmd.entry;
    if owner_cmd.entry.valid then
      gen[owner_cmd.entry.tag] := gen[owner_cmd.entry.tag] + 1;
    endif;
    owner_state := O_DONE;
  case O_DONE:
    ack := true;
    busy := false;
    clear_lines_of_pages();
    for a: Addr do
      flush_pages[a] := false;
    end;
    undefine drain_count;
    owner_state := O_IDLE;
  endswitch;

  -- Control side sees ack and busy from the start of the cycle
  if cfg_req & ack_seen then
    assert owner_cmd_id = cfg_cmd.id "completion taken for another command";
    cfg_req := false;
    undefine cfg_cmd;
  endif;
  if cfg_blocked & !ack_seen & !busy_seen then
    cfg_blocked := false;
  endif;

  s0 := n0;
  s1 := n1;
  s2 := n2;
  s3 := n3;
  s4 := n4;
  fwd := nfwd;
end;
end;

-- Control side: a command is written and waits for ack
ruleset way: Way; op: Op; valid: boolean; tag: Addr; domain: Domain do
rule "cfg command"
  !draining & !cfg_req & !ack & !cfg_blocked & cfg_issued < COMMANDS & work_done() < WORK
  & (op = TABLE_WRITE | (way = 0 & valid & domain = 0))
  & (valid | (tag = 0 & domain = 0))
==>
begin
  cfg_issued := cfg_issued + 1;
  cfg_req := true;
  cfg_cmd.op := op;
  cfg_cmd.way := way;
  cfg_cmd.entry.valid := valid;
  cfg_cmd.entry.tag := tag;
  cfg_cmd.entry.domain := domain;
  cfg_cmd.id := cfg_issued;
  if op = REVOKE then
    undefine cfg_cmd.way;
    undefine cfg_cmd.entry.valid;
    undefine cfg_cmd.entry.domain;
  endif;
  if op = TABLE_WRITE & !valid then
    undefine cfg_cmd.entry.tag;
    undefine cfg_cmd.entry.domain;
  endif;
end;
end;

rule "cfg reset"
  !draining & cfg_resets < CFG_RESETS & (busy | ack)
==>
begin
  cfg_resets := cfg_resets + 1;
  cfg_req := false;
  undefine cfg_cmd;
  cfg_blocked := CFG_BLOCK;
end;

-- Environment stops; from here on every cycle has no input, a free engine and an expired timer
rule "drain"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & quiescent()
==>
begin
  draining := false;
end;

-- Properties

invariant "hit vector one-hot"
  (s1.valid & !s1.fence -> forall i: Line do forall j: Line do (s1.hit[i] & s1.hit[j]) -> i = j end end)
  & (s2.valid & !s2.fence -> forall i: Line do forall j: Line do (s2.hit[i] & s2.hit[j]) -> i = j end end);

-- A dropped beat keeps a stale hit, which nothing reads
invariant "hit names a line of the same address"
  (s1.valid & !s1.fence & !s1.revoked -> forall i: Line do s1.hit[i] -> (lines[i].alloc & lines[i].addr = s1.addr) end)
  & (s2.valid & !s2.fence & s2.pass -> forall i: Line do s2.hit[i] -> (lines[i].alloc & lines[i].addr = s2.addr) end);

invariant "one open line per address"
  forall i: Line do forall j: Line do
    (lines[i].open & lines[j].open & lines[i].addr = lines[j].addr) -> i = j
  end end;

