-- ============================================================================
-- retire.m
-- Retirement protocol, message level
-- ============================================================================

-- Every rule is one message step. Queues keep their order, and the relative
-- timing of independent units is left free, so every interleaving is checked.
-- Positions are kept as offsets from the head, because the protocol does not
-- depend on where the head stands in the 4096-position circle.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  SLICES        : 2;
  DESCS         : 2;      -- descriptor 0 in slice 0, descriptor 1 in slice 1
  TRACKER       : 4;
  LOOKUP_QUEUE  : 2;
  SERVICE_QUEUE : 2;
  OUTPUT_FIFO   : 2;
  RESULT_BUFFER : 1;
  MARKER_QUEUE  : 2;
  EVENT_QUEUE   : 1;

  -- A descriptor write completes on its side-bus acknowledgement; false gives
  -- the counterexample of a RETIRE overtaking the write
  WRITE_ACK     : true;

type
  slice_t    : 0..SLICES-1;
  desc_t     : 0..DESCS-1;
  offset_t   : 0..TRACKER;
  slot_t     : 0..TRACKER-1;
  count_t    : 0..TRACKER+SERVICE_QUEUE;   -- decrements still queued can free positions

  lookup_entry_t : record
    retire : boolean;   -- retire request, else a header
    desc   : desc_t;
    after  : boolean;   -- dispatched after a RETIRE of desc completed
  end;

  service_op_t : enum { DECREMENT, PROBE, DESC_WRITE };

  service_entry_t : record
    op   : service_op_t;
    desc : desc_t;
  end;

  output_entry_t : record
    marker : boolean;
    desc   : desc_t;
    ok     : boolean;
  end;

  result_entry_t : record
    ok       : boolean;
    offset   : slot_t;
  end;

  marker_t : record
    desc     : desc_t;
    offset   : offset_t;
  end;

  record_t : record
    live : boolean;
    desc : desc_t;
    done : boolean;
    owed : boolean;     -- the DMA engine holds the handle
  end;

  serializer_t : enum { SER_IDLE, SER_PROBING, SER_REPLIED };
  register_t   : enum { REG_IDLE, REG_RETIRE, REG_WRITE };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- Slices
  lookup_queue    : array [slice_t] of record n : 0..LOOKUP_QUEUE;  e : array [0..LOOKUP_QUEUE-1]  of lookup_entry_t;  end;
  service_queue   : array [slice_t] of record n : 0..SERVICE_QUEUE; e : array [0..SERVICE_QUEUE-1] of service_entry_t; end;
  output_fifo     : array [slice_t] of record n : 0..OUTPUT_FIFO;   e : array [0..OUTPUT_FIFO-1]   of output_entry_t;  end;
  valid           : array [desc_t] of boolean;
  count           : array [desc_t] of count_t;

  -- Credits at the top and on their way back
  lookup_credit   : array [slice_t] of 0..LOOKUP_QUEUE;
  service_credit  : array [slice_t] of 0..SERVICE_QUEUE;

  -- Merge, tracker and serializer
  reserved        : 0..TRACKER;
  occupancy       : offset_t;                     -- tail minus head
  tracker         : array [slot_t] of record_t;   -- by offset from the head
  result_buffer   : record n : 0..RESULT_BUFFER; e : array [0..RESULT_BUFFER-1] of result_entry_t; end;
  markers         : record n : 0..MARKER_QUEUE; e : array [0..MARKER_QUEUE-1] of marker_t; end;
  marker_reserved : 0..MARKER_QUEUE;
  serializer      : serializer_t;
  reply           : count_t;
  events          : 0..EVENT_QUEUE;

  -- Register unit
  command         : register_t;
  command_desc    : desc_t;

  -- Environment and checks
  retired         : array [desc_t] of boolean;   -- a RETIRE completed and no write since
  outputs_held    : boolean;                     -- res_ready and evt_ready low from now on

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function slice_of(d : desc_t) : slice_t;
begin
  return (d = DESCS-1 ? 1 : 0);
end;

-- Completion acceptance as the top checks it (parity is always even here)
function accepts(k : offset_t) : boolean;
begin
  return k < occupancy & !tracker[k].done;
