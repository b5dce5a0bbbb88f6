-- Shoreline-BAM dispatcher, banks, lookup and collector, cycle by cycle

const
  AGREEMENTS : 2;
  WORDS : 2;
  WIDTH : 2;
  LANES : 2;
  CREDITS : 3;
  CLEARS : 2;
  CLEAR_PATIENCE : 2;
  QUEUE : 2;
  SHORT_BITS : 1;
  FULL_WORDS : 3;
  WRITE_WORDS : 3;
  SPILL : 3;
  NOTICES : 1;
  STALL : 2;
  STILL : 3;

  -- the window of this agreement is not aligned, so each of its words spans two blocks
  SPLIT : 1;

  -- false: an advance may pass a set of its agreement that still waits, as the specification
  -- first allowed
  AMENDED : true;

type
  agreement_t : 0..AGREEMENTS-1;
  word_t : 0..WORDS-1;
  bit_t : 0..WIDTH-1;
  mask_t : array [bit_t] of boolean;
  words_t : array [word_t] of mask_t;
  fill_t : 0..CREDITS;
  stall_t : 0..STALL;
  spill_t : 0..SPILL-1;
  count_t : 0..SPILL+QUEUE;

  -- transmit records offered: word 0 of each agreement, then word 1 of agreement 0
  source_t : 0..AGREEMENTS;

  -- bank b holds word b of every agreement, at row a
  operation_t : record
    valid : boolean;
    row : agreement_t;
    erase : mask_t;
    set : mask_t;
    back : boolean;
    holes : mask_t;
    forward : boolean;
    read : mask_t;
  end;

  user_t : record
    valid : boolean;
    advance : boolean;
    agreement : agreement_t;
    erase : words_t;
    holes : words_t;
  end;

  returned_t : record
    agreement : agreement_t;
    word : word_t;
    data : mask_t;
    holes : mask_t;
  end;

  -- a word in the hand-back stage, with the part not yet encoded
  stage_t : record
    valid : boolean;
    agreement : agreement_t;
    word : word_t;
    left : mask_t;
  end;

  clear_t : record
    agreement : agreement_t;
    word : word_t;
    mask : mask_t;
    issued : boolean;
  end;

  -- ahead: marked when a user of its agreement took its slot, so that it goes ahead of that
  -- user's words. before_slot: taken before that slot, kept apart for the checks.
  transmit_t : record
    valid : boolean;
    source : source_t;
    passed : boolean;
    ahead : boolean;
    before_slot : boolean;
  end;

  -- rank: records of the same agreement that must leave ahead of this one
  record_t : record
    agreement : agreement_t;
    word : word_t;
    map : mask_t;
    rank : count_t;
  end;

  -- passes: places whose SN the move has passed, standing for the new window start
  notice_t : record
    agreement : agreement_t;
    rank : count_t;
    passes : words_t;
  end;

  -- TX side of one MPDU (one bit). Waiting and Resent: a new SN or a retransmission taken
  -- but not yet set. Passed: a window move that the TX MAC has not taken passed it. Late: its
  -- retransmission was sent all the same. Stale: the TX MAC has since taken the window record,
  -- but the late record is still on its way.
  mpdu_t : enum { Idle, Waiting, Resent, Out, Queued, Retry, Expired, Passed, Late, Stale };

var
  -- banks
  sram : array [word_t] of array [agreement_t] of mask_t;
  issue : array [word_t] of operation_t;
  merge : array [word_t] of operation_t;
  result : array [word_t] of operation_t;

  -- transmit port, input register, held and parked stages, and waiting sets of one word
  offer : 0..AGREEMENTS+1;
  port_passed : boolean;
  intake : transmit_t;
  held : transmit_t;
  parked : transmit_t;
  set : transmit_t;
  parked_older : boolean;
  advance_hold : boolean;
  clear_age : 0..CLEAR_PATIENCE;

  -- lookup
  parser : user_t;
  advance : user_t;
  current : user_t;
  issued : array [word_t] of boolean;
  owned : array [agreement_t] of boolean;
  behind : boolean;
  handled : array [agreement_t] of 0..WORDS;
  in_flight : 0..CREDITS;

  -- collector: returned words, the pair being encoded, waiting clears, records in order
  returned : array [0..CREDITS-1] of returned_t;
  fill : fill_t;
  pair : array [0..1] of stage_t;
  clears : array [0..CLEARS-1] of clear_t;
  clearing : 0..CLEARS;
  spill : array [spill_t] of record_t;
  spilled : 0..SPILL;

  -- retry queue, window notices and port
  queue : array [0..QUEUE-1] of record_t;
  queued : 0..QUEUE;
  notice : array [0..NOTICES-1] of notice_t;
  notices : 0..NOTICES;
  stalled : stall_t;
  quiet : 0..STILL;

  -- reference and TX side
  reference : array [agreement_t] of words_t;
  mpdu : array [agreement_t] of array [word_t] of array [bit_t] of mpdu_t;

function empty_mask() : mask_t;
var m : mask_t;
begin
  for i : bit_t do m[i] := false; endfor;
  return m;
end;

function any(m : mask_t) : boolean;
begin
  return exists i : bit_t do m[i] endexists;
end;

function apply(old : mask_t; erase : mask_t; set : mask_t) : mask_t;
var m : mask_t;
begin
  for i : bit_t do m[i] := old[i] & !erase[i] | set[i]; endfor;
  return m;
end;

-- queue words of a record: short form up to SHORT_BITS positions, else full form
function size(m : mask_t) : 1..FULL_WORDS;
var n : 0..WIDTH;
begin
  n := 0;
  for i : bit_t do
    if m[i] then n := n + 1; endif;
  endfor;
  if n <= SHORT_BITS then return 1; endif;
  return FULL_WORDS;
