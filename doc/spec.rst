Shoreline-BAM specification
===========================

Shoreline-BAM is the block-ack scoreboard and retry manager of a Wi-Fi 7
access-point MAC. It keeps a 1,024-bit transmit scoreboard for each of 512
station/TID agreements, applies compressed and Multi-STA BlockAck frames from
the RX MAC to them, takes transmit records from the TX MAC, and hands every
MPDU that was not acknowledged back to the TX queue manager in a retry or drop
record. The block is the flat level ``bam``, built in ASAP7 at 960 MHz. Each of
the SoC's three radio MACs carries its own copy, so nothing is shared between
copies.

The ports, registers and the outcome of every collision are listed in the
interface document (Shoreline-BAM interface). The floorplan and its sizes are
derived in Shoreline-BAM floorplan. This document gives the function, the
pipeline and the clocking.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Memories
   * - Parser
     - ``bam_parser``
     - Frame decode, byte realignment across beats, one user at a time
     - none
   * - Lookup
     - ``bam_lookup``
     - Station map search, context read, window mask, edge and first
       unacknowledged SNs, word operations, slots and pending agreements,
       indirect access
     - station map 256x128, two context banks 256x64
   * - Dispatcher
     - ``bam_dispatch``
     - Transmit port, set merging, three sources, same-word merge,
       bank-conflict-free issue on ``LANES`` lanes
     - none
   * - Banks
     - ``bam_bank`` (16 copies)
     - Lane select, read, one-cycle merge with same-word forwarding,
       write-back, return stage
     - one 256x128 each
   * - Collector
     - ``bam_collector``
     - Return lanes, hole search, retry and drop decisions, record forms,
       hand-back clears, context write
     - none
   * - Retry queue
     - ``bam_retry_queue``
     - Ring of 192 words holding up to 64 records in short or full form,
       36-entry window FIFO, output register to the retry port
     - three 64x64 two-port
   * - Register block
     - ``bam_apb``, ``bam_regs``
     - APB slave, crossing, configuration, counters, commands, reset staging,
       init sweep
     - none

The memories, the clock gates and the synchronizers sit behind wrappers
(``bam_sram_256x128``, ``bam_sram_256x64``, ``bam_rf_64x64``,
``bam_clock_gate``, ``bam_sync``, ``bam_reset_sync``). ``LANES`` is the one
sizing parameter, and it is 4 as built. Up to release 1.2 it was 3. The placed
cell counts were 110,691, 118,634 and 120,782 for 3, 4 and 5 lanes (run record
"First synthesis"), 3 was the nearest to the planned 48,000, and the workload
gave the same figures with 3 lanes as with 4 (msba_cycles 170 in both),
because a clear, two lookup words and a set were seldom ready for four
different banks in one cycle. Release 2.0 issues up to two clears and three
lookup words a cycle and takes the fourth lane (Release 2.0).

Planned size
~~~~~~~~~~~~

The requirement estimates about 48,000 cells as placed. With ``LANES`` set
to 3, as up to release 1.2, the block synthesized to about 100,000 cells and
routed to about 135,000, and the planned size was corrected to about 100,000
cells at synthesis. The design is neither padded nor cut to reach the first estimate.
The banks and the lanes came in at their planned register counts, and the
difference lies in the parser, the lookup and the collector, which hold whole
user bitmaps and the collector's word buffer and slot table (run record
"First synthesis", registers counted by unit at ``LANES`` = 4):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Planned
   * - Banks (16)
     - 10,880
     - 10,880
   * - Dispatcher and lanes
     - 1,578
     - 2,000
   * - Parser
     - 3,352
     - 2,000 with the lookup
   * - Lookup
     - 3,594
     - 
   * - Collector
     - 5,891
     - 1,500
   * - Register block and APB
     - 580
     - 600
   * - Retry queue
     - 327
     - 

About 20% of the gates are inverters, because the kit's only scan flip-flop
has just an inverted output and every register that feeds another register
or a macro pin unchanged needs one. The placement, the clock tree and hold
repair add about a third to the synthesized count. Recovering area, for
example from the bitmap buffering, is separate work.

Release 2.0 is larger, with four lanes and its record logic (Release 2.0,
Size).

Scoreboard
----------

Agreement ``a`` (9 bits) owns eight 128-bit words. Word ``w`` of agreement
``a`` lives in bank ``{a[0], w}`` at row ``a[8:1]``, so the eight words of one
agreement always fall in eight different banks. Sequence number ``s`` (12
bits) maps to word ``s[9:7]`` and bit ``s[6:0]``. A bit is 1 while its MPDU has
been transmitted and is neither acknowledged nor handed back.

For example agreement 37 (``a[0]`` = 1, row 18) keeps SN 1,000 (word 7, bit
104) in bank 15, row 18, bit 104.

A word operation carries the bank, the row, a 128-bit clear mask, a 128-bit
set mask, a return flag and a 3-bit slot tag. The bank writes
``(old & ~clear) | set``, so a set wins over a clear in the same operation.
When the return flag is set, the merged word goes back to the collector with
the tag.

Agreement context
~~~~~~~~~~~~~~~~~

Each agreement has a 64-bit context, kept in context bank ``a[0]`` at row
``a[8:1]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - valid
     - The agreement is set up
   * - 62:52
     - aid
     - Station AID
   * - 51:48
     - tid
     - TID
   * - 47:36
     - window_start
     - SN at the window start
   * - 35:32
     - size_code
     - Window size is 64 x (size_code + 1), from 64 to 1,024
   * - 31:21
     - outstanding
     - Set bits of the scoreboard after the last user
   * - 20:18
     - retry_count
     - Hand-backs of the MPDU at the window start
   * - 17:0
     - reserved
     - Written as zero

The station map has one 128-bit row for each value of ``AID[7:0]``. Entry
``t`` of a row (bits ``16t+15`` to ``16t``) serves TID ``t`` (0 to 7):
bit 15 is valid, bits 14:12 hold ``AID[10:8]``, bits 11:9 are reserved and bits
8:0 hold the agreement. A user finds its agreement when the entry is valid, its
``AID[10:8]`` matches, the TID is below 8, and the context is valid with the
same AID and TID. Otherwise the user is counted as unknown and skipped. The
map holds at most one station for each value of ``AID[7:0]``.

Sequence arithmetic
~~~~~~~~~~~~~~~~~~~

All SN arithmetic is modulo 4,096. ``b`` is later than ``a`` when
``(b - a) mod 4096`` lies between 1 and 2,047, and ``later(a, b)`` is ``b`` if
``b`` is later than ``a``, else ``a``. SN ``s`` lies in the window
``[start, start + size)`` when ``(s - start) mod 4096 < size``.

Data flow
---------

