==================================================
Runs of the 1.1 GHz grade (release 2.0)
==================================================

The grade closes release 1.1's design with ``core_clk`` at 909 ps
(``signoff/fluke_corr_1100.toml``). Its source copy, synthesis, flow
variant and results are under ``build/grade`` (``grade/grade.mk``). This
record gives the first measurement, each attempt with its cause, fix and
figures, and the sign-off of the result. Slack is at SS in mode func unless
marked. Path-class tables come from ``scripts/layout/path_classes.tcl``
(``make grade-classes`` on the routed grade), which times the layout in
OpenROAD with the grade's functional constraints; sign-off figures come from
the ``signoff`` command.

1 Synthesis at 909 ps (syn-g)
=============================

Release 1.1's patched RTL was synthesized with the grade's layout
constraints (core_clk at 909 ps) and compared with release 1.1's synthesis
at 1.0 ns (commit 1d9b888; both at the slow corner).

============================  ===============  ===============  ========
Figure                        Release 1.1,     Grade, 909 ps    Change
                              1.0 ns
============================  ===============  ===============  ========
Cells                         32,703           33,393           +2.1%
Registers                     6,514            6,514            0
Area with the SRAMs (um2)     15,091.5         15,160.1         +0.45%
Synthesis estimate of slack   -95 ps ideal,    -146 ps ideal,
                              -3 ps with       -43 ps with
                              trees            trees
Floorplan utilization         53.2%            53.6%            +0.4
                              (release 1.0)
============================  ===============  ===============  ========

The floorplan of the grade stays inside the band of 53 +/- 1% of the
29,863 um2 core, so synthesis keeps the 909 ps constraints (design review,
S5); the 1.0 ns fallback was not needed.

2 First measurement (grade-0)
=============================

grade-0 is the grade's netlist laid out with release 1.0's flow settings
and nothing else changed (commit 1d9b888, run before that commit with the
same flow inputs). The following table gives, for each path class, the
worst setup slack in ps, the endpoints within 100 ps of failing and the
failing endpoints (worst / near / failing). The first column is release
1.1's routed layout (run eco-1) timed with the grade's constraints, that
is, what the released layout gives at 909 ps. A dash means no endpoint of
the class within 100 ps of failing.

==================================  ============  ===========  ==========  ==========  ==========
Class                               Release 1.1   grade-0      grade-0     grade-1     grade-2
                                    at 909 ps     placed       routed      routed      routed
==================================  ============  ===========  ==========  ==========  ==========
Engine multiplier                   -71.3/157/    -1.9/179/2   12.4/140/0  23.8/176/0  18.1/170/0
(``u_operand`` to ``g_cmul``)       114
Other engine (butterfly to          -68.8/397/    2.3/186/0    10.5/165/0  35.8/139/0  25.4/155/0
``g_cmul`` and more)                117
Accumulate loop (to                 -18.6/512/25  61.2/138/0   42.0/361/0  42.3/375/0  39.9/355/0
``word_q``)
Lane power                          -63.0/163/49  3.3/78/0     37.6/68/0   33.5/70/0   22.0/74/0
``rst_n`` to ``det_tvalid``         11.8/1/0      136.6/0/0    -9.9/1/1    49.0/1/0    38.8/1/0
``smp_tid`` to ``smp_tready``       -25.4/1/1     -0.8/1/1     4.0/1/0     4.8/1/0     3.6/1/0
Detection, feedthrough and          -52.1/271/80  12.9/163/0   19.9/204/0  24.4/260/0  22.4/266/0
sample port registers
SRAM inputs                         \-            83.4/13/0    \-          \-          \-
SRAM outputs (not to ``word_q``)    79.9/2/0      \-           \-          \-          \-
Crossings                           \-            \-           \-          \-          \-
Other lane                          33.7/83/0     \-           89.7/5/0    83.6/9/0    78.4/4/0
Other                               -54.0/259/30  8.4/65/0     31.5/86/0   59.7/55/0   57.3/103/0
==================================  ============  ===========  ==========  ==========  ==========

The placed column is timed with ideal clocks and estimated wires; the
routed columns with the propagated tree and OpenROAD's extraction. Release
1.1's layout misses by 71.3 ps at 909 ps, as the change review estimated
(S1, about 73 ps). The grade's own netlist, placed and repaired for 909 ps,
closes every register class already in grade-0: the multiplier, the
accumulate loop, the lanes, the SRAM paths and the port registers. Only the
reset port path failed.

Sign-off timing of grade-0 (``signoff run ... --only timing``) agreed:
setup -6.7 ps, the one failing endpoint ``rst_n`` to ``det_tvalid`` in func
and shift at SS, and hold +12.4 ps; clocks, sdc, constrained and
exceptions passed.

3 Attempts
==========

3.1 grade-1: the combinational port paths at their edge
--------------------------------------------------------

