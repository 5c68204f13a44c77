========================================
Release 4.0: the narrow bank
========================================

This record covers release 4.0, the narrow bank ``fluke_corr_narrow``: the
low-power bank of release 3.0 (its netlist, bench, clocks and power window)
in an outline of release 1.0's height and at most 190.5 um wide. The plan is
the FLUKE-CORR Architecture Plan, Section 15, and its change review (N1 to
N5); the findings and what covers each are in ``doc/design_review.rst``,
Section 6. The specification is Section 16 of ``doc/spec.rst``. Runs are
named in ``runs/runs.rst``.


1 Floorplan study
=================

The chip's row of sixteen banks must shrink by about 0.5 mm, so the bank
must lose 33.7 um of its 224.2 um width. The six 256 x 128 stores and the
two working-store halves take 117.0 um of the south row, which leaves 69 um
of a 186.1 um core for channels and edge columns, against 103 um in lp-1.

Before any layout run, the cell area of each unit was measured by region on
lp-1's placed layout (``make narrow-regions``, ``scripts/layout/region_area.py``).
A cell named by synthesis after its module belongs to that unit, and every
other cell joins the unit that most of its net neighbours belong to. "Free"
is the region less the macro halos, and density is cells over free area.

====================  ======  ======  =====  =====  ============================================
Region of lp-1        Width   Free    Cells  Dens.  Largest units (um2)
                      (um)    (um2)   (um2)
====================  ======  ======  =====  =====  ============================================
West edge             16.0    1,175   123    0.10   feedthrough 121
Sample channel        12.0    673     140    0.21   engine 81, capture 24, registers 19
Spectrum to ws0       4.0     94      45     0.48   registers 22, engine 14
Over ws0              8.4     405     200    0.50   engine 117, peak 56, registers 26
ws0 to ws1            4.0     194     116    0.60   engine 69, peak 36
Over ws1              8.4     405     221    0.55   peak 102, engine 66, lanes 51
ws1 to acc0           4.0     97      51     0.52   peak 35, lanes 11
Lane channel 0/1      21.5    1,466   657    0.45   lane 0 274, lane 1 287, peak 73
Lane channel 2/3      21.5    1,466   628    0.43   lane 2 279, lane 3 279, peak 61
East edge             16.0    1,176   127    0.11   feedthrough 127
North-west corner     46.2    2,245   180    0.08   capture 90, ring 49, registers 26
North band            140.5   7,013   3,045  0.43   engine 2,800, peak 113, registers 67
====================  ======  ======  =====  =====  ============================================

Three facts set the narrow floorplan. The edge columns are mostly empty
(0.10), so they can shrink to the feedthrough registers and their buffers.
The north-west corner holds only 180 um2 of control logic in 2,245 um2, so
the code store can move west and give its room to the engine band. The lane
channels are the densest part of the row that grows with width, so they
take what is left. The working store's over-halves area (about 800 um2 of
rows and 420 um2 of engine and peak logic) is lost when the halves stack,
and that logic moves to the north band.


2 Attempts
==========

Each attempt ran to global route (``make narrow-global-route``, 8 threads).
"Placed" is setup at SS in mode func on the placed design with ideal
clocks and the kit's wire estimate (``make narrow-gates``). "Overflow" is
the last global route before detailed routing, and "away" the overflowed
tracks that lie farther than the 2 um halo from a macro pin edge
(``scripts/layout/overflow_edges.py``). The gate of detailed routing is
placed setup within 50 ps of the period and at most 9 tracks of overflow,
none away.

=======  =============================================================  ========  ==========  ====  ========
Attempt  Floorplan                                                      Placed    Overflow    Away  Tree
                                                                        (ps)      (tracks)          (ps)
=======  =============================================================  ========  ==========  ====  ========
n2       working store stacked mid-row behind a 4 um gap, edges 8,      +2.1      306         most  -42.0
         sample channel 14, lanes 17.7, code store at 12 um
