-- Slice to delivery messages: beats, notices, grants, reads and m_axis

const
  FLOWS : 2;
  ROW : 2;                 -- bytes per ring row and per read
  ROWS : 2;
  RING : 4;
  SPAN : 6;                -- sequence space of one flow's lifetime
  BEATS : 4;
  QUEUE : 1;               -- slice input queue
  STALL : 4;               -- cycles without progress while draining
  BUFFER : 4;              -- delivery output register and skid buffer
  SATURATE : 7;

  -- design choice, the design as checked
  FIN_CLAMP : true;        -- head never passes the fin offset, which never lies below head

type
  flow_t : 0..FLOWS - 1;
  pos_t : 0..SPAN + RING;
  at_t : 0..SPAN - 1;
  slot_t : 0..RING - 1;
  size_t : 0..ROW;
  byte_t : 0..ROW - 1;
  value_t : 0..BEATS - 1;
  policy_t : 0..1;
  notice_t : 0..SATURATE;

  beat_t : record
    flow : flow_t;
    seq : pos_t;
    len : size_t;
    data : value_t;
    syn : boolean;
    fin : boolean;
    policy : policy_t;
  end;

  read_t : record
    valid : boolean;
    flow : flow_t;
    seq : pos_t;
    bytes : size_t;
    fin : boolean;
    data : array [byte_t] of value_t;
  end;

  flow_state_t : record
    open : boolean;
    head : pos_t;
    tail : pos_t;
    policy : policy_t;
    fin_known : boolean;
    fin : pos_t;
    holds : array [slot_t] of boolean;   -- slot holds a byte of the present lap
    owner : array [slot_t] of pos_t;      -- sequence number of that byte
    value : array [slot_t] of value_t;
  end;

  reference_t : record
    open : boolean;
    head : pos_t;
    policy : policy_t;
    fin_known : boolean;
    fin : pos_t;
    valid : array [at_t] of boolean;
    data : array [at_t] of value_t;
    delivered : pos_t;
    closed_out : boolean;
  end;

var
  -- slice
  queue : array [0..QUEUE - 1] of beat_t;
  queued : 0..QUEUE;
  flow : array [flow_t] of flow_state_t;
  last_served : flow_t;
  notice_reads : notice_t;
  read_capture : read_t;
  read_out : read_t;

  -- delivery
  rd_grant : boolean;
  in_flight : 0..3;
  buffer : array [0..BUFFER - 1] of read_t;
  buffered : 0..BUFFER;

  -- sender and reference
  reference : array [flow_t] of reference_t;
  sent : 0..BEATS;
  draining : boolean;
  stall : 0..STALL;

-- reads a flow has ready, as the notice counts them

function reads_ready(f : flow_t) : notice_t;
var available : pos_t;
begin
  if !flow[f].open then
    return 0;
  endif;
  available := flow[f].head - flow[f].tail;
  if available > 0 then
    return (available + ROW - 1) / ROW;
  endif;
  if flow[f].fin_known & flow[f].tail >= flow[f].fin then
    return 1;
  endif;
  return 0;
end;

function notice_count() : notice_t;
var n : 0..FLOWS * SATURATE;
begin
  n := 0;
  for f : flow_t do
    n := n + reads_ready(f);
  endfor;
  if n > SATURATE then
    return SATURATE;
  endif;
  return n;
end;

-- reference: beats applied in order of arrival

procedure apply(var r : reference_t; b : beat_t);
var p : pos_t;
var window_end : pos_t;
var limit : pos_t;
begin
  if b.syn then
    r.open := true;
    r.closed_out := false;
    r.head := b.seq;
    r.delivered := b.seq;
    r.policy := b.policy;
    r.fin_known := false;
    undefine r.fin;
    undefine r.valid;
    undefine r.data;
    for q : at_t do
      if q >= b.seq then
        r.valid[q] := false;
      endif;
    endfor;
  elsif !r.open then
    return;
  endif;

  if b.fin & !r.fin_known then
    r.fin_known := true;
    r.fin := b.seq + b.len;
  endif;
  limit := SPAN;
  if FIN_CLAMP & r.fin_known then
    limit := r.fin;
  endif;
  window_end := r.head - r.head % ROW + RING;
  for j : byte_t do
    p := b.seq + j;
    if j < b.len & p >= r.head & p < window_end & !(r.fin_known & p >= r.fin) then
      if !r.valid[p] then
        r.valid[p] := true;
        r.data[p] := b.data;
      elsif r.policy = 1 then
        r.data[p] := b.data;
      endif;
    endif;
  endfor;
  while r.head < limit & r.head < SPAN & r.valid[r.head] do
    r.head := r.head + 1;
  endwhile;
  if FIN_CLAMP & b.fin & r.fin < r.head then
    r.fin := r.head;
  endif;
end;

-- slice: the beat at the head of the input queue, applied in one step

