-- Write combiner message model

const
  LINES: 2;
  WAYS: 2;
  VERSIONS: 3;

type
  Line: scalarset(LINES);
  Domain: scalarset(2);
  Addr: scalarset(2);
  Page: scalarset(2);
  Way: 0..WAYS - 1;
  Stage: 1..2;
  Version: 0..VERSIONS;
  Count: 0..LINES;
  Pending: 0..LINES + 1;

  Op: enum { TABLE_WRITE, REVOKE };
  LineState: enum { FREE, OPEN, CLOSED };
  CfgState: enum { CFG_IDLE, CFG_REQ, CFG_DROP, CFG_WAIT };
  CoreState: enum { CORE_IDLE, CORE_FLUSH, CORE_DRAIN, CORE_ACK };

  Entry: record
    valid: boolean;
    page: Page;
    domain: Domain;
  end;

  -- S1 holds a checked beat with its hit, S2 the beat that writes or allocates
  Beat: record
    occupied: boolean;
    fence: boolean;
    addr: Addr;
    hashit: boolean;
    hit: Line;
    owner: Domain;
    marked: boolean;
  end;

  -- The line's byte holds the v-th oldest write to its address that has not left
  Body: record
    addr: Addr;
    domain: Domain;
    version: Version;
    full: boolean;
    marked: boolean;
  end;

  Slot: record
    state: LineState;
    body: Body;
  end;

  Engine: record
    occupied: boolean;
    body: Body;
  end;

  Command: record
    op: Op;
    page: Page;
    way: Way;
    entry: Entry;
  end;

var
  table: array[Way] of Entry;
  page_map: array[Addr] of Page;
  timeout_enabled: boolean;

  stage: array[Stage] of Beat;

  line: array[Line] of Slot;
  age_queue: array[Count] of Line;
  age_count: Count;
  release_queue: array[Count] of Line;
  release_count: Count;
  engine: Engine;

  cfg_state: CfgState;
  cfg_command: Command;
  cmd_req: boolean;
  core_state: CoreState;
  core_command: Command;
  flush_page: array[Page] of boolean;
  drain_count: Pending;

  written: array[Addr] of Version;
  quiet: boolean;

-- Functions

function page_of(addr: Addr): Page;
begin
  return page_map[addr];
end;

function cmd_busy(): boolean;
begin
  return core_state = CORE_FLUSH | core_state = CORE_DRAIN;
end;

function cmd_ack(): boolean;
begin
  return core_state = CORE_ACK;
end;

function held(l: Line): boolean;
begin
  return exists s: Stage do
    stage[s].occupied & !stage[s].fence & stage[s].hashit & stage[s].hit = l
  endexists;
end;

function fence_in_pipe(): boolean;
begin
  return exists s: Stage do stage[s].occupied & stage[s].fence endexists;
end;

function open_line_of_page(page: Page): boolean;
begin
  return exists l: Line do
    line[l].state = OPEN & page_of(line[l].body.addr) = page
  endexists;
end;

function page_in_block(page: Page): boolean;
begin
  if exists l: Line do
       line[l].state != FREE & page_of(line[l].body.addr) = page
     endexists then
    return true;
  endif;
  return engine.occupied & page_of(engine.body.addr) = page;
end;

function marked_in_block(): boolean;
begin
  if exists l: Line do line[l].state != FREE & line[l].body.marked endexists then
    return true;
  endif;
  if engine.occupied & engine.body.marked then
    return true;
  endif;
  return exists s: Stage do
    stage[s].occupied & !stage[s].fence & stage[s].marked
  endexists;
end;

function holders(a: Addr; v: Version): Pending;
var
  n: Pending;
begin
  n := 0;
  for l: Line do
    if line[l].state != FREE then
      if line[l].body.addr = a & line[l].body.version = v then
        n := n + 1;
      endif;
    endif;
  endfor;
  if engine.occupied then
    if engine.body.addr = a & engine.body.version = v then
      n := n + 1;
    endif;
  endif;
  return n;