n3       working-store pin channel 8, edges 6                           -37.7     21          n/a   -0.7
n4       working store at the east end, pins west across 8              -19.7     5           4     -14.4
n5       sample channel 13, working-store channel 7, lanes 18.7         -13.3     6           3     -18.3
n6       edges 5, sample channel 12, working-store channel 6,           -43.8     11          3     -9.7
         lanes 20.7
n7       edges 6, lanes 19.7                                            +26.0     5           1     -10.9
n8       working-store channel 5, east edge 7                           +24.9     5           3     -20.0
n9       n8 at a placement density of 0.60 instead of 0.65              +11.7     19          n/a   -11.1
n10      working-store channel 6, east edge 7, lanes 19.2               +12.9     6           2     -20.0
n11      back-to-back gaps of 2 um, east edge 6, lanes 21.7             +19.2     7           4     -42.3
n12      back-to-back gaps of 2 um, east edge 7, lanes 21.2             -65.6     5           1     -32.5
n13      n12 with a 60% placement blockage over the lane channels       failed    n/a         n/a   n/a
tA       n12 with the code store at 8 um                                -28.2     54          14    +3.2
n14      n10 with the code store at 8 um                                -29.9     4           0     -37.6
=======  =============================================================  ========  ==========  ====  ========

"Tree" is the flow's own worst setup after the clock tree, before its later
repairs, and is given only for comparison. The causes, read from the
congestion report's nets and the pictures, were these:

- n2: the lower working-store half faced the spectrum store's back across
  a bare 4 um gap, so its read and write data escaped west over the
  spectrum store and overflowed at that store's pin edge.
- n3 to n5: with the working store's own channel the overflow fell to
  single tracks, which moved into the lane channels, 4 to 8 um from the
  accumulator pins, as the lanes narrowed to 17.7 and 18.7 um.
- n6 and n7: a 5 um west edge leaves the feedthrough registers and their
  buffers 3 um of rows, and the wires overflowed at the sample store's back
  edge. With the feedthrough column against the working store's halo, the
  same happened at that store's back edge, which the 7 um east edge ends.
- n9: a lower density target spread the lanes into the north band and
  raised the overflow, so it was reverted. n13 (a partial blockage) left
  no legal place for the lane slices' registers.
- n11, n12 and tA: back-to-back gaps of 2 um widen the lanes by 2 um each,
  but the spectrum store's pin edge overflowed by 54 tracks in tA, and
  placed setup swung between +19 and -66 ps, so the 4 um gaps stay.

Attempt n14 met both gates. Its four overflowed tracks lie at the pin edges
of the spectrum store (0.00 um), the sample store (0.36 and 0.93 um) and
accumulator 2 (0.45 um), against lp-1's nine at the spectrum store's pin
edge. Its placed worst path is an engine multiplier stage (operand to
``g_cmul[3]``), 29.9 ps short with ideal clocks. n4 was routed and signed
off as a preview before its overflow was located (run signoff-n1, every
check but the record passed); it is not the release.


3 Layout
========

Layout n15 is n14 made in the bank's own folder (``make narrow-finish``,
8 threads, 3 minutes). Its routed DEF equals n14's byte for byte, and again
after the floorplan procedures were shared with release 1.0's floorplan
(run n16). The final floorplan is in ``narrow/floorplan.tcl`` with each
choice's reason, and the pictures are ``runs/layout_narrow.png`` and
``runs/congestion_narrow.png``.

The flow's final report gives setup at SS +1.1 ps and hold at FF +10.1 ps
(rst_n to det_tvalid against its 1 ns bound). Sign-off, with its own
extraction, gives +9.3 ps and +12.0 ps. The port path from ``rst_n`` on the
north edge west of the code store to ``det_tvalid`` over the detection
registers crosses about 123 um of the die, 4 um more than in release 1.0.
No violation remained, so no ECO stage was run on the routed database.

The following table gives the narrow bank beside lp-1, each from sign-off
and the own checks on its routed layout.

