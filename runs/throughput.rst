Workload throughput: the last four, last eight and bank-0 patterns
==================================================================

Three hole patterns of the testbench's workload run missed the 180 cycles
that the requirements allow a 32-user Multi-STA BlockAck. We traced them
cycle by cycle, changed the pipeline where the trace showed the time going,
and brought two of the three under 180. The last eight users with one hole in
every word stay over, limited by the retry queue's one write a cycle.

How we counted
--------------

The count runs from the acceptance of the frame's first beat to the later of
the frame's last scoreboard write and the last of its records written into
the retry queue. The testbench cannot see inside the block, so we measured
it with a private probe (not committed): a copy of the testbench with
hierarchical references that prints, per cycle, the user taken by the lookup,
the fetch and word stages, the lookup queue's fill and credits, the words
held at the dispatcher, the operations in D0, the collector's buffer, each
bank write (M2 valid with a return or a clear) and each record written into
the queue. The probe ran the workload test with its own seed
(``+verilator+seed+1``), so the holes are the same as in the sign-off run,
once with ``rty_ready`` high and once with it held low from before the frame
until 300 cycles after its last beat. Both gave the same records and the same
counts in every case below, because no pattern queues more than 64 records.

A trace line gives the cycle counted from the first beat and then what
happened in it: ``U`` a user's bitmap taken by the lookup, ``F`` its fetch
stage going on, ``WS`` its entry into the word stage (by agreement),
``q``/``c`` the lookup words waiting and the collector credits, ``HOLDn(bB)``
the lookup's offered word ``n`` held on bank ``B``, ``Dk:bB rR`` lane ``k`` of
D0 with a lookup word (``W`` and its slot), a hand-back clear (``C``) or a
set (``S``), ``buf``/``take`` the collector's buffer fill and words taken into
S1, and ``PUSH`` a record written into the queue (agreement and block).

The testbench's own figure, from the first beat to the last record accepted
at the retry port with ``rty_ready`` high, is given beside it from
``signoff run signoff/bam.toml --only design,bench`` (``bench_msba_cycles_*``).

Bank 0 with transmit sets
-------------------------

Every workload agreement is even, so every user has a word in bank 0, and in
this pattern every transmit record sets a bit in word 0 of agreement 0, also
in bank 0. The set issued whenever bank 0 was free. A bank that was issued
an operation takes only the same row in the next cycle, so the set closed
bank 0 just as the next user's bank-0 word reached the head of the lookup
queue::

    P 69 userwait F26 q3/c11 HOLD0(b0) HOLD1(b1) D0:b6 r11 W4   D1:b7 r11 W4   D2:b0 r0  S
    P 75 userwait q3/c14 HOLD0(b0) HOLD1(b3) D0:b6 r12 W0   D1:b7 r12 W0   D2:b0 r0  S

The lookup sends two words a cycle against users that arrive every 4.1
beats, so each lost word stays lost. The parser backed up to ``rx_tready``
and the last beat was taken at cycle 163 instead of 136.

The lookup queue now tells the dispatcher which banks its waiting words and
the words being pushed need (``ba_banks``, 16 bits), and a set keeps off
those banks. Records go on merging into the waiting set. The user-24 word
stage moved from cycle 139 to 124 and the last beat to 144.

The probe also printed the longest run of cycles in which a set buffer entry
waited without issuing. In this pattern it grew from 7 to 35 cycles, and
since every user has a word in each bank of its half, nothing bounded it.
A set now gives way for at most 15 cycles from when it was placed. The
longest wait became 20 cycles and the counts did not change. In no frame, before
or after, was a transmit record held at ``txr_ready`` (the probe counted
``txr_valid`` without ``txr_ready`` over each frame).

Last four users, one hole a half-word
-------------------------------------

Here the records (35) are written at one a cycle from the first one on, so the
count is the first record's cycle plus 35, plus two for the last hand-back
clear to reach its bank. The first record waited on the lookup. A user was
taken only when the select stage copied the bitmap ahead, which left the map
read, the context read, range and select exactly the four cycles of the word
stage. The collector's context write takes context bank 0 from the lookup's
early read (every agreement here is even), and the fetch stage then read
again::

    P 121 userwait fetchwait(ok0 pend0 slot1 rng1) q3/c12 HOLD1(b0) D0:b7 r25 W4 ...
    P 122 userwait F54 q4/c13 HOLD1(b1) D0:b1 r25 W4   sets01 buf1 take1

The lookup now takes a user's header into its front stage as soon as the
stage is free and takes the bitmap later, once the bitmap register is free.
The parser holds the user until then. The map and context reads of the next
user run while the one ahead is still in range and select, so a repeated
context read no longer delays a word. User 28 reached the word stage at 133
instead of 135 and its first record was written at 143 instead of 145.

