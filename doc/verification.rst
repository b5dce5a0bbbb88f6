Shoreline-BAM verification
==========================

We check ``bam`` at its ports with one self-checking testbench, ``bam_tb``,
written from the specification and the interface document (Shoreline-BAM
specification, Shoreline-BAM interface) and not from the RTL. The bench reads
only the ports of ``bam`` and the field positions of ``bam_pkg``. It drives
the RX stream, the transmit records, the retry port and APB, predicts every
retry record, counter and table entry with a reference model, and prints the
throughput and bank-latency figures that sign-off reads.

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

A run passes when it ends with ``BENCH PASS``. Every check that fails prints
``ERROR`` and turns the last line into ``BENCH FAIL``. A watchdog ends a run
that hangs.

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
- Transmit records and advances are applied when the port accepts them.
- Commands are applied when ``STATUS.busy`` falls.
- A core reset empties the model at the edge on which the logic behind the
  ports resets.

Each BlockAck user gives a set of expected records. The records of one user
may leave in any order, but all of them must leave before any record of a
later user, because users, words and records keep their order through the
lookup, the banks and the retry queue. A record that is not in the first
waiting set fails the run, and so does a record of a later user while an
earlier one still waits. Records are compared on all 152 bits. The serial
number is predicted, not learned: the first frame that reaches its BA control
field after a core reset takes 0. Frames whose count is in doubt (a bad first
octet, a bad type, an FCS error) are settled from ``FRAMES`` before the next
frame.

Beside the model, the bench counts every SN handed back on the retry port, so
a case can demand that a hole leaves exactly once, independently of the model.

The TX MAC side of the bench keeps the transmit rule of the specification
(Shoreline-BAM specification, Transmit record): every SN sent for a valid
agreement lies inside the window as the block keeps it. The block's start lies
between the model's start and the start at the last quiet point of that
agreement, so the bench demands that the SN lies inside both windows, and
fails the run with "bench broke the TX window rule" otherwise. Transmit
records for agreements that are not valid are exempt, because the block sets
their bits without a window check.

Two outcomes are order free in the interface document, and the bench allows
for both: the outstanding count of an agreement whose sets meet a BlockAck in
flight may include them or not, within a stated slack, and a ``MAP_WRITE``
splits waiting users into those ahead, which use the old row, and those
behind, which use the new one, at a point that the design chooses.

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
       every other cycle, five hole distributions, throughput figures
     - First review 8, second review 2 and 4
   * - ``bank_latency``
     - A compressed BlockAck with one hole in the first word issued, once for
       each of the sixteen banks, bank latency and spread
     - First review 9
   * - ``compressed``
     - Every bitmap length at unaligned starts and lagging and leading SSNs,
       random window searches, the edge, the first gap and the second gap at
       each of the 1,024 indices, window ends at every place of a word
     - Window search, limit drop at limit 0
   * - ``window``
     - Wrap modulo 4,096, lagging SSN, SSN ahead, short bitmaps, retry limit
       with interleaved BlockAcks, retransmission pending across BlockAcks,
       mixed bitmap lengths, advances, passed bit under a full window, the
       TX window case, a limit drop beside retries in one frame
     - First review 2, 4, 5, second review 6, C1, C2
   * - ``collisions``
     - Sets into a word in use, sets behind an advance, two users of one
       agreement, a second BlockAck behind a backlog (slow and closed retry
       port), a set behind a busy dispatcher and then an advance past it, sent
       at four points of the frame
     - First review 1 and 3, C3
   * - ``queue_full``
     - Retry port held low through frames, transmit records still taken, a
       32-user frame with a hole in every word against a closed port, every
       hole handed back exactly once
     - First review 6, second review 1
   * - ``errors``
     - No start of frame, unknown users, ack type 1, bad octet, type and
       fragment number, FCS error, truncation, every length of the last beat,
       Multi-STA frames cut into the FCS, start of frame mid-frame, reserved
       and mismatched transmit records, transmit records for agreements that
       are not valid
     -
   * - ``apb``
     - Registers after reset, unlisted addresses and opcodes, every command,
       counters, commands against traffic, a context write and a teardown
       waiting for a user, ``MAP_WRITE`` while users of the row wait
     - Second review 3
   * - ``reset_core``
     - Core reset in mid-frame with the TX MAC still sending, APB accesses
       during the reset and the sweep, recovery
     - First review 7, second review 5
   * - ``reset_apb``
     - APB reset during a write across the crossing, first access after it
     -
   * - ``reset_both``
     - Each reset alone and both together at minimum length, and each at
       every fourth core cycle of a transfer across the crossing
     - First review 7
   * - ``random``
     - Constrained-random transmit records, BlockAcks and advances on 16
       agreements with random windows and retry-port patterns
     -

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
     - Value
   * - ``msba_cycles``
     - Cycles from the acceptance of the frame's first beat to the acceptance
       of its last retry record, the larger of the spread and the last-user
       hole distributions
     - 170
   * - ``msba_cycles_last_four``
     - The same, with one hole in every half-word of the last four users
     - 182
   * - ``msba_cycles_last_eight``
     - The same, with one hole in every word of the last eight users
     - 193
   * - ``msba_cycles_bank0_sets``
     - The same, with transmit records all into one word of bank 0
     - 193
   * - ``bank_latency``
     - The largest count over the sixteen banks from the acceptance of the
       last beat to the cycle in which ``rty_valid`` rises, less the 18 fixed
       stages of the interface document (``FIXED_STAGES``)
     - 3
   * - ``bank_latency_spread``
     - The largest less the smallest of those sixteen counts
     - 0

The values are from the bench step of the mutant run at commit ``38162db``.
Sign-off holds ``msba_cycles`` to 180, the bank latency to 5 and the spread to
0. The bench itself prints the figures and does not fail on them.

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
       the new start (``compressed``)
     - caught
   * - 11, lookup ``u_zero_bit`` two-zero node
     - The same, when both gaps lie in one half of a subtree
     - Neighbouring gaps at every index (``compressed``)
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

Coverage
--------

``signoff run signoff/bam.toml --only design,bench,coverage --out
build/tb2-coverage`` at commit ``5a9ad4e`` passed:

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
     - Bar
   * - Lines
     - 1,523 of 1,530, 99.5%
     - 90%
   * - Branches
     - 491 of 495, 99.2%
     - 90%

No exclusion is used. The points that no run reaches are:

- ``bam_collector_emit``, the fourth record of one word. We found no legal
  state that gives four records in one word. Drops in two blocks of a word
  need a passed span of almost 1,024, and then the retries of that word fall
  in one block, so a word gives at most three records while the TX MAC keeps
  to its window.
- ``bam_collector_emit``, a record whose word still waits for its clear.
- ``bam_parser``, two arms of the Multi-STA field checks (a TID info field
  that does not fit and the arm after it).

What the bench does not check
-----------------------------

- The cycle at which a record leaves, except the port-to-port count of
  ``bank_latency``. Throughput is printed as figures and judged by sign-off.
- The order of the records within one user.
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
- Scan and ``test_mode``, which are held at 0.
- Random stimulus runs with one seed per run.

What was run
------------

The twelve runs were built and run with Verilator on the RTL at every commit
of the bench, and pass on the RTL at ``38162db``: 10.1 s in sequence on one
core, against the 15 s that ``design.json`` allows. The mutant and coverage
runs above were run by ``signoff``. Gate-level simulation, the four-state
run, the scan shift bench and the Murphi models were not run for this work.
