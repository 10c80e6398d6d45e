-- CONSTANTS

const
  TIME_STEPS : 8;                  -- 3-bit timestamps
  LONGEST_WAIT : 3;                -- ticks, a cut from the seven that 3 bits allow
  FIFO_DEPTH : 2;                  -- slice FIFO, output register included
  ROW_HALVES : 2;
  BUFFER_DEPTH : 2;
  NONE : 2;

  -- Each switch is true in the design. make model also checks each one
  -- set to false and expects the named error, so that every check is seen
  -- to fail on a bad design.
  FLOOR_HOLDS_DECISION : true;
  RESERVE_DECISION : true;
  COMPARE_AGES : true;

-- TYPES

type
  time_t : 0..TIME_STEPS-1;
  source_t : 0..2;
  node_t : 0..1;                   -- 0 leaf, 1 root
  side_t : 0..1;                   -- 0 A, 1 B
  bit_t : 0..1;
  pick_t : 0..NONE;

  event_t : record
    ts : time_t;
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
    wm : time_t;
  end;

  slice_t : record
    row_halves : 0..ROW_HALVES;             -- halves of the captured row still to decide
    row_ts : time_t;
    decided : boolean;             -- kept half waiting for its FIFO write
    decided_ts : time_t;
    fifo_count : 0..FIFO_DEPTH;
    fifo_ts : array [0..FIFO_DEPTH-1] of time_t;
  end;

-- STATE

var
  time_now : time_t;
  slices : array [source_t] of slice_t;
  inputs : array [node_t] of array [side_t] of input_t;
  kept : array [source_t] of 0..16;
  draining : boolean;

-- AGES

function true_age(ts : time_t) : time_t;
begin
  return (time_now + TIME_STEPS - ts) % TIME_STEPS;
end;

-- The bad design compares raw timestamps, as the plan did before ages.
function age(ts : time_t) : time_t;
begin
  if COMPARE_AGES then
    return true_age(ts);
  else
    return TIME_STEPS - 1 - ts;
  endif;
end;

-- SLICE WATERMARK

function reserved(s : source_t) : 0..ROW_HALVES+1;
begin
  if slices[s].decided & RESERVE_DECISION then
    return slices[s].row_halves + 1;
  else
    return slices[s].row_halves;
  endif;
end;

function slice_bound(s : source_t) : time_t;
begin
  if slices[s].fifo_count > 0 then
    return slices[s].fifo_ts[0];
  endif;
  if slices[s].decided & FLOOR_HOLDS_DECISION then
    return slices[s].decided_ts;
  endif;
  if slices[s].row_halves > 0 then
    return slices[s].row_ts;
  endif;
  return time_now;
end;

-- HOPS

function target_node(s : source_t) : node_t;
begin
  if s = 2 then return 1; endif;
  return 0;
end;

function target_side(s : source_t) : side_t;
begin
  if s = 1 | s = 2 then return 1; endif;
  return 0;
end;

-- MERGE NODE

function input_bound(n : node_t; side : side_t) : time_t;
begin
  if inputs[n][side].buffer.count > 0 then
    return inputs[n][side].buffer.entry[0].ts;
  endif;
  return inputs[n][side].wm;
end;

function node_bound(n : node_t) : time_t;
var a : time_t; b : time_t;
begin
  a := input_bound(n, 0);
  b := input_bound(n, 1);
  if age(a) >= age(b) then return a; endif;
  return b;
end;

function pick(n : node_t) : pick_t;
var a : buffer_t; b : buffer_t;
begin
  a := inputs[n][0].buffer;
  b := inputs[n][1].buffer;
  if a.count > 0 & b.count > 0 then
    if age(a.entry[0].ts) >= age(b.entry[0].ts) then return 0; endif;
    return 1;
  endif;
  if a.count > 0 & age(a.entry[0].ts) >= age(inputs[n][1].wm) then
    return 0;
  endif;
  if b.count > 0 & age(b.entry[0].ts) >= age(inputs[n][0].wm) then
    return 1;
  endif;
  return NONE;
end;

-- BUFFERS

function head(buffer : buffer_t) : event_t;
begin
  return buffer.entry[0];
end;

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

procedure append(var buffer : buffer_t; event : event_t);
begin
  assert buffer.count < BUFFER_DEPTH "event sent to a full buffer";
  buffer.entry[buffer.count] := event;
  buffer.count := buffer.count + 1;
end;

procedure deliver(var target : input_t; event : event_t);
begin
  assert true_age(event.ts) <= true_age(target.wm) "event older than the watermark of its input";
  append(target.buffer, event);
end;

-- CHECKER

function buffer_oldest(buffer : buffer_t) : time_t;
var oldest : time_t;
begin
  oldest := 0;
  for i : 0..BUFFER_DEPTH-1 do
    if i < buffer.count then
      if true_age(buffer.entry[i].ts) > oldest then oldest := true_age(buffer.entry[i].ts); endif;
    endif;
  endfor;
  return oldest;
end;

-- Oldest true age of any event, row or watermark in the model.
function oldest_age() : time_t;
var oldest : time_t;
begin
  oldest := 0;
  for s : source_t do
    if slices[s].row_halves > 0 & true_age(slices[s].row_ts) > oldest then
      oldest := true_age(slices[s].row_ts);
    endif;
    if slices[s].decided & true_age(slices[s].decided_ts) > oldest then
      oldest := true_age(slices[s].decided_ts);
    endif;
    for i : 0..FIFO_DEPTH-1 do
      if i < slices[s].fifo_count & true_age(slices[s].fifo_ts[i]) > oldest then
        oldest := true_age(slices[s].fifo_ts[i]);
      endif;
    endfor;
  endfor;
  for n : node_t do
    for side : side_t do
      if buffer_oldest(inputs[n][side].buffer) > oldest then
        oldest := buffer_oldest(inputs[n][side].buffer);
      endif;
      if true_age(inputs[n][side].wm) > oldest then
        oldest := true_age(inputs[n][side].wm);
      endif;
    endfor;
  endfor;
  return oldest;