Last eight users, one hole a word
---------------------------------

These 64 records are written at one a cycle from the first record of user 24
to the last of user 31, with no gap after the first few::

    P 125 userwait q4/c13 HOLD1(b7) D0:b3 r25 C  D1:b7 r26 W3   D2:b14 r52  S buf3 take0 emitbusy PUSH(a50 b27)
    ...
    P 188 q0/c24 D0:b5 r32 C  sets01 PUSH(a64 b29)

The count is therefore the first record's cycle plus 64, plus two. User 24's
last octet arrives in beat 103. In an idle block a user's last beat is 9
cycles ahead of its word stage (user 0: beat 4, word stage 13) and the word
stage is 12 cycles ahead of its first record, so the first record cannot be
written before about cycle 124 and the last scoreboard write not before about
190. After the lookup change user 24 reached its word stage at 113, one cycle
behind the stream, and the count is 190. Reaching 180 needs ten cycles off
that latency or two record writes a cycle into the retry queue, and the
specification's throughput section already says that these 64 records cannot
all leave within 180 cycles.

We also tried two changes that we did not keep. The first offered words from
C4 straight to the judging register when the collector's buffer is empty, one
cycle less from the bank to the records.
It gave 178 on the last four users but 190 on the last eight, 174 instead of
163 on the spread pattern and 184 instead of 174 on bank 0, because the
hand-back clears then reached the dispatcher a cycle earlier and took banks
that lookup words needed.

The second let a user that follows another straight into the word stage start
at a later pair when its first pair would meet the banks of the last pair
ahead, since those two pairs reach the dispatcher in consecutive cycles. In
an idle block a user still started at its window start, so the bank latency
run would not change. It gave 177 on the last four users and 162 on the last
user, but 191 on the last eight and 181 on bank 0, where the last beat came
at 148 instead of 144. We did not keep it and did not look further into the
bank-0 loss. This one was measured with ``rty_ready`` high only.

Results
-------

Counts to the last scoreboard write or queue write, from the probe. They
were the same with ``rty_ready`` high and held low (the last row was run with
it high only). The testbench's count to the last record at the port
(``rty_ready`` high) is in parentheses.

==================================  ==========  ==========  ==========  ==========  ============
RTL                                 Spread      Last user   Last four   Last eight  Bank 0 sets
==================================  ==========  ==========  ==========  ==========  ============
Before (``e0462ac``)                163 (164)   169 (170)   181 (182)   192 (193)   192 (193)
Sets keep off queued banks          163 (164)   169 (170)   181 (182)   192 (193)   174 (175)
Lookup reads ahead of the bitmap    163 (164)   167 (168)   179 (180)   190 (191)   174 (175)
Sets give way for 15 cycles         163 (164)   167 (168)   179 (180)   190 (191)   174 (175)
C4 offered at once (not kept)       174         166         178         190         184
Later first pair (not kept)         163         162         177         191         181
==================================  ==========  ==========  ==========  ==========  ============

The testbench reports the larger of the first two columns as
``bench_msba_cycles``. Every one of the twelve runs passed after each kept
change, bank latency stayed 3 with spread 0 in the testbench, and the
dispatcher and bank unit bench passed (545 checks, 0 failed).

Cost
----

Synthesis of the RTL before and after (``make synth``, ``LANES`` = 3):

===============================  =========  ==========  ================  =============
RTL                              Cells      Registers   Area with macros  Setup (synth)
===============================  =========  ==========  ================  =============
Before (``e0462ac``)             101,686    27,272      40,917.9 um2      -415 ps
Sets and lookup (``02d43c2``)    101,310    27,276      40,904.8 um2      -278 ps
With the 15-cycle limit          101,905    27,284      40,961.9 um2      -330 ps
===============================  =========  ==========  ================  =============

The additions are four flip-flops in the lookup, two 4-bit wait counters in
the dispatcher and a 16-bit bank mask from the lookup queue, which we
estimate at about 150 cells. The totals move by several hundred cells either
way, more than the additions, because synthesis maps unchanged logic
differently between the versions, so the table bounds the cost at about
220 cells (0.2%) and 44 um2. The synthesis slack is before placement and repair. The
worst 20 paths end in the parser's beat register in the first and last
versions and in the lookup queue's entries in the middle one, all on logic
that did not change, and none passes through the new mask, the wait counters
or the intake flags.

What was not checked
--------------------

Placement, routing and sign-off timing were not run on the changed RTL, so
the 960 MHz figure rests on the synthesis report above. The bank mask adds
a path from the lookup queue's entry and pointer registers into the
dispatcher's set eligibility (the wait counters are registered and only
gate it), and the intake adds the bitmap-register state
to the fetch stage's go condition, so both should be looked at in the next
placed run. Coverage and mutants were not run. The bound on a set's wait,
an open point already, now also includes the lookup's words for its bank.
The three other patterns were measured with the one seed of the sign-off run.

