-- CONSTANTS

const
  TIME_STEPS : 8;                  -- 3-bit timestamps
  LONGEST_WAIT : 3;                -- ticks, a cut from the seven that 3 bits allow
  FIFO_DEPTH : 2;                  -- slice FIFO, output register included
  BUFFER_DEPTH : 2;
  ROW_GAP : 3;                     -- idle cycles between captures, grant at c0+2
  NONE : 2;

  -- Each switch is true in the design. make model also checks each one
  -- set to false and expects the named error.
  FLOOR_HOLDS_PIPELINE : true;
  RESERVE_PIPELINE : true;
  COMPARE_AGES : true;
  WATERMARK_EVERY_CYCLE : true;
  READY_FROM_NEXT_COUNT : true;

-- TYPES

type
  time_t : 0..TIME_STEPS-1;
  source_t : 0..2;
  node_t : 0..1;                   -- 0 leaf, 1 root
  side_t : 0..1;                   -- 0 A, 1 B
  bit_t : 0..1;
  pick_t : 0..NONE;
  pattern_t : 0..2;                -- capture: none, one half, both halves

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
    ready : boolean;               -- registered, seen by the sender
    wm : time_t;                   -- registered with the data
  end;

  slice_t : record
    gap : 0..ROW_GAP;
    row_valid : boolean;           -- capture register
    row_ts : time_t;
    row_first : boolean;           -- first half still to issue
    row_second : boolean;          -- second half still to issue
    slot_valid : boolean;          -- half-row holding the SRAMs
    slot_read : boolean;           -- read edge done, write edge next
    slot_ts : time_t;
    decision_valid : boolean;      -- kept half, written into the FIFO next edge
    decision_ts : time_t;
    fifo_count : 0..FIFO_DEPTH;
    fifo_ts : array [0..FIFO_DEPTH-1] of time_t;
    wm : time_t;                   -- sev_wm
  end;

-- STATE

var
  time_now : time_t;
  slices : array [source_t] of slice_t;
  inputs : array [node_t] of array [side_t] of input_t;
  output : buffer_t;
  output_ready : boolean;          -- registered ready to the root
  kept : array [source_t] of 0..15;
  draining : boolean;

-- AGES

function true_age(ts : time_t) : time_t;
begin
  return (time_now + TIME_STEPS - ts) % TIME_STEPS;
end;

-- The bad design compares raw timestamps.
function age(ts : time_t) : time_t;
begin
  if COMPARE_AGES then
    return true_age(ts);
  else
    return TIME_STEPS - 1 - ts;
  endif;
end;

-- SLICE

function reserved(s : source_t) : 0..4;
var n : 0..4;
begin
  n := 0;
  if slices[s].row_valid & slices[s].row_first then n := n + 1; endif;
  if slices[s].row_valid & slices[s].row_second then n := n + 1; endif;
  if slices[s].slot_valid then n := n + 1; endif;
  if slices[s].decision_valid & RESERVE_PIPELINE then n := n + 1; endif;
  return n;
end;

function may_capture(s : source_t) : boolean;
begin
  return !slices[s].row_valid & slices[s].gap = 0 &
         slices[s].fifo_count + reserved(s) + 2 <= FIFO_DEPTH;
end;

function slot_writes(s : source_t) : boolean;
begin
  return slices[s].slot_valid & slices[s].slot_read;
end;

function slice_bound(s : source_t) : time_t;
begin
  if slices[s].fifo_count > 0 then
    return slices[s].fifo_ts[0];
  endif;
  if slices[s].decision_valid & FLOOR_HOLDS_PIPELINE then
    return slices[s].decision_ts;
  endif;
  if slices[s].slot_valid & FLOOR_HOLDS_PIPELINE then
    return slices[s].slot_ts;
  endif;
  if slices[s].row_valid then
    return slices[s].row_ts;
  endif;
  return time_now;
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
var a : 0..BUFFER_DEPTH; b : 0..BUFFER_DEPTH;
begin
  a := inputs[n][0].buffer.count;
  b := inputs[n][1].buffer.count;
  if a > 0 & b > 0 then
    if age(inputs[n][0].buffer.entry[0].ts) >= age(inputs[n][1].buffer.entry[0].ts) then
      return 0;
    endif;
    return 1;
  endif;
  if a > 0 & age(inputs[n][0].buffer.entry[0].ts) >= age(inputs[n][1].wm) then
    return 0;
  endif;
  if b > 0 & age(inputs[n][1].buffer.entry[0].ts) >= age(inputs[n][0].wm) then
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

procedure append(var buffer : buffer_t; event : event_t);
begin
  assert buffer.count < BUFFER_DEPTH "event sent to a full buffer";
  buffer.entry[buffer.count] := event;
  buffer.count := buffer.count + 1;
end;

