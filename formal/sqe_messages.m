const
  DIES: 2;
  SLOTS: 2;
  WRITE_SLOTS: 1;
  HOLD: 2;
  HAZ: 4;
  COPY_ENTRIES: 2;
  COPIES: 2;
  CMDS: 4;
  C3_DEPTH: 2;

type
  die_t: 0..DIES-1;
  seq_t: 0..CMDS-1;
  count_t: 0..CMDS;
  haz_t: 0..HAZ-1;
  hold_t: 0..HOLD-1;
  slot_t: 0..SLOTS-1;
  copy_t: 0..COPIES-1;
  version_t: 0..CMDS;
  kind_t: enum {READ, WRITE, COPY_A, COPY_B, COPY_WIDE, COPY_STRAY};
  op_t: enum {HOST_READ, HOST_WRITE, COPY_READ, COPY_PROGRAM};
  status_t: enum {SUCCESS, COPY_RANGE, COPY_DECODE};
  phase_t: enum {IDLE, LOADED, READ_SENT, PROGRAM_SENT, RETIRING};

  op_rec: record
    valid: boolean;
    op: op_t;
    die: die_t;
    seq: seq_t;
    copy: copy_t;
    value: version_t;
  end;

  held_rec: record
    valid: boolean;
    write: boolean;
    die: die_t;
    seq: seq_t;
    mask: array [haz_t] of boolean;
  end;

  entry_rec: record
    valid: boolean;
    die: die_t;
    copy: copy_t;
  end;

  copy_rec: record
    phase: phase_t;
    seq: seq_t;
    source: die_t;
    dest: die_t;
    expected: version_t;
    value: version_t;
    stray: boolean;
    read_done: boolean;
    page_done: boolean;
    good: boolean;
    programmed: boolean;
    result: status_t;
  end;

var
  sent: count_t;
  copies_sent: 0..COPIES;
  stream: op_rec;
  stream_kind: kind_t;
  latched: boolean;
  hinted: boolean;
  level: 0..2;
  level_changes: 0..2;
  done: array [seq_t] of boolean;
  status: array [seq_t] of status_t;

  table: array [haz_t] of entry_rec;
  hold: array [hold_t] of held_rec;
  occupancy: array [die_t] of 0..SLOTS;
  c3: array [0..C3_DEPTH-1] of op_rec;
  copy_ops: array [copy_t] of op_rec;
  last_write: array [die_t] of version_t;
  written: array [die_t] of version_t;
  copied: array [die_t] of boolean;

  slice_awake: boolean;
  copy_awake: boolean;
  queue: array [die_t] of array [slot_t] of op_rec;
  active: array [die_t] of op_rec;
  host_written: array [die_t] of version_t;
  page: array [copy_t] of boolean;
  opc: array [copy_t] of boolean;

  copies: array [copy_t] of copy_rec;

procedure clear_op(var item: op_rec);
begin
  undefine item;
  item.valid := false;
end;

procedure clear_held(var item: held_rec);
begin
  undefine item;
  item.valid := false;
end;

procedure clear_copy(var item: copy_rec);
begin
  undefine item;
  item.phase := IDLE;
end;

function hold_count(): 0..HOLD;
var n: 0..HOLD;
begin
  n := 0;
  for h: hold_t do
    if hold[h].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function c3_count(): 0..C3_DEPTH;
