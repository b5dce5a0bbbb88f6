Shoreline-BAM protocol models
=============================

The block applies the replay rules of the block-ack protocol, so we check
those rules with two small Murphi models before the RTL is finished. The
message model (``model/messages.m``) follows one agreement through transmit
records, BlockAcks, retry, drop and window records and window advances, and
treats any message that arrives in a state that does not expect it as an
error. The pipeline model (``model/pipeline.m``) steps the dispatcher, the
banks, the lookup, the collector and the retry queue one clock edge at a time,
with the tables, stalls and bypasses of the specification (Shoreline-BAM
specification, Pipeline) and nothing else.

Both models run with ``make model`` (Rumur, then gcc with ``-O2 -mcx16``, four
threads, five minutes each at most). ``make model-as-specified`` runs them with
the rules as the specification first stated them, before it took the changes
that C1 to C3 led to, and reproduces those counterexamples. Neither target runs
in CI.

Sizes
-----

Every size is cut to the smallest value at which requests still collide.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Block
     - Message model
     - Pipeline model
   * - Agreements
     - 512
     - 1
     - 2, sharing every bank at rows 0 and 1
   * - SN space
     - 4,096
     - 16
     - not modelled
   * - Scoreboard of an agreement
     - 1,024 bits, eight words of 128
     - 4 bits, two words of 2
     - 4 bits, two words of 2
   * - Window size
     - 64 to 1,024
     - 4 (also run at 2)
     - not modelled
   * - Bitmap length
     - 32 to 1,024
     - 2 and 4
     - acknowledge or miss everything out
   * - Retry limit
     - 7 after reset
     - 2 (also run at 3), release 1.1 1 (also run at 2)
     - not modelled
   * - Retry queue
     - 64 records in 192 words
     - 4 records
     - 2 records in 6 words
   * - Set bits of a short-form record (``K``)
     - 2
     - none
     - 1
   * - Records encoded a cycle
     - 2, one of each word of a pair
     - none
     - 2, one of each word of a pair
   * - Spill
     - 3 records
     - none
     - 3 records
   * - Queue words written a cycle
     - 3
     - none
     - 3
   * - Clear queue
     - 4 clears
     - none
     - 2 clears
   * - Hand-back clears a cycle
     - up to 4, in any order
     - none
     - 2, in any order
   * - Window FIFO
     - 36 notices
     - 1 window record
     - 1 notice
   * - Transmit records in the dispatcher
     - input register, held and parked stages, set buffer of 2 words
     - none
     - input register, held and parked stages, set buffer of 1 word
   * - Lanes, banks
     - 4, 16
     - none
     - 2, 2
   * - Collector credits
     - 32 words (24 before release 2.0)
     - none
     - 3 words
   * - Lookup words offered to the dispatcher
     - 3 (2 before release 2.0)
     - none
     - 2, the whole user
   * - Retry port stall
     - any
     - none
     - at most 2 cycles in a row

The SN space keeps the ratio of the real one to the scoreboard (4,096 to
1,024), so an SN and SN + window alias on one bit and "later" still covers
half the space.

The pipeline model's words have two bits, so that a word can give either
form of record. Agreement 0's window start is aligned. Its word 0 takes two
MPDUs at once and gives one full-form record, and its word 1 takes one MPDU
and gives a short-form record. Agreement 1's window start is not aligned, so
each of its words spans two blocks, and its word 0 gives two short-form
records, one for each MPDU. With ``K`` at 1 a map of one bit is short and a
map of two bits is full. The queue needs 2 records so that the three-word
limit can hold a record while the queue still has room (a full record behind
a short one).

The pipeline model needs 3 credits for the second lookup word to matter. The
second word is offered alone only with room for both words, and a hand-back
clear that holds the first word on its bank still has its own word in the
collector, so with 2 credits a clear could never hold the first word while the
second went ahead. At 3 the credits can also run out while a user still has a
word waiting, which a cover checks. Release 2.0 grows the block's buffer
from 24 to 32 words, because words wait there while the clears ahead of them
wait for a lane. That would scale to 4, but at 4 the four words of two users
always fit, so the credits never run out and the younger clear's rule never
acts (run by hand, below). The model keeps 3.

The clear queue holds 2 clears, the smallest count at which a younger clear
can issue ahead of the older one and then wait for it in the queue. The
retry port may stall for two cycles in a row. With one stall cycle every
cover is still hit (run by hand, below), but the search affords two, and the
drain rule then covers the longer stall.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``, window 4, limit 2, with window records
     - 1,236,508
     - 12,641,940
     - 145 s
     - pass, all three covers hit
   * - ``messages`` as specified, with window records
     - 60
     - 114
     - below 1 s
     - fail, case C1
   * - ``messages``, window 4, limit 1
     - 232,776
     - 2,651,692
     - 22 s
     - pass
   * - ``messages``, window 2, limit 1
     - 1,908
     - 11,996
     - below 1 s
     - pass
   * - ``messages``, window 4, limit 2
     - 698,444
     - 8,039,588
     - 69 s
     - pass
   * - ``messages`` as specified
     - 49
     - 97
     - below 1 s
     - fail, case C1
   * - ``messages`` with only the drop rule amended, run by hand
     - 5,249
     - 34,125
     - below 1 s
     - fail, case C2
   * - ``pipeline``
     - 2,400,126
     - 14,607,518
     - 103 s
     - pass, all seventeen covers hit
   * - ``pipeline`` as specified
     - 3,541
     - 6,517
     - below 1 s
     - fail, case C3
   * - ``pipeline`` with the retry port stalled at most 1 cycle in a row,
       run by hand
     - 1,429,668
     - 7,593,809
     - 55 s
     - no error, all seventeen covers hit
   * - ``pipeline`` of release 2.0 before the dispatcher mends
     - 838,932
     - 20,986,320
     - 190 s
     - pass, all eight covers hit
   * - The same with 4 credits, run by hand
     - 566,659
     - 14,476,780
     - 142 s
     - no error, three covers not hit

