==================================================
Release 2.1: the grade's bench at its own clocking
==================================================

This record covers release 2.1 of the 1.1 GHz grade: the testbench patch
``grade/patches/tb_clocking.patch`` and the sign-off of the grade on its
unchanged layout grade-2. The plan is the FLUKE-CORR Architecture Plan,
Section 12, and its change review (B1 to B6); the findings and what covers
each are in ``doc/design_review.rst``, Section 3. Release 2.0's record,
``runs/grade_1100.rst``, keeps the threshold run's failure on the unpatched
bench. Runs are named in ``runs/runs.rst``.


1 Cause
=======

The threshold run's compare-edge group places a THRESHOLD write a planned
number of clk cycles from the compare edge by counting ring cycles, so it
needs a ring period of a whole number of simulated clk cycles. The bench
makes clk by toggling it every half period, and at 1 ps time precision the
half period of 0.909 ns (454.5 ps) is simulated as 455 ps. clk therefore
runs at 910 ps, eleven of its cycles make 10.01 ns against the 10 ns ring,
and the ring edge slides 10 ps against clk in every ring cycle. On release
2.0's bench each trial landed 5 cycles before its plan (signoff-g2, trial 1:
write at edge 359979, compare edge 359985, planned offset -1).

The group's ratio check compared the ring period with eleven times the
stated period (9.999 ns) within 1 ps, so the 10 ns ring passed it and only
the offset check stopped the run. Coverage, the mutant draw and both netlist
simulations need every run to pass, so release 2.0 had none of them.

The grade also states a minimum core reset of 36 clk cycles at 0.909 ns
(specification, Section 14.3), because 32 cycles (29.1 ns) are less than
the three ring cycles that the ring node needs to see the reset. Release
2.0's bench held every core reset for 32 cycles, so the stated minimum was
never run.


2 Fix
=====

``grade/patches/tb_clocking.patch`` is applied to the grade's source copy
(``build/grade/src``) after release 1.1's patches. It changes the bench
``tb/fluke_corr_tb.sv`` and its notes ``tb/README.rst`` of the copy, and
nothing else:

- The compare-edge group sets the ring clock, beside its first register
  writes so that it takes no time from the group, to the whole number of
  simulated clk periods nearest 10 ns: eleven 910 ps cycles (10.01 ns) at
  0.909 ns, ten 1.0 ns cycles at 1.0 ns. The ring is high for half of them
  rounded down (5 cycles). One falling edge is moved by less than one clk
  period so that both ring edges fall 130 ps before a rising clk edge, as at
  1.0 ns, where they already do and nothing moves. The group measures the
  clk period, the ring period and both leads from the edges, prints them
  and compares them exactly to the picosecond; a mismatch fails the group
  before the trials. The ring goes back to 10 ns after the group.
- Every core reset lasts the minimum at the run's period: three ring cycles
  (30 ns) rounded up to whole clk cycles plus two for the core's
  synchronizer, 32 clk cycles at 1.0 ns and 36 at 0.909 ns. Each run prints
  it on a ``RESET`` line.

Every other group, trial, planned offset, value and check of release 1.1's
threshold run stays, including the offset check; the other runs keep the
10 ns ring (10.03 ns in the resets run). ``tb/``, ``model/``,
``tests/cases/`` and ``eco/`` are unchanged, which the lock check confirms
on every run.

Around the patch:

- The four-state reset check (``scripts/xreset/xreset_tb.sv``) takes the
  design's core clock period (``+period_ns``) and holds the core in reset
  for the same minimum: 36 clk cycles at 0.909 ns on the grade, 32 at
  1.0 ns on releases 1.0 and 1.1, as before.
- The grade lists no bench run: ``signoff/pending`` is gone, and the gating
  check's listed-run logic is removed (B2).
- The grade's function, sign-off, own-check, threshold and mutant targets
  depend on release 1.1's copy (``eco-source``), whose cases the bench
  reads (B6).
- New targets: ``make grade-threshold`` (the threshold run alone at
  0.909 ns), ``make grade-edges-1ns`` (the patched threshold run at 1.0 ns
  against release 1.1's, edge for edge) and ``make grade-mutants`` (the 21
  directed mutants of the change on the grade's bench at 0.909 ns). The
  last two run in CI and in ``make signoff``.
- Three planted faults join the grade's sign-off configuration:
  ``grade_edge_ring_left_at_10ns``, ``grade_edge_trial_planned_late`` and
  ``grade_mutant_that_changes_nothing``.


3 Before and after
==================

Release 2.0 is run signoff-g2 (commit ecdd860); release 2.1 is run
signoff-g3 (``make grade-signoff`` on commit 7b337b5), on the same layout:
its routed DEF is grade-2's byte for byte (SHA-256 945890e3...de02 before
and after).

================================  =========================  =========================
Item                              Release 2.0 (signoff-g2)   Release 2.1 (signoff-g3)
================================  =========================  =========================
Bench runs passing on the RTL     11 of 12 (threshold        12 of 12
                                  fails)
