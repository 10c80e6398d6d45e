-- CONSTANTS

const
  LONGEST_WAIT : 1;                -- ticks, so two timestamps at a time
  FIFO_DEPTH : 2;                  -- slice FIFO, output register included
  ROW_HALVES : 2;
  BUFFER_DEPTH : 1;                -- two in the design
  NONE : 2;

  -- Each switch is true in the design. make model also checks each one
  -- set to false and expects the named error.
  FLOOR_HOLDS_DECISION : true;
  RESERVE_DECISION : true;
  BOUND_HOLDS_HEADS : true;

-- TYPES

type
  -- Ages (time_now - ts) stand for the timestamps. Nothing here compares
  -- timestamps without time_now, so the wrap does not change a result.
  age_t : 0..LONGEST_WAIT;
  source_t : 0..2;
  node_t : 0..1;                   -- 0 leaf, 1 root
  side_t : 0..1;                   -- 0 A, 1 B
  bit_t : 0..1;
  pick_t : 0..NONE;

  event_t : record
    age : age_t;
    source : source_t;             -- checker only, the data carries the path bits
    leaf_bit : bit_t;
    root_bit : bit_t;
  end;

  buffer_t : record
    count : 0..BUFFER_DEPTH;
    entry : array [0..BUFFER_DEPTH-1] of event_t;
  end;

  input_t : record
    buffer : buffer_t;
    wm : age_t;
  end;

  slice_t : record
    row_halves : 0..ROW_HALVES;    -- halves of the captured row still to decide
    row_age : age_t;
    decided : boolean;             -- kept half waiting for its FIFO write
    decided_age : age_t;
    fifo_count : 0..FIFO_DEPTH;
    fifo_age : array [0..FIFO_DEPTH-1] of age_t;
  end;

-- STATE

var
  slices : array [source_t] of slice_t;
  inputs : array [node_t] of array [side_t] of input_t;
  kept : array [source_t] of 0..15;

-- SLICE

function reserved(s : source_t) : 0..ROW_HALVES+1;
begin
  if slices[s].decided & RESERVE_DECISION then
    return slices[s].row_halves + 1;
  endif;
  return slices[s].row_halves;
end;

function slice_bound(s : source_t) : age_t;
begin
  if slices[s].fifo_count > 0 then
    return slices[s].fifo_age[0];
  endif;
  if slices[s].decided & FLOOR_HOLDS_DECISION then
    return slices[s].decided_age;
  endif;
  if slices[s].row_halves > 0 then
    return slices[s].row_age;
  endif;
  return 0;
end;

function target_node(s : source_t) : node_t;
begin
  if s = 2 then return 1; endif;
  return 0;
end;

function target_side(s : source_t) : side_t;
begin
  if s = 0 then return 0; endif;
  return 1;
end;

-- MERGE NODE

function input_bound(n : node_t; side : side_t) : age_t;
begin
  if inputs[n][side].buffer.count > 0 & BOUND_HOLDS_HEADS then
    return inputs[n][side].buffer.entry[0].age;
  endif;
  return inputs[n][side].wm;
end;

function node_bound(n : node_t) : age_t;
begin
  if input_bound(n, 0) >= input_bound(n, 1) then
    return input_bound(n, 0);
  endif;
  return input_bound(n, 1);
end;

function pick(n : node_t) : pick_t;
var a : 0..BUFFER_DEPTH; b : 0..BUFFER_DEPTH;
begin
  a := inputs[n][0].buffer.count;
  b := inputs[n][1].buffer.count;
  if a > 0 & b > 0 then
    if inputs[n][0].buffer.entry[0].age >= inputs[n][1].buffer.entry[0].age then
      return 0;
    endif;
    return 1;
  endif;
  if a > 0 & inputs[n][0].buffer.entry[0].age >= inputs[n][1].wm then
    return 0;
  endif;
  if b > 0 & inputs[n][1].buffer.entry[0].age >= inputs[n][0].wm then
    return 1;
  endif;
  return NONE;
end;

-- BUFFERS

procedure pop(var buffer : buffer_t);
begin
  for i : 0..BUFFER_DEPTH-1 do
    if i + 1 < buffer.count then
      buffer.entry[i] := buffer.entry[i + 1];
    endif;
  endfor;
  undefine buffer.entry[buffer.count - 1];
  buffer.count := buffer.count - 1;