The first two rows of each model are ``make model`` and ``make
model-as-specified`` on the models with marked records (Records ahead of a
slot, below), four threads pinned to four cores, and the pipeline row run by
hand used the same settings. Before the marks, when a user waited for the
records of its agreement, the pipeline model passed at 1,527,213 states in
149 s. The other rows used four threads, and the pipeline runs of release 2.0
were pinned to two cores, so their times are longer. The model before the
mends took 133 s on three cores. A failing search with four threads stops at
a state count and trace that differ from run to run. As specified, the
pipeline model reached C3 in six cycles in the run above and in five in
another. In both, the set that waits in the set buffer is marked when the
advance takes its slot and issues ahead of the advance's clears, which clear
it again. The model still counts that as C3, because the advance has given
its MPDU up before the set issues. Release 1.2's pipeline model reached
1,406,515 states in 203 s (7,903 as specified), and 1,418,533 with the
advance's hold ended by its last word alone. Before the second lookup word
was added, with 2 credits, it reached 1,052,793 states in 122 s. No new
counterexample was found.

The message model checks these properties:

- The drop rule is the amended one of the specification (Shoreline-BAM
  specification, BlockAck user). A set bit is read in the old window first and
  dropped when its offset there is below both the distance the start moves and
  the window size. The second bound can only matter in the run with window 2.
- A scoreboard bit is set exactly while its MPDU is out, that is transmitted
  and neither acknowledged nor handed back, and the bit belongs to that MPDU.
- Every record names MPDUs that are out, and the TX queue manager takes each
  MPDU from a record exactly once per transmission. A transmit record never
  finds its bit already set.
- No acknowledgement and no advance clears the bit of another SN (SN + window).
- The window start never moves backwards and never passes a set bit.
- A retransmission whose SN a window record not yet taken by the TX MAC has
  passed sets no bit. A move to ``m`` passes SN ``s`` when ``(m - s) mod 16``
  lies between 1 and 8, the rule of the specification scaled to the model's
  SN space (Shoreline-BAM specification, Transmit record). The TX MAC keeps
  its window from the window records that it has taken, and gives such an
  MPDU up when it takes the record that passed it.
- The retry count equals the hand-backs of the window-start MPDU since the
  start last moved and stays below the limit. That MPDU is handed back at most
  ``limit`` times while it holds the start, and a drop at the limit comes only
  after it has been retried at least ``limit - 1`` times. Release 1.1's model
  let the count reach the limit, allowed ``limit + 1`` hand-backs and
  demanded ``limit`` retries before the drop.
- From every state the TX window can still drain with every record taken
  (Rumur liveness), and no state is stuck (deadlock detection).

The pipeline model checks these:

- Data. Every bank, once idle, holds the reference, which applies every
  operation at D0 in issue order, also when a user's second word has issued
  ahead of its first. The reference follows the MPDUs (set while out, clear
  once acknowledged, handed back or passed). A read and a write never meet on
  one bank port.
- Order. No hand-back clear issues after a later set of its bit, no set
  issues after an advance that passed it, and no advance clear issues after a
  later set of its bit.
- Clear before record. A record is written into the queue only once the
  hand-back clear of its word has issued and left the clear queue. The one
  clear of a word covers all of its records.
- Clear order. Clears may issue in any order, but no clear leaves the clear
  queue before an older one.
- Record order. The records of an agreement leave on the retry port in the
  order in which they were encoded, also when some have waited in the spill,
  and a window notice leaves only after every record of its own user. Each
  record carries the number of records of its agreement ahead of it, which
  falls as they leave and must be 0 when it leaves. A notice carries the
  number of its user's records still to leave, those not yet encoded
  included.
- Records. A record is written and leaves only for MPDUs that are handed back,
  so none is sent twice, and every handed-back MPDU has a record in the
  hand-back stage, the spill or the queue until that record leaves, so none
  is lost.
- Capacity. The queue never holds more than 2 records or 6 words, and at most
  3 words are written a cycle. Words in flight and in the buffer never exceed
  the credits.
- Ownership. A word is handed back only for an MPDU that is out, so a second
  user never sees the first user's holes. While an agreement holds no slot,
  none of its words is waiting, in a bank or in the collector, none of its
  clears waits and none of its records is in the hand-back stage or the
  spill. The slot, the context write and the window notice therefore come
  only after every word of the user has returned, its clears have left the
  clear queue and its records are in the queue.
- Window check. No transmit record enters the set buffer or issues a set for
  an MPDU whose SN a window move has passed while the TX MAC had not taken
  that move's window record, and the reference never holds such a bit. A
  record is dropped only when such a move has passed it. A retransmission
  that is inside the dispatcher when an acknowledging user takes its slot is
  not passed by that user's move, because it reaches the bank ahead of the
  user's words, which then find its bit set and acknowledge it.
- Users behind records. No word of a user or advance issues to any bank
  ahead of a transmit record of its agreement that was taken before it took
  its slot. The check keeps its own copy of the marks, so that it still
  fails when the dispatcher's marks are wrong.
- Records behind waiting records. A transmit record whose agreement has
  nothing in flight, or that is marked, stays in the input register or the
  held stage only behind a record that waits for the set buffer, never behind
  one that waits for its agreement. A record on the port may still wait
  behind a second waiting record in the input register, which the model does
  not check.
- Drain. With no new input and the retry port stalled for at most two cycles
  in a row, something moves on at least every third cycle (an operation, a
  word, a record, a transmit record, a notice, a user or a context write)
  until the pipeline is empty and every handed-back MPDU's record has left.
  Each move uses up work that does not grow without input, so every frame's
  words, clears and records end. This replaces the bound of 32 cycles of
  release 1.2, whose counter made the states grow. An earlier version of this
  model passed 1,620,000 states in 860 s with that bound and was still
  growing, and finished at 1,236,611 with the new rule.

