Shoreline-BAM design review
===========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and then a second time, after the specification had
taken in the first round's fixes. Each row below is a case that the reviewers
worked through the plan and showed to fail, with the fix that the specification
now carries and the bench run, model or flow run that covers it. Bench runs are
named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An agreement ends a Multi-STA frame with a hole in each word. Its context
       is written at the last return, but its clears issue two to nine cycles
       later behind a backlog. A compressed BlockAck for the same agreement
       reads the words in between, finds the holes still set, and writes
       duplicate records.
     - high
     - The agreement keeps its lookup slot until the last hand-back clear has
       issued at D0, and a later user or advance for it waits in the lookup.
     - Pipeline model; ``collisions`` (second BlockAck behind a backlog)
   * - 2
     - Window 1,024 at 2,000, SNs 2,000 to 3,000 sent, 2,901 to 3,000 lost. A
       BlockAck with SSN 1,877 and bits 1,877 to 1,999 set clears the bits of
       2,901 to 3,000 (1,024 later), which are never retried.
     - high
     - Every bitmap bit outside the masking window is dropped before it
       becomes a clear, the edge comes from the masked bitmap, and the window
       start never moves backwards.
     - Message model; ``window`` (lagging SSN)
   * - 3
     - An advance to 1,010 is followed by sets for 2,024 to 2,033, which share
       bits with 1,000 to 1,009. The sets reach the bank first and the
       advance's clears wipe them.
     - high
     - After an advance is accepted, ``txr_ready`` stays low until its clears
       have issued.
     - Pipeline model; ``collisions`` (sets behind an advance)
   * - 4
     - SN 1,000 is handed back and cleared, and the next BlockAck acknowledges
       1,001 to 1,019 but not 1,000. The merged words show 1,000 to 1,019 all
       clear, so the collector cannot tell whether to move the window.
     - high
     - The lookup finds the edge and the first unacknowledged SNs from the
       masked bitmap and hands them to the collector with the slot.
     - Message model; ``window`` (retransmission pending across two
       BlockAcks)
   * - 5
     - SN 10 at the window start is lost every time and a new A-MPDU goes
       ahead of each retransmission. With one count per agreement that resets
       when bit 10 is found clear, SN 10 is retried without limit.
     - medium
     - The count belongs to the window-start MPDU. It rises on each hand-back,
       holds while the retransmission is pending, and returns to zero only
       when the window start moves.
     - Message model; ``window`` (retry limit with interleaved BlockAcks)
   * - 6
     - Window start 0, SSN 100, bits 0 to 99 set, ``rty_ready`` low. The queue
       takes 64 drops, the start moves past 100, and the other 36 are never
       searched again.
     - high
     - Records are never skipped. A full queue stops the collector, and the
       stall reaches ``rx_tready`` through the collector credits (see the
       second review, case 1).
     - Pipeline model; ``queue_full``
   * - 7
     - ``rst_n`` falls between two edges. A ready from a synchronously reset
       flip-flop accepts a record at the next edge while the logic behind it
       resets, and after the sweep a bitmap beat is parsed as a header.
     - medium
     - Port registers close one edge before the logic behind them resets, and
       the parser discards beats until a start-of-frame flag.
     - ``reset_core``, ``reset_both``
   * - 8
     - One record per MPDU cannot meet 180 cycles with all 64 holes in the last
       user: its words return near cycle 141 and 64 records leave near cycle
       205.
     - high
     - A record covers a block of SNs with a map (a word of 128 since the
       second review), so one user gives at most 18 records.
     - ``workload``: 170 cycles, the worse of the two distributions
   * - 9
     - Records left only after a user's last word, so a bank with one stage
       more still gave a spread of 0 at the ports.
     - medium
     - Records leave as soon as their own word returns. The bank run uses a
       compressed BlockAck whose edge is known before its words issue, and a
       unit bench measures D0 to RD for all sixteen banks.
     - ``bank_latency``; unit bench of the dispatcher and banks
   * - 10
     - With 2 um halos inside a 12 um channel, two banks' flip-flops and merges
       fill 97% of the channel, and six pairs with the retry column overrun
       the south row.
     - high
     - B1 and the lane selects sit in the spine at each channel's mouth, and
       stacked macros abut with halos on their outer edges only.
     - Floorplan check in CI; the first placement's density map
   * - 11
     - 17,000 scan flip-flops leave 0.045 um2 a gate of the planned cell area,
       and ``LANES`` was chosen from a synthesis count that placement grows by
       5,000 cells.
     - high
     - The outline uses 0.09 um2 a gate, and ``LANES`` is chosen from the count
       after global placement and repair.
     - Cell counts at first synthesis and placement in the runs table
   * - 12
     - With the return select in a collector east of the inner corner, about
       3,000 wires cross a 50 um spine of 2,400 to 2,900 tracks.
     - medium
     - Each bank drives its word onto its lane's return bus through an AND-OR
       stage, and the collector sits west of the inner corner.
     - Global-route congestion map of the first routed run
   * - 13
     - The flow's utilization divides by the whole box, so a correct L reads
       41% and an outline tuned to read 50% packs the L to 61%.
     - medium
     - Utilization is cell and macro area over the box less the notch,
       computed by the project's floorplan check.
     - Floorplan check in CI, seen to fail on a wrong outline

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The queue is full and agreement 9 has sent its last SNs 0 to 9. The
       record for SN 0 finds the queue full, so the bit stays set, but no later
       BlockAck comes to find it, and a lifetime expiry later clears it without
       a record.
     - high
     - The collector waits for queue space instead of skipping the record, and
       its word-buffer credits stop the lookup, then the parser and
       ``rx_tready``.
     - Pipeline model; ``queue_full``
   * - 2
     - 16 holes in each of the last four users, one in every half-word, give 64
       records of 64 SNs. The first leaves near cycle 129 and the last near
       192.
     - high
     - A record covers a whole word (a block of 128 SNs) with a 128-bit map,
       so those users give 32 records.
     - ``workload`` (extra hole distributions): 182 cycles for this case and
       193 for 64 holes in 64 words of the last eight users, both still over
       180 and listed open, because the retry port takes one record a cycle
   * - 3
     - Software deletes agreement 20 over APB while one of its users is in
       flight. The collector then writes back a context derived from the old
       read, and the agreement is valid again.
     - high
     - Commands run in order with users in the lookup, and a command on an
       agreement that holds a slot waits for it.
     - ``apb`` (commands against traffic)
   * - 4
     - Agreement 0 sends consecutive SNs into one word of bank 0 while every
       BlockAck user needs bank 0 in another row. Each set blocks the bank for
       two cycles, and 32 users take 192 cycles.
     - medium
     - Waiting transmit records for one word are collected into one set mask
       and issued as one operation, and the dispatcher may take a user's
       second word when the first is held by its bank.
     - ``workload`` (transmit pattern into one bank): 193 cycles, down from
       209, still over 180 and listed open
   * - 5
     - Only this block is reset while the TX MAC keeps running. A ready gated
       by an asynchronous reset falls inside the TX MAC's setup window.
     - medium
     - Reset assertion is synchronized too, and ready and valid fall from
       registers on a clock edge, one edge before the logic behind them resets.
     - ``reset_core``; the minimum reset length counts those stages
   * - 6
     - A 64-bit BlockAck with SSN 0 after a 256-bit one leaves the window at
       64, the TX MAC sends 256 to 511, and a 256-bit BlockAck with SSN 256 has
       320 to 511 masked off. They are later handed back in drop records.
     - medium
     - The masking window starts at the later of the stored window start and
       the SSN.
     - Message model; ``window`` (mixed bitmap lengths)