A BlockAck frame arrives as 256-bit beats. The parser finds each user's AID,
TID, starting sequence number (SSN) and bitmap, and hands the lookup one user
at a time, with the bitmap in index order (bit ``i`` stands for SN
``SSN + i``) and zeros past its length. The lookup finds the agreement, reads
its context and works out the user's window (below). It then sends the eight
word operations of the user to the dispatcher, two a cycle, starting with the
word that holds the masking window's start and going up in word number. Each
operation clears the acknowledged bits in its word and asks for the merged word
back. Words outside the bitmap get empty masks, so every user costs exactly
eight operations and shows the collector its whole scoreboard.

The dispatcher merges these with set operations from transmit records and with
the collector's hand-back clears, and issues up to ``LANES`` operations a cycle,
never two to one bank. Each bank reads its word, merges the operation, writes
it back and returns the merged word. As each word returns, the collector finds
the bits still set behind the acknowledged edge, writes the retry and drop
records of that word into the retry queue, and sends the clear for those bits
back to the dispatcher. Once the user's last clear has issued and its last
record is in the queue, it writes the user's context, and the agreement is
free again.

BlockAck user
~~~~~~~~~~~~~

Take a user with SSN ``q`` and bitmap ``B`` of length ``L``, for an agreement
with window start ``ws``, size ``n`` and retry count ``c``. The lookup works out:

- the start, ``s0 = later(ws, q)``. The window used for masking is
  ``[s0, s0 + n)``. Because it starts at the later of the two, an SSN behind
  the stored start cannot reach bits of SN + 1,024, and an SSN ahead of it (a
  short bitmap left the stored start behind) still covers what the recipient
  acknowledged.
- the masked bitmap: bit ``i`` of ``B`` counts when ``i < L`` and SN ``q + i``
  lies in ``[s0, s0 + n)``.
- the acknowledged edge ``e``, the highest SN that the masked bitmap
  acknowledges. A masked bitmap with no bit has no edge.
- ``u1``, the first SN at or after ``s0`` that the masked bitmap does not
  acknowledge, no further than ``e + 1``, and ``u2``, the first such SN after
  ``u1``, again no further than ``e + 1``. With no edge, ``u1 = u2 = s0``.

The clear mask of each word holds the acknowledged SNs of the masked bitmap.

The collector judges each set scoreboard bit after the merge. Bit position
``p`` (10 bits, word and bit) is read first in the old window, at offset
``q = (p - ws) mod 1024``, and then in the masking window, at offset
``o = (p - s0) mod 1024``, with ``j = (s0 - ws) mod 4096``:

- a drop, when ``q < min(j, n)``. The bit belongs to SN ``ws + q`` of the old
  window, which the recipient's SSN has moved past. Reading the old window
  first matters for a window of 1,024, where the same place also stands for
  SN ``ws + q + 1024`` of the masking window, which the TX MAC cannot have sent
  yet;
- otherwise a retry, when its SN ``s0 + o`` lies in ``[u1, e]``, except at
  retry limits 1 and 0 (below);
- the MPDU at ``u1``, when its bit is set and ``u1 <= e``, is the one that
  holds the window. Its hand-back raises the retry count to ``base + 1``,
  where ``base`` is ``c`` if ``u1 = ws`` and 0 otherwise. When ``base + 1``
  reaches the retry limit (``CONFIG.retry_limit``) it is dropped instead,
  under its own SN, with ``base`` as its count, and the window moves on to
  ``u2``;
- set bits outside both windows are left alone.

The retry limit counts transmissions of the window-start MPDU, as the retry
limits of 802.11 do (Release 1.2, below). A hand-back is retried while
``base + 1`` stays below the limit, so the MPDU is sent at most ``limit``
times. Limits 1 and 0 both drop it at its first hand-back, so it is sent once.
Release 1.1 dropped it only when ``base + 1`` exceeded the limit, one
transmission later. With the reset limit of 7:

.. list-table::
   :header-rows: 1

   * - Hand-back of the window-start MPDU
     - Release 1.2
     - Release 1.1
   * - First to sixth
     - Retry, count 1 to 6
     - Retry, count 1 to 6
   * - Seventh
     - Drop, count 6
     - Retry, count 7
   * - Eighth
     - None, dropped at the seventh
     - Drop, count 7

At limits 1 and 0 no hand-back is retried, because every MPDU handed back
has already been sent once. Each set bit that would be a retry (SNs in
``[u1, e]``) is handed back as a drop instead, in the drop record of its
block. The drop record that holds ``u1`` carries ``base`` as above, and any
other carries 0. When the user has an edge and ``u1 <= e``, the window moves
to ``e + 1`` with a retry count of 0, whether the bit of ``u1`` was set or
not. A retransmission still pending for an SN behind ``e + 1`` would exceed
the limit, and the TX MAC drops it once the window record arrives (Transmit
record).

Each user takes the limit as the lookup hands the user to the collector, so a
value written between two frames applies to the second. A limit lowered to or
below an agreement's count drops its window-start MPDU at the next hand-back,
and the drop record then carries the higher count that the MPDU had reached.

After the user, the context holds:

.. list-table::
   :header-rows: 1

   * - Case
     - window_start
     - retry_count
   * - ``u1`` dropped at a retry limit of 2 or more (``base + 1`` at or past
       it)
     - ``u2``
     - 1 if the MPDU at ``u2`` was handed back as a retry in this user, else 0
   * - Retry limit 1 or 0, with an edge and ``u1 <= e``
     - ``e + 1``
     - 0
   * - ``u1`` handed back as a retry
     - ``u1``
     - ``base + 1``
   * - otherwise
     - ``u1``
     - ``base``

and ``outstanding`` is the number of set bits in the user's eight words after
its clears and hand-backs. After a drop at a limit of 2 or more, ``u2`` is
the new window start, so its hand-back in the same user is counted as 1, both
in the context and in the retry record that holds it. That count is within
the limit. The count covers only hand-backs made while an MPDU holds the
window start. Hand-backs of ``u2`` while it was behind the start are the TX
queue manager's to count, as for every other MPDU. The window start never
moves backwards, because ``u1`` and ``e + 1`` are never before ``s0`` and
``s0`` never before ``ws``.

Example: window start 1,000, size 64, retry count 0. A compressed BlockAck
with SSN 1,000 and a 64-bit bitmap acknowledges 1,001 to 1,019. The edge is
1,019, ``u1`` is 1,000 and ``u2`` is 1,020. If bit 1,000 is set, it is handed
back in a retry record with count 1, and the window stays at 1,000. If it is
clear (its retransmission is pending), nothing is handed back, the count holds,
and the window still stays at 1,000.

At a limit of 1, take agreement 112 with window start 2,969, size 128 and
retry count 0, and SNs 2,969 to 2,973 sent. A compressed BlockAck with SSN
2,969 acknowledges 2,970, 2,971 and 2,973, so ``e`` is 2,973 and ``u1`` is
2,969. Both 2,969 and 2,972 are handed back in one drop record of block 23
(map bits 25 and 28) with count 0, no retry record is written, and the
context then holds window start 2,974 with count 0, which a window record
announces.

Window advance
~~~~~~~~~~~~~~