The message model has three covers: a window-start MPDU retried ``limit - 1``
times and still holding the start, a drop at the limit waiting in the queue,
and a late retransmission dropped by the block. The pipeline model has
seventeen. Eight are those of release 2.0: a user's second word issues ahead
of its first, the credits run out while a user still has a word waiting, two
hand-back clears issue in one cycle, a younger clear is held off the bank of
an offered lookup word, a word's records are written in two cycles, a record
is held by the three-word limit, records are held by the queue's capacity,
and a context write waits for its user's records. Six came with the
dispatcher mends: the oldest clear gives way to a lookup word, a younger
clear issues ahead of the older one, a transmit record waits for a user of
its agreement, a parked record is passed by the notice of the user that it
waits for, a record on the port is passed by a window record taken while it
waits, and a transmit record is dropped. One came with the parked stage: a
record of another agreement reaches the set buffer while a record waits in
the parked stage. Two came with the marks: a user takes its slot while a
record of its agreement is inside, and that record's set issues while a word
of the user waits. A cover that is not hit fails the run. The younger clear's
cover now counts a clear that waits while an offered word needs its bank,
whether or not a lane and the bank's history would let it issue, because the
bank's history and the lanes never allow that here (Dispatcher mends).

Release 1.2
~~~~~~~~~~~

Release 1.2 counts the retry limit in transmissions (Shoreline-BAM
specification, BlockAck user). The message model of release 1.1 no longer
runs under that rule. At its limit of 1 the window-start MPDU is dropped at
its first hand-back, and the model's own check, which wanted ``limit``
retries before a drop, stops the search in three steps. SN 0 is sent and
lost, SN 1 is sent and received, and a BlockAck with SSN 0 hands SN 0 back as
a drop. With only that check relaxed the model passes, but it then never
retries a window-start MPDU, so the count and the limit checks have nothing to
judge. An invariant that the retry count stays 0 held in that run.

The model patch in ``eco/`` therefore runs at a limit of 2, which gives one
retry and then a drop. It restates both checks for the new rule: a drop only
after ``limit - 1`` retries of the MPDU, and at most ``limit`` hand-backs
while it holds the start. The count's type ends at ``limit - 1``, so a count
that reaches the limit is a range error, and two covers (above) make sure
that the retry and the drop are both reached. The pipeline model has no retry
limit and is unchanged.

The first two runs are ``make eco-src``, then ``make model
MODEL_DIR=build/eco/src/model/ MODEL_BUILD=build/model-eco`` on the patched
copy. The others were run by hand on copies outside the repository.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``, window 4, limit 2
     - 510,448
     - 5,859,844
     - 49 s
     - pass, both covers hit
   * - ``pipeline``
     - 1,406,515
     - 81,716,910
     - 197 s
     - pass
   * - ``messages``, window 2, limit 2
     - 1,908
     - 11,996
     - below 1 s
     - pass
   * - ``messages``, window 4, limit 3
     - 1,292,684
     - 14,911,152
     - 133 s
     - pass
   * - Release 1.1 ``messages`` with the new drop rule
     - 22
     - 31
     - below 1 s
     - fail, "drop at the retry limit comes early"
   * - The same with that check removed
     - 80,112
     - 883,536
     - 7 s
     - pass, retry count always 0
   * - Release 1.2 ``messages`` with release 1.1's drop rule
     - 1,273
     - 5,100
     - below 1 s
     - fail, a count of 2 written into the count's range of 0 to 1
   * - The same with release 1.1's count range
     - 5,509
     - 34,013
     - 1 s
     - fail, "window-start MPDU handed back past the retry limit"
   * - Release 1.2 ``messages`` dropping at ``base + 2``, a hand-back early
     - 22
     - 31
     - below 1 s
     - fail, "drop at the retry limit comes early"

The last three runs show that each restated check fails when the rule is off
by one hand-back either way.

Second lookup word
~~~~~~~~~~~~~~~~~~

The lookup offers the dispatcher the user's oldest waiting word and the one
behind it (Shoreline-BAM specification, Stalls and bypasses). When the first
is held by its bank's history or by a hand-back clear on its bank, and the
collector has room for both, the second issues alone and the first follows.
The collector counts the user's words per agreement, which stands for the
slot. An advance keeps ``txr_ready`` low until all of its words have issued,
whichever came last.

A transmit record may also take a bit whose MPDU an advance has given up but
not yet cleared. It stands for the SN of the advanced window that shares the
passed place (SN ``ws + 1024`` after an advance from ``ws``), which the TX MAC
may send once ``txr_ready`` is high again. The order check then catches an
advance clear that issues after such a set.

With the hold ended as soon as the advance's last word in order has issued,
run by hand, the model still passes. A set for the held first word has the
same bank and row, so it sees the same history and the same clear, and it can
only issue together with that word (the set wins in the merge) or after it.
The model keeps the rule of the specification.

Release 2.0
~~~~~~~~~~~

Release 2.0 writes records at the rate at which they are found
(Shoreline-BAM specification, Release 2.0), and the pipeline model follows its
collector and dispatcher. A pair of returned words enters the hand-back stage
when the clear queue has room for both of its clears, which are sent as it
enters. In each cycle in which two spill entries are free, one record of each
word of the pair is encoded into the spill, the lower block first for a word
that spans two. From the spill's front, the records whose clear has issued go
to the queue as a group of up to three queue words, which the queue takes
only when all of them fit. In this version of the model the older clear had
priority 1, and the younger one issued after the lookup words, only beside
the older one and never to a bank that a waiting word of the current user
needed (Dispatcher mends, below, gives the rule now). A user's context write
and window notice wait until its clears have issued and its records are in
the queue, and the notice leaves only when the queue is empty.

