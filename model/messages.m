-- Shoreline-BAM replay rules, message level, one agreement

const
  SN_SPACE : 16;
  HALF : 8;
  BITS : 4;
  WORD : 2;
  WINDOW : 4;
  RETRY_LIMIT : 2;
  QUEUE : 4;
  SHORT : 2;
  MOVES : 1;

  -- false: drop rule and TX window as the specification states them
  AMENDED : true;

type
  sn_t : 0..SN_SPACE-1;
  offset_t : 0..SN_SPACE-1;
  bit_t : 0..BITS-1;
  index_t : 0..WORD-1;
  block_t : 0..SN_SPACE/WORD-1;
  count_t : 0..RETRY_LIMIT-1;
  total_t : 0..RETRY_LIMIT+1;
  length_t : 1..BITS;
  slot_t : 0..QUEUE-1;
  fill_t : 0..QUEUE;
  moves_t : 0..MOVES;

  -- Out: bit set in the scoreboard. Queued: record written, not yet taken. Late: retransmitted
  -- after the window start had passed it, and dropped by the block.
  status_t : enum { Free, Out, Queued, Retry, Acked, Dropped, Expired, ExpiredQueued, Late };
  kind_t : enum { RetryKind, DropKind };

  record_t : record
    kind : kind_t;
    block : block_t;
    map : array [index_t] of boolean;
    count : count_t;
  end;

  plan_t : record
    start : sn_t;
    has_edge : boolean;
    edge : offset_t;
    first : offset_t;
    second : offset_t;
    acked : array [bit_t] of boolean;
    handed : array [bit_t] of boolean;
    kind : array [bit_t] of kind_t;
    name : array [bit_t] of sn_t;
    window_start : sn_t;
    retry_count : count_t;
    first_count : count_t;
    records : 0..4*BITS;
  end;

var
  -- block: scoreboard and context
  scoreboard : array [bit_t] of boolean;
  owner : array [bit_t] of sn_t;
  window_start : sn_t;
  retry_count : count_t;

  -- retry port, and window records that the TX MAC has not taken
  queue : array [slot_t] of record_t;
  fill : fill_t;
  moves : array [0..MOVES-1] of sn_t;
  moving : moves_t;

  -- TX MAC and TX queue manager, with the window start of the last window record taken
  tx_start : sn_t;
  tx_next : sn_t;
  tx_window : sn_t;
  status : array [sn_t] of status_t;

  -- recipient
  rx_start : sn_t;
  received : array [sn_t] of boolean;

  -- checking only
  hold_count : total_t;
  retries : array [sn_t] of total_t;

-- sequence arithmetic
function distance(a : sn_t; b : sn_t) : offset_t;
begin
  return (b - a + SN_SPACE) % SN_SPACE;
end;

function later_of(a : sn_t; b : sn_t) : sn_t;
var d : offset_t;
begin
  d := distance(a, b);
  if d >= 1 & d < HALF then return b; endif;
  return a;
end;

-- a move to m passes s when s lies in the half of the SN space before m
function passes(m : sn_t; s : sn_t) : boolean;
begin
  return distance(s, m) >= 1 & distance(s, m) <= HALF;
end;

function add(a : sn_t; k : 0..2*SN_SPACE) : sn_t;
begin
  return (a + k) % SN_SPACE;
end;

function bit_of(s : sn_t) : bit_t;
begin
  return s % BITS;
end;

function bit_offset(p : bit_t; start : sn_t) : bit_t;
begin
  return (p - start % BITS + BITS) % BITS;
end;

function is_received(s : sn_t) : boolean;
begin
  return !isundefined(received[s]) & received[s];
end;

-- BlockAck, worked out as the lookup and the collector do
function plan_blockack(ssn : sn_t; length : length_t; forget : boolean) : plan_t;
var
  r : plan_t;
  mask : array [offset_t] of boolean;
  j : offset_t;
  o : bit_t;
  s : sn_t;
  base : total_t;
  drop_from : 0..BITS;
  found : boolean;
  retry_block : array [block_t] of boolean;
  drop_block : array [block_t] of boolean;
