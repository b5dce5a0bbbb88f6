Planted faults
==============

The sign-off configuration now lists the design's own hazards as
``[[fault]]`` entries. The faults check copies the project and its build,
plants each fault in its copy, and demands that an item which passes on a
clean copy fails on the damaged one. The RTL faults are patches, and the
layout faults are scripts on the routed layout of the clean-2 build (the
same synthesis, floorplan, placement, clock tree and route stamps as the
current commit). Every script and patch lies in ``tests/faults/``.

We ran, on two cores with ``CPUS=9-10 THREADS=2`` in the environment so that
the make targets inside the faults keep to them::

   signoff run signoff/bam.toml --only faults -j 2 --out build/so-faults

which passed 5 of 5 items in 741 s and noted that one fault is planted only
at a release. A release run cannot be narrowed with ``--only``, so the SRAM
lead fault was tried from a copy of the configuration in the build folder
without its ``release`` key (``build/try-all.toml``), beside the others.
That run passed all 5 of its items in 4,909 s, the slack check of the clean
copy passing 36 of 36 items.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Fault
     - Planted as
     - Caught by
     - Time
   * - ``bank_late``
     - Patch: bank 13 returns its word through one more register
     - ``bench:run/test=bank_latency``
     - 225 s
   * - ``bank_late_unit``
     - The same patch
     - ``tests/unit/run_bank_latency.sh``, "FAIL bank 13 latency 4,
       expected 3"
     - 31 s
   * - ``queue_full_wait``
     - Patch: the collector loads its next record while the retry queue is
       full (one line of ``bam_collector_emit``)
     - ``bench:run/test=queue_full,seed=5``
     - 150 s
   * - ``scan_chain_broken``
     - ``make scan-sim-bad`` cuts chain 3 after nine flip-flops, and its
       database replaces the final one
     - ``make scan-sim``, "SCAN FAIL chains"
     - 32 s
   * - ``sram_lead_removed``
     - Script on the routed DEF: all 25 macro clock pins move from their
       lead buffers to the leaf net of the nearest register of their unit
     - ``slack:hold/func/FF``, -40.9 ps
     - 2,334 s for the damaged copy, release runs only
   * - ``request_sync_one_stage``
     - Script on the routed DEF: the logic loads of the APB request
       synchronizer's second stage move to its first
     - ``crossings:synchroniser/u_apb.cdc_req``
     - 235 s
   * - ``rx_pins_swapped``
     - Script on the final database: ``rx_tdata[6]`` and ``rx_tdata[7]``
       swap their pin shapes, and the abstract and pin order are written
       again from it
     - ``rebuilt:views/bam_rx_pins.txt`` (and ``views/bam.lef``)
     - see below

The times are from the timestamps of each fault's logs in that run, in
which the faults ran two at a time on cores that the SRAM lead trial also
used. The clean copy took another 82 s for the bench, 17 s for the scan
target and 196 s for the crossings check. The SRAM lead time is from the
trial run, where the clean copy's slack check took another 2,264 s, so that
fault costs over an hour of two cores. An earlier trial of it alone, stopped
before its clean copy was judged, took 1,199 s for the damaged copy.

Bank 13 a stage late
--------------------

The bench catches the late bank, but not through its latency figures. The
collector expects every bank's word in the same cycle and drops the late
one. The record of that word never leaves, nor does that of any later
frame, the RX stream stalls, and the watchdog ends the run at 400 us::

   [6350.469 ns] bank 7 (agreement 214, SN 1928): 21 cycles from the last beat to rty_valid
   [27239.443 ns] ERROR frame 9: 1 records never left
   [27239.443 ns] bank 8 (agreement 201, SN 2056): -48 cycles from the last beat to rty_valid

Ten of the twelve bench runs fail, one of them on the collector buffer's
assertion ``lanes_at_most_two``. Our first entry named the goal
``bench_max_bank_latency_spread`` as the catching item, and the faults check
refused it ("fails = 'goals' is not a check that can catch a fault"). A
late bank that the collector did tolerate would therefore be seen only by the
spread goal of a whole run, and by the unit bench, which measures the issue
register to read data for each of the sixteen banks.

Queue-full wait removed
-----------------------

``queue_full`` fails first with "a full retry queue did not hold back the RX
stream", then with records that left behind records of earlier users and
with predicted records that never left. ``apb`` fails too. The patch changes
line 89 of ``rtl/bam_collector_emit.sv`` from
``record_room = !record_full || (record_valid && record_ready);`` to
``record_room = !record_full || record_valid;``, and it must be made again
whenever that line moves or changes.

Scan chain cut
--------------

The build step runs the project's own ``make scan-sim-bad``, which already
demands that the shift simulation of the cut chain, held to the clean chain
lengths, fails (1,829 mismatches on chain 3 from cycle 1,813). The damaged
database then takes the place of the final one, and the sign-off target
``make scan-sim`` stops at its chain trace::

   chain 3: broken after 9 flip-flops
   SCAN CHAINS FAIL 1 broken
   SCAN FAIL chains