Each new check of that version was shown to fail on a copy with one rule
broken, run by hand outside the repository with the same commands. The length
counts the clock cycles of the counterexample. With four threads a failing
search stops after a number of states that differs from run to run (17,013 to
21,432 in five runs of the model as specified, always five cycles), so the
states of a failing row only show its size.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - First failure
     - Cycles
     - States
   * - Records written before their word's clear
     - "record written before the hand-back clear of its word"
     - 14
     - 153,908
   * - The same, with the checks on records and clears relaxed
     - "reference follows the MPDUs" (a record leaves while its bit is set)
     - 14
     - 116,751
   * - A group written into the queue in reverse order
     - "records of an agreement leave out of order"
     - 15
     - 245,171
   * - Capacity counted in queue words (6) instead of records
     - "record written into a full queue"
     - 17
     - 533,509
   * - A record behind a written one is lost
     - "every handed-back MPDU has a record"
     - 9
     - 255,658
   * - The same, without that invariant
     - "pipeline stands still"
     - 20
     - 338,256
   * - A written record also stays in the spill
     - "records of an agreement leave out of order"
     - 10
     - 344,853
   * - A notice may leave ahead of queued records
     - "window notice leaves ahead of its user's records"
     - 10
     - 135,391
   * - Context write and notice once the user's clears have issued
     - ownership invariant
     - 7
     - 86,660
   * - The same, without the records in that invariant
     - "window notice leaves ahead of its user's records"
     - 9
     - 109,441
   * - A held record lets a later one that fits pass
     - none
     -
     - 838,932
   * - The same, with the younger clear allowed alone
     - none
     -
     - 840,252
   * - Only a record of another agreement passes a held one
     - none
     -
     - 838,932
   * - Capacity checked only against a full queue
     - none
     -
     - 838,932
   * - The younger clear takes any free bank
     - none
     -
     - 840,183
   * - Both clears give way to a waiting lookup word
     - none
     -
     - 793,709

The notice variant shows why the context write waits for the records as well
as the clears. Agreement 0 sends two MPDUs in word 0 and a user misses both.
In cycle 8 the pair enters the hand-back stage and its one clear issues at
once, so every clear of the user has issued. The notice written then leaves in
cycle 9, with the queue empty, while the record of word 0 is only being
encoded. The case "Window notice behind a record" below makes it a test.

The variants that pass show what that version could not reach. Its clears
issued in order, and a record is encoded at least a cycle after its clear was
sent, so a record that waits for its clear holds only records that wait for
theirs too. No record that fits is ever behind a held one, and letting it
pass changes no state, even with the younger clear allowed alone. The order
check therefore fails only when the spill or the queue reorders records
itself. A group of two records never meets a queue that holds one, so a full
rule alone keeps the capacity here, and a rule that counts words is needed to
overrun it. A record of a later user never waits behind a held record of an
earlier one. Clears that give way to lookup words found no deadlock, because
with two agreements at most one waiting clear can need a bank that the
current user still needs. The younger clear's rule keeps lookup words at
their rate, and no check depends on it. With 4 credits the covers of the
younger clear's rule, of the credits and of a later user's record behind a
held one were not hit.

Dispatcher mends
~~~~~~~~~~~~~~~~

Release 2.0's last mends changed how the dispatcher takes the hand-back
clears and transmit records (Shoreline-BAM specification, Dispatcher sources
and Transmit record), and both models now follow them.

The clear queue offers every clear that has not issued. The oldest has
priority 1, except that while it is alone in the queue it gives way to an
offered lookup word on its bank for up to two cycles. The younger clear
ranks below the lookup words, may issue ahead of the oldest, and keeps off
the banks of the offered lookup words, that is those with a collector
credit. An issued clear keeps its entry until every older one has issued,
and entries leave from the head. A record waits until its word's clear has
left the queue, and a user's context write until all of its clears have.

A transmit record stays on the port until it is taken, and then passes the
input register and one of two held stages on its way to the set buffer
(Parked stage, below). The input register compares it with every window
notice that the TX MAC has not taken: those in the FIFO, the one written in
that cycle and the one taken on the retry port in that cycle. The port keeps
what each notice taken while the record waits there tells it. A held stage
compares its record with the notice written in that cycle only, and an
unmarked record waits there while a user or advance of its agreement holds a
slot. A passed record is dropped at once. Records that are already inside
when a user or advance of their agreement takes its slot are marked and go
ahead of its words (Records ahead of a slot, below).

The pipeline model has no SN space, so a move stands for its SN test by the
places that it passes. A user that acknowledges also moves the window start
past the MPDUs of its agreement whose retry record has left, as an SSN does
that has passed them. The TX MAC may retransmit such an MPDU until it takes
the window record of that move, and a retransmission that is already on the
port when the user reads its context is passed too. The notice lists the
passed places as it is written, and the block must drop every record for
them. The message model checks the SN test itself. A window record is
written whenever the window start moves and is taken by the TX MAC once the
queue is empty, and the TX MAC sends new SNs and retransmissions only inside
the window of the last window record that it has taken. A recipient with a
partial-state scoreboard may leave the SSN out of a BlockAck although it
holds that MPDU. The block then hands back an MPDU that was received, a later
BlockAck moves the window start past it, and its retransmission can reach
the block before the window record reaches the TX MAC.

