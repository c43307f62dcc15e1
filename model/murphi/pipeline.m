-- Slice merge pipeline P1 to P4, one clock cycle per rule

const
  -- checked configurations, see the model's make include
  SCENARIO : 1;            -- 1 from reset, 2 from open flows
  FLOWS : 1;
  STEP : 1;                -- beat starts and sizes in steps of STEP bytes
  LANES : 4;
  ROWS : 4;
  RING : 16;
  SPAN : 24;
  BEATS : 3;               -- the syn or the released first beat included

  -- design choices, the design as checked
  SYN_MODE : 2;            -- 2 whole head-row word, 1 lead only, 0 head row empty
  HEAD_COMPARE : 2;        -- payload: 2 latest head, 1 head flop, 0 P1 mask only
  TABLE_COMPARE : 1;       -- tables: 1 rows wholly below head flop, 2 latest head
  FORWARD_WRITTEN : true;  -- forward only words that P3 really writes
  SYN_ROWS_EMPTY : true;   -- the syn's second row reads as empty
  WINDOW_CLIP : true;      -- the scan stops at floor(tail) + ring
  FIN_AT_P1 : true;        -- fin offset seen by the next beat's P1
  CHECK_TABLES : true;     -- check bitmap and summary flops, not only outputs

type
  flow_t : 0..FLOWS - 1;
  read_t : 0..FLOWS;
  pos_t : 0..SPAN + RING + LANES;
  at_t : 0..SPAN - 1;
  lane_t : 0..LANES - 1;
  count_t : 0..LANES;
  row_t : 0..ROWS - 1;
  part_t : 0..1;
  policy_t : 0..1;
  value_t : 0..BEATS - 1;
  word_t : array [lane_t] of boolean;

  beat_t : record
    full : boolean;
    flow : flow_t;
    seq : pos_t;
    row : row_t;
    len : count_t;
    data : value_t;
    syn : boolean;
    fin : boolean;
    policy : policy_t;
    expect : pos_t;
    live : boolean;
    accept : array [lane_t] of boolean;
    old : array [part_t] of word_t;
    keep : policy_t;
    word : array [part_t] of word_t;
    bytes : array [lane_t] of boolean;
    write : array [part_t] of boolean;
    wrote : array [part_t] of boolean;
  end;

  context_t : record
    open : boolean;
    head : pos_t;
    tail : pos_t;
    policy : policy_t;
    fin_known : boolean;
    fin : pos_t;
    closing : boolean;
    current : array [row_t] of boolean;
    lead : array [row_t] of count_t;
  end;

  reference_t : record
    open : boolean;
    used : boolean;
    start : pos_t;
    head : pos_t;
    policy : policy_t;
    fin_known : boolean;
    fin : pos_t;
    valid : array [at_t] of boolean;
    data : array [at_t] of value_t;
  end;

var
  p1 : beat_t;
  p2 : beat_t;
  p3 : beat_t;
  p4 : beat_t;
  context : array [flow_t] of context_t;
  bitmap : array [flow_t] of array [row_t] of word_t;
  payload : array [flow_t] of array [row_t] of array [lane_t] of value_t;
  reference : array [flow_t] of reference_t;
  sent : 0..BEATS;
  budget : 0..BEATS;
  held : boolean;

-- positions

function floor_row(p : pos_t) : pos_t;
begin
  return p - p % LANES;
end;

function row_of(p : pos_t) : row_t;
begin
  return (p / LANES) % ROWS;
end;

function lead_run(w : word_t) : count_t;
var n : count_t;
begin
  n := 0;
  while n < LANES & w[n] do
    n := n + 1;
  endwhile;
  return n;
end;

-- start of ring row r in the window that begins at floor(tail)
function window_base(t : pos_t; r : row_t) : pos_t;
begin
  return floor_row(t) + ((r + ROWS - row_of(t)) % ROWS) * LANES;
end;

-- hold at P1: a byte at or past floor(tail) + ring waits for read-out, and
-- while older beats of the flow are in P2 to P4 the window end is not exact,
-- so such a byte waits for them too