Synthesized netlist (gatesim)     11 of 12 runs, from each   12 of 12 runs, from each
                                  of 4 starts                of 4 starts
Routed netlist (gatesim)          11 of 12 runs              12 of 12 runs
Coverage, lines and branches      not measured (a run        99.6%, 99.3%
(at least 90%)                    fails)
Mutants, all and control          not measured (a run        27 of 30 (90.0%) by the
(26 of 30, 14 of 20)              fails)                     bench alone, 28 of 30
                                                             with the gating bench;
                                                             17 of 20 (85.0%)
Directed mutants of the change    21 of 21 on release 1.1's  21 of 21 on the grade's
                                  bench at 1.0 ns            bench at 0.909 ns, and on
                                                             release 1.1's at 1.0 ns
Gating check                      12 runs, threshold a       12 of 12 runs pass
                                  listed miss
Core reset in the bench           32 clk cycles              36 clk cycles
Four-state reset check            at 1.0 ns, 32 cycles       at 0.909 ns, 36 cycles
Planted faults                    1 of 1                     4 of 4
Setup at SS, hold at FF           +3.6 ps, +12.5 ps          +3.6 ps, +12.5 ps
Power, sustained workload         66.9 mW                    66.9 mW
Sign-off verdict                  SIGNOFF OPEN (bench,       SIGNOFF PASS (31 passed;
                                  coverage, mutants,         antenna, rebuilt, levels
                                  gatesim listed)            not applicable)
Release bars (``--release``)      FAIL on the same four      see Section 5
                                  (release-g1)
================================  =========================  =========================

Every other figure of signoff-g3 equals signoff-g2's; the record check
passed 16 of 16 figures within 2% of ``runs/signoff.csv``. The own checks
of the grade (``make grade-checks``) passed in the same run: scan shift
through the 20 chains, four-state reset on RTL and routed netlist, gating,
the layout checks, the routed targets and the views.


4 Evidence
==========

4.1 The patched threshold run at 0.909 ns
-----------------------------------------

From signoff-g3's bench (``run.test=threshold.log``):

::

   RUN    threshold, clk 0.909 ns, ring_clk 10.00 ns
   RESET  core 36 clk cycles, ring 4 ring_clk cycles
   NOTE   edge trials: ring 10010 ps, 11 x clk 910 ps = 10010 ps, high 4550 ps,
          edges 130 and 130 ps before clk, moved 45 ps
   NOTE   trial 1: THRESHOLD written at edge 359981, compare edge 359982
   NOTE   trial 2: THRESHOLD written at edge 366218, compare edge 366218
   NOTE   trial 3: THRESHOLD written at edge 372455, compare edge 372454
   GROUP  threshold compare edge         pass     75 checks  lead 5706 cycles
   SUMMARY threshold: 2404 checks, 0 errors, 393849 cycles, 358403.2 ns

(The NOTE line is one line in the log.) The trials land at -1, 0 and +1, as
planned.

4.2 Edge for edge at 1.0 ns (B5)
--------------------------------

``make grade-edges-1ns`` runs the threshold run at 1.0 ns on release 1.1's
bench (``build/eco/src``) and on the grade's patched bench, on the same RTL,
and compares the trial lines and the group's lead. In signoff-g3 both passed
with:

::

   NOTE   trial 1: THRESHOLD written at edge 353551, compare edge 353552
   NOTE   trial 2: THRESHOLD written at edge 359771, compare edge 359771
   NOTE   trial 3: THRESHOLD written at edge 365991, compare edge 365990
   GROUP  threshold compare edge         pass  lead 5715 cycles

The two whole logs of that run were also compared with diff: they differ
only in the patched bench's ``RESET`` line (32 clk cycles), its ``NOTE``
line (ring 10000 ps = 10 x 1000 ps, edges 130 and 130 ps before clk, moved
0 ps), one more check in the group and the summary (75 against 74, 2,404
against 2,403: the new ratio check), and the path of the copy in the
simulator's warning line. Cycle counts (387,103), times and every other
line are equal. With the trial-late fault planted, the target fails
(``FAIL grade edges at 1.0 ns: the grade bench fails``).

4.3 Directed mutants at 0.909 ns (B3)
-------------------------------------

