const
  DIES: 2;
  BLOCKS: 2;
  SLOTS: 2;
  WRITE_SLOTS: 1;
  HOLD: 2;
  HAZ: 2;
  COPY_ENTRIES: 2;
  CMDS: 4;
  MAX_AGE: 7;

type
  die_t: 0..DIES-1;
  block_t: 0..BLOCKS-1;
  seq_t: 0..CMDS-1;
  count_t: 0..CMDS;
  haz_t: 0..HAZ-1;
  hold_t: 0..HOLD-1;
  kind_t: enum {READ, WRITE, COPY, BADCOPY};
  level_t: 0..2;

  command_t: record
    valid: boolean;
    kind: kind_t;
    die: die_t;
    block: block_t;
    seq: seq_t;
    age: 0..MAX_AGE;
    blocked: boolean;
    lost: 0..CMDS;
    ready: boolean;
  end;

  held_t: record
    valid: boolean;
    write: boolean;
    die: die_t;
    block: block_t;
    seq: seq_t;
    mask: array [haz_t] of boolean;
  end;

  entry_t: record
    valid: boolean;
    die: die_t;
    block: block_t;
  end;

  copy_state_t: enum {CP_IDLE, CP_READ_WAIT, CP_READ_OUT, CP_PROG_WAIT, CP_PROG_OUT};

  c3_t: record
    valid: boolean;
    write: boolean;
    copy: boolean;
    die: die_t;
  end;

var
  sent: count_t;
  latched: boolean;
  hinted: boolean;
  level: level_t;
  level_changes: 0..2;

  skid_out: command_t;
  skid_spare: command_t;
  skid_ready: boolean;
  c1: command_t;

  hold: array [hold_t] of held_t;
  table: array [haz_t] of entry_t;
  occupancy: array [die_t] of 0..SLOTS;

  -- the merge's registered view of its rivals, and rivals in their first cycle
  rival: boolean;
  op_fresh: boolean;
  head_fresh: boolean;

  c3: array [0..1] of c3_t;
  slice_reads: array [die_t] of 0..SLOTS;
  slice_writes: array [die_t] of 0..SLOTS;
  copy_state: copy_state_t;
  copy_in_slice: boolean;

  -- programs that the slice issued under the level-2 grant
  issued: array [die_t] of boolean;
  copy_issued: boolean;

procedure clear_command(var command: command_t);
begin
  undefine command;
  command.valid := false;
end;

procedure clear_held(var held: held_t);
begin
  undefine held;
  held.valid := false;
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

function in_pipe(kind: kind_t): boolean;
begin
  return (skid_out.valid & skid_out.kind = kind) | (skid_spare.valid & skid_spare.kind = kind)
         | (c1.valid & c1.kind = kind);
end;

-- a read at C2 counts as held while the hold queue is full, whether or not it needs an entry
function read_stopped(): boolean;
begin
  return c1.valid & c1.kind = READ & hold_count() = HOLD;
end;

function copy_ready(): boolean;
begin
  return free_entries() >= COPY_ENTRIES & !holds_write() & copy_state = CP_IDLE
         & !in_pipe(WRITE) & !in_pipe(COPY);
end;

function host_in_pipe(): 0..3;
var n: 0..3;
begin
  n := 0;
  if skid_out.valid & (skid_out.kind = READ | skid_out.kind = WRITE) then n := n + 1; endif;
  if skid_spare.valid & (skid_spare.kind = READ | skid_spare.kind = WRITE) then n := n + 1; endif;
  if c1.valid & (c1.kind = READ | c1.kind = WRITE) then n := n + 1; endif;
  return n;
end;

-- a write sent now finds room in the hold queue even if every host command ahead of it is held
function wr_ready(): boolean;
begin
  return hold_count() + host_in_pipe() + 1 <= HOLD;
end;

function covered(die: die_t; block: block_t): boolean;
begin
  return exists e: haz_t do table[e].valid & table[e].die = die & table[e].block = block endexists;
