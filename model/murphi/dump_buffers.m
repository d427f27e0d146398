-- Dump buffer ownership

const
  REGIONS : 2;
  BLOCKS : 2;
  DUMPS : 4;
  RESETS : 2;
  DEPTH : 2;

  -- Two epochs stand for the 16 of the bin state, so the clearing sweep
  -- runs on every second start in a run of dropped dumps.
  EPOCHS : 2;

  -- The completion count wraps at 8 where the RTL wraps at 2^16. Half the
  -- modulus must exceed the ingest writes that can be outstanding (DEPTH).
  MODULUS : 8;

  -- 0 is the design. 1 frees a staging region when its last read is
  -- requested instead of returned. 2 offers a binned dump before its own
  -- completion mark is reached. 3 makes core ports ready at once after a
  -- core reset, without finishing the requests they had accepted. 4 lets the
  -- hand-off ignore an image buffer that the image output still reads. 5 lets
  -- an abandoned dump free its staging region before its reads have returned.
  -- 6 starts a dump after a dropped dump in the same epoch. 7 keeps the
  -- caught-up flag of a region after it leaves BINNED. 8 lets the caught-up
  -- flag follow the wrapping count instead of holding. 9 leaves the older
  -- region unchanged when a dump is binned while the other region is binned.
  SEEDED_BUG : 0;

  STAGING_ADDRESSES : REGIONS * BLOCKS;
  ROW_PASS_ADDRESS : STAGING_ADDRESSES;
  IMAGE_BASE : STAGING_ADDRESSES + 1;
  ADDRESSES : STAGING_ADDRESSES + 1 + REGIONS;
  NEVER : DUMPS;

  INGEST_PORT : 0;
  SCHEDULER_PORT : 1;
  ROW_WRITE_PORT : 2;
  COLUMN_READ_PORT : 3;
  IMAGE_WRITE_PORT : 4;
  OUTPUT_PORT : 5;

type
  dump_t : 0..DUMPS - 1;
  started_t : 0..DUMPS;
  content_t : 0..DUMPS;
  region_t : 0..REGIONS - 1;
  block_t : 0..BLOCKS - 1;
  count_t : 0..BLOCKS;
  address_t : 0..ADDRESSES - 1;
  port_t : 0..5;
  depth_t : 0..DEPTH;
  outstanding_t : 0..BLOCKS + DEPTH;
  events_t : 0..REGIONS;
  epoch_t : 0..EPOCHS - 1;
  pending_t : 0..MODULUS - 1;

  request_t : record
    address : address_t;
    data : content_t;
    issued : boolean;
  end;

  port_state_t : record
    entries : array [0..DEPTH - 1] of request_t;
    count : depth_t;
    flushing : boolean;
  end;

  event_t : record
    buffer : region_t;
    dump : dump_t;
  end;

  region_state_t : enum { FREE, FILLING, BINNED, GRIDDING };
  area_state_t : enum { AREA_FREE, AREA_WRITING, AREA_READY, AREA_READING };
  fate_t : enum { PENDING, DROPPED, SENT };

  ingest_state_t : enum { INGEST_IDLE, INGEST_FILL, INGEST_SKIP };
  scheduler_state_t : enum { SCHEDULER_IDLE, SCHEDULER_READ, SCHEDULER_ABORT };
  row_state_t : enum { ROW_IDLE, ROW_WRITE };
  column_state_t : enum { COLUMN_IDLE, COLUMN_READ, COLUMN_WRITE, COLUMN_CLOSE };
  output_state_t : enum { OUTPUT_IDLE, OUTPUT_READ };