end;

-- Oldest event still to leave, rows included.
function oldest_waiting() : time_t;
var oldest : time_t;
begin
  oldest := 0;
  for s : source_t do
    if slices[s].row_halves > 0 & true_age(slices[s].row_ts) > oldest then
      oldest := true_age(slices[s].row_ts);
    endif;
    if slices[s].decided & true_age(slices[s].decided_ts) > oldest then
      oldest := true_age(slices[s].decided_ts);
    endif;
    if slices[s].fifo_count > 0 & true_age(slices[s].fifo_ts[0]) > oldest then
      oldest := true_age(slices[s].fifo_ts[0]);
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

-- SLICE RULES

ruleset s : source_t do

  rule "capture row"
    !draining & slices[s].row_halves = 0 &
    slices[s].fifo_count + reserved(s) + ROW_HALVES <= FIFO_DEPTH
  ==>
    slices[s].row_halves := ROW_HALVES;
    slices[s].row_ts := time_now;
  endrule;

  rule "keep half"
    slices[s].row_halves > 0 & !slices[s].decided
  ==>
    slices[s].decided := true;
    slices[s].decided_ts := slices[s].row_ts;
    slices[s].row_halves := slices[s].row_halves - 1;
    if slices[s].row_halves = 0 then undefine slices[s].row_ts; endif;
    kept[s] := kept[s] + 1;
  endrule;

  rule "drop half"
    slices[s].row_halves > 0
  ==>
    slices[s].row_halves := slices[s].row_halves - 1;
    if slices[s].row_halves = 0 then undefine slices[s].row_ts; endif;
  endrule;

  rule "write FIFO"
    slices[s].decided
  ==>
    assert slices[s].fifo_count < FIFO_DEPTH "decided half finds the slice FIFO full";
    slices[s].fifo_ts[slices[s].fifo_count] := slices[s].decided_ts;
    slices[s].fifo_count := slices[s].fifo_count + 1;
    slices[s].decided := false;
    undefine slices[s].decided_ts;
  endrule;

  rule "send event"
    slices[s].fifo_count > 0 &
    inputs[target_node(s)][target_side(s)].buffer.count < BUFFER_DEPTH
  ==>
  var event : event_t;
  begin
    undefine event;
    event.ts := slices[s].fifo_ts[0];
    event.source := s;
    deliver(inputs[target_node(s)][target_side(s)], event);
    for i : 0..FIFO_DEPTH-1 do
      if i + 1 < slices[s].fifo_count then
        slices[s].fifo_ts[i] := slices[s].fifo_ts[i + 1];
      endif;
    endfor;
    undefine slices[s].fifo_ts[slices[s].fifo_count - 1];
    slices[s].fifo_count := slices[s].fifo_count - 1;
  endrule;

  rule "send watermark"
    inputs[target_node(s)][target_side(s)].wm != slice_bound(s)
  ==>
    inputs[target_node(s)][target_side(s)].wm := slice_bound(s);
  endrule;

endruleset;

-- MERGE RULES

rule "leaf pops"
  pick(0) != NONE & inputs[1][0].buffer.count < BUFFER_DEPTH
==>
var side : side_t; event : event_t;
begin
  side := pick(0);
  event := head(inputs[0][side].buffer);
  event.leaf_bit := side;
  pop(inputs[0][side].buffer);
  deliver(inputs[1][0], event);
endrule;

rule "leaf sends watermark"
  inputs[1][0].wm != node_bound(0)
==>
  inputs[1][0].wm := node_bound(0);
endrule;

rule "root sends event"
  pick(1) != NONE
==>
var side : side_t; event : event_t;
begin
  side := pick(1);
  event := head(inputs[1][side].buffer);
  event.root_bit := side;
  pop(inputs[1][side].buffer);
  assert true_age(event.ts) >= oldest_waiting() "event leaves ahead of an older one";
  switch event.source
    case 0: assert event.root_bit = 0 & event.leaf_bit = 0 "wrong path bits";
    case 1: assert event.root_bit = 0 & event.leaf_bit = 1 "wrong path bits";
    case 2: assert event.root_bit = 1 "wrong path bits";
  endswitch;
  assert kept[event.source] > 0 "event delivered twice";
  kept[event.source] := kept[event.source] - 1;
endrule;

-- TIME AND DRAIN

-- Time stops while anything is LONGEST_WAIT ticks old, so every age stays exact.
rule "tick"
  !draining & oldest_age() < LONGEST_WAIT
==>
  time_now := (time_now + 1) % TIME_STEPS;
endrule;

rule "stop traffic and time"
  !draining
==>
  draining := true;
endrule;

-- RESET

startstate
begin
  time_now := 0;
  draining := false;
  for s : source_t do
    slices[s].row_halves := 0;
    undefine slices[s].row_ts;
    slices[s].decided := false;
    undefine slices[s].decided_ts;
    slices[s].fifo_count := 0;
    undefine slices[s].fifo_ts;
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
  draining & empty() -> forall s : source_t do kept[s] = 0 endforall;

liveness "drains without traffic or ticks"
  !draining | empty();
