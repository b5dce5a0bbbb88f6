Closure runs: post-freeze RTL on the fixed outline
==================================================

The RTL changed after freeze for the throughput count, the three functional
cases of the third review and the fourth review's findings (specification,
RTL freeze). We rebuilt the layout on the outline fixed at freeze and ran
``make signoff`` from clean checkouts beside the locked limits. The first run
(clean-4) failed on slew and on one planted fault's build; both causes were
fixed, and the second run (clean-5) failed only on the comparison of the
committed views, with the three throughput goals open. The third run
(clean-6), which is the one recorded, compared the views committed from
clean-5 and ended in SIGNOFF OPEN with only the three throughput goals open.

Outline kept at freeze
----------------------

The first layout of the new RTL (``make finish`` in place, 748e361) came out
367.146 um x 282.420 um, because ``flow/outline.tcl`` still sized the box from
the synthesized area (108,473 cells, 16,396.1 um2). The box, notch and L are
now fixed in that script at the freeze's values, and the utilization of the
L follows the netlist: 51.0% at synthesis. The die area is 101,339.0 um2, as
the limits ask.

First whole run, clean-4 (commit c52a52e)
-----------------------------------------

Layout closure-1: setup +26.4 ps and hold +12.1 ps at FF in the flow's
report after routing, 146,334 cells, 0 router violations, one track of
global-route overflow left to the detailed router. ``make signoff`` took 116
minutes, with other layout runs beside it. Verdict::

    FAIL  electrical   11 of 13 items passed, 1551 s
            fail slew/func/SS: 6 pins over; worst u_collector.u_buffer.g_entry[21].u_clock_gate.u_icg/SE 0.3329 ns (at most 0.32)
    ERROR faults       4 of 5 items passed, 476 s
            error scan_chain_broken: the fault's build failed, which is no catch
    OPEN  goals        5 of 8 items passed, 0 s
    SIGNOFF FAIL bam (not signed off): 27 passed; failed: electrical, faults; open: goals

Slew. The pins over the limit are clock-gate SE pins on the scan-enable and
test-mode trees. Both modes hold these inputs constant by case analysis, so
the timer left the trees out of every repair in the flow, and the flow's own
reports showed no pin over the limit. A first try, a 10% slew margin for the
repair on global routes, did not reach them: an ``--only electrical,slack``
run on that layout read 32 pins over, worst 0.353 ns at bank 10's clock gate.
The fix lifts the case analysis for one design-rule repair of its own before
global route (``flow/pre_grt.tcl``, ``repair_design -slew_margin 20``, which
found 17 nets and inserted 16 buffers), and the routed repair works to a
0.29 ns limit set in ``flow/post_drt.tcl`` only.

Fault build. ``tests/cases/scan_break.tcl`` follows chain 3 to its tenth
flip-flop through buffers and inverters. In this layout the chain passes a
hold buffer (HB1xp67) at its fifth stage, so the script stopped and the
fault's build failed, which the command counts as no catch. The script now
follows hold buffers too, and ``make scan-sim-bad`` fails the shift
simulation as it must (chain 3 mismatches from cycle 1,909 on).

Throughput. The three further patterns stay over 180 cycles (182, 198 and
186), as listed in ``signoff/pending`` with their causes (run record
"Workload throughput: the last four, last eight and bank-0 patterns").

Second whole run, clean-5 (commit fd1f89c)
------------------------------------------

Layout: setup +34.3 ps and hold +12.2 ps at FF in the flow's report after
routing, 146,402 cells (4.9% SLVT), 0 router violations, two tracks of
global-route overflow left to the detailed router. Sign-off's own timing:
setup +46.5 ps (func, SS), hold +11.6 ps (FF), IR drop 1.21% on VDD and 0.91%
on VSS (estimates, typical-only SRAM models). The lines of the report::

    PASS  slack        36 of 36 items passed, 1352 s
    PASS  electrical   13 of 13 items passed, 1343 s
    PASS  ir           2 of 2 items passed, 2549 s
    PASS  drc          3 of 3 items passed, 5606 s
            note: the deck ran on 208 of the die's 1036 windows; --seed draws others
    PASS  faults       5 of 5 items passed, 519 s
    FAIL  rebuilt      2 of 6 items passed, 1 s
            fail views/bam_SS.lib: 1 entries differ from build/views/bam_SS.lib: (its groups)
            fail views/bam_func.sdc: differs from build/views/bam_func.sdc
    OPEN  goals        5 of 8 items passed, 0 s
            fail bench_msba_cycles_last_four: 182 (at most 180)
            fail bench_msba_cycles_last_eight: 198 (at most 180)
            fail bench_msba_cycles_bank0_sets: 186 (at most 180)
    SIGNOFF FAIL bam (not signed off): 28 passed; failed: rebuilt; open: goals; not applicable: frozen, antenna, levels, record