function p1_holds() : boolean;
var p : pos_t;
begin
  if !p1.full | p1.syn then
    return false;
  endif;
  alias c : context[p1.flow] do
    if !c.open then
      return false;
    endif;
    for j : lane_t do
      p := p1.seq + j;
      if j < p1.len
         & p >= c.head
         & !(c.fin_known & p >= c.fin)
         & p >= c.tail - c.tail % LANES + RING
         & (p2.full & p2.live & p2.flow = p1.flow
            | p3.full & p3.live & p3.flow = p1.flow
            | p4.full & p4.live & p4.flow = p1.flow
            | p < c.head - c.head % LANES + RING) then
        return true;
      endif;
    endfor;
  endalias;
  return false;
end;

function can_read(rd : read_t) : boolean;
begin
  if rd = FLOWS then
    return true;
  endif;
  alias c : context[rd] do
    return c.open & (c.head > c.tail | (c.closing & c.tail >= c.fin));
  endalias;
end;

-- reference: beats applied in order of arrival, no ring and no timing

procedure apply(var r : reference_t; var b : beat_t);
var p : pos_t;
var window_end : pos_t;
begin
  if b.syn then
    r.open := true;
    r.used := true;
    r.start := b.seq;
    r.head := b.seq;
    r.policy := b.policy;
    r.fin_known := false;
    for q : at_t do
      if q >= b.seq then
        r.valid[q] := false;
      endif;
    endfor;
  endif;

  if b.fin & !r.fin_known then
    r.fin_known := true;
    r.fin := b.seq + b.len;
  endif;

  window_end := (r.head - r.head % LANES) + RING;
  for j : lane_t do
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

  while r.head < SPAN & !(r.fin_known & r.head >= r.fin) & r.valid[r.head] do
    r.head := r.head + 1;
  endwhile;
  if b.fin & r.fin < r.head then
    r.fin := r.head;
  endif;
  b.expect := r.head;
end;

-- one clock cycle

procedure clock(arrive : boolean; f : flow_t; s : pos_t; n : count_t;
                syn : boolean; fin : boolean; policy : policy_t; rd : read_t);