Each new check was shown to fail on a copy with one rule broken, run by hand
outside the repository with the same commands and three threads, on the
model of that time, which had one held stage and no marks. The rows marked
none broke a rule that no check of the models tells from the right one.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - First failure
     - Cycles
     - States
   * - Issued clears leave the queue at once, out of order
     - "hand-back clear leaves the queue before an older one"
     - 11
     - 57,638
   * - The held stage does not wait for a user of its agreement
     - "transmit record sets a place that a window move passed"
     - 18
     - 656,260
   * - The held stage is not compared with a new notice
     - the same
     - 22
     - 666,265
   * - The input register is not compared with the window record taken in
       the same cycle
     - the same
     - 23
     - 801,744
   * - The port does not keep a window record taken while a record waits
     - the same
     - 24
     - 969,652
   * - The port's passed flag is kept for the next record
     - "transmit record dropped that no window move passed"
     - 25
     - 1,147,536
   * - Message model: the block sets the bit of a late retransmission
     - "window start never passes a set bit", after 6 steps
     -
     - 803
   * - Message model: a move passes only SNs less than half the SN space
       behind it
     - none
     -
     - 1,236,508
   * - An advance waits for the set buffer only
     - none
     -
     - 1,540,644
   * - The younger clear may take the bank of an offered lookup word
     - none, only its own cover is not hit
     -
     - 1,495,491
   * - The oldest clear gives way to an offered word on its bank at any
       queue length and for any time
     - none
     -
     - 1,496,407

The shortest failure shows the hazard plainly. In the message model SNs 0
and 1 are sent and received, a
BlockAck leaves out SN 0 and hands it back, and the next one moves the
window start to 2. The retry record leaves, and the TX MAC retransmits SN 0
because it has not yet taken the window record for 2. Had the block set the
bit, the place would stand for an SN that the window has passed.

The advance's wait for the input register, both stages and the set buffer
keeps C3 out, and ``make model-as-specified`` lifts it.

In that model the younger clear's rule never changed a state, and without
the oldest clear's limits the search found 916 more states but no failure.
An offered word that does not issue waits for a bank that is closed to its
row, and for the clear to be able to take it instead, something of the
clear's agreement must have issued there in the cycle before. With two
agreements that agreement holds its slot, so its words have all returned,
and its other clear is on the other bank. A younger clear is therefore held
off only a bank that the word takes anyway, and no word waits two cycles on
the bank of a clear that gives way. We removed a cover of the oldest clear
issuing after two cycles of giving way for that reason. With the marks the
younger clear's rule changes 20 of the 2,400,158 states of that model and the oldest
clear's limits 43,272 of them, and no check tells either from the broken
rule (Records ahead of a slot). No counterexample against the specification
was found.

Parked stage
~~~~~~~~~~~~

With one held stage, a record whose agreement had a user in flight waited in
that stage, and a record of another agreement behind it in the input register
could not move. The dispatcher has a held and a parked stage, and the
pipeline model follows it:

- An unmarked record in the input register whose agreement is in flight
  loads only into the parked stage, and only when that stage is empty.
- Any other record loads into the held stage when that is empty or its
  record leaves in the same cycle, and otherwise into the parked stage when
  that is empty.
- Each stage sends its record to the set buffer when the record has not been
  passed, its agreement is not in flight or it is marked, and the set buffer
  has room. At most one record enters the set buffer a cycle, a marked one
  first, and otherwise the older one. A passed record leaves at once and
  sets nothing.
- ``txr_ready`` is high only when the input register will be empty at the
  next edge or both stages will be. An advance is offered only when the input
  register, both stages and the set buffer are empty.

For example, agreement 0's user holds its slot and a record of agreement 0
waits in the parked stage. A record of agreement 1 taken behind it goes to
the held stage and on to the set buffer in the next cycle, so its set does
not wait for agreement 0's user.

Because the older record goes first and every record of an agreement inside
is marked at once, a marked record is never younger than an unmarked one of
its agreement, and the records of one agreement reach the set buffer in the
order in which they were taken. Sets of one agreement commute, so the model
does not check that order.

The check of records behind waiting records and the cover of a record
passing a parked one came with the parked stage. Each was shown to fail on a
copy with one rule broken, run by hand outside the repository with four
threads pinned to four cores, on the model of that time, in which a user
waited for the records of its agreement.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - First failure
     - Cycles
     - States
   * - One held stage, as before, the parked stage never loaded
     - "transmit record waits behind one that waits for its agreement"
     - 7
     - 483
   * - A record whose agreement is in flight loads into the held stage when
       that is empty
     - the same
     - 6
     - 17,509
   * - The held stage waits while the parked stage holds a waiting record
     - the same
     - 8
     - 1,137
   * - The same, without that check
     - cover of a record passing a waiting one not hit
     -
     - 1,531,253
   * - ``txr_ready`` ignores the parked stage
     - "transmit input register overrun"
     - 4
     - 1,199

In the model a record whose agreement has nothing in flight never loads into
the parked stage. For such a record to find the held stage busy, the set
buffer, the held stage and the input register must hold records of three
places whose agreements have nothing in flight, and the set must wait
although no user holds a slot. The model offers records for three places
over both agreements, and without a user in flight a set waits only for one
cycle behind a set of another place on its bank. Two covers added by hand,
of such a record loading into the parked stage and of it staying in the
input register, were not hit. Here the check therefore holds by the rule that
a record in flight loads only into the parked stage, and the broken copies
show that it fails without that rule.

Records ahead of a slot
~~~~~~~~~~~~~~~~~~~~~~~

A user or advance takes its slot as it leaves the lookup's fetch stage,
whatever records of its agreement the dispatcher holds. When it takes its
slot, every record of its agreement in the input register, a held stage or
the set buffer is marked. A record taken on the port in that cycle is not
marked. Marks move with their records, and a set entry is marked when a
marked record merges into it. The dispatcher then keeps these rules:

- A marked record does not wait for the slot of its agreement. It may load
  from the input register into the held stage and fill the set buffer while
  its agreement is in flight.
- The slot that took its place with marked records inside is recorded. Its
  words are not offered while any marked record is left, so they keep no
  bank.
- A marked set goes ahead of the other set on its bank, which gives way to
  it. While any marked record is inside, sets no longer give way to waiting
  lookup words.