end;

function quiescent(): boolean;
begin
  return !(exists s: Stage do stage[s].occupied endexists)
       & release_count = 0 & !engine.occupied
       & core_state = CORE_IDLE & cfg_state = CFG_IDLE;
end;

procedure clear_stage(s: Stage);
begin
  undefine stage[s];
  stage[s].occupied := false;
end;

procedure free_line(l: Line);
begin
  undefine line[l];
  line[l].state := FREE;
end;

-- The domain of a closed line matters only while a beat can still write it
procedure forget_domain(l: Line);
begin
  if line[l].state = CLOSED & !held(l) then
    undefine line[l].body.domain;
  endif;
end;

procedure close_line(l: Line);
var
  found: boolean;
begin
  assert line[l].state = OPEN "close of a line that is not open";
  found := false;
  for i: Count do
    if i < age_count then
      if age_queue[i] = l then
        found := true;
      endif;
      if found & i + 1 < age_count then
        age_queue[i] := age_queue[i + 1];
      endif;
    endif;
  endfor;
  assert found "open line missing from the age queue";
  age_count := age_count - 1;
  undefine age_queue[age_count];
  line[l].state := CLOSED;
  undefine line[l].body.full;
  release_queue[release_count] := l;
  release_count := release_count + 1;
  forget_domain(l);
end;

-- Drop the beats in S1 and S2 that read the old entry of a page
procedure drop_checked(page: Page);
begin
  for s: Stage do
    if stage[s].occupied & !stage[s].fence then
      if page_of(stage[s].addr) = page then
        clear_stage(s);
      endif;
    endif;
  endfor;
  for l: Line do
    forget_domain(l);
  endfor;
end;

-- Write the S2 beat into line l, which may become full
procedure write_line(l: Line; full: boolean);
var
  addr: Addr;
begin
  addr := stage[2].addr;
  assert line[l].state != FREE "write to a line that has left";
  assert line[l].body.addr = addr "write to a line of another address";
  assert line[l].state = OPEN | !isundefined(line[l].body.domain)
    "write to a closed line by a beat that did not hold it at the close";
  assert line[l].body.domain = stage[2].owner "line carries bytes of two domains";
  assert line[l].body.marked = stage[2].marked "line carries bytes from both sides of a fence";
  if line[l].body.version = 0 then
    assert written[addr] < VERSIONS "version bound too small";
    written[addr] := written[addr] + 1;
    line[l].body.version := written[addr];
  else
    -- A write merged into a line must land on the newest copy, or an older value would win
    assert line[l].body.version = written[addr] "older line rewritten after a newer one";
  endif;
  if line[l].state = OPEN & full then
    line[l].body.full := true;
  endif;
end;

procedure core_reset();
begin
  for w: Way do
    undefine table[w];
    table[w].valid := false;
  endfor;
  for s: Stage do
    clear_stage(s);
  endfor;
  for l: Line do
    free_line(l);
  endfor;
  undefine age_queue;
  age_count := 0;
  undefine release_queue;
  release_count := 0;
  undefine engine;
  engine.occupied := false;
  core_state := CORE_IDLE;
  undefine core_command;
  for p: Page do
    flush_page[p] := false;
  endfor;
  drain_count := 0;
  for a: Addr do
    written[a] := 0;
  endfor;
end;

-- Start states: both addresses in one page, or in two pages of one table set

ruleset first: Addr; page: Page; split: boolean do
  startstate "reset"
  begin
    core_reset();
    for a: Addr do
      if a = first | !split then
        page_map[a] := page;
      else
        for p: Page do
          if p != page then
            page_map[a] := p;
          endif;
        endfor;
      endif;
    endfor;
    timeout_enabled := true;
    cfg_state := CFG_IDLE;
    undefine cfg_command;
    cmd_req := false;
    quiet := false;
  end;
