-- cell lifecycle of the two histogram slots, as messages
--
-- The input sends one group per band and column into an in-order pipeline.
-- Band b carries the first touch of cell row b and the last update of cell
-- row b-1, so every cell takes exactly two votes. The crossbar end of the
-- pipeline turns a group into slot operations; the control sweeps rows R-2
-- and R-1 and handles an abandoned frame; the readout FIFO drains at any
-- time. A message that a cell's state does not expect is an error.

const
  COLUMNS : 3;
  ROWS : 4;
  FRAMES : 3;
  DEPTH : 2;
  LATENCY : 3;
  VOTES : 2;

type
  column_t : 0..COLUMNS-1;
  row_t : 0..ROWS-1;
  band_t : 0..ROWS;
  frame_t : 0..FRAMES-1;
  slot_t : 0..1;
  entry_t : 0..DEPTH-1;
  stage_t : 0..LATENCY-1;

  cell_t : record
    holding : boolean;
    frame : frame_t;
    row : row_t;
    votes : 0..VOTES;
  end;

  group_t : record
    frame : frame_t;
    band : band_t;
    col : column_t;
  end;

  sweep_t : record
    valid : boolean;
    slot : slot_t;
    frame : frame_t;
    row : row_t;
    emit : boolean;
    col : column_t;
    last_of_frame : boolean;
  end;

  beat_t : record
    frame : frame_t;
    row : row_t;
    col : column_t;
  end;

  phase_t : enum { running, draining, finishing, clearing, stopped };

var
  phase : phase_t;
  in_frame : frame_t;
  in_band : band_t;
  in_col : column_t;
  row0 : array [frame_t] of slot_t;
  abandoned : array [frame_t] of boolean;

  pipeline : array [stage_t] of group_t;
  pipeline_count : 0..LATENCY;

  cells : array [slot_t] of array [column_t] of cell_t;
  clean : array [slot_t] of boolean;

  sweep : sweep_t;
  queued : array [0..1] of sweep_t;

  emitting : array [slot_t] of boolean;
  emitting_next : array [slot_t] of column_t;

  fifo : array [entry_t] of beat_t;
  fifo_count : 0..DEPTH;
  reserved : 0..DEPTH;

  popped_any : boolean;
  popped_last : beat_t;
  emitted : array [frame_t] of 0..ROWS*COLUMNS;

function slot_of(frame : frame_t; row : row_t) : slot_t;
begin
  if (row % 2) = 0 then
    return row0[frame];
  end;
  return 1 - row0[frame];
end;

procedure clear_cell(slot : slot_t; col : column_t);
begin
  cells[slot][col].holding := false;
  undefine cells[slot][col].frame;
  undefine cells[slot][col].row;
  undefine cells[slot][col].votes;
end;

procedure clear_sweep(var entry : sweep_t);
begin
  entry.valid := false;
  undefine entry.slot;
  undefine entry.frame;
  undefine entry.row;
  undefine entry.emit;
  undefine entry.col;
  undefine entry.last_of_frame;
end;

-- emission into the FIFO, whose entry was reserved earlier
procedure emit_cell(slot : slot_t; col : column_t);
begin
  assert cells[slot][col].holding "emission of an empty cell";
  assert cells[slot][col].votes = VOTES "emission of a cell that misses a vote";
  assert fifo_count < DEPTH "FIFO overflow";
  assert fifo_count < reserved "emission without a reservation";
  fifo[fifo_count].frame := cells[slot][col].frame;
  fifo[fifo_count].row := cells[slot][col].row;
  fifo[fifo_count].col := col;
  fifo_count := fifo_count + 1;
  if col = COLUMNS-1 then
    emitting[slot] := false;
    undefine emitting_next[slot];
  else
    emitting[slot] := true;
    emitting_next[slot] := col + 1;
  end;
end;

procedure first_touch(frame : frame_t; row : row_t; col : column_t);
var
  slot : slot_t;
