Shoreline-BAM verification
==========================

We check ``bam`` at its ports with one self-checking testbench, ``bam_tb``,
written from the specification and the interface document (Shoreline-BAM
specification, Shoreline-BAM interface) and not from the RTL. The bench reads
only the ports of ``bam`` and the field positions of ``bam_pkg``. It drives
the RX stream, the transmit records, the retry port and APB, predicts every
retry record, counter and table entry with a reference model, and prints the
throughput and bank-latency figures that sign-off reads. Two more tops extend
its environment: ``bam_throughput_tb`` sends the workload's frames on further
seeds and frames of even agreements (Throughput bench), and
``bam_directed_tb`` runs short directed cases (Directed bench). Unit benches
check the retry queue, the collector, and the dispatcher with the banks, each
on its own (Unit benches).

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/bam_tb.sv``
     - Top module: the design as ``dut``, clocks, port checks on clock edges
       and unknown values, and the copies of the design's inputs
   * - ``tb/bam_tb_if.sv``
     - Interface between the checking classes and the top module
   * - ``tb/bam_env_pkg.sv``
     - Environment class: RX, transmit, retry-port and APB drivers, the
       monitor, the record scoreboard, commands, resets and the watchdog
   * - ``tb/bam_tb_tests.svh``
     - The scenarios, one task per run, included into the environment
   * - ``tb/bam_frame_pkg.sv``
     - Compressed and Multi-STA BlockAck frames, built octet by octet
   * - ``tb/bam_ref_pkg.sv``
     - Reference model

The checking code lives in classes inside packages, so Verilator builds the
bench in about 15 s. The classes drive the design's inputs through the
interface, and the top module copies them onto the ports at the falling edge
of their clock. We do this because Verilator did not wake the logic behind an
input that a class writes through a virtual interface: with the RTL as Yosys
reads it, the parser never saw ``rx_tuser`` change, and every run failed
before a mutant was switched on. The copies change nothing at the rising
edges, where the design samples.

Between frames the RX driver leaves a beat that looks like the first beat of
a frame (first octet 0x94, start-of-frame flag, full ``rx_tkeep``) on the
stream with ``rx_tvalid`` low, which the block must ignore.

A run passes when it ends with ``BENCH PASS``. Every check that fails prints
``ERROR`` and turns the last line into ``BENCH FAIL``. A watchdog ends a run
that hangs.

Design assertions
-----------------