var
  memory : array [address_t] of content_t;
  ports : array [port_t] of port_state_t;

  -- directory and completion mark of each staging region
  region : array [region_t] of record
    state : region_state_t;
    dump : dump_t;
    blocks : count_t;
    chain : array [block_t] of address_t;
    pending : pending_t;
    caught : boolean;
  end;
  older : region_t;

  -- one bin stands for all 256, one block per burst
  bin : record
    touched : boolean;
    tag : epoch_t;
    length : count_t;
    chain : array [block_t] of address_t;
  end;
  epoch : epoch_t;
  epochs_left : epoch_t;
  dirty : boolean;

  started : started_t;
  resets : 0..RESETS;

  ingest : record
    state : ingest_state_t;
    region : region_t;
    dump : dump_t;
    written : count_t;
    outstanding : outstanding_t;
  end;

  scheduler : record
    state : scheduler_state_t;
    region : region_t;
    dump : dump_t;
    requested : count_t;
    received : count_t;
  end;

  -- gridded bands waiting in the lanes, the band queue and the outbox
  stream : record
    valid : boolean;
    buffer : region_t;
    dump : dump_t;
  end;

  -- row pass channel set, one channel stands for all
  row_pass : record
    state : row_state_t;
    outstanding : outstanding_t;
  end;
  row_area : record
    state : area_state_t;
    buffer : region_t;
    dump : dump_t;
  end;

  column : record
    state : column_state_t;
    buffer : region_t;
    dump : dump_t;
    outstanding : outstanding_t;
  end;

  -- image counts per buffer in the core
  expected : array [region_t] of boolean;
  queued : array [region_t] of events_t;

  -- image events crossing to sys_clk, emptied by a core reset
  events : array [0..REGIONS - 1] of event_t;
  event_count : events_t;

  -- image output and its read-done pulses toward the core
  output : record
    state : output_state_t;
    buffer : region_t;
    dump : dump_t;
    stale : boolean;
  end;
  done_pulse : array [region_t] of boolean;

  -- ghost record of what became of each dump
  fate : array [dump_t] of fate_t;
  last_sent : 0..DUMPS;

-- port helpers

function port_ready(p : port_t) : boolean;
begin
  return !ports[p].flushing & ports[p].count < DEPTH;
end;

procedure push_request(p : port_t; a : address_t; d : content_t);
begin
  assert ports[p].count < DEPTH "port overflow";
  ports[p].entries[ports[p].count].address := a;
  ports[p].entries[ports[p].count].data := d;
  ports[p].entries[ports[p].count].issued := false;
  ports[p].count := ports[p].count + 1;
end;

procedure pop_request(p : port_t);
begin
  for i : 0..DEPTH - 2 do
    if i + 1 < ports[p].count then
      ports[p].entries[i] := ports[p].entries[i + 1];
    endif;
  endfor;
  ports[p].count := ports[p].count - 1;
  undefine ports[p].entries[ports[p].count];
end;

function is_write_port(p : port_t) : boolean;
begin
  return p = INGEST_PORT | p = ROW_WRITE_PORT | p = IMAGE_WRITE_PORT;
end;

function staging_address(r : region_t; b : block_t) : address_t;
begin
  return r * BLOCKS + b;
end;

function address_region(a : address_t) : region_t;
begin
  return a / BLOCKS;
end;

-- image buffer helpers

function buffer_read(b : region_t) : boolean;
begin
  return output.state = OUTPUT_READ & output.buffer = b;
end;

function buffer_free(b : region_t) : boolean;
begin
  return !expected[b] & queued[b] = 0 & (!buffer_read(b) | SEEDED_BUG = 4);
end;

function event_waits(b : region_t) : boolean;
begin
  return exists i : 0..REGIONS - 1 do i < event_count & events[i].buffer = b endexists;
end;

procedure pop_event();
begin
  for i : 0..REGIONS - 2 do
    if i + 1 < event_count then
      events[i] := events[i + 1];
    endif;
  endfor;
  event_count := event_count - 1;
  undefine events[event_count];
end;

-- ghost helpers

procedure drop(d : dump_t);
begin
  if fate[d] != PENDING then
    error "dump dropped after it was sent or dropped";
  endif;
  fate[d] := DROPPED;
end;

-- ingest side

function bin_current() : boolean;
begin
  return bin.touched & bin.tag = epoch;
end;

procedure clear_bin();
begin
  bin.touched := false;
  bin.tag := 0;
  bin.length := 0;
  undefine bin.chain;
end;

procedure free_region(r : region_t);
begin
  region[r].state := FREE;
  undefine region[r].dump;
  region[r].blocks := 0;
  undefine region[r].chain;
  undefine region[r].pending;
  if SEEDED_BUG != 7 then
    undefine region[r].caught;
  endif;

  -- the older region only decides between two binned regions
  if SEEDED_BUG != 9 then
    older := 0;
  endif;