Rebuilt views. The views committed before the run came from the same
commit's layout built in place, and clean-5 built a different one. We took
this then for a route stage that does not repeat under load, but clean-6
below contradicts that: two builds of the same inputs on other cores and
under other load gave one layout, equal to clean-5's. Why the earlier
in-place build differed was not found, and its database no longer exists. The SS and FF models
and both SDC files then differed (the SDC names another register as the
clock's reference pin), so ``rebuilt`` failed on 4 of 6. The committed views
were replaced by clean-5's afterwards (7d0285e). On the clean-5 clone brought
up to 0cb57a6, ``signoff run signoff/bam.toml --only rebuilt`` then passed 6
of 6. A whole run that compares them was not made.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-2 (RTL a87a7d5)
     - clean-4
     - clean-5
   * - Setup, sign-off (ps)
     - +15.0
     - +32.2
     - +46.5
   * - Hold, sign-off (ps)
     - +11.3
     - +11.5
     - +11.6
   * - Slew
     - met
     - 6 pins over
     - met
   * - Cells as placed
     - 135,596
     - 146,334
     - 146,402
   * - IR drop VDD / VSS
     - 1.20% / 0.90%
     - 1.21% / 0.91%
     - 1.21% / 0.91%
   * - Power (mW)
     - 112.99
     - 115.06
     - 115.08

Not checked on clean-5: DRC beyond the 208 windows of the default seed
(run record "DRC beyond the sampled windows").

The project's own checks in the same target (clean-5) passed: the floorplan
check (utilization of the L 54.9% as placed), the scan shift simulation
through 16 chains (longest 1,907) and its broken chain, the four-state and
random-start runs, ``check-lef`` and ``check-liberty`` at SS and FF, and both
checks' bad inputs, which they rejected (7 faults in the bad LEF, 2 in the bad
model).

Third whole run, clean-6 (commit b53c065)
-----------------------------------------

Commit ``b53c065`` carries clean-5's views and no change to the RTL, the
constraints or the layout scripts. On a new machine we built its layout in
place (``make finish views-build``, eight threads on CPUs 0 to 7, 12 minutes)
and, at the same time, ran ``make signoff`` from a clean clone with
``CPUS=7-14`` (eight threads, 111 minutes). Both builds wrote the same final
DEF byte for byte, and every one of the six committed views equalled the
built one byte for byte, so the layout stage repeats at a fixed thread
count. The flow's report after routing is clean-5's: setup +34.3 ps, hold
+12.2 ps at FF, 146,402 cells, two tracks of global-route overflow left to
the detailed router, 0 router violations. The lines of the report::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        36 of 36 items passed, 1482 s
    PASS  electrical   13 of 13 items passed, 1477 s
    PASS  ir           2 of 2 items passed, 2915 s
    PASS  drc          3 of 3 items passed, 5115 s
            note: the deck ran on 208 of the die's 1036 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 5212 s
    PASS  faults       5 of 5 items passed, 527 s
            note: 1 faults are planted only at a release
    OPEN  goals        5 of 8 items passed, 0 s
            fail bench_msba_cycles_last_four: 182 (at most 180)
            fail bench_msba_cycles_last_eight: 198 (at most 180)
            fail bench_msba_cycles_bank0_sets: 186 (at most 180)
    SIGNOFF OPEN bam (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

Every figure of ``runs/signoff.csv`` came out as in clean-5 (setup +46.5 ps
at SS, hold +11.6 ps at FF, 115.08 mW, die 101,339.0 um2), so the file that
the run wrote is unchanged. The three open goals are the rows of
``signoff/pending``. The project's own checks in the same target passed as in
clean-5: the floorplan check, the scan shift through 16 chains and its broken
chain (chain 3 mismatches from cycle 1,907 on), the four-state and nine
random-start reset runs, ``check-lef`` and ``check-liberty`` at SS and FF, and
the bad LEF (7 faults) and bad model (2 faults), which both checks rejected.
``make`` ended with exit 0.

The mutant check passed with the survivors of earlier draws: 13, 17 and 23
of the whole draw and 99, 103, 105 and 108 of the control draw (90% and 80%
killed). The control survivors have no case yet (verification document,
Mutants).

Release run
-----------

The clean-6 checkout, brought up to ``2917ed9`` with its build kept (the
later commits change no input of the layout or the views), then ran
``signoff run signoff/bam.toml --release -j 4`` in 190 minutes. Every check
but ``goals`` passed, 30 in all, with the same figures (``record`` 25 of 25)
and all seven planted faults caught. A release admits no open row, so the
verdict is SIGNOFF FAIL on the three throughput goals (run record "Planted
faults").