end;

function queue_words() : 0..FULL_WORDS*QUEUE;
var n : 0..FULL_WORDS*QUEUE;
begin
  n := 0;
  for k : 0..QUEUE-1 do
    if k < queued then n := n + size(queue[k].map); endif;
  endfor;
  return n;
end;

function outstanding(a : agreement_t) : count_t;
var n : count_t;
begin
  n := 0;
  for k : spill_t do
    if k < spilled & spill[k].agreement = a then n := n + 1; endif;
  endfor;
  for k : 0..QUEUE-1 do
    if k < queued & queue[k].agreement = a then n := n + 1; endif;
  endfor;
  return n;
end;

-- records of agreement a still to leave, counting those not yet encoded
function pending(a : agreement_t) : count_t;
var n : count_t;
begin
  n := outstanding(a);
  for s : 0..1 do
    if pair[s].valid & pair[s].agreement = a then
      if a = SPLIT then
        for i : bit_t do
          if pair[s].left[i] then n := n + 1; endif;
        endfor;
      else
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function clear_waits(a : agreement_t; w : word_t) : boolean;
begin
  return exists k : 0..CLEARS-1 do
           k < clearing & clears[k].agreement = a & clears[k].word = w
         endexists;
end;

function unwritten(a : agreement_t) : boolean;
begin
  return exists s : 0..1 do pair[s].valid & pair[s].agreement = a endexists
         | exists k : spill_t do k < spilled & spill[k].agreement = a endexists;
end;

function transmit_agreement(s : source_t) : agreement_t;
begin
  return s % AGREEMENTS;
end;

function transmit_word(s : source_t) : word_t;
begin
  return s / AGREEMENTS;
end;

-- word 0 takes two MPDUs at once, word 1 one
function transmit_bits(s : source_t) : mask_t;
var m : mask_t;
begin
  for i : bit_t do m[i] := transmit_word(s) = 0 | i = 0; endfor;
  return m;
end;

-- New SNs or retransmissions, or retransmissions that a move not yet taken has passed. An
-- Expired bit can also take a new SN, the one of the advanced window at its passed place.
function transmit_ok(s : source_t) : boolean;
var
  a : agreement_t;
  w : word_t;
  m : mask_t;
begin
  a := transmit_agreement(s);
  w := transmit_word(s);
  m := transmit_bits(s);
  return forall i : bit_t do
           m[i] -> mpdu[a][w][i] = Idle | mpdu[a][w][i] = Retry | mpdu[a][w][i] = Expired
         endforall
         | forall i : bit_t do m[i] -> mpdu[a][w][i] = Passed endforall;
end;

function passes(n : notice_t; s : source_t) : boolean;
var m : mask_t;
begin
  m := transmit_bits(s);
  return n.agreement = transmit_agreement(s)
         & exists i : bit_t do m[i] & n.passes[transmit_word(s)][i] endexists;
end;

function holds_record(t : transmit_t; a : agreement_t) : boolean;
begin
  return t.valid & transmit_agreement(t.source) = a;
end;

function records_inside(a : agreement_t) : boolean;
begin
  return holds_record(intake, a) | holds_record(held, a) | holds_record(parked, a)
         | holds_record(set, a);
end;

function marked(t : transmit_t) : boolean;
begin
  return t.valid & t.ahead;
end;

function any_ahead() : boolean;
begin
  return marked(intake) | marked(held) | marked(parked) | marked(set);
end;

-- a record that waits in its stage for a user of its agreement
function waits_for_user(t : transmit_t) : boolean;
begin
  return t.valid & !t.passed & !t.ahead & owned[transmit_agreement(t.source)];
end;

function overtaken(var chosen : array [word_t] of operation_t; t : transmit_t) : boolean;
begin
  if !t.valid then return false; endif;
  if !t.before_slot then return false; endif;
  return exists k : word_t do
           chosen[k].valid & chosen[k].back & chosen[k].row = transmit_agreement(t.source)
         endexists;
end;

procedure idle_transmit(var t : transmit_t);
begin
  undefine t;
  t.valid := false;
end;

-- room in the set buffer, which holds one word
function set_place(t : transmit_t) : boolean;
begin
  return !set.valid | set.source = t.source;
end;

-- a passed record leaves its stage and sets nothing
procedure drop_transmit(var t : transmit_t);
var
  a : agreement_t;
  w : word_t;
  m : mask_t;
begin
  a := transmit_agreement(t.source);
  w := transmit_word(t.source);
  m := transmit_bits(t.source);
  for i : bit_t do
    if m[i] then
      if mpdu[a][w][i] = Late then
        mpdu[a][w][i] := Passed;
      elsif mpdu[a][w][i] = Stale then
        mpdu[a][w][i] := Idle;
      else
        error "transmit record dropped that no window move passed";
      endif;
    endif;
  endfor;
  idle_transmit(t);
end;

procedure fill_set(var t : transmit_t);
var
  a : agreement_t;
  w : word_t;
  m : mask_t;
begin
  a := transmit_agreement(t.source);
  w := transmit_word(t.source);
  m := transmit_bits(t.source);
  for i : bit_t do
    if m[i] & (mpdu[a][w][i] = Late | mpdu[a][w][i] = Stale) then
      error "transmit record sets a place that a window move passed";
    endif;
  endfor;
  if set.valid then
    set.ahead := set.ahead | t.ahead;
    set.before_slot := set.before_slot | t.before_slot;
  else
    set := t;
    undefine set.passed;
  endif;
  idle_transmit(t);
end;