Third review
------------

The specification's changes since the second review (word records,
back-pressure from a full queue, synchronized reset assertion, the masking
window, the drop rule, commands through the lookup, the second lookup word,
the advance behind sets, ``LANES`` of 3, the TX window rule) were reviewed in
the same way, from the requirements and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - One hole in each of the eight words of users 24 to 31 gives 64 records
       in 64 blocks. The first is written near cycle 121 and the last near 184.
     - high
     - None yet. A list form of the record for sparse hand-backs would take
       the case to 8 records, but it changes the record format. Listed open.
     - ``workload`` (last eight users: 193 cycles)
   * - 2
     - The slot was described as free once the last clear issued, while the
       context write could still wait, so a second user of the agreement could
       read the old window start and retry count.
     - high
     - The slot is given back only once the context is written and the last
       clear has issued, which is what the collector does. The specification's
       wording was corrected.
     - ``collisions`` (second BlockAck behind a backlog); pipeline model
   * - 3
     - With a window of 1,024 the block moves its window start without telling
       the TX MAC, which then cannot keep inside the block's window.
     - high
     - Fixed after freeze. Window records on the retry port carry the new
       window start of every user or advance that moves it (specification,
       Window record), and the TX MAC keeps to the last one received.
     - ``compressed`` (TX MAC that follows window records, window of 1,024)
   * - 4
     - After a window advance, a full queue with ``rty_ready`` low also holds
       ``txr_ready`` low, because the advance's words need collector credits.
       A TX side that waits for ``txr_ready`` before taking retry records
       deadlocks.
     - medium
     - The interface now states the case, and the TX side must never make
       ``rty_ready`` wait for ``txr_ready``.
     - ``queue_full``
   * - 5
     - A record of a torn-down agreement still in the queue leaves under the
       same agreement number after it is set up again for another station.
     - medium
     - Fixed after freeze. ``TEARDOWN`` ends only once every record has left
       on ``rty_*``.
     - ``apb`` (teardown with records held in the queue)
   * - 6
     - A core reset right after the core acknowledges an APB access can clear
       the acknowledge before the APB side samples it.
     - medium
     - The outcome is now stated: ``PSLVERR``, or a normal end if the
       acknowledge was seen, with the read data held from before the reset.
     - ``reset_core``, ``reset_both`` (each cycle of an APB transfer)
   * - 7
     - After a drop at the retry limit the window moves to ``u2``. If ``u2`` is
       handed back in the same user, the stored count is 0 although it was
       handed back once, so it gets one hand-back more than the limit allows.
     - medium
     - Fixed after freeze. The collector notes the hand-back of ``u2`` and
       stores 1, in the context and in the record.
     - ``window`` (count after a drop at the limit)
   * - 8
     - The bank rule read as every second cycle would allow a different word
       right after a forwarded run, and two accesses on the SRAM's one port.
     - medium
     - The wording now says that a different word needs a cycle with nothing
       issued to its bank, which is the rule the dispatcher keeps.
     - Unit bench of the dispatcher and banks; dispatcher assertions
   * - 9
     - A counter cleared in the same cycle as an event had no stated value.
     - low
     - The interface now says the event is counted.
     - ``apb``
   * - 10
     - Throughput does not scale with ``LANES``, because the lookup sends two
       words a cycle, and no lane count brings the size near 48,000 cells.
     - low
     - None. The lookup's two words a cycle set the throughput, and the size
       comes from the parser, lookup and collector. Listed open.
     - ``workload`` with 3 and 4 lanes; run record "First synthesis"