A transmit record of the advance kind (after a BlockAckReq or an MPDU lifetime
expiry in the TX MAC) carries the new window start ``m``. It passes through the
lookup and the collector as a user with an empty bitmap. The new start is
``later(ws, m)``. The lookup puts the passed SNs ``[ws, later(ws, m))`` that
lie in the old window into the clear masks of the eight operations, so they are
cleared without records. The retry count returns to 0 if the start moved, and
``outstanding`` is counted from the returned words. An advance whose agreement
is not valid, or whose AID or TID differs from the context, is discarded and
counted.

Retry record
~~~~~~~~~~~~

A retry record covers one aligned block of 128 SNs, which is one scoreboard
word. The collector writes one record for each kind (retry or drop) and each
block that has handed-back bits. A word holds SNs of two blocks when the window
start is not aligned, so one word can give up to four records, and one user at
most 18. A record with no bits is never written.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 151
     - kind
     - 0 retry, 1 drop
   * - 150:142
     - agreement
     - Agreement number
   * - 141:137
     - block
     - ``SN[11:7]`` of the SNs in the map
   * - 136:134
     - retry_count
     - New count of the window-start MPDU when the map holds it as a retry,
       the count ``base`` that it had reached when the map holds it as a drop
       at the limit, else 0
   * - 133
     - window
     - 0 in a retry or drop record, 1 in a window record
   * - 132:128
     - serial
     - BlockAck serial number of the frame, modulo 32
   * - 127:0
     - map
     - Bit ``i`` is SN ``{block, i}``

The agreement identifies the station and TID to the TX queue manager, which
set the agreement up.

A drop at the limit normally carries ``limit - 1`` (0 at a limit of 0), the
count of the MPDU's last retry. It carries more when the limit was lowered
after that retry. Release 1.1 gave the limit itself.

Window record
~~~~~~~~~~~~~

The TX MAC learns the block's window start from window records on the retry
port. When a user or an advance moves an agreement's window start, the
collector writes a window notice as it writes the context, and the notice
leaves on ``rty_*`` as a record with ``window`` set:

.. list-table::
   :header-rows: 1

   * - Field
     - Value in a window record
   * - kind
     - 0
   * - agreement
     - Agreement number
   * - block
     - ``SN[11:7]`` of the new window start
   * - retry_count
     - Retry count of the MPDU at the new window start, as the context holds it
   * - serial
     - BlockAck serial number of the frame. For an advance, the serial number
       of the last frame that reached its BA control field at least two edges
       before the notice was written, or 31 when none has since the core
       reset. A frame reaches that field on the edge on which the parser takes
       in its first beat. In an idle parser this is the edge after the
       frame's second beat is accepted, or after the first beat when it
       carries ``rx_tlast``
   * - map
     - One bit, at ``SN[6:0]`` of the new window start

Notices wait in a window FIFO of 36 entries beside the retry queue, and take
no queue entry, so a frame's retries still have the whole queue. A notice
leaves only when no record is stored in the queue, being read from it or held
in its skid register, so it always leaves after the records that its own user
wrote. It can leave before records of later users. A steady stream of records
can hold notices back, but then the FIFO fills, the collector stops and the
queue drains. The collector stops taking words, and holds its next context
write, while the window FIFO has fewer than two free entries (one notice can
be on its way to it), so no notice is lost. The FIFO holds 36 entries, so that
a 32-user frame with ``rty_ready`` held low can move all 32 windows without a
stall. A user that leaves the window start where it was writes no notice.

Commands that write a context (``CONTEXT_WRITE``, ``SETUP`` and
``TEARDOWN``) end only once the queue, its read stage, its output register and
the window FIFO are empty, so no record or notice of the old context can leave
after software has been told that the command is done.

For example, agreement 37 at window start 1,000 gets a BlockAck that
acknowledges 1,000 to 1,019. The context then holds 1,020, and a window record
with block 7 and map bit 124 (SN 1,020) follows the user's own records.

Transmit record
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - kind
     - 0 transmit, 1 window advance, 2 and 3 reserved (discarded and counted)
   * - 61:53
     - agreement
     - Agreement number
   * - 52:42
     - aid
     - Station AID, checked on an advance
   * - 41:38
     - tid
     - TID, checked on an advance
   * - 37:26
     - sn
     - SN transmitted, or the new window start
   * - 25:0
     - reserved
     - Ignored

The TX MAC must send only SNs inside the agreement's window as the block keeps
it (``window_start`` to ``window_start + size``), and retransmit an SN only
after its retry record has left on the retry port. An SN sent past the block's
window aliases onto a place of the old window, where a lagging BlockAck or an
advance can clear it. The TX MAC keeps this rule by taking each agreement's
window start from the last window record that it has received, or from the
context that software wrote at ``SETUP``, and by dropping a pending
retransmission once a window record that it has received passes its SN. The
block's window start never moves backwards and is never behind the last
window record sent, so a new SN inside the TX MAC's copy of the window is
inside the block's window too, even at a size of 1,024.

A retransmission can still fall behind the block's window start, because the
start can pass a handed-back SN (a later BlockAck whose SSN moved past it)
before the window record of that move reaches the TX MAC. The block therefore
drops a transmit record that a window move of its agreement has passed while
the TX MAC has not yet taken that move's window record. Such a move is held in
one of four places:

- the collector's notice register, written with the context,
- the window FIFO,
- the retry queue's port register, as a window record waiting on ``rty_*``,
- a register that keeps the window record taken on ``rty_*`` at the last
  edge, because a transmit record taken at the same edge was sent without it.

A record that waits on ``txr_*`` with ``txr_ready`` low was offered before
any window record taken meanwhile, and the TX MAC cannot take it back. The
port therefore compares the offered record with each window record taken
while it waits, and the input register starts from that result.

A move to the new start ``m`` passes SN ``s`` when ``(m - s) mod 4096`` lies
between 1 and 2,048, that is when ``s`` lies in the 2,048 SNs before ``m``.
This differs from ``later(s, m)`` only at a distance of exactly 2,048. Such
an SN lies outside the window from ``m`` and its place is the place of ``m``
itself, so dropping its record is right too, and the test becomes bit 11 of
``s - m``. A dropped record sets nothing and is counted
in ``TRANSMITS`` like any other.

The dispatcher checks a record in the input register and then in one of two
held stages ahead of its set buffer. The input register compares the record
with all four places in every cycle that it holds it, and keeps the result.
A record whose agreement has a user, advance or command holding a lookup
slot then moves to the parked stage and waits there until the slot is free.
The collector gives a slot back one cycle after it writes the slot's notice,
so the move of that user is in the notice register or beyond by the time the
record can leave. Any other record moves to the held stage, or to the parked
stage while the held stage is busy and the parked stage is empty, and goes
on to the set buffer at the next edge that the buffer has room. So a record
that waits for its agreement never holds up a record of another agreement
that has nothing in flight. A second record that must wait stays in the
input register until the parked stage is free, and ``txr_ready`` stays low
meanwhile. While a record is in a held stage, that stage compares it with the
notice register only, because a new move can appear nowhere else. A record
sets its bit only if no move has passed it, and a record that has been
passed leaves at once.