-- A passed record leaves its stage. Any other fills the set buffer unless the other stage did
-- this cycle, once its agreement has nothing in flight or it is marked.
procedure step_stage(var t : transmit_t; var filled : boolean);
begin
  if t.valid then
    if t.passed then
      drop_transmit(t);
    elsif !filled & (!owned[transmit_agreement(t.source)] | t.ahead) & set_place(t) then
      fill_set(t);
      filled := true;
    endif;
  endif;
end;

procedure mark(var t : transmit_t; a : agreement_t);
begin
  if holds_record(t, a) then
    t.ahead := true;
    t.before_slot := true;
  endif;
end;

procedure idle_operation(var op : operation_t);
begin
  undefine op;
  op.valid := false;
end;

-- one issue slot: lane, bank and history checks
function can_issue(var chosen : array [word_t] of operation_t; lanes : 0..LANES; w : word_t; a : agreement_t) : boolean;
begin
  if chosen[w].valid then
    return chosen[w].row = a;
  endif;
  if lanes = LANES then return false; endif;
  return !issue[w].valid | issue[w].row = a;
end;

procedure add_operation(var chosen : array [word_t] of operation_t; var lanes : 0..LANES;
                        w : word_t; a : agreement_t; erase : mask_t; set : mask_t; back : boolean;
                        holes : mask_t);
begin
  if back then chosen[w].holes := holes; endif;
  if chosen[w].valid then
    for i : bit_t do
      chosen[w].erase[i] := chosen[w].erase[i] | erase[i];
      chosen[w].set[i] := chosen[w].set[i] | set[i];
    endfor;
    chosen[w].back := chosen[w].back | back;
  else
    chosen[w].valid := true;
    chosen[w].row := a;
    chosen[w].erase := erase;
    chosen[w].set := set;
    chosen[w].back := back;
    if !back then chosen[w].holes := empty_mask(); endif;
    chosen[w].forward := false;
    undefine chosen[w].read;
    lanes := lanes + 1;
  endif;
end;

-- checks made as an operation issues at D0
procedure issue_checks(w : word_t; op : operation_t; handing : mask_t; looked_up : mask_t; passing : boolean);
begin
  for i : bit_t do
    if handing[i] & (mpdu[op.row][w][i] = Waiting | mpdu[op.row][w][i] = Resent) then
      error "hand-back clear overtakes a later set";
    endif;
    if op.set[i] then
      if mpdu[op.row][w][i] = Late | mpdu[op.row][w][i] = Stale then
        error "transmit record sets a place that a window move passed";
      endif;
      if mpdu[op.row][w][i] != Waiting & mpdu[op.row][w][i] != Resent then
        error "set issues after the advance that passed it";
      endif;
      mpdu[op.row][w][i] := Out;
    elsif looked_up[i] then
      if passing then
        if mpdu[op.row][w][i] != Expired then error "advance clears an MPDU that is not given up"; endif;
      else
        if mpdu[op.row][w][i] != Out then error "acknowledgement of an MPDU that is not out"; endif;
      endif;
      mpdu[op.row][w][i] := Idle;
    endif;
  endfor;
end;

procedure issue_word(var chosen : array [word_t] of operation_t; var lanes : 0..LANES;
                     var looked_up : array [word_t] of mask_t; w : word_t);
begin
  add_operation(chosen, lanes, w, current.agreement, current.erase[w], empty_mask(), true, current.holes[w]);
  looked_up[w] := current.erase[w];
  in_flight := in_flight + 1;
  issued[w] := true;
end;

-- the one clear of a word, shared by its records
procedure issue_clear(var chosen : array [word_t] of operation_t; var lanes : 0..LANES;
                      var handing : array [word_t] of mask_t; c : 0..CLEARS-1);
var
  a : agreement_t;
  w : word_t;
  m : mask_t;
begin
  a := clears[c].agreement;
  w := clears[c].word;
  m := clears[c].mask;
  for i : bit_t do
    if m[i] then
      if mpdu[a][w][i] != Out then error "hand-back of an MPDU that is not out"; endif;
      mpdu[a][w][i] := Queued;
    endif;
  endfor;
  add_operation(chosen, lanes, w, a, m, empty_mask(), false, empty_mask());
  handing[w] := m;
end;

procedure add_record(a : agreement_t; w : word_t; m : mask_t);
begin
  assert spilled < SPILL "collector spill overrun";
  spill[spilled].agreement := a;
  spill[spilled].word := w;
  spill[spilled].map := m;
  spill[spilled].rank := outstanding(a);
  spilled := spilled + 1;
end;

procedure write_record(k : spill_t);
begin
  assert queued < QUEUE "record written into a full queue";
  for i : bit_t do
    if spill[k].map[i] & mpdu[spill[k].agreement][spill[k].word][i] != Queued then
      error "record written before the hand-back clear of its word";
    endif;
  endfor;
  queue[queued] := spill[k];
  queued := queued + 1;
end;

-- a record of agreement a has left: the rest of a move up
procedure ranks_down(a : agreement_t);
begin
  for k : spill_t do
    if k < spilled & spill[k].agreement = a then
      if spill[k].rank = 0 then error "records of an agreement leave out of order"; endif;
      spill[k].rank := spill[k].rank - 1;
    endif;
  endfor;
  for k : 0..QUEUE-1 do
    if k < queued & queue[k].agreement = a then
      if queue[k].rank = 0 then error "records of an agreement leave out of order"; endif;
      queue[k].rank := queue[k].rank - 1;
    endif;
  endfor;
  for k : 0..NOTICES-1 do
    if k < notices & notice[k].agreement = a & notice[k].rank > 0 then
      notice[k].rank := notice[k].rank - 1;
    endif;
  endfor;
end;

function all_issued() : boolean;
begin
  return forall k : word_t do issued[k] endforall;
end;