Fourth review
-------------

The changes made after RTL freeze for the third review's open cases (window
records and the window FIFO, the count of ``u2`` after a drop at the limit,
``TEARDOWN`` waiting for the queue) and the ``FRAME_CYCLES`` register were
reviewed from the requirements and the specification alone, before their RTL
was merged.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - SNs 0 and 1 are lost in every A-MPDU with a limit of 7. SN 1 is handed
       back seven times beside SN 0 without a count, and again with count 1
       once SN 0 is dropped, so calling that hand-back its first is wrong.
     - medium
     - The specification now says the count covers only hand-backs made while
       an MPDU holds the window start, and the TX queue manager counts the
       others, as it does for every MPDU behind the start.
     - ``window`` (count after a drop at the limit)
   * - 2
     - With a notice for agreement 37 still in the window FIFO, ``SETUP`` of 37
       with a new start lets the old notice leave afterwards, and the TX MAC
       then sends past the new window.
     - medium
     - ``CONTEXT_WRITE``, ``SETUP`` and ``TEARDOWN`` wait until the queue, its
       read stage, its output register and the window FIFO are empty.
     - ``apb`` covers ``TEARDOWN`` with records held in the queue; ``SETUP``
       with a notice in flight is not covered
   * - 3
     - A record written in the same cycle as its user's notice is still in the
       queue's read stage when the port looks, so the notice could leave
       first.
     - low
     - A notice leaves only when no record is anywhere from the queue's write
       to ``rty_data``.
     - ``compressed`` (TX MAC that follows window records)
   * - 4
     - A handed-back SN that a later BlockAck's SSN passes is retransmitted by
       a TX MAC that has not yet seen the new window record, and its set lands
       on a place of the next window.
     - low
     - The TX MAC drops a pending retransmission once a window record passes
       it. A retransmission already sent in that gap remains possible and is
       listed as an open race in the specification.
     - not covered
   * - 5
     - ``TEARDOWN`` judged the queue empty while the last record was in the
       read stage between the memories and the output register.
     - low
     - The wait covers every stage from the collector's write to
       ``rty_data``.
     - ``apb`` (teardown with records in flight)
   * - 6
     - ``FRAME_CYCLES`` had no stated value for a frame that ends in an unknown
       user, or for a frame with no applied user.
     - low
     - It is written once every applied user has made its last write and
       record, and a frame with no applied user leaves it unchanged.
     - ``workload`` and ``queue_full`` (frames whose last user has holes);
       a frame that ends in an unknown user is not covered

Release 2.0 review
------------------