end;

function has_room(die: die_t; write: boolean): boolean;
begin
  if write then
    return occupancy[die] < WRITE_SLOTS;
  else
    return occupancy[die] < SLOTS;
  endif;
end;

-- oldest entry that may leave
function entry_ready(h: hold_t): boolean;
begin
  if !hold[h].valid then return false; endif;
  if exists e: haz_t do hold[h].mask[e] & table[e].valid endexists then return false; endif;
  if exists j: hold_t do j < h & hold[j].valid & hold[j].die = hold[h].die & hold[j].block = hold[h].block endexists then
    return false;
  endif;
  return has_room(hold[h].die, hold[h].write);
end;

function release_index(): 0..HOLD;
begin
  for h: hold_t do
    if entry_ready(h) then return h; endif;
  endfor;
  return HOLD;
end;

function copy_die(): die_t;
begin
  if copy_state = CP_READ_WAIT | copy_state = CP_READ_OUT then return 0; else return 1; endif;
end;

-- a copy program counts against the write reserve like a host program
function copy_op_ready(): boolean;
begin
  return (copy_state = CP_READ_WAIT & has_room(0, false)) | (copy_state = CP_PROG_WAIT & has_room(1, true));
end;

function older_pending(die: die_t; block: block_t; seq: seq_t): boolean;
begin
  return exists h: hold_t do hold[h].valid & hold[h].die = die & hold[h].block = block & hold[h].seq < seq endexists;
end;

-- the command at C2 needs the hold queue
function c1_needs_hold(): boolean;
begin
  return (c1.kind = WRITE & exists e: haz_t do table[e].valid & table[e].die = c1.die & table[e].block = c1.block endexists)
         | (exists h: hold_t do hold[h].valid & hold[h].die = c1.die & hold[h].block = c1.block endexists)
         | !has_room(c1.die, c1.kind = WRITE);
end;

-- C2 stopped by a command that only a program's issue can release: a copy waiting for admission, or a
-- host command that needs the full hold queue. The router registers it, and grant timing is left out.
function c2_stops(): boolean;
begin
  return c1.valid
         & ((c1.kind = COPY & !(free_entries() >= COPY_ENTRIES & !holds_write() & copy_state = CP_IDLE))
            | ((c1.kind = READ | c1.kind = WRITE) & hold_count() = HOLD & c1_needs_hold()));
end;

function grant_runs(): boolean;
begin
  return holds_read() | read_stopped() | c2_stops();
end;

function quiet(): boolean;
begin
  return !skid_out.valid & !skid_spare.valid & !c1.valid & hold_count() = 0
         & !c3[0].valid & copy_state = CP_IDLE
         & forall d: die_t do occupancy[d] = 0 endforall;
end;

function op_waiting(): boolean;
begin
  return copy_state = CP_READ_WAIT | copy_state = CP_PROG_WAIT;
end;

-- die of the hold head as the merge sees it: the entry that may leave, else die 0
function head_die(): die_t;
var h: 0..HOLD;
begin
  h := release_index();
  if h < HOLD then return hold[h].die; else return 0; endif;
end;

procedure push_c3(write: boolean; copy: boolean; die: die_t);
begin
  if c3[0].valid then
    c3[1].valid := true;
    c3[1].write := write;
    c3[1].copy := copy;
    c3[1].die := die;
  else
    c3[0].valid := true;
    c3[0].write := write;
    c3[0].copy := copy;
    c3[0].die := die;
  endif;
  occupancy[die] := occupancy[die] + 1;
end;

procedure remove_held(index: hold_t);
begin
  for h: hold_t do
    if h >= index & h < HOLD-1 then
      hold[h] := hold[h+1];
    endif;
  endfor;
  clear_held(hold[HOLD-1]);
end;