function drained() : boolean;
begin
  return !current.valid & !parser.valid & !advance.valid & fill = 0
         & offer = 0 & !intake.valid & !held.valid & !parked.valid & !set.valid
         & !pair[0].valid & !pair[1].valid & clearing = 0
         & spilled = 0 & queued = 0 & notices = 0
         & forall a : agreement_t do forall k : word_t do forall i : bit_t do
             mpdu[a][k][i] != Queued
           endforall endforall endforall
         & forall k : word_t do !issue[k].valid & !merge[k].valid & !result[k].valid endforall;
end;

-- One clock edge, with the inputs of this cycle. A user or an advance is offered only when it
-- is taken, because one that is refused changes nothing but the drain count.
ruleset offer_transmit : 0..AGREEMENTS+1;
        offer_advance : 0..1;
        offer_user : 0..3;
        port_ready : boolean do
rule "clock"
  (offer = 0 | offer_transmit = offer)
  & (offer_transmit = 0 | offer_advance = 0)
  & (offer_user = 0 | !parser.valid)
  & (offer_advance = 0 | !advance_hold & !(intake.valid & (held.valid | parked.valid)))
  & (offer != 0 | offer_transmit = 0 | transmit_ok(offer_transmit - 1))
  & (port_ready | (queued > 0 | notices > 0) & stalled < STALL)
==>
var
  chosen : array [word_t] of operation_t;
  lanes : 0..LANES;
  handing : array [word_t] of mask_t;
  looked_up : array [word_t] of mask_t;
  candidate : user_t;
  chose_advance : boolean;
  head : returned_t;
  hand_back : mask_t;
  single : mask_t;
  found : boolean;
  taken_words : 0..2;
  need : 0..2;
  clear_done : array [0..CLEARS-1] of boolean;
  leaving : array [0..CLEARS-1] of boolean;
  group : 0..SPILL;
  offered : array [0..1] of word_t;
  waiting : 0..2;
  offers : 0..2;
  wanted : array [word_t] of boolean;
  writing : boolean;
  written_words : 0..WRITE_WORDS;
  taken : array [spill_t] of boolean;
  kept : 0..SPILL;
  w : word_t;
  a : agreement_t;
  user_done : boolean;
  done_agreement : agreement_t;
  context_busy : boolean;
  new_offer : boolean;
  port_open : boolean;
  ahead_inside : boolean;
  holding_words : boolean;
  marking : boolean;
  txr_ready : boolean;
  sending : mask_t;
  popped_valid : boolean;
  popped : notice_t;
  written_valid : boolean;
  written : notice_t;
  acknowledging : boolean;
  new_merge : array [word_t] of operation_t;
  new_result : array [word_t] of operation_t;
  parked_before : boolean;
  parked_first : boolean;
  held_waiting : boolean;
  parked_waiting : boolean;
  held_filled : boolean;
  dropped : boolean;
  filled : boolean;
  loaded : boolean;
  parked_loaded : boolean;
  moved : boolean;