end;

-- Requester: a beat is looked up and checked as it enters S1

ruleset addr: Addr; domain: Domain do
  rule "requester: beat"
    !quiet & !stage[1].occupied & !fence_in_pipe()
  ==>
  var
    matched: boolean;
    way: Way;
  begin
    -- Drop a beat of a page that a running command flushes
    if cmd_busy() & flush_page[page_of(addr)] then
      return;
    endif;

    -- Check ownership, way 0 first
    matched := false;
    for w: Way do
      if !matched & table[w].valid then
        if table[w].page = page_of(addr) then
          matched := true;
          way := w;
        endif;
      endif;
    endfor;
    if !matched then
      return;
    endif;
    if table[way].domain != domain then
      return;
    endif;

    undefine stage[1];
    stage[1].occupied := true;
    stage[1].fence := false;
    stage[1].addr := addr;
    stage[1].owner := table[way].domain;
    stage[1].marked := false;

    -- Compare with the open lines only
    stage[1].hashit := false;
    for l: Line do
      if line[l].state = OPEN & line[l].body.addr = addr then
        assert !stage[1].hashit "two open lines hit";
        stage[1].hashit := true;
        stage[1].hit := l;
      endif;
    endfor;
  end;
end;

rule "requester: fence"
  !quiet & !stage[1].occupied & !fence_in_pipe()
==>
begin
  undefine stage[1];
  stage[1].occupied := true;
  stage[1].fence := true;

  -- Mark every older byte, so that no younger byte may leave before it
  if stage[2].occupied & !stage[2].fence then
    stage[2].marked := true;
  endif;
  for l: Line do
    if line[l].state != FREE then
      line[l].body.marked := true;
    endif;
  endfor;
  if engine.occupied then
    engine.body.marked := true;
  endif;
end;

rule "advance to S2"
  stage[1].occupied & !stage[2].occupied
==>
begin
  stage[2] := stage[1];
  clear_stage(1);
end;

-- Combine

ruleset full: boolean do
  rule "write to hit line"
    stage[2].occupied & !stage[2].fence & stage[2].hashit & (!quiet | !full)
  ==>
  var
    l: Line;
  begin
    l := stage[2].hit;
    write_line(l, full);
    clear_stage(2);
    forget_domain(l);
  end;
end;

ruleset l: Line; full: boolean do
  rule "allocate and write"
    stage[2].occupied & !stage[2].fence & !stage[2].hashit & line[l].state = FREE & (!quiet | !full)
  ==>
  var
    addr: Addr;
  begin
    addr := stage[2].addr;
    assert !(exists k: Line do line[k].state = OPEN & line[k].body.addr = addr endexists)
      "allocation for an address that has an open line";
    line[l].state := OPEN;
    line[l].body.addr := addr;
    line[l].body.domain := stage[2].owner;
    line[l].body.marked := stage[2].marked;
    line[l].body.version := 0;
    line[l].body.full := false;
    age_queue[age_count] := l;
    age_count := age_count + 1;

    -- Let the younger beat in S1 see the allocation
    if stage[1].occupied & !stage[1].fence then
      if stage[1].addr = addr then
        assert !stage[1].hashit "younger beat holds another line";
        stage[1].hashit := true;
        stage[1].hit := l;
      endif;
    endif;

    write_line(l, full);
    clear_stage(2);
  end;
end;

-- Fence in S2

ruleset l: Line do
  rule "fence: close"
    stage[2].occupied & stage[2].fence & line[l].state = OPEN
  ==>
  begin
    close_line(l);
  end;
end;

rule "fence: retire"
  stage[2].occupied & stage[2].fence & age_count = 0
==>
begin
  clear_stage(2);
end;

-- Releases

ruleset l: Line do
  rule "release: full"
    line[l].state = OPEN & line[l].body.full
  ==>
  begin
    close_line(l);
  end;
end;