=========================================  ==============  ================  ================
Figure                                     Limit           lp-1              n15
=========================================  ==============  ================  ================
Die area                                   26,700 um2      31,418 um2        26,689 um2
Die (um)                                                   224.21 x 140.13   190.46 x 140.13
Utilization, floorplan / routed                            53.4 / 56.1%      63.1 / 66.2%
Setup at SS (func, shift, capture)         0               +19.3 ps          +9.3 ps
Hold at FF                                 0               +11.2 ps          +12.0 ps
Power, steady window                       67 mW           60.53 mW          60.37 mW
Power, whole run                                           48.94 mW          48.72 mW
Static IR drop                             3%              1.07%             0.95%
Global-route overflow                      9 tracks        9                 4
Clock-path slew, SS                        80 ps           67.1 ps           77.1 ps
Clock-path slew, FF                        80 ps           48.6 ps           47.3 ps
Register skew, SS / FF                     60 ps           40.6 / 22.1 ps    30.9 / 32.2 ps
Insertion delay with SRAM pins, SS         400 ps          347.9 ps          338.8 ps
Placed cells                                               42,268            42,081
Cell area, routed                                          6,055 um2         6,038 um2
SLVT share of cells                        32%             9.7%              13.9%
=========================================  ==============  ================  ================

The lp-1 figures come from runs signoff-lp2, record-p5 and lp-1's own
checks (``runs/lp_3_0.rst``). The n15 figures come from runs signoff-n2,
whole-n1 and the own checks of ``make narrow-checks`` (run checks-n16).

The following table gives the power by group (``scripts/power/power_table.py``
on each run's report), in mW at the typical corner, beside lp-1's.

================================  =====  =====  =======  =====  ==========  =============  ==========
Run                               Total  Views  Assumed  Clock  Other seq.  Combinational  Run
================================  =====  =====  =======  =====  ==========  =============  ==========
lp-1, steady window               60.53  11.84  26.00    2.70   8.64        11.34          signoff-lp2
Narrow bank, steady window        60.37  12.10  26.00    2.59   8.66        11.01          signoff-n2
lp-1, whole run                   48.94  7.17   26.00    2.05   6.27        7.44           record-p5
Narrow bank, whole run            48.72  7.32   26.00    1.98   6.29        7.13           whole-n1
================================  =====  =====  =======  =====  ==========  =============  ==========

The narrow bank is 0.16 mW under lp-1 over the steady window: shorter wires
take 0.33 mW from the combinational logic and 0.11 mW from the clock, and
the SRAM views give 0.26 mW more. Static IR drop is 0.95% on VDD with nine
M9 strap pairs, below the plan's estimate of about 1.3%.


4 Sign-off
==========

``signoff run signoff/fluke_corr_narrow.toml --record`` on layout n15 (run
signoff-n2, on the sign-off files of commit a0a9238) gave SIGNOFF PASS with
30 checks in modes func, shift and capture, including the [frozen] ports and
pin order against release 1.0's routed layout, DRC and LVS clean, and both
planted faults of the derivative caught (a swapped pin order fails the
[frozen] check, and a moved east pin fails ``make narrow-edge-pins``). Its
figures are the derivative's rows of ``runs/signoff.csv``::

    SIGNOFF PASS fluke_corr_narrow: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks (``make narrow-checks``, run checks-n16) passed on n16: scan
shift of 20 chains, four-state reset on RTL and netlist, the clock gating
check in 12 runs, utilization reported (63.1% at the floorplan, 66.2%
routed), SLVT share 13.9% of the cells, clock latency and skew at SS and
FF, clock-path slew at SS, TT and FF in all three modes, every scripted
register in its slice, the narrow outline target, the views of
``build/views_narrow`` and the west and east pins against release 1.0::

    note  die 190.458 um wide, reference 224.208 um, east pins shifted by -33.750 um
    EDGE PINS PASS

At ``--release`` (run release-n1, commit 81b0669) 30 checks pass and the
mutant draw fails, 25 of 30 caught by the main bench alone against a bar of
85%. The narrow bank has release 3.0's netlist, bench and draw, and the
survivors are the same: drawn mutants 5, 15 and 23 change only an enable or
the test pin of an SRAM clock gate, which no port shows and which the clock
gating bench catches (28 of 30 in signoff-n2, where that bench counts),
and mutants 8 and 10 survive both benches. ``tb/pending`` lists the row
``fluke_corr_narrow:mutants:all`` with a 'tool:' reason that names both runs,
as release 3.0's row does, and the 33 directed mutants of the gates (``make
lp-mutants``, run in ``make signoff`` with release 3.0) stand in. Run
release-n2 repeated the release bars on commit 602434f with that row in
place: the same 30 checks pass, and the mutant draw fails alone, marked
open on the row::

    FAIL  mutants      1 of 2 items passed, 2036 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ... [open: tool: ...]