begin
  moved := false;
  for k : word_t do
    idle_operation(chosen[k]);
    handing[k] := empty_mask();
    looked_up[k] := empty_mask();
  endfor;
  lanes := 0;
  context_busy := false;
  user_done := false;
  popped_valid := false;
  undefine popped;
  written_valid := false;
  undefine written;

  port_open := !(intake.valid & (held.valid | parked.valid));

  -- The words of a user that took its slot with marked records inside wait until none is left
  ahead_inside := any_ahead();
  holding_words := behind & ahead_inside;

  -- TX MAC: a new record stays on the port until it is taken
  new_offer := offer = 0 & offer_transmit > 0;
  if new_offer then
    offer := offer_transmit;
    port_passed := false;
    a := transmit_agreement(offer - 1);
    w := transmit_word(offer - 1);
    sending := transmit_bits(offer - 1);
    for i : bit_t do
      if sending[i] & mpdu[a][w][i] = Passed then mpdu[a][w][i] := Late; endif;
    endfor;
  endif;

  -- retry port: records first, a notice only when the queue is empty
  if queued = 0 & notices = 0 then
    stalled := 0;
  elsif port_ready then
    stalled := 0;
    moved := true;
  else
    stalled := stalled + 1;
  endif;
  if port_ready then
    if queued > 0 then
      if queue[0].rank != 0 then error "records of an agreement leave out of order"; endif;
      for i : bit_t do
        if queue[0].map[i] then
          if mpdu[queue[0].agreement][queue[0].word][i] != Queued then
            error "record for an MPDU that is not handed back";
          endif;
          mpdu[queue[0].agreement][queue[0].word][i] := Retry;
        endif;
      endfor;
      a := queue[0].agreement;
      for k : 0..QUEUE-2 do
        if k + 1 < queued then queue[k] := queue[k + 1]; endif;
      endfor;
      queued := queued - 1;
      undefine queue[queued];
      ranks_down(a);
    elsif notices > 0 then
      if notice[0].rank != 0 then error "window notice leaves ahead of its user's records"; endif;

      -- the TX MAC takes the window record and gives up the passed retransmissions
      popped_valid := true;
      popped := notice[0];
      for k : word_t do
        for i : bit_t do
          if popped.passes[k][i] then
            if mpdu[popped.agreement][k][i] = Passed then
              mpdu[popped.agreement][k][i] := Idle;
            elsif mpdu[popped.agreement][k][i] = Late then
              mpdu[popped.agreement][k][i] := Stale;
            endif;
          endif;
        endfor;
      endfor;
      for k : 0..NOTICES-1 do
        if k + 1 < notices then notice[k] := notice[k + 1]; endif;
      endfor;
      notices := notices - 1;
      undefine notice[notices];
    endif;
  endif;

  -- collector: one record of each word of the pair a cycle, while two spill entries are free
  if (pair[0].valid | pair[1].valid) & SPILL - spilled >= 2 then
    moved := true;
    for n : 0..1 do
      if pair[n].valid then
        if pair[n].agreement = SPLIT then
          -- one record for each block that the word spans, lowest first
          single := empty_mask();
          found := false;
          for i : bit_t do
            if pair[n].left[i] & !found then
              single[i] := true;
              found := true;
            endif;
          endfor;
        else
          single := pair[n].left;
        endif;
        add_record(pair[n].agreement, pair[n].word, single);
        for i : bit_t do pair[n].left[i] := pair[n].left[i] & !single[i]; endfor;
        if !any(pair[n].left) then
          undefine pair[n];
          pair[n].valid := false;
        endif;
      endif;
    endfor;
  endif;

  -- next pair, with room for both of its clears, which are sent as it enters
  taken_words := 0;
  if !pair[0].valid & !pair[1].valid & fill > 0 & notices < NOTICES then
    need := 0;
    for n : 0..1 do
      if n < fill then
        if exists i : bit_t do returned[n].data[i] & returned[n].holes[i] endexists then
          need := need + 1;
        endif;
      endif;
    endfor;
    if clearing + need <= CLEARS then
      moved := true;
      for n : 0..1 do
        if n < fill then
          head := returned[n];
          taken_words := taken_words + 1;
          for i : bit_t do hand_back[i] := head.data[i] & head.holes[i]; endfor;
          if any(hand_back) then
            clears[clearing].agreement := head.agreement;
            clears[clearing].word := head.word;
            clears[clearing].mask := hand_back;
            clears[clearing].issued := false;
            if clearing = 0 then clear_age := 0; endif;
            clearing := clearing + 1;
            pair[n].valid := true;
            pair[n].agreement := head.agreement;
            pair[n].word := head.word;
            pair[n].left := hand_back;
          else
            handled[head.agreement] := handled[head.agreement] + 1;
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- lookup words offered: the oldest waiting word and the one behind it, each with a credit
  waiting := 0;
  if current.valid then
    for k : 0..WORDS-1 do
      w := (k + current.agreement) % WORDS;
      if !issued[w] & waiting < 2 then
        offered[waiting] := w;
        waiting := waiting + 1;
      endif;
    endfor;
  endif;
  offers := 0;
  if waiting > 0 & in_flight + fill < CREDITS then offers := 1; endif;
  if waiting = 2 & in_flight + fill + 2 <= CREDITS then offers := 2; endif;
  for k : word_t do
    wanted[k] := exists n : 0..1 do n < offers & offered[n] = k endexists;
  endfor;

  -- Oldest clear, priority 1. Alone in the queue it gives way to a lookup word on its bank
  -- for up to two cycles, and then does not hold the bank against that word.
  for k : 0..CLEARS-1 do clear_done[k] := false; endfor;
  if clearing > 0 & !clears[0].issued then
    if clearing = 1 & wanted[clears[0].word] & clear_age < CLEAR_PATIENCE then
      cover "oldest clear gives way to a lookup word" true;
    elsif can_issue(chosen, lanes, clears[0].word, clears[0].agreement) then
      issue_clear(chosen, lanes, handing, 0);
      clear_done[0] := true;
    endif;
  endif;

  -- lookup words, priority 2
  if offers > 0 & !holding_words then
    if can_issue(chosen, lanes, offered[0], current.agreement) then
      issue_word(chosen, lanes, looked_up, offered[0]);
      if offers = 2
         & can_issue(chosen, lanes, offered[1], current.agreement) then
        issue_word(chosen, lanes, looked_up, offered[1]);
      endif;

    -- The first word is held by its bank's history or by a clear on its bank, so the second
    -- goes alone. It is offered only with room for both, as in the pair case.
    elsif offers = 2
          & can_issue(chosen, lanes, offered[1], current.agreement) then
      issue_word(chosen, lanes, looked_up, offered[1]);
    endif;
  endif;

  -- Younger clears, priority 3, in any order. They keep off the banks of the offered lookup
  -- words, because a lookup word that loses its bank is never made up.
  for k : 1..CLEARS-1 do
    if k < clearing & !clears[k].issued then
      w := clears[k].word;
      if wanted[w] then
        cover "younger clear held off a lookup word's bank" true;
      elsif can_issue(chosen, lanes, w, clears[k].agreement) then
        issue_clear(chosen, lanes, handing, k);
        clear_done[k] := true;
      endif;
    endif;
  endfor;
  cover "two hand-back clears in one cycle"
    exists k : 0..CLEARS-1 do exists j : 0..CLEARS-1 do j < k & clear_done[j] & clear_done[k] endexists endexists;

  -- issued clears leave the queue from its head, in order
  found := false;
  for k : 0..CLEARS-1 do
    leaving[k] := false;
    if k < clearing then
      if clear_done[k] then clears[k].issued := true; endif;
      if clears[k].issued & !found then
        leaving[k] := true;
      else
        found := true;
      endif;
    endif;
  endfor;
  cover "younger clear issues ahead of the older"
    clearing > 1 & clears[1].issued & !clears[0].issued;
  for k : 0..CLEARS-1 do
    if leaving[k] then
      if exists j : 0..CLEARS-1 do j < k & j < clearing & !leaving[j] endexists then
        error "hand-back clear leaves the queue before an older one";
      endif;
      handled[clears[k].agreement] := handled[clears[k].agreement] + 1;
    endif;
  endfor;
  kept := 0;
  for k : 0..CLEARS-1 do
    if k < clearing & !leaving[k] then
      if kept != k then clears[kept] := clears[k]; endif;
      kept := kept + 1;
    endif;
  endfor;
  if kept = 0 then
    undefine clear_age;
  elsif clear_done[0] then
    clear_age := 0;
  elsif clear_age < CLEAR_PATIENCE then
    clear_age := clear_age + 1;
  endif;
  clearing := kept;
  for k : 0..CLEARS-1 do
    if k >= clearing then undefine clears[k]; endif;
  endfor;

  -- transmit sets, priority 4
  if set.valid then
    if can_issue(chosen, lanes, transmit_word(set.source), transmit_agreement(set.source)) then
      cover "marked set issues while a word of its user waits"
        set.before_slot & current.valid & current.agreement = transmit_agreement(set.source)
        & !all_issued();
      add_operation(chosen, lanes, transmit_word(set.source), transmit_agreement(set.source),
                    empty_mask(), transmit_bits(set.source), false, empty_mask());
      idle_transmit(set);
    endif;
  endif;

  -- D0: checks and the reference, in issue order
  for k : word_t do
    if chosen[k].valid | issue[k].valid | merge[k].valid | result[k].valid then moved := true; endif;
    if chosen[k].valid then
      issue_checks(k, chosen[k], handing[k], looked_up[k], current.valid & current.advance);
      reference[chosen[k].row][k] := apply(reference[chosen[k].row][k], chosen[k].erase, chosen[k].set);
    endif;
  endfor;

  -- a record taken before a user took its slot reaches the banks first, or with the user's words
  if overtaken(chosen, intake) | overtaken(chosen, held) | overtaken(chosen, parked)
     | overtaken(chosen, set) then
    error "user word overtakes a transmit record of its agreement";
  endif;

  -- records into the queue from the spill's front: one full record or up to three short ones,
  -- each behind its word's clear, taken only when all of them fit
  writing := true;
  written_words := 0;
  group := 0;
  for k : spill_t do
    taken[k] := false;
    if writing & k < spilled then
      if !clear_waits(spill[k].agreement, spill[k].word)
         & written_words + size(spill[k].map) <= WRITE_WORDS then
        written_words := written_words + size(spill[k].map);
        taken[k] := true;
        group := group + 1;
      else
        cover "record held by the queue word limit" !clear_waits(spill[k].agreement, spill[k].word);
        writing := false;
      endif;
    endif;
  endfor;
  if queued + group > QUEUE then
    cover "records held by the queue's capacity" true;
    for k : spill_t do taken[k] := false; endfor;
  endif;
  for k : spill_t do
    if taken[k] then
      cover "a word's records written in two cycles"
        exists j : spill_t do j < spilled & !taken[j] & spill[j].agreement = spill[k].agreement
                              & spill[j].word = spill[k].word endexists
        | exists n : 0..1 do pair[n].valid & pair[n].agreement = spill[k].agreement
                             & pair[n].word = spill[k].word endexists;
      write_record(k);
      moved := true;
    endif;
  endfor;
  kept := 0;
  for k : spill_t do
    if k < spilled & !taken[k] then
      if kept != k then spill[kept] := spill[k]; endif;
      kept := kept + 1;
    endif;
  endfor;
  spilled := kept;
  for k : spill_t do
    if k >= spilled then undefine spill[k]; endif;
  endfor;

  -- user end: context write and window notice, behind every record of the user
  for n : agreement_t do
    if !user_done & owned[n] & handled[n] = WORDS then
      cover "context write waits for the user's records" unwritten(n);
      if notices < NOTICES & !unwritten(n) then
        user_done := true;
        moved := true;
        done_agreement := n;
        context_busy := true;
        handled[n] := 0;

        -- The FIFO is empty here, so every place still marked passed belongs to this move.
        written_valid := true;
        written.agreement := n;
        written.rank := pending(n);
        for k : word_t do
          for i : bit_t do
            written.passes[k][i] := mpdu[n][k][i] = Passed | mpdu[n][k][i] = Late;
          endfor;
        endfor;
        notice[notices] := written;
        notices := notices + 1;
      endif;
    endif;
  endfor;

  -- Held and parked stages: each compared with the notice just written only. An unmarked
  -- record waits while its agreement holds a slot, which is given back after the notice, and a
  -- passed record leaves at once. The set buffer takes one record a cycle, a marked one first,
  -- otherwise the older.
  parked_before := parked.valid;
  if written_valid then
    if held.valid then
      if passes(written, held.source) then held.passed := true; endif;
    endif;
    if parked.valid then
      if passes(written, parked.source) & !parked.passed then
        cover "parked record passed by the notice of a user in flight" true;
        parked.passed := true;
      endif;
    endif;
  endif;
  dropped := held.valid & held.passed | parked.valid & parked.passed;
  cover "transmit record dropped for a window move" dropped;
  parked_first := marked(parked) & !marked(held) | parked_older & !(marked(held) & !marked(parked));
  held_waiting := held.valid & !held.passed;
  parked_waiting := parked.valid & !parked.passed;
  filled := false;
  if parked_first then
    step_stage(parked, filled);
    step_stage(held, filled);
  else
    step_stage(held, filled);
    step_stage(parked, filled);
  endif;
  held_filled := held_waiting & !held.valid;
  cover "record passes one that waits for its agreement" held_filled & waits_for_user(parked);
  cover "transmit record waits for a user of its agreement" waits_for_user(parked);
  if dropped | filled then moved := true; endif;

  -- Input register: compared with every move that the TX MAC has not taken. An unmarked record
  -- whose agreement holds a slot goes only to the parked stage, and only when that stage was
  -- empty.
  loaded := false;
  parked_loaded := false;
  if intake.valid then
    for k : 0..NOTICES-1 do
      if k < notices then
        if passes(notice[k], intake.source) then intake.passed := true; endif;
      endif;
    endfor;
    if popped_valid then
      if passes(popped, intake.source) then intake.passed := true; endif;
    endif;
    if (!owned[transmit_agreement(intake.source)] | intake.ahead) & !held.valid then
      held := intake;
      idle_transmit(intake);
      loaded := true;
      moved := true;
    elsif !parked_before then
      parked := intake;
      idle_transmit(intake);
      parked_loaded := true;
      moved := true;
    endif;
  endif;
  if !(held.valid & parked.valid) then
    parked_older := false;
  elsif loaded then
    parked_older := true;
  elsif parked_loaded then
    parked_older := false;
  endif;

  -- A record whose agreement has nothing in flight, or that is marked, stays in the input
  -- register or the held stage only behind a record that waits for the set buffer, never
  -- behind one that waits for its agreement.
  if intake.valid & (!owned[transmit_agreement(intake.source)] | intake.ahead)
     & !(held.valid & !waits_for_user(held))
     | held.valid & !loaded & (!owned[transmit_agreement(held.source)] | held.ahead)
       & set_place(held) then
    error "transmit record waits behind one that waits for its agreement";
  endif;
  behind := behind & any_ahead();

  -- banks: merge, write-back, read or forward
  for k : word_t do
    idle_operation(new_result[k]);
    if merge[k].valid then
      new_result[k] := merge[k];
      if merge[k].forward then
        new_result[k].read := apply(result[k].read, merge[k].erase, merge[k].set);
      else
        new_result[k].read := apply(merge[k].read, merge[k].erase, merge[k].set);
      endif;
      sram[k][merge[k].row] := new_result[k].read;
    endif;
    idle_operation(new_merge[k]);
    if issue[k].valid then
      new_merge[k] := issue[k];
      if merge[k].valid then
        if merge[k].row != issue[k].row then error "bank port used for a read and a write"; endif;
        new_merge[k].forward := true;
        undefine new_merge[k].read;
      else
        new_merge[k].read := sram[k][issue[k].row];
      endif;
    endif;
  endfor;

  -- return lanes into the collector
  for k : 0..CREDITS-1 do
    if k + taken_words < fill then returned[k] := returned[k + taken_words]; endif;
  endfor;
  fill := fill - taken_words;
  for k : 0..CREDITS-1 do
    if k >= fill then undefine returned[k]; endif;
  endfor;
  for k : word_t do
    if result[k].valid & result[k].back then
      assert fill < CREDITS "collector overrun";
      returned[fill].agreement := result[k].row;
      returned[fill].word := k;
      returned[fill].data := result[k].read;
      returned[fill].holes := result[k].holes;
      fill := fill + 1;
      in_flight := in_flight - 1;
    endif;
  endfor;
  for k : word_t do
    result[k] := new_result[k];
    merge[k] := new_merge[k];
    issue[k] := chosen[k];
  endfor;

  -- slot freed
  if user_done then
    owned[done_agreement] := false;
  endif;
  if current.valid & all_issued() then
    if current.advance then advance_hold := false; endif;
    undefine current;
    current.valid := false;
    undefine issued;
  endif;

  -- lookup: context read, advance first
  if !current.valid & !context_busy then
    chose_advance := advance.valid;
    if chose_advance then candidate := advance; else candidate := parser; endif;
    if candidate.valid & !owned[candidate.agreement]
       & (!AMENDED | !candidate.advance | !intake.valid & !held.valid & !parked.valid & !set.valid) then
      -- Amended: an advance waits for the sets to drain, because a set that waits there is
      -- older than the advance and would otherwise issue after the advance's clears.
      a := candidate.agreement;
      marking := records_inside(a);
      cover "user takes its slot while a record of its agreement is inside"
        marking & !candidate.advance;
      current := candidate;
      acknowledging := !candidate.advance
                       & exists k : word_t do exists i : bit_t do candidate.erase[k][i] endexists endexists;
      if offer > 0 then sending := transmit_bits(offer - 1); endif;
      for k : word_t do
        for i : bit_t do
          if candidate.advance then
            if mpdu[a][k][i] = Out | mpdu[a][k][i] = Waiting | mpdu[a][k][i] = Resent then
              mpdu[a][k][i] := Expired;
            endif;
            current.erase[k][i] := mpdu[a][k][i] = Expired;
            current.holes[k][i] := false;
          else
            -- A retransmission inside the dispatcher is marked and sets its bit ahead of the
            -- user's words, so an acknowledging user's move takes it as out.
            current.erase[k][i] := candidate.erase[k][i]
                                   & (mpdu[a][k][i] = Out | acknowledging & mpdu[a][k][i] = Resent);
            current.holes[k][i] := candidate.holes[k][i] & mpdu[a][k][i] = Out;

            -- An acknowledging user also moves the window start past handed-back MPDUs, as
            -- an SSN does that has passed them. A retransmission still on the port was sent
            -- without the window record of this move.
            if acknowledging then
              if mpdu[a][k][i] = Retry
                 & offer > 0 & transmit_agreement(offer - 1) = a & transmit_word(offer - 1) = k
                 & sending[i] then
                mpdu[a][k][i] := Late;
              elsif mpdu[a][k][i] = Retry then
                mpdu[a][k][i] := Passed;
              endif;
            endif;
          endif;
        endfor;
      endfor;
      -- every record of its agreement inside is marked, but not one taken on the port now
      mark(intake, a);
      mark(held, a);
      mark(parked, a);
      mark(set, a);
      behind := marking;
      owned[a] := true;
      moved := true;
      for k : word_t do issued[k] := false; endfor;
      if chose_advance then
        undefine advance;
        advance.valid := false;
      else
        undefine parser;
        parser.valid := false;
      endif;
    endif;
  endif;

  -- transmit port: a record waiting there keeps what each window record taken meanwhile
  -- tells it, because the TX MAC offered it before it took that window record
  txr_ready := port_open & !advance_hold;
  if offer > 0 then
    if popped_valid then
      if passes(popped, offer - 1) then
        cover "record on the port passed by a window record taken meanwhile" !txr_ready;
        port_passed := true;
      endif;
    endif;
    if txr_ready then
      assert !intake.valid "transmit input register overrun";
      a := transmit_agreement(offer - 1);
      w := transmit_word(offer - 1);
      sending := transmit_bits(offer - 1);
      for i : bit_t do
        if sending[i] then
          if mpdu[a][w][i] = Retry then
            mpdu[a][w][i] := Resent;
          elsif mpdu[a][w][i] != Late & mpdu[a][w][i] != Stale then
            mpdu[a][w][i] := Waiting;
          endif;
        endif;
      endfor;
      intake.valid := true;
      intake.source := offer - 1;
      intake.passed := port_passed;
      intake.ahead := false;
      intake.before_slot := false;
      offer := 0;
      undefine port_passed;
      moved := true;
    endif;
  endif;

  -- advances for agreement 1 only
  if txr_ready & offer_advance > 0 & !advance.valid then
    advance.valid := true;
    advance.advance := true;
    advance.agreement := AGREEMENTS - 1;
    undefine advance.erase;
    undefine advance.holes;
    advance_hold := true;
  endif;

  -- parser: one user a cycle, acknowledging what is out in agreement 0, or missing it
  if offer_user > 0 & !parser.valid then
    parser.valid := true;
    parser.advance := false;
    parser.agreement := offer_user / 3;
    for k : word_t do
      for i : bit_t do
        parser.erase[k][i] := offer_user = 1;
        parser.holes[k][i] := !parser.erase[k][i];
      endfor;
    endfor;
  endif;

  -- With no new input every cycle must move something on, within STILL cycles, until the
  -- pipeline is empty. Every move is forward and the work is finite, so the pipeline drains.
  if !new_offer & offer_advance = 0 & offer_user = 0 & !moved & !drained() then
    if quiet = STILL - 1 then error "pipeline stands still"; endif;
    quiet := quiet + 1;
  else
    quiet := 0;
  endif;