procedure stall_pipe(blocked: boolean; lost: boolean);
begin
  if skid_out.valid then
    if blocked then skid_out.blocked := true; endif;
    if lost then skid_out.lost := skid_out.lost + 1; endif;
  endif;
  if skid_spare.valid then
    if blocked then skid_spare.blocked := true; endif;
    if lost then skid_spare.lost := skid_spare.lost + 1; endif;
  endif;
  if blocked then c1.blocked := true; endif;
  if lost then c1.lost := c1.lost + 1; endif;
end;

procedure age_pipe();
begin
  if skid_out.valid & skid_out.age < MAX_AGE then skid_out.age := skid_out.age + 1; endif;
  if skid_spare.valid & skid_spare.age < MAX_AGE then skid_spare.age := skid_spare.age + 1; endif;
  if c1.valid & c1.age < MAX_AGE then c1.age := c1.age + 1; endif;
end;

procedure start(latched_run: boolean; hinted_run: boolean);
begin
  sent := 0;
  latched := latched_run;
  hinted := hinted_run;
  level := 0;
  level_changes := 0;
  clear_command(skid_out);
  clear_command(skid_spare);
  skid_ready := true;
  clear_command(c1);
  for h: hold_t do clear_held(hold[h]); endfor;
  for e: haz_t do undefine table[e]; table[e].valid := false; endfor;
  for d: die_t do
    occupancy[d] := 0;
    slice_reads[d] := 0;
    slice_writes[d] := 0;
  endfor;
  rival := false;
  op_fresh := false;
  head_fresh := false;
  for i: 0..1 do undefine c3[i]; c3[i].valid := false; endfor;
  copy_state := CP_IDLE;
  copy_in_slice := false;
  for d: die_t do issued[d] := false; endfor;
  copy_issued := false;
end;

startstate "free level"
begin
  start(false, false);
end;

-- the front end keeps to cmd_wr_ready and cmd_copy_ready
startstate "level latched at two"
begin
  start(true, true);
end;

-- a write or copy may be sent while its hint is low and stop C2
startstate "level latched at two, hints ignored"
begin
  start(true, false);
end;

-- thermal level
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

-- choice: 0 none, 1 to 4 read, 5 to 8 write, 9 copy, 10 oversize copy
-- finish: 0 none, 1 to 2 read of a die, 3 to 4 write of a die, 5 copy operation,
-- 6 to 7 a write of a die issues at level 2, 8 the copy program issues at level 2
ruleset choice: 0..10; take: boolean; finish: 0..8 do
rule "clock"
  (choice = 0 | sent < CMDS)
  & (!hinted | choice = 0 | (choice >= 5 & choice <= 8 -> wr_ready()))
  & (!hinted | choice < 9 | copy_ready())
  & (finish = 0 | (finish <= 2 & slice_reads[finish-1] > 0)
     | (finish >= 3 & finish <= 4 & slice_writes[finish-3] > 0 & (level = 0 | issued[finish-3]))
     | (finish = 5 & copy_in_slice & (copy_state = CP_READ_OUT | level = 0 | copy_issued))
     | (finish >= 6 & finish <= 7 & level = 2 & grant_runs() & slice_writes[finish-6] > 0 & !issued[finish-6])
     | (finish = 8 & level = 2 & grant_runs() & copy_in_slice & copy_state = CP_PROG_OUT & !copy_issued))
  & (take -> c3[0].valid)
==>
var
  incoming: command_t;
  leaves: boolean;
  stream: boolean;
  held: boolean;
  stop: boolean;
  lost: boolean;
  mask: array [haz_t] of boolean;
  room_c3: boolean;
  pick: 0..3;
  slot: 0..HOLD;
  free_slot: 0..HAZ;
  die: die_t;
  op_seen: boolean;
  op_ok: boolean;
  head_ok: boolean;
  held_before: 0..HOLD;
  pushed: boolean;
  rival_next: boolean;