end;

function retire_pending(d : desc_t) : boolean;
begin
  if command = REG_RETIRE & command_desc = d then return true; endif;
  for s : slice_t do
    for i : 0..LOOKUP_QUEUE-1 do
      if i < lookup_queue[s].n then
        if lookup_queue[s].e[i].retire & lookup_queue[s].e[i].desc = d then return true; endif;
      endif;
    endfor;
    for i : 0..OUTPUT_FIFO-1 do
      if i < output_fifo[s].n then
        if output_fifo[s].e[i].marker & output_fifo[s].e[i].desc = d then return true; endif;
      endif;
    endfor;
  endfor;
  for i : 0..MARKER_QUEUE-1 do
    if i < markers.n then
      if markers.e[i].desc = d then return true; endif;
    endif;
  endfor;
  return false;
end;

-- Operations of d that the count must hold: OK results not yet at the merge,
-- positions not yet completed, and decrements not yet applied
function owed_count(d : desc_t) : 0..3*TRACKER;
var n : 0..3*TRACKER;
begin
  n := 0;
  for i : 0..OUTPUT_FIFO-1 do
    if i < output_fifo[slice_of(d)].n then
      if !output_fifo[slice_of(d)].e[i].marker & output_fifo[slice_of(d)].e[i].ok &
         output_fifo[slice_of(d)].e[i].desc = d then
        n := n + 1;
      endif;
    endif;
  endfor;
  for k : slot_t do
    if tracker[k].live then
      if !tracker[k].done & tracker[k].desc = d then n := n + 1; endif;
    endif;
  endfor;
  for i : 0..SERVICE_QUEUE-1 do
    if i < service_queue[slice_of(d)].n then
      if service_queue[slice_of(d)].e[i].op = DECREMENT & service_queue[slice_of(d)].e[i].desc = d then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure push_lookup(s : slice_t; entry : lookup_entry_t);
begin
  assert lookup_credit[s] > 0 "lookup sent without a credit";
  assert lookup_queue[s].n < LOOKUP_QUEUE "lookup queue overrun";
  lookup_credit[s] := lookup_credit[s] - 1;
  lookup_queue[s].e[lookup_queue[s].n] := entry;
  lookup_queue[s].n := lookup_queue[s].n + 1;
end;

procedure push_service(s : slice_t; op : service_op_t; d : desc_t);
begin
  assert service_credit[s] > 0 "service operation sent without a credit";
  assert service_queue[s].n < SERVICE_QUEUE "service queue overrun";
  service_credit[s] := service_credit[s] - 1;
  service_queue[s].e[service_queue[s].n].op := op;
  service_queue[s].e[service_queue[s].n].desc := d;
  service_queue[s].n := service_queue[s].n + 1;
end;

procedure push_output(s : slice_t; marker : boolean; d : desc_t; ok : boolean);
begin
  assert output_fifo[s].n < OUTPUT_FIFO "slice output FIFO overrun";
  output_fifo[s].e[output_fifo[s].n].marker := marker;
  output_fifo[s].e[output_fifo[s].n].ok := ok;
  output_fifo[s].e[output_fifo[s].n].desc := d;
  if !marker & !ok then
    undefine output_fifo[s].e[output_fifo[s].n].desc;
  endif;
  output_fifo[s].n := output_fifo[s].n + 1;
end;

procedure pop_lookup(s : slice_t);
begin
  for i : 0..LOOKUP_QUEUE-1 do
    if i + 1 < LOOKUP_QUEUE then
      lookup_queue[s].e[i] := lookup_queue[s].e[i+1];
    endif;
  endfor;
  undefine lookup_queue[s].e[LOOKUP_QUEUE-1];
  lookup_queue[s].n := lookup_queue[s].n - 1;
  lookup_credit[s] := lookup_credit[s] + 1;
end;

procedure pop_service(s : slice_t);
begin
  for i : 0..SERVICE_QUEUE-1 do
    if i + 1 < SERVICE_QUEUE then
      service_queue[s].e[i] := service_queue[s].e[i+1];
    endif;
  endfor;
  undefine service_queue[s].e[SERVICE_QUEUE-1];
  service_queue[s].n := service_queue[s].n - 1;
  service_credit[s] := service_credit[s] + 1;