rule "release: timeout"
  timeout_enabled & age_count > 0
==>
begin
  close_line(age_queue[0]);
end;

-- Scaled from 30 of 32 lines: with no free line the oldest open line is released
rule "release: capacity"
  age_count > 0 & !(exists l: Line do line[l].state = FREE endexists)
==>
begin
  close_line(age_queue[0]);
end;

-- Dispatch and egress

-- Dispatch waits for the beats that still hold the closed line
rule "dispatch"
  release_count > 0 & !engine.occupied & !held(release_queue[0])
==>
var
  l: Line;
begin
  l := release_queue[0];
  engine.occupied := true;
  engine.body := line[l].body;
  undefine engine.body.domain;
  free_line(l);
  for i: Count do
    if i + 1 < release_count then
      release_queue[i] := release_queue[i + 1];
    endif;
  endfor;
  release_count := release_count - 1;
  undefine release_queue[release_count];
end;

rule "egress: line out"
  engine.occupied
==>
var
  addr: Addr;
begin
  addr := engine.body.addr;
  if !engine.body.marked then
    assert !marked_in_block() "younger bytes of a fence leave before older ones";
  endif;

  -- Count the byte out, oldest version first
  assert engine.body.version = 1 "bytes leave out of order";
  for l: Line do
    if line[l].state != FREE then
      if line[l].body.addr = addr then
        line[l].body.version := line[l].body.version - 1;
      endif;
    endif;
  endfor;
  written[addr] := written[addr] - 1;

  undefine engine;
  engine.occupied := false;
  if core_state = CORE_DRAIN & drain_count > 0 then
    drain_count := drain_count - 1;
  endif;
end;

-- Command handshake, cfg side

ruleset page: Page do
  rule "cfg: revoke"
    !quiet & cfg_state = CFG_IDLE
  ==>
  begin
    assert core_state = CORE_IDLE "command issued while the core is still busy";
    undefine cfg_command;
    cfg_command.op := REVOKE;
    cfg_command.page := page;
    cmd_req := true;
    cfg_state := CFG_REQ;
  end;
end;

ruleset way: Way; valid: boolean; page: Page; domain: Domain do
  rule "cfg: table write"
    !quiet & cfg_state = CFG_IDLE
  ==>
  begin
    assert core_state = CORE_IDLE "command issued while the core is still busy";
    undefine cfg_command;
    cfg_command.op := TABLE_WRITE;
    cfg_command.way := way;
    cfg_command.entry.valid := valid;
    if valid then
      cfg_command.entry.page := page;
      cfg_command.entry.domain := domain;
    endif;
    cmd_req := true;
    cfg_state := CFG_REQ;
  end;
end;

rule "cfg: completion"
  cmd_ack() & (cfg_state = CFG_REQ | cfg_state = CFG_IDLE)
==>
var
  page: Page;
  way: Way;
begin
  assert cfg_state = CFG_REQ "acknowledge without a request";
  assert core_command.op = cfg_command.op "completion taken for another command";
  if cfg_command.op = REVOKE then
    page := cfg_command.page;
    assert core_command.page = page "completion taken for another command";
    assert !(exists w: Way do table[w].valid & table[w].page = page endexists)
      "revoked page still in the table";
    assert !page_in_block(page) "revocation completed with a line of the page in the block";
  else
    way := cfg_command.way;
    assert core_command.way = way "completion taken for another command";
    assert table[way].valid = cfg_command.entry.valid
           & (cfg_command.entry.valid ->
                table[way].page = cfg_command.entry.page
                & table[way].domain = cfg_command.entry.domain)
      "table write completed without the entry";
  endif;
  cmd_req := false;
  undefine cfg_command;
  cfg_state := CFG_DROP;
end;

rule "cfg: acknowledge dropped"
  cfg_state = CFG_DROP & !cmd_ack()
==>
begin
  cfg_state := CFG_IDLE;