var hold : boolean;
var opens : boolean;
var fin_p1 : boolean;
var v_head : pos_t;
var v_tail : pos_t;
var v_policy : policy_t;
var v_fin_known : boolean;
var v_fin : pos_t;
var v_current : boolean;
var h : pos_t;
var h4 : pos_t;
var h4_valid : boolean;
var limit : pos_t;
var latest : pos_t;
var p : pos_t;
var r : row_t;
var old : word_t;
var any : boolean;
var hit : boolean;
var size : pos_t;
var tail_new : pos_t;
var left : boolean;
var closes : boolean;
begin
  hold := held;
  opens := false;
  fin_p1 := false;
  h4_valid := false;

  -- P1: context read, byte masks, bitmap macro read
  if p1.full & !hold then
    alias c : context[p1.flow] do
      if p1.syn then
        p1.live := !c.open;
        opens := p1.live;
        v_head := p1.seq;
        v_tail := p1.seq;
        v_policy := p1.policy;
        v_fin_known := false;
      else
        p1.live := c.open;
        if p1.live then
          v_head := c.head;
          v_tail := c.tail;
          v_policy := c.policy;
          v_fin_known := c.fin_known;
          if v_fin_known then
            v_fin := c.fin;
          endif;
        endif;
      endif;

      if p1.live then
        if p1.fin & !v_fin_known then
          v_fin_known := true;
          v_fin := p1.seq + p1.len;
          fin_p1 := FIN_AT_P1;
        endif;
        for j : lane_t do
          p := p1.seq + j;
          p1.accept[j] := j < p1.len
                        & p >= v_head
                        & p < (v_head - v_head % LANES) + RING
                        & !(v_fin_known & p >= v_fin);
          assert !p1.accept[j] | p < (v_tail - v_tail % LANES) + RING "P1 passed a byte beyond the ring";
        endfor;
        for k : part_t do
          r := (p1.row + k) % ROWS;
          if !p1.syn then
            v_current := c.current[r];
          elsif k = 0 then
            v_current := SYN_MODE = 1;
          elsif SYN_ROWS_EMPTY then
            v_current := false;
          else
            v_current := c.current[r];
          endif;
          for l : lane_t do
            p1.old[k][l] := v_current & bitmap[p1.flow][r][l];
          endfor;
        endfor;
        p1.keep := v_policy;
      endif;
    endalias;
  endif;

  -- P4: second tree level, new head
  if p4.full & p4.live then
    alias c : context[p4.flow]; ref : reference[p4.flow] do
      if c.open then
        h := c.head;
        if WINDOW_CLIP then
          limit := (c.tail - c.tail % LANES) + RING;
        else
          limit := (c.head - c.head % LANES) + RING;
        endif;
        -- a younger fin beat may have set the offset at its P1 already
        if c.fin_known & (c.closing | p4.fin) & c.fin < limit then
          limit := c.fin;
        endif;
        any := true;
        while any & h < limit do
          r := ((h) / LANES) % ROWS;
          if c.current[r] & c.lead[r] = LANES then
            h := (h - h % LANES) + LANES;
          else
            if c.current[r] & c.lead[r] > h % LANES then
              h := (h - h % LANES) + c.lead[r];
            endif;
            any := false;
          endif;
        endwhile;
        h4 := h;
        h4_valid := true;
        if h4 != p4.expect then
          error "head after P4 differs from the reference";
        endif;
        p := c.head;
        while p < h4 do
          if isundefined(payload[p4.flow][(p / LANES) % ROWS][p % LANES]) then
            error "released a byte that was never written in this lap";
          endif;
          if payload[p4.flow][(p / LANES) % ROWS][p % LANES] != ref.data[p] then
            error "released a byte that differs from the reference";
          endif;
          p := p + 1;
        endwhile;
      endif;
    endalias;
  endif;

  -- P3: write enables against the latest head
  if p3.full & p3.live then
    if HEAD_COMPARE = 2 & h4_valid & p4.flow = p3.flow then
      latest := h4;
    elsif HEAD_COMPARE >= 1 then
      latest := context[p3.flow].head;
    else
      latest := 0;
    endif;
    for k : part_t do
      if TABLE_COMPARE = 2 then
        any := p3.syn & k = 0 & SYN_MODE = 2;
        for j : lane_t do
          if p3.accept[j] & (p3.seq % LANES + j) / LANES = k & p3.seq + j >= latest then
            any := true;
          endif;
        endfor;
      else
        any := (p3.seq - p3.seq % LANES) + (k + 1) * LANES > context[p3.flow].head;
      endif;
      p3.wrote[k] := p3.write[k] & any;
    endfor;
  endif;

  -- P2: forwarding from P3 and P4, merge by policy
  if p2.full & p2.live then
    for k : part_t do
      r := (p2.row + k) % ROWS;
      if p2.syn & k = 0 & SYN_MODE = 2 then
        for l : lane_t do
          old[l] := l < p2.seq % LANES;
        endfor;
      else
        hit := false;
        if p3.full & p3.live & p3.flow = p2.flow then
          for q : part_t do
            if (p3.row + q) % ROWS = r
               & (FORWARD_WRITTEN & p3.wrote[q] | !FORWARD_WRITTEN & p3.write[q]) then
              old := p3.word[q];
              hit := true;
            endif;
          endfor;
        endif;
        if !hit & p4.full & p4.live & p4.flow = p2.flow then
          for q : part_t do
            if (p4.row + q) % ROWS = r
               & (FORWARD_WRITTEN & p4.wrote[q] | !FORWARD_WRITTEN & p4.write[q]) then
              old := p4.word[q];
              hit := true;
            endif;
          endfor;
        endif;
        if !hit then
          old := p2.old[k];
        endif;
      endif;
      p2.write[k] := p2.syn & k = 0 & SYN_MODE = 2;
      p2.word[k] := old;
      for j : lane_t do
        if (p2.seq % LANES + j) / LANES = k then
          p := p2.seq + j;
          p2.bytes[j] := p2.accept[j] & (p2.keep = 1 | !old[p % LANES]);
          if p2.accept[j] then
            p2.write[k] := true;
            p2.word[k][p % LANES] := true;
          endif;
        endif;
      endfor;
    endfor;
    undefine p2.old;
  endif;

  -- read-out of one flow
  left := false;
  closes := false;
  if rd != FLOWS then
    alias c : context[rd] do
      size := c.head - c.tail;
      if size > LANES then
        size := LANES;
      endif;
      tail_new := c.tail + size;
      left := (tail_new - tail_new % LANES) > (c.tail - c.tail % LANES);
      closes := c.closing & tail_new >= c.fin;
    endalias;
  endif;

  -- end of cycle, P3 writes before the read so that a tail clear wins
  if p3.full & p3.live then
    alias c : context[p3.flow] do
      for k : part_t do
        if p3.wrote[k] then
          r := (p3.row + k) % ROWS;
          bitmap[p3.flow][r] := p3.word[k];
          c.current[r] := true;
          c.lead[r] := lead_run(p3.word[k]);
        endif;
      endfor;
      for j : lane_t do
        p := p3.seq + j;
        if p3.bytes[j] & p >= latest then
          if p < c.head | (h4_valid & p4.flow = p3.flow & p < h4) then
            error "payload write to a released byte";
          endif;
          payload[p3.flow][((p) / LANES) % ROWS][p % LANES] := p3.data;
        endif;
      endfor;
    endalias;
  endif;

  if rd != FLOWS then
    alias c : context[rd] do
      if left then
        c.current[((c.tail) / LANES) % ROWS] := false;
      endif;
      c.tail := tail_new;
      if closes then
        c.open := false;
        reference[rd].open := false;
      endif;
    endalias;
  endif;

  if h4_valid then
    alias c : context[p4.flow]; ref : reference[p4.flow] do
      p := c.head;
      while p < h4 do
        undefine payload[p4.flow][(p / LANES) % ROWS][p % LANES];
        undefine ref.valid[p];
        undefine ref.data[p];
        p := p + 1;
      endwhile;
      c.head := h4;
      if !FIN_AT_P1 & p4.fin & !c.fin_known then
        c.fin_known := true;
        c.fin := p4.seq + p4.len;
      endif;

      -- read-out sees the fin offset from here on, raised to the head
      if p4.fin then
        c.closing := true;
        if c.fin < h4 then
          c.fin := h4;
        endif;
      endif;
    endalias;
  endif;

  if opens then
    alias c : context[p1.flow] do
      c.open := true;
      c.head := p1.seq;
      c.tail := p1.seq;
      c.policy := p1.policy;
      c.fin_known := false;
      undefine c.fin;
      c.closing := false;
      for q : row_t do
        c.current[q] := false;
        c.lead[q] := 0;
      endfor;
      -- with the whole word the head row turns current when P3 writes it
      if SYN_MODE = 1 then
        c.current[((p1.seq) / LANES) % ROWS] := true;
        c.lead[((p1.seq) / LANES) % ROWS] := p1.seq % LANES;
      endif;
    endalias;
  endif;
  if fin_p1 then
    context[p1.flow].fin_known := true;
    context[p1.flow].fin := v_fin;
  endif;

  -- stage registers
  p4 := p3;
  if p4.full then
    undefine p4.accept;
    undefine p4.bytes;
    undefine p4.data;
    undefine p4.keep;
    undefine p4.policy;
    if FORWARD_WRITTEN then
      undefine p4.write;
    endif;
  endif;
  p3 := p2;
  if hold then
    undefine p2;
    p2.full := false;
  else
    p2 := p1;
    undefine p1;
    p1.full := false;
  endif;

  if arrive then
    p1.full := true;
    p1.flow := f;
    p1.seq := s;
    p1.len := n;
    p1.data := sent;
    p1.syn := syn;
    p1.fin := fin;
    if syn then
      p1.policy := policy;
    endif;
    p1.row := (s / LANES) % ROWS;
    apply(reference[f], p1);
    sent := sent + 1;
  endif;
  held := p1_holds();