A user or advance may find records of its agreement in the input register,
a held stage or the set buffer when it takes its slot. These records were
taken first, so they must reach the banks ahead of its words, and the user
judges their bits as it finds them. The dispatcher marks them as the slot is
taken. A marked record does not wait for that slot, and the lookup's queue
offers none of the slot's words while any marked record is left. A marked
set goes ahead of the other set on its bank, and while a marked record is
inside, no set gives way to lookup words. A record taken in the same cycle as the slot is not marked and waits
in the parked stage. The lookup does not stop for such records, and its
slot's words are usually still in its queue behind earlier users' words when
the marked sets issue.

A transmit record taken at a later edge than a window record is not compared
with it. From that edge on, the TX MAC must apply the window record itself
(Shoreline-BAM integration notes, TX MAC).

For example, agreement 37 has window start 1,000 and size code 15, and SNs
1,000 to 1,009 are set. A compressed BlockAck with SSN 1,000 acknowledges all
but 1,002, and the retry record of 1,002 leaves. With ``rty_ready`` low, a
BlockAck with SSN 1,002 acknowledges 1,002 to 1,009 and moves the start to
1,010, and its window record waits in the block. A retransmission of 1,002
that the TX MAC sends now is dropped. Had it set its bit, the place would
stand for SN 2,026 of the window from 1,010, which was never sent:
``outstanding`` would count it, and a BlockAck whose SSN passes 2,026 would
hand back a drop record for it.

Frame format
------------

Octet ``k`` of a frame travels in beat ``k / 32``, on byte lane ``k mod 32``
(``rx_tdata[8*lane+7:8*lane]``). ``rx_tkeep`` is all ones except on the last
beat, where it holds one bit for each octet from lane 0 up. ``rx_tuser`` is read
on the first beat of a frame only.

.. list-table::
   :header-rows: 1

   * - ``rx_tuser`` bits
     - Meaning
   * - 0
     - Start of frame
   * - 1
     - FCS error, the frame is discarded and counted
   * - 4:2
     - Reserved
   * - 15:5
     - Transmitter's AID, used for a compressed BlockAck

The frame is an 802.11 BlockAck: frame control (2 octets, first octet 0x94),
duration (2), RA (6), TA (6), BA control (2), BA information and the FCS (4),
which is not checked here. BA control bits 4:1 give the type (2 compressed,
11 Multi-STA) and bits 15:12 the TID of a compressed BlockAck. Other types
and other first octets are discarded and counted as bad frames.

A compressed BlockAck's BA information is the starting sequence control (2
octets: fragment number in bits 3:0, SSN in bits 15:4) and the bitmap. A
Multi-STA BlockAck's is a list of users, each a per-AID TID info field (AID in
bits 10:0, ack type in bit 11, TID in bits 15:12), then, for ack type 0, the
starting sequence control and the bitmap. A user with ack type 1 has no more
fields and is skipped without a lookup, so it counts in neither ``USERS`` nor
``USERS_UNKNOWN``. Users with AID 2045, whose fields IEEE Std 802.11ax lays
out differently to carry an unassociated station's RA, must not be sent. The
parser reads such a user like any other, so the outcome of that user and of
the users after it in the frame is free. The fragment number gives the
bitmap length:

.. list-table::
   :header-rows: 1

   * - Fragment number
     - Bitmap
   * - 0x0
     - 8 octets, 64 bits
   * - 0x2
     - 16 octets, 128 bits
   * - 0x4
     - 32 octets, 256 bits
   * - 0x6
     - 4 octets, 32 bits
   * - 0x8
     - 64 octets, 512 bits
   * - 0xA
     - 128 octets, 1,024 bits

Other values make the frame bad. The parser applies every user whose fields
end before the FCS, and counts the frame as bad when a user's fields run into
it. Users completed before such a fault are still applied. Octets after a
compressed BlockAck's bitmap are ignored. Every frame that reaches its BA
control field takes the next BlockAck serial number. A frame reaches its BA
control field when it has no FCS error, its first octet is 0x94 and it has at
least 22 octets, so that the field ends before the FCS. Only such a frame
counts in ``FRAMES``. The first frame after a core reset takes serial 0.

The parser's output register holds the first two quarters of the user that
it offers. The last two quarters are read from the assembly buffer, which
keeps them until the lookup takes the user, and quarters past the user's
bitmap read as zero. A chunk of the next user for the third or fourth quarter
waits until then.

The parser reads at most one user header a cycle, skipped users included. It
holds up to three beats and keeps ``rx_tready`` low while it holds three, so
a frame of many short users (ack type 1 users take two octets each) is taken
at about one user a cycle rather than at the rate of the stream. It discards
beats until one carries the start-of-frame flag, and a start-of-frame flag in
the middle of a frame ends the old one as bad and starts the new one. The cut
frame is judged as if its last four octets were its FCS.

Pipeline
--------

Dispatcher sources
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Priority
     - Source
     - Rate
     - Operation
   * - 1
     - Oldest hand-back clear, from the collector
     - up to 1 a cycle
     - clear the bits handed back, no return
   * - 2
     - BlockAck, advance and command words, from the lookup, oldest first
     - up to 3 a cycle
     - clear or write masks, return the merged word
   * - 3
     - Younger hand-back clears, in any order
     - up to 3 a cycle
     - as the oldest clear
   * - 4
     - Transmit sets
     - up to 1 a cycle
     - set bits, no return

The collector offers every clear in its queue of four that has not issued,
and any of them may issue, so up to four issue a cycle. The younger clears
never go to a bank of a lookup word offered in the same cycle. The oldest
clear goes first, except that while it is alone in the clear queue, it gives
way to an offered lookup word on its bank for up to two cycles, and meanwhile
does not hold its bank against the words. A clear issued to the bank of a waiting
lookup word takes the bank in that cycle and closes it to other rows in the
next, and the lookup never makes up a word that it loses. With more clears
in the queue, the oldest goes at once, because the collector stops once its
clear queue is full. For example, in a frame whose agreements are all even, every
word and clear falls in banks 0 to 7, and a clear in a bank beside the
lookup's words would cost a word each time. The lookup offers its three oldest
waiting words. The third issues only beside the first two, so no word passes
an earlier one except as the second lookup word allows (Stalls and
bypasses).

