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
assertions are back on long before it ends. They stay on for the rest of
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
       Multi-STA frames cut into the FCS, Multi-STA frames cut one octet into
       a TID info field and 256-bit bitmaps running one octet into an FCS
       that ends in a third beat (both at every word of a beat), start of
       frame mid-frame, reserved and mismatched transmit records, transmit
       records for agreements that are not valid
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

Four-state and random-state runs
--------------------------------

``tools/sim_four_state.sh`` runs ``xcheck`` in four states and ``reset_both``
from three random start states of ``bam``. The reset runs failed on seeds 1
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

The twelve runs were built and run with Verilator on the RTL at every commit
of the bench. ``signoff run signoff/bam.toml --only design,bench --out
build/tb3-bench`` on the bench of ``33a9c69`` passed all 16 items of the bench
check, with the figures above unchanged. The coverage run above also passed
its bench check with the bench of ``854ad8d``. Both runs took the working
tree's sign-off configuration. The new cases add 1,257 cycles to ``errors``
(37,543 before, 38,800 after). With the machine under a load of 9 to 13 other
processes, the twelve runs took 12.97 s of processor time in sequence before
the new cases and 12.85 s after them. Sign-off measured 14.7 s, against the
15 s that ``design.json`` allows, so the margin is small while the machine is
loaded. The four-state script was run as described above. The mutant run,
gate-level simulation, the scan shift bench and the Murphi models were not
run for this work.