end;

procedure drop_staged_dump();
begin
  drop(ingest.dump);
  free_region(ingest.region);
  ingest.state := INGEST_SKIP;
  undefine ingest.region;
  undefine ingest.dump;
  ingest.written := 0;
end;

-- compare a region's mark with the completions, caught up at zero or below
function mark_reached(r : region_t) : boolean;
begin
  return region[r].pending = 0 | region[r].pending >= MODULUS / 2;
end;

procedure settle_mark(r : region_t);
begin
  if SEEDED_BUG = 8 then
    region[r].caught := mark_reached(r);
  elsif SEEDED_BUG = 7 then
    region[r].caught := region[r].caught | mark_reached(r);
  else
    region[r].caught := mark_reached(r);
    if region[r].caught then
      undefine region[r].pending;
    endif;
  endif;
end;

-- correlator events

rule "dump start"
  started < DUMPS & !ports[INGEST_PORT].flushing
==>
var d : dump_t;
begin
  d := started;
  started := started + 1;

  -- drop an incomplete dump at the next dump start
  if ingest.state = INGEST_FILL then
    drop_staged_dump();
  endif;

  -- sweep the bins after a run of dropped dumps
  if dirty & epochs_left = 0 then
    clear_bin();
    dirty := false;
    epochs_left := EPOCHS - 1;
  endif;

  -- take a free staging region or drop the new dump as an overrun
  ingest.state := INGEST_SKIP;
  for r : region_t do
    if ingest.state = INGEST_SKIP & region[r].state = FREE then

      -- leave the bins of a dropped dump behind in their epoch
      if dirty & SEEDED_BUG != 6 then
        epoch := (epoch + 1) % EPOCHS;
        epochs_left := epochs_left - 1;
        dirty := false;
        if !bin_current() then
          undefine bin.length;
          undefine bin.chain;
        endif;
      endif;

      region[r].state := FILLING;
      region[r].dump := d;
      ingest.state := INGEST_FILL;
      ingest.region := r;
      ingest.dump := d;
      ingest.written := 0;
    endif;
  endfor;
  if ingest.state = INGEST_SKIP then
    drop(d);
  endif;
end;

rule "link loss"
  ingest.state = INGEST_FILL
==>
begin
  drop_staged_dump();
end;

rule "ingest writes block"
  ingest.state = INGEST_FILL & ingest.written < BLOCKS & port_ready(INGEST_PORT)
==>
var a : address_t;
begin
  a := staging_address(ingest.region, ingest.written);
  push_request(INGEST_PORT, a, ingest.dump);
  ingest.outstanding := ingest.outstanding + 1;
  ingest.written := ingest.written + 1;

  -- chain the block to the bin, or start the bin afresh in this epoch
  if bin_current() then
    if bin.length = BLOCKS then
      error "bin chain longer than a staging region";
    endif;
    bin.chain[bin.length] := a;
    bin.length := bin.length + 1;
  else
    bin.touched := true;
    bin.tag := epoch;
    undefine bin.chain;
    bin.chain[0] := a;
    bin.length := 1;
  endif;
  dirty := true;
end;

rule "staging overflow"
  ingest.state = INGEST_FILL & ingest.written = BLOCKS
==>
begin
  drop_staged_dump();
end;

-- The flush sweep writes the directory, empties the bins and sets the mark.
-- The next dump can start at once, ahead of the completions of this one.
rule "dump complete"
  ingest.state = INGEST_FILL & ingest.written > 0