The RTL carries concurrent assertions that are disabled while the unit's own
reset is low (``disable iff (rst_n !== 1'b1)``). That reset is a register
of the design, at the end of the core reset staging of the specification
(Shoreline-BAM specification, Resets and initialisation): two synchronizer
stages, the port stage and the logic stage. From a random start state it can
hold 1 until the reset has passed all four, so the assertions would judge the
random state on the first edges, before reset has acted.

The top module therefore turns the design's assertions off at time 0
(``$assertoff`` on ``dut``) and on again on the eighth ``clk`` edge after the
bench drives ``rst_n`` low, which is four edges after the logic stage resets.
The first reset lasts 8 ``pclk`` periods (about 77 ``clk`` periods), so the
assertions are back on long before it ends. In the three reset runs ``rst_n``
may last only its minimum of 4 ``clk`` periods (see Resets), and the
assertions then come back on early in the sweep. They stay on for the rest of
every run, so every later reset, in mid-traffic or otherwise, is judged once it
acts. The plusarg ``+assert_on_edge=N`` moves the edge, and 0 leaves the
assertions on from time 0. Both simulators build and honour the two calls.

Reference model
---------------

The model holds the 512 scoreboards, contexts, the station map, the
configuration, the command data and the counters, and applies the rules of
the specification as transactions:

- A BlockAck user is applied when the RX driver starts its frame. The model
  finds the agreement, works out ``s0``, the masked bitmap, the edge, ``u1``
  and ``u2``, reads every set bit first in the old window (a drop of SN
  ``ws + q`` when ``q = (p - ws) mod 1024 < min(j, n)``), then in the masking
  window, applies the retry limit to the MPDU at ``u1``, and writes the
  records and the context.
- Transmit records and advances are applied when the port accepts them. A
  transmit record of a valid agreement whose SN lies before the window start
  (the start is later than the SN, modulo 4,096) sets no place, and is still
  counted in ``TRANSMITS``.
- A user or an advance that moves a window start gives a window record with
  the new start and the count that the context then holds. An advance's record
  carries the serial of the last frame. Where that serial is in doubt (no frame
  yet since the core reset, a frame count still open, or a frame on the RX
  stream within 400 cycles of the advance), the serial is left out of the
  comparison.
- After a drop at a retry limit of 2 or more, a hand-back of ``u2`` in the
  same user carries count 1 in its retry record, and the context holds 1.
- At retry limits 0 and 1 nothing is retried. Every hand-back in ``[u1, e]``
  is a drop, in the drop record of its block. The drop record that holds
  ``u1`` carries ``base`` and every other drop record carries 0. When the
  user has an edge and ``u1 <= e``, the window moves to ``e + 1`` with count
  0, whether or not the place of ``u1`` was set.
- Commands are applied when ``STATUS.busy`` falls. When a ``TEARDOWN`` ends,
  no record or window record of its agreement may still be expected.
- ``FRAME_CYCLES`` is known to read 0 from a core reset until the first frame,
  and ``reset_core`` checks it after each reset.
- A core reset empties the model at the edge on which the logic behind the
  ports resets.

Each BlockAck user gives a set of expected records. The records of one user
may leave in any order, but all of them must leave before any record of a
later user, because users, words and records keep their order through the
lookup, the banks and the retry queue. A record that is not in the first
waiting set fails the run, and so does a record of a later user while an
earlier one still waits. Records are compared on all 152 bits. The serial
number, modulo 32, is predicted, not learned: the first frame that reaches its
BA control field after a core reset takes 0. Frames whose count is in doubt (a
bad first octet, a bad type, an FCS error) are settled from ``FRAMES`` before
the next frame.

Window records (bit 133 set) are kept apart. Those of one agreement leave in
the model's order. A user's window record must leave after every record of its
own user, and never ahead of the window record of an earlier user. Records of
later users may pass it, because the port takes a record from the queue before
a notice.

Beside the model, the bench counts every SN handed back on the retry port
(window records aside), so a case can demand that a hole leaves exactly once,
independently of the model.

The TX MAC side of the bench keeps the transmit rule of the specification
(Shoreline-BAM specification, Transmit record): every SN sent for a valid
agreement lies inside the window as the block keeps it. The block's start lies
between the model's start and the start at the last quiet point of that
agreement, so the bench demands that the SN lies inside both windows, and
fails the run with "bench broke the TX window rule" otherwise. Transmit
records for agreements that are not valid are exempt, because the block sets
their bits without a window check.

Case ``tx_window_start`` puts a TX MAC model in front of two agreements with
windows of 1,024. It knows each window start only from ``SETUP`` and from the
window records that it receives, sends new SNs only inside its own copy of the
window, and retransmits an SN only after a retry record for it. A recipient
model loses some MPDUs and answers with its own SSN, which lags the start in
about one BlockAck of three, and every third round sends a second BlockAck
right behind the first. Every transmit record is held to the model's window
as above, and at each quiet point the TX MAC's start must equal the block's.

Two outcomes follow from where a user stands inside the lookup, which the
ports do not show, and the bench allows for both. A transmit set lands ahead
of a user of its agreement when its record was taken before the user took
its lookup slot, and after the user otherwise (Shoreline-BAM interface,
Meeting on one resource), so the outstanding count of an agreement whose sets
meet a BlockAck in flight may include them or not, within a stated slack. A
``MAP_WRITE`` splits waiting users into those ahead, which use the old row,
and those behind, which use the new one.

Runs
----

The twelve runs are the ``plusargs`` of the bench entry in ``design.json``.
Each run reads back contexts, scoreboard words and counters at its quiet
points, and every run checks the handshake rules at every edge.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it covers
     - Design review and protocol models
   * - ``workload``
     - 32-user Multi-STA BlockAck with 1,024-bit bitmaps and transmit records
       every other cycle, five hole distributions, each with ``rty_ready``
       high and held low until the frame has ended, ``FRAME_CYCLES`` against
       the port (at most one cycle past the port count with ``rty_ready``
       high, since the last user has holes), throughput figures
     - First review 8, second review 2 and 4
   * - ``bank_latency``
     - A compressed BlockAck with one hole in the first word issued, once for
       each of the sixteen banks, bank latency and spread, and transmit
       records every other cycle into three words of each bank in an idle
       block, taken at that rate, ``FRAME_CYCLES`` of each one-hole frame
       against the rise of ``rty_valid``, and of frames that end in hand-back
       clears beside transmit sets against the port count
       (``frame_end_beside_sets``)
     - First review 9
   * - ``compressed``
     - Every bitmap length at unaligned starts and lagging and leading SSNs,
       random window searches, the edge and the first gap at each of the
       1,024 indices, drops at limit 0 with the second gap at each index
       (``second_gap_sweep``), window ends at every place of a word,
       bitmaps of 1,024 ones against every window size, ones just past the
       window's end with the edge in an earlier word, a TX MAC that keeps
       its window from window records (``tx_window_start``)
     - Window search, limit drop at limit 0
   * - ``window``
     - Wrap modulo 4,096, lagging SSN, SSN ahead, short bitmaps, retry limit
       with interleaved BlockAcks, retransmission pending across BlockAcks,
       mixed bitmap lengths, advances, passed bit under a full window, the
       TX window case, a limit drop beside retries in one frame, count 1 for
       ``u2`` handed back in the user that dropped ``u1`` at limit 3
       (``limit_drop_next_count``), drops at limit 0 with ``u2`` 1 to 400
       SNs behind ``u1`` (``limit_drop_gap_sweep``), a user of another
       agreement after a limit drop in each word of a full window
       (``limit_drop_then_other_user``), the last retry and the first drop
       at limits 0, 1, 2 and 7 (``limit_boundary``), ``u2`` after a drop at
       each (``limit_next_after_drop``), and a limit lowered below a count
       (``limit_lowered``)
     - First review 2, 4, 5, second review 6, C1, C2
   * - ``collisions``
     - Sets into a word in use, sets behind an advance, two users of one
       agreement, a second BlockAck behind a backlog (slow and closed retry
       port), a set behind a busy dispatcher and then an advance past it, sent
       at four points of the frame, an advance at 32 points behind a
       hand-back clear on the bank of its seventh word
       (``advance_behind_clear``), limit drops at limits 1, 2 and 7 whose
       ``u2`` record waits in the park at 2 and 7 (``limit_park_sweep``)
     - First review 1 and 3, C3
   * - ``queue_full``
     - Retry port held low through frames, transmit records of other
       agreements still taken, a 32-user frame with a hole in every word
       against a closed port, every hole handed back exactly once,
       ``FRAME_CYCLES`` holding 65,535 after a frame held up for 66,000
       cycles
     - First review 6, second review 1
   * - ``errors``
     - No start of frame, unknown users, ack type 1, bad octet, type and
       fragment number, FCS error, truncation, every length of the last beat,
       Multi-STA frames cut into the FCS, Multi-STA frames cut one octet into
       a TID info field and 256-bit bitmaps running one octet into an FCS
       that ends in a third beat (both at every word of a beat), start of
       frame mid-frame, reserved and mismatched transmit records, transmit
       records for agreements that are not valid
     -
   * - ``apb``
     - Registers after reset, unlisted addresses and opcodes, every command,
       counters, commands against traffic, a context write and a teardown
       waiting for a user, ``MAP_WRITE`` while users of the row wait, a
       teardown with records in the queue behind a closed retry port and the
       number set up again at once for another station (``teardown_records``)
     - Second review 3
   * - ``reset_core``
     - Core reset in mid-frame with the TX MAC still sending, records held
       in the queue and a command busy, APB reads and writes during the
       reset and the sweep, what the sweep clears, every port offered a
       transfer in the first cycle after a minimum reset, recovery
     - First review 7, second review 5
   * - ``reset_apb``
     - APB reset during a write across the crossing with core traffic
       running, the first access after it, commands running through it
     -
   * - ``reset_both``
     - Each reset alone and both together at minimum length, and each reset
       and both in every core cycle of a transfer across the crossing
     - First review 7
   * - ``random``
     - Constrained-random transmit records, BlockAcks and advances on 16
       agreements with random windows and retry-port patterns
     -

Retry limits 0 and 1
~~~~~~~~~~~~~~~~~~~~

At limits 0 and 1 the model writes no retry record (Reference model). These
cases run at those limits:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case, run
     - What is checked at limits 0 and 1
   * - ``limit_boundary``, ``window``
     - The first hand-back of the window-start MPDU is a drop with count 0,
       and the window moves to the edge plus one (20 SNs on) with count 0
   * - ``limit_next_after_drop``, ``window``
     - ``u1`` and ``u2`` both lost. ``u2`` leaves in ``u1``'s drop record
       with ``u1``'s count, which is 0 at both limits, and the window moves
       20 SNs on with count 0. The next hand-back of ``u2`` is tried at
       limits 2 and 7 only, since a dropped SN is not sent again
   * - ``limit_lowered``, ``window``
     - A count of 4 written at limit 7, then the limit lowered to 0. The next
       hand-back is a drop with count 4
   * - ``limit_drop_then_other_user``, ``window``
     - At limit 0, after a limit drop in each word of a full window, a user
       of another agreement whose first gap waits for its retransmission
       drops its second gap with count 0 and moves its window past its edge
       (11 SNs on) with count 0. Its SNs follow its window start, so each of
       the eight rounds hands back a new SN once
   * - ``limit_park_sweep``, ``collisions``
     - At limit 1 the record that holds ``u2`` is a drop with count 0, the
       window moves one past the edge with count 0, and nothing parks
   * - ``limit_drop_gap_sweep``, ``window``
     - At limit 0, ``u2`` 1 to 400 SNs behind ``u1``. The outcome comes from
       the model alone: ``u2`` is dropped beside ``u1`` and the window moves
       past the edge
   * - ``second_gap_sweep``, ``compressed``
     - At limit 0, the second gap at every index. The outcome comes from the
       model alone, as above

``random`` also sets a limit of 1 to 4 halfway through.

The RTL of ``346d3a5`` retried ``u2`` at limits 0 and 1. There the bench of
``c2d418d``, with memory models that keep their read data across idle edges,
fails three runs in these cases. ``compressed`` fails in
``second_gap_sweep`` with window records at ``u2`` where the model has the
edge plus one, and then meets its watchdog. ``window`` fails in
``limit_drop_gap_sweep`` with a retry of ``u2`` with count 1 where the model
has one drop record, then in ``limit_drop_then_other_user`` and
``limit_next_after_drop``. ``collisions`` fails in ``limit_park_sweep`` at
limit 1. In a scratch copy of the bench that prints every error, none of the
three said "bench broke the TX window rule".

Resets
------

The specification gives each domain its own reset and each reset a minimum
length, 4 ``clk`` periods for ``rst_n`` and 4 ``pclk`` periods for
``presetn`` (Shoreline-BAM specification, Resets and initialisation). The
three reset runs hold the design to that section and to the reset rows of
Meeting on one resource in the interface document. The monitor checks at every
edge that ``rx_tready``, ``txr_ready`` and ``rty_valid`` are low from the
fourth edge of a core reset until 256 edges after its end, and empties the
model on that fourth edge, so every record that was queued or in flight must
never leave.

Each run begins with its own reset at the minimum length. In ``reset_core``
``rst_n`` lasts 4 ``clk`` periods and ends while ``presetn`` is still low. In
``reset_apb`` ``presetn`` lasts 4 ``pclk`` periods and ends into a core still
in reset, so a ``CONFIG`` read right after it must end with ``PSLVERR`` and an
``ID`` read must answer. In ``reset_both`` both last their minimum from time
0. The netlist runs of sign-off and the four-state script start these runs
from random states, so the minimum length is tried from a random start there.
The bench's own runs on the RTL start from the simulator's default state.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Case
     - Run
     - Outcome checked
   * - Core reset in mid-frame (after 1, 12 and 30 beats), transmit records
       still offered, retry ready random, open and held low
     - ``reset_core``
     - Ports low from the fourth edge through the sweep, queued records never
       leave, counters, ``CONFIG``, ``COMMAND`` and ``DATA0`` to ``DATA3``
       back to their reset values, contexts, two map rows and one agreement's
       words read 0, sets taken after the sweep kept
   * - ``TEARDOWN`` busy when the core reset comes
     - ``reset_core``
     - ``STATUS`` reads 1 (ready, not busy) after the sweep
   * - APB reads of ``STATUS`` and writes of ``DATA0`` and ``DATA1`` during
       the core reset and the sweep
     - ``reset_core``
     - ``PSLVERR`` for every access started in the reset or the sweep, and
       the data registers read 0 afterwards
   * - APB reset during a ``DATA1`` write, 4 to 8 ``pclk`` periods long and at
       minimum length, with a frame and transmit records running
     - ``reset_apb``
     - ``DATA1`` holds the old or the new value, ``CONFIG``, contexts and
       counters unchanged, every predicted record leaves, and the core ports
       take transfers while ``presetn`` is low
   * - ``SCOREBOARD_READ`` running when ``presetn`` falls, its ``COMMAND``
       write finished or cut at a random point
     - ``reset_apb``
     - ``COMMAND`` reads the old or the new value, and when new, the command
       finishes and ``DATA0`` to ``DATA3`` hold the word
   * - Each reset alone and both together at minimum length, from a quiet
       block
     - ``reset_both``
     - Register reset values, scoreboard, context and counters cleared by a
       core reset and kept by an APB reset
   * - ``rst_n`` alone, ``presetn`` alone and both, at minimum length, in
       every ``clk`` cycle from 4 cycles before ``PSEL`` until 40 cycles
       after an undisturbed ``PREADY`` (58 cycles), reads of ``CONFIG`` and
       writes of ``DATA0`` alternating, 301 resets in all
     - ``reset_both``
     - No access lost in a core reset, ``PSLVERR`` for an access that begins
       after a core reset, read data only as before the reset, ``DATA0``
       after an APB reset either value and the new one for a finished write,
       register values afterwards

An access is also offered on every port in the first cycle after a reset
ends. The bench drives the inputs so that they are seen on the first rising
edge after the release.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Port
     - After
     - What happens, as checked
   * - RX stream, a BlockAck with start of frame, alone or behind a two-beat
       tail without it
     - Minimum core reset
     - ``rx_tready`` stays low through the sweep and rises 262 edges after
       ``rst_n`` rises. The tail is then taken and discarded without a count,
       and the frame counts in ``FRAMES`` and ``USERS_UNKNOWN``
   * - RX stream, the rest of a frame that the reset cut
     - Core reset in mid-frame
     - Held through the sweep, then taken and discarded until the next start
       of frame
   * - Transmit record
     - Minimum core reset
     - ``txr_ready`` stays low through the sweep and rises with
       ``rx_tready``. The record then sets its bit and counts in
       ``TRANSMITS``
   * - Retry port, ``rty_ready`` high
     - Minimum core reset, and a reset with records in the queue
     - ``rty_valid`` stays low, and no record leaves
   * - APB write of ``CONFIG``, and reads and writes of core registers
     - Core reset
     - ``PSLVERR``, and ``CONFIG`` still reads 7 after the sweep
   * - APB read of ``ID``, read of ``CONFIG`` or write of ``DATA3``
     - APB reset, alone or in a transfer
     - ``PREADY`` waits while the APB side is still in reset, then the access
       is served with the right data and no ``PSLVERR``

No reset case fails. Runs with seeds 8 to 10, 21 to 23 and 31 to 36 passed,
and every new check was seen to fail once on a copy of the bench with its
expectation inverted. While the cases were written, ``reset_both`` with seed
21 failed with ``port open 5 edges into a core reset``. That reset began
exactly on a ``clk`` edge, and the monitor counted the edge as one of the
reset although the design had not seen it. The bench now moves ``rst_n`` 50 ps
clear of a ``clk`` edge, because on the edge itself the order of the two is a
race of the simulator.

``signoff run signoff/bam.toml --only design,bench --out build/so-bench`` on
the bench of ``2cbe716`` passed all 16 items of the bench check in 39 s, the
build included. The run times below are the simulator's wall time in that run
and, before the cases, in the same check on the bench of ``e0462ac``, with
other work running beside them.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``reset_core``
     - 0.58 s, 52 us simulated
     - 1.23 s, 81 us simulated
   * - ``reset_apb``
     - 0.12 s, 11 us simulated
     - 0.25 s, 21 us simulated
   * - ``reset_both``
     - 0.62 s, 57 us simulated
     - 2.79 s, 242 us simulated
   * - All twelve runs
     - 8.4 s
     - 12.3 s

Figures
-------

The throughput figures of ``workload`` are read from ``FRAME_CYCLES`` over APB
after each frame has ended: the cycles from the acceptance of the first beat
to the later of the frame's last scoreboard write and the last of its records
written into the retry queue. This is the count that the specification's
limit holds. Each hole distribution runs twice, once with ``rty_ready`` high
and once with ``rty_ready`` held low until the frame has ended, and the figure
is the larger count. With the port closed, the queue holds every record of the
frame. The port is then opened and every record is checked. Beside each figure
the bench prints the port count, from the acceptance of the first beat to the
acceptance of the frame's last retry or drop record with ``rty_ready`` high
(window records not counted), which was the figure before ``FRAME_CYCLES``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
     - Port count (``msba_port_*``)
     - ``FRAME_CYCLES``, ready high and held low
     - Value
   * - ``msba_cycles``
     - The larger of the spread and the last-user hole distributions
     - 164
     - 154 and 158 (spread), 161 and 161 (last user)
     - 161
   * - ``msba_cycles_last_four``
     - One hole in every half-word of the last four users
     - 175
     - 164 and 165
     - 165
   * - ``msba_cycles_last_eight``
     - One hole in every word of the last eight users
     - 189
     - 168 and 167
     - 168
   * - ``msba_cycles_bank0_sets``
     - Spread holes, with transmit records all into one word of bank 0
     - 167
     - 166 and 164
     - 166

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
     - Value
   * - ``bank_latency``
     - The largest count over the sixteen banks from the acceptance of the
       last beat to the cycle in which ``rty_valid`` rises, less the 18 fixed
       stages of the interface document (``FIXED_STAGES``)
     - 3
   * - ``bank_latency_spread``
     - The largest less the smallest of those sixteen counts
     - 0

The values are from the bench step of ``signoff run signoff/bam.toml --only
design,bench`` on the RTL and bench of commit ``7dbbdd7``, which passed all
twelve runs. Sign-off holds ``msba_cycles`` and the three further patterns to
180, the bank latency to 5 and the spread to 0, and every figure meets its
limit. The port count of the last eight users exceeds 180, which the limit
allows, because it also counts the records that wait for the port after the
frame has ended. The bench itself prints the figures and does not fail on
them. It prints no ``msba_cycles`` figure when a ``FRAME_CYCLES`` read failed
its checks. The specification compares release 2.0's figures with release
1.2's (Shoreline-BAM specification, Fixed stages and throughput).

Throughput bench
----------------

The workload run draws its holes from one seed, so a distribution can meet
180 cycles there and miss it on other holes. The run record "Workload
throughput" shows such a frame: the spread distribution sent a second time
with the holes of its first frame took 186 cycles, against 177 with fresh
holes. A second bench of the top, ``bam_throughput_tb``, therefore sends the
workload's frames on further seeds, frames whose agreements are all even, and
frames whose transmit records belong to their own agreements, and fails on
every count above 180.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tests/bench/bam_throughput_tb.sv``
     - Top module, that of ``bam_tb`` with the extended environment
   * - ``tests/bench/bam_throughput_pkg.sv``
     - The environment class of ``bam_tb`` extended by the throughput frames

The bench uses the reference model, frames, interface and environment of
``bam_tb``, so its holes, record checks and ``FRAME_CYCLES`` reads are those
of the workload run. Each run sets up the workload's 32 agreements and sends
eleven 32-user frames with 1,024-bit bitmaps and transmit records every other
cycle: the five hole distributions, each with ``rty_ready`` high and then held
low until the frame has ended, and after the first spread frame one more with
its holes, held low. Every record is held to the model on all 152 bits.
After each frame the bench checks ``FRAME_CYCLES`` against the port counts as
the workload run does, reads the contexts of the 32 agreements and the
scoreboard words of the last user and of one other, and at the end the
counters.

Each run then sends eighteen frames whose 32 users are all even agreements.
Those users share context bank 0 and scoreboard banks 0 to 7, and these frames
are slower than the workload's. Every window start lies off the 128-SN
boundaries, so each window spans nine blocks, and the transmit records every
other cycle belong to a 33rd even agreement with its window at 0 and take SNs
0, 1, 2 and on, so all of them go into its word 0 in bank 0. The agreements
come from 66 up, so the workload's agreements are left as they were, and each
has a map row of its own (``AID[7:0]`` equal to ``a[8:1]``). Before each frame
the bench sets every agreement up again, which clears its scoreboard, and
sends transmit records for the holes and for four other SNs of each window.
The records, contexts, scoreboard words and ``FRAME_CYCLES`` are then checked
as for the frames above.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Frame
     - Contents
   * - ``parity_fixed``
     - The fixed configuration of the package (agreements, window starts
       and holes in ``FIXED_USERS``, ``FIXED_STARTS`` and ``FIXED_HOLES``),
       with one hole in each word of users 24 to 31, agreement 86 for the
       transmit records, ``rty_ready`` high, and the first record taken in
       the cycle after the first beat
   * - ``parity_fixed_first_beat``
     - The same, with the first record taken beside the first beat
   * - ``parity_a_high_N``, ``parity_a_low_N``
     - Drawn agreements and window starts, one hole drawn in each word of
       users 24 to 31, ``rty_ready`` high or held low until the frame has
       ended
   * - ``parity_b_high_N``, ``parity_b_low_N``
     - The same with two holes drawn in every user

``N`` counts the rounds of four drawn frames, four by default. The plusarg
``+even_rounds=N`` changes the number. Each drawn frame starts its records
beside the first beat or a cycle after it, drawn per frame, and the bench
checks that phase at the port.

Each frame prints a line such as::

    FRAME spread_same_holes seed 1 FRAME_CYCLES 160

with the port count added where ``rty_ready`` was high. A frame is named by
its distribution and by ``rty_ready`` (``last_eight_low``). A count above 180
fails the run. The plusarg ``+bound=N`` moves that limit for a trial, and
sign-off runs without it.

The runs are seeds 1 and 21 to 24, given as ``+seed=N`` under
``[[extra_bench]]`` in the sign-off configuration, which runs the bench for
coverage and mutants. Seed 1 starts from the random state of the workload run
and sets up the agreements in the same order, so its first spread frame is
the workload's own and the frame after it has its holes, as the frame of the
run record had.

On the RTL of ``7dbbdd7`` all five runs pass, and no frame takes more than
176 cycles. The frame with the first spread frame's holes takes 160 cycles on
seed 1. Each run simulates 752 us and took 14 to 19 s in Verilator, with the
five runs side by side on a loaded machine.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``parity_fixed``
     - ``parity_fixed_first_beat``
     - Highest drawn frame
     - Highest frame of the workload's agreements
   * - 1
     - 175
     - 176
     - 173
     - 170
   * - 21
     - 175
     - 176
     - 173
     - 170
   * - 22
     - 175
     - 176
     - 173
     - 169
   * - 23
     - 175
     - 176
     - 176
     - 170
   * - 24
     - 175
     - 176
     - 175
     - 167

On slower RTL the bench fails on the counts alone. On release 1.2's RTL
as of ``17d5bce``, with three lanes, 25 of the 55 frames of the workload's
agreements were above 180, the highest 198 (``last_eight_low``, seed 24), and
on seed 1 the first spread frame took 163 cycles (port 164) and the frame
with its holes 186. On release 2.0 as released in ``8d39f8b``, those frames
took at most 178 cycles, but the two fixed even-agreement frames took 186
and 185 on every seed, and of the 80 drawn ones only ``parity_b_high_1`` on
seed 24 was above 180 (185, port 186). With ``+bound=1000`` all five runs
passed on both RTLs, so every record, context, scoreboard word and counter
agreed with the model. A record changed at the port in a scratch copy of the
top module (map bit 0 of every retry record of agreement 64) failed the run
with ``unexpected record``. The run record "One-parity frames: hand-back
clears in any order" traces the slow frames of ``8d39f8b``.

The fixed frame is there because drawn window starts seldom find the slow
case. On the RTL of ``8d39f8b``, every frame with the fixed starts in user
order, agreement 86, the records a cycle after the first beat and a hole in
each word of users 24 to 31 took 186 cycles, whatever agreements and holes
were drawn for it. With the fixed agreements and the starts shuffled, or
with drawn starts and the fixed hole offsets, the frames stayed near the
drawn ones.

Transmit records of the frame's own agreements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frames above send their transmit records to agreements outside the
frame. A TX MAC can just as well send the next MPDUs of the stations whose
BlockAck is being applied, and the plusarg ``+own`` selects frames that do
this, in place of the frames above. Each user acknowledges every offset of
its window below its first unsent offset except its holes, and every
transmit record of the frame carries the next unsent SN of one of the
frame's agreements. Such a record is new, lies past its user's acknowledged
edge and stays inside the window (Shoreline-BAM specification, Transmit
record).

Before each frame the bench sets up the 32 agreements with size code 15,
each on a map row that holds only its own entry. It sends a transmit record
for each hole and for four other SNs below the first unsent offset, and then
leaves the block idle for 200 cycles. The frame's 133 beats are offered back
to back. The first record of the frame is taken at the edge after the first
beat, which the bench checks, and one more joins the TX MAC's queue every
other cycle, 96 in all. The queue offers a record from its arrival, or from
the edge after the record before it was taken if that is later, so records
that ``txr_ready`` has kept waiting go back to back. Held low, ``rty_ready``
is low from before the frame until 400 cycles after the first beat.

Records, contexts, scoreboard words and ``FRAME_CYCLES`` are checked as for
the frames above. A set of the frame may land before or after its user's
words, so the outstanding count of an agreement may include up to as many
sets as the frame sent to it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Plusarg
     - Frames
   * - ``+own=fixed``
     - ``own_fixed``, the configuration of the package's ``OWN_`` tables
       (agreements, AIDs, TIDs, window starts, two holes and four other SNs
       a user, first unsent offsets), with ``rty_ready`` held low. Its
       records are the 58 of ``OWN_RECORDS``, which the bench checks to be
       each agreement's next unsent SN, and then 38 more to the same
       agreements in the same order, each again at its agreement's next
       unsent SN
   * - ``+own=drawn``
     - ``own_D_P_R_N``, with the distributions ``spread``, ``last_user``,
       ``last_four`` and ``last_eight`` of the frames above, agreements of
       alternate parity from an even user 0 or all even (``alternate``,
       ``even``), and ``rty_ready`` high or held low. ``N`` counts the
       rounds of 16 frames, one by default, and ``+own_rounds=N`` changes
       the number

In a drawn frame the agreements, map rows, AIDs (1 to 2,007), TIDs and
window starts are drawn for every user. Holes are drawn by scoreboard
position as above, but never at offset 1023. The first unsent offset is
960, or two past the user's last hole when that is later, so that an
acknowledged offset lies past every hole. The four other SNs lie below
offset 960. Each of the 96 records goes to a user drawn among those whose
window still has room. These draws come from a generator in the package,
seeded by ``+seed``, and not from ``$urandom``, so the simulator and
Verilator send the same frames.

The runs of these frames are ``+own=fixed`` and ``+own=drawn`` with
``+seed=1``, ``+seed=7``, ``+seed=12`` and ``+seed=14``, given under
``[[extra_bench]]`` in the sign-off configuration. Each of them failed on
the dispatcher of release 2.0 before the parked stage, with frames of up to
192 cycles (run record "Transmit records of the frame's own agreements").
On the RTL of ``3d27a0f`` in the simulator, all five pass, and every record,
context, scoreboard word and counter agrees with the model. A run takes
under a minute in the simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames
     - Largest ``FRAME_CYCLES``
   * - ``+own=fixed``
     - ``own_fixed``
     - 155
   * - ``+own=drawn +seed=1``
     - 16
     - 175 (``own_last_eight_even_low_1``)
   * - ``+own=drawn +seed=7``
     - 16
     - 170
   * - ``+own=drawn +seed=12``
     - 16
     - 172 (``own_spread_even_low_1``)
   * - ``+own=drawn +seed=14``
     - 16
     - 173 (``own_last_eight_even_high_1``)

Over seeds 1 to 48 on the same RTL, the 768 drawn frames took at most 177
cycles, and eight of them 174 or more, all ``last_eight`` frames with every
agreement even.

Directed bench
--------------

A third bench of the top, ``bam_directed_tb``, runs short directed cases on
the environment of ``bam_tb``, one case a run, chosen with ``+test=NAME``.
The cases cover the retry limit at 0 and 1, a retransmission that the
window start has already passed, users that wait in the lookup's front
stage while its fetch stage is busy, the second unacknowledged SN that the
window moves to when the first is dropped, an SSN past the window start, a
user held at the lookup's intake, and a register write whose request crosses
while ``presetn`` falls.
The runs are the fifteen ``+test=NAME`` plusargs under the second
``[[extra_bench]]`` of the sign-off configuration, which runs the bench for
coverage and mutants. Each run starts with the reset of ``bam_tb``, sets up
its own agreements and ends with the counters read back.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tests/bench/bam_directed_tb.sv``
     - Top module, that of ``bam_tb`` with the extended environment and a
       second source for the transmit port
   * - ``tests/bench/bam_directed_pkg.sv``
     - The environment class of ``bam_tb`` extended by the directed cases

Every record is held to the model on all 152 bits, as in ``bam_tb``. Each
case also states its outcome and checks it at the ports, so that a model
that agrees with a wrong design is caught too. The bench checks the kind and
count of the last record that held each SN, the number of hand-backs of each
SN, the change of ``RETRY_RECORDS`` and ``DROP_RECORDS``, the window start of
the last window record, and the contexts and scoreboard words read over APB.
Where the model's window start or count differs from the stated one, the run
fails as well.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Run
     - Case
     - Outcome checked
   * - ``limit_one``
     - Retry limit 1. Agreement 112 at window start 2,969 with 128 SNs and
       count 0, SNs 2,969 to 2,973 sent, then a compressed BlockAck with SSN
       2,969 and a 64-bit bitmap with bits 1, 2 and 4 set
     - One drop record of block 23 with map bits 25 and 28 (SNs 2,969 and
       2,972) and count 0, no retry record, window start 2,974 with count 0,
       and a window record for 2,974
   * - ``limit_zero``
     - Limit 0, two agreements of 64 SNs in one Multi-STA frame, with counts
       0 and 3 written while the limit was 7. Each loses ``u1`` (its window
       start), ``u2`` three SNs later and a third SN, all in one block
     - One drop record each with the three SNs and count 0 or 3, no retry
       record, window start 20 SNs on with count 0
   * - ``limit_one_pending``
     - At limit 7 ``u1`` is retried (count 1). The limit is then lowered to
       1, and before its retransmission a BlockAck misses ``u1`` (place
       clear) and two new SNs
     - The two new SNs in one drop record with count 0, ``u1`` handed back
       once only, window start one past the edge with count 0
   * - ``limit_one_blocks``
     - Limit 1, one frame. Agreement 115 starts at 1,020 with count 2 and
       loses 1,020, 1,023, 1,030 and 1,041. Agreement 116 starts at 1,000,
       its SSN of 1,010 passes ten sent SNs, and it loses 1,012, 1,015 and
       1,030
     - For 115 a drop record of block 7 with count 2 and one of block 8 with
       count 0. For 116 the ten passed SNs, 1,012 and 1,015 in one drop
       record of block 7, and 1,030 in one of block 8, all with count 0. Both
       windows one past the edge with count 0, no retry record
   * - ``limit_two``
     - The case of ``limit_one`` at limit 2, and the same BlockAck again after
       both SNs were sent again
     - A retry record of both with count 1, then a drop of 2,969 with count
       1 and a retry of 2,972 with count 1, window start 2,972 with count 1
   * - ``map_wait``
     - 24 agreements in 17 map rows, nine of them in rows 16 and 17, four
       rounds of Multi-STA frames of 32- to 1,024-bit users with transmit
       records before them. A second user of every sixth agreement follows
       its first at once, so the user behind it waits in the front stage.
       The last round sends two frames against a closed retry port, whose
       window notices fill the window FIFO
     - Every record, context and counter
   * - ``late_retransmission``
     - Window start 3,500 of 1,024 SNs. 3,502 is retried and its record
       leaves, ``rty_ready`` is held low, and a BlockAck with SSN 3,502
       moves the start to 3,510, whose window record waits. 150 cycles later
       3,502 is sent again, and ``rty_ready`` rises 100 cycles after that
     - The place of 3,502 (word 3, bit 46) reads clear, a user with an
       empty bitmap counts 0 outstanding, a BlockAck with SSN 434 drops
       nothing for 430 (3,510 + 1,016), and an SN sent at the new start 434
       sets its place
   * - ``second_hole``
     - Limit 2. Agreement 123 at window start 2,048 with count 1, SNs 2,048
       to 2,293 sent, and a 256-bit BlockAck that misses only 2,048 and
       2,289 (word 1, bit 113). Then 32 agreements at limit 2 and count 1,
       each with 12 SNs sent and a BlockAck whose SSN lies 4j SNs behind the
       window start, missing the start and the SN after it (bits 4j and
       4j + 1 of the bitmap, j from 0 to 31)
     - A drop of the start with count 1, a retry of the second lost SN with
       count 1, and window start and window record at that SN with count 1
   * - ``drop_range_end``
     - Limit 7. Three agreements at window start 1,000 with SSNs 1,009, 1,033
       and 1,161, so that the passed SNs end at bit 112 of block 7 and at bit
       8 of blocks 8 and 9. The SSN and the next four SNs are lost
     - A drop with count 0 of every passed SN, retries of the five lost SNs
       with count 1, window start at the SSN with count 1
   * - ``late_behind_notices``
     - As ``late_retransmission`` at window start 500, but a window record of
       agreement 128 holds the closed port, and the three window records of
       127 (510, 520 and 525) wait in the window FIFO behind it. SN 530 is
       sent after the late 502. Then two rounds of 33 BlockAcks, each moving
       the start by two, fill the FIFO while a new SN is sent
     - The place of 502 reads clear and those of 530 and of each new SN set,
       window start 525 and then 66 SNs on per round, every scoreboard word
       equal to the model
   * - ``drop_range_second_judge``
     - The first agreement of ``drop_range_end`` (SSN 1,009), with the word
       of the SSN taken as the second word of a pair. 36 BlockAcks of another
       agreement against a closed retry port fill the window FIFO and stop
       the collector, and a ``SCOREBOARD_READ`` of a third agreement, a
       single word, then waits in the collector's buffer ahead of the user's
       eight words. The retry port opens 100 cycles after the user's frame
     - As in ``drop_range_end``. ``STATUS.busy`` is still high before the
       port opens, and the read returns the model's word
   * - ``user_held_at_intake``
     - 24 rounds of one Multi-STA frame of sixteen 32-bit users, each of its
       own agreement (264 to 279, window starts 200 SNs apart), with two SNs
       sent for each. In round k an advance of agreement 288 is sent k cycles
       after the first beat, which holds the lookup's intake while a user is
       offered and the parser's assembly buffer already holds the next
       user's first chunk
     - No retry or drop record, every window start two SNs on in the model
       and in the last window record, and the contexts and scoreboard words
       of four agreements
   * - ``write_across_apb_reset``
     - The case drives the APB port itself. A write of ``DATA1`` is set up,
       and ``presetn`` falls for 40 ns, 2 ns before the edge that ends the
       setup phase and then 2 ns after it. The master is reset along with
       the bus, dropping ``PSEL`` and driving the ``CONFIG`` address, a read
       and the inverted data
     - ``DATA1`` reads the written value or the one before, never the
       inverted data, and reads the written value in at least one pass.
       ``CONFIG`` is unchanged

``limit_two`` holds limits of 2 and more to the rule of the specification,
in which ``u2`` is retried after a drop of ``u1`` (Shoreline-BAM
specification, BlockAck user).

Each case enters all its agreements in the station map before one
``MAP_WRITE`` per row. Verilator evaluates both arms of the select in the
environment's ``map_agreement``, and the read of a row that is not pending
creates it empty, so a second flush of one row drops the entries that the
first one wrote. The model and the design get the same row, so the runs of
``bam_tb`` still agree, but an agreement so dropped is unknown from then on.
In ``window``, ``limit_drop_next_count`` drops 208 to 211 from row 26 in this
way, and no later case uses them.

Late transmit records
~~~~~~~~~~~~~~~~~~~~~

The monitor of ``bam_tb`` holds every transmit record to the window as the
block keeps it and fails the run on any other ("bench broke the TX window
rule"). A retransmission that is already on its way when the block's start
passes it breaks that rule by design (Shoreline-BAM specification, Transmit
record), so the top module can also drive the transmit port from the
environment's ``late_valid`` and ``late_data``. The extended monitor applies
such a record to the model when the port takes it, and the monitor of
``bam_tb`` never sees it. The driver's own queue is empty meanwhile. Only
``late_retransmission``, ``late_on_port`` and ``late_behind_notices`` use it.

Results
~~~~~~~

On the RTL of ``7dbbdd7`` all seven runs pass. Each simulates 6 to 61 us and
took under 2.5 s in Verilator.

On the RTL of ``2762950`` all twelve runs pass. The last three were written
for mutants of the "all" draw that the other benches left alive, and with
them the mutant check catches 27 of 30 there (23 before):

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Mutants caught
   * - ``second_hole``
     - 5 and 28 (first set bit of ``u_lookup.u_next_bit`` at bit 113, and
       the node of bits 88 to 95), 14 (a ``level_two`` node of
       ``u_lookup.u_zero_bit``, caught at j = 29)
   * - ``late_behind_notices``
     - 18 (window check of one window FIFO entry inverted)
   * - ``drop_range_end``
     - None. Mutant 15 sits in the second judge of the collector. The
       passed range ends in the word of the SSN, which the lookup sends first
       in its pair, so in these runs that word always reached the first judge

Mutants 13 (a group tally of the short form) and 22 (``cdc_wdata`` loaded
on every edge but the launch) survived those runs. In an ordinary transfer
the APB master holds ``PWDATA`` through the access phase, which reloads the
value before the request crosses, so 22 needs the case below.

On the RTL of ``8bb8ce5`` all fourteen runs pass, each of the two new ones in
under 0.25 s. They were written for the survivors 15 and 22 of the same
draw. Each was first run on a copy of the RTL with its mutant applied by
hand, where it fails, and then on the RTL, where it passes:

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Run
     - Mutant
     - First failure with the mutant
   * - ``drop_range_second_judge``
     - 15, bit 2 of ``127 - range.high`` stuck at 0 in the passed range of
       the second judge
     - ``unexpected record ... retry agreement 142 block 7 ... count 0``.
       1,009 to 1,012 leave in the drop record of 1,000 to 1,008, and 1,013
       alone is retried with count 0
   * - ``write_across_apb_reset``
     - 22, ``cdc_wdata`` loaded on every edge but the launch
     - ``DATA1 reads a5c3f0ff, expected 5a3c0f00 or 00000000``, in both
       passes

Mutant 22 needs a transfer that ends before its request has crossed. A
master that ``presetn`` resets with the bus gives one, because the APB side
of the block still launches the request and raises it on the next edge, by
which time ``PWDATA`` carries the idle data.

Mutant 13 cannot be seen at the ports. It removes the term "group 4 holds
two or more set bits" from the count of set bits ahead of group 5 in the
second encoder. That count is only wrong when groups 0 to 3 are empty and
group 4 holds two or more set bits, and it only matters for a set bit in
group 5. Such a map has at least three set bits and takes the full form,
whose words carry no positions. A SAT proof over the encoder alone (Yosys
``sat -prove``) confirms that the form, the count and, for maps that fit the
short form, the positions are the same with and without the mutant. The
neighbouring term of the same kind, in the count ahead of group 6, does
change the count, and ``user_behind_record`` (holes at bits 31 to 33)
already fails on it.

On the RTL of ``3d27a0f`` all fifteen runs pass. ``user_held_at_intake`` was
written for survivor 97 of the control draw on that RTL (Mutants) and
simulates 33 us, in 4 s in the simulator and 0.7 s in Verilator. On a copy of
the RTL with the mutant applied by hand it fails in round 1 in both
simulators. The line below is from the simulator, and Verilator gives it two
cycles later:

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Run
     - Mutant
     - First failure with the mutant
   * - ``user_held_at_intake``
     - 97, the parser's ``user_ssn`` loaded in every cycle instead of only
       on ``copy``
     - ``unexpected record at cycle 6835: drop agreement 264 block 0 (SN 0)
       count 0 serial 1 map 000000c0000000000000000000000000``, then a window
       record of 264 at 302 where 104 was expected. User 264 entered the
       lookup with the SSN of 265, so 102 and 103 were dropped as passed

The lookup takes a user every 4 cycles, so only some offsets hold the intake
in the first cycle of an offer. With one round a run, on the same copy, the
mutant fails at offsets 1, 2 and 3 and at every fourth offset after 3, 8 of
the 24 that the run sends. A change of the parser or lookup timing moves these
offsets, but a sweep of 24 consecutive offsets still meets about a quarter
of them.

On the RTL of ``346d3a5``, which retried ``u2`` at limits 0 and 1, let a
passed retransmission set its place and decoded the station map entry from
the macro's output in every cycle (Memory models), every case but
``limit_two`` fails:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - First stated outcome that fails on the RTL of ``346d3a5``
   * - ``limit_one``
     - ``1 retry and 1 drop records, expected 0 and 1``, window start 2,972
       with count 1, expected 2,974 with 0
   * - ``limit_zero``
     - ``the last record for SN 703 of agreement 113 is a retry with count 1,
       expected a drop with count 0``
   * - ``limit_one_pending``
     - ``the last record for SN 1510 of agreement 114 is a retry with count
       0, expected a drop with count 0``, window start 1,500, expected 1,514
   * - ``limit_one_blocks``
     - ``4 retry and 2 drop records, expected 0 and 4``
   * - ``map_wait``
     - ``predicted records never left the block``, then contexts that no
       user updated, for the user behind each second user. With memory
       models that keep their read data it passes
   * - ``late_retransmission``
     - ``the place of SN 3502 (word 3, bit 46) is set``, ``outstanding count
       of agreement 118 is 1, expected 0 to 0`` and a drop record for SN 430

Memory models
-------------

The kit's model of the 256x128 macro drives its read data unknown on every
clock edge with ``ce_in`` low, and the three models in ``sim/`` do the same,
the register file on every read-clock edge with ``ren_in`` low. A two-state
simulator turns ``'x`` into one constant for the whole run (Verilator with
``--x-assign unique`` picks it once at the start), which a design that keeps
read data across idle edges could mistake for held data. Our models therefore
XOR the unknown value with a pattern that changes on every idle edge, so
two-state runs see new data each time and four-state runs see ``x``. A trial
in the four-state simulator gave ``x`` on every idle edge, and new values on
each in its two-state random mode.

The lookup's front stage holds the station map entry from the cycle of its
read, and a user can wait there while the fetch stage is busy. The RTL of
``346d3a5`` decoded the entry from the macro's output in every cycle, and with
these models five of the twelve runs of that commit's ``bam_tb`` fail there,
each with users that the lookup did not find or matched to the wrong row:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - First messages on the RTL of ``346d3a5``
   * - ``compressed``
     - ``USERS`` reads 8,783 against 8,786 and ``USERS_UNKNOWN`` 3 against 0
   * - ``collisions``
     - A record of agreement 15 leaves while one of an earlier user is
       missing, then ``USERS`` 267 against 270
   * - ``errors``
     - Window records of agreement 83 with another frame's serial and start
       (serial 10 and map bit 8 where serial 9 and bit 5 were expected),
       ``USERS`` 121 against 216 after the last-beat lengths
   * - ``apb``
     - ``MAP_WRITE in the lookup``: a retry of SN 30 where SN 20 was
       expected, and an unexpected drop record
   * - ``random``
     - A record of agreement 491 ahead of a missing one, the context of
       agreement 287 at window start 1,369 against 1,389

The directed case ``map_wait`` fails there too (Directed bench). The unit
benches and the ten runs of the four-state script, as of ``346d3a5``, pass
there with these models.

Unit benches
------------

Three unit benches check the units that release 2.0 changed most, each
against a model of its own. Each script builds its bench with Verilator and
passes when the run ends with ``0 failed``. CI runs each script as built and
once more with a plusarg that makes the bench expect a wrong value, and that
second run must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Script
     - Cases
     - Must fail with
   * - ``tests/unit/run_retry_queue.sh``
     - Built for ``K`` of 2, 3, 4 and 5. Idle latency of each form at each
       phase of the ring, 3 cycles from the cycle in which the queue takes
       the record to the cycle in which ``rty_valid`` is high, as in release
       1.2. Every position value in every slot, three short records a cycle.
       Full records alone and mixed with short ones. The queue filled to 64
       records of both forms with ``rty_ready`` low, with groups of one to
       three records taken at 64 and refused past it. Window records behind
       records with the window FIFO full. Random traffic with resets and
       stalls of 2,000 cycles. A reset with records stored and a write in the
       first cycle after it
     - ``+expect_fault=N`` (one map bit of record ``N`` changed in the model)
   * - ``tests/unit/run_collector.sh``
     - Idle latency of a retry, a drop and a full record, 5 cycles from C4 to
       the record and 4 to its clear at D0. Two full records from one word
       with the next user's record waiting in the spill, the third case of
       the release 2.0 review (Shoreline-BAM design review), and a word
       across two blocks that gives three records at limits 0 and 2. The
       record park at limit 2. At limits 0 and 1, the example of the
       specification with ``u1`` set and clear, no hole set, holes in two
       blocks of one word with a count only in the record holding ``u1``,
       passed SNs in the drop record of the hand-backs, hand-backs apart from
       the old window's blocks and the park layout, then limit 2 on the same
       example. A pair of words across two users. Nine rounds of 120 random
       users and advances with the queue, the clears and the window FIFO
       refusing at times, one of them with the oldest clear mostly refused,
       one with every clear taken in one cycle of five and one with most
       users at limits 0 to 2. A model of the clear queue
       checks each offer in its place, clears taken in any order and retired
       from the head, the held range and held slots, and that no record or
       context write comes before its clear has left the queue. Two words a
       cycle with one hole each. The record counters after a burst
     - ``+expect_latency=6``
   * - ``tests/unit/run_bank_latency.sh``
     - Four lanes. D0 to RD of 3 cycles for all sixteen banks on every lane.
       Four clears in one cycle. The younger clears in any order and past
       the oldest, never on the bank of an offered lookup word (the word's
       own row included), under their own banks' row rule, never in the lane
       of a lookup word, and waiting only for a bank or a lane. The oldest
       clear at once while other clears wait, and, while alone, giving way to
       an offered word on its bank for at most two cycles without holding the
       bank. The third word only with the first two, held while either is
       held, kept off a bank that the second takes on another row, and
       ranked above the younger clears. Same-word merges and forwarding,
       sets, advances and random traffic from every source, with the clears
       offered as the collector's clear queue offers them
     - ``+expect_latency=4 +expect_bank=9``

The collector bench predicts every record, clear, context write, window
notice and slot release from the hand-back rules of the specification, bit by
bit, and checks that no record is written before its word's clear has left
the clear queue, which it does only once every older clear has issued too.
The queue bench holds every record to its model on all 152 bits, and
``queue_ready``, ``rty_valid``, ``empty`` and ``notice_ready`` in every cycle.
On commit ``4764850`` the bank-latency bench passed 77,732 checks, and the
retry queue bench passed 404 checks over its four builds for ``K`` of 2 to 5.

.. Collector bench count, to be filled in: "The collector bench passed N
   checks on commit C."

Random run over 100 seeds
-------------------------

We ran the testbench's ``random`` run on seeds 1 to 100 (``+seed=N``), beside
the one seed that sign-off runs. On the RTL of ``4764850`` all 100 seeds
pass.

Against a reference model that, like release 1.2, retries ``u2`` at a limit
of 1, release 1.2's RTL failed 17 of these seeds (1, 9, 18, 24, 25, 32, 42,
51, 58, 64, 65, 74, 81, 83, 91, 92 and 96), each on a drop record at a retry
limit of 1 whose map held one bit more than the model's. That bit was the
place of a window-start MPDU whose bit was clear, because its retransmission
was pending (Shoreline-BAM specification, Release 2.0). Release 1.1's RTL
passed those seeds, because its rule reaches that case only at a limit of 0,
which the run never writes.

Mutants
-------

Mutants were drawn three times with ``signoff run signoff/bam.toml --only
design,bench,mutants --out build/tb2-mutants``.

.. list-table::
   :header-rows: 1

   * - Bench
     - All logic
     - Control logic
     - Note
   * - ``0a847ec``, RTL before the collector's new drop rule
     - 21 of 30
     - 19 of 20
     - Draw before the new cases
   * - ``6f05d63``, current collector
     - 22 of 30
     - 19 of 20
     - Protocol-model cases, records per user
   * - ``38162db``
     - 26 of 30 (bar 26)
     - 18 of 20 (bar 14)
     - Search sweeps, mutants check passes
   * - ``b5c22b4``, RTL of ``b522504`` merged with ``287df2d``
     - 24 of 30 (bar 26)
     - 15 of 20 (bar 14)
     - Window records, ``FRAME_CYCLES``. The all-logic bar is missed
   * - ``f3f6268``, RTL of ``748e361``
     - 27 of 30 (bar 26)
     - 16 of 20 (bar 14)
     - Set rate, window end sweep, limit drop gap sweep. Mutants check
       passes
   * - ``af8ebac``, RTL of ``7dbbdd7``
     - 29 of 30 (bar 26)
     - 18 of 20 (bar 14)
     - ``drop_range_second_judge`` and ``write_across_apb_reset``. The
       draw of CI on a clean checkout (``make ci``), in which 13 (all
       logic), 97 and 108 (control logic) survive
   * - ``8e5d998``, RTL of ``3d27a0f``
     - 29 of 30 (bar 26)
     - 18 of 20 (bar 14)
     - ``--only coverage,mutants``, in which 13 (all logic), 97 and 109
       (control logic) survive. Answered below

Before ``0a847ec`` no mutant could be judged, because every run failed on the
RTL as Yosys reads it (see Structure).

The survivors of the draw at ``6f05d63``, and what we added for each, are
below. The last column gives the mutant's number and verdict in the draw at
``38162db``, in which the changed lookup queue brought one new survivor
in control logic.

.. list-table::
   :header-rows: 1
   :widths: 26 34 26 14

   * - Survivor
     - What it does at the ports
     - Answer
     - At ``38162db``
   * - 1, lookup ``range_below_high``, one bit stuck at 1
     - A bitmap bit past the end of the masking window counts, so the edge
       and the new window start move too far
     - Random window searches with windows smaller than the bitmap and SSNs
       around the start (``compressed``)
     - caught
   * - 2 and 23, lookup ``u_next_bit`` tree nodes
     - The second gap ``u2`` is found too late or too early, so a limit drop
       moves the window start to the wrong SN
     - Second-gap sweep at limit 0 with a follow-up user that drops the SN at
       the new start (``compressed``). Measured on the RTL of ``38162db``,
       where the window start moved to ``u2`` at limit 0. The present
       sweep moves it past the edge, and the mutant run of the next sign-off
       replaces this row
     - caught
   * - 11, lookup ``u_zero_bit`` two-zero node
     - The same, when both gaps lie in one half of a subtree
     - Neighbouring gaps at every index (``compressed``). Measured on the
       RTL of ``38162db``, as for 2 and 23, and replaced by the mutant run
       of the next sign-off
     - caught
   * - 24, lookup ``select_below_high``
     - No difference found at the ports in any run, including the bound and
       window sweeps
     - none found
     - 24, survived
   * - 4, collector skid sequence
     - A record leaves one cycle later after a stall of the retry port, with
       the same records in the same order
     - none. Only a cycle-exact record timing would catch it, which the
       specification does not give
     - 5, survived
   * - 5, parser ``padded`` lane
     - No difference at the ports for any contiguous ``rx_tkeep``, tried with
       every length of the last beat and frames cut into the FCS
       (``errors``)
     - none. ``rx_tkeep`` must be contiguous from lane 0
     - 7, survived
   * - 16, APB ``launch`` for ``cdc_wdata``
     - The write data follows ``PWDATA`` instead of holding it from the
       launch. An APB master holds ``PWDATA`` until ``PREADY``, which comes
       after the core has taken the data
     - none
     - 16, survived
   * - 98 (control), collector ``dropped_next``
     - No difference at the ports, also with a limit drop beside retries of
       other agreements in one frame (``window``)
     - none found
     - 99, survived
   * - new (control), lookup queue ``advance_held`` with two words taken
     - No difference at the ports in ``collisions``, ``window`` or
       ``random``
     - none yet
     - 103, survived

We found the port behaviour of each survivor by running the mutant and the
design side by side on the same runs and comparing every output at every
edge.

The draw on the merged RTL left six survivors in all logic: 2 (lookup
``range_below_high``), 4 (the lookup queue's bank mask for waiting sets), 6
(collector ``first_gone``), 13 (dispatcher ``held_valid`` without its reset),
17 (APB ``launch``, as before) and 23 (collector skid sequence, as before). In
control logic 97, 99, 103, 105 and 108 survived. This is the draw of
``signoff run signoff/bam.toml --only design,bench,coverage,mutants --out
build/so-mut`` on the RTL and bench of ``748e361`` (24 of 30, 15 of 20). Each
new case below was first run against its mutant with the command in the
mutant's ``.log.cmd`` file, on a bench rebuilt with the case, and against the
RTL without a mutant.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Survivor
     - What it does at the ports
     - Answer
   * - 2, ``range[84]`` (bit 5 of the window's high end) stuck at 1 in
       ``range_below_high``
     - Up to 32 bitmap bits past the masking window's end count when the
       lookup picks the word that holds the edge, so the edge and the retry
       records move when the only acknowledged bit of the window lies in an
       earlier word
     - Ones just past the window's end, one acknowledged bit or none in the
       window, the end at bits 0 to 31 of its word, every window size
       (``compressed``). The mutant gives unexpected retry records
   * - 4, bit 13 of the lookup queue's bank mask stuck at 1
     - Every set to bank 13 gives way for 15 cycles, even in an idle block,
       so ``txr_ready`` falls under records into three words of that bank
     - Records every other cycle into three words of each bank in an idle
       block must be taken at that rate, 24 within 54 cycles
       (``bank_latency``). The mutant took 244 cycles for bank 13
   * - 6, ``first_gone`` loaded when no judged word is loaded
     - After a drop at the retry limit the retry record holding ``u2`` gets
       the wrong count, or records leave out of user order
     - Limit drops at limit 0 with ``u2`` 1 to 400 SNs behind ``u1`` and the
       start near a word's end, 32 users a frame (``window``). Measured on
       the RTL of ``748e361``, which retried ``u2`` at limit 0. The present
       sweep drops it, and the mutant run of the next sign-off replaces this
       row
   * - 97 (control), ``first_seen`` of the parked record stuck at 0
     - The parked record of ``u2`` is released before ``u1`` has been judged
     - The same sweep (``window``), measured on the RTL of ``748e361`` as
       for 6, and replaced by the mutant run of the next sign-off
   * - 13, reset of ``held_valid`` lost
     - On the RTL of ``748e361``, none under resets that the specification
       allows. The port register closes ``txr_ready`` one edge before the
       logic resets, and ``txr_ready`` was high only when the held record
       would move into the set buffer at the next edge, so the register was
       already 0 when the reset acted, and the set buffer it moved into was
       reset. In the present dispatcher ``txr_ready`` follows the input
       register, and a record can wait in the held stage across that edge,
       so this reasoning does not carry over, and the mutant run of the next
       sign-off replaces this row
     - none. Only a reset that reaches the dispatcher without the port stage
       ahead of it could show it
   * - 17, APB ``launch`` for ``cdc_wdata``
     - As before, only ``PWDATA`` changing during a transfer
     - none
   * - 23, collector skid sequence
     - As before, only the cycle at which a record leaves after a stall
     - none

With these cases ``signoff run signoff/bam.toml --only
design,bench,coverage,mutants --out build/so-mut2`` on the bench of
``f3f6268`` passed all four checks, and 13, 17 and 23 survived in all logic.
Control survivors 99, 103, 105 and 108 were not answered in this step. The
twelve runs took 21.7 s of simulation in that run's bench step, against 17.4 s
before the new cases.

We then ran those four control survivors beside the design on all twelve
runs, with the mutated model of that draw, and compared every output at every
edge. All four now fail a case. Each case was added to the bench, the
bench was rebuilt around the same mutated model, and the run that holds the
case was repeated with the mutant's plusarg and without it.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Survivor
     - What it does at the ports
     - Answer
   * - 99 (control), ``clear_line`` of the frame count cleared in every cycle
       but a reset or a new frame
     - ``FRAME_CYCLES`` leaves out the bank writes of hand-back clears, so a
       frame that ends in a clear reads 2 less (161 against 163 for the
       spread holes of ``workload``). No other output changes in any run
     - ``bank_latency``: the frame ends two cycles after its one record is
       written, at the edge on which ``rty_valid`` rises, and
       ``FRAME_CYCLES`` must reach at least the count to that rise less one.
       The design reads 21, the count to the rise, and the mutant 19 in all
       sixteen frames
   * - 103 (control), ``dropped_next`` of slot 0 taken from return lane 0
       whatever the word's slot
     - After a drop at the retry limit whose MPDU lay in the seventh word
       from the window start, the next user in an idle block, of another
       agreement, moves its window start to its second gap and takes that
       gap's count, and a window record leaves for it
     - ``limit_drop_then_other_user`` (``window``): the dropped MPDU in each
       of the eight words in turn, then a user whose first gap waits for its
       retransmission and whose second gap is handed back, which must keep
       its window start and count. The mutant fails at the seventh word with
       ``context of agreement 301 is 92557d3000040000, expected
       92557d0000000000 (window start 2003, expected 2000; retry count 1,
       expected 0)``. Measured on the RTL of ``748e361``. At limit 0 the
       present case expects that user to drop its second gap and move its
       window past its edge (Retry limits 0 and 1), and the mutant run of the
       next sign-off replaces this row
   * - 105 (control), ``record_blocked`` loaded with ``park_go`` in place of
       ``!park_go``
     - A record can be written into the retry queue before the hand-back
       clear of its word has issued, so it leaves up to two cycles early and
       ``FRAME_CYCLES`` ends a cycle past the port count. Records can also
       leave later, and the spread holes of ``workload`` reached the port
       after 173 cycles against 164. Every run still sees the same records,
       contexts and scoreboard words
     - ``frame_end_beside_sets`` (``bank_latency``): a clear issues no later
       than the first record of its word is written and reaches its bank
       three cycles later, while the record needs at least three cycles to
       the port, so ``FRAME_CYCLES`` may not pass the port count. Over 16
       starting points of the transmit sets the design reads the port count
       less 1, the mutant reads 31 against a port count of 30 at 8 of them
   * - 108 (control), ``advance_held`` not set when the last word of an
       advance is taken alone
     - An advance that meets a hand-back clear of another agreement on the
       bank of its seventh word, at one or two points of the frame, never
       counts as done, and ``txr_ready`` stays low for good
     - ``advance_behind_clear`` (``collisions``): the advance at each of 32
       cycles after the first beat, ``txr_ready`` back within 400 cycles of
       each. The mutant fails at 11 cycles with ``txr_ready still low 400
       cycles later``

The two ``FRAME_CYCLES`` bounds each leave a cycle. They were set while the
specification (Shoreline-BAM specification, Fixed stages and throughput) and
the latency table of the interface document differed by one cycle on where a
frame ends, and that is now settled in favour of the specification. A
one-hole frame of ``bank_latency`` was followed edge by edge, in a simulation
of that run on the RTL of ``e25edc8`` with a probe kept outside the
repository. Counting from
the edge that accepts the first beat, the hand-back clear is issued into D0
at edge 18, the record is written into the retry queue at edge 19, and at
edge 21 the bank writes the clear and ``rty_valid`` rises. The queue writes
the record at one edge, reads its register files at the next and loads its
output register at the third (``bam_retry_queue``), so it takes two cycles,
not the three that the table gave. The frame therefore ends two cycles after
its last record, and ``FRAME_CYCLES`` reads 21, the count to the rise. The
table now gives 2 cycles for the queue and 6 for the lookup, whose count had
left out the edge at which it takes the user, so the 18 fixed stages stand.

The bench bounds stay as they are. The design meets the lower bound of
``bank_latency`` with a cycle to spare and reads the port count less one
against the upper bound of ``frame_end_beside_sets``. The comment above the
check in ``bank_latency`` still gives three cycles for the queue, and the
bench is left unchanged.

Two of the new cases depend on timing. ``frame_end_beside_sets`` catches
mutant 105 at 8 of its 16 starting points, and ``advance_behind_clear``
catches 108 at one of its 32 offsets only (11 cycles after the first beat).
Both counts are from the RTL of ``748e361``, whose dispatcher took the
hand-back clears in order, and a change of the RX, lookup or dispatcher
timing can move these collisions out of the sweeps.

With the new cases the design passed all twelve runs, each of the four
mutants failed exactly the run that holds its case, and 13, 17 and 23 still
passed every run. ``signoff run signoff/bam.toml --only design,bench`` on the
bench with these cases passed 16 of 16 items, and the twelve runs took 19.0 s
of simulation in its bench step. ``bank_latency``, ``window`` and
``collisions`` now simulate 25, 128 and 71 us, against 19, 121 and 66 us
before.

``signoff run signoff/bam.toml --only design,bench,coverage,mutants`` on the
same bench then passed all four checks. The draw was the same, 27 of 30 were
caught in all logic, where 13, 17 and 23 survive as before, and 20 of 20 in
control logic. Coverage was 1,744 of 1,746 lines and 568 of 570 branches,
and the two points left open are the same as in the whole sign-off run before
these cases: a record whose word still waits for its clear in
``bam_collector_emit``, and a follower that shares the lane of a leader in
``bam_dispatch``. The twelve runs took 22.5 s of simulation in that run's
bench step.

The draw of ``signoff run signoff/bam.toml --only coverage,mutants`` on the
RTL of ``3d27a0f`` with the benches of ``8e5d998`` left 13 in all logic, which changes no port
(Directed bench, Results), and two survivors in control logic:

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Survivor
     - What it does at the ports
     - Answer
   * - 97 (control), ``copy`` stuck at 1 as the condition of the load of
       ``user_ssn`` in the parser
     - The SSN of the offered user follows the assembly buffer in every
       cycle. The buffer takes the next user's first chunk while a user is
       offered (Shoreline-BAM specification, Frame format), and the lookup
       reads the SSN only as it takes the header into its front stage. A
       user whose header is not taken in its first offered cycle therefore
       enters with the next user's SSN. Every earlier run passes with the
       mutant, so none held the intake in that cycle
     - ``user_held_at_intake`` (Directed bench), in which an advance holds
       the intake. The mutant fails in round 1 with a drop record of
       agreement 264, which took the SSN of 265
   * - 109 (control), the write enable of retry queue memory 0 stuck at the
       queue's ``write``
     - None. When the queue takes one or two words and none of them goes to
       memory 0, memory 0 and its short-record flag are written as well, at
       the new tail or one word past it. That word is free, and it is
       written again before the head reaches it
     - The argument and the formal checks below. The unit bench of the
       retry queue (98 checks, 86,299 records) and every bench run also pass
       with the mutant

The word is free for this reason. The queue takes a group only while it
holds at most 63 records (``room``), and a record takes one word or three, so
at most 189 of the 192 words are held when a group arrives (Shoreline-BAM
specification, Retry queue). The extra write lands one or two words past the
old tail, and that word is held only when 190 or more are. The head never passes
the tail, so the tail writes the word again, through the true enable, before
it is read. The read side looks at a flag only for the head word as it reads
it, so the flag written with the word does not matter either. The mutant and
the RTL therefore hold the same registers and the same held words in every
cycle, and every port follows from those.

We checked the claims with SymbiYosys on ``bam_retry_queue`` alone, read with
the same SystemVerilog front end as sign-off, in harnesses kept outside the
repository. The inputs are free, ``rst_n`` and ``rty_ready`` included, after
a reset in the first cycle. The collector's word groups are assumed as the
unit states them (``group_is_prefix``, ``group_full_record`` and
``group_short_records``). The register files return free data after an idle
read edge and after a read of the row being written. These were run:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - What it covers
     - Result
   * - Any row of memory 0 is marked from its true write until it is read.
       Memory 0 may be read only at a marked row, and the extra write must
       never reach one
     - Bounded model checking from reset, every input sequence up to the
       depth reached
     - No failure in the first 13 cycles (Yices). The check of cycle 14
       had no answer after 16 minutes
   * - Covers of the same harness
     - A full queue, and an extra write with 63 records held after the ring
       has wrapped, at tail phases 1 and 2
     - Reached in 24 and 66 cycles from reset, so a bound below 66 does not
       reach the states that matter
   * - Ghost state per ring word (record start, form, record number and
       full records ahead), with invariants that tie it to the pointers,
       ``stored``, ``room`` and the short-record flags. Every read must be of
       a held word, every true write of a free one, and the extra write of a
       free one
     - k-induction, which covers every reachable state if it passes
     - Undecided. Yices gave no answer in 19 to 30 minutes on each of
       three forms of the invariants (counts by ``$countones``, and record
       numbers per word with and without mapped arrays), and PDR none in 15
       to 23 minutes
   * - Both harnesses on a copy of the unit whose memory 0 write row ignores
       tail phase 1
     - That the checks can fail
     - Both fail at cycle 3, the first on the extra write to a marked row,
       the second on a true write to a held word

Mutant 109 therefore rests on the argument above and on simulation. The
formal checks confirm it only for the first 13 cycles after a reset, which
is short of the 66 that reach the states in question, and the induction,
which would cover every state, did not finish. The argument assumes the
collector's word groups, which the unit's assertions check in every run, and
a ring of 192 words for at most 64 records.

Coverage
--------

``signoff run signoff/bam.toml --only design,bench,coverage --out
build/tb3-coverage`` on the bench of commit ``854ad8d`` passed:

.. list-table::
   :header-rows: 1

   * - Measure
     - At ``5a9ad4e``
     - At ``854ad8d``
     - Bar
   * - Lines
     - 1,523 of 1,530, 99.5%
     - 1,530 of 1,530, 100%
     - 90%
   * - Branches
     - 491 of 495, 99.2%
     - 494 of 495, 99.8%
     - 90%

No exclusion is used. The two parser arms that no run reached before are the
Multi-STA field checks for a user whose bitmap was still open when the frame
end came into view (the field after it does not fit, so the user is
discarded), and a TID info field that does not fit. ``errors`` now reaches
both. A Multi-STA frame is cut so that one octet of the second user's TID info
field stands before the last four octets, which the parser takes as the FCS,
and a 256-bit bitmap that starts at the last word of a beat runs one octet into
an FCS whose last octet is alone in a third beat. Users with ack type 1 ahead
of them move both cases over all 16 word positions of a beat. The first user of
the cut frame must still apply and the frame must count as bad, and both hold.
The fourth record of one word in ``bam_collector_emit`` is reached at
``854ad8d`` as well, although we had found no legal state that gives it. The
RTL is unchanged since ``5a9ad4e``, and we have not yet traced which run
reaches it, nor whether the TX window rule held there.

The one point that no run reaches is in ``bam_collector_emit``: a record whose
word still waits for its clear.

On the RTL of ``3d27a0f``, ``signoff run signoff/bam.toml --only
coverage,mutants`` passed coverage with 2,228 of 2,230 lines (99.9%) and 683
of 684 branches. The two lines and one branch that no run reaches are in the
dispatcher's lane assignment: a candidate that shares the lane of an earlier
one on the same word. A user's words wait until the sets of its agreement
taken before its slot have issued, so a set never meets them, and no run
makes a set or a clear meet another source on one word in one cycle. We did
not trace which run reached these lines before, and no directed run for the
merge has been written.

What the bench does not check
-----------------------------

- The cycle at which a record leaves, except the port-to-port count of
  ``bank_latency``. Throughput is printed as figures and judged by sign-off.
- The exact value of ``FRAME_CYCLES``. The bench holds it between the last
  beat and the read, to at most one cycle past the port count in
  ``workload``, to at most the port count in ``frame_end_beside_sets``, and
  to at least the count to the rise of ``rty_valid`` less one for one-hole
  frames in ``bank_latency``. It demands the same value before and after the
  queue drains, and 65,535 past that count.
- The order of the records within one user.
- The cycles in which ``txr_ready`` is low, beyond three checks: the port is
  closed through a core reset and its sweep, records every other cycle into
  an idle block are taken at that rate (``bank_latency``), and the port opens
  again after an advance (``advance_behind_clear``). The rate of two records
  in three cycles back to back, the rate of one every other cycle while a
  record waits for its agreement, and the port closing behind a second such
  record (Shoreline-BAM interface, Ports), are not checked.
- The lookup's search for ``u2`` at every bitmap index. ``second_gap_sweep``
  and ``limit_drop_gap_sweep`` run at limit 0, where the window moves past
  the edge whatever ``u2`` is, and ``limit_drop_gap_sweep`` parks no record
  there. The park is reached at limits 2 and 7 by ``limit_park_sweep``.
  Moving the sweeps to a limit of 2 with count 1 would need a context write
  for each user.
- Which waiting users a ``MAP_WRITE`` overtakes, beyond the prefix rule, and
  whether ``STATUS.busy`` stays high meanwhile. In the recorded run two of the
  four waiting users used the old row and the command did not wait.
- ``rty_data`` while ``rty_valid`` is low.
- APB transfers back to back without an idle cycle, and ``PWDATA`` that
  changes during a transfer.
- A retransmission sent in the cycle after its retry record leaves, and any
  transmit record that races a BlockAck of its agreement in flight.
- ``rx_tkeep`` that is not contiguous, which the interface does not allow.
- Reset pulses shorter than the minimum lengths, which the specification
  does not promise.
- An APB access whose ``PSEL`` is raised while ``presetn`` is low. The bench's
  master starts none then, and drops ``PSEL`` when ``presetn`` falls.
- One domain reset from a random start while the other is never reset. Each
  reset run holds the other reset low at the start, because the specification
  does not say what a domain left in a random state does to the other.
- The exact edge on which the ports open after the sweep. The bench demands
  at least 256 edges and prints the count (262 in every run so far).
- Scan and ``test_mode``, which are held at 0.
- Random stimulus runs with one seed per run.

CI's own equivalence step compares only the placed database with the
synthesized netlist, because CI stops at placement. A fault of the layout
flow after placement is seen only by a whole layout run and sign-off. One
such fault, in the reordering of the scan chains at the tree stage, handed
functional loads to other flops and was found by sign-off's power check on
the final netlist (run record "Area and power recovery", A fault at the
chain ends).

Four-state and random-state runs
--------------------------------

``tools/sim_four_state.sh`` runs ``xcheck`` in four states and each of
``reset_core``, ``reset_apb`` and ``reset_both`` from three random start
states of ``bam``. The reset runs failed on seeds 1
and 2 although the bench printed ``BENCH PASS``, because the design's
assertions fired on the random state at the first edges (0.521 ns for seed 1,
1.563 ns for seed 2), before the reset had acted. Ten assertions of the
lookup, its queue, the dispatcher, the collector buffer and three banks fired
for seed 1, and seven for seed 2. With the assertions turned on at the eighth
edge (see Design assertions), every run passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``xcheck``
     - PASS
     - PASS
   * - ``reset_both_random_1``
     - FAIL, 10 assertions at 0.521 ns
     - PASS
   * - ``reset_both_random_2``
     - FAIL, 7 assertions at 1.563 ns
     - PASS
   * - ``reset_both_random_3``
     - PASS
     - PASS

With the reset runs starting at minimum length, all ten runs of the script
pass, ``reset_core``, ``reset_apb`` and ``reset_both`` each from seeds 1 to 3.
They pass on the RTL of ``7dbbdd7`` too, with the memory models of ``sim/``
(Memory models).
With ``+assert_on_edge=0``, ``reset_core`` and ``reset_apb`` from seed 1 fail
on ten assertions from 521 ps on, which shows that their start state is
random.

Extra plusargs given to the script go to every run, and two of them are seen
to fail. ``+xcheck_early`` turns the unknown-output check on from time 0, and
``xcheck`` then fails with ``unknown control output`` from 0.521 ns on while
the reset runs pass. ``+assert_on_edge=0`` fails seeds 1 and 2 with the same
assertions as before the change, while ``xcheck`` and seed 3 pass. Turned on
at edge 2, seed 2 still fails at 1.563 ns, and from edge 3 on both seeds pass.

To check that the assertions do come back on, we added a scratch assertion
that fails on every edge outside reset to a copy of the bank, outside the
repository. With edge 8 it fired first at 81.8 ns, just after the first
reset ends, and again after each later reset of ``reset_both``. With edge 0 it
also fired on the first edges. Verilator, built with ``--assert`` and started
from a random state (``+verilator+rand+reset+2``), gave the same picture, with
the first failure at 85 ns against 2 ns. Note that the Verilator build of
sign-off has no ``--assert``, so the design's assertions are judged only in
the four-state script.

Planted faults
--------------

The hazards special to this design are listed as ``[[fault]]`` entries in the
sign-off configuration. The faults check plants each one in a copy of the
project and its build, and a fault counts as caught only when an item that
passes on a clean copy fails. Patches and scripts lie in ``tests/faults/``,
and each begins by saying that it is a deliberate test bug.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Hazard
     - Caught by
   * - ``bank_late``
     - Bank 13 a stage longer than the other fifteen
     - The ``bank_latency`` run, because the collector loses the late word
   * - ``bank_late_unit``
     - The same patch
     - The unit bench of the dispatcher and banks
       (``tests/unit/run_bank_latency.sh``)
   * - ``queue_full_wait``
     - The collector no longer waits for room in the retry queue
     - The ``queue_full`` run
   * - ``scan_chain_broken``
     - Chain 3 cut in the final database
     - ``make scan-sim``
   * - ``sram_lead_removed``
     - The macro clock pins on the register tree, without their lead
     - Hold at FF in the slack check, in release runs only
   * - ``request_sync_one_stage``
     - The core reads the APB request from the first synchronizer stage
     - The crossings check
   * - ``rx_pins_swapped``
     - Two RX data pins swapped on the notch edge
     - Not listed yet: it waits for the RX pin-order check

Note that the bank latency spread is a goal, and the faults check does not
accept a goal as the item that catches a fault. The bench itself does not
fail on the spread, so a late bank that the collector did tolerate would be
seen by the unit bench and by the spread goal of a whole run, and not by the
faults check through the bench. The make targets inside a fault take
``CPUS`` and ``THREADS`` from the environment. The run record Planted faults
gives the lines that each fault failed with and the time it took.

What was run
------------

The bench of ``4f7921b`` was run on three RTLs, each built with the sign-off's
Verilator command. On the RTL of ``e0462ac``, which predates the window
records, ``FRAME_CYCLES`` and the new ``TEARDOWN`` rule, ten of the twelve
runs fail, mainly on window records that never leave (``bank_latency`` and
``reset_both`` pass). Each new case fails there with its own message:

.. list-table::
   :header-rows: 1

   * - Case, run
     - First message on the RTL of ``e0462ac``
   * - ``limit_drop_next_count``, ``window``
     - ``limit drop, next count, context of agreement 212 is 91a42bd000000000,
       expected 91a42bd000040000 (window start 701, expected 701; retry count
       0, expected 1)``
   * - ``teardown_records``, ``apb``
     - ``teardown with records: STATUS.busy fell 1432 cycles before rty_ready
       rose, with 9 of 9 records of agreement 151 not yet sent``, then
       ``record of the old agreement left ... after its number was set up
       again``
   * - ``tx_window_start``, ``compressed``
     - ``TX window round 0: the TX MAC holds window start 3967 for agreement
       6, the block 3915``, then ``bench broke the TX window rule: agreement
       7 SN 2684, window 1660 to 2683``
   * - ``FRAME_CYCLES``, ``workload``, ``apb``, ``reset_core``
     - ``PSLVERR on a read of 064``

The ``compressed`` run meets its watchdog on that RTL before it reaches
``tx_window_start``. The line above is from the same bench with the
watchdog at 8,000 us and no cap on printed errors. On that RTL a retry record
with a serial of 32 or more has bit 133 set, so the TX MAC model took retry
records for window records and ran past the block's window.

On the RTL of ``b522504``, and on it merged with ``287df2d`` in a scratch
checkout, all twelve runs pass. ``signoff run signoff/bam.toml --only
design,bench,coverage,mutants`` on the merged RTL with the bench of
``b5c22b4`` passed design, bench (16 of 16) and coverage (3 of 3), and failed
mutants on all logic as above. ``signoff run signoff/bam.toml --only
design,bench`` on the merged RTL passed with the bench of ``6c08f64`` and again
with that of ``4f7921b``. The twelve runs took 11.9 s and 14.9 s of
simulation, against 10.1 s before the new cases and the 40 s that sign-off
allows for all runs together. The machine carried other work meanwhile.
Merged with the reset runs of ``2f8a205`` in a scratch checkout, on that
commit's RTL, the bench passed the same command with the figures 178, 184,
200 and 192 (ports 173, 183, 197 and 189), and the twelve runs took 15.8 s. Gate-level simulation,
the four-state script, the scan shift bench and the Murphi models were not
run for this work.

Release 1.2
-----------

Release 1.2 is built from its own commit, ``be15060`` (README, Release), and
this section describes the bench of that commit. There the bench of release
1.2 is release 1.1's bench with the bench patch of ``eco/`` applied to a copy
of the sources. ``make eco-src`` builds that copy with the RTL and model
patches beside it, and the sign-off configuration ``bam-eco`` runs the bench
on the patched RTL. The present sources hold these bench changes, with the
expectations of Retry limits 0 and 1 above at those limits. We wrote the
patch from the specification as changed for release 1.2 (Shoreline-BAM
specification, BlockAck user, Retry record, Stalls and bypasses and Release
1.2), not from the RTL patch.
Sign-off allows twelve runs, so the new cases join ``window`` and
``collisions``, and the run list in ``design.json`` is unchanged.

The patch changes the bench in these places:

- The reference model drops the MPDU at ``u1`` when ``base + 1`` reaches the
  limit, and ``ID_VALUE`` is 0x0BA7_0002.
- The monitor keeps the kind and count of the last record that left the port
  for each SN. A case can then state them and check them without the model,
  as it already does with the number of hand-backs. The records are still
  held to the model on all 152 bits, and each case also holds the model's
  window start and count to what it states.
- Two cases of ``window`` that were written for release 1.1's rule run at a
  limit of 3 instead of 2, which keeps their sequence. The retry limit across
  interleaved BlockAcks still gives two retries and then a drop with count 2,
  and in ``limit_drop_next_count`` a written count of 2 is still dropped and
  ``u2`` is then retried with count 2.

The new cases are these:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case, run
     - What is checked
   * - ``limit_boundary``, ``window``
     - The window-start MPDU is lost at every transmission, at limits 0, 1, 2
       and 7. Hand-backs below the limit are retries with counts 1 to
       ``limit - 1``, so the last retry at 7 carries 6. The hand-back that
       reaches the limit, the first at limits 0 and 1, is a drop with count
       ``limit - 1`` (0 at limits 0 and 1), and the window moves to the edge
       plus one with count 0
   * - ``limit_next_after_drop``, ``window``
     - At the same limits the count is written one below the limit, and
       ``u1`` and ``u2`` are both lost. ``u1`` is dropped with that count, and
       ``u2`` is retried in the same user with count 1 and holds the start
       with count 1. Its next hand-back drops it with count 1 at limits 0, 1
       and 2, and retries it with count 2 at 7
   * - ``limit_lowered``, ``window``
     - Four agreements reach count 4 at limit 7, and between frames the limit
       is lowered to 0, 2, 5 and 6 in turn. The next hand-back is a drop with
       count 4 at 0, 2 and 5. At 6 it is a retry with count 5, and the one
       after it a drop with count 5
   * - ``limit_park_sweep``, ``collisions``
     - Six frames of 32 users, two at each of limits 1, 2 and 7, on even
       agreements whose windows all start near the end of one word, so that
       each user's first word meets the clears of the users ahead on one
       bank. ``u2`` lies 1 to 200 SNs behind ``u1``. Users whose count is one
       below the limit drop ``u1``, and the record holding ``u2`` carries
       count 1. Users two below retry ``u1`` with count ``limit - 1``, and the
       record holding ``u2`` carries 0, or ``u1``'s count when it shares
       ``u1``'s block. At limit 1 every user drops

The park sweep was checked with a probe in a copy of the patched RTL, outside
the repository. It parked 25 records of ``u2``, in every one of its six
frames, and a parked record waited for an unjudged ``u1`` in 9 cycles.
``limit_drop_gap_sweep`` parks one record in the whole ``window`` run and
never waits. Its users' windows start in different words, so their first
words seldom share a bank.

On release 1.1's RTL the patched bench fails every new case at every limit
where the two rules differ, for example ``limit 7, hand-back 7, ... the last record
for SN 3037 of agreement 323 is a retry with count 7, expected a drop with
count 6``. They agree at limit 0 and for the limit lowered to 0 and 2, and
those parts pass there.

The locked bench was also run on the patched RTL, as a check that the RTL
patch changes what it should and nothing else (``make eco-src
ECO_PATCHES=eco/retry_limit_rtl.patch BUILD=build/rtl-only``, then
``signoff run signoff/bam_eco.toml -D build=build/rtl-only --only bench --out
build/so-rtlonly-bench``). Six of its twelve runs fail, each for a reason the
change explains:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - First message
     - Cause
   * - ``apb``
     - ``ID: register 000 reads 0ba70002, expected 0ba70001``
     - The new ``ID``
   * - ``reset_core``
     - ``ID in the sweep: register 000 reads 0ba70002, expected 0ba70001``
     - The new ``ID``
   * - ``reset_apb``
     - ``ID read after the first APB reset: done 1 error 0 value 0ba70002``
     - The new ``ID``
   * - ``reset_both``
     - ``ID read in the first cycle after a minimum APB reset``
     - The new ``ID``
   * - ``window``
     - ``unexpected record ...: drop agreement 24 block 0 (SN 0) count 1``
       (map bit 10)
     - The retry limit across interleaved BlockAcks at limit 2. The second
       hand-back of SN 10 is now a drop with count 1, where release 1.1 gave
       a retry with count 2. ``limit_drop_next_count`` fails the same way
   * - ``compressed``
     - ``unexpected record ...: drop agreement 240 block 23 (SN 2944) count
       6``
     - ``bit_search_sweep`` hands back every window start in each of its 64
       rounds at limit 7, and the seventh hand-back is now a drop with count 6

``workload``, ``bank_latency``, ``collisions``, ``queue_full``, ``errors`` and
``random`` pass. ``random`` sets a limit of 1 to 4 halfway, but with seed 11
no hand-back of a window-start MPDU in it had ``base + 1`` equal to the
limit, where the two rules part.

Results on the patched copy, with the RTL, bench and model patches applied
(``make eco-src``):

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/bam_eco.toml --only design,bench --out
       build/so-eco-bench``
     - design 14 of 14, bench 16 of 16, 48 s
   * - ``signoff run signoff/bam_eco.toml --only
       design,bench,coverage,mutants --out build/so-eco-mut``
     - All four pass in 10 min 50 s. Lines 1,755 of 1,757, branches 570 of
       572. Mutants 27 of 30 in all logic (bar 26) and 20 of 20 in control
       logic (bar 14)

The two points that coverage leaves are the ones of release 1.1 (a follower
that shares the lane of a leader in ``bam_dispatch``, and a record whose word
still waits for its clear in ``bam_collector_emit``). The survivors are 13,
17 and 23, as in release 1.1 (Mutants). No drawn mutant lay in the new limit
compare. Mutant 6 (``first_gone``) and mutant 98 (``first_seen`` of the
parked record stuck at 0) are now caught by ``collisions``, that is by the
park sweep. We also changed the compare to ``==`` by hand, and ``window``
then fails at limit 0.

In the bench step of ``build/so-eco-bench``, ``window`` simulated 193 us and
``collisions`` 150 us, against 128 us and 71 us for release 1.1's bench on
release 1.1 (``signoff run signoff/bam.toml --only bench --out
build/so-r11-bench``). The twelve runs took 30.8 s of wall time, against
28.3 s, which is still inside the 40 s that sign-off allows. Other work ran
on the machine meanwhile, so the wall times are rough.

The CI of ``be15060`` runs three steps for release 1.2 after the sign-off of
the sources: ``make eco-src``, the design and bench of ``bam-eco`` on the
copy, and ``make eco-src-bad``. The last gives the RTL patch a changed
context line (``tests/cases/eco_patch_moved.sed``) and passes only when
``patch`` refuses it. With a copy that changes only the ``diff`` line, which
``patch`` does not read, the target failed, and with a moved copy of the RTL
patch placed in ``eco/`` the first two steps failed. The three steps took
1 s, 38 to 45 s and 1 s, 39 to 47 s in all, so that CI grew from about 21 to
about 22 minutes.
Coverage and mutants of the copy take about 11 minutes and stay out of CI.

Not run for release 1.2: gate-level simulation, the four-state script, the
scan shift bench, ``make model-as-specified`` on the patched model, and every
layout and timing check of the ECO.