var n: 0..C3_DEPTH;
begin
  n := 0;
  for i: 0..C3_DEPTH-1 do
    if c3[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function free_entries(): 0..HAZ;
var n: 0..HAZ;
begin
  n := 0;
  for e: haz_t do
    if !table[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function holds_write(): boolean;
begin
  return exists h: hold_t do hold[h].valid & hold[h].write endexists;
end;

function holds_read(): boolean;
begin
  return exists h: hold_t do hold[h].valid & !hold[h].write endexists;
end;

function has_room(die: die_t; write: boolean): boolean;
begin
  if write then return occupancy[die] < WRITE_SLOTS; endif;
  return occupancy[die] < SLOTS;
end;

function is_write(op: op_t): boolean;
begin
  return op = HOST_WRITE | op = COPY_PROGRAM;
end;

function copy_busy(): boolean;
begin
  return exists c: copy_t do copies[c].phase != IDLE endexists;
end;

function slice_busy(): boolean;
begin
  return exists d: die_t do active[d].valid | queue[d][0].valid endexists;
end;

function slice_wake(): boolean;
begin
  return c3_count() > 0 | hold_count() > 0 | (exists c: copy_t do copy_ops[c].valid endexists)
         | (stream.valid & (stream_kind = READ | stream_kind = WRITE));
end;

function copy_wake(): boolean;
begin
  return stream.valid & stream_kind != READ & stream_kind != WRITE;
end;

function entry_ready(h: hold_t): boolean;
begin
  if !hold[h].valid then return false; endif;
  if exists e: haz_t do hold[h].mask[e] & table[e].valid endexists then return false; endif;
  if exists j: hold_t do j < h & hold[j].valid & hold[j].die = hold[h].die endexists then return false; endif;
  return has_room(hold[h].die, hold[h].write);
end;

function release_index(): 0..HOLD;
begin
  for h: hold_t do
    if entry_ready(h) then return h; endif;
  endfor;
  return HOLD;
end;

function needs_hold(): boolean;
begin
  return (stream_kind = WRITE & exists e: haz_t do table[e].valid & table[e].die = stream.die endexists)
         | (exists h: hold_t do hold[h].valid & hold[h].die = stream.die endexists)
         | !has_room(stream.die, stream_kind = WRITE);
end;

function copy_admissible(): boolean;
begin
  return free_entries() >= COPY_ENTRIES & !holds_write();
end;

-- the level-2 grant runs while a read is held, with a read at C2 counted while the hold queue is full
-- whether or not it needs an entry, and while C2 is stopped by a command that only a program's issue
-- can release: a host command that needs the full hold queue, or a copy waiting for admission
function c2_stops(): boolean;
begin
  return stream.valid
         & (((stream_kind = READ | stream_kind = WRITE) & hold_count() = HOLD & needs_hold())
            | (stream_kind != READ & stream_kind != WRITE & stream_kind != COPY_WIDE & !copy_admissible()));
end;

function grant_runs(): boolean;
begin
  return holds_read() | (stream.valid & stream_kind = READ & hold_count() = HOLD) | c2_stops();
end;

-- level 1 grant timing is left out, so level 1 is level 0 and a grant is a free choice
function program_allowed(): boolean;
begin
  return level = 0 | grant_runs();
end;

function covered(die: die_t): boolean;
begin
  return exists e: haz_t do table[e].valid & table[e].die = die endexists;
end;

function queued(die: die_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if queue[die][s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- die candidate, with one block a die
function pick_slot(die: die_t): 0..SLOTS;
begin
  for s: slot_t do
    if queue[die][s].valid & !is_write(queue[die][s].op) then
      if !exists j: slot_t do j < s & queue[die][j].valid & is_write(queue[die][j].op) endexists then
        return s;
      endif;
    endif;
  endfor;
  if queue[die][0].valid then return 0; endif;
  return SLOTS;
end;

function older_write(die: die_t; seq: seq_t): boolean;
begin
  return (exists h: hold_t do hold[h].valid & hold[h].write & hold[h].die = die & hold[h].seq < seq endexists)
         | (exists i: 0..C3_DEPTH-1 do c3[i].valid & c3[i].op = HOST_WRITE & c3[i].die = die & c3[i].seq < seq endexists)
         | (exists s: slot_t do queue[die][s].valid & queue[die][s].op = HOST_WRITE & queue[die][s].seq < seq endexists);
end;

-- a read in the slice behind a program of its die and block waits at level two while no grant runs
function read_waits(die: die_t; s: slot_t): boolean;
begin
  return level = 2 & !grant_runs()
         & exists j: slot_t do j < s & queue[die][j].valid & is_write(queue[die][j].op) endexists;
end;

function reads_drained(): boolean;
begin
  return (forall d: die_t do forall s: slot_t do
            queue[d][s].valid & queue[d][s].op = HOST_READ -> read_waits(d, s) endforall endforall)
         & (forall i: 0..C3_DEPTH-1 do c3[i].valid -> c3[i].op != HOST_READ endforall)
         & (forall h: hold_t do hold[h].valid -> hold[h].write endforall)
         & !(stream.valid & stream_kind = READ);
end;

function quiet(): boolean;
begin
  return !stream.valid & hold_count() = 0 & c3_count() = 0 & !copy_busy()
         & !slice_busy() & (forall d: die_t do occupancy[d] = 0 endforall)
         & forall q: seq_t do q < sent -> done[q] endforall;
end;

procedure finish(seq: seq_t; result: status_t);
begin
  assert !done[seq] "command completes twice";
  done[seq] := true;
  status[seq] := result;
end;

procedure push_c3(item: op_rec);
begin
  if c3[0].valid then c3[1] := item; else c3[0] := item; endif;
  occupancy[item.die] := occupancy[item.die] + 1;
end;

procedure remove_held(index: hold_t);
begin
  for h: hold_t do
    if h >= index & h < HOLD-1 then hold[h] := hold[h+1]; endif;
  endfor;
  clear_held(hold[HOLD-1]);
end;

procedure start_copy(c: copy_t; source: die_t; dest: die_t; stray: boolean; seq: seq_t);
var n: 0..COPY_ENTRIES;
begin
  n := 0;
  for e: haz_t do
    if !table[e].valid & n < COPY_ENTRIES then
      table[e].valid := true;
      table[e].copy := c;
      if n = 0 then table[e].die := dest; else table[e].die := source; endif;
      n := n + 1;
    endif;
  endfor;
  copies[c].phase := LOADED;
  copies[c].seq := seq;
  copies[c].source := source;
  copies[c].dest := dest;
  copies[c].expected := last_write[source];
  copies[c].stray := stray;
  copies[c].read_done := false;
  copies[c].page_done := false;
  copies[c].programmed := false;
  undefine copies[c].value;
  undefine copies[c].good;
  undefine copies[c].result;
end;

procedure start(latched_run: boolean; hinted_run: boolean);
begin
  sent := 0;
  copies_sent := 0;
  clear_op(stream);
  undefine stream_kind;
  latched := latched_run;
  hinted := hinted_run;
  level := 0;
  level_changes := 0;
  for s: seq_t do done[s] := false; undefine status[s]; endfor;
  for e: haz_t do undefine table[e]; table[e].valid := false; endfor;
  for h: hold_t do clear_held(hold[h]); endfor;
  for d: die_t do
    occupancy[d] := 0;
    last_write[d] := CMDS;
    written[d] := CMDS;
    copied[d] := false;
    host_written[d] := CMDS;
    clear_op(active[d]);
    for s: slot_t do clear_op(queue[d][s]); endfor;
  endfor;
  for i: 0..C3_DEPTH-1 do clear_op(c3[i]); endfor;
  for c: copy_t do
    clear_op(copy_ops[c]);
    clear_copy(copies[c]);
    page[c] := false;
    opc[c] := false;
  endfor;
  slice_awake := false;
  copy_awake := false;
end;

startstate "free level"
begin
  start(false, false);
end;

-- the front end keeps to cmd_copy_ready
startstate "level latched at two"
begin
  start(true, true);
end;

-- a copy may be sent while cmd_copy_ready is low and wait at C2
startstate "level latched at two, hints ignored"
begin
  start(true, false);
end;

rule "level rises to two"
  level = 0 & level_changes = 0
==>
begin
  level := 2;
  level_changes := 1;
end;

rule "level falls to zero"
  level = 2 & !latched & level_changes = 1
==>
begin
  level := 0;
  level_changes := 2;
end;

-- front end, copies in a hinted run only under cmd_copy_ready
ruleset kind: kind_t; die: die_t do
rule "front end sends"
  !stream.valid & sent < CMDS
  & (kind = READ | kind = WRITE | die = 0)
  & (kind = READ | kind = WRITE | copies_sent < COPIES)
  & (!hinted | kind = READ | kind = WRITE | copy_admissible())
==>
begin
  stream.valid := true;
  stream.seq := sent;
  stream.die := die;
  stream_kind := kind;
  if kind != READ & kind != WRITE then copies_sent := copies_sent + 1; endif;
  sent := sent + 1;
end;
endruleset;

-- top C2
rule "C2 decides"
  stream.valid & (stream_kind = READ | stream_kind = WRITE)
  & slice_awake & (needs_hold() -> hold_count() < HOLD) & (!needs_hold() -> c3_count() < C3_DEPTH)
==>
var
  write: boolean;
  mask: array [haz_t] of boolean;
  item: op_rec;
  slot: 0..HOLD;
begin
  write := stream_kind = WRITE;
  for e: haz_t do mask[e] := write & table[e].valid & table[e].die = stream.die; endfor;
  if (exists e: haz_t do mask[e] endexists)
     | (exists h: hold_t do hold[h].valid & hold[h].die = stream.die endexists)
     | !has_room(stream.die, write) then
    if hold_count() < HOLD then
      slot := hold_count();
      hold[slot].valid := true;
      hold[slot].write := write;
      hold[slot].die := stream.die;
      hold[slot].seq := stream.seq;
      hold[slot].mask := mask;
      clear_op(stream);
      undefine stream_kind;
    endif;
  elsif c3_count() < C3_DEPTH then
    assert !(write & covered(stream.die)) "write passes C2 into a valid range";
    item.valid := true;
    if write then item.op := HOST_WRITE; else item.op := HOST_READ; endif;
    item.die := stream.die;
    item.seq := stream.seq;
    undefine item.copy;
    undefine item.value;
    if write then last_write[stream.die] := stream.seq; endif;
    push_c3(item);
    clear_op(stream);
    undefine stream_kind;
  endif;
end;

rule "C2 takes a copy"
  stream.valid & stream_kind != READ & stream_kind != WRITE & copy_awake
  & (stream_kind = COPY_WIDE | copy_admissible())
==>
var c: 0..COPIES;
begin
  if stream_kind = COPY_WIDE then
    finish(stream.seq, COPY_RANGE);
    clear_op(stream);
    undefine stream_kind;
  else
    c := COPIES;
    for i: copy_t do
      if copies[i].phase = IDLE & c = COPIES then c := i; endif;
    endfor;
    assert c < COPIES "admitted copy finds no copy slot";
    if stream_kind = COPY_B then
      start_copy(c, 1, 0, false, stream.seq);
    else
      start_copy(c, 0, 1, stream_kind = COPY_STRAY, stream.seq);
    endif;
    clear_op(stream);
    undefine stream_kind;
  endif;
end;

rule "hold entry leaves"
  release_index() < HOLD & c3_count() < C3_DEPTH & slice_awake
==>
var
  index: hold_t;
  item: op_rec;
begin
  index := release_index();
  assert !(hold[index].write & covered(hold[index].die)) "held write released into a valid range";
  item.valid := true;
  if hold[index].write then item.op := HOST_WRITE; else item.op := HOST_READ; endif;
  item.die := hold[index].die;
  item.seq := hold[index].seq;
  undefine item.copy;
  undefine item.value;
  if hold[index].write then last_write[item.die] := item.seq; endif;
  push_c3(item);
  remove_held(index);
end;

ruleset c: copy_t do
rule "copy operation joins"
  copy_ops[c].valid & c3_count() < C3_DEPTH & slice_awake
  & has_room(copy_ops[c].die, copy_ops[c].op = COPY_PROGRAM)
==>
begin
  push_c3(copy_ops[c]);
  clear_op(copy_ops[c]);
end;
endruleset;

-- root clock gates
rule "slice sleeps"
  slice_awake & !slice_busy() & !slice_wake() & c3_count() = 0
==>
begin
  slice_awake := false;
end;

rule "slice wakes"
  !slice_awake & slice_wake()
==>
begin
  slice_awake := true;
end;

rule "copy partition sleeps"
  copy_awake & !copy_busy() & !copy_wake()
==>
begin
  copy_awake := false;
end;

rule "copy partition wakes"
  !copy_awake & copy_wake()
==>
begin
  copy_awake := true;
end;

-- slice C4 and C5
rule "slice accepts"
  c3[0].valid & slice_awake
==>
var die: die_t;
begin
  die := c3[0].die;
  assert queued(die) + (active[die].valid ? 1 : 0) < SLOTS "command for a die with no free slot";
  queue[die][queued(die)] := c3[0];
  c3[0] := c3[1];
  clear_op(c3[1]);
end;

ruleset die: die_t do
rule "slice issues"
  slice_awake & !active[die].valid & pick_slot(die) < SLOTS
  & (!is_write(queue[die][pick_slot(die)].op) | program_allowed())
==>
var
  slot: slot_t;
  item: op_rec;
  c: copy_t;
begin
  slot := pick_slot(die);
  item := queue[die][slot];
  for s: slot_t do
    if s >= slot & s < SLOTS-1 then queue[die][s] := queue[die][s+1]; endif;
  endfor;
  clear_op(queue[die][SLOTS-1]);
  active[die] := item;
  switch item.op
  case HOST_READ:
    assert !older_write(die, item.seq) "read overtakes an older write of its block";
  case HOST_WRITE:
    assert !older_write(die, item.seq) "write overtakes an older write of its block";
    assert host_written[die] = CMDS | host_written[die] < item.seq "host writes to one die leave out of order";
    for k: copy_t do
      if copies[k].phase != IDLE & copies[k].dest = die then
        assert item.seq < copies[k].seq "host write overtakes a copy program to its block";
        assert !copies[k].programmed "older host write lands after the copy program";
      endif;
      if copies[k].phase != IDLE & copies[k].source = die & !copies[k].read_done then
        assert item.seq < copies[k].seq "host write changes a copy source before its read";
      endif;
    endfor;
    host_written[die] := item.seq;
    written[die] := item.seq;
    copied[die] := false;
  case COPY_READ:
    c := item.copy;
    -- copies are not ordered against each other, so another copy's program may have landed
    assert copied[die] | written[die] = copies[c].expected "copy reads a source changed after admission";
    copies[c].value := written[die];
  case COPY_PROGRAM:
    c := item.copy;
    copies[c].programmed := true;
    written[die] := copies[c].value;
    copied[die] := true;
  else
  endswitch;
end;

-- dies
rule "die completes"
  active[die].valid
==>
begin
  assert slice_awake "die completion reaches a sleeping slice";
  if active[die].op = COPY_READ then
    page[active[die].copy] := true;
  endif;
  occupancy[die] := occupancy[die] - 1;
  switch active[die].op
  case HOST_READ, HOST_WRITE:
    finish(active[die].seq, SUCCESS);
  else
    assert !opc[active[die].copy] "second completion for one copy operation";
    opc[active[die].copy] := true;
  endswitch;
  clear_op(active[die]);
end;
endruleset;

-- copy partition
ruleset c: copy_t do
rule "walker issues the source read"
  copies[c].phase = LOADED & copy_awake
==>
begin
  if copies[c].stray then
    copies[c].result := COPY_RANGE;
    copies[c].phase := RETIRING;
  else
    copy_ops[c].valid := true;
    copy_ops[c].op := COPY_READ;
    copy_ops[c].die := copies[c].source;
    copy_ops[c].copy := c;
    copy_ops[c].seq := copies[c].seq;
    undefine copy_ops[c].value;
    copies[c].phase := READ_SENT;
  endif;
end;

ruleset good: boolean do
rule "page arrives"
  page[c]
==>
begin
  assert copy_awake "page reaches a sleeping copy partition";
  assert copies[c].phase = READ_SENT & !copies[c].page_done "page that no read asked for";
  copies[c].page_done := true;
  copies[c].good := good;
  page[c] := false;
end;
endruleset;

rule "copy operation completes"
  opc[c]
==>
begin
  assert copy_awake "completion reaches a sleeping copy partition";
  if copies[c].phase = READ_SENT then
    assert !copies[c].read_done "read completes twice";
    copies[c].read_done := true;
  elsif copies[c].phase = PROGRAM_SENT then
    copies[c].result := SUCCESS;
    copies[c].phase := RETIRING;
  else
    error "copy completion in an unexpected phase";
  endif;
  opc[c] := false;
end;

rule "drain and program"
  copies[c].phase = READ_SENT & copies[c].read_done & copies[c].page_done & copy_awake
==>
begin
  if copies[c].good then
    copy_ops[c].valid := true;
    copy_ops[c].op := COPY_PROGRAM;
    copy_ops[c].die := copies[c].dest;
    copy_ops[c].copy := c;
    copy_ops[c].seq := copies[c].seq;
    copy_ops[c].value := copies[c].value;
    copies[c].phase := PROGRAM_SENT;
  else
    copies[c].result := COPY_DECODE;
    copies[c].phase := RETIRING;
  endif;
end;

rule "top retires the copy"
  copies[c].phase = RETIRING & copy_awake
==>
begin
  for e: haz_t do
    if table[e].valid & table[e].copy = c then
      undefine table[e];
      table[e].valid := false;
    endif;
  endfor;
  finish(copies[c].seq, copies[c].result);
  clear_copy(copies[c]);
end;
endruleset;

-- the end of a run, and a run held at level two, may stand still
rule "idle"
  quiet() | (latched & level = 2)
==>
begin
end;

invariant "sleeping slice has no work"
  !slice_awake -> !slice_busy();

invariant "sleeping copy partition has no work"
  !copy_awake -> !copy_busy() & forall c: copy_t do !page[c] & !opc[c] endforall;

invariant "occupancy counts every slot"
  forall d: die_t do
    occupancy[d] = queued(d) + (active[d].valid ? 1 : 0) + (c3[0].valid & c3[0].die = d ? 1 : 0)
                   + (c3[1].valid & c3[1].die = d ? 1 : 0)
  endforall;

invariant "a held write waits for every matching entry"
  forall h: hold_t do
    hold[h].valid & hold[h].write & covered(hold[h].die)
    -> exists e: haz_t do hold[h].mask[e] & table[e].valid endexists
  endforall;

invariant "copy status follows its failure"
  forall c: copy_t do
    copies[c].phase = RETIRING & copies[c].stray -> copies[c].result = COPY_RANGE
  endforall;

liveness "work drains unless the level stays at two"
  latched | quiet();

liveness "reads drain at level two"
  reads_drained();

liveness "C2 moves at level two"
  !stream.valid;