==>
var r : region_t;
begin
  r := ingest.region;
  if !bin_current() then
    error "completed dump with no bin of its epoch";
  endif;
  for i : block_t do
    if i < bin.length then
      if address_region(bin.chain[i]) != r then
        error "directory names a block outside its region";
      endif;
      region[r].chain[i] := bin.chain[i];
    endif;
  endfor;
  region[r].blocks := bin.length;
  clear_bin();
  dirty := false;
  epochs_left := EPOCHS - 1;

  if ingest.outstanding >= MODULUS / 2 then
    error "mark further ahead than the completion count can tell";
  endif;
  region[r].state := BINNED;
  region[r].pending := ingest.outstanding;
  settle_mark(r);

  -- name the other region older while it still holds a binned dump
  if region[1 - r].state = BINNED then
    if SEEDED_BUG != 9 then
      older := 1 - r;
    endif;
  else
    older := r;
  endif;

  ingest.state := INGEST_IDLE;
  undefine ingest.region;
  undefine ingest.dump;
  ingest.written := 0;
end;

-- hand-off and gridder

function offer_region() : region_t;
begin
  if region[older].state = BINNED then
    return older;
  else
    return 1 - older;
  endif;
end;

function offer_valid() : boolean;
begin
  return region[offer_region()].state = BINNED
         & (region[offer_region()].caught | SEEDED_BUG = 2);
end;

rule "gridder takes binned dump"
  offer_valid() & scheduler.state = SCHEDULER_IDLE & !ports[SCHEDULER_PORT].flushing
  & buffer_free(offer_region())
==>
var r : region_t;
begin
  r := offer_region();
  region[r].state := GRIDDING;
  undefine region[r].pending;
  if SEEDED_BUG != 7 then
    undefine region[r].caught;
  endif;
  if SEEDED_BUG != 9 then
    older := 0;
  endif;
  expected[r] := true;
  scheduler.state := SCHEDULER_READ;
  scheduler.region := r;
  scheduler.dump := region[r].dump;
  scheduler.requested := 0;
  scheduler.received := 0;
end;

rule "grid limit drops binned dump"
  offer_valid()
==>
begin
  drop(region[offer_region()].dump);
  free_region(offer_region());
end;

rule "scheduler requests block"
  scheduler.state = SCHEDULER_READ & scheduler.requested < region[scheduler.region].blocks
  & port_ready(SCHEDULER_PORT)
==>
begin
  push_request(SCHEDULER_PORT, region[scheduler.region].chain[scheduler.requested], NEVER);
  scheduler.requested := scheduler.requested + 1;
  if SEEDED_BUG = 1 & scheduler.requested = region[scheduler.region].blocks then
    free_region(scheduler.region);
  endif;
end;

rule "gridder ends dump"
  scheduler.state = SCHEDULER_READ & scheduler.received = scheduler.requested
  & scheduler.requested > 0 & !stream.valid
  & (SEEDED_BUG = 1 | scheduler.requested = region[scheduler.region].blocks)
==>
begin
  -- free the staging region only after its last read returned
  if SEEDED_BUG != 1 then
    if region[scheduler.region].state != GRIDDING then
      error "region free for a region that is not gridding";
    endif;
    free_region(scheduler.region);
  endif;

  stream.valid := true;
  stream.buffer := scheduler.region;
  stream.dump := scheduler.dump;
  scheduler.state := SCHEDULER_IDLE;
  undefine scheduler.region;
  undefine scheduler.dump;
  scheduler.requested := 0;
  scheduler.received := 0;
end;

rule "grid limit abandons gridding"
  scheduler.state = SCHEDULER_READ
==>
begin
  drop(scheduler.dump);
  expected[scheduler.region] := false;
  scheduler.state := SCHEDULER_ABORT;
end;

rule "gridder leaves abort"
  scheduler.state = SCHEDULER_ABORT
  & (scheduler.received = scheduler.requested | SEEDED_BUG = 5)
==>
begin
  free_region(scheduler.region);
  scheduler.state := SCHEDULER_IDLE;
  undefine scheduler.region;
  undefine scheduler.dump;
  scheduler.requested := 0;
  scheduler.received := 0;
end;

-- row pass

rule "row pass takes band stream"
  stream.valid & row_pass.state = ROW_IDLE & row_area.state = AREA_FREE
  & port_ready(ROW_WRITE_PORT)
==>
begin
  row_area.state := AREA_WRITING;
  row_area.buffer := stream.buffer;
  row_area.dump := stream.dump;
  stream.valid := false;
  undefine stream.buffer;
  undefine stream.dump;
  push_request(ROW_WRITE_PORT, ROW_PASS_ADDRESS, row_area.dump);
  row_pass.outstanding := row_pass.outstanding + 1;
  row_pass.state := ROW_WRITE;