A preview route of attempt n4 (run signoff-n1) passed every check but the
record as well, with setup +24.3 ps at SS and 60.32 mW. It was routed
before the gate's location clause was checked (4 of its 5 overflowed
tracks lay in the lane channels), so it is not the release.


5 Not done or open
==================

- The release mutant bar stays open on its 'tool:' row, as release 3.0's.
- The clock-path slew at SS reaches 77.1 ps against the 80 ps limit, at a
  leaf buffer of the core clock, against 67.1 ps in lp-1. It passes with
  2.9 ps to spare, and no own check tightens it.
- Setup at SS is +9.3 ps, held by the 1 ns bound from ``rst_n`` to
  ``det_tvalid``, whose pins are 123 um apart. The flow's own report gives
  +1.1 ps on that path; no ECO was needed, and none was run.
- The attempts were judged on one placement each. Placed setup and the
  location of single overflowed tracks moved by tens of picoseconds and
  several gcells between floorplans that differ by 1 um, so the table shows
  trends, not margins. No seed was varied.
- The 2 um gap between back-to-back stores was tried once (n11, n12, tA) and
  dropped; the working store was not tried in the north band.
- The routed GDS carries its write time in its header, so only the DEF and
  the netlist are compared byte for byte between rebuilds.


6 CI
====

CI now builds the narrow bank through placement and runs its early
sign-off (``make narrow-early``). It passed on a clean clone of commit
81b0669 in 20 minutes 0 s beside two sign-off runs (ci-n1). Its steps were
then timed one by one on a clean clone of commit 8f5010b, beside ``make
signoff`` and a release run, as the following table gives.

===========================  ========  ====================================
Step                         Time (s)  Content
===========================  ========  ====================================
``model``                    2         Cases against the model
``unit``                     67        Unit testbenches
``bench``                    36        Release 1.0's bench
``eco-bench``                49        Release 1.1's bench
``eco-mutants``              17        Directed mutants of release 1.1
``place``                    62        Release 1.0 to global placement
``targets``                  36        Floorplan and scan targets
``equivalence``              19        Placed netlist against the RTL
``grade-constraints-check``  0         The grade's constraints
``grade-bench``              52        The grade's bench at 0.909 ns
``grade-edges-1ns``          4         Trial edges at 1.0 ns
``grade-mutants``            22        Directed mutants on the grade
``lp-mutant-list-check``     0         Directed mutant list
``lp-function``              513       The bank's bench, coverage, draw
``lp-mutants``               32        Directed mutants of the gates
``lp-early``                 168       The bank to placement, early checks
``narrow-early``             170       The narrow bank to placement, early
                                       checks
Total                        1,249
===========================  ========  ====================================

The narrow bank adds under three minutes. CI stays within 30 minutes, and
near the aim of 20 minutes only on a quiet machine.


7 Clean rebuild and repeated runs
=================================

The build folder of the earlier runs was lost with the machine that held
it, so the runs of this section start from empty build folders on commit
8d2544c, whose layout and sign-off files are those of commit 7f569c8 (n16)
and a0a9238 (signoff-n2).

First, the four earlier layouts were rebuilt on a clean clone of commit
6e1afac, the commit of release 3.1 and of run signoff-15 (run ref-1, ``make
finish``, ``eco-layout``, ``grade-finish`` and ``lp-finish`` at 8 threads,
11 minutes). Their routed DEFs agree with the digests recorded for flow-5's
rebuild, eco-1, grade-2 and lp-1 (``runs/grade_bench_2_1.rst``, Section 5,
and ``runs/lp_3_0.rst``), and serve as the reference of the comparisons
below. Their SHA-256 digests are:

================  ================================================================
Layout            SHA-256 of the routed DEF
================  ================================================================
flow-5            c13411c858d9260f9c333f0cc9606c4590b488207da895889e6f93a805859ff9
eco-1             4201033be082be4638515ebfd1b12455e34f9bf565c84b51a77e53d7f2e5d562
grade-2           945890e3746a4e382ef53d04206e6c259fb36268b8b63465a6983ea85cb4de02
lp-1              5ba7877a0e83268c074f71c41bf9274ba706137401125868ca554423c9e2fd2e
n17 (narrow)      226c1a834b0ad6b5ed184d90563abdc67bcc70ea643664ecbccdcad571002327
================  ================================================================

n17 is the narrow layout made again (``make narrow-finish``, 8 threads,
3 minutes 31 s). The DEF of n15 was lost, so n17 is not compared with it
byte for byte; its layout inputs are unchanged since commit 7f569c8, both
pictures made from it by ``make narrow-pictures`` equal the committed
``layout_narrow.png`` and ``congestion_narrow.png`` byte for byte, and
release-n3 read from it the same figures as signoff-n2 (setup +9.277 ps at
SS, hold +11.981 ps at FF, 6,037.5 um2, 60.37 mW).

The 'tool:' rows were tried again. ``signoff run
signoff/fluke_corr_narrow.toml --release`` on n17 (run release-n3, 31
minutes, 6 jobs) passed 30 checks and failed the mutant draw alone, 25 of
30 caught by the main bench, marked open on the row, with the same
survivors 5, 8, 10, 15 and 23. ``signoff run signoff/fluke_corr_lp.toml
--release`` on lp-1, made again byte for byte in the same build (run release-lp4, 38
minutes, 6 jobs) gave release 3.0's result again: 30 checks pass and the
mutant draw fails alone, 25 of 30, marked open on release 3.0's row, with
the same five survivors. Both rows stay open.

``make signoff`` on a clean clone of commit 8d2544c (run signoff-17, 3 h
43 min, partly beside ref-1, n17, release-n3, release-lp4 and ci-n2) built
every layout from the committed files and passed all five configurations:
fluke_corr (29 checks), fluke_corr_eco, fluke_corr_1100, fluke_corr_lp and
fluke_corr_narrow (30 checks each) gave SIGNOFF PASS, every own check,
view check and set of directed mutants passed (21 of 21 of release 1.1 at
1.0 ns and on the grade, 33 of 33 of the gates), and make exited 0. Its
routed DEFs of flow-5, eco-1, grade-2 and lp-1 equal ref-1's byte for byte,
and its narrow DEF equals n17's. The narrow bank's figures equal
signoff-n2's: setup +9.3 ps at SS, hold +12.0 ps at FF, 60.37 mW over the
steady window, 6,037.5 um2 of cells, and in its own checks clock-path slew
77.1 ps at SS, register skew 30.9 ps and insertion 338.8 ps at SS, SLVT
13.9% of 42,081 cells, 66.2% routed utilization, and the west and east
pins as release 1.0's::

    SIGNOFF PASS fluke_corr_narrow: 30 passed; not applicable: lock, antenna, rebuilt, levels
    EDGE PINS PASS

CI on a clean clone of commit 8d2544c with an empty HOME (run ci-n2)
passed in 25 minutes 10 s beside signoff-17, and on a clean clone of
commit 271a4bc (documents only after 8d2544c) with the machine otherwise
idle in 26 minutes 6 s (run ci-n3). Both are within 30 minutes but over
the aim of 20 minutes, which ci-n1 met beside two sign-off runs (20 minutes
0 s) on the earlier machine: the same steps run slower on this one, and the
bank's function step (``make lp-function``) alone took about 10 minutes.
Running its mutant draw with 15 jobs instead of 8 saved under a minute,
so ``.ci/run`` was left as it is. The margin to 30 minutes is about four
minutes, and is open.