begin
  r.start := later_of(window_start, ssn);
  j := distance(window_start, r.start);

  -- masked bitmap, by offset from the start
  for k : offset_t do mask[k] := false; endfor;
  r.has_edge := false;
  r.edge := 0;
  for i : 0..BITS-1 do
    s := add(ssn, i);
    if i < length & distance(r.start, s) < WINDOW & is_received(s) & !(forget & i = 0) then
      mask[distance(r.start, s)] := true;
      r.has_edge := true;
      if distance(r.start, s) >= r.edge then r.edge := distance(r.start, s); endif;
    endif;
  endfor;

  -- first and second unacknowledged
  r.first := 0;
  r.second := 0;
  if r.has_edge then
    found := false;
    for k : 0..WINDOW do
      if !found & k <= r.edge + 1 then
        if k = r.edge + 1 | !mask[k] then r.first := k; found := true; endif;
      endif;
    endfor;
    r.second := r.edge + 1;
    found := false;
    for k : 0..WINDOW do
      if !found & k > r.first & k <= r.edge + 1 then
        if k = r.edge + 1 | !mask[k] then r.second := k; found := true; endif;
      endif;
    endfor;
  endif;

  -- hand-backs, judged after the clears
  if BITS - j > WINDOW then drop_from := BITS - j; else drop_from := WINDOW; endif;
  if j = 0 then drop_from := BITS; endif;
  for p : bit_t do
    o := bit_offset(p, r.start);
    r.acked[p] := o < WINDOW & mask[o];
    r.handed[p] := false;
    r.kind[p] := RetryKind;
    r.name[p] := add(r.start, o);
    if scoreboard[p] & !r.acked[p] then
      if r.has_edge & o >= r.first & o <= r.edge then
        r.handed[p] := true;
      endif;

      -- Amended: a set bit is read in the old window first, and dropped when the SSN has passed it.
      if AMENDED & bit_offset(p, window_start) < j & bit_offset(p, window_start) < WINDOW
         | !AMENDED & o >= drop_from then
        r.handed[p] := true;
        r.kind[p] := DropKind;
        if AMENDED then r.name[p] := add(window_start, bit_offset(p, window_start)); endif;
      endif;
    endif;
  endfor;

  -- window-start MPDU and the context
  if add(r.start, r.first) = window_start then base := retry_count; else base := 0; endif;
  r.first_count := 0;
  r.window_start := add(r.start, r.first);
  r.retry_count := base;
  o := bit_of(add(r.start, r.first));
  if r.has_edge & r.first <= r.edge & scoreboard[o] then
    -- The limit counts transmissions, so the hand-back that brings base + 1 to it drops.
    if base + 1 >= RETRY_LIMIT then
      r.kind[o] := DropKind;
      r.first_count := base;
      r.window_start := add(r.start, r.second);
      r.retry_count := 0;
    else
      r.first_count := base + 1;
      r.retry_count := base + 1;
    endif;
  endif;

  -- one record for each kind and block
  for b : block_t do retry_block[b] := false; drop_block[b] := false; endfor;
  for p : bit_t do
    if r.handed[p] then
      s := r.name[p];
      if r.kind[p] = RetryKind then
        retry_block[s / WORD] := true;
      else
        drop_block[s / WORD] := true;
      endif;
    endif;
  endfor;
  r.records := 0;
  for b : block_t do
    if retry_block[b] then r.records := r.records + 1; endif;
    if drop_block[b] then r.records := r.records + 1; endif;
  endfor;
  return r;
end;

function records_needed(ssn : sn_t; length : length_t; forget : boolean) : 0..4*BITS;
var r : plan_t;
begin
  r := plan_blockack(ssn, length, forget);
  return r.records;
end;

function moves_window(ssn : sn_t; length : length_t; forget : boolean) : boolean;
var r : plan_t;
begin
  r := plan_blockack(ssn, length, forget);
  return r.window_start != window_start;
end;

procedure push_move();
begin
  assert moving < MOVES "window record lost";
  moves[moving] := window_start;
  moving := moving + 1;
end;

procedure push_record(kind : kind_t; block : block_t; index : index_t; count : count_t);
var found : boolean;
begin
  found := false;
  for k : slot_t do
    if !found & k < fill then
      if queue[k].kind = kind & queue[k].block = block then
        queue[k].map[index] := true;
        if count > queue[k].count then queue[k].count := count; endif;
        found := true;
      endif;
    endif;
  endfor;
  if !found then
    assert fill < QUEUE "retry queue overflow";
    queue[fill].kind := kind;
    queue[fill].block := block;
    for i : index_t do queue[fill].map[i] := false; endfor;
    queue[fill].map[index] := true;
    queue[fill].count := count;
    fill := fill + 1;
  endif;
end;

-- TX side: slide the window over resolved MPDUs
procedure slide_tx();
var moving : boolean;
begin
  moving := true;
  while moving & tx_start != tx_next do
    if status[tx_start] = Acked | status[tx_start] = Dropped | status[tx_start] = Expired then
      status[tx_start] := Free;
      undefine retries[tx_start];
      tx_start := add(tx_start, 1);
    else
      moving := false;
    endif;
  endwhile;
end;

-- recipient: one MPDU arrives
procedure receive(s : sn_t);
var d : offset_t; new_start : sn_t;
begin
  d := distance(rx_start, s);
  if d < WINDOW then
    received[s] := true;
  elsif d < HALF then
    new_start := add(s, SN_SPACE - WINDOW + 1);
    while rx_start != new_start do
      undefine received[rx_start];
      rx_start := add(rx_start, 1);
    endwhile;
    received[s] := true;
  endif;