The change of release 2.0 (records in short and full form, two words judged
and up to three queue words written a cycle, two hand-back clears a cycle,
and the lookup's waits on bank 0) was reviewed in the same way before its
RTL was written, from the requirements, the specification, the proposed
change and the run record "Workload throughput".

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - In the last eight users every agreement is even, so banks 0 to 7 carry
       the frame at no more than four operations a cycle. Lookup words need
       1.94 a cycle, clears 1.94 and sets 0.5. With two clears a cycle at the
       top priority and three lanes, the lookup keeps one lane, about 1.5
       words a cycle, and a word it loses is never made up.
     - high
     - The oldest clear keeps the top priority, except that while it is
       alone in the clear queue it gives way to an offered lookup word for up
       to two cycles. The three younger clears issue in any order, rank below
       the lookup words and keep off their banks. ``LANES`` is 4, and the
       collector holds 32 words instead of 24 for the pairs that wait on
       their clears. With the younger clear taken only beside the older one,
       frames of even agreements with window starts off the 128-SN
       boundaries still took up to 186 cycles (run record "One-parity
       frames: hand-back clears in any order").
     - The trace of the hole distributions before the RTL; the throughput
       bench, its one-parity frames included (at most 176); unit bench of
       the dispatcher and banks (clear rules)
   * - 2
     - The spread distribution sent again with the holes of its first frame
       takes 186 cycles, with ``rty_ready`` high and low alike. The cause lies
       in the lookup and the contexts, not in the record rate, and the one
       seed of ``workload`` never draws the frame.
     - high
     - The trace before the RTL found that clears of the window-start MPDUs
       took or closed the banks of the next users' words, and the lookup never
       made up the lost words. The lookup now offers a third word, which
       issues only beside the first two. A throughput bench of the top sends
       that frame and the five distributions on seeds 1 and 21 to 24, fails
       on any count above 180, and counts for coverage and mutants.
     - The trace; the throughput bench (171 cycles for that frame on seed 1,
       every frame at most 178)
   * - 3
     - Window start 1,024 with 1,024 to 1,151 set, and a BlockAck with SSN
       1,034 that acknowledges only 1,097. Word 0 gives a drop record of 10
       bits and a retry record of 63 bits, six queue words in full form,
       against three a cycle. A word across two blocks gives up to four
       records.
     - medium
     - Records that do not fit wait in order in the collector's spill, and
       the records of later users wait behind them. A user's context write
       and window notice wait until its records are in the queue.
     - Collector unit bench (two full records with the next user's record
       waiting in the spill, and four records from one word); ``window`` and
       ``random``; pipeline model

Review of the release 2.0 mends
-------------------------------

Four rules of release 2.0 changed after its layout: the drops at retry limits
0 and 1, the hand-back clears in any order, the station map's held read, and
the transmit record's window check with the waits that order it against
users. The change was reviewed in the same way from the requirements, the
specification and the interface notes, before the final layout.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - A retransmission offered on ``txr_*`` while ``txr_ready`` is low waits
       while its window record is taken on ``rty_*``, and is taken one edge
       later. The input register compares it only with the window record
       taken at the last edge, so it sets the place that stands for the SN
       1,024 on.
     - high
     - The port compares a record that waits on it with each window record
       taken meanwhile, and the input register starts from that result.
     - Directed bench (the waiting retransmission)
   * - 2
     - A stream of transmit records for the agreement of a user in flight
       holds the whole transmit port for as long as the user holds its slot,
       and a user waits in the fetch stage while a set of its agreement gives
       way to lookup words for up to 15 cycles.
     - high
     - A record whose agreement holds a slot waits in a parked stage of its
       own, and records of other agreements pass it in the held stage. The
       port closes only behind a second such record. A user no longer waits
       for records in the fetch stage. Its words wait instead for the records
       of its agreement taken before its slot, and no set gives way to lookup
       words meanwhile.
     - Throughput bench (records to other agreements, and to the frame's own
       agreements)
   * - 3
     - With ``rty_ready`` low, user U1 of agreement A keeps its slot, a
       record for a new SN of A waits in the held stage, and user U2 of A,
       which acknowledges that SN, waits in the fetch stage. The held stage
       gave way to U2, which cleared the SN before the record set it, so an
       acknowledged MPDU stayed set.
     - medium
     - The held stages wait only for slot holders. The records of an
       agreement in the input register, a held stage or the set buffer when
       a user or advance of it takes its slot are marked, and the slot's
       words wait until every marked record has issued its set or been
       dropped.
     - Directed bench (a user behind a record of its agreement)
   * - 4
     - The clear queue holds the oldest clear waiting and three issued ones
       behind it, so the hand-back stage is stopped, yet the oldest clear
       still gives way, by the rule that looked only at the next entry.
     - low
     - The oldest clear gives way only while it is alone in the queue.
     - Unit bench of the dispatcher and banks
   * - 5
     - "Records leave in the order of their clears" is false for a parked
       record, which lets the later records of its own user pass.
     - low
     - The specification states the exception.
     - Document only
   * - 6
     - The interface says the TX queue manager sees only earlier records, but
       at limits 0 and 1 it gets drops where release 1.2 retried, and the
       window moves past the edge. The specification also called the bit-11
       test free of an adder, which it is not.
     - low
     - Both texts corrected.
     - Document only