function beat_holds() : boolean;
var p : pos_t;
begin
  if queued = 0 then
    return false;
  endif;
  alias b : queue[0]; c : flow[queue[0].flow] do
    if b.syn | !c.open then
      return false;
    endif;
    for j : byte_t do
      p := b.seq + j;
      if j < b.len
         & p >= c.head
         & p < c.head - c.head % ROW + RING
         & !(c.fin_known & p >= c.fin)
         & p >= c.tail - c.tail % ROW + RING then
        return true;
      endif;
    endfor;
  endalias;
  return false;
end;

procedure merge_beat();
var p : pos_t;
var window_end : pos_t;
var limit : pos_t;
begin
  alias b : queue[0]; c : flow[queue[0].flow] do
    if b.syn then
      if c.open then
        error "syn for an open flow";
      endif;
      c.open := true;
      c.head := b.seq;
      c.tail := b.seq;
      c.policy := b.policy;
      c.fin_known := false;
      undefine c.fin;
      for s : slot_t do
        c.holds[s] := false;
        undefine c.owner[s];
        undefine c.value[s];
      endfor;
    endif;

    if c.open then
      if b.fin & !c.fin_known then
        c.fin_known := true;
        c.fin := b.seq + b.len;
      endif;
      window_end := c.head - c.head % ROW + RING;
      limit := c.tail - c.tail % ROW + RING;
      for j : byte_t do
        p := b.seq + j;
        if j < b.len & p >= c.head & p < window_end & !(c.fin_known & p >= c.fin) then
          assert p < limit "beat passed the hold";
          alias s : p % RING do
            if c.holds[s] & c.owner[s] != p then
              error "write to a slot that holds an unread byte";
            endif;
            if !c.holds[s] then
              c.holds[s] := true;
              c.owner[s] := p;
              c.value[s] := b.data;
            elsif c.policy = 1 then
              c.value[s] := b.data;
            endif;
          endalias;
        endif;
      endfor;
      if FIN_CLAMP & c.fin_known & c.fin < limit then
        limit := c.fin;
      endif;
      while c.head < limit & c.holds[c.head % RING] & c.owner[c.head % RING] = c.head do
        c.head := c.head + 1;
      endwhile;
      if FIN_CLAMP & b.fin & c.fin < c.head then
        c.fin := c.head;
      endif;
    endif;
  endalias;

  for i : 0..QUEUE - 1 do
    if i + 1 < QUEUE then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[QUEUE - 1];
  queued := queued - 1;
end;

-- slice: one read on a grant, flow picked round-robin over ready flows

procedure serve_grant(var capture : read_t);
var f : flow_t;
var found : boolean;
var size : pos_t;
begin
  found := false;
  for i : 1..FLOWS do
    if !found & reads_ready((last_served + i) % FLOWS) > 0 then
      f := (last_served + i) % FLOWS;
      found := true;
    endif;
  endfor;

  capture.valid := true;
  if !found then
    capture.flow := 0;
    capture.seq := 0;
    capture.bytes := 0;
    capture.fin := false;
    return;
  endif;

  last_served := f;
  alias c : flow[f] do
    size := c.head - c.tail;
    if size > ROW then
      size := ROW;
    endif;
    capture.flow := f;
    capture.seq := c.tail;
    capture.bytes := size;
    capture.fin := c.fin_known & c.tail + size >= c.fin;
    for j : byte_t do
      if j < size then
        capture.data[j] := c.value[(c.tail + j) % RING];
        c.holds[(c.tail + j) % RING] := false;
        undefine c.owner[(c.tail + j) % RING];
        undefine c.value[(c.tail + j) % RING];
      endif;
    endfor;
    c.tail := c.tail + size;
    if capture.fin then
      c.open := false;
      undefine c.head;
      undefine c.tail;
      undefine c.policy;
      c.fin_known := false;
      undefine c.fin;
    endif;
  endalias;
end;

-- delivery: the beat on m_axis, checked against the reference

procedure leave(b : read_t);
begin
  alias r : reference[b.flow] do
    if !r.open | r.closed_out then
      error "m_axis beat for a flow that is not open";
    endif;
    if b.seq != r.delivered then
      error "m_axis beat out of sequence";
    endif;
    for j : byte_t do
      if j < b.bytes then
        if b.seq + j >= r.head then
          error "m_axis byte not released by the reference";
        endif;
        if b.data[j] != r.data[b.seq + j] then
          error "m_axis byte differs from the reference";
        endif;
        undefine r.valid[b.seq + j];
        undefine r.data[b.seq + j];
      endif;
    endfor;
    r.delivered := r.delivered + b.bytes;
    if b.fin then
      if !r.fin_known | r.delivered != r.fin then
        error "fin on a packet that does not end at the fin offset";
      endif;
      r.closed_out := true;
    endif;
  endalias;
end;

-- everything accepted has left on m_axis
function drained() : boolean;
begin
  return queued = 0 & buffered = 0 & in_flight = 0 & !rd_grant
         & !read_capture.valid & !read_out.valid
         & forall f : flow_t do
             reference[f].open ->
               (reference[f].delivered = reference[f].head
                & ((reference[f].fin_known & reference[f].head >= reference[f].fin)
                   -> reference[f].closed_out))
           endforall;
end;

-- one clock cycle