``make grade-mutants`` in signoff-g3: the 12 runs pass with no mutant, and
each of the 21 directed mutants of the change is caught by the threshold
run (``PASS eco mutants: 21 of 21 caught``). ``compare_one_cycle_early`` is
caught by the compare-edge group (detection 2 of ``threshold_edge``, flag 1
where the model gives 0), the case that five-cycle-late trials would miss.
The planted fault ``grade_mutant_that_changes_nothing`` (a mutant that
writes THRESHOLD's reset value in hex) survives, so the check fails with
``FAIL eco mutants`` (faults check of signoff-g3). Release 1.1's directed
mutants still run on its own bench at 1.0 ns (``make eco-mutants``).

4.4 The group's checks seen to fail
-----------------------------------

Both are planted faults of the grade's sign-off configuration that patch
the bench patch, run by ``make grade-threshold`` (grade-bench-1 and the
faults check of signoff-g3):

- Ring left at 10 ns (``tests/cases/faults/grade_edge_ring_10ns.patch``):
  ``ERROR ... threshold: edge trials need the ring at 11 whole clk cycles:
  ring 10000 ps, 11 x clk 910 ps = 10010 ps, high 5000 ps, edges 610 and
  150 ps before clk``; the group fails before its trials.
- Trial 2 planned one cycle late
  (``tests/cases/faults/grade_edge_trial_off.patch``): ``ERROR ...
  threshold: trial 2: write at edge 366218, compare edge 366217, planned
  offset 0``.

A first version of the patch read the time in picoseconds as
``longint'($realtime * 1000.0)``. The sign-off simulator floors ``$realtime``
to whole nanoseconds when it is multiplied (found by the audit of release
3.0, ``runs/lp_3_0.rst``, Section 6), measured a 1,000 ps clk, and the
ratio check failed the threshold run (``ring 10000 ps, 10 x clk 1000 ps``,
in the first sign-off bench run of the patch, grade-bench-1). The patch now reads ``$realtime`` into a real variable
first; the check failing there is the check working.

4.5 Reset runs at 36 cycles (B4)
--------------------------------

Both resets runs of signoff-g3 (ring at 10.03 ns; the second from a random
start state of every variable and memory) print ``RESET  core 36 clk
cycles`` and pass every group: the core reset started in each of 79 core
cycles of a register access between the clocks (59 answered ok, 20
failed, no write repeated), a request during a core reset, the ring reset
alone in mid-access and mid-traffic, the core reset alone in mid-traffic,
and both resets together in mid-traffic. Each run's initial reset holds
both resets from time 0 at their minimum lengths. The four-state reset check
on the grade's RTL and routed netlist prints ``RESET  clk 0.909 ns, core
reset 36 clk cycles, ring reset 4 ring_clk cycles`` and passes (6,997
checks over 3,292 clk samples on each).

4.6 The grade's bench alone after a clean build (B6)
----------------------------------------------------

On a fresh clone of commit 7b337b5, ``make clean`` and then ``make
grade-function`` alone (run clean-g1) built release 1.1's copy and the
grade's, and passed lock, design, bench, coverage and mutants (see
Section 5).


5 Release bars, make signoff and CI
===================================

``signoff run signoff/fluke_corr_1100.toml --release`` on commit 7b337b5
(run release-g2, the same layout, 33 minutes at -j 6 beside signoff-13):
SIGNOFF PASS, 31 checks passed, antenna, rebuilt and levels not applicable.
At a release the mutant draw binds on the design's own bench alone: 27 of
30 (90.0%, bar 26) and 17 of 20 control mutants (85.0%, bar 14); the three
survivors of the draw are a low power bit of lane 2, one rounding bit of a
complex multiplier and the engine gate's test enable, which only the gating
bench reaches (28 of 30 with it, signoff-g3). Coverage is 99.6% of lines and
99.3% of branches; the four planted faults and the record (16 of 16
figures within 2%) pass. Every timing, power, DRC and LVS figure equals
signoff-g3's.

``make clean`` and then ``make grade-function`` alone on a fresh clone of
commit 7b337b5 (run clean-g1, 12 minutes 34 s at -j 4 beside ci-g4) built
release 1.1's copy and the grade's and passed lock, design, bench (16 of 16
items), coverage and mutants, and exited 0 (B6).

CI (``.ci/run`` with an empty HOME) on a clean clone of commit 7b337b5 (run
ci-g4) passed in 17 minutes 16 s, beside clean-g1. The grade's function
groups took 496 s, mostly its mutant draw, now the longest step. Release
1.1's bench (64 s) and directed mutants, the grade's 1.0 ns edge comparison
and directed mutants at 0.909 ns (31 s when run alone in grade-bench-1), and
the grade's placement with its early sign-off also ran and passed; their
times in CI were not taken one by one. Release 1.1's
coverage and mutant draw left CI, as the Makefile says, and still run in
``make signoff``.

``make signoff`` on a clean clone of commit 7b337b5 (run signoff-13, 110
minutes 48 s, beside release-g2 for its first half) built and signed off
the three layouts and exited 0:

- release 1.0: SIGNOFF PASS with its recorded figures (setup +22.2 ps at
  SS, hold +11.4 ps at FF, 63.4 mW), its routed DEF equal byte for byte to
  the working build's (SHA-256 c13411c8...f9ff9); own checks pass;
- release 1.1: SIGNOFF PASS (+17.7 ps, +11.4 ps, 63.6 mW), the ECO DEF
  equal byte for byte to eco-1's (4201033b...d562); own checks and its 21
  directed mutants at 1.0 ns pass;
- the grade: the pin table against release 1.0's routed DEF, then SIGNOFF
  PASS (+3.6 ps, +12.5 ps, 66.9 mW) with its routed DEF equal byte for byte
  to grade-2's (945890e3...de02); its own checks (scan shift, four-state
  reset at 36 cycles, gating 12 of 12, layout checks, routed targets,
  views), the 1.0 ns edge comparison and the 21 directed mutants at
  0.909 ns pass.
