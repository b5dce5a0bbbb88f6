Shoreline-BAM interface
=======================

This is what an integrator and a testbench see of ``bam``: its ports, its
registers, and what happens when two requests meet on one address or resource.
The function behind it is in Shoreline-BAM specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 960 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rx_tvalid``, ``rx_tready``
     - in, out
     - 1, 1
     - ``clk``
     - RX stream handshake
   * - ``rx_tdata``
     - in
     - 256
     - ``clk``
     - Frame octets, octet ``k`` of a beat on bits ``8k+7:8k``
   * - ``rx_tkeep``
     - in
     - 32
     - ``clk``
     - Valid octets, contiguous from lane 0
   * - ``rx_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of the frame
   * - ``rx_tuser``
     - in
     - 16
     - ``clk``
     - Start of frame, FCS error and transmitter AID, on the first beat
   * - ``txr_valid``, ``txr_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Transmit record handshake
   * - ``txr_data``
     - in
     - 64
     - ``clk``
     - Transmit record
   * - ``rty_valid``, ``rty_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Retry record handshake
   * - ``rty_data``
     - out
     - 152
     - ``clk``
     - Retry, drop or window record
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - ``pclk``
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - ``pclk``
     - APB completion and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 
     - Scan shift enable, test mode (0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``, ``pclk``
     - Scan chains

Every stream port follows AXI4-Stream and valid/ready rules: a transfer
happens on a rising edge of ``clk`` with valid and ready both high, and valid
with its data is held until then. ``rty_valid`` never falls without a transfer,
except at a core reset.

``txr_ready`` is driven from registers. The block takes a transmit record
whenever its input register will be free at the next edge, which keeps up
with one record every other cycle and takes two in three cycles back to back
while no record waits for a user of its agreement. While one does, the port
takes one record every other cycle, and it closes when a second such record
reaches the input register. ``txr_ready`` is also low after a window advance
until its clears have issued, and while the set buffer has no room (Meeting
on one resource).

Release 2.0 keeps every port and record layout of release 1.2. The retry
queue still holds up to 64 records, and stops the collector when full, as
before. Inside, a record whose map has one or two set bits is stored in a
short form of one queue word, but that form never reaches the port. Every
record leaves on ``rty_data`` as the 152-bit record of the specification
(Shoreline-BAM specification, Retry record), at most one a cycle. The TX
queue manager sees the records of a frame's last users arrive sooner,
because the block now writes them into the queue as fast as it finds them.
At retry limits 0 and 1 it gets drop records where release 1.2 retried the
MPDUs behind the window start, and the window moves past the acknowledged
edge (Shoreline-BAM specification, BlockAck user). On the transmit port, release 2.0 takes records at two in
three cycles back to back, holds a record while a user of its agreement is in
flight and lets records of other agreements pass it, lets a user's words
issue only after the records of its agreement taken before it, and drops a
retransmission that a window move has passed (Meeting on one resource).

Registers
---------

Registers are 32 bits wide. Every register but ``ID`` lives in the core domain
and is reached through the crossing. An access to an address not listed ends
with ``PSLVERR`` and has no effect. A write to ``ID``, ``STATUS`` or
``FRAME_CYCLES`` ends with OKAY and has no effect.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0BA7_0002
     - Block identifier, answered on the APB side. Release 1.1 reads
       0x0BA7_0001
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``ready`` (sweep done), bit 1 ``busy`` (command running)
   * - 0x008
     - ``CONFIG``
     - RW
     - 0x7
     - Bits 2:0 ``retry_limit``, transmissions of the window-start MPDU.
       Bits 31:3 read as zero
   * - 0x010
     - ``COMMAND``
     - RW
     - 0
     - Bits 3:0 opcode, bits 16:8 index, bits 22:20 word. Writing starts the
       command. Reading returns the opcode, index and word of the last
       command written, other bits zero
   * - 0x020 to 0x02C
     - ``DATA0`` to ``DATA3``
     - RW
     - 0
     - Command data, ``DATA0`` holding bits 31:0
   * - 0x040
     - ``FRAMES``
     - RO, write clears
     - 0
     - BlockAck frames that reached their BA control field
   * - 0x044
     - ``FRAMES_BAD``
     - RO, write clears
     - 0
     - Frames discarded or cut short: FCS error, type, length, truncation
   * - 0x048
     - ``USERS``
     - RO, write clears
     - 0
     - Users applied
   * - 0x04C
     - ``USERS_UNKNOWN``
     - RO, write clears
     - 0
     - Users with no valid agreement
   * - 0x050
     - ``RETRY_RECORDS``
     - RO, write clears
     - 0
     - Retry records written into the queue
   * - 0x054
     - ``DROP_RECORDS``
     - RO, write clears
     - 0
     - Drop records written into the queue
   * - 0x058
     - ``TRANSMITS``
     - RO, write clears
     - 0
     - Transmit records of the transmit kind, also those dropped because a
       window move passed them
   * - 0x05C
     - ``ADVANCES``
     - RO, write clears
     - 0
     - Window advances applied
   * - 0x060
     - ``TXR_BAD``
     - RO, write clears
     - 0
     - Transmit records of a reserved kind, and advances for an agreement that
       is not valid or does not match
   * - 0x064
     - ``FRAME_CYCLES``
     - RO
     - 0
     - Bits 15:0: cycles of ``clk`` from the acceptance of the first beat of
       the last BlockAck frame to the later of its last scoreboard write and
       the last of its records written into the retry queue, at most 65,535

``ID`` tells the releases apart, because at limits 1 to 7 release 1.1 sends
the window-start MPDU once more before it is dropped (Shoreline-BAM
specification, BlockAck user and Release 1.2).

Counters wrap at 2^32. A write of any value clears a counter. An event in the
same cycle as the clearing write is counted, so the counter reads 1 after it.
``RETRY_RECORDS`` and ``DROP_RECORDS`` count one record a cycle, while up to
three records can be written into the queue in one cycle, so after a burst
they can trail the queue by up to about 64 cycles. They catch up at one a
cycle, so no record goes uncounted.

``FRAME_CYCLES`` follows the last frame that reached its BA control field. It
counts from the edge that accepts the frame's first beat. Every scoreboard write
of the frame's users writes the register: a word operation or a hand-back clear,
each counted at the edge on which the bank writes it, three edges after it was
issued at D0. So does every record of theirs, at the edge that writes it into
the retry queue. The register therefore holds the frame's figure once its last
user has ended, and a read while the frame is still inside gives the count so
far. The figure is exact, and no bound from the slot release is used. Window
notices and transmit sets are not counted. Once the next frame reaches its BA
control field, writes of the earlier frame no longer count, and a frame with no
applied user leaves the register as it was.

Commands
~~~~~~~~

Software sets up agreements and inspects the tables through commands. It writes
``DATA0`` to ``DATA3`` where the command needs data, then ``COMMAND``, then
polls ``STATUS.busy`` until it falls. A command that reads leaves its result in
``DATA0`` to ``DATA3``. Commands run in order with BlockAck users and window
advances in the lookup, so a command on an agreement that holds a slot waits
until the slot is free, and users behind it wait for the command.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Index
     - Data
   * - 1
     - ``MAP_READ``
     - map row ``AID[7:0]`` in index bits 7:0, bit 8 ignored
     - row read into ``DATA0`` to ``DATA3``
   * - 2
     - ``MAP_WRITE``
     - map row in index bits 7:0, bit 8 ignored
     - row from ``DATA0`` to ``DATA3``
   * - 3
     - ``CONTEXT_READ``
     - agreement
     - context read into ``DATA0`` (bits 31:0) and ``DATA1``, ``DATA2`` and
       ``DATA3`` cleared
   * - 4
     - ``CONTEXT_WRITE``
     - agreement
     - context from ``DATA0`` and ``DATA1``
   * - 5
     - ``SETUP``
     - agreement
     - context from ``DATA0`` and ``DATA1``, and the agreement's eight
       scoreboard words cleared
   * - 6
     - ``TEARDOWN``
     - agreement
     - context written as zero, and the eight words cleared
   * - 7
     - ``SCOREBOARD_READ``
     - agreement, with the word in bits 22:20
     - word read into ``DATA0`` to ``DATA3``

``CONTEXT_WRITE``, ``SETUP`` and ``TEARDOWN`` end only once the retry
queue, its output register and the window FIFO are empty and no record waits
in the collector, so that every record and window notice of the agreement,
which carry only its number, have left on ``rty_*`` before ``STATUS.busy``
falls. Records of users that come after the command also hold it, so under
steady traffic the command can stay busy. Software can then set the number up
again for another station. While ``rty_ready`` is held low, such a command
stays busy.

A write to ``COMMAND`` while ``busy`` is high, or with another opcode, ends
with ``PSLVERR`` and has no effect. Writes to ``DATA0`` to ``DATA3`` while
``busy`` is high end with ``PSLVERR``.

Meeting on one resource
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A set and a clear on one bit in one operation
     - The set wins: the bit is 1
   * - A set and a clear on one word in one cycle, different bits
     - Merged into one operation, both applied
   * - A transmit record for a bit that a BlockAck in flight acknowledges
     - Order free: the record may land before or after the clear. The TX MAC
       must not send such a record, because it retransmits only after a retry
       record
   * - A transmit record and a user, advance or command of its agreement
       holding a lookup slot
     - The record waits in the dispatcher's parked stage until the slot is
       free. Records of other agreements pass it. A second record that must
       wait stays in the input register, and ``txr_ready`` is low until the
       first has left
   * - A transmit record whose SN a window move has passed, offered on
       ``txr_*`` no later than the edge at which the move's window record is
       taken on ``rty_*``, however long it then waits for ``txr_ready``
     - Dropped: it sets no bit and is counted in ``TRANSMITS``. The move to
       the new start ``m`` passes SN ``s`` when ``(m - s) mod 4096`` is 1 to
       2,048 (Shoreline-BAM specification, Transmit record)
   * - The same record first offered after the edge that took the window
       record
     - Not checked. The TX MAC must not send it, because it drops a pending
       retransmission once a window record passes it
   * - A user or advance, and a transmit record of its agreement taken
       before the user took its slot
     - The user's words wait until the record has issued its set or been
       dropped, so the set lands before them and the user judges the bit with
       the set applied. The record does not wait for the user's slot
   * - A transmit record right behind a window advance
     - ``txr_ready`` stays low until the advance's clears have issued, so the
       set lands after them
   * - Two users of one agreement, in one frame or in two
     - The second waits in the lookup until the first has given back its slot,
       and is then applied to the context that the first wrote
   * - A window advance for an agreement with a user in flight
     - The advance waits in the lookup, and ``txr_ready`` stays low meanwhile
   * - A command on an agreement (context, setup, teardown, scoreboard) while a
       user of it is in flight
     - The command waits until the user's slot is free, then runs
   * - ``MAP_WRITE`` while users are in the lookup
     - Users ahead of the command in the lookup use the old row, users behind
       it the new one
   * - The retry queue full, with 64 records
     - The collector stops, and back-pressure reaches ``rx_tready`` through the
       lookup and the parser. No record is lost. Transmit records are still
       taken while the dispatcher has room, except after a window advance,
       whose words need collector credits, and behind a second record whose
       agreement has a user in flight. In both cases ``txr_ready`` can stay
       low until the queue drains. The TX side must therefore never make
       ``rty_ready`` wait for ``txr_ready``
   * - A window notice waiting while records are in the retry queue
     - The records leave first. The notice leaves once the queue has no record
       stored, being read or in the skid register, so under a steady stream of
       records it waits, and it always leaves after its own user's records
   * - A core reset during an APB transfer across the crossing
     - The transfer ends with ``PSLVERR``, or completes normally if the APB
       side saw the core's acknowledge before the reset cleared it. The read
       data of such a transfer is the register's value before the reset. A
       write that reached the core took effect in either case, and the reset
       then clears it
   * - An APB reset during a transfer across the crossing
     - The APB side forgets the transfer. A write that the core had already
       taken takes effect, a read has no effect
   * - An APB access to a core register while the core is in reset or in its
       sweep, and for up to three ``pclk`` cycles after the ports open
     - ``PSLVERR``, no effect

Latency
-------

A compressed BlockAck with a 64-bit bitmap and one hole, sent to an idle block,
gives its retry record 21 cycles after the frame's last beat is accepted, for
every bank (bench run ``bank_latency``, commit ``a87a7d5``). Of these, 3 are
the bank access latency from D0 to RD, and the other 18 are fixed stages that
every bank shares:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Parser, from the acceptance of the beat after the one in which the
       bitmap's last 32 octets start (all of a shorter bitmap), or of that
       beat when it carries ``rx_tlast``, to the user offered to the lookup
     - 3
   * - Lookup, from the user offered to its first word offered (the user is
       taken at the next edge)
     - 6
   * - Dispatcher, from the offered word to D0
     - 1
   * - Return, from RD to C4
     - 1
   * - Collector, from C4 to the record written into the queue
     - 5
   * - Retry queue, from the write to ``rty_valid``
     - 2

Release 2.0 keeps each of these counts, and the same run gave 3 for every
bank on its RTL (commit ``2ce372b``).

The record's hand-back clear is issued into D0 one cycle before the record is
written, and its bank writes it two cycles after the record, at the edge on
which ``rty_valid`` rises. A one-hole frame of this run therefore ends there,
and its ``FRAME_CYCLES`` equals the count from the first beat to the rise of
``rty_valid`` (21, the frames being one beat long). The edges were traced on
the RTL of commit ``e25edc8`` in the same run.

The testbench takes ``bank_latency`` as the port-to-port count less these 18
cycles. The frames of this run are 32 octets, one beat with ``rx_tlast``.

The parser takes a beat in only once the next beat has been accepted or the
beat carries ``rx_tlast``. A compressed BlockAck of 40 octets with a 64-bit
bitmap and one hole therefore gives its record 22 cycles after its first
beat when the second beat follows at once. A bitmap whose last 32 octets
start at octet 30 of a beat costs one beat more, because the four octets
that must follow it end in the beat after next.

The stage counts above are for a compressed BlockAck and for the first user
of a Multi-STA BlockAck. A later user of a Multi-STA frame can reach the
lookup later, because the parser reads at most one user header and one
bitmap chunk of up to 32 octets a cycle, and offers a user only once the
lookup has taken the one ahead. The lookup pushes each user's eight words at
two a cycle, so it takes a run of users at about one every four cycles.

The throughput limits of the specification hold the count of ``FRAME_CYCLES``,
not the cycle in which a frame's last record leaves on ``rty_*``, which also
depends on ``rty_ready``.
