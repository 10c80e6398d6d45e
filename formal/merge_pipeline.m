-- CONSTANTS

const
  TIME_STEPS : 8;                  -- 3-bit timestamps
  LONGEST_WAIT : 3;                -- ticks, a cut from the seven that 3 bits allow
  FIFO_DEPTH : 2;                  -- slice FIFO, output register included
  BUFFER_DEPTH : 2;
  ROW_GAP : 3;                     -- cycles from a capture to the next capture, less one
  NONE : 2;

  -- Each switch is true in the design. make model also checks each one
  -- set to false and expects the named error.
  FLOOR_HOLDS_PIPELINE : true;
  FLOOR_HOLDS_OUTPUT : true;
  RESERVE_DECISION : true;
  COMPARE_AGES : true;
  WATERMARK_EVERY_CYCLE : true;
  READY_FROM_NEXT_COUNT : true;
  LONE_HEAD_ON_TIE : true;

-- TYPES

type
  time_t : 0..TIME_STEPS-1;
  side_t : 0..1;                   -- 0 slice with the filter pipeline, 1 other slice
  pick_t : 0..NONE;
  pattern_t : 0..2;                -- capture: none, one half, both halves

  event_t : record
    ts : time_t;
    source : side_t;               -- checker only
    leaf_bit : side_t;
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

-- STATE

var
  time_now : time_t;

  -- slice 0, the filter pipeline
  gap : 0..ROW_GAP;
  row_valid : boolean;             -- capture register
  row_ts : time_t;
  row_halves : 1..2;               -- halves still to issue
  slot_valid : boolean;            -- half-row holding the SRAMs
  slot_read : boolean;             -- read edge done, write edge next
  slot_ts : time_t;
  decision_valid : boolean;        -- kept half, written into the FIFO next edge
  decision_ts : time_t;
  fifo_count : 0..FIFO_DEPTH;      -- entry 0 is the output register
  fifo_ts : array [0..FIFO_DEPTH-1] of time_t;
  slice_wm : time_t;               -- sev_wm

  -- slice 1, events written straight into its output register
  other_valid : boolean;
  other_ts : time_t;
  other_wm : time_t;

  -- leaf node and event port
  inputs : array [side_t] of input_t;
  output : buffer_t;
  output_ready : boolean;          -- registered ready to the leaf

  kept : array [side_t] of 0..15;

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
  endif;
  return TIME_STEPS - 1 - ts;
end;

-- SLICE

function reserved() : 0..4;
var n : 0..4;
begin
  n := 0;
  if row_valid then n := n + row_halves; endif;
  if slot_valid then n := n + 1; endif;
  if decision_valid & RESERVE_DECISION then n := n + 1; endif;
  return n;
end;

function may_capture() : boolean;
begin
  return !row_valid & gap = 0 & fifo_count + reserved() + 2 <= FIFO_DEPTH;
end;

function slot_writes() : boolean;
begin
  return slot_valid & slot_read;
end;

function slice_bound() : time_t;
begin
  if fifo_count > 0 & FLOOR_HOLDS_OUTPUT then
    return fifo_ts[0];
  endif;
  if fifo_count > 1 then
    return fifo_ts[1];
  endif;
  if decision_valid & FLOOR_HOLDS_PIPELINE then
    return decision_ts;
  endif;
  if slot_valid & FLOOR_HOLDS_PIPELINE then
    return slot_ts;
  endif;
  if row_valid then
    return row_ts;
  endif;
  return time_now;
end;

function other_bound() : time_t;
begin
  if other_valid then return other_ts; endif;
  return time_now;
end;

-- MERGE NODE

function input_bound(side : side_t) : time_t;
begin
  if inputs[side].buffer.count > 0 then
    return inputs[side].buffer.entry[0].ts;
  endif;
  return inputs[side].wm;
end;

function lone_head_goes(head : time_t; wm : time_t) : boolean;
begin
  if LONE_HEAD_ON_TIE then
    return age(head) >= age(wm);
  endif;
  return age(head) > age(wm);
end;

