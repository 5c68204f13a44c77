========================================
Release 3.1: at-speed capture
========================================

This record covers release 3.1, which adds a timed at-speed capture mode to
the four configurations of the bank: ``fluke_corr`` (release 1.0, layout
flow-5), ``fluke_corr_eco`` (1.1, eco-1), ``fluke_corr_1100`` (the grade,
grade-2) and ``fluke_corr_lp`` (3.0, lp-1). The plan is the FLUKE-CORR
Architecture Plan, Section 14, and its change review (C1 to C6, P1 to P3);
the findings and what covers each are in ``doc/design_review.rst``, Section
5. Runs are named in ``runs/runs.rst``.


1 Cause
=======

Only shift was timed among the test modes, so the chip could run capture
only at the shift rate, which allows stuck-at patterns alone. With
``scan_en`` at 0 and ``test_mode`` at 1 the synchronizer bypass passes each
reset pin straight into its domain's synchronous resets, the clock gate
enables and the ring node's copy of the core reset. The reset crossing
entry names mode ``func`` only, so a capture file that left the reset pins
free would fail the crossing check (C1). A third mode also moves the
recorded exceptions and timed endpoints far beyond the 2% of the record
check (C2).


2 Change
========

``constraints/capture.sdc`` runs both clocks at their functional periods
and uncertainties, holds ``scan_en`` at 0, ``test_mode`` at 1 and both reset
pins at 1 by case analysis, each with its reason, and keeps the functional
port budgets, the scan port budgets of ``func.sdc``, the 1 ns crossing
bound and the derates. The functional reset bounds are left out, since they
would match nothing with the pins held. The grade's
``grade/constraints/capture.sdc`` is written from it at 909 ps by
``scripts/grade_constraints.py``, which ``make grade-constraints-check``
compares in CI. Each sign-off configuration gains ``[[mode]] capture``, and
its ``scan_*`` port entry covers ``func`` and ``capture``. The locked limits
of all three limit files, which add ``capture`` to the functional clock and
port entries, were copied in unchanged with the same commit.

The own clock-slew check now reads every pin of both trees at SS, TT and FF
in all three modes (nine runs a layout, four before). The view set of each
configuration gains ``sdc/capture.sdc``, and ``check_views.py`` holds its
clock periods to ``sdc/func.sdc`` and its held pins to the mode. Each
changed check was seen to fail by hand on a scratch copy: the release 1.0
view set without the capture file (``sdc/capture.sdc is missing or
empty``), its capture file at the shift rate, the grade's capture file at
1,000 ps (``gives core_clk a period of 1000.0, sdc/func.sdc 909.0``), a
capture file without the ``rst_n`` case, and flow-5 with every leaf clock
buffer swapped to BUFx2, read at TT in capture (``clock slew check FAIL at
TT capture``, 155.1 ps). All but the missing ``rst_n`` case stand as planted
faults of the configurations with ``release = true``, and each was caught
by the release bars of release 1.0 or the grade (Section 5).


3 Results
=========

Every layout met capture unchanged, so no ECO was needed and every routed
DEF stays byte for byte as released (C5). Runs cap-1 and cap-g1 (``--only
timing,crossings`` on flow-5 and grade-2) passed crossings, parasitics,
electrical, slack, corners, clocks, constrained, exceptions and sdc in all
three modes. The release 1.0 run printed the following lines.

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 193 s
           note: mode shift only shifts scan chains, and was not searched
   PASS  slack        54 of 54 items passed, 271 s
   PASS  clocks       24 of 24 items passed, 867 s
   PASS  constrained  26 of 26 items passed, 867 s
   PASS  exceptions   3 of 3 items passed, 867 s
   PASS  sdc          33 of 33 items passed, 868 s

The setup slack at SS and the hold slack at FF in capture, with the worst
path of each, are given in the following table (record runs record-c1 to
record-c4). TT and the functional figures are in the integration notes,
Section 13.

=================  =========  ===============================================  ========  ============================================
Configuration      Setup SS   Worst capture path at SS                         Hold FF   Worst capture path at FF
=================  =========  ===============================================  ========  ============================================
1.0, flow-5        +22.2 ps   ``u_engine.u_operand.operand[18]`` to            +11.4 ps  ``u_lane2.s1_data[16]`` to
                              ``g_cmul[0].u_cmul.imag_low_q[25]``                        ``u_lane2.word_q[21]``