A transmit record passes the input register and a held stage (Transmit
record) and then enters a set buffer of two entries. The port takes a record
whenever the input register will be free at the next edge, that is when it
will be empty or both held stages will be. That keeps up with one record
every other cycle, also while a record waits in the parked stage, and takes
two in three cycles back to back while none does. Records for one word are collected into one set mask while they wait,
so that a run of records into one word costs one operation. A set waits while
higher sources hold its bank. For up to 15 cycles from when it is placed, it
also waits while a lookup word for its bank waits in the lookup's queue or is
being pushed into it. Issued then, the set would close the bank to other rows
for the next cycle, just as that word reaches the head, and the lookup would
lose a word. Records keep merging into the waiting set meanwhile. A set's
wait must stay shorter than the SIFS and BlockAck airtime before a BlockAck
can acknowledge its MPDU, which is thousands of cycles. No hard bound on the
wait has been derived, so this is listed as an open point. The longest wait
measured in the workload run was 20 cycles, with every transmit record into
one word of bank 0 beside a frame whose users all have a word there.
Operations that
meet on one word in one cycle are merged into one: the masks are ORed, and the
merged operation returns its word when any of them asked for it. Two lookup
words never meet on one word, and neither do a lookup word and a clear, because
an agreement has one user in flight at a time.

Bank pipeline and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
     - Content
   * - 0
     - D0, dispatcher issue register
     - dispatcher
     - One operation a lane
   * - 1
     - B1, bank request register
     - spine, at the mouth of the bank's channel
     - Operation after the ``LANES``:1 lane select (4:1)
   * - 2
     - SRAM read captured, M2
     - channel
     - Masks, tag and lane of the operation
   * - 3
     - SRAM write captured, RD
     - channel
     - Merged word
   * - 4
     - C4, collector return register
     - collector
     - Merged word on the lane that issued it

The bank access latency, from D0 to the registered read data RD, is 3 cycles
for every bank. The merge runs from the SRAM's read data through the forwarding
select and the masks to its write data in the one cycle between edges 2 and 3.
Because the SRAM has one port, an operation to a different word may issue to
a bank only in a cycle after one in which that bank was issued nothing. An
operation to the same word as the one issued to that bank in the previous cycle
may follow at once, and so may a whole run of them. It skips the SRAM read and
takes its old word from RD, so runs into one word stream at one a cycle. The
dispatcher keeps this rule from its issue register D0, which holds what each
bank was issued in the previous cycle, and no busy signal returns from the
banks. RD reaches the return lane of the operation through an AND-OR stage at
the bank, so only ``LANES`` 128-bit return buses, four as built, run along the
spine.

The limit of 5 cycles leaves two in reserve. If placed timing from D0 to the
farthest bank's B1 misses, one transport register is added ahead of B1 in all
sixteen banks, and the latency becomes 4 everywhere.

Stalls and bypasses
~~~~~~~~~~~~~~~~~~~

These are the only ones in the design.

- Pending agreements. The lookup holds eight slots. A user, advance or command
  takes a slot when it reads its context. The collector writes the context
  only once the user's last hand-back clear has issued at D0 and its last
  record is in the queue, and the slot is given back after that write. A
  later user, advance or agreement command for an agreement that holds a slot
  waits in the lookup, and everything behind it waits too.
- Collector credits. The collector holds up to 32 returned words
  (``COLLECTOR_CREDITS``) and takes up to four a cycle from the return lanes.
  The lookup sends a word only when the collector has room for it, counting
  words in flight. A credit comes back about nine cycles after its word was
  taken (D0, B1, M2, RD, C4, the buffer, the judging register and the
  registered return), so two words a cycle need 18 credits. A pair of words
  enters the hand-back stage only when the clear queue has room for both its
  clears, so words also wait in the buffer while clears wait for a lane, and
  the 24 credits of release 1.2 gain about eight words for them. With 16 the
  lookup ran out of credits in the throughput case, and with 24 in the last
  eight users of release 1.2. While the retry queue is full, records wait in
  the collector's spill, and once the spill is full the collector stops
  taking words. It also stops while the window FIFO has fewer than two free
  entries. A full queue therefore stops the lookup, then the parser and then
  ``rx_tready``. No record is ever lost, and every hole behind the edge gets
  one.
- Record park. When ``base + 1`` of a user is at or past a retry limit of 2
  or more, so that a set ``u1`` would be dropped (release 1.1: ``base`` at or
  past it), the word holding ``u2`` can return before the word holding
  ``u1``, because a user's words can issue out of order (below). The retry
  record holding ``u2`` then waits in a park register until ``u1`` has been
  judged, since its count depends on whether ``u1`` was dropped. Other records
  of the same user pass it, records of later users wait behind it, and the
  slot does not finish while it waits.
- Second lookup word. The dispatcher sees the lookup's three oldest waiting
  words. When the first two belong to one user, the first is held by its
  bank's history or by a higher source on its bank, and the second is not, the
  second issues alone and the first follows in a later cycle. A bank shared by
  the last words of one user and the first words of the next then costs one
  word instead of two. A user's words can therefore issue out of order, and
  the collector counts them per slot, but they never pass a word of an earlier
  user, so every record of a user leaves before those of the next. The first
  word of a user in an idle block is never held, so it still issues first. The
  second word goes alone only when the collector has credits for both, and the
  held word keeps its bank reserved against lower sources on another row, so a
  run of transmit sets cannot hold it for long. The last word of an advance or
  command counts as issued only once every word before it has issued.
- Third lookup word. The lookup offers a third word only while three words
  wait and the collector has credits for all three, and it issues only beside
  the first two. The word stage still pushes two words a cycle, so the third
  lets the queue catch up on a word that its bank held back. It ranks above
  the younger clear.
- Bitmap register. A user whose header has entered the lookup waits in the
  fetch stage, with its context read, until the select stage has copied the
  bitmap ahead of it. The parser holds the user meanwhile.
- Sets behind lookup words. For its first 15 cycles, a set does not issue to
  a bank that a word in the lookup's queue, or a word being pushed into it,
  still needs (above).
- Transmit stall after an advance. After a transmit record of the advance kind
  is accepted, ``txr_ready`` stays low until the advance's eight words have
  issued at D0, so no later set can be overtaken by its clears.
- Transmit records behind users in flight. A transmit record waits in the
  parked stage while a user, advance or command of its agreement holds a
  slot, and records of other agreements pass it (Transmit record). A second
  such record waits in the input register, and ``txr_ready`` is low until the
  first has left.
- Words behind transmit records. The words of a user or advance that found
  records of its agreement inside when it took its slot wait until those
  records have issued their sets or been dropped, and every word behind them
  waits too (Transmit record).
- Advance behind waiting sets. The dispatcher hands an advance to the lookup
  only once every transmit record accepted before it has issued its set or
  been dropped. Otherwise a waiting set for an SN that the advance passes
  could merge with the advance's clear and win, and the bit would stay set
  for an MPDU that the TX MAC has given up.
- Context port. A context write from the collector takes the context bank's
  port, and a lookup read of that bank in the same cycle waits one cycle. The
  fetch stage holds the context that it has read in a register, so a later
  write to another agreement of the bank costs it nothing. Only a write to
  the fetch stage's own agreement makes it read again, and the pending check
  keeps that from happening.
- Bank forwarding. A same-word operation right behind another takes its old
  word from RD, as above.