end;

rule "row pass hands set over"
  row_pass.state = ROW_WRITE & row_pass.outstanding = 0
==>
begin
  if row_area.state != AREA_WRITING then
    error "row pass hands over a set it does not write";
  endif;
  row_area.state := AREA_READY;
  row_pass.state := ROW_IDLE;
end;

-- column pass

rule "column pass takes set"
  row_area.state = AREA_READY & column.state = COLUMN_IDLE & port_ready(COLUMN_READ_PORT)
==>
begin
  row_area.state := AREA_READING;
  column.state := COLUMN_READ;
  column.buffer := row_area.buffer;
  column.dump := row_area.dump;
  push_request(COLUMN_READ_PORT, ROW_PASS_ADDRESS, NEVER);
end;

rule "column pass writes image"
  column.state = COLUMN_WRITE & port_ready(IMAGE_WRITE_PORT)
==>
begin
  push_request(IMAGE_WRITE_PORT, IMAGE_BASE + column.buffer, column.dump);
  column.outstanding := column.outstanding + 1;
  column.state := COLUMN_CLOSE;
end;

rule "column pass offers image"
  column.state = COLUMN_CLOSE & column.outstanding = 0 & event_count < REGIONS
==>
begin
  events[event_count].buffer := column.buffer;
  events[event_count].dump := column.dump;
  event_count := event_count + 1;
  expected[column.buffer] := false;
  queued[column.buffer] := queued[column.buffer] + 1;
  column.state := COLUMN_IDLE;
  undefine column.buffer;
  undefine column.dump;
end;

-- image output, sys_clk

rule "image output takes image"
  output.state = OUTPUT_IDLE & event_count > 0 & port_ready(OUTPUT_PORT)
==>
begin
  output.state := OUTPUT_READ;
  output.buffer := events[0].buffer;
  output.dump := events[0].dump;
  output.stale := false;
  pop_event();
  push_request(OUTPUT_PORT, IMAGE_BASE + output.buffer, NEVER);
end;

ruleset b : region_t do
  rule "read done reaches core"
    done_pulse[b]
  ==>
  begin
    done_pulse[b] := false;
    if queued[b] != 0 then
      queued[b] := queued[b] - 1;
    endif;
  end;
endruleset;

-- SDRAM controllers, any port in any order