Every record taken before the slot therefore reaches the banks ahead of the
slot's words. For example, agreement 0's user takes its slot while a
retransmission of agreement 0 waits in the held stage. The record is marked,
fills the set buffer in the next cycle and issues, and the user's words
follow. They find its bit set, and an acknowledging user acknowledges it,
because the record reached the bank before the window move. A retransmission
still on the port in the cycle in which the user takes its slot is not
marked. It waits in the parked stage for the user's notice, which passes it.

The model marks the records at the end of the cycle in which the user reads
its context, where they are then, which gives the same marks as marking them
before the edge and carrying the marks along. The check of users behind
records keeps its own copy of the marks. ``make model`` passes at 2,400,126
pipeline states in 103 s on four cores, and the two new covers are hit. The
model has one set buffer word, so the rule that the other set gives way to a
marked one is not modelled. Each new or changed check was shown
to fail on a copy with one rule broken, run by hand outside the repository
with four threads pinned to four cores. These runs were made on a model in
which the lookup words and the younger clears also gave way to a marked set
on its bank, which passed at 2,400,158 states, and they were not run again
without that rule.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - First failure
     - Cycles
     - States
   * - Records are not marked
     - "user word overtakes a transmit record of its agreement"
     - 3
     - 100
   * - The user's words issue while marked records are inside
     - the same
     - 4
     - 673
   * - The same, without that check
     - "acknowledgement of an MPDU that is not out"
     - 19
     - 531,203
   * - A record taken on the port in the cycle of the slot is marked
     - "transmit record sets a place that a window move passed"
     - 18
     - 534,832
   * - An acknowledging user's move passes a marked retransmission
     - the same
     - 17
     - 279,026
   * - A marked record waits in its stage for its agreement
     - "transmit record waits behind one that waits for its agreement"
     - 3
     - 446
   * - The same, without that check
     - "pipeline stands still"
     - 5
     - 465
   * - A marked record loads from the input register only into the parked
       stage
     - none
     -
     - 2,400,158
   * - The held stage always fills the set buffer first
     - none
     -
     - 2,400,726
   * - The younger clear may take the bank of an offered lookup word
     - none
     -
     - 2,400,138
   * - The oldest clear gives way to an offered word on its bank at any
       queue length and for any time
     - none
     -
     - 2,356,886

Without marks the failure takes three cycles. A record for word 0 of
agreement 0 and a user of agreement 0 arrive in cycle 1. In cycle 2 the
record moves to the held stage and the user takes its slot. In cycle 3 the
record waits there for the user, whose words issue ahead of it. With the
marks in place but the words not held back, the data checks alone still
catch it, because the acknowledging user's word reaches a retransmission's
place before its set.
A marked record that waits for its agreement stops the pipeline, since the
user's words in turn wait for it.

The rows marked none show what the model cannot reach. Covers added by hand
were hit for a marked record in the held stage and in the set buffer, and
for a parked record older than the held one, but never for a marked record
in the input register or the parked stage. With the three places that the
model offers, a record of the user's agreement has always left those two
stages by the end of the cycle in which the user takes its slot. The marks
of the input register and the parked stage, a marked parked record going
first and a mark merging into a set entry are therefore not exercised, and
breaking the input register's rule changes no state. With the older stage first, records of other agreements merely change
places, and sets of one agreement commute. The clears' rules keep lookup
words at their rate, which no check measures.

Counterexamples
---------------

C1, passed bits under a full window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop rule of the specification (Shoreline-BAM specification, BlockAck
user) drops a set bit only when its offset ``o`` from ``s0`` is at least
``max(n, 1024 - j)``. With ``n`` = 1,024 that never holds, and for any ``n``
above ``1024 - j`` the bits at offsets ``1024 - j`` to ``n - 1`` are missed.
Such a bit is read as SN + 1,024 inside the new window. If it lies beyond the
edge it stays set while the window start passes it, and its MPDU is never
handed back. If it lies before the edge it is retried under the wrong SN.

The model found it in three steps::

    Rule "transmit new MPDU", heard: true fired.      SN 0 set and received
    Rule "recipient window moves" fired.              rx_start:1
    Rule "BlockAck", length: 2 fired.                 SSN 1, no bits
    window_start:1
    invariant "window start never passes a set bit" failed

At full size: window 1,024 at 1,000, SN 1,000 sent and received, its
BlockAck lost. The recipient delivers it and answers the next A-MPDU with SSN
1,001 and a short bitmap. ``j`` is 1, no bit is dropped, the bit of SN 1,000
is read as SN 2,024 and stays set, and the window start moves to 1,001.

The model's fix reads every set bit in the old window first. A set bit whose
SN ``ws + ((p - ws) mod 1024)`` lies in ``[ws, s0)`` is handed back as a drop
under that SN. All other set bits are read from ``s0`` as before. This is
only sound when every set bit lies in ``[ws, ws + n)``, which C2 makes true.

C2, transmit window ahead of the window start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification lets the TX MAC send any SN inside its own window. The
block's window start can lag that window, because it stops at ``u1`` (no
further than ``e + 1``) or at an advance's ``m`` while the SNs just after it
are already acknowledged. The TX MAC then sends SN ``ws + n``, which shares a
bit with ``ws`` when ``n`` = 1,024, and a later advance or a lagging BlockAck
clears it. With the drop rule amended alone, the model found this in eleven
steps (window 4)::

    BlockAck, length 2      SSN 1: acknowledges 2, retries 1, window_start 1
    window advance, k: 2    TX gives up 0 and 1, window_start 2
    retry port (twice)      TX window now starts at 3, since 2 is acknowledged
    transmit new MPDU       SNs 4, 5, 6, and 6 takes bit 2
    window advance, k: 1    passes 2 and 3 in the old window [2, 6)
    error "advance clears the bit of another SN"