A hand-back clear is issued no later than the cycle in which the first record
of its word is written into the queue. Each record carries the sequence number
of its word's clear, and the collector offers no record to the queue before
that clear has issued. The retransmission's transmit record can only arrive
after that record has left on ``rty_*``, so the clear always reaches the bank
first.

Fixed stages and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lookup holds one user's bitmap for its range and select stages and a
second for its word stage. The user behind them enters the front stage with
its header alone, reads its map entry and context, and has its bitmap taken
once the select stage has copied the one ahead. The parser holds the user
until then. A context read that loses its bank to a context write then delays
no word, because the user still reaches the select stage before the word
stage is free. The stage counts are unchanged in an idle block.

The stage counts of the parser, lookup and collector are filled in from the
RTL in the interface document (Shoreline-BAM interface, latency). The bank
latency figure of the testbench is the port-to-port count less those fixed
stages.

The throughput case is a 32-user Multi-STA BlockAck with 1,024-bit bitmaps,
4,246 octets or 133 beats, with transmit records every other cycle. Each user
starts 132 octets after the last, every 4.1 beats. It needs 256 BlockAck
operations, about 70 sets and a hand-back clear for each word with holes in
about 145 cycles, on four lanes. The lookup's word stage pushes two words
a cycle against the 1.94 that one user every 4.1 beats needs, so a word held
back by its bank delays the frame unless the third lookup word makes it up.

Records are written at the rate at which they are found. The collector judges
two returned words a cycle, writes up to three queue words a cycle and sends
up to two clears a cycle into its clear queue, from which up to four issue a
cycle. A record covers one aligned block of 128 SNs, and a
window that does not start on a block boundary spans nine blocks, so the four
last users with a hole in every half-word give up to 36 records (35 in the
workload run), and all 64 holes in the last user give at most 9. Holes spread
one to a word over the last eight users give 64 records, the first of them
about 21 cycles after the beat that ends user 24. A record with one or two
set bits takes one queue word, and only records of many holes, such as those
of the last user with 64, take three (Release 2.0). A frame ends at its last
record written into the queue or its last scoreboard write, whichever is
later, and a clear writes its bank three edges after it issues.

The testbench's figures (Shoreline-BAM verification, Figures) were these on
release 2.0's RTL of ``7dbbdd7``, against release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
     - Release 2.0, port count
   * - ``msba_cycles``
     - 177
     - 161
     - 164
   * - ``msba_cycles_last_four``
     - 182
     - 165
     - 175
   * - ``msba_cycles_last_eight``
     - 198
     - 168
     - 189
   * - ``msba_cycles_bank0_sets``
     - 186
     - 166
     - 167

The bank latency stays 3 for every bank, with a spread of 0. The throughput
bench sends these frames on further seeds, the spread frame a second time
with the holes of its first frame, and frames whose agreements are all even
with window starts off the 128-SN boundaries, and every one of its frames
took at most 176 cycles on the RTL of ``7dbbdd7`` (Shoreline-BAM
verification, Throughput bench).

At ``LANES`` = 4, the delivered value, the limit of 180 cycles holds the count
that ``FRAME_CYCLES`` gives, from the acceptance of the first beat to the later
of the frame's last scoreboard write and the last of its records written into
the retry queue, and not the cycle in which the last record leaves on
``rty_*``, which also depends on ``rty_ready``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - Core
     - ``clk``
     - 1041.667 ps (960 MHz), three times the 320 MS/s sample clock
     - 10 ns
   * - APB
     - ``pclk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 10 ns

Setup uncertainty is 31 ps and hold uncertainty 10 ps on every clock in both
modes, with 5% OCV derates early and late. In ``shift``, ``scan_en`` and
``test_mode`` are held at 1, and 16 chains shift at 100 MHz. A chain never
mixes ``clk`` and ``pclk`` without a lockup latch.

Every APB access to a core register crosses with a four-phase request and
acknowledge handshake through two-stage synchronizers. The request (write,
address and data) is held stable in ``pclk`` registers from before the request
rises until the acknowledge is seen, and the response (read data and error) is
held in ``clk`` registers from before the acknowledge rises until the request
falls.

Resets and initialisation
-------------------------

Each domain has its own reset, ``rst_n`` for the core and ``presetn`` for APB.
Both are sampled by a two-stage synchronizer on their own clock, for assertion
and release alike, so every output changes on a clock edge. ``test_mode`` holds
the synchronizers' outputs released.

Core reset. On the first edge after the synchronized reset falls, the port
registers close: ``rx_tready``, ``txr_ready`` and ``rty_valid`` are low from
that edge on. One edge later the logic behind them resets, so no port accepts a
transfer while that logic is in reset. Queued records, users in flight and
counters are lost. After release, an init sweep writes zeros to all 256 rows of
the sixteen banks, the station map and both context banks in parallel. Until it
ends, the ready outputs stay low and ``rty_valid`` stays low, and afterwards
the parser discards beats until one carries the start-of-frame flag.
Configuration registers return to their reset values.

APB reset. ``presetn`` resets only the APB side of the crossing. The core keeps
running, with its configuration, agreements and counters unchanged. An access
in flight when ``presetn`` falls is lost on the APB side. If its request had
already reached the core, a write there takes effect and a read has no effect.
The APB side starts its next request only after the acknowledge of the last
one has fallen. An access that starts in the first ``pclk`` cycles after
``presetn`` rises, while the synchronizer still holds the APB side in reset,
waits with ``PREADY`` low and is then served like any other.

APB accesses to core registers during a core reset, during the sweep and in
the first ``pclk`` cycles after the ports open, and accesses in flight when
the core reset begins, end as the Shoreline-BAM interface gives in its
section Meeting on one resource.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 4 ``clk`` periods
     - The first synchronizer stage must sample it low at least once, with
       margin for a pulse that starts just after an edge
   * - ``presetn``
     - 4 ``pclk`` periods
     - The same for the APB synchronizer

The ports close on the third ``clk`` edge after ``rst_n`` falls, while the
synchronizer and the port stage pass the reset on. The logic behind them is
held in reset from the fourth edge and takes its reset values on the fifth.
The APB side takes its reset values on the third ``pclk`` edge after
``presetn`` falls. Each reset then holds for as long as it stays low. Shorter
pulses of one to three periods were seen to work in the register block's own
tests, but are not promised.

The core's ready status reaches the APB side through a synchronizer, and the
sweep keeps it low for over 256 ``clk`` periods, far longer than that
synchronizer needs, so a core reset of minimum length is always seen there.

RTL freeze
----------

The RTL is frozen at commit ``a87a7d5``. The outline is fixed from that RTL's
synthesized cell area (``make synth``, 101,664 cells of 15,463.0 um2, with
25,982.9 um2 of macros) at 50% utilization of the L:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Box (die), width x height
     - 362.988 um x 279.180 um
   * - Die area
     - 101,339.0 um2
   * - Notch
     - 145.206 um x 125.550 um, from (217.782, 153.630)
   * - Area of the L
     - 83,108.4 um2
   * - Utilization of the L at synthesis
     - 49.9%

