-- Shoreline-BAM dispatcher, banks, lookup and collector, cycle by cycle

const
  AGREEMENTS : 2;
  WORDS : 2;
  WIDTH : 1;
  LANES : 2;
  CREDITS : 3;
  QUEUE : 1;
  STALL : 1;
  DRAIN : 32;

  -- false: an advance may pass a set that still waits, as the specification allows
  AMENDED : true;

type
  agreement_t : 0..AGREEMENTS-1;
  word_t : 0..WORDS-1;
  bit_t : 0..WIDTH-1;
  mask_t : array [bit_t] of boolean;
  words_t : array [word_t] of mask_t;
  fill_t : 0..CREDITS;
  stall_t : 0..STALL;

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

  record_t : record
    agreement : agreement_t;
    word : word_t;
    map : mask_t;
  end;

  -- TX side of one MPDU (one bit)
  mpdu_t : enum { Idle, Waiting, Out, Queued, Retry, Expired };

var
  -- banks
  sram : array [word_t] of array [agreement_t] of mask_t;
  issue : array [word_t] of operation_t;
  merge : array [word_t] of operation_t;
  result : array [word_t] of operation_t;

  -- dispatcher: waiting sets, one word
  set_valid : boolean;
  set_agreement : agreement_t;
  set_word : word_t;
  set_mask : mask_t;
  advance_hold : boolean;

  -- lookup
  parser : user_t;
  advance : user_t;
  current : user_t;
  issued : array [word_t] of boolean;
  owned : array [agreement_t] of boolean;
  handled : array [agreement_t] of 0..WORDS;
  in_flight : 0..CREDITS;

  -- collector: returned words
  returned : array [0..CREDITS-1] of returned_t;
  fill : fill_t;

  -- retry queue and port
  queue : array [0..QUEUE-1] of record_t;
  queued : 0..QUEUE;
  stalled : stall_t;
  quiet : 0..DRAIN;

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
    if handing[i] & mpdu[op.row][w][i] = Waiting then
      error "hand-back clear overtakes a later set";
    endif;
    if op.set[i] then
      if mpdu[op.row][w][i] != Waiting then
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

function all_issued() : boolean;
begin
  return forall k : word_t do issued[k] endforall;
end;

procedure push_record(a : agreement_t; w : word_t; m : mask_t);
begin
  assert queued < QUEUE "record written into a full queue";
  queue[queued].agreement := a;
  queue[queued].word := w;
  queue[queued].map := m;
  queued := queued + 1;
end;

function drained() : boolean;
begin
  return !current.valid & !parser.valid & !advance.valid & !set_valid & fill = 0 & queued = 0
         & forall k : word_t do !issue[k].valid & !merge[k].valid & !result[k].valid endforall;
end;

-- one clock edge, with the inputs of this cycle
ruleset offer_transmit : 0..AGREEMENTS+1;
        offer_advance : 0..AGREEMENTS;
        offer_user : 0..AGREEMENTS*2;
        port_ready : boolean do
rule "clock"
  (offer_transmit = 0 | offer_advance = 0)
  & (port_ready | stalled < STALL)
==>
var
  chosen : array [word_t] of operation_t;
  lanes : 0..LANES;
  handing : array [word_t] of mask_t;
  looked_up : array [word_t] of mask_t;
  candidate : user_t;
  chose_advance : boolean;
  head : returned_t;
  popped : boolean;
  hand_back : mask_t;
  offered : array [0..1] of word_t;
  waiting : 0..2;
  w : word_t;
  a : agreement_t;
  b : bit_t;
  user_done : boolean;
  done_agreement : agreement_t;
  context_busy : boolean;
  txr_ready : boolean;
  transmit_ok : boolean;
  new_merge : array [word_t] of operation_t;
  new_result : array [word_t] of operation_t;