function pick() : pick_t;
var a : 0..BUFFER_DEPTH; b : 0..BUFFER_DEPTH;
begin
  a := inputs[0].buffer.count;
  b := inputs[1].buffer.count;
  if a > 0 & b > 0 then
    if age(inputs[0].buffer.entry[0].ts) >= age(inputs[1].buffer.entry[0].ts) then
      return 0;
    endif;
    return 1;
  endif;
  if a > 0 & lone_head_goes(inputs[0].buffer.entry[0].ts, inputs[1].wm) then
    return 0;
  endif;
  if b > 0 & lone_head_goes(inputs[1].buffer.entry[0].ts, inputs[0].wm) then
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

function later(oldest : time_t; ts : time_t) : time_t;
begin
  if true_age(ts) > oldest then return true_age(ts); endif;
  return oldest;
end;

-- Oldest true age of any event or row still to leave.
function oldest_waiting() : time_t;
var oldest : time_t;
begin
  oldest := buffer_oldest(output);
  if row_valid then oldest := later(oldest, row_ts); endif;
  if slot_valid then oldest := later(oldest, slot_ts); endif;
  if decision_valid then oldest := later(oldest, decision_ts); endif;
  if fifo_count > 0 then oldest := later(oldest, fifo_ts[0]); endif;
  if other_valid then oldest := later(oldest, other_ts); endif;
  for side : side_t do
    if buffer_oldest(inputs[side].buffer) > oldest then
      oldest := buffer_oldest(inputs[side].buffer);
    endif;
  endfor;
  return oldest;
end;

-- Watermarks are held to the same limit as events.
function oldest_age() : time_t;
var oldest : time_t;
begin
  oldest := later(oldest_waiting(), slice_wm);
  oldest := later(oldest, other_wm);
  for side : side_t do
    oldest := later(oldest, inputs[side].wm);
  endfor;
  return oldest;
end;

function empty() : boolean;
begin
  return !row_valid & !slot_valid & !decision_valid & fifo_count = 0 & !other_valid &
         inputs[0].buffer.count = 0 & inputs[1].buffer.count = 0 & output.count = 0;
end;

-- DRAIN

function settled() : boolean;
begin
  if slice_wm != slice_bound() | other_wm != other_bound() then return false; endif;
  if WATERMARK_EVERY_CYCLE & (inputs[0].wm != slice_wm | inputs[1].wm != other_wm) then
    return false;
  endif;
  for side : side_t do
    if inputs[side].ready != (inputs[side].buffer.count < BUFFER_DEPTH) then return false; endif;
  endfor;
  return output_ready = (output.count < BUFFER_DEPTH);
end;

function moves() : boolean;
begin
  if output.count > 0 | row_valid | slot_valid | decision_valid then return true; endif;
  if fifo_count > 0 & inputs[0].ready then return true; endif;
  if other_valid & inputs[1].ready then return true; endif;
  return pick() != NONE & output_ready;
end;

-- CLOCK EDGE

-- One rule is one clock edge. The body reads the registers first and
-- writes them after, so every value it uses is the one before the edge.
ruleset capture : pattern_t; keep : boolean; arrive : boolean;
        tick : boolean; evt_ready : boolean do
rule "clock"
  (capture = 0 | may_capture()) &
  (!keep | slot_writes()) &
  (!arrive | !other_valid | inputs[1].ready) &
  (!tick | oldest_age() < LONGEST_WAIT) &
  (evt_ready | output.count > 0)
==>
var
  sent : array [side_t] of boolean;
  picked : pick_t;
  bound : array [side_t] of time_t;
  event : event_t;
  leaving : boolean;