Cause. The path from ``rst_n`` to ``det_tvalid`` in grade-0 (report of
``path_classes.tcl``, func, SS)::

     296.6   input external delay (mean clock arrival, reference pin)
       8.4   rst_n (in)
      27.9   input472/Y (BUFx2_ASAP7_75t_SL)
      12.6   _37392_/Y (INVx6_ASAP7_75t_SL)
      21.4   _37397_/Y (NOR2x2_ASAP7_75t_SL)      at (83.9, 94.5) um
      20.1   rebuffer5199/Y (BUFx12f_ASAP7_75t_SL)
      61.5   output702/Y (BUFx2_ASAP7_75t_L)      at (112.4, 130.4) um
      11.5   det_tvalid (out)                     pin at (161.3, 140.1) um
     450.0   required: 1000 max delay - 550 output budget
      -9.9   slack

The path is bounded by the absolute 1.0 ns reset bound less the 550 ps
budget, counted from the mean clock arrival (296.6 ps), so it has 153 ps
for its cells and wires. Placement times it with ideal clocks, where it
showed 136.6 ps of slack (grade-0 placed column): the placer left the
gate in the middle of the die and the output buffer 49 um from its pin in x,
and sized the buffer down to BUFx2 LVT, which the port-buffer step then
kept as it was. That buffer alone took 61.5 ps.

Fix (commit 5483732, ``grade/port_paths.tcl`` after global placement): the
output buffers of ``det_tvalid`` and ``smp_tready`` become BUFx6f SLVT at
their pins, and the gate that drives only that buffer stands beside it.
The rest is left to the flow's repair.

Result (grade-1, routed): ``rst_n`` to ``det_tvalid`` +49.0 ps (from
-9.9), ``smp_tid`` to ``smp_tready`` +4.8 ps, every class positive.
Sign-off of grade-1 (run signoff-g1, commit 5483732 with the pin table not
yet written): setup +4.8 ps, hold +10.1 ps, every timing item passing, but
[frozen] failed: 257 pins and 241 positions in the pin order differed from
release 1.0.

3.2 grade-2: release 1.0's pins
-------------------------------

Cause. Release 1.0's floorplan script places the pins, but the placement
stage places them again by connectivity (the flow's pin placement runs
after a first global placement), so the grade's netlist moved 257 of them.

Fix (commit ecdd860): ``grade/pins.tcl``, sourced before global placement,
puts every signal pin back where release 1.0's routed DEF has it, from the
committed table ``grade/release_1_0_pins.txt`` (written by
``scripts/release_pins.py``; ``make grade-pins-check`` compares it with a
fresh table in ``make signoff``). This is a requirement of the grade
rather than a closure step, and it costs the port paths a little: the
grade-2 column of Section 2 against grade-1.

Result (grade-2, routed): every class positive; the worst is
``smp_tid`` to ``smp_tready`` at +3.6 ps by OpenROAD's timer, whose
cells take 63.3 ps at SS in the grade's Liberty view against the 79 ps
that the budgets leave.

No further attempt was needed: 1.1 GHz closed on the second routed layout.
The classes that the change review named and that closed without a change
of their own are the multiplier (+18.1 ps), the accumulate loop (+39.9 ps,
still five cycles from read issue to write-back, RTL unchanged), the port
registers (+22.4 ps), the crossings and the SRAM paths (no endpoint within
100 ps). The clock tree was not changed: register skew 36.1 ps and
insertion 318.1 ps at SS (own clock check), and sign-off's check of the
port registers against the mean arrival passes.

4 Sign-off of the grade (signoff-g2)
====================================

Commit ecdd860, layout grade-2 (``make grade-finish``), ``signoff run
signoff/fluke_corr_1100.toml --record``: SIGNOFF OPEN. Every check passes
but those of the listed misses in ``signoff/pending``: the bench's
threshold run and the coverage, mutant and netlist-simulation items that
it stops (Section 6).

The following table gives the sign-off figures of the grade beside release
1.1's (run release-4, at 1.0 ns).

===========================  ===================  ==============  =============
Figure                       Limit or goal        Release 1.1     Grade
===========================  ===================  ==============  =============
Period                       0.909 ns (grade)     1.0 ns          0.909 ns
Setup at SS                  >= 0                 +17.7 ps        +3.6 ps
Hold at FF                   >= 0                 +11.4 ps        +12.5 ps
Worst setup path             (none)               ``rst_n`` to    ``smp_tid``
                                                  ``det_tvalid``  to
                                                                  ``smp_tready``
Power, sustained workload    <= 74 mW (grade)     63.6 mW         66.9 mW
Cells after synthesis        100,000 ceiling      32,703          33,384
Standard-cell area (um2)     (none)               5,994           6,045
Throughput                   <= 6,144 cycles      5,683           5,683
Die area (um2)               <= 31,500            31,418          31,418
Frozen ports, pins, pin      unchanged            pass            pass
order, outline
DRC, LVS, routing, grid      clean                pass            pass
Static IR drop               <= 3% per rail       pass            pass
===========================  ===================  ==============  =============