end;

procedure deliver(var target : input_t; event : event_t);
begin
  assert target.buffer.count < BUFFER_DEPTH "event sent to a full buffer";
  assert event.age <= target.wm "event older than the watermark of its input";
  target.buffer.entry[target.buffer.count] := event;
  target.buffer.count := target.buffer.count + 1;
end;

-- CHECKER

function buffer_oldest(buffer : buffer_t) : age_t;
var oldest : age_t;
begin
  oldest := 0;
  for i : 0..BUFFER_DEPTH-1 do
    if i < buffer.count then
      if buffer.entry[i].age > oldest then oldest := buffer.entry[i].age; endif;
    endif;
  endfor;
  return oldest;
end;

-- Oldest event still to leave, rows included.
function oldest_waiting() : age_t;
var oldest : age_t;
begin
  oldest := 0;
  for s : source_t do
    if slices[s].row_halves > 0 & slices[s].row_age > oldest then
      oldest := slices[s].row_age;
    endif;
    if slices[s].decided & slices[s].decided_age > oldest then
      oldest := slices[s].decided_age;
    endif;
    if slices[s].fifo_count > 0 & slices[s].fifo_age[0] > oldest then
      oldest := slices[s].fifo_age[0];
    endif;
  endfor;
  for n : node_t do
    for side : side_t do
      if buffer_oldest(inputs[n][side].buffer) > oldest then
        oldest := buffer_oldest(inputs[n][side].buffer);
      endif;
    endfor;
  endfor;
  return oldest;
end;

function oldest_age() : age_t;
var oldest : age_t;
begin
  oldest := oldest_waiting();
  for n : node_t do
    for side : side_t do
      if inputs[n][side].wm > oldest then oldest := inputs[n][side].wm; endif;
    endfor;
  endfor;
  return oldest;
end;

function empty() : boolean;
begin
  for s : source_t do
    if slices[s].row_halves > 0 | slices[s].decided | slices[s].fifo_count > 0 then
      return false;
    endif;
  endfor;
  for n : node_t do
    for side : side_t do
      if inputs[n][side].buffer.count > 0 then return false; endif;
    endfor;
  endfor;
  return true;
end;

function settled() : boolean;
begin
  for s : source_t do
    if inputs[target_node(s)][target_side(s)].wm != slice_bound(s) then return false; endif;
  endfor;
  return inputs[1][0].wm = node_bound(0);
end;

function can_move() : boolean;
begin
  for s : source_t do
    if slices[s].row_halves > 0 | slices[s].decided then return true; endif;
    if slices[s].fifo_count > 0 &
       inputs[target_node(s)][target_side(s)].buffer.count < BUFFER_DEPTH then
      return true;
    endif;
  endfor;
  if pick(0) != NONE & inputs[1][0].buffer.count < BUFFER_DEPTH then return true; endif;
  return pick(1) != NONE;
end;

procedure grow(var value : age_t);
begin
  if !isundefined(value) then value := value + 1; endif;
end;

-- SLICE RULES