end;
endruleset;

startstate
begin
  for k : word_t do
    for a : agreement_t do
      sram[k][a] := empty_mask();
      reference[a][k] := empty_mask();
      for i : bit_t do
        mpdu[a][k][i] := Idle;
      endfor;
    endfor;
    idle_operation(issue[k]);
    idle_operation(merge[k]);
    idle_operation(result[k]);
  endfor;
  offer := 0;
  undefine port_passed;
  idle_transmit(intake);
  idle_transmit(held);
  idle_transmit(parked);
  idle_transmit(set);
  parked_older := false;
  advance_hold := false;
  undefine clear_age;
  undefine parser; parser.valid := false;
  undefine advance; advance.valid := false;
  undefine current; current.valid := false;
  undefine issued;
  for a : agreement_t do owned[a] := false; handled[a] := 0; endfor;
  behind := false;
  in_flight := 0;
  undefine returned;
  fill := 0;
  undefine pair;
  pair[0].valid := false;
  pair[1].valid := false;
  undefine clears;
  clearing := 0;
  undefine spill;
  spilled := 0;
  undefine queue;
  queued := 0;
  undefine notice;
  notices := 0;
  stalled := 0;
  quiet := 0;
end;

invariant "reference follows the MPDUs"
  forall a : agreement_t do forall k : word_t do forall i : bit_t do
    (mpdu[a][k][i] = Out -> reference[a][k][i])
    & (mpdu[a][k][i] = Idle | mpdu[a][k][i] = Queued | mpdu[a][k][i] = Retry -> !reference[a][k][i])
    & (mpdu[a][k][i] = Passed | mpdu[a][k][i] = Late | mpdu[a][k][i] = Stale -> !reference[a][k][i])
  endforall endforall endforall;