Shoreline-BAM floorplan derives these figures. After the freeze, a change to
the RTL needs a reason from a report, a review or a failing test, and the
commit that makes it says which.

The outline stays as fixed here, so a later change of the RTL moves the
utilization of the L. The floorplan check holds it at synthesis between 47%
and 55%. Release 2.0's record logic, fourth lane and later mends raise it
from the 50% of the freeze to 54.3% at synthesis (run records "Record rate"
and "Layout of the release 2.0 mends").

Changes made after the freeze:

- After a drop at the retry limit, a hand-back of the MPDU at ``u2`` in the
  same user counts 1 in the context and in its retry record, because ``u2`` is
  then the window start (failing case ``limit_drop_next_count``).
- ``TEARDOWN`` ends only once no record waits in the collector, the retry
  queue or the port register, so that every record of the agreement has left
  before software can reuse its number (failing case ``teardown_records``).
  ``SETUP`` and ``CONTEXT_WRITE`` wait the same way, so that no window notice
  of the old context leaves after them (fourth review, case 2).
- The window FIFO holds 36 notices rather than 32, because its ready leaves
  room for a notice in flight, and 32 entries stalled a 32-user frame with
  ``rty_ready`` held low (fourth review, throughput case).
- Bit 133 of a record is the ``window`` flag and the serial is bits 132:128,
  modulo 32. Window notices wait in a window FIFO and leave on the
  retry port as window records, so the TX MAC can follow the block's window
  start (goal ``tx_window_start``).
- The register ``FRAME_CYCLES`` gives the cycles from a frame's first beat to
  its last scoreboard write or record written into the retry queue, because
  the throughput figures are counted to the last scoreboard write and record
  written into the queue, which only the block can see.
- A transmit set waits while a lookup word for its bank is queued, for
  ``bench_msba_cycles_bank0_sets`` (193 against 180).
- The lookup reads the next user's map entry and context before taking its
  bitmap, for ``bench_msba_cycles_last_four`` (182 against 180).
- A set gives way to queued lookup words for at most 15 cycles, because the
  wait added above had no bound (35 cycles in the workload run).