procedure clock(tready : boolean; arrive : boolean; b : beat_t);
var capture : read_t;
var estimate : 0..SATURATE;
var grant_next : boolean;
var progress : boolean;
begin
  progress := false;
  -- delivery: m_axis transfer, then the read that arrives
  if tready & buffered > 0 then
    progress := true;
    leave(buffer[0]);
    for i : 0..BUFFER - 2 do
      buffer[i] := buffer[i + 1];
    endfor;
    undefine buffer[BUFFER - 1];
    buffered := buffered - 1;
  endif;
  if read_out.valid then
    if in_flight = 0 then
      error "read data without a grant";
    endif;
    in_flight := in_flight - 1;
    if read_out.bytes = 0 & !read_out.fin then
      error "grant found nothing to read";
    endif;
    if buffered = BUFFER then
      error "delivery buffer overflow";
    endif;
    buffer[buffered] := read_out;
    buffered := buffered + 1;
  endif;

  -- slice: read on the grant, then the beat at the head of the queue
  undefine capture;
  capture.valid := false;
  if rd_grant then
    progress := true;
    serve_grant(capture);
  endif;
  if queued > 0 & !beat_holds() then
    progress := true;
    merge_beat();
  endif;

  -- delivery: grant for the next cycle from the notice less the grant in flight
  estimate := notice_reads;
  if rd_grant then
    in_flight := in_flight + 1;
    if estimate > 0 then
      estimate := estimate - 1;
    endif;
  endif;
  grant_next := tready & estimate > 0;
  rd_grant := grant_next;

  -- registers at the slice's east edge
  read_out := read_capture;
  read_capture := capture;
  notice_reads := notice_count();

  -- a drain that stops making progress is a deadlock
  if draining & !drained() then
    if progress then
      stall := 0;
    elsif stall = STALL then
      error "deadlock: accepted bytes are not delivered";
    else
      stall := stall + 1;
    endif;
  endif;

  -- sender
  if arrive then
    queue[queued] := b;
    queue[queued].data := sent;
    queued := queued + 1;
    sent := sent + 1;
    apply(reference[b.flow], queue[queued - 1]);
  endif;
end;

-- checks on every state

invariant "released bytes stay in their slots"
  forall f : flow_t do
    flow[f].open ->
      (flow[f].tail <= flow[f].head
       & flow[f].head <= flow[f].tail - flow[f].tail % ROW + RING
       & flow[f].head <= reference[f].head
       & forall s : slot_t do
           (flow[f].holds[s] & flow[f].owner[s] < flow[f].head) ->
             (flow[f].owner[s] >= flow[f].tail
              & flow[f].value[s] = reference[f].data[flow[f].owner[s]])
         endforall)
  endforall;

-- sender: one beat a cycle into the queue, a syn only for a flow whose fin
-- packet has left m_axis, other beats only for open flows, starting from one
-- byte below to three bytes above the reference head. Flow 0 keeps the first
-- copy and flow 1 the last. Draining stops the sender and holds
-- m_axis_tready high.

function room() : boolean;
begin
  return !draining & sent < BEATS & queued < QUEUE;
end;

ruleset tready : boolean do

  rule "idle"
    !draining | tready & !drained()
  ==>
  var none : beat_t;
  begin
    undefine none;
    clock(tready, false, none);
  end;

  ruleset f : flow_t; lane : 0..1; size : size_t do
    rule "syn"
      room() & (!reference[f].open | reference[f].closed_out)
    ==>
    var b : beat_t;
    begin
      b.flow := f;
      b.seq := lane;
      b.len := size;
      b.syn := true;
      b.fin := false;
      b.policy := f;
      clock(tready, true, b);
    end;
  endruleset;

  ruleset f : flow_t; offset : 0..4; size : size_t; fin : boolean do
    rule "beat"
      room() & reference[f].open & !reference[f].closed_out
      & reference[f].head + offset >= 1
      & reference[f].head + offset - 1 + size <= SPAN
      & (size > 0 | fin)
      & (fin -> !reference[f].fin_known)
    ==>
    var b : beat_t;
    begin
      b.flow := f;
      b.seq := reference[f].head + offset - 1;
      b.len := size;
      b.syn := false;
      b.fin := fin;
      b.policy := 0;
      clock(tready, true, b);
    end;
  endruleset;

endruleset;

rule "stop sending and raise m_axis_tready"
  !draining
==>
  draining := true;
endrule;

startstate "reset"
begin
  undefine queue;
  queued := 0;
  undefine flow;
  for f : flow_t do
    flow[f].open := false;
    flow[f].fin_known := false;
    for s : slot_t do
      flow[f].holds[s] := false;
    endfor;
  endfor;
  last_served := 0;
  notice_reads := 0;
  undefine read_capture;
  read_capture.valid := false;
  undefine read_out;
  read_out.valid := false;
  rd_grant := false;
  in_flight := 0;
  undefine buffer;
  buffered := 0;
  undefine reference;
  for f : flow_t do
    reference[f].open := false;
    reference[f].closed_out := false;
    reference[f].fin_known := false;
  endfor;
  sent := 0;
  draining := false;
  stall := 0;
end;