-- The ready register loads from the count after this edge, so the push and
-- pop of this edge are in it.
procedure load_ready(var ready : boolean; count : 0..BUFFER_DEPTH; pushed : boolean; popped : boolean);
var before : 0..BUFFER_DEPTH;
begin
  if READY_FROM_NEXT_COUNT then
    ready := count < BUFFER_DEPTH;
  else
    before := count;
    if pushed then before := before - 1; endif;
    if popped then before := before + 1; endif;
    ready := before < BUFFER_DEPTH;
  endif;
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

-- Oldest true age of any event or row still to leave.
function oldest_waiting() : time_t;
var oldest : time_t;
begin
  oldest := buffer_oldest(output);
  for s : source_t do
    if slices[s].row_valid & true_age(slices[s].row_ts) > oldest then
      oldest := true_age(slices[s].row_ts);
    endif;
    if slices[s].slot_valid & true_age(slices[s].slot_ts) > oldest then
      oldest := true_age(slices[s].slot_ts);
    endif;
    if slices[s].decision_valid & true_age(slices[s].decision_ts) > oldest then
      oldest := true_age(slices[s].decision_ts);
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

-- Watermarks are held to the same age limit as events.
function oldest_age() : time_t;
var oldest : time_t;
begin
  oldest := oldest_waiting();
  for s : source_t do
    if true_age(slices[s].wm) > oldest then oldest := true_age(slices[s].wm); endif;
  endfor;
  for n : node_t do
    for side : side_t do
      if true_age(inputs[n][side].wm) > oldest then oldest := true_age(inputs[n][side].wm); endif;
    endfor;
  endfor;
  return oldest;
end;

function empty() : boolean;
begin
  for s : source_t do
    if slices[s].row_valid | slices[s].slot_valid | slices[s].decision_valid |
       slices[s].fifo_count > 0 then
      return false;
    endif;
  endfor;
  for n : node_t do
    for side : side_t do
      if inputs[n][side].buffer.count > 0 then return false; endif;
    endfor;
  endfor;
  return output.count = 0;
end;

procedure check_port(event : event_t);
begin
  assert true_age(event.ts) >= oldest_waiting() "event leaves ahead of an older one";
  switch event.source
    case 0: assert event.root_bit = 0 & event.leaf_bit = 0 "wrong path bits";
    case 1: assert event.root_bit = 0 & event.leaf_bit = 1 "wrong path bits";
    case 2: assert event.root_bit = 1 "wrong path bits";
  endswitch;
  assert kept[event.source] > 0 "event delivered twice";
end;

-- CLOCK EDGE

-- One rule is one clock edge. Every value on the right-hand side is the
-- register contents before the edge, so the body reads first and writes
-- after.
ruleset capture_0 : pattern_t; capture_1 : pattern_t; capture_2 : pattern_t;
        keep_0 : boolean; keep_1 : boolean; keep_2 : boolean;
        tick : boolean; evt_ready : boolean do
rule "clock"
  (capture_0 = 0 | (!draining & may_capture(0))) &
  (capture_1 = 0 | (!draining & may_capture(1))) &
  (capture_2 = 0 | (!draining & may_capture(2))) &
  (!keep_0 | slot_writes(0)) &
  (!keep_1 | slot_writes(1)) &
  (!keep_2 | slot_writes(2)) &
  (!tick | (!draining & oldest_age() < LONGEST_WAIT)) &
  (evt_ready | (!draining & output.count > 0))
==>
var
  capture : array [source_t] of pattern_t;
  keep : array [source_t] of boolean;
  sent : array [source_t] of boolean;
  picked : array [node_t] of pick_t;
  source_wm : array [source_t] of time_t;
  leaf_wm : time_t;
  event : event_t;
  leaving : boolean;
  bound : time_t;