begin
  -- rivals as the cycle starts
  op_seen := op_waiting();
  held_before := hold_count();
  pushed := false;

  -- c2 decision
  leaves := false;
  stream := false;
  held := false;
  stop := false;
  lost := false;
  for e: haz_t do mask[e] := false; endfor;
  if c1.valid then
    switch c1.kind
    case BADCOPY:
        leaves := true;
    case COPY:
      if free_entries() >= COPY_ENTRIES & !holds_write() & copy_state = CP_IDLE then
        free_slot := 0;
        for e: haz_t do
          if !table[e].valid & free_slot < COPY_ENTRIES then
            table[e].valid := true;
            table[e].die := free_slot;
            table[e].block := 0;
            free_slot := free_slot + 1;
          endif;
        endfor;
        copy_state := CP_READ_WAIT;
            leaves := true;
      else
        assert !c1.ready "a copy sent under cmd_copy_ready waits at C2";
        stop := true;
      endif;
    else
      if c1.kind = WRITE then
        for e: haz_t do
          mask[e] := table[e].valid & table[e].die = c1.die & table[e].block = c1.block;
        endfor;
      endif;
      held := (exists e: haz_t do mask[e] endexists)
              | (exists h: hold_t do hold[h].valid & hold[h].die = c1.die & hold[h].block = c1.block endexists)
              | !has_room(c1.die, c1.kind = WRITE);
      if held then
        if hold_count() = HOLD then
          assert !c1.ready | c1.kind = READ "a write sent under cmd_wr_ready stops C2";
          stop := true;
        else
          slot := hold_count();
          hold[slot].valid := true;
          hold[slot].write := c1.kind = WRITE;
          hold[slot].die := c1.die;
          hold[slot].block := c1.block;
          hold[slot].seq := c1.seq;
          hold[slot].mask := mask;
          pushed := true;
          leaves := true;
        endif;
      else
        stream := true;
      endif;
    endswitch;
  endif;

  -- merge into the c3 skid: copy first, then hold, then stream, but a late
  -- stream command goes first, and so does one for an empty die. The stream
  -- sees its rivals as registered a cycle before, so a copy operation or hold
  -- head waits out its first cycle.
  room_c3 := !c3[1].valid;
  op_ok := op_seen & copy_op_ready();
  head_ok := release_index() < HOLD;
  pick := 0;
  if room_c3 then
    if stream & (c1.age > 1 | !rival | occupancy[c1.die] = 0) then
      pick := 3;
    elsif op_ok & !op_fresh then
      pick := 1;
    elsif head_ok & !head_fresh then
      pick := 2;
    endif;
  endif;
  rival_next := (op_ok & pick != 1) | (held_before > 0 & head_ok & pick != 2);
  if pick = 1 then
    push_c3(copy_state = CP_PROG_WAIT, true, copy_die());
    if copy_state = CP_READ_WAIT then copy_state := CP_READ_OUT; else copy_state := CP_PROG_OUT; endif;
  elsif pick = 2 then
    slot := release_index();
    assert !(hold[slot].write & covered(hold[slot].die, hold[slot].block)) "held write released into a valid range";
    assert !older_pending(hold[slot].die, hold[slot].block, hold[slot].seq) "hold release overtakes";
    push_c3(hold[slot].write, false, hold[slot].die);
    remove_held(slot);
  endif;
  if pick = 3 then
    assert !(c1.kind = WRITE & covered(c1.die, c1.block)) "write passes C2 into a valid range";
    assert !older_pending(c1.die, c1.block, c1.seq) "stream overtakes a held command";
    -- a command is at C2 with age 1 when nothing stops it
    assert c1.blocked | c1.age <= 2 "command late by more than one cycle";
    push_c3(c1.kind = WRITE, false, c1.die);
    leaves := true;
  elsif stream then
    if room_c3 then lost := true; else stop := true; endif;
  endif;
  if !leaves then stall_pipe(stop, lost); endif;

  -- slice takes the c3 head
  if take then
    die := c3[0].die;
    if c3[0].copy then
      copy_in_slice := true;
    elsif c3[0].write then
      slice_writes[die] := slice_writes[die] + 1;
    else
      slice_reads[die] := slice_reads[die] + 1;
    endif;
    c3[0] := c3[1];
    undefine c3[1];
    c3[1].valid := false;
  endif;

  -- die completions free a slot, and a program issued under the grant completes later
  if finish >= 1 & finish <= 2 then
    slice_reads[finish-1] := slice_reads[finish-1] - 1;
    occupancy[finish-1] := occupancy[finish-1] - 1;
  elsif finish >= 3 & finish <= 4 then
    slice_writes[finish-3] := slice_writes[finish-3] - 1;
    occupancy[finish-3] := occupancy[finish-3] - 1;
    issued[finish-3] := false;
  elsif finish = 5 then
    occupancy[copy_die()] := occupancy[copy_die()] - 1;
    copy_in_slice := false;
    copy_issued := false;
    if copy_state = CP_READ_OUT then
      copy_state := CP_PROG_WAIT;
    else
      copy_state := CP_IDLE;
      for e: haz_t do undefine table[e]; table[e].valid := false; endfor;
    endif;
  elsif finish >= 6 & finish <= 7 then
    issued[finish-6] := true;
  elsif finish = 8 then
    copy_issued := true;
  endif;

  -- c1 and the c0 skid
  age_pipe();
  if leaves | !c1.valid then
    if skid_out.valid then
      c1 := skid_out;
      if skid_spare.valid then
        skid_out := skid_spare;
        clear_command(skid_spare);
      else
        clear_command(skid_out);
      endif;
    else
      clear_command(c1);
    endif;
  endif;

  clear_command(incoming);
  if choice > 0 & skid_ready then
    incoming.valid := true;
    incoming.seq := sent;
    -- a command taken in a cycle in which C2 stopped waits for that stop too
    incoming.age := 0;
    incoming.blocked := !leaves & stop;
    incoming.lost := (!leaves & lost) ? 1 : 0;
    incoming.die := 0;
    incoming.block := 0;
    if choice <= 4 then
      incoming.kind := READ;
      incoming.die := (choice - 1) / 2;
      incoming.block := (choice - 1) % 2;
    elsif choice <= 8 then
      incoming.kind := WRITE;
      incoming.die := (choice - 5) / 2;
      incoming.block := (choice - 5) % 2;
    elsif choice = 9 then
      incoming.kind := COPY;
    else
      incoming.kind := BADCOPY;
    endif;
    incoming.ready := false;
    if incoming.kind = WRITE then incoming.ready := wr_ready(); endif;
    if incoming.kind = COPY then incoming.ready := copy_ready(); endif;
    if incoming.kind = COPY | incoming.kind = BADCOPY then
      undefine incoming.die;
      undefine incoming.block;
    endif;
    sent := sent + 1;
    if !skid_out.valid then
      skid_out := incoming;
    else
      skid_spare := incoming;
    endif;
  endif;
  skid_ready := !skid_spare.valid;

  rival := rival_next;
  op_fresh := op_waiting() & !op_seen;
  head_fresh := pick = 2 | (held_before = 0 & pushed);
end;
endruleset;

invariant "occupancy within slots"
  forall d: die_t do slice_reads[d] + slice_writes[d] <= occupancy[d] endforall;

invariant "writes stay within their reserve"
  forall d: die_t do slice_writes[d] <= WRITE_SLOTS endforall;

invariant "a held write waits for every matching entry"
  forall h: hold_t do
    hold[h].valid & hold[h].write & covered(hold[h].die, hold[h].block)
    -> exists e: haz_t do hold[h].mask[e] & table[e].valid endexists
  endforall;

liveness "work drains unless the level stays at two"
  latched | quiet();

liveness "reads drain at level two"
  forall d: die_t do slice_reads[d] = 0 endforall
  & forall h: hold_t do hold[h].valid -> hold[h].write endforall
  & !(c1.valid & c1.kind = READ)
  & !(skid_out.valid & skid_out.kind = READ)
  & !(skid_spare.valid & skid_spare.kind = READ);