end;

procedure pop_output(s : slice_t);
begin
  for i : 0..OUTPUT_FIFO-1 do
    if i + 1 < OUTPUT_FIFO then
      output_fifo[s].e[i] := output_fifo[s].e[i+1];
    endif;
  endfor;
  undefine output_fifo[s].e[OUTPUT_FIFO-1];
  output_fifo[s].n := output_fifo[s].n - 1;
end;

procedure pop_marker();
begin
  for i : 0..MARKER_QUEUE-1 do
    if i + 1 < MARKER_QUEUE then
      markers.e[i] := markers.e[i+1];
    endif;
  endfor;
  undefine markers.e[MARKER_QUEUE-1];
  markers.n := markers.n - 1;
end;

-- Head stops at the oldest marker
function head_may_pass(k : offset_t) : boolean;
begin
  return k < occupancy & tracker[k].done & !(markers.n > 0 & markers.e[0].offset = k);
end;

procedure retire_head();
begin
  for k : slot_t do
    if k + 1 < TRACKER then
      tracker[k] := tracker[k+1];
    endif;
  endfor;
  undefine tracker[TRACKER-1];
  tracker[TRACKER-1].live := false;
  occupancy := occupancy - 1;
  for i : 0..MARKER_QUEUE-1 do
    if i < markers.n then
      assert markers.e[i].offset > 0 "head passed a marker";
      markers.e[i].offset := markers.e[i].offset - 1;
    endif;
  endfor;
  if result_buffer.n > 0 then
    if result_buffer.e[0].ok then
      assert result_buffer.e[0].offset > 0 "head passed a result still in the buffer";
      result_buffer.e[0].offset := result_buffer.e[0].offset - 1;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate "after the sweep, descriptors loaded"
  undefine lookup_queue;
  undefine service_queue;
  undefine output_fifo;
  for s : slice_t do
    lookup_queue[s].n := 0;
    service_queue[s].n := 0;
    output_fifo[s].n := 0;
    lookup_credit[s] := LOOKUP_QUEUE;
    service_credit[s] := SERVICE_QUEUE;
  endfor;
  for d : desc_t do
    valid[d] := true;
    count[d] := 0;
    retired[d] := false;
  endfor;

  reserved := 0;
  occupancy := 0;
  undefine tracker;
  for k : slot_t do
    tracker[k].live := false;
  endfor;
  undefine result_buffer;
  result_buffer.n := 0;
  undefine markers;
  markers.n := 0;
  marker_reserved := 0;
  serializer := SER_IDLE;
  undefine reply;
  events := 0;

  command := REG_IDLE;
  undefine command_desc;
  outputs_held := false;
endstartstate;

-- ----------------------------------------------------------------------------
-- Dispatch (T2)
-- ----------------------------------------------------------------------------
ruleset d : desc_t do
  rule "dispatch header"
    lookup_credit[slice_of(d)] > 0 & reserved + occupancy < TRACKER
  ==>
  var entry : lookup_entry_t;
  begin
    entry.retire := false;
    entry.desc := d;
    entry.after := retired[d];
    push_lookup(slice_of(d), entry);
    reserved := reserved + 1;
  endrule;
endruleset;

rule "dispatch retire request"
  command = REG_RETIRE & lookup_credit[slice_of(command_desc)] > 0
==>
var entry : lookup_entry_t;
begin
  entry.retire := true;
  entry.desc := command_desc;
  undefine entry.after;
  push_lookup(slice_of(command_desc), entry);
  retired[command_desc] := true;
  command := REG_IDLE;
  undefine command_desc;
endrule;