The make targets inside the fault take ``CPUS`` and ``THREADS`` from the
environment, and otherwise pin the layout tool to cores 0 to 7.

SRAM clock lead removed
-----------------------

The lead buffers stay in place with nothing to drive. Each macro's clock
pins join the tree net that clocks the nearest register of its unit, so the
macros arrive with the registers plus their own load. The leaf nets' routed
wires do not reach the macro pins, so the extracted parasitics count the pin
capacitance but no wire to it. Lines from the slack check of the damaged
copy::

   fail setup/func/SS: -0.022289 ns, u_lookup.g_context[0].u_context.u_macro/rd_out[37] to u_lookup.range[86]$_DFFE_PP_/D; 12 of 57256 endpoints miss
   fail hold/func/SS: -0.052033 ns, u_parser.assembly_bitmap[725]$_DFFE_PP_/QN to u_parser.user[725]$_DFFE_PP_/SI; 29 of 57254 endpoints miss
   fail hold/func/FF: -0.040921 ns, u_retry_queue.write_pointer[3]$_DFF_P_/QN to u_retry_queue.g_memory[2].u_memory.u_macro/waddr_in[3]; 805 of 57254 endpoints miss

.. list-table::
   :header-rows: 1

   * - Item
     - Clean layout (clean-2 whole run)
     - Lead removed
   * - ``hold/func/FF``
     - +11.3 ps
     - -40.9 ps, 805 endpoints
   * - ``hold/func/SS``
     - +34.8 ps
     - -52.0 ps, 29 endpoints
   * - ``setup/func/SS``
     - +15.0 ps
     - -22.3 ps, 12 endpoints

The worst hold path at FF ends on the retry queue's register file, whose
clock now arrives at 326 ps against 254 ps at the launching register, with
the macro's 50 ps hold from the typical-only view. These figures rest on
that view and are estimates. The SS hold miss at ``u_parser.user[725]`` is a
register path whose leaf net took a macro's load.

APB request through one stage
-----------------------------

The APB request and acknowledge of the register crossing each pass a
two-stage synchronizer, and the data that they qualify is held while they
cross.
This fault is not among the general ones that the command was tried on, so
it gets an entry. The script moves the two loads of the second stage
of ``u_regs.u_request_sync`` onto the first stage's output of the same
polarity, and leaves the scan path alone. The crossings check then fails::

   fail synchroniser/u_apb.cdc_req: u_apb.cdc_req to u_regs.u_request_sync.stage1: stage 1 of 2 (u_regs.u_request_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds u_regs.busy, u_regs.cdc_ack, u_regs.cdc_error and 470 more

RX pins swapped
---------------

``tests/faults/rx_pins_swapped.tcl`` swaps the pin shapes of two adjacent
RX data pins in the final database, keeping their placement status (FIRM).
On the final layout of b53c065 it moved ``rx_tdata[6]`` to the M6 shape at
y = 166.528 um and ``rx_tdata[7]`` to the M4 shape at y = 166.128 um. The
fault's build runs the script through ``make views-script`` and then writes
the abstract and the RX pin order again (``make
build/views/bam_rx_pins.txt``), so the table comes from the damaged layout
as it would at hand-off. ``rebuilt`` then fails::

   FAIL  rebuilt      4 of 6 items passed, 1 s
           fail views/bam.lef: differs from build/views/bam.lef
           fail views/bam_rx_pins.txt: differs from build/views/bam_rx_pins.txt

The first try stopped in its build, because the script gave the new pins
the status FIXED, which the database refuses for a pin. The command counted
that as no catch, as it must. With the status copied from the old pins, the
run on the in-place build of b53c065 (``signoff run signoff/bam.toml --only
faults``, three cores) passed 6 of 6 items in 503 s, and noted that one fault
is planted only at a release.

The release run
---------------

``signoff run signoff/bam.toml --release`` on the clean-6 checkout brought
up to ``2917ed9`` planted all seven faults, ``sram_lead_removed`` among them,
from the configuration as committed. The faults check passed 7 of 7 items
in 5,452 s, and the run ended in SIGNOFF FAIL with 30 checks passed, because
a release admits no open row and ``goals`` holds the three open throughput
goals::

   FAIL  goals        5 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 5452 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL bam (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

The damaged copy of the SRAM
lead fault failed slack at seven items, worst at FF::

   fail hold/func/FF: -0.045337 ns (at least 0), g_bank[12].u_bank.m2_row[1]$_DFF_P_/QN to g_bank[12].u_bank.u_sram.u_macro/addr_in[1]; 1430 of 60074 endpoints miss, by 18.18 ns in all

Its slack check took 2,677 s in that run, and the clean copy's about 48
minutes more, which most of the run's 190 minutes waited for.