begin
  slot := slot_of(frame, row);
  if row < 2 then
    assert !cells[slot][col].holding "first touch of row 0 or 1 on an unswept cell";
  else
    assert cells[slot][col].holding "first touch finds no finished cell";
    assert cells[slot][col].frame = frame "first touch finds another frame's cell";
    assert cells[slot][col].row = row - 2 "first touch finds the wrong row";
    emit_cell(slot, col);
  end;
  cells[slot][col].holding := true;
  cells[slot][col].frame := frame;
  cells[slot][col].row := row;
  cells[slot][col].votes := 1;
end;

procedure update(frame : frame_t; row : row_t; col : column_t);
var
  slot : slot_t;
begin
  slot := slot_of(frame, row);
  assert cells[slot][col].holding "update of an empty cell";
  assert cells[slot][col].frame = frame "update of another frame's cell";
  assert cells[slot][col].row = row "update of another row's cell";
  assert cells[slot][col].votes < VOTES "vote counted twice";
  cells[slot][col].votes := cells[slot][col].votes + 1;
end;

procedure queue_sweep(slot : slot_t; frame : frame_t; row : row_t; emit : boolean; from : column_t; last : boolean);
var
  entry : sweep_t;
begin
  entry.valid := true;
  entry.slot := slot;
  entry.frame := frame;
  entry.row := row;
  entry.emit := emit;
  entry.col := from;
  entry.last_of_frame := last;
  if !sweep.valid then
    sweep := entry;
  elsif !queued[0].valid then
    queued[0] := entry;
  else
    assert !queued[1].valid "sweep queue overflow";
    queued[1] := entry;
  end;
end;

procedure next_frame();
begin
  if in_frame = FRAMES-1 then
    phase := stopped;
    undefine in_band;
    undefine in_col;
  else
    in_frame := in_frame + 1;
    in_band := 0;
    in_col := 0;
    phase := running;
  end;
end;

startstate "after the reset sweeps"
begin
  phase := running;
  in_frame := 0;
  in_band := 0;
  in_col := 0;
  for frame : frame_t do
    row0[frame] := 0;
    abandoned[frame] := false;
    emitted[frame] := 0;
  end;
  for stage : stage_t do
    undefine pipeline[stage];
  end;
  pipeline_count := 0;
  for slot : slot_t do
    for col : column_t do
      clear_cell(slot, col);
    end;
    clean[slot] := true;
    emitting[slot] := false;
    undefine emitting_next[slot];
  end;
  clear_sweep(sweep);
  clear_sweep(queued[0]);
  clear_sweep(queued[1]);
  for entry : entry_t do
    undefine fifo[entry];
  end;
  fifo_count := 0;
  reserved := 0;
  popped_any := false;
  undefine popped_last;
end;

-- input: a group enters the pipeline when the input conditions hold
rule "take group"
  phase = running
  & pipeline_count < LATENCY
  & (in_band < 2 | in_band = ROWS | reserved < DEPTH)
  & !(in_col = 0 & in_band = 0 & !clean[row0[in_frame]])
  & !(in_col = 0 & in_band = 1 & !clean[1 - row0[in_frame]])
==>
begin
  if in_col = 0 & in_band = 0 then
    clean[row0[in_frame]] := false;
  end;
  if in_col = 0 & in_band = 1 then
    clean[1 - row0[in_frame]] := false;
  end;
  if in_band >= 2 & in_band < ROWS then
    reserved := reserved + 1;
  end;
  pipeline[pipeline_count].frame := in_frame;
  pipeline[pipeline_count].band := in_band;
  pipeline[pipeline_count].col := in_col;
  pipeline_count := pipeline_count + 1;
  if in_col < COLUMNS-1 then
    in_col := in_col + 1;
  elsif in_band < ROWS then
    in_col := 0;
    in_band := in_band + 1;
  else
    if in_frame < FRAMES-1 then
      row0[in_frame + 1] := (row0[in_frame] + ROWS) % 2;
    end;
    next_frame();
  end;
end;

-- a start of frame in the middle of the frame being taken
rule "mid-frame start of frame"
  phase = running & !(in_band = 0 & in_col = 0)
==>
begin
  abandoned[in_frame] := true;
  phase := draining;
end;

-- crossbar: the oldest group becomes slot operations
rule "deliver group"
  pipeline_count > 0