- The parser's output register copies only the first two quarters of a
  user's bitmap (512 bits). The last two quarters stay in the assembly buffer
  until the lookup takes the user, and the next user's chunks for them wait
  until then. This recovers area and power for release 1.1 (run record "Area
  and power recovery", 506 registers fewer at synthesis) with every workload
  figure and the stage counts unchanged.

Release 1.2
-----------

Release 1.2 changed release 1.1 after release as a metal-only ECO on
release 1.1's routed database. Each stays buildable from its own commit
(README, Release). From release 2.0 on, the sources hold release 1.2's
function but for retry limits 1 and 0 (Release 2.0, Judging at the retry
limit), so its rules below are the block's rules and release 1.1's are
history. The changes were these:

- Retry limit. Release 1.1 drops the window-start MPDU when ``base + 1``
  exceeds ``CONFIG.retry_limit``, release 1.2 when ``base + 1`` reaches it
  (BlockAck user). In IEEE Std 802.11, Part 11: Wireless LAN Medium Access
  Control (MAC) and Physical Layer (PHY) Specifications, the MIB attributes
  ``dot11ShortRetryLimit`` and ``dot11LongRetryLimit`` give the number of
  transmission attempts of a frame before its failure is indicated. A TX
  queue manager that programs ``retry_limit`` from them got one transmission
  too many from release 1.1 for every MPDU that reached the limit. With the
  reset value of 7, an MPDU could be handed back seven times and so sent
  eight times.
- ``ID`` reads 0x0BA7_0002, against 0x0BA7_0001 in release 1.1, so that
  software can tell the two rules apart. Software gets the same number of
  transmissions from release 1.1 by setting ``retry_limit`` one below the
  standard's limit.

The drop record of such an MPDU carries ``limit - 1`` rather than the limit
(Retry record), and the record park applies from ``base + 1`` at the limit
(Stalls and bypasses). Release 1.2 left the retry of ``u2`` in the user that
dropped ``u1`` as it was, at every limit.

Release 2.0
-----------

Release 2.0 is a full-layer release of release 1.2's function that writes
retry records at the rate at which the collector finds them, so that every
hole distribution of the testbench meets 180 cycles (Fixed stages and
throughput). Ports, the record layouts, the register map and ``ID``,
``FRAME_CYCLES``, the queue's capacity of 64 records and the stage counts of
an idle block (18 fixed stages and a bank latency of 3) are those of release
1.2. So are the ordering rules, except that a transmit record is dropped once
a window move that the TX MAC has not yet taken passes it, and waits for a
user of its agreement in flight (Transmit record). Its function also differs
from release 1.2's at the retry limit (Judging at the retry limit).

We traced release 1.2's frames over 180 cycle by cycle before the change.
They lost their cycles in three ways:

- With one hole in every word of the last eight users (198), each of the 64
  words has one record and one clear, and both left at one a cycle, so both
  rates bound together. The collector's buffer then filled and the lookup ran
  out of credits.
- With a hole in every half-word of the last four users (182), 34 records
  were written at one a cycle.
- The spread frame sent again with the holes of its first frame (186) and the
  bank-0 frame (186) lost lookup words. The dispatcher refused them mostly
  because a hand-back clear had taken or closed their bank. An earlier frame
  leaves each window start at its first hole, so the clear of a user's
  window-start MPDU issues 8 or 9 cycles after its word, onto the banks that
  the next two users are issuing. The lookup pushes two words a cycle against
  the 1.94 needed, so a lost word was never made up. The fetch stage's waits
  for the bitmap register and for a context read fell while the word stage
  was full anyway.

Retry queue
~~~~~~~~~~~

The queue is a ring of 192 words of 64 bits over its three two-port macros.
Word ``i`` lies in macro ``i mod 3`` at row ``i div 3``, so any three
consecutive words lie in three macros and can be written or read in one
cycle. A record whose map holds at most ``SHORT_POSITIONS`` set bits (``K``,
2 as built) is stored in a short form of one word, which lists the positions
of those bits. Any other record is stored in a full form of three words. The
collector writes up to three words a cycle, which hold up to three short
records or one full one.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - Short
     - 63:41
     - Header with kind (63), agreement (62:54), block (53:49),
       retry_count (48:46) and serial (45:41)
   * - Short
     - 40
     - Form, 1
   * - Short
     - 39:37
     - Count of positions, 1 to ``K``
   * - Short
     - 36:30
     - Position 1, zero when the count is 1
   * - Short
     - 29:23
     - Position 0, the lowest set bit of the map
   * - Short
     - 22:0
     - Zero
   * - Full, first
     - 63:41
     - Header, as in the short form
   * - Full, first
     - 40
     - Form, 0
   * - Full, first
     - 39:0
     - ``map[127:88]``
   * - Full, second
     - 63:0
     - ``map[87:24]``
   * - Full, third
     - 63:40
     - ``map[23:0]``
   * - Full, third
     - 39:0
     - Zero

The ``window`` flag is not stored, because window records never enter the
ring. With a larger ``K`` the positions take seven bits each from bit 36
down, and the format has room for up to 5.

The queue holds at most 64 records of either form, counted as records, so
its capacity and its full rule are those of release 1.1, and 192 words always
suffice. It takes a group of words only when the records that the group
starts still fit. A flag in flip-flops for each word marks the start of a
short record. The head always lies on the start of a record, so its flag sets
the step of one or three words without waiting for read data. A read takes
the three words at the head, except that a short record reads only its own
macro, because the words behind it may be written in the same cycle and the
macro gives undefined data for a read of the row being written. A short
record is expanded to 152 bits through ``K`` decoders of 7 to 128 bits ahead
of the output register, so records still leave on ``rty_*`` at one a cycle.
The idle latency from the write to ``rty_valid`` is unchanged.

``K`` is 2. Of the 287 records of the six traced frames, 236 had one set bit,
42 two, 2 three and 9 from 7 to 10, and those nine all came from the last
user with 64 holes. ``K`` = 2 leaves those nine in full form, and 3 to 5
would still leave seven. Two positions need only the first and the last set
bit and a count up to two, which is the cheapest and shallowest encoder in
the collector and decoder in the queue.

Collector
~~~~~~~~~

The collector still judges two returned words a cycle. Its hand-back stage
keeps, for each word of the pair, the next record and the part of the word
that it covers, and encodes one record of each word a cycle, so two records
a cycle are encoded. Every encoded record enters a spill of three entries in
order, and the offer register to the queue takes whole records from its
front, one full record or up to three short ones. Records that do not fit,
such as two full records of one word or the four records of a word that spans
two blocks, wait there in order, and the records of later users wait behind
them. The next pair is encoded only while two spill entries are free.

Each word with holes still has one hand-back clear, shared by its records.
Clears wait in order in a clear queue of four entries, and the dispatcher
sees every one that has not issued. A clear that issues ahead of an older
one keeps its entry until the older ones have issued, and entries leave the
queue from its head. A pair enters the hand-back stage only when the clear
queue has room for both its clears, which are sent as it enters. A record is
offered to the queue only once its word's clear has left the clear queue, so
a clear still issues no later than the first record of its word, and
records leave in the order of their clears, except that a parked record
lets the later records of its own user pass it (Stalls and bypasses). A user's context write and window
notice wait until its clears have left the clear queue and its records are in
the queue, so they follow its records as before, and no user with clears
writes its context while an older user still has a clear in the queue. The collector's stage counts
in an idle block are those of release 1.2 (Shoreline-BAM interface,
Latency).

The collector buffer grows from 24 to 32 words (``COLLECTOR_CREDITS``), and
the lookup's credits with it, because words wait there while the clears
ahead of them wait for a lane (Stalls and bypasses). The buffer takes up to
four returns a cycle, one a lane.

The counters ``RETRY_RECORDS`` and ``DROP_RECORDS`` take one event a cycle,
so the collector counts records written together over the following cycles
(Shoreline-BAM interface, Registers).

Dispatcher and lanes
~~~~~~~~~~~~~~~~~~~~

The dispatcher issues the oldest clear first, then up to three lookup words,
then the younger clears in any order, then the sets (Dispatcher sources). The
oldest clear keeps the top priority while other clears wait, because clears
that wait fill the clear queue, which stops the collector's hand-back stage
and then the lookup's credits. The younger clears rank below the lookup words
and keep off their banks, because the review of the change showed that two
clears a cycle at the top would leave the lookup one lane of three in the
last eight users (Shoreline-BAM design review, Release 2.0 review). The third
lookup word makes up the words that clears take from the lookup, as above.

With every agreement of one parity, all words and clears meet in banks 0 to
7. With one hole in each word of the last eight users, the clears then need
about half the bank time beside the lookup, so they are taken in any order,
up to four a cycle, wherever the lookup leaves a bank. With few holes spread
over every user, a clear alone in the clear queue gives way for up to two cycles
rather than take the bank of the lookup's next word.

``LANES`` goes to 4, the planned value. Two clears and two lookup words, or
a clear and three words, then each get a lane. The dispatcher reads the bank
rule from D0 itself instead of a 16-entry history register, which keeps the
same behaviour with 144 flip-flops fewer.

Lookup
~~~~~~

The lookup offers the dispatcher a third word (Stalls and bypasses), while
its word stage still pushes two a cycle. The fetch stage holds
the context that it has read, so a collector write to another agreement of
the same context bank no longer makes it read again, as it did in release
1.2. The trace showed that wait hidden behind a full word stage, so this
changed no count of the testbench's frames.

The front stage likewise holds the hit and the agreement of the station map
entry that it has read. The map macro's read data is good only in the cycle
after the read (the kit's model drives it unknown on every edge without a
read), and a user waits in the front stage while the fetch stage is busy.
Release 1.2 decoded the entry from the macro's output in every cycle, so a
user that waited there took whatever the output held when it moved on.

The lookup keeps two bitmap registers, as in release 1.2. A third was built
and measured. It gave the same figures in the testbench and left the worst
frame of the throughput bench at 178 cycles, so its 1,024 registers were
removed. The wait of the fetch stage for the bitmap register stays (Stalls
and bypasses).

Judging at the retry limit
~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``base + 1`` is at or past the retry limit, the MPDU at ``u1`` is
dropped, and its place cleared, only when its bit is set (BlockAck user).
Releases 1.1 and 1.2 put the place of ``u1`` into the drop record's map and
into the clear even when the bit was clear, that is while its retransmission
was pending. The drop record then carried an extra map bit, and the clear
could erase the set of the retransmission. Release 1.2 showed it at a limit
of 1, where the testbench's ``random`` run failed on 17 of the seeds 1 to
100 (Shoreline-BAM verification, Random run over 100 seeds). Release 1.1
reaches the case only at a limit of 0, which that run never writes, so it
passes those seeds. Release 2.0 passes all 100.

At limits 1 and 0 release 2.0 retries nothing (BlockAck user). Release 1.2
dropped ``u1`` and then retried the MPDU at ``u2`` in the same user with count
1, so that MPDU was sent once more than the limit allows, and the window
moved only as far as ``u2``. The slot table keeps ``e + 1`` in place of
``u2`` at these limits, and the finish stage writes it as the window start.
The judge moves the whole retry range into the drop bits, which the records
place by the old window's blocks. That is exact while ``u1`` lies less than 1,024 SNs
past ``ws``, because every SN of the range that is not read as passed then
lies in ``[ws, ws + 1024)``. When ``u1`` lies further on, no SN of the range
can share a block with a passed SN, so the range keeps the blocks of the
retry records and those records are written as drops.

Size
~~~~

At commit ``2ce372b``, with four lanes, ``K`` = 2 and the third bitmap
register, synthesis gave about 128,000 cells and 31,956 registers. The
utilization of the L on the fixed outline is given under RTL freeze.