-- ----------------------------------------------------------------------------
-- Slice
-- ----------------------------------------------------------------------------
ruleset s : slice_t do
  -- Lookup slot: valid bit at S3, count at S5, entry in the output FIFO
  rule "slice starts lookup-slot operation"
    lookup_queue[s].n > 0 & output_fifo[s].n < OUTPUT_FIFO
  ==>
  var entry : lookup_entry_t;
      ok    : boolean;
  begin
    entry := lookup_queue[s].e[0];
    pop_lookup(s);
    assert slice_of(entry.desc) = s "lookup in the wrong slice";
    if entry.retire then
      valid[entry.desc] := false;
      push_output(s, true, entry.desc, false);
    else
      assert !(entry.after & valid[entry.desc]) "header after a completed RETIRE saw the descriptor valid";
      ok := valid[entry.desc];
      if ok then
        assert count[entry.desc] < TRACKER+SERVICE_QUEUE "count overflow";
        count[entry.desc] := count[entry.desc] + 1;
      endif;
      push_output(s, false, entry.desc, ok);
    endif;
  endrule;

  rule "slice starts service operation"
    service_queue[s].n > 0
  ==>
  var entry : service_entry_t;
  begin
    entry := service_queue[s].e[0];
    pop_service(s);
    assert slice_of(entry.desc) = s "service operation in the wrong slice";
    switch entry.op
    case DECREMENT:
      if count[entry.desc] = 0 then
        error "decrement found a count of zero";
      endif;
      count[entry.desc] := count[entry.desc] - 1;
    case PROBE:
      if serializer != SER_PROBING then
        error "probe reply that the serializer does not expect";
      endif;
      serializer := SER_REPLIED;
      reply := count[entry.desc];
    case DESC_WRITE:
      valid[entry.desc] := true;
      if WRITE_ACK then
        if !(command = REG_WRITE & command_desc = entry.desc) then
          error "write acknowledgement that the register unit does not expect";
        endif;
        command := REG_IDLE;
        undefine command_desc;
      endif;
    endswitch;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Result merge
-- ----------------------------------------------------------------------------
ruleset s : slice_t do
  rule "merge takes a result"
    output_fifo[s].n > 0 & !output_fifo[s].e[0].marker & result_buffer.n < RESULT_BUFFER
  ==>
  var entry : output_entry_t;
  begin
    entry := output_fifo[s].e[0];
    pop_output(s);
    if reserved = 0 then
      error "result without a tracker reservation";
    endif;
    reserved := reserved - 1;
    result_buffer.e[result_buffer.n].ok := entry.ok;
    if entry.ok then
      assert occupancy < TRACKER "tracker overrun";
      assert !tracker[occupancy].live "position taken while owned";
      tracker[occupancy].live := true;
      tracker[occupancy].desc := entry.desc;
      tracker[occupancy].done := false;
      tracker[occupancy].owed := false;
      result_buffer.e[result_buffer.n].offset := occupancy;
      occupancy := occupancy + 1;
    else
      undefine result_buffer.e[result_buffer.n].offset;
    endif;
    result_buffer.n := result_buffer.n + 1;
  endrule;

  rule "merge takes a marker"
    output_fifo[s].n > 0 & output_fifo[s].e[0].marker
  ==>
  var entry : output_entry_t;
  begin
    entry := output_fifo[s].e[0];
    pop_output(s);
    if marker_reserved = 0 then
      error "marker without a reserved slot";
    endif;
    assert markers.n < MARKER_QUEUE "marker queue overrun";
    marker_reserved := marker_reserved - 1;
    markers.e[markers.n].desc := entry.desc;
    markers.e[markers.n].offset := occupancy;
    markers.n := markers.n + 1;
  endrule;
endruleset;

rule "result leaves (res_ready)"
  result_buffer.n > 0 & !outputs_held
==>
begin
  if result_buffer.e[0].ok then
    tracker[result_buffer.e[0].offset].owed := true;
  endif;
  undefine result_buffer.e[0];
  result_buffer.n := 0;
endrule;

-- ----------------------------------------------------------------------------
-- Completions (C1 and C2)
-- ----------------------------------------------------------------------------
ruleset k : slot_t do
  rule "completion"
    tracker[k].live & !tracker[k].done & tracker[k].owed & service_credit[slice_of(tracker[k].desc)] > 0
  ==>
  begin
    if !accepts(k) then
      error "completion of an outstanding operation rejected";
    endif;
    push_service(slice_of(tracker[k].desc), DECREMENT, tracker[k].desc);
    undefine tracker[k];
    tracker[k].live := true;
    tracker[k].done := true;
    if accepts(k) then
      error "repeated completion accepted";
    endif;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Serializer