==>
var
  group : group_t;
begin
  group := pipeline[0];
  for stage : 0..LATENCY-2 do
    pipeline[stage] := pipeline[stage + 1];
  end;
  undefine pipeline[LATENCY-1];
  pipeline_count := pipeline_count - 1;

  if group.band < ROWS then
    first_touch(group.frame, group.band, group.col);
  end;
  if group.band > 0 then
    update(group.frame, group.band - 1, group.col);
  end;

  if group.col = COLUMNS-1 & group.band = ROWS-1 then
    queue_sweep(slot_of(group.frame, ROWS-2), group.frame, ROWS-2, true, 0, false);
  end;
  if group.col = COLUMNS-1 & group.band = ROWS then
    queue_sweep(slot_of(group.frame, ROWS-1), group.frame, ROWS-1, true, 0, true);
  end;
end;

-- control: one sweep operation, with a reservation when it emits
rule "sweep operation"
  sweep.valid & (!sweep.emit | reserved < DEPTH)
==>
begin
  if sweep.emit then
    reserved := reserved + 1;
    assert cells[sweep.slot][sweep.col].holding "sweep emits an empty cell";
    assert cells[sweep.slot][sweep.col].frame = sweep.frame "sweep of another frame's row";
    assert cells[sweep.slot][sweep.col].row = sweep.row "sweep of another row";
    emit_cell(sweep.slot, sweep.col);
  end;
  clear_cell(sweep.slot, sweep.col);
  if sweep.col < COLUMNS-1 then
    sweep.col := sweep.col + 1;
  else
    clean[sweep.slot] := true;
    sweep := queued[0];
    queued[0] := queued[1];
    clear_sweep(queued[1]);
  end;
end;

-- abandonment: once drained, finish rows whose emission began, then clear
rule "abandonment drained"
  phase = draining & pipeline_count = 0 & !sweep.valid
==>
begin
  for slot : slot_t do
    if emitting[slot] then
      queue_sweep(slot, cells[slot][emitting_next[slot]].frame, cells[slot][emitting_next[slot]].row, true, emitting_next[slot], false);
    end;
  end;
  phase := finishing;
end;

rule "abandonment rows finished"
  phase = finishing & !sweep.valid
==>
begin
  queue_sweep(0, in_frame, 0, false, 0, false);
  queue_sweep(1, in_frame, 0, false, 0, false);
  phase := clearing;
end;

rule "abandonment cleared"
  phase = clearing & !sweep.valid
==>
begin
  assert !emitting[0] & !emitting[1] "row left half emitted";
  if in_frame < FRAMES-1 then
    row0[in_frame + 1] := 0;
  end;
  next_frame();
end;

-- readout: hist_tready may rise at any time
rule "pop"
  fifo_count > 0
==>
var
  beat : beat_t;
begin
  beat := fifo[0];
  for entry : 0..DEPTH-2 do
    fifo[entry] := fifo[entry + 1];
  end;
  undefine fifo[DEPTH-1];
  fifo_count := fifo_count - 1;
  reserved := reserved - 1;

  if popped_any then
    if beat.col = 0 then
      assert popped_last.col = COLUMNS-1 "row cut off without its last cell";
      assert popped_last.frame < beat.frame | (popped_last.frame = beat.frame & popped_last.row < beat.row) "rows out of order";
    else
      assert popped_last.frame = beat.frame & popped_last.row = beat.row & popped_last.col = beat.col - 1 "cells out of order";
    end;
  else
    assert beat.col = 0 "first cell is not a row's first";
  end;
  popped_any := true;
  popped_last := beat;
  emitted[beat.frame] := emitted[beat.frame] + 1;
end;

rule "finished"
  phase = stopped & pipeline_count = 0 & !sweep.valid & fifo_count = 0
==>
begin
end;

invariant "a complete frame leaves whole"
  (phase = stopped & pipeline_count = 0 & !sweep.valid & fifo_count = 0)
  ->
  forall frame : frame_t do
    abandoned[frame] | emitted[frame] = ROWS*COLUMNS
  end;

invariant "reservations cover the FIFO"
  fifo_count <= reserved;