invariant "banks equal the reference when idle"
  forall k : word_t do
    !issue[k].valid & !merge[k].valid & !result[k].valid
    -> forall a : agreement_t do sram[k][a] = reference[a][k] endforall
  endforall;

invariant "words, clears and records of an agreement only while it holds its slot"
  forall a : agreement_t do
    !owned[a]
    -> !(current.valid & current.agreement = a)
       & handled[a] = 0
       & forall k : word_t do
           !(issue[k].valid & issue[k].back & issue[k].row = a)
           & !(merge[k].valid & merge[k].back & merge[k].row = a)
           & !(result[k].valid & result[k].back & result[k].row = a)
         endforall
       & forall n : 0..CREDITS-1 do n < fill -> returned[n].agreement != a endforall
       & !unwritten(a)
       & forall n : 0..CLEARS-1 do n < clearing -> clears[n].agreement != a endforall
  endforall;

invariant "every handed-back MPDU has a record"
  forall a : agreement_t do forall k : word_t do forall i : bit_t do
    mpdu[a][k][i] = Queued
    -> exists n : 0..1 do
         pair[n].valid & pair[n].agreement = a & pair[n].word = k & pair[n].left[i]
       endexists
       | exists n : spill_t do
           n < spilled & spill[n].agreement = a & spill[n].word = k & spill[n].map[i]
         endexists
       | exists n : 0..QUEUE-1 do
           n < queued & queue[n].agreement = a & queue[n].word = k & queue[n].map[i]
         endexists
  endforall endforall endforall;

invariant "queue within its capacity and its ring"
  queued <= QUEUE & queue_words() <= FULL_WORDS * QUEUE;

invariant "collector credits cover its words"
  in_flight + fill <= CREDITS;

cover "second word issues ahead of the first"
  current.valid & !issued[current.agreement % WORDS] & issued[(current.agreement + 1) % WORDS];

cover "collector credits run out with a word waiting"
  current.valid & in_flight + fill = CREDITS & !all_issued();