1.1, eco-1         +19.7 ps   ``u_engine.u_operand.operand[18]`` to            +11.4 ps  ``u_lane2.s1_data[16]`` to
                              ``g_cmul[0].u_cmul.imag_low_q[25]``                        ``u_lane2.word_q[21]``
2.1, grade-2       +3.6 ps    ``smp_tid`` to ``smp_tready``                    +12.5 ps  ``u_engine.u_operand.operand[121]`` to
                                                                                         ``operand[119]``
3.0, lp-1          +19.3 ps   ``u_engine.u_operand.operand[51]`` to            +11.2 ps  ``u_lane3.u_power.re_cross_q[0]`` to
                              ``g_cmul[1].u_cmul.real_low_q[20]``                        ``cross_sum_q[0]``
=================  =========  ===============================================  ========  ============================================

Each worst capture path is the worst functional path of its configuration,
with one exception. Release 1.1's worst functional path at SS runs from
``rst_n`` to ``det_tvalid`` under the 1 ns reset bound (+17.7 ps), which the
held reset pin removes in capture, so its capture figure is the multiplier
path at +19.7 ps. No path of capture is worse than in function.

The recorded figures that the third mode moves are given in the following
table. Each configuration was run once with ``--record --only timing``
(record-c1 to record-c4); slacks, areas and power are unchanged.

=================  ==========  ==========  ===================  ===================  ==================  ==================
Configuration      Exceptions  Exceptions  Excepted endpoints   Excepted endpoints   Timed endpoints     Timed endpoints
                   before      after       before               after                before              after
=================  ==========  ==========  ===================  ===================  ==================  ==================
1.0                20          28          1,058                1,162                29,072              43,602
1.1                20          28          1,222                1,374                29,336              43,998
2.1, grade         20          28          1,222                1,374                29,336              43,998
3.0, low power     20          28          1,244                1,396                29,358              44,031
=================  ==========  ==========  ===================  ===================  ==================  ==================

The eight new exceptions are the eight lines of the capture file that the
exception check counts: four case analyses and the two crossing bounds with
their two hold exclusions.


4 Sign-off, release bars and CI
===============================

``make signoff`` on a clean clone of commit 6e1afac (run signoff-15,
146 minutes, partly beside release-lp3 and ci-c1) rebuilt the four
layouts with routed DEFs equal byte for byte to flow-5's, eco-1's, grade-2's and lp-1's,
and gave the following verdicts, each in modes func, shift and capture with
its record check passing on the figures of record-c1 to record-c4.

.. code-block:: text

   SIGNOFF PASS fluke_corr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS fluke_corr_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS fluke_corr_1100: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS fluke_corr_lp: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed on the four layouts, among them the clock-path slew
at SS, TT and FF in the three modes and the view check with the capture
file, and make exited 0. On flow-5 the worst clock-path slew is 72.0 ps at
SS in every mode, at the strong buffer of a working-store read clock.

The bank's release bars (``--release``, run release-lp3 on the files of
commit 6e1afac)
pass 30 checks and fail the mutant draw alone, 25 of 30 by the main bench
against 26, on the locked 'tool:' row, as in release 3.0:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1663 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]
   SIGNOFF FAIL fluke_corr_lp (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, levels

CI passed on a clean clone of commit 6e1afac in 19 minutes 57 s beside
signoff-15 (run ci-c1), and on a clean clone of commit 436c117 in 16
minutes 36 s with the machine otherwise idle (run ci-c2). Its early sign-off of the bank's placement checks
the capture mode too (``sdc 33 of 33``, ``constrained 26 of 26``).


5 Not run or unchecked
======================

The release bars of release 1.0 and of the grade were run again on the
files of commit 6e1afac (runs release-c1 and release-cg1), with their
planted faults, the new ones among them. Both gave SIGNOFF PASS:

.. code-block:: text

   PASS  faults       18 of 18 items passed, 287 s
   SIGNOFF PASS fluke_corr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       5 of 5 items passed, 162 s
   SIGNOFF PASS fluke_corr_1100: 31 passed; not applicable: antenna, rebuilt, levels

The following were not run or stay unchecked:

- Release 1.1's release bars were not run again, so its planted faults
  with ``release = true`` (the capture file in its views among the needs of
  one) ran only in the clean sign-off, which leaves them out.
- The missing ``rst_n`` case in a capture view was tried by hand only and
  is no planted fault.
- No capture pattern was generated or simulated, so the mode is judged by
  static timing alone.
