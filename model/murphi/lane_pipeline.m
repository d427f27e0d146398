-- Gridder lane read-modify-write pipeline

const
  CELLS : 3;
  BANDS : 3;
  UPDATES : 5;
  VALUES : 8;
  COLLIDED : VALUES;

  -- 0 is the design. 1 drops forwarding from the write that shares its
  -- clock edge with the read. 2 lets a scan write its zeroed sum back like
  -- a read-and-clear.
  SEEDED_BUG : 0;

type
  cell_t : 0..CELLS - 1;
  value_t : 0..VALUES - 1;
  read_t : 0..VALUES;
  kind_t : enum { UPDATE, SCAN, MOVE };
  phase_t : enum { GRID, SCAN_WAIT, SCANNING, MOVE_WAIT, MOVING, BAND_WAIT, DONE };

  operation_t : record
    valid : boolean;
    kind : kind_t;
    cell : cell_t;
    data : read_t;
    result : value_t;
    expected : value_t;
  end;

var
  bank : array [cell_t] of value_t;

  -- read issue, EBR output register, add, write
  read_stage : operation_t;
  ram_stage : operation_t;
  add_stage : operation_t;
  write_stage : operation_t;

  -- writes of the last two edges, still invisible to reads in flight
  written_1 : operation_t;
  written_2 : operation_t;

  phase : phase_t;
  band : 0..BANDS;
  updates : 0..UPDATES;
  sweep : 0..CELLS;

  -- ghost count of updates issued per cell since its last read-and-clear
  issued : array [cell_t] of value_t;

procedure empty(var operation : operation_t);
begin
  operation.valid := false;
  undefine operation.kind;
  undefine operation.cell;
  undefine operation.data;
  undefine operation.result;
  undefine operation.expected;
end;

function writes(operation : operation_t) : boolean;
begin
  return operation.valid & (operation.kind != SCAN | SEEDED_BUG = 2);
end;

function forwards(source : operation_t; cell : cell_t) : boolean;
begin
  return writes(source) & source.cell = cell;
end;

function forwarded(current : operation_t) : read_t;
var value : read_t;
begin
  value := current.data;

  -- oldest first, so the newest matching write wins
  if SEEDED_BUG != 1 & forwards(written_2, current.cell) then
    value := written_2.result;
  endif;
  if forwards(written_1, current.cell) then
    value := written_1.result;
  endif;
  if forwards(write_stage, current.cell) then
    value := write_stage.result;
  endif;
  return value;
end;

procedure clock(issue : operation_t);
var value : read_t;
    next_written : operation_t;
begin
  -- compute the add stage with forwarding
  if add_stage.valid then
    value := forwarded(add_stage);
    if value = COLLIDED then
      error "add stage used a read that collided with a write";
    endif;
    switch add_stage.kind
    case UPDATE:
      add_stage.result := (value + 1) % VALUES;
    case SCAN:
      if value != add_stage.expected then
        error "band scan missed an update";
      endif;
      add_stage.result := 0;
    case MOVE:
      if value != add_stage.expected then
        error "read-and-clear returned a partial sum";
      endif;
      add_stage.result := 0;
    endswitch;
  endif;

  -- write at the edge, a scan writes nothing
  next_written := write_stage;
  if write_stage.valid & !writes(write_stage) then
    empty(next_written);
  endif;

  -- sample the read at the same edge, a same-address write makes it undefined
  if read_stage.valid then
    if next_written.valid & next_written.cell = read_stage.cell then
      read_stage.data := COLLIDED;
    else
      read_stage.data := bank[read_stage.cell];
    endif;
  endif;
  if next_written.valid then
    bank[next_written.cell] := next_written.result;
  endif;

  -- advance every stage
  written_2 := written_1;
  written_1 := next_written;
  write_stage := add_stage;
  add_stage := ram_stage;
  ram_stage := read_stage;
  read_stage := issue;
end;

function make_operation(kind : kind_t; cell : cell_t) : operation_t;
var result : operation_t;
begin
  result.valid := true;
  result.kind := kind;
  result.cell := cell;
  undefine result.data;
  undefine result.result;
  if kind = UPDATE then
    undefine result.expected;
  else
    result.expected := issued[cell];
  endif;
  return result;
end;

procedure issue(kind : kind_t; cell : cell_t);
begin
  clock(make_operation(kind, cell));
  if kind = UPDATE then
    issued[cell] := (issued[cell] + 1) % VALUES;
  elsif kind = MOVE then
    issued[cell] := 0;
  endif;
end;

function bubble() : operation_t;
var result : operation_t;
begin
  empty(result);
  return result;
end;

function pipeline_empty() : boolean;
begin
  return !read_stage.valid & !ram_stage.valid & !add_stage.valid & !write_stage.valid;
end;

-- The lane's busy flag also covers the two stages behind the write, so a
-- command waits until the forwarding history is empty as well.
function lane_idle() : boolean;
begin
  return pipeline_empty() & !written_1.valid & !written_2.valid;
end;

-- lane issue, one update or a bubble per cycle

ruleset c : cell_t do
  rule "issue update"
    phase = GRID & updates < UPDATES
  ==>
  begin
    updates := updates + 1;
    issue(UPDATE, c);
  end;
endruleset;

-- A bubble never falls inside a scan or move sweep, because a lane command
-- issues one cell on every cycle.
rule "issue bubble"
  phase = GRID | phase = SCAN_WAIT | phase = MOVE_WAIT | phase = BAND_WAIT
==>
begin
  clock(bubble());
end;

rule "band complete"
  phase = GRID & updates > 0
==>
begin
  phase := SCAN_WAIT;
end;

rule "start scan"
  phase = SCAN_WAIT & lane_idle()
==>
begin
  phase := SCANNING;
  issue(SCAN, 0);
  sweep := 1;
end;

rule "issue scan"
  phase = SCANNING & sweep < CELLS
==>
begin
  issue(SCAN, sweep);
  sweep := sweep + 1;
end;

rule "scan issued"
  phase = SCANNING & sweep = CELLS
==>
begin
  phase := MOVE_WAIT;
  sweep := 0;
end;

rule "start move"
  phase = MOVE_WAIT & lane_idle()
==>
begin
  phase := MOVING;
  issue(MOVE, 0);
  sweep := 1;
end;

rule "issue move"
  phase = MOVING & sweep < CELLS
==>
begin
  issue(MOVE, sweep);
  sweep := sweep + 1;
end;

rule "move issued"
  phase = MOVING & sweep = CELLS
==>
begin
  phase := BAND_WAIT;
  sweep := 0;
end;

rule "next band"
  phase = BAND_WAIT & lane_idle()
==>
begin
  band := band + 1;
  updates := 0;
  if band = BANDS then
    phase := DONE;
  else
    phase := GRID;
  endif;
end;

rule "lane idle"
  phase = DONE
==>
begin
end;

-- properties

invariant "moved band leaves zero"
  phase = DONE -> forall c : cell_t do bank[c] = 0 endforall;

startstate
begin
  for c : cell_t do
    bank[c] := 0;
    issued[c] := 0;
  endfor;
  empty(read_stage);
  empty(ram_stage);
  empty(add_stage);
  empty(write_stage);
  empty(written_1);
  empty(written_2);
  phase := GRID;
  band := 0;
  updates := 0;
  sweep := 0;
end;