The worst setup endpoint is ``smp_tready``, from ``smp_tid``; ``rst_n`` to
``det_tvalid`` has +33.0 ps (sign-off's ``timing/func/SS/setup.rpt``).

The own checks (``make grade-checks``) all pass on grade-2: scan shift
through the 20 chains at their stitched lengths (82 and 19 of 338 or 339),
four-state reset on RTL and routed netlist with THRESHOLD read, the clock
gating bench (12 runs, the threshold run a listed bench miss whose gating
passes), utilization (53.6% floorplan, 56.0% routed), SLVT share, clock
skew and insertion at SS and FF, clock-path slew at SS and FF in both
modes, the slice check, the routed targets and the views, whose LEF equals
release 1.0's outline and pins.

The release bars (``signoff run signoff/fluke_corr_1100.toml --release``,
run release-g1, commit 730be43, the same layout) list what stays open:
SIGNOFF FAIL with 27 checks passed and failed only bench, coverage, mutants
and gatesim, the items of ``signoff/pending``, since at a release nothing
may be open. faults, record (16 of 16 figures within 2% of signoff-g2),
goals, DRC and every timing check passed with the same figures.

``make signoff`` on a clean clone of commit 9906693 (run signoff-12, 106
minutes) rebuilt the three releases: release 1.0 SIGNOFF PASS with its
recorded figures, release 1.1 SIGNOFF PASS with the ECO DEF equal byte for
byte to eco-1's, and the grade SIGNOFF OPEN on the listed items only, with
its routed DEF equal byte for byte to grade-2's and the same figures. The
pin table check and the own checks of all three layouts passed, and make
exited 0.

4.1 New checks seen to fail
---------------------------

Each check that the grade adds was run once on a bad input, on commit
730be43, and failed as it should:

- ``scripts/grade_constraints.py`` on a copy of ``constraints/func.sdc``
  whose clock line had lost a space: ``FAIL grade constraints:
  constraints/func.sdc does not hold 'create_clock -name core_clk -period
  1000  [get_ports clk]' once``, exit 1.
- ``make grade-constraints-check`` with the setup uncertainty of the
  committed ``grade/constraints/func.sdc`` changed to 20: the diff shows
  the line and make stops.
- ``make grade-pins-check`` with ``clk`` moved in
  ``grade/release_1_0_pins.txt``: the diff shows the pin and make stops.
- ``make gating`` with a bench run that passes listed in
  ``GATING_LISTED`` (``+test=integ1``): ``FAIL +test=integ1 is a listed
  bench miss: its bench must still fail and its gating pass``.
- The planted fault ``grade_pin_moved_from_release_1_0`` (``det_tvalid``
  moved to the south edge of the grade's routed DEF) turns sign-off's
  [frozen] check from pass to fail (faults check of signoff-g2).

5 CI
====

CI (``.ci/run`` with an empty HOME) was run three times on clean clones:

=======  ========  ===========  ==============================================
Run      Commit    Time         Conditions
=======  ========  ===========  ==============================================
ci-g1    9906693   24 min 1 s   beside signoff-12 and release-g1
ci-g2    181835e   22 min 32 s  idle machine
ci-g3    142958b   19 min 19 s  idle machine, release 1.0's early sign-off
                                left to ``make signoff``
=======  ========  ===========  ==============================================

All three passed (exit 0). The steps that the grade adds took, in ci-g2:
its function groups 145 s (bench 108 s; coverage and the mutant draw stop
at the listed miss), its placement and early sign-off about three minutes,
and the constraints check under a second. The longest step is release
1.1's function groups (585 s, mostly the mutant draw), which measure the
RTL that the grade shares. Release 1.0's early sign-off (about two
minutes) left CI in commit 142958b to bring it under the 20-minute aim; the
Makefile names it with its reason, and ``make signoff`` runs release 1.0's
full sign-off. The grade's routed layout, sign-off and own checks also run
only in ``make signoff``.

6 What stays open
=================

Release 2.1 closes the first point (``runs/grade_bench_2_1.rst``): the
grade's bench patch runs the trials at the grade's clocking, and the grade
then lists no item; the gating check's listed-run logic of Section 4.1 is
gone with it. This section keeps release 2.0's state.

- The locked bench's threshold run fails at 909 ps. Its edge trials plan
  the THRESHOLD write against the compare edge in whole core cycles per
  ring cycle; with 1 ps time precision the simulator's 909 ps clock is no
  longer exactly 11 to the 10 ns ring clock, and each trial lands 5 cycles
  before its plan. The same run passes on the same RTL at 1.0 ns (release
  1.1). Coverage and the mutant draw need every run to pass, so the grade
  has no coverage or mutant figure of its own; the RTL is release 1.1's
  unchanged, whose figures CI measures (``make eco-function``), with the
  directed mutants of the change (``make eco-mutants``). The netlist
  simulations fail on the same run exactly as the RTL does.
- ``smp_tid`` to ``smp_tready`` keeps only a few picoseconds of setup at
  SS; its three cells and two port buffers stand at the pins, and the
  79 ps between the budgets leave no room for more logic on it.
- SRAM timing, power and IR drop rest on typical-only views and are
  estimates, as in releases 1.0 and 1.1.