begin
  for k : word_t do
    idle_operation(chosen[k]);
    handing[k] := empty_mask();
    looked_up[k] := empty_mask();
  endfor;
  lanes := 0;
  context_busy := false;
  user_done := false;

  -- collector head: hand-back clear, priority 1
  popped := false;
  if fill > 0 then
    head := returned[0];
    for i : bit_t do hand_back[i] := head.data[i] & head.holes[i]; endfor;
    if any(hand_back) then
      if queued < QUEUE & can_issue(chosen, lanes, head.word, head.agreement) then
        for i : bit_t do
          if hand_back[i] then
            if mpdu[head.agreement][head.word][i] != Out then
              error "hand-back of an MPDU that is not out";
            endif;
            mpdu[head.agreement][head.word][i] := Queued;
          endif;
        endfor;
        add_operation(chosen, lanes, head.word, head.agreement, hand_back, empty_mask(), false, empty_mask());
        handing[head.word] := hand_back;
        push_record(head.agreement, head.word, hand_back);
        popped := true;
      endif;
    else
      popped := true;
    endif;
    if popped then
      handled[head.agreement] := handled[head.agreement] + 1;
      if handled[head.agreement] = WORDS then
        handled[head.agreement] := 0;
        context_busy := true;
        user_done := true;
        done_agreement := head.agreement;
      endif;
    endif;
  endif;

  -- lookup words, priority 2: the oldest waiting word and the one behind it
  if current.valid then
    waiting := 0;
    for k : 0..WORDS-1 do
      w := (k + current.agreement) % WORDS;
      if !issued[w] & waiting < 2 then
        offered[waiting] := w;
        waiting := waiting + 1;
      endif;
    endfor;
    if waiting > 0 & in_flight + fill < CREDITS then
      if can_issue(chosen, lanes, offered[0], current.agreement) then
        issue_word(chosen, lanes, looked_up, offered[0]);
        if waiting = 2 & in_flight + fill < CREDITS
           & can_issue(chosen, lanes, offered[1], current.agreement) then
          issue_word(chosen, lanes, looked_up, offered[1]);
        endif;

      -- The first word is held by its bank's history or by a clear on its bank, so the second
      -- goes alone. It is offered only with room for both, as in the pair case.
      elsif waiting = 2 & in_flight + fill + 2 <= CREDITS
            & can_issue(chosen, lanes, offered[1], current.agreement) then
        issue_word(chosen, lanes, looked_up, offered[1]);
      endif;
    endif;
  endif;

  -- transmit sets, priority 3
  if set_valid then
    if can_issue(chosen, lanes, set_word, set_agreement) then
      add_operation(chosen, lanes, set_word, set_agreement, empty_mask(), set_mask, false, empty_mask());
      set_valid := false;
      undefine set_agreement;
      undefine set_word;
      undefine set_mask;
    endif;
  endif;

  -- D0: checks and the reference, in issue order
  for k : word_t do
    if chosen[k].valid then
      issue_checks(k, chosen[k], handing[k], looked_up[k], current.valid & current.advance);
      reference[chosen[k].row][k] := apply(reference[chosen[k].row][k], chosen[k].erase, chosen[k].set);
    endif;
  endfor;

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
  if popped then
    for k : 0..CREDITS-2 do
      if k + 1 < fill then returned[k] := returned[k + 1]; endif;
    endfor;
    fill := fill - 1;
    undefine returned[fill];
  endif;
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

  -- user end: context write, slot freed
  if user_done then owned[done_agreement] := false; endif;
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
       & (!AMENDED | !candidate.advance | !set_valid) then
      -- Amended: an advance waits for the set mask to empty, because a set that waits there is
      -- older than the advance and would otherwise issue after the advance's clears.
      a := candidate.agreement;
      current := candidate;
      for k : word_t do
        for i : bit_t do
          if candidate.advance then
            if mpdu[a][k][i] = Out | mpdu[a][k][i] = Waiting then mpdu[a][k][i] := Expired; endif;
            current.erase[k][i] := mpdu[a][k][i] = Expired;
            current.holes[k][i] := false;
          else
            current.erase[k][i] := candidate.erase[k][i] & mpdu[a][k][i] = Out;
            current.holes[k][i] := candidate.holes[k][i] & mpdu[a][k][i] = Out;
          endif;
        endfor;
      endfor;
      owned[a] := true;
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

  -- transmit port
  txr_ready := !advance_hold;
  if txr_ready & offer_transmit > 0 then
    -- word 0 of each agreement, and word 1 of agreement 0
    a := (offer_transmit - 1) % AGREEMENTS;
    w := (offer_transmit - 1) / AGREEMENTS;
    b := 0;
    -- An Expired bit can also take a new SN, the one of the advanced window at its passed place.
    transmit_ok := (mpdu[a][w][b] = Idle | mpdu[a][w][b] = Retry | mpdu[a][w][b] = Expired)
                   & (!set_valid | set_agreement = a & set_word = w);
    if transmit_ok then
      mpdu[a][w][b] := Waiting;
      if !set_valid then
        set_valid := true;
        set_agreement := a;
        set_word := w;
        set_mask := empty_mask();
      endif;
      set_mask[b] := true;
    endif;
  endif;
  if txr_ready & offer_advance > 0 & !advance.valid then
    advance.valid := true;
    advance.advance := true;
    advance.agreement := offer_advance - 1;
    undefine advance.erase;
    undefine advance.holes;
    advance_hold := true;
  endif;

  -- parser: one user a cycle, acknowledging or missing what is out
  if offer_user > 0 & !parser.valid then
    parser.valid := true;
    parser.advance := false;
    parser.agreement := (offer_user - 1) / 2;
    for k : word_t do
      for i : bit_t do
        parser.erase[k][i] := (offer_user - 1) % 2 = 0;
        parser.holes[k][i] := !parser.erase[k][i];
      endfor;
    endfor;
  endif;

  -- retry port
  if queued > 0 & port_ready then
    for i : bit_t do
      if queue[0].map[i] then
        if mpdu[queue[0].agreement][queue[0].word][i] != Queued then
          error "record for an MPDU that is not handed back";
        endif;
        mpdu[queue[0].agreement][queue[0].word][i] := Retry;
      endif;
    endfor;
    queued := queued - 1;
    undefine queue[0];
  endif;
  if port_ready | queued = 0 then stalled := 0; else stalled := stalled + 1; endif;

  -- with no new input the pipeline must empty within DRAIN cycles
  if offer_transmit = 0 & offer_advance = 0 & offer_user = 0 & !drained() then
    if quiet = DRAIN - 1 then error "pipeline does not drain"; endif;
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
  set_valid := false;
  undefine set_agreement;
  undefine set_word;
  undefine set_mask;
  advance_hold := false;
  undefine parser; parser.valid := false;
  undefine advance; advance.valid := false;
  undefine current; current.valid := false;
  undefine issued;
  for a : agreement_t do owned[a] := false; handled[a] := 0; endfor;
  in_flight := 0;
  undefine returned;
  fill := 0;
  undefine queue;
  queued := 0;
  stalled := 0;
  quiet := 0;
end;

invariant "reference follows the MPDUs"
  forall a : agreement_t do forall k : word_t do forall i : bit_t do
    (mpdu[a][k][i] = Out -> reference[a][k][i])
    & (mpdu[a][k][i] = Idle | mpdu[a][k][i] = Queued | mpdu[a][k][i] = Retry -> !reference[a][k][i])
  endforall endforall endforall;

invariant "banks equal the reference when idle"
  forall k : word_t do
    !issue[k].valid & !merge[k].valid & !result[k].valid
    -> forall a : agreement_t do sram[k][a] = reference[a][k] endforall
  endforall;

invariant "words and clears of an agreement only while it holds its slot"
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
  endforall;

cover "second word issues ahead of the first"
  current.valid & !issued[current.agreement % WORDS] & issued[(current.agreement + 1) % WORDS];

cover "collector credits run out with a word waiting"
  current.valid & in_flight + fill = CREDITS & !all_issued();