end;

-- After a cfg reset the ready outputs stay low until the core has no command
rule "cfg: core idle after reset"
  cfg_state = CFG_WAIT & !cmd_ack() & !cmd_busy()
==>
begin
  cfg_state := CFG_IDLE;
end;

rule "cfg: reset"
  !quiet
==>
begin
  cmd_req := false;
  undefine cfg_command;
  cfg_state := CFG_WAIT;
end;

-- Command execution, core side

rule "core: start"
  core_state = CORE_IDLE & cmd_req
==>
var
  old: Entry;
begin
  core_command := cfg_command;
  if core_command.op = REVOKE then
    flush_page[core_command.page] := true;
    for w: Way do
      if table[w].valid then
        if table[w].page = core_command.page then
          undefine table[w];
          table[w].valid := false;
        endif;
      endif;
    endfor;
  else
    old := table[core_command.way];
    if old.valid then
      flush_page[old.page] := true;
    endif;
    if core_command.entry.valid then
      flush_page[core_command.entry.page] := true;
    endif;
    undefine table[core_command.way];
    table[core_command.way].valid := false;
  endif;
  for p: Page do
    if flush_page[p] then
      drop_checked(p);
    endif;
  endfor;
  core_state := CORE_FLUSH;
end;

ruleset l: Line do
  rule "core: flush"
    core_state = CORE_FLUSH & line[l].state = OPEN & flush_page[page_of(line[l].body.addr)]
  ==>
  begin
    close_line(l);
  end;
end;

-- Wait for every line released so far, because lines leave in release order
rule "core: flush done"
  core_state = CORE_FLUSH
  & !(exists p: Page do flush_page[p] & open_line_of_page(p) endexists)
==>
begin
  drain_count := release_count;
  if engine.occupied then
    drain_count := drain_count + 1;
  endif;
  core_state := CORE_DRAIN;
end;

rule "core: drained"
  core_state = CORE_DRAIN & drain_count = 0
==>
begin
  if core_command.op = TABLE_WRITE then
    table[core_command.way] := core_command.entry;
  endif;
  for p: Page do
    flush_page[p] := false;
  endfor;
  core_state := CORE_ACK;
end;

rule "core: acknowledge dropped"
  core_state = CORE_ACK & !cmd_req
==>
begin
  undefine core_command;
  core_state := CORE_IDLE;
end;

rule "core: reset"
  !quiet
==>
begin
  core_reset();
end;

-- Progress

-- TIMEOUT = 0 is chosen only here, because before it a timeout is an optional event
ruleset timeout: boolean do
  rule "environment stops"
    !quiet
  ==>
  begin
    quiet := true;
    timeout_enabled := timeout;
  end;
end;

rule "environment resumes"
  quiet & quiescent()
==>
begin
  quiet := false;
  timeout_enabled := true;
end;

-- Properties

invariant "one open line per address"
  forall k: Line do
    forall l: Line do
      (line[k].state = OPEN & line[l].state = OPEN & k != l)
        -> line[k].body.addr != line[l].body.addr
    endforall
  endforall;

invariant "every accepted byte is held exactly once"
  forall a: Addr do
    forall v: Version do
      (v >= 1 & v <= written[a]) -> holders(a, v) = 1
    endforall
  endforall;

invariant "no version beyond the written count"
  (forall l: Line do
     line[l].state != FREE -> line[l].body.version <= written[line[l].body.addr]
   endforall)
  & (engine.occupied -> engine.body.version <= written[engine.body.addr]);

invariant "no line of a page without an entry while no command runs"
  forall p: Page do
    (!cmd_busy() & !(exists w: Way do table[w].valid & table[w].page = p endexists))
      -> !page_in_block(p)
         & !(exists s: Stage do stage[s].occupied & !stage[s].fence & page_of(stage[s].addr) = p endexists)
  endforall;

liveness "pending work completes"
  !quiet | quiescent();