end;

-- checks on every state

invariant "head stays inside the window and behind the reference"
  forall f : flow_t do
    context[f].open ->
      (context[f].tail <= context[f].head
       & context[f].head <= (context[f].tail - context[f].tail % LANES) + RING
       & context[f].head <= reference[f].head)
  endforall;

invariant "current rows hold only accepted bytes and a matching lead"
  !CHECK_TABLES |
  forall f : flow_t do
    context[f].open ->
      forall r : row_t do
        context[f].current[r] ->
          (context[f].lead[r] = lead_run(bitmap[f][r])
           & forall l : lane_t do
               (bitmap[f][r][l] & window_base(context[f].tail, r) + l >= context[f].head) ->
                 (window_base(context[f].tail, r) + l < SPAN
                  & reference[f].valid[window_base(context[f].tail, r) + l])
             endforall)
      endforall
  endforall;

-- environment: at most one beat and one read a cycle. A beat starts from
-- one row below to two rows above the reference head, and its data is its
-- number in the order of arrival. A syn opens at lane 0 or 2 with 0, 2 or 4
-- bytes.

function start_of(f : flow_t; offset : 0..3 * LANES) : pos_t;
begin
  if reference[f].head + offset < LANES then
    return 0;
  endif;
  return reference[f].head + offset - LANES;