-- ----------------------------------------------------------------------------
rule "head retires one position"
  head_may_pass(0)
==>
  retire_head();
endrule;

rule "head retires two positions"
  head_may_pass(0) & head_may_pass(1)
==>
  retire_head();
  retire_head();
endrule;

rule "serializer sends probe"
  markers.n > 0 & markers.e[0].offset = 0 & serializer = SER_IDLE &
  service_credit[slice_of(markers.e[0].desc)] > 0
==>
  push_service(slice_of(markers.e[0].desc), PROBE, markers.e[0].desc);
  serializer := SER_PROBING;
endrule;

rule "serializer writes event"
  serializer = SER_REPLIED & events < EVENT_QUEUE
==>
var d : desc_t;
begin
  assert markers.n > 0 & markers.e[0].offset = 0 "event without its marker at the head";
  d := markers.e[0].desc;

  -- Every operation of d is before the marker, and all of those are done
  assert owed_count(d) = 0 "event while an operation of the descriptor is outstanding";
  assert reply = 0 "BUSY although every operation completed";

  pop_marker();
  serializer := SER_IDLE;
  undefine reply;
  events := events + 1;
endrule;

rule "event leaves (evt_ready)"
  events > 0 & !outputs_held
==>
  events := events - 1;
endrule;

-- ----------------------------------------------------------------------------
-- Register unit and software
-- ----------------------------------------------------------------------------
ruleset d : desc_t do
  rule "software writes RETIRE"
    command = REG_IDLE & marker_reserved + markers.n < MARKER_QUEUE
  ==>
    marker_reserved := marker_reserved + 1;
    command := REG_RETIRE;
    command_desc := d;
  endrule;

  -- A valid descriptor is written again only after its event has arrived
  rule "software writes the descriptor valid"
    command = REG_IDLE & !retire_pending(d) & service_credit[slice_of(d)] > 0
  ==>
    push_service(slice_of(d), DESC_WRITE, d);
    retired[d] := false;
    for s : slice_t do
      for i : 0..LOOKUP_QUEUE-1 do
        if i < lookup_queue[s].n then
          if !lookup_queue[s].e[i].retire & lookup_queue[s].e[i].desc = d then
            lookup_queue[s].e[i].after := false;
          endif;
        endif;
      endfor;
    endfor;
    if WRITE_ACK then
      command := REG_WRITE;
      command_desc := d;
    endif;
  endrule;
endruleset;

rule "res_ready and evt_ready held low from now on"
  !outputs_held
==>
  outputs_held := true;
endrule;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "count equals the outstanding operations of its descriptor"
  forall d : desc_t do
    count[d] = owed_count(d)
  endforall;

invariant "credits conserved"
  forall s : slice_t do
    lookup_credit[s] + lookup_queue[s].n = LOOKUP_QUEUE &
    service_credit[s] + service_queue[s].n = SERVICE_QUEUE
  endforall;

invariant "tracker records exactly the positions from head to tail"
  forall k : slot_t do
    tracker[k].live = (k < occupancy)
  endforall;

invariant "reservations cover every result in flight"
  reserved + occupancy <= TRACKER;

invariant "markers in merge order, between head and tail"
  forall i : 0..MARKER_QUEUE-1 do
    i < markers.n ->
      (markers.e[i].offset <= occupancy &
       (i > 0 -> markers.e[i-1].offset <= markers.e[i].offset))
  endforall;

-- From every state the block can drain, given the result and event ports
liveness "everything drains"
  outputs_held |
  (occupancy = 0 & reserved = 0 & markers.n = 0 & marker_reserved = 0 & events = 0 &
   result_buffer.n = 0 & command = REG_IDLE & serializer = SER_IDLE &
   forall s : slice_t do
     lookup_queue[s].n = 0 & service_queue[s].n = 0 & output_fifo[s].n = 0
   endforall);

-- With res_ready and evt_ready low for good, the DMA engine can still return
-- every handle it holds
liveness "completions never wait for the outputs"
  forall k : slot_t do
    !(tracker[k].live & !tracker[k].done & tracker[k].owed)
  endforall;