ruleset p : port_t do
  rule "controller issues request"
    ports[p].count > 0 & exists i : 0..DEPTH - 1 do i < ports[p].count & !ports[p].entries[i].issued endexists
  ==>
  var a : address_t;
      i : 0..DEPTH;
  begin
    if is_write_port(p) then
      a := ports[p].entries[0].address;

      -- never write a region that a reader owns
      if p = INGEST_PORT then
        if region[address_region(a)].state = GRIDDING
           | (region[address_region(a)].state = BINNED & region[address_region(a)].caught) then
          error "staging write lands in a region that is caught up or being read";
        endif;
      elsif p = ROW_WRITE_PORT then
        if row_area.state = AREA_READING then
          error "row pass write lands in the set being read";
        endif;
      else
        if buffer_read(a - IMAGE_BASE) | event_waits(a - IMAGE_BASE) then
          error "image write lands in a buffer that is queued or being sent";
        endif;
      endif;

      memory[a] := ports[p].entries[0].data;
      pop_request(p);

      -- deliver wdone
      if !ports[p].flushing then
        if p = INGEST_PORT then
          if ingest.outstanding = 0 then error "wdone with no write outstanding"; endif;
          ingest.outstanding := ingest.outstanding - 1;

          -- count the completion against every binned mark
          for r : region_t do
            if region[r].state = BINNED & (!region[r].caught | SEEDED_BUG = 8) then
              region[r].pending := (region[r].pending + MODULUS - 1) % MODULUS;
              settle_mark(r);
            endif;
          endfor;
        elsif p = ROW_WRITE_PORT then
          if row_pass.outstanding = 0 then error "wdone with no write outstanding"; endif;
          row_pass.outstanding := row_pass.outstanding - 1;
        else
          if column.outstanding = 0 then error "wdone with no write outstanding"; endif;
          column.outstanding := column.outstanding - 1;
        endif;
      endif;
    else
      i := 0;
      while ports[p].entries[i].issued do
        i := i + 1;
      endwhile;
      ports[p].entries[i].data := memory[ports[p].entries[i].address];
      ports[p].entries[i].issued := true;
    endif;
  end;

  rule "read data returns"
    !is_write_port(p) & ports[p].count > 0 & ports[p].entries[0].issued
  ==>
  var d : content_t;
  begin
    d := ports[p].entries[0].data;
    pop_request(p);

    -- discard data of requests accepted before a reset
    if !ports[p].flushing then
      if p = SCHEDULER_PORT then
        if scheduler.state = SCHEDULER_IDLE then error "read data with no read outstanding"; endif;
        if scheduler.state = SCHEDULER_READ & d != scheduler.dump then
          error "scheduler read stale staging data";
        endif;
        scheduler.received := scheduler.received + 1;
      elsif p = COLUMN_READ_PORT then
        if column.state != COLUMN_READ then error "read data with no read outstanding"; endif;
        if d != column.dump then error "column pass read stale row pass data"; endif;
        row_area.state := AREA_FREE;
        undefine row_area.buffer;
        undefine row_area.dump;
        column.state := COLUMN_WRITE;
      else
        if output.state != OUTPUT_READ then error "read data with no read outstanding"; endif;
        if d != output.dump then error "image output read stale image data"; endif;
        if last_sent != DUMPS & output.dump <= last_sent then
          error "image leaves out of dump order";
        endif;
        if fate[output.dump] != PENDING then
          error "image of a dropped or already sent dump";
        endif;
        fate[output.dump] := SENT;
        last_sent := output.dump;
        if !output.stale then
          done_pulse[output.buffer] := true;
        endif;
        output.state := OUTPUT_IDLE;
        undefine output.buffer;
        undefine output.dump;
        output.stale := false;
      endif;
    endif;
  end;

  rule "port leaves flush"
    ports[p].flushing & ports[p].count = 0
  ==>
  begin
    ports[p].flushing := false;
  end;
endruleset;

-- core reset drops every dump that the core holds, sys_clk state survives

rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  if ingest.state = INGEST_FILL then
    drop(ingest.dump);
    free_region(ingest.region);
  endif;
  ingest.state := INGEST_IDLE;
  undefine ingest.region;
  undefine ingest.dump;
  ingest.written := 0;
  ingest.outstanding := 0;

  for r : region_t do
    if region[r].state = BINNED then
      drop(region[r].dump);
      free_region(r);
    endif;
  endfor;
  older := 0;

  -- keep the bins, sweep them at the next dump start
  epoch := 0;
  epochs_left := 0;
  dirty := true;

  if scheduler.state != SCHEDULER_IDLE then
    free_region(scheduler.region);
  endif;
  if scheduler.state = SCHEDULER_READ then
    drop(scheduler.dump);
  endif;
  scheduler.state := SCHEDULER_IDLE;
  undefine scheduler.region;
  undefine scheduler.dump;
  scheduler.requested := 0;
  scheduler.received := 0;

  if stream.valid then
    drop(stream.dump);
  endif;
  stream.valid := false;
  undefine stream.buffer;
  undefine stream.dump;

  if row_area.state = AREA_WRITING | row_area.state = AREA_READY then
    drop(row_area.dump);
  endif;
  row_area.state := AREA_FREE;
  undefine row_area.buffer;
  undefine row_area.dump;
  row_pass.state := ROW_IDLE;
  row_pass.outstanding := 0;

  if column.state != COLUMN_IDLE then
    drop(column.dump);
  endif;
  column.state := COLUMN_IDLE;
  undefine column.buffer;
  undefine column.dump;
  column.outstanding := 0;

  -- lose the queued images, the output finishes the one it reads
  for i : 0..REGIONS - 1 do
    if i < event_count then
      drop(events[i].dump);
    endif;
    undefine events[i];
  endfor;
  event_count := 0;
  for b : region_t do
    expected[b] := false;
    queued[b] := 0;
    done_pulse[b] := false;
  endfor;
  if output.state = OUTPUT_READ then
    output.stale := true;
  endif;

  -- finish and discard every accepted request of the core ports
  for p : port_t do
    if p != OUTPUT_PORT & ports[p].count > 0 & SEEDED_BUG != 3 then
      ports[p].flushing := true;
    endif;
  endfor;