end;

procedure transmit(s : sn_t; heard : boolean);
begin
  -- Amended: a move that the TX MAC has not taken yet and that passed s drops the record.
  if AMENDED & exists k : 0..MOVES-1 do k < moving & passes(moves[k], s) endexists then
    status[s] := Late;
    if heard then receive(s); endif;
    return;
  endif;
  if scoreboard[bit_of(s)] then
    error "transmit record finds its bit already set";
  endif;
  scoreboard[bit_of(s)] := true;
  owner[bit_of(s)] := s;
  status[s] := Out;
  if heard then receive(s); endif;
end;

procedure apply_blockack(r : plan_t);
var
  o : bit_t;
  s : sn_t;
  old_start : sn_t;
  first_bit : bit_t;
  first_sn : sn_t;
begin
  old_start := window_start;
  first_sn := add(r.start, r.first);
  first_bit := bit_of(first_sn);

  -- acknowledgements
  for p : bit_t do
    if r.acked[p] & scoreboard[p] then
      s := add(r.start, bit_offset(p, r.start));
      if owner[p] != s then
        error "acknowledgement clears the bit of another SN";
      endif;
      status[s] := Acked;
      scoreboard[p] := false;
      undefine owner[p];
    endif;
  endfor;

  -- records, cleared as they are written
  for p : bit_t do
    if r.handed[p] then
      s := r.name[p];
      if owner[p] != s then
        error "record names an SN that the bit does not hold";
      endif;
      if p = first_bit & r.has_edge & r.first <= r.edge then
        if r.kind[p] = DropKind then
          if retries[s] + 1 < RETRY_LIMIT then error "drop at the retry limit comes early"; endif;
          push_record(DropKind, s / WORD, s % WORD, r.first_count);
        else
          push_record(RetryKind, s / WORD, s % WORD, r.first_count);
        endif;
      else
        push_record(r.kind[p], s / WORD, s % WORD, 0);
      endif;
      if r.kind[p] = RetryKind & retries[s] <= RETRY_LIMIT then
        retries[s] := retries[s] + 1;
      endif;
      if s = old_start & s = first_sn then
        if hold_count = RETRY_LIMIT then
          error "window-start MPDU handed back past the retry limit";
        endif;
        hold_count := hold_count + 1;
      endif;
      status[s] := Queued;
      scoreboard[p] := false;
      undefine owner[p];
    endif;
  endfor;

  -- context
  if distance(old_start, r.window_start) >= HALF then
    error "window start moves backwards";
  endif;
  window_start := r.window_start;
  if window_start != old_start then push_move(); endif;
  retry_count := r.retry_count;
  if window_start != old_start then
    hold_count := 0;
    if window_start = first_sn & r.first_count > 0 then hold_count := 1; endif;
  endif;
  if r.retry_count != hold_count then
    error "retry count differs from the hand-backs of the window-start MPDU";
  endif;
end;

procedure apply_advance(m : sn_t);
var new_start : sn_t; passed : offset_t; p : bit_t; s : sn_t;
begin
  new_start := later_of(window_start, m);
  passed := distance(window_start, new_start);
  for k : 0..WINDOW-1 do
    if k < passed then
      s := add(window_start, k);
      p := bit_of(s);
      if scoreboard[p] then
        if owner[p] != s then error "advance clears the bit of another SN"; endif;
        if status[s] != Expired then error "advance clears an MPDU that the TX MAC still holds"; endif;
        scoreboard[p] := false;
        undefine owner[p];
      endif;
    endif;
  endfor;
  if new_start != window_start then
    retry_count := 0;
    hold_count := 0;
  endif;
  window_start := new_start;
  if passed > 0 then push_move(); endif;
end;

-- TX MAC sends a new MPDU, which the recipient hears or misses
ruleset heard : boolean do
  rule "transmit new MPDU"
    distance(tx_start, tx_next) < WINDOW
    & (!AMENDED | distance(tx_window, tx_next) < WINDOW)
    & distance(rx_start, add(tx_next, 1)) < HALF - 1
  ==>
  var s : sn_t;
  begin
    s := tx_next;
    tx_next := add(tx_next, 1);
    assert status[s] = Free "new SN still in use";
    undefine received[s];
    retries[s] := 0;
    transmit(s, heard);
  end;
endruleset;

ruleset s : sn_t; heard : boolean do
  rule "retransmit MPDU"
    status[s] = Retry
    & (!AMENDED | distance(tx_window, s) < WINDOW)
  ==>
  begin
    transmit(s, heard);
  end;
endruleset;