SN 6 is lost without a record. A lagging BlockAck that acknowledges SN 2
clears it the same way.

The model's fix bounds the TX MAC by the block's own window: a new SN or a
retransmission is sent only inside ``[window_start, window_start + n)``, and a
pending retransmission whose SN the window start has passed is given up by the
TX side. With both amendments the model passes.

C3, a waiting set behind an advance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transmit record waits in the dispatcher's set mask while lookup words take
the lanes. The TX MAC then sends an advance that passes the same SN. The
advance reaches the lookup, its words issue with priority 2, and the waiting
set either merges with the advance's word (the set wins) or issues after it.
The bit stays set for an MPDU that the TX MAC has given up, and a later
BlockAck hands it back. The pipeline model found it in five cycles::

    cycle 1   parser: user for agreement 0
    cycle 2   txr: transmit, agreement 1 word 0; lookup reads agreement 0
    cycle 3   agreement 0's two words take both lanes; txr: advance, agreement 1
    cycle 4   lookup reads agreement 1, and the advance gives up the waiting SN
    cycle 5   advance word 1 takes the last credit; the set issues to agreement 1 word 0
    error "set issues after the advance that passed it"

The model's fix: the lookup does not read the context for an advance while a
set waits in the dispatcher. ``txr_ready`` is already low, so the set mask
empties within a few cycles.

Decisions
---------

These were not fixed by the specification, and the models take them as
stated.

- Acknowledgements reach the TX side in the message model at once. The
  specification has no path that tells the TX queue manager which MPDUs were
  acknowledged. The window start reaches it in window records, as C2 showed
  that it must.
- A record can arrive for an MPDU that the TX MAC has already passed with an
  advance, because it was written before the advance took effect. The TX
  queue manager discards it.
- A drop record for the window-start MPDU at the limit carries the count
  reached, which is ``limit - 1`` in release 1.2 and the limit in release 1.1.
  In release 1.1 ``base + 1`` would not fit three bits at a limit of 7.
- At a retry limit of 2 or more, an MPDU at ``u2`` that is retried in the
  user whose limit drop moves the window onto it starts with a count of 0.
  The specification gives it a count of 1 (Shoreline-BAM specification,
  BlockAck user), so the model does not check that count. At limits 1 and 0
  the specification retries nothing: every hand-back in ``[u1, e]`` is a
  drop, and the window moves to ``e + 1``. The message model runs at limits
  of 2 and 3 (Release 1.2), so it does not check that rule either.
- A BlockAck is applied only when the queue has room for its records (message
  model). The pipeline model holds records in the spill on a full queue
  instead, and the collector stops judging while the spill has no room for the
  next word's records or the window FIFO is full.
- The set buffer holds one word. A transmit record for another word waits in
  its held stage until that set has issued, and may take its place in the
  cycle in which it issues.
- ``txr_ready`` follows the input register and the held stages at the start
  of the cycle. The RTL registers it from their next state, which gives the
  same value.
- A user or an advance is offered only in a cycle in which it is taken. One
  that was refused changed nothing but the drain count, and leaving it out
  took the search from 3,030,483 states in 296 s to 2,400,158, on the model
that still had the lookup words give way to a marked set (Results).
- The notice written in a cycle stands for the collector's notice register,
  and the slot is given back at the end of that cycle. A held stage sees
  the notice while the slot is still held, as it does in the RTL, where the
  slot is given back one cycle after the notice is written.
- A window record that the TX MAC takes in a cycle stands for the register
  that keeps it for a transmit record taken at the same edge, and is compared
  with that record in the same cycle.
- The lookup takes a waiting advance ahead of the parser's next user.
- A pair enters the hand-back stage in the cycle after its words reach the
  buffer at the earliest, and its clears may issue in that cycle. Its records
  are encoded from the next cycle and may be written into the queue in the
  cycle in which they are encoded. The offer register is folded into the
  spill's front.
- A record written in one cycle leaves on the retry port in the next cycle at
  the earliest, and the queue's capacity is counted after the record of that
  cycle has left.
- Every user and every advance writes a window notice, as if it moved the
  window. The collector writes one context a cycle, agreement 0 first.
- The second lookup word is offered alone only when the collector has room
  for both words, as the lookup queue of the RTL does. The specification only
  says that a word is sent when the collector has room for it.
- In the model only a hand-back clear can hold a user's first word as a higher
  source, because one user issues words at a time.
- A BlockAck acknowledges only MPDUs whose set has issued. The BlockAck comes
  at least SIFS after its MPDU, thousands of cycles, so a set must never wait
  that long.

What the models leave out
-------------------------

The message model applies a BlockAck atomically and has one agreement. Its
recipient reports what it has received, except that a BlockAck may leave out
its SSN, and the TX MAC stops sending when it would run more than half the SN
space ahead of the recipient. At most one window record waits for the TX MAC,
and a BlockAck or advance that would move the window waits while one does.
With a window of 4 in 16 SNs no pending move lies exactly half the SN space
from a retransmitted SN, so the edge of the passing test at 2,048 is not
reached, and a test that stops one short of it gives the same states. Records
are grouped per block of two SNs. AID and TID checks, unknown agreements,
reserved kinds and serial numbers are not modelled.