begin
  -- values before the edge
  sent[0] := fifo_count > 0 & inputs[0].ready;
  sent[1] := other_valid & inputs[1].ready;
  picked := pick();
  if !output_ready then picked := NONE; endif;
  leaving := evt_ready & output.count > 0;
  bound[0] := slice_bound();
  bound[1] := other_bound();

  -- event port
  if leaving then
    event := output.entry[0];
    assert true_age(event.ts) >= oldest_waiting() "event leaves ahead of an older one";
    assert event.leaf_bit = event.source "wrong path bit";
    assert kept[event.source] > 0 "event delivered twice";
    kept[event.source] := kept[event.source] - 1;
    pop(output);
  endif;

  -- leaf
  if picked != NONE then
    event := inputs[picked].buffer.entry[0];
    event.leaf_bit := picked;
    append(output, event);
    pop(inputs[picked].buffer);
  endif;
  load_ready(output_ready, output.count, picked != NONE, leaving);

  -- leaf inputs
  for side : side_t do
    if sent[side] then
      undefine event;
      if side = 0 then event.ts := fifo_ts[0]; else event.ts := other_ts; endif;
      event.source := side;
      assert true_age(event.ts) <= true_age(inputs[side].wm) "event older than the watermark of its input";
      append(inputs[side].buffer, event);
    endif;
    load_ready(inputs[side].ready, inputs[side].buffer.count, sent[side], picked = side);
    if WATERMARK_EVERY_CYCLE | sent[side] then
      if side = 0 then inputs[side].wm := slice_wm; else inputs[side].wm := other_wm; endif;
    endif;
  endfor;

  -- slice 0 FIFO
  if sent[0] then
    for i : 0..FIFO_DEPTH-1 do
      if i + 1 < fifo_count then
        fifo_ts[i] := fifo_ts[i + 1];
      endif;
    endfor;
    undefine fifo_ts[fifo_count - 1];
    fifo_count := fifo_count - 1;
  endif;
  if decision_valid then
    assert fifo_count < FIFO_DEPTH "decided half finds the slice FIFO full";
    fifo_ts[fifo_count] := decision_ts;
    fifo_count := fifo_count + 1;
  endif;

  -- slice 0 decision register
  decision_valid := false;
  undefine decision_ts;
  if slot_writes() & keep then
    decision_valid := true;
    decision_ts := slot_ts;
    kept[0] := kept[0] + 1;
  endif;

  -- slice 0 SRAM slot, back to back with the next half
  if slot_valid & !slot_read then
    slot_read := true;
  else
    slot_valid := false;
    undefine slot_read;
    undefine slot_ts;
    if row_valid then
      slot_valid := true;
      slot_read := false;
      slot_ts := row_ts;
      if row_halves = 2 then
        row_halves := 1;
      else
        row_valid := false;
        undefine row_ts;
        undefine row_halves;
      endif;
    endif;
  endif;

  -- slice 0 capture register
  if gap > 0 then gap := gap - 1; endif;
  if capture != 0 then
    row_valid := true;
    row_ts := time_now;
    row_halves := capture;
    gap := ROW_GAP;
  endif;
  slice_wm := bound[0];

  -- slice 1
  if sent[1] then
    other_valid := false;
    undefine other_ts;
  endif;
  if arrive then
    other_valid := true;
    other_ts := time_now;
    kept[1] := kept[1] + 1;
  endif;
  other_wm := bound[1];

  if tick then
    time_now := (time_now + 1) % TIME_STEPS;
  endif;
endrule;
endruleset;

-- RESET

startstate
begin
  time_now := 0;
  gap := 0;
  row_valid := false;
  undefine row_ts;
  undefine row_halves;
  slot_valid := false;
  undefine slot_read;
  undefine slot_ts;
  decision_valid := false;
  undefine decision_ts;
  fifo_count := 0;
  undefine fifo_ts;
  slice_wm := 0;
  other_valid := false;
  undefine other_ts;
  other_wm := 0;
  for side : side_t do
    inputs[side].buffer.count := 0;
    undefine inputs[side].buffer.entry;
    inputs[side].ready := false;
    inputs[side].wm := 0;
    kept[side] := 0;
  endfor;
  output.count := 0;
  undefine output.entry;
  output_ready := false;
endstartstate;

-- PROPERTIES

invariant "no event lost"
  empty() -> kept[0] = 0 & kept[1] = 0;

-- An edge with no capture, no tick and evt_ready high either moves an event
-- or changes only watermark and ready registers, which settle in two edges.
-- Moves take events closer to the port, so this is enough to drain.
invariant "drains without traffic or ticks"
  empty() | !settled() | moves();