end;

-- properties

invariant "one owner per staging region"
  forall r : region_t do
    ingest.state = INGEST_FILL & ingest.region = r
      -> region[r].state = FILLING
  endforall
  & forall r : region_t do
    scheduler.state != SCHEDULER_IDLE & scheduler.region = r -> region[r].state = GRIDDING
  endforall
  & forall r : region_t do
    region[r].state = FILLING
      -> ingest.state = INGEST_FILL & ingest.region = r
  endforall;

invariant "one writer of the row pass set"
  row_pass.state = ROW_WRITE -> row_area.state = AREA_WRITING;

invariant "one image of a buffer in flight"
  forall b : region_t do
    (column.state != COLUMN_IDLE & column.buffer = b) -> !event_waits(b)
  endforall;

liveness "pipeline can drain"
  ingest.state != INGEST_FILL
  & scheduler.state = SCHEDULER_IDLE & !stream.valid & row_pass.state = ROW_IDLE
  & row_area.state = AREA_FREE & column.state = COLUMN_IDLE & event_count = 0
  & output.state = OUTPUT_IDLE
  & forall r : region_t do region[r].state = FREE & !expected[r] & queued[r] = 0 endforall
  & forall p : port_t do ports[p].count = 0 endforall;

rule "correlator stops"
  started = DUMPS & ingest.state != INGEST_FILL
==>
begin
end;

invariant "every dump is imaged or dropped"
  started = DUMPS & ingest.state != INGEST_FILL
  & forall r : region_t do region[r].state != BINNED endforall
  & scheduler.state = SCHEDULER_IDLE & !stream.valid & row_area.state = AREA_FREE
  & column.state = COLUMN_IDLE & event_count = 0 & output.state = OUTPUT_IDLE
  -> forall d : dump_t do fate[d] != PENDING endforall;

startstate
begin
  for a : address_t do
    memory[a] := NEVER;
  endfor;
  for p : port_t do
    ports[p].count := 0;
    ports[p].flushing := false;
    for i : 0..DEPTH - 1 do
      undefine ports[p].entries[i];
    endfor;
  endfor;
  for r : region_t do
    region[r].state := FREE;
    undefine region[r].dump;
    region[r].blocks := 0;
    undefine region[r].chain;
    undefine region[r].pending;
    if SEEDED_BUG = 7 then
      region[r].caught := false;
    else
      undefine region[r].caught;
    endif;
    expected[r] := false;
    queued[r] := 0;
    done_pulse[r] := false;
  endfor;
  started := 0;
  resets := 0;
  for d : dump_t do
    fate[d] := PENDING;
  endfor;
  last_sent := DUMPS;
  ingest.state := INGEST_IDLE;
  undefine ingest.region;
  undefine ingest.dump;
  ingest.written := 0;
  ingest.outstanding := 0;
  older := 0;
  clear_bin();
  epoch := 0;
  epochs_left := 0;
  dirty := true;
  scheduler.state := SCHEDULER_IDLE;
  undefine scheduler.region;
  undefine scheduler.dump;
  scheduler.requested := 0;
  scheduler.received := 0;
  stream.valid := false;
  undefine stream.buffer;
  undefine stream.dump;
  row_pass.state := ROW_IDLE;
  row_pass.outstanding := 0;
  row_area.state := AREA_FREE;
  undefine row_area.buffer;
  undefine row_area.dump;
  column.state := COLUMN_IDLE;
  undefine column.buffer;
  undefine column.dump;
  column.outstanding := 0;
  for i : 0..REGIONS - 1 do
    undefine events[i];
  endfor;
  event_count := 0;
  output.state := OUTPUT_IDLE;
  undefine output.buffer;
  undefine output.dump;
  output.stale := false;
end;