begin
  capture[0] := capture_0;
  capture[1] := capture_1;
  capture[2] := capture_2;
  keep[0] := keep_0;
  keep[1] := keep_1;
  keep[2] := keep_2;

  -- values before the edge
  for s : source_t do
    sent[s] := slices[s].fifo_count > 0 & inputs[target_node(s)][target_side(s)].ready;
    source_wm[s] := slices[s].wm;
  endfor;
  picked[0] := pick(0);
  if !inputs[1][0].ready then picked[0] := NONE; endif;
  picked[1] := pick(1);
  if !output_ready then picked[1] := NONE; endif;
  leaf_wm := node_bound(0);
  leaving := evt_ready & output.count > 0;

  -- event port
  if leaving then
    event := output.entry[0];
    check_port(event);
    kept[event.source] := kept[event.source] - 1;
    pop(output);
  endif;

  -- root
  if picked[1] != NONE then
    event := inputs[1][picked[1]].buffer.entry[0];
    event.root_bit := picked[1];
    append(output, event);
  endif;
  load_ready(output_ready, output.count, picked[1] != NONE, leaving);

  -- root inputs, A from the leaf and B from slice 2
  for side : side_t do
    if picked[1] = side then pop(inputs[1][side].buffer); endif;
  endfor;
  if picked[0] != NONE then
    event := inputs[0][picked[0]].buffer.entry[0];
    event.leaf_bit := picked[0];
    assert true_age(event.ts) <= true_age(inputs[1][0].wm) "event older than the watermark of its input";
    append(inputs[1][0].buffer, event);
  endif;
  if sent[2] then
    undefine event;
    event.ts := slices[2].fifo_ts[0];
    event.source := 2;
    assert true_age(event.ts) <= true_age(inputs[1][1].wm) "event older than the watermark of its input";
    append(inputs[1][1].buffer, event);
  endif;
  load_ready(inputs[1][0].ready, inputs[1][0].buffer.count, picked[0] != NONE, picked[1] = 0);
  load_ready(inputs[1][1].ready, inputs[1][1].buffer.count, sent[2], picked[1] = 1);
  if WATERMARK_EVERY_CYCLE | picked[0] != NONE then
    inputs[1][0].wm := leaf_wm;
  endif;
  if WATERMARK_EVERY_CYCLE | sent[2] then
    inputs[1][1].wm := source_wm[2];
  endif;

  -- leaf inputs from slices 0 and 1
  for side : side_t do
    if picked[0] = side then pop(inputs[0][side].buffer); endif;
  endfor;
  for s : 0..1 do
    if sent[s] then
      undefine event;
      event.ts := slices[s].fifo_ts[0];
      event.source := s;
      assert true_age(event.ts) <= true_age(inputs[0][s].wm) "event older than the watermark of its input";
      append(inputs[0][s].buffer, event);
    endif;
    load_ready(inputs[0][s].ready, inputs[0][s].buffer.count, sent[s], picked[0] = s);
    if WATERMARK_EVERY_CYCLE | sent[s] then
      inputs[0][s].wm := source_wm[s];
    endif;
  endfor;

  -- slices
  for s : source_t do
    bound := slice_bound(s);

    -- FIFO pop and write
    if sent[s] then
      for i : 0..FIFO_DEPTH-1 do
        if i + 1 < slices[s].fifo_count then
          slices[s].fifo_ts[i] := slices[s].fifo_ts[i + 1];
        endif;
      endfor;
      undefine slices[s].fifo_ts[slices[s].fifo_count - 1];
      slices[s].fifo_count := slices[s].fifo_count - 1;
    endif;
    if slices[s].decision_valid then
      assert slices[s].fifo_count < FIFO_DEPTH "decided half finds the slice FIFO full";
      slices[s].fifo_ts[slices[s].fifo_count] := slices[s].decision_ts;
      slices[s].fifo_count := slices[s].fifo_count + 1;
    endif;

    -- decision register
    slices[s].decision_valid := false;
    undefine slices[s].decision_ts;
    if slot_writes(s) & keep[s] then
      slices[s].decision_valid := true;
      slices[s].decision_ts := slices[s].slot_ts;
      kept[s] := kept[s] + 1;
    endif;

    -- SRAM slot, back to back with the next half
    if slices[s].slot_valid & !slices[s].slot_read then
      slices[s].slot_read := true;
    else
      slices[s].slot_valid := false;
      undefine slices[s].slot_read;
      undefine slices[s].slot_ts;
      if slices[s].row_valid then
        slices[s].slot_valid := true;
        slices[s].slot_read := false;
        slices[s].slot_ts := slices[s].row_ts;
        if slices[s].row_first then
          slices[s].row_first := false;
        else
          slices[s].row_second := false;
        endif;
        if !slices[s].row_first & !slices[s].row_second then
          slices[s].row_valid := false;
          undefine slices[s].row_ts;
          undefine slices[s].row_first;
          undefine slices[s].row_second;
        endif;
      endif;
    endif;

    -- capture register
    if slices[s].gap > 0 then slices[s].gap := slices[s].gap - 1; endif;
    if capture[s] != 0 then
      slices[s].row_valid := true;
      slices[s].row_ts := time_now;
      slices[s].row_first := true;
      slices[s].row_second := capture[s] = 2;
      slices[s].gap := ROW_GAP;
    endif;

    slices[s].wm := bound;
  endfor;

  if tick then
    time_now := (time_now + 1) % TIME_STEPS;
  endif;
endrule;
endruleset;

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
    slices[s].gap := 0;
    slices[s].row_valid := false;
    undefine slices[s].row_ts;
    undefine slices[s].row_first;
    undefine slices[s].row_second;
    slices[s].slot_valid := false;
    undefine slices[s].slot_read;
    undefine slices[s].slot_ts;
    slices[s].decision_valid := false;
    undefine slices[s].decision_ts;
    slices[s].fifo_count := 0;
    undefine slices[s].fifo_ts;
    slices[s].wm := 0;
    kept[s] := 0;
  endfor;
  for n : node_t do
    for side : side_t do
      inputs[n][side].buffer.count := 0;
      undefine inputs[n][side].buffer.entry;
      inputs[n][side].ready := false;
      inputs[n][side].wm := 0;
    endfor;
  endfor;
  output.count := 0;
  undefine output.entry;
  output_ready := false;
endstartstate;

-- PROPERTIES

invariant "no event lost"
  draining & empty() -> forall s : source_t do kept[s] = 0 endforall;

liveness "drains without traffic or ticks"
  !draining | empty();