end;

function can_send(f : flow_t; offset : 0..3 * LANES; n : count_t) : boolean;
var s : pos_t;
begin
  if sent >= budget | !reference[f].open | reference[f].head + offset < LANES then
    return false;
  endif;
  s := reference[f].head + offset - LANES;
  return s + n <= SPAN
         & s <= (reference[f].head - reference[f].head % LANES) + RING
         & (context[f].open -> s + n > context[f].head)
         & (!context[f].open -> s + n > reference[f].start)
         & !held;
end;

ruleset rd : read_t do

  rule "idle"
    can_read(rd)
  ==>
    clock(false, 0, 0, 0, false, false, 0, rd);
  endrule;

  ruleset f : flow_t; lane : 0..1; size : 0..2; policy : policy_t do
    rule "syn"
      sent < budget & !reference[f].used & !held & can_read(rd)
    ==>
      clock(true, f, 2 * lane, 2 * size, true, false, policy, rd);
    endrule;
  endruleset;

  ruleset f : flow_t; offset : 0..3 * LANES do
    ruleset n : 1..LANES do
      rule "beat"
        offset % STEP = 0 & n % STEP = 0 & can_send(f, offset, n) & can_read(rd)
      ==>
        clock(true, f, start_of(f, offset), n, false, false, 0, rd);
      endrule;
    endruleset;

    rule "bare fin"
      SCENARIO = 1 & can_send(f, offset, 1) & !reference[f].fin_known & can_read(rd)
    ==>
      clock(true, f, start_of(f, offset), 0, false, true, 0, rd);
    endrule;
  endruleset;

endruleset;

procedure power_up();
begin
  undefine p1;
  undefine p2;
  undefine p3;
  undefine p4;
  p1.full := false;
  p2.full := false;
  p3.full := false;
  p4.full := false;
  undefine context;
  undefine payload;
  undefine reference;
  for f : flow_t do
    -- stale flops and macro words, all ones is the worst case
    context[f].open := false;
    for r : row_t do
      context[f].current[r] := true;
      context[f].lead[r] := LANES;
      for l : lane_t do
        bitmap[f][r][l] := true;
      endfor;
    endfor;
    reference[f].open := false;
    reference[f].used := false;
    reference[f].fin_known := false;
  endfor;
  sent := 0;
  held := false;
end;

startstate "reset"
begin
  power_up();
  if SCENARIO = 1 then
    budget := BEATS;
  else
    budget := 0;
  endif;
end;

-- every flow open at lane 0 or 2, with one or two rows of bytes released by
-- an earlier beat and not yet read
ruleset lane : 0..1; rows : 1..2; policy : policy_t do
  startstate "open"
  var start : pos_t;
  var head : pos_t;
  begin
    power_up();
    start := 2 * lane;
    head := start + rows * LANES;
    for f : flow_t do
      alias c : context[f]; ref : reference[f] do
        c.open := true;
        c.head := head;
        c.tail := start;
        c.policy := policy;
        c.fin_known := false;
        c.closing := false;
        for r : row_t do
          c.current[r] := r * LANES < head;
          c.lead[r] := 0;
          if c.current[r] then
            for l : lane_t do
              bitmap[f][r][l] := r * LANES + l < head;
            endfor;
            c.lead[r] := lead_run(bitmap[f][r]);
          endif;
        endfor;
        ref.open := true;
        ref.used := true;
        ref.start := start;
        ref.head := head;
        ref.policy := policy;
        for q : at_t do
          if q >= head then
            ref.valid[q] := false;
          endif;
        endfor;
      endalias;
    endfor;
    sent := 1;
    if SCENARIO = 2 then
      budget := BEATS;
    else
      budget := 1;
    endif;
  end;
endruleset;