Workload figures after the window records and FRAME_CYCLES
===========================================================

With the window records, the record park, the drain wait and ``FRAME_CYCLES``
merged beside the throughput changes (``748e361``), the workload run of
``signoff run signoff/bam.toml --only design,bench`` gave 163 and 177 on the
spread pattern, 169 and 169 on the last user, 180 and 182 on the last four,
195 and 198 on the last eight and 185 and 186 on bank 0 (``rty_ready`` high,
then held low). Against the table above this looked like a loss of 11 cycles
on bank 0 and 5 on the last eight, and like a cost of up to 14 cycles for
holding ``rty_ready`` low. We traced it and found that the RTL loses no cycle.
The figures moved because the testbench draws other holes.

How we compared
---------------

We used a private copy of the testbench again (not committed), with
hierarchical references that print per cycle the collector's takes and
stalls with their reason, each record written into the queue, window
notices, the window FIFO fill, context writes, slot finishes and releases,
``frame_write`` with the age it stores, the lookup's fetch waits, the three
lanes of D0, ``rx_tready`` held low and the last beat. Two plusargs of the
copy keep ``rty_ready`` high in the second pass of each pattern, or give the
second pass the holes of the first. We ran it with the sign-off seed
(``+verilator+seed+1``) on ``748e361``, once as the testbench runs and once
with ``rty_ready`` high in the second pass, and built the same copy on the
RTL of ``172303d`` (its ``FRAME_CYCLES`` reads are missing, so only the trace
and the port counts are compared there).

The testbench draws new holes for the pass with ``rty_ready`` held low, so its
two columns compare different frames. With the second pass's holes and
``rty_ready`` high, ``748e361`` gave exactly the held-low figures:

====================  ==========  ==========  ==========  ==========  ============
Second pass           Spread      Last user   Last four   Last eight  Bank 0 sets
====================  ==========  ==========  ==========  ==========  ============
``rty_ready`` low     177         169         182         198         186
``rty_ready`` high    177         169         182         198         186
====================  ==========  ==========  ==========  ==========  ============

In all ten frames the trace lines of the three runs (``172303d``, and
``748e361`` with the second pass high and low) agree in every cycle: the same
words taken by the collector, the same D0 lanes, the same records written into
the queue and context writes, and the same cycles of ``rx_tready`` low. For
example, on bank 0 the last beat is taken at cycle 155 in each::

    d=4 pass=0 152 take1 CTXW(a50) D0:b4 D1:b6 rxhold
    d=4 pass=0 154 take2 PUSH(a54 D0:b4 D1:b1 D2:b2 LASTBEAT
    d=4 pass=0 156 take1 CTXW(a52) D0:b4 D1:b5

and on the spread pattern's second pass at cycle 148, eleven cycles later than
in its first pass, with 16 cycles of ``rx_tready`` low against 5. The port
counts of the first passes are the same on both versions (164, 170, 181,
196 and 186). So the park register, the window FIFO's ready, the notice path
and the drain wait never held the collector in this run. The window FIFO
held at most 8 notices with ``rty_ready`` high and 32 with it held low, below
the 34 at which its ready falls, the park register was never loaded, and
every one of the 138 collector stalls was the judging register waiting on the
hand-back stage, with the window FIFO ready. ``FRAME_CYCLES`` counts writes into the queue, not port
transfers, since it reads the same with ``rty_ready`` high and low on one
frame.

We also gave the second pass the first pass's holes. The spread pattern then
gave 186 with ``rty_ready`` high and low alike, so the cost follows the holes
and the state of the contexts, not the retry port.

What limits the frames over 180
-------------------------------

On bank 0 the parser held ``rx_tready`` low for 23 cycles and the last beat
came at 155. In 21 cycles the lookup's fetch stage waited for the bitmap
register (the select stage ahead of it not yet free) and in 9 it read its
context again after a collector context write to the same bank. The last
eight and last four are limited as described above, by the first record of
user 24 (or 28) and one queue write a cycle. No change was made to the RTL,
because the trace shows no cycle that the collector or retry queue changes
cost. The earlier figures (174 on bank 0, 190 on the last eight) came from
the holes that an earlier testbench drew with the same seed, so the table
above and this section cannot be compared row by row.

Not checked
-----------

Other seeds were not run. The comparison with ``172303d`` used the present
testbench, whose window-record and ``FRAME_CYCLES`` checks fail on that RTL,
so only its trace and port counts were read. Synthesis, the bank latency unit
run and coverage were not run, since no RTL changed.