ruleset s : source_t do

  rule "capture row"
    slices[s].row_halves = 0 &
    slices[s].fifo_count + reserved(s) + ROW_HALVES <= FIFO_DEPTH
  ==>
    slices[s].row_halves := ROW_HALVES;
    slices[s].row_age := 0;
  endrule;

  rule "keep half"
    slices[s].row_halves > 0 & !slices[s].decided
  ==>
    slices[s].decided := true;
    slices[s].decided_age := slices[s].row_age;
    slices[s].row_halves := slices[s].row_halves - 1;
    if slices[s].row_halves = 0 then undefine slices[s].row_age; endif;
    kept[s] := kept[s] + 1;
  endrule;

  rule "drop half"
    slices[s].row_halves > 0
  ==>
    slices[s].row_halves := slices[s].row_halves - 1;
    if slices[s].row_halves = 0 then undefine slices[s].row_age; endif;
  endrule;

  rule "write FIFO"
    slices[s].decided
  ==>
    assert slices[s].fifo_count < FIFO_DEPTH "decided half finds the slice FIFO full";
    slices[s].fifo_age[slices[s].fifo_count] := slices[s].decided_age;
    slices[s].fifo_count := slices[s].fifo_count + 1;
    slices[s].decided := false;
    undefine slices[s].decided_age;
  endrule;

  rule "send event"
    slices[s].fifo_count > 0 &
    inputs[target_node(s)][target_side(s)].buffer.count < BUFFER_DEPTH
  ==>
  var event : event_t;
  begin
    undefine event;
    event.age := slices[s].fifo_age[0];
    event.source := s;
    deliver(inputs[target_node(s)][target_side(s)], event);
    for i : 0..FIFO_DEPTH-1 do
      if i + 1 < slices[s].fifo_count then
        slices[s].fifo_age[i] := slices[s].fifo_age[i + 1];
      endif;
    endfor;
    undefine slices[s].fifo_age[slices[s].fifo_count - 1];
    slices[s].fifo_count := slices[s].fifo_count - 1;
  endrule;

  -- A watermark may reach its input late, so it is a message of its own.
  rule "send watermark"
    inputs[target_node(s)][target_side(s)].wm != slice_bound(s)
  ==>
    inputs[target_node(s)][target_side(s)].wm := slice_bound(s);
  endrule;

endruleset;

-- MERGE RULES

rule "leaf sends event"
  pick(0) != NONE & inputs[1][0].buffer.count < BUFFER_DEPTH
==>
var side : side_t; event : event_t;
begin
  side := pick(0);
  event := inputs[0][side].buffer.entry[0];
  event.leaf_bit := side;
  pop(inputs[0][side].buffer);
  deliver(inputs[1][0], event);
endrule;

rule "leaf sends watermark"
  inputs[1][0].wm != node_bound(0)
==>
  inputs[1][0].wm := node_bound(0);
endrule;

-- The root's event leaves on the port, so the port may stall by not firing.
rule "root sends event"
  pick(1) != NONE
==>
var side : side_t; event : event_t;
begin
  side := pick(1);
  event := inputs[1][side].buffer.entry[0];
  event.root_bit := side;
  pop(inputs[1][side].buffer);
  assert event.age >= oldest_waiting() "event leaves ahead of an older one";
  switch event.source
    case 0: assert event.root_bit = 0 & event.leaf_bit = 0 "wrong path bits";
    case 1: assert event.root_bit = 0 & event.leaf_bit = 1 "wrong path bits";
    case 2: assert event.root_bit = 1 "wrong path bits";
  endswitch;
  assert kept[event.source] > 0 "event delivered twice";
  kept[event.source] := kept[event.source] - 1;
endrule;

-- TIME

-- Time stops while anything is LONGEST_WAIT ticks old, which keeps every
-- age exact.
rule "tick"
  oldest_age() < LONGEST_WAIT
==>
  for s : source_t do
    grow(slices[s].row_age);
    grow(slices[s].decided_age);
    for i : 0..FIFO_DEPTH-1 do
      grow(slices[s].fifo_age[i]);
    endfor;
  endfor;
  for n : node_t do
    for side : side_t do
      grow(inputs[n][side].wm);
      for i : 0..BUFFER_DEPTH-1 do
        grow(inputs[n][side].buffer.entry[i].age);
      endfor;
    endfor;
  endfor;
endrule;

-- RESET

startstate
begin
  for s : source_t do
    slices[s].row_halves := 0;
    undefine slices[s].row_age;
    slices[s].decided := false;
    undefine slices[s].decided_age;
    slices[s].fifo_count := 0;
    undefine slices[s].fifo_age;
    kept[s] := 0;
  endfor;
  for n : node_t do
    for side : side_t do
      inputs[n][side].buffer.count := 0;
      undefine inputs[n][side].buffer.entry;
      inputs[n][side].wm := 0;
    endfor;
  endfor;
endstartstate;

-- PROPERTIES

invariant "no event lost"
  empty() -> forall s : source_t do kept[s] = 0 endforall;

-- Every move below takes an event closer to the port, so a state in which
-- one is always enabled drains without captures or ticks.
invariant "drains without traffic or ticks"
  empty() | !settled() | can_move();