The pipeline model folds B1 into D0, since it delays every bank alike. Users
acknowledge or miss every MPDU that is out in their agreement. Only agreement
0 has acknowledging users and only agreement 1 takes advances, which keeps
the search within five minutes, and each rule is still exercised on one
agreement. Record kinds and the record park are not modelled, so a word gives
at most two records rather than four. Only three words can have holes, so the
clear queue's room never holds a pair back. A user has two words, so the
third lookup word is not modelled. Only one user issues words at a time,
and the slots are kept per agreement, so the limit of eight slots is not
reached. A later user's word therefore never waits behind a held word, and
the rule that it never passes one is not checked. With two words a user, at
most one word passes a held one. The lookup's queue holds only the current
user, so the younger clear's rule sees only that user's waiting words. The
RTL's dispatcher also reserves a held word's bank against lower sources on
another row, which the specification does not state, so the model lets a set
take that bank. Context contents are not modelled, only the port conflict.
Transmit records are offered for word 0 of both agreements and word 1 of
agreement 0 only, and each sets all of its word's MPDUs at once, so transmit
records are never merged within a word, a marked record never merges into a
set entry, and a record whose agreement has nothing in flight never loads
into the parked stage (Parked stage). The parser, APB, commands, the init
sweep and resets are not modelled. A command takes a slot without marking
the records of its agreement, which then wait for it in the parked stage,
and the model does not reach that.

In the pipeline model a window move passes only the handed-back MPDUs of an
acknowledging user's agreement, and the places that a notice passes stand for
its SN test, which is checked in the message model only. The set buffer holds
one word rather than two. Sets never give way to lookup words, so the end of
that wait while a marked record is inside has nothing to act on. With one
set buffer word and one user issuing words at a time, only the current user
is ever behind marked records, and neither the other set nor the words of
another slot give way on a marked set's bank. The TX
MAC sends no new SN to a place while a late record for it is still in the
block. The younger clear's rule and the oldest clear's limits change a few
states here, but no check depends on them (Records ahead of a slot).

Larger pipeline runs were stopped. In release 1.1, with two-bit words and
transmit records on every bit, the search passed 2,000,000 states in five
minutes. In release 2.0, an earlier version of the model with
acknowledgements and advances on both agreements gave 1,470,149 states in
480 s on two cores, and with a retry port free to stall for any number of
cycles it passed 2,130,000 states in 15 minutes. With the parked stage and
transmit records for word 1 of agreement 1 as well, it passed 3,250,000
states in five minutes on four cores. With Rumur's liveness
check in place of the drain rule, the search itself finished but the liveness
pass did not, so deadlock is checked as the drain rule above.

Changes to the specification
----------------------------

The specification has taken the amended drop rule (BlockAck user), the bound
on the TX MAC's SNs (Transmit record), the window records that tell the TX
MAC its window start (Window record), the advance behind waiting sets and the
second lookup word's credits and bank reservation (Stalls and bypasses), and
the count of a drop at the limit (Retry record). These are still open:

- Transmit record: the interface document must say how acknowledgements
  reach the TX queue manager.
- Dispatcher sources: state the longest time a transmit set may wait, which
  must stay below the time to the BlockAck of its MPDU.
- Retry record: state in the interface document that the records of one
  agreement leave in the order in which they were encoded, and a window notice
  after every record of its own user. The spill also keeps the order between
  agreements, but no check of the model depends on it, so that order may be
  stated as free.

Cases for the testbench
-----------------------

Passed bits under a full window (C1). Set up agreement 5 with a window of
1,024 at SN 1,000. Send a transmit record for SN 1,000 and do not acknowledge
it. Send a compressed BlockAck with SSN 1,001 and a 64-bit bitmap of zeros.
Expect one drop record for SN 1,000 and a window start of 1,001. Then send a
transmit record for SN 2,024 and a BlockAck that misses it, and expect a retry
record for SN 2,024 only.

Transmit window ahead of the window start (C2). Window 1,024 at SN 0. Send
SNs 0 to 3, acknowledge 2 and 3 with SSN 0 and a 32-bit bitmap that misses 0
and 1, then advance to 2. The window start must stay at 2 until a BlockAck
moves it. Check that the TX side is told the window start, and that a transmit
record for SN 1,026 is refused or held until the window start has passed 2.

Advance behind a waiting set (C3). Fill the lanes with a Multi-STA BlockAck
of four users on agreements that share banks with agreement 9, send a
transmit record for agreement 9, SN 40, and in the next cycle an advance of
agreement 9 to SN 41. After the advance, a BlockAck with SSN 41 for agreement
9 must give no record for SN 40, and the outstanding count must not include
it.

Second word ahead of the first. Set up agreement 2 at SN 384 (word 3, bank
3, row 1) and agreement 4 at SN 400 (word 3, bank 3, row 2), and send SNs 384
to 447 and 400 to 463. Send a compressed BlockAck for agreement 2 with SSN 384
and a 64-bit bitmap that misses only SN 384, and behind it one for agreement 4
with SSN 400 that acknowledges everything. Sweep the gap between the two frames over 0 to 16 cycles, so that
the hand-back clear of agreement 2 meets the first word of agreement 4 on bank
3. At least one gap must give ``ba_accept`` of 2'b10. Every run must give one
retry record for SN 384, no record for agreement 4 and a scoreboard equal to
the reference.

Full queue through a frame. Hold ``rty_ready`` low while a 32-user Multi-STA
BlockAck with one hole per word arrives. ``rx_tready`` must fall, and after
``rty_ready`` rises every hole must come out in exactly one record.

Second BlockAck behind a record backlog. Send a Multi-STA BlockAck with a
hole in every word of agreement 6, with ``rty_ready`` low, then a compressed
BlockAck for agreement 6 right behind it. Expect no duplicate record.

Window notice behind a record. In an idle block with ``rty_ready`` high, set
up agreement 3 at window start 1,000 with size 64 and send SNs 1,000 to 1,019.
Send a compressed BlockAck with SSN 1,000 and a 64-bit bitmap that
acknowledges every SN but 1,001. The window start moves to 1,001, and the
retry record for SN 1,001 must leave before the window record for 1,001.

Retry limit across interleaved BlockAcks. With a limit of 3 (release 1.1: 2),
lose SN 10 at the window start three times, sending a new A-MPDU and a
BlockAck between each retransmission. Expect retries with counts 1 and 2, then
a drop with count 2, and a window start past SN 10.