-- A window record has passed a pending retransmission, so the TX side gives it up, and
-- likewise a late one that the block dropped.
ruleset s : sn_t do
  rule "retransmission passed"
    AMENDED & (status[s] = Retry | status[s] = Late) & distance(tx_window, s) >= WINDOW
  ==>
  begin
    status[s] := Dropped;
    slide_tx();
  end;
endruleset;

-- lifetime expiry or BlockAckReq: the TX MAC gives up everything before m
ruleset k : 1..WINDOW; bar_heard : boolean do
  rule "window advance"
    k <= distance(tx_start, tx_next)
    & (moving < MOVES | later_of(window_start, add(tx_start, k)) = window_start)
  ==>
  var m : sn_t; s : sn_t;
  begin
    m := add(tx_start, k);
    for i : 0..WINDOW-1 do
      if i < k then
        s := add(tx_start, i);
        if status[s] = Out | status[s] = Retry then status[s] := Expired; endif;
        if status[s] = Queued then status[s] := ExpiredQueued; endif;
      endif;
    endfor;
    apply_advance(m);
    if bar_heard & distance(rx_start, m) < HALF then
      while rx_start != m do
        undefine received[rx_start];
        rx_start := add(rx_start, 1);
      endwhile;
    endif;
    slide_tx();
  end;
endruleset;

-- recipient delivers in order, or gives up an SN that the TX MAC has passed
rule "recipient window moves"
  rx_start != tx_next
  & (is_received(rx_start) | distance(rx_start, tx_start) >= 1 & distance(rx_start, tx_start) < HALF)
==>
begin
  undefine received[rx_start];
  rx_start := add(rx_start, 1);
end;

-- BlockAck from the recipient, full or short bitmap. A partial-state recipient may leave out
-- the SSN although it holds that MPDU, so the block hands back an MPDU that was received.
ruleset length : length_t; forget : boolean do
  rule "BlockAck"
    (length = SHORT | length = BITS)
    & (!forget | is_received(rx_start))
    & records_needed(rx_start, length, forget) <= QUEUE - fill
    & (moving < MOVES | !moves_window(rx_start, length, forget))
  ==>
  begin
    apply_blockack(plan_blockack(rx_start, length, forget));
    slide_tx();
  end;
endruleset;

-- TX MAC takes a window record once the records ahead of it have left
rule "window record"
  fill = 0 & moving > 0
==>
begin
  tx_window := moves[0];
  for k : 0..MOVES-1 do
    if k + 1 < moving then moves[k] := moves[k + 1]; endif;
  endfor;
  moving := moving - 1;
  undefine moves[moving];
end;

-- TX queue manager takes one record
rule "retry port"
  fill > 0
==>
var s : sn_t;
begin
  for i : index_t do
    if queue[0].map[i] then
      s := queue[0].block * WORD + i;
      if status[s] = Queued then
        if queue[0].kind = RetryKind then status[s] := Retry; else status[s] := Dropped; endif;
      elsif status[s] = ExpiredQueued then
        status[s] := Expired;
      else
        error "record for an MPDU that is not handed back";
      endif;
    endif;
  endfor;
  for k : 0..QUEUE-2 do
    if k + 1 < fill then queue[k] := queue[k + 1]; endif;
  endfor;
  fill := fill - 1;
  undefine queue[fill];
  slide_tx();
end;

startstate
begin
  for p : bit_t do scoreboard[p] := false; undefine owner[p]; endfor;
  window_start := 0;
  retry_count := 0;
  undefine queue;
  fill := 0;
  undefine moves;
  moving := 0;
  tx_start := 0;
  tx_next := 0;
  tx_window := 0;
  for s : sn_t do status[s] := Free; endfor;
  rx_start := 0;
  undefine received;
  hold_count := 0;
  undefine retries;
end;

-- scoreboard against the MPDUs in flight
invariant "a bit is set exactly while its MPDU is out"
  forall p : bit_t do
    scoreboard[p] -> status[owner[p]] = Out & bit_of(owner[p]) = p
  endforall
  & forall s : sn_t do
    status[s] = Out -> scoreboard[bit_of(s)] & owner[bit_of(s)] = s
  endforall;

invariant "window start never passes a set bit"
  forall p : bit_t do
    scoreboard[p] -> distance(window_start, owner[p]) < HALF
  endforall;

liveness "every MPDU sent can still be resolved"
  tx_start = tx_next & fill = 0;

cover "window-start MPDU retried and still holding the window"
  retry_count = RETRY_LIMIT - 1;

cover "drop at the retry limit waits in the queue"
  exists k : slot_t do
    k < fill & queue[k].kind = DropKind & queue[k].count = RETRY_LIMIT - 1
  endexists;

cover "late retransmission dropped by the block"
  exists s : sn_t do status[s] = Late endexists;
