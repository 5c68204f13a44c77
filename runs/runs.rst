=====================
FLUKE-CORR run table
=====================

1 Runs
======

Each run that decided something is listed below with the commit it was made
from. Slack is at SS in mode func (setup) and at FF (hold). Flow figures come
from the layout flow's own reports; sign-off figures from the ``signoff``
command with extracted parasitics, 5% OCV and 10% on the SRAMs. Cell counts
are standard cells without taps and fill.

===========  ========  ===============  ========  ========  =========  ========  =========  ======  ==========
Run          Commit    Stage reached    WNS (ps)  TNS (ps)  Hold (ps)  GR ovfl.  DRC        Cells   Area (um2)
===========  ========  ===============  ========  ========  =========  ========  =========  ======  ==========
syn-2        3154c7b   synthesis        -231      n/a       n/a        n/a       n/a        32,288  4,498
place-1      1fedb30   placement        +22.7     0         -7.8       n/a       n/a        36,249  5,646
flow-1       bde7707   GDS (flow)       +26.7     0         +2.1       26        0          41,075  6,110
signoff-1    bde7707   sign-off         +37.3     0         +6.4       26        0 (drc)    41,075  5,968
flow-3       e03c571   GDS (flow)       +14.9     0         +9.7       79        0          40,490  6,075
signoff-2    e03c571   sign-off, PASS   +18.0     0         +9.3       79        0 (drc)    40,490  5,933
signoff-3    8a32867   make signoff     +18.0     0         +9.3       79        0 (drc)    40,490  5,933
flow-4       8dadea8   GDS (flow)       +0.5      0         +4.1       105       0          40,350  6,082
signoff-4    8dadea8   sign-off, PASS   +42.0     0         +3.2       105       0 (drc)    40,350  5,940
signoff-5    2084693   make signoff     +42.0     0         +3.2       105       0 (drc)    40,350  5,940
grt-A*       481fadc   global route     -15.9     -52       +10.0      109       n/a        n/a     n/a
grt-B*       481fadc   global route     -10.0     n/a       +10.0      5         n/a        n/a     n/a
grt-D*       481fadc   global route     +14.3     n/a       n/a        4         n/a        n/a     n/a
flow-5       ad6d58d   GDS (flow)       +12.0     0         +6.2       5         0          40,953  6,078
signoff-6    830e565   sign-off, PASS   +22.2     0         +11.4      5         0 (drc)    40,953  5,936
signoff-7    89c38bf   make signoff     +22.2     0         +11.4      5         0 (drc)    40,953  5,936
release-1    54f42ed   sign-off, PASS   +22.2     0         +11.4      5         0 (drc)    40,953  5,936
signoff-8    54f42ed   make signoff     +22.2     0         +11.4      5         0 (drc)    40,953  5,936
eco-1        28bf73a   ECO layout       n/a       n/a       n/a        n/a       0          41,403  n/a
signoff-9    dd04ebb*  sign-off, PASS   +17.7     0         +11.4      n/a       0 (drc)    41,403  5,994
release-2    4aba4d9   sign-off, FAIL   +17.7     0         +11.4      n/a       0 (drc)    41,403  5,994
release-3    cc1c6a0   sign-off, PASS   +17.7     0         +11.4      n/a       0 (drc)    41,403  5,994
signoff-10   cc1c6a0   make signoff     +17.7     0         +11.4      n/a       0 (drc)    41,403  5,994
release-4    8ff0198   sign-off, PASS   +17.7     0         +11.4      n/a       0 (drc)    41,403  5,994
signoff-11   8ff0198   make signoff     +17.7     0         +11.4      n/a       0 (drc)    41,403  5,994
syn-g        1d9b888   synthesis        -233      n/a       n/a        n/a       n/a        33,393  4,615
grade-0      1d9b888*  GDS (flow)       -9.9      -10       +12.4      29        0          n/a     n/a
grade-1      5483732*  GDS (flow)       +4.8      0         +10.1      n/a       0          n/a     n/a
signoff-g1   5483732*  sign-off, FAIL   +4.8      0         +10.1      n/a       0 (drc)    41,486  6,017
grade-2      ecdd860   GDS (flow)       +3.6      0         +12.5      44        0          41,615  6,045
signoff-g2   ecdd860   sign-off, OPEN   +3.6      0         +12.5      44        0 (drc)    41,615  6,045
release-g1   730be43   release, FAIL    +3.6      0         +12.5      44        0 (drc)    41,615  6,045
signoff-12   9906693   make signoff     +3.6      0         +12.5      44        0 (drc)    41,615  6,045
signoff-g3   7b337b5   sign-off, PASS   +3.6      0         +12.5      44        0 (drc)    41,615  6,045
release-g2   7b337b5   release, PASS    +3.6      0         +12.5      44        0 (drc)    41,615  6,045
signoff-13   7b337b5   make signoff     +3.6      0         +12.5      44        0 (drc)    41,615  6,045
record-p1    fdec1e7   power, record    n/a       n/a       n/a        5         n/a        41,403  n/a
record-p2    fdec1e7   power, record    n/a       n/a       n/a        5         n/a        41,403  n/a
record-p3    fdec1e7   power, record    n/a       n/a       n/a        44        n/a        41,615  n/a
record-p4    fdec1e7   power, record    n/a       n/a       n/a        44        n/a        41,615  n/a
lp-1         25e35f6   GDS (flow)       +19.2     0         +7.9       9         0          42,268  6,055
record-p5    b86cc5b   power, record    n/a       n/a       n/a        9         n/a        42,268  6,055
signoff-lp1  b86cc5b*  sign-off, FAIL   +19.3     0         +11.2      9         0 (drc)    42,268  6,055
signoff-lp2  7fbfa9d   sign-off, PASS   +19.3     0         +11.2      9         0 (drc)    42,268  6,055
release-lp1  e00bd82   release, FAIL    +19.3     0         +11.2      9         0 (drc)    42,268  6,055
release-lp2  e00bd82*  release, FAIL    +19.3     0         +11.2      9         0 (drc)    42,268  6,055
signoff-14   e00bd82   make signoff     +19.3     0         +11.2      9         0 (drc)    42,268  6,055
cap-1        d686835   timing, PASS     +22.2     0         +11.4      5         n/a        40,953  n/a
cap-g1       d686835   timing, PASS     +3.6      0         +12.5      44        n/a        41,615  n/a
record-c1    d686835   timing, record   +22.2     0         +11.4      5         n/a        40,953  n/a
record-c2    d686835   timing, record   +17.7     0         +11.4      n/a       n/a        41,403  n/a
record-c3    d686835   timing, record   +3.6      0         +12.5      44        n/a        41,615  n/a
record-c4    d686835   timing, record   +19.3     0         +11.2      9         n/a        42,268  n/a
ci-c1        6e1afac   CI, PASS         n/a       n/a       n/a        n/a       n/a        n/a     n/a
signoff-15   6e1afac   make signoff     +19.3     0         +11.2      9         0 (drc)    42,268  6,055
release-lp3  6e1afac   release, FAIL    +19.3     0         +11.2      9         0 (drc)    42,268  6,055
release-c1   6e1afac   release, PASS    +22.2     0         +11.4      5         0 (drc)    40,953  5,936
release-cg1  6e1afac   release, PASS    +3.6      0         +12.5      44        0 (drc)    41,615  6,045
ci-c2        436c117   CI, PASS         n/a       n/a       n/a        n/a       n/a        n/a     n/a
n2*          99bea22*  global route     +2.1      n/a       n/a        306       n/a        n/a     n/a
n3*          99bea22*  global route     -37.7     n/a       n/a        21        n/a        n/a     n/a
n4*          99bea22*  global route     -19.7     n/a       n/a        5         n/a        n/a     n/a
signoff-n1   99bea22*  sign-off, FAIL   +24.3     0         +12.5      5         0 (drc)    42,267  6,031
n5*          99bea22*  global route     -13.3     n/a       n/a        6         n/a        n/a     n/a
n6*          99bea22*  global route     -43.8     n/a       n/a        11        n/a        n/a     n/a
n7*          99bea22*  global route     +26.0     n/a       n/a        5         n/a        n/a     n/a
n8*          99bea22*  global route     +24.9     n/a       n/a        5         n/a        n/a     n/a
n9*          99bea22*  global route     +11.7     n/a       n/a        19        n/a        n/a     n/a
n10*         99bea22*  global route     +12.9     n/a       n/a        6         n/a        n/a     n/a
n11*         99bea22*  global route     +19.2     n/a       n/a        7         n/a        n/a     n/a
n12*         99bea22*  global route     -65.6     n/a       n/a        5         n/a        n/a     n/a
tA*          99bea22*  global route     -28.2     n/a       n/a        54        n/a        n/a     n/a
n14*         99bea22*  global route     -29.9     n/a       n/a        4         n/a        n/a     n/a
n15          99bea22*  GDS (flow)       +1.1      0         +10.1      4         0          42,081  n/a
signoff-n2   a0a9238   sign-off, PASS   +9.3      0         +12.0      4         0 (drc)    42,081  6,038
n16          7f569c8   GDS (flow)       +1.1      0         +10.1      4         0          42,081  n/a
checks-n16   7f569c8   own checks       n/a       n/a       n/a        n/a       n/a        n/a     n/a
whole-n1     81b0669*  power, record    n/a       n/a       n/a        4         n/a        42,081  n/a
release-n1   81b0669   release, FAIL    +9.3      0         +12.0      4         0 (drc)    42,081  6,038
ci-n1        81b0669   CI, PASS         n/a       n/a       n/a        n/a       n/a        n/a     n/a
release-n2   602434f   release, FAIL    +9.3      0         +12.0      4         0 (drc)    42,081  6,038
ref-1        6e1afac   layouts rebuilt  n/a       n/a       n/a        n/a       n/a        n/a     n/a
n17          8d2544c   GDS (flow)       +1.1      0         +10.1      4         0          42,081  n/a
release-n3   8d2544c   release, FAIL    +9.3      0         +12.0      4         0 (drc)    42,081  6,038
ci-n2        8d2544c   CI, PASS         n/a       n/a       n/a        n/a       n/a        n/a     n/a
release-lp4  8d2544c   release, FAIL    +19.3     0         +11.2      9         0 (drc)    42,268  6,055
signoff-17   8d2544c   make signoff     +9.3      0         +12.0      4         0 (drc)    42,081  6,038
ci-n3        271a4bc   CI, PASS         n/a       n/a       n/a        n/a       n/a        n/a     n/a
flow-6a      d4e1be7   GDS (flow)       -1.8      n/a       +9.9       4         0          n/a     n/a
t-6a         d4e1be7   slack, PASS      +24.4     0         +12.5      4         n/a        n/a     n/a
eco-2a       638491c*  ECO layout       -2.5      n/a       +9.9       n/a       0          n/a     n/a
flow-6b      638491c*  GDS (flow)       -15.5     n/a       +10.6      n/a       0          n/a     n/a
t-6b         638491c*  slack, PASS      +1.0      0         +12.0      n/a       n/a        n/a     n/a
eco-2b       638491c*  ECO layout       -18.6     n/a       +10.6      n/a       0          n/a     n/a
t-eco2b      638491c*  slack, FAIL      -8.2      -8        +12.5      n/a       n/a        n/a     n/a
flow-6       6e1918f   GDS (flow)       -14.3     n/a       +12.1      29        0          40,506  n/a
eco-2        6e1918f   ECO layout       -14.5     n/a       +12.1      n/a       0          40,989  n/a
grade-3      6e1918f   GDS (flow)       -48.6     n/a       -3.0       16        0          41,308  n/a
lp-2         6e1918f   GDS (flow)       -5.3      n/a       +11.0      19        0          42,494  n/a
n18          6e1918f   GDS (flow)       -8.2      n/a       +12.4      2         0          42,252  n/a
t-6          6e1918f   slack, PASS      +33.1     0         +12.1      29        n/a        40,506  n/a
t-eco2       6e1918f   slack, PASS      +19.0     0         +12.1      n/a       n/a        40,989  n/a
checks-m1    230de85   own checks       n/a       n/a       n/a        n/a       n/a        n/a     n/a
fm-1         230de85   fault mutants    n/a       n/a       n/a        n/a       n/a        n/a     n/a
signoff-m2   230de85   sign-off, PASS   +19.0     0         +12.1      n/a       0 (drc)    40,989  5,973
signoff-m3   230de85   sign-off, PASS   +2.7      0         +9.4       16        0 (drc)    41,308  6,039
signoff-m4   230de85   sign-off, PASS   +26.5     0         +11.0      19        0 (drc)    42,494  6,111
signoff-m5   230de85   sign-off, PASS   +19.6     0         +12.3      2         0 (drc)    42,252  6,071
faults-m1    af44553   faults, PASS     n/a       n/a       n/a        n/a       n/a        n/a     n/a
signoff-m1   af44553   sign-off, PASS   +33.1     0         +12.1      29        0 (drc)    40,506  5,911
ci-m1        af44553   CI, PASS         n/a       n/a       n/a        n/a       n/a        n/a     n/a
fm-2         9c28a37   fault mutants    n/a       n/a       n/a        n/a       n/a        n/a     n/a
signoff-m6   5e0e596   sign-off, PASS   +33.1     0         +12.1      29        0 (drc)    40,506  5,911
signoff-m7   5e0e596   sign-off, PASS   +19.0     0         +12.1      n/a       0 (drc)    40,989  5,973
signoff-m8   5e0e596   sign-off, PASS   +2.7      0         +9.4       16        0 (drc)    41,308  6,039
signoff-m9   5e0e596   sign-off, PASS   +26.5     0         +11.0      19        0 (drc)    42,494  6,111
signoff-m10  5e0e596   sign-off, PASS   +19.6     0         +12.3      2         0 (drc)    42,252  6,071
checks-m2    5e0e596   gating check     n/a       n/a       n/a        n/a       n/a        n/a     n/a
ci-m2        5e0e596   CI, PASS         n/a       n/a       n/a        n/a       n/a        n/a     n/a
===========  ========  ===============  ========  ========  =========  ========  =========  ======  ==========

The synthesis slack of syn-2 is read with ideal clocks and no wires, and
placement slack of place-1 before the clock tree and hold repair. The
overflow column counts the tracks by which gcell edges exceed the router's
derated capacity after the last repair; on every such edge the global router
reported free tracks, so no edge is short of real tracks. Hold of
flow runs is after repair. The global-route trials (grt-A to grt-E) ran on
commit 481fadc with the trial's change uncommitted (marked \*), and their
slack is the flow's at global route. Area is the standard-cell area, by the flow's
report for flow runs and by sign-off (no fill, decap or taps) for sign-off runs. Records of the runs that changed the design:

- ``first_synthesis.rst``: the cell count and the lane count (syn-1, syn-2).
- ``trial_placement.rst``: floorplan changes from the placement trials.
- ``signoff_1.rst``: the first whole sign-off run and its fixes.
- ``signoff_2.rst``: the second whole sign-off run, which passed, and its
  repeat (signoff-3) by ``make signoff`` on a clean checkout.

- ``signoff_4.rst``: the placed-design check, the code store on the row grid,
  the sign-off of that layout, and its repeat (signoff-5) by ``make signoff``
  on a clean checkout.

- ``signoff_6.rst``: the frozen outline, the scan chain numbering, the
  correlation of the flow with sign-off, hold at FF, the global-route
  congestion (trials grt-A to grt-E), the worst paths of signoff-6, and its
  repeat (signoff-7) by ``make signoff`` on a clean checkout.
- ``release_1.rst``: release 1.0 (commit 54f42ed), the release bars
  (release-1, ``--release``), its clean rebuild (signoff-8) and CI.
- ``eco_1.rst``: the release 1.1 ECO on the routed release 1.0 layout
  (eco-1), its tries and fixes, its sign-off (signoff-9), the release bars
  (release-2 to release-4) and the clean rebuilds of both releases
  (signoff-10, signoff-11).

Rows eco-1 to signoff-11 are release 1.1, in the sign-off configuration
``fluke_corr_eco``; their slack is sign-off's, and the flow columns do not
apply to the ECO, which routes only the changed nets. signoff-9 ran on
commit dd04ebb with the model and testbench patches uncommitted (marked
\*); they were committed unchanged in 95c430e. release-2 failed only the
faults check, on the header of a new planted fault, which cc1c6a0 fixed.
The slack of signoff-10 and signoff-11 is that of their ECO sign-off;
their release 1.0 sign-off repeated signoff-8.

Up to release 4.0, the layout picture ``layout.png`` was of flow-5, and
``placement.png``, ``congestion.png`` and ``congestion_first.png`` showed its
placement and global-route overflow (``congestion_flow4.png`` that of
flow-4). Flow slack
of flow-5 is the final report's, on OpenROAD's extraction (``make timing``);
its worst setup and hold are port paths that the flow's timer reads
pessimistically (``runs/signoff_6.rst``, Section 3).

``layout_eco.png`` (``make eco-picture``) was the placement of eco-1 with
its 489 added cells in magenta up to release 4.0.

Rows syn-g to signoff-g2 are release 2.0, the 1.1 GHz grade, in the
sign-off configuration ``fluke_corr_1100`` at 0.909 ns (``grade_1100.rst``).
Their slack is OpenROAD's on the routed layout for the grade-* rows
(``make grade-classes``; the flow's own report reads port paths
pessimistically, ``tools/README.rst``, 3.10) and sign-off's for the
signoff-g* rows; hold of grade-0 is sign-off's timing run on that layout.
grade-0 ran from the grade's files of commit 1d9b888 before they were
committed, and grade-1 and signoff-g1 from those of commit 5483732, with
the same flow inputs (marked \*). signoff-g1 failed [frozen] on the pins,
which grade-2 fixed; signoff-g2 is OPEN on the listed bench misses only,
and release-g1 (``--release``, where nothing may be open) fails on those
items alone. signoff-12 is ``make signoff`` on a clean clone of commit
9906693 (106 minutes, partly beside other runs): release 1.0 SIGNOFF PASS
with its recorded figures (setup +22.2 ps, hold +11.4 ps), release 1.1
SIGNOFF PASS (+17.7 ps, +11.4 ps) with the ECO DEF equal byte for byte to
eco-1's, the grade SIGNOFF OPEN on the listed items with its DEF equal byte
for byte to grade-2's, the pin table check, the directed mutants (21 of
21) and every own check on the three layouts passing; make exited 0. Its
row gives the grade's figures.
``layout_grade.png`` and ``congestion_grade.png`` (``make grade-pictures``)
showed grade-2 up to release 4.0.

Rows signoff-g3 to signoff-13 are release 2.1, the grade signed off on the
unchanged layout grade-2 with its bench patch (``grade_bench_2_1.rst``).
signoff-g3 is ``make grade-signoff`` (sign-off and own checks) and
release-g2 the release bars, both on commit 7b337b5; both give SIGNOFF
PASS with the bench, both netlist simulations, coverage and mutants
measured on the grade at 0.909 ns. grade-bench-1 names the runs of the
patch on the working files of commit 7b337b5 before it was committed: the
threshold run at 0.909 ns and 1.0 ns, the planted faults of the patch, the
first directed mutants at 0.909 ns and the first sign-off bench run, whose
ratio check failed on a time read that the simulator truncated. clean-g1 is
``make clean`` and ``make grade-function`` alone on a fresh clone of commit
7b337b5, and ci-g4 CI on a clean clone of the same commit (17 minutes
16 s).
signoff-13 is ``make signoff`` on a clean clone of commit 7b337b5 (111
minutes): releases 1.0 and 1.1 SIGNOFF PASS with their recorded figures
and DEFs, the grade SIGNOFF PASS with its DEF equal byte for byte to
grade-2's, every own check, the pin table check, the 1.0 ns edge
comparison and both sets of directed mutants passing; make exited 0. Its
row gives the grade's figures.

Rows record-p1 to signoff-14 are release 3.0, the low-power bank
(``lp_3_0.rst``). record-p1 and record-p2 are release 1.1's sign-off power
on its ECO layout eco-1 over the whole run and the steady window
(``signoff/fluke_corr_eco_steady.toml``), record-p3 and record-p4 the
grade's on grade-2, all with ``--only power`` before any RTL change, and
record-p5 the bank's whole-run power on lp-1
(``signoff/fluke_corr_lp_whole.toml``); their cell counts are those of the
layouts measured. lp-1 is the bank's layout (``make lp-finish``, 8
threads, routed DEF SHA-256 5ba7877a0e83268c...), made from working files
whose layout inputs equal commit 25e35f6's; its flow figures are the
flow's final report. signoff-lp1 ran on the working files of the first
bench patch (marked with an asterisk), before commit b86cc5b: 29 checks passed, and the
mutant draw and the record check failed (``lp_3_0.rst``, Section 6).
signoff-lp2 is the sign-off with ``--record`` on the working files of
commit 7fbfa9d, SIGNOFF PASS with 30 checks; its figures are in
``signoff.csv`` from commit e00bd82. release-lp1 is the release bars on
commit e00bd82: 30 checks pass and the mutant draw fails, 25 of 30 by the
main bench alone; release-lp2 is the same with ``patience = 4`` in the
working configuration (marked with an asterisk), with the same result.
ci-lp1 is CI on a clean clone of commit 036c8c2, which
failed in ``make model`` because the new mutant list lay beside the
generated cases; ci-lp2, on commit 7fbfa9d, passed in 21 minutes 40 s
beside signoff-lp2, and ci-lp3, on commit 6a47a03 with the machine
otherwise idle, in 21 minutes 35 s; ci-steps timed each step of CI alone on a clean clone
of commit e00bd82 beside signoff-14 (``lp_3_0.rst``, Section 7).
signoff-14 is ``make signoff`` on a clean clone of commit e00bd82 (167
minutes, partly beside other runs): releases 1.0, 1.1 and 2.1 SIGNOFF PASS
with their DEFs equal byte for byte to flow-5's, eco-1's and grade-2's,
the low-power bank SIGNOFF PASS with 31 checks and its DEF equal byte for
byte to lp-1's, and every own check and directed mutant set passing; make
exited 0. Its row gives the bank's figures. ``layout_lp.png`` and ``congestion_lp.png`` (``make
lp-pictures``) showed lp-1 up to release 4.0.

Rows cap-1 to ci-c2 are release 3.1, at-speed capture (``capture_3_1.rst``).
cap-1 and cap-g1 ran ``--only timing,crossings`` on flow-5 and grade-2 with
the capture mode, and record-c1 to record-c4 ``--record --only timing`` on
flow-5, eco-1, grade-2 and lp-1, all on the constraints and limits of
commit d686835 and the unchanged layouts; their slack is the worst over the
three modes, and their cell counts are those of the layouts timed. ci-c1 is
CI on a clean clone of commit 6e1afac, which passed in 19 minutes 57 s
beside signoff-15. signoff-15 is ``make signoff`` on a clean clone of
commit 6e1afac (146 minutes, partly beside other runs): all four
configurations SIGNOFF PASS in modes func, shift and capture, with their
DEFs equal byte for byte to flow-5's, eco-1's, grade-2's and lp-1's, every
own check and directed mutant set passing, and make exited 0; its row gives
the bank's figures. release-lp3 is the bank's release bars on the files of
commit 6e1afac: 30 checks pass and the mutant draw fails, 25 of 30 by the
main bench alone, on the locked 'tool:' row. release-c1 and release-cg1
are the release bars of release 1.0 and the grade on the same files, both
SIGNOFF PASS with their planted faults (18 of 18 and 5 of 5). ci-c2 is CI
on a clean clone of commit 436c117 (documents only after 6e1afac), which
passed in 16 minutes 36 s with the machine otherwise idle.

Rows n2 to ci-n3 are release 4.0, the narrow bank (``narrow_4_0.rst``).
n2 to n14 and tA are floorplan attempts run to global route on commit
99bea22 with the narrow bank's flow files uncommitted (marked \*); their
slack is setup at SS on the placed design with ideal clocks (``make
narrow-gates``), and their overflow that of the last global route. n13
stopped in detailed placement and has no row. signoff-n1 signed off a
preview route of n4, which failed only the record, since no figures were
recorded yet. n15 is the release layout (attempt n14 in the bank's own
folder) and n16 the same layout rebuilt from commit 7f569c8, byte for byte;
the flow rows give the flow's final report, whose worst setup path is the
1 ns bound from ``rst_n`` to ``det_tvalid``. signoff-n2 is ``signoff run
signoff/fluke_corr_narrow.toml --record`` on n15, checks-n16 ``make
narrow-checks`` on n16, and whole-n1 the whole-run power with the record
configuration ``signoff/fluke_corr_narrow_whole.toml`` (uncommitted at the
run, committed in 347d917). release-n1 is the release bars on the files of
commit 81b0669: 30 checks pass and the mutant draw fails, 25 of 30 by the
main bench alone. ci-n1 is CI on a clean clone of commit 81b0669, which
passed in 20 minutes 0 s beside release-n1 and a ``make signoff``
run on a clean clone of the same commit, which stopped unfinished when its
machine was shut down and has no row. release-n2
repeats the release bars on commit 602434f with the 'tool:' row in place:
the mutant draw fails alone and is marked open on that row. ``layout_narrow.png``
and ``congestion_narrow.png`` (``make narrow-pictures``) showed n15 up to
release 4.0.

Rows ref-1 to ci-n3 start from empty build folders, after the build
folder of the earlier runs was lost with its machine (``narrow_4_0.rst``,
Section 7). ref-1 rebuilt the layouts of flow-5, eco-1, grade-2 and lp-1 on
a clean clone of commit 6e1afac, as the reference of the byte comparisons;
their DEFs agree with the digests recorded earlier, and Section 7 of the
record gives them in full. n17 is the narrow layout made again on commit
8d2544c; its pictures equal the committed ones byte for byte. release-n3
and release-lp4 tried the two 'tool:' rows again at ``--release`` on n17
and on lp-1 made again: each passed 30 checks and failed the mutant draw
alone, 25 of 30, marked open on its row. ci-n2 is CI on a clean clone of
commit 8d2544c with an empty HOME, which passed in 25 minutes 10 s beside
signoff-17. signoff-17 is ``make signoff`` on a
clean clone of commit 8d2544c (3 h 43 min, partly beside the other runs of
this group): all five configurations SIGNOFF PASS in modes func, shift and
capture, every own check and directed mutant set passing, the DEFs of
flow-5, eco-1, grade-2 and lp-1 equal to ref-1's byte for byte and the
narrow DEF equal to n17's, and make exited 0. Its row gives the narrow
bank's figures. ci-n3 is CI on a clean clone of commit 271a4bc
(documents only after 8d2544c) with the machine otherwise idle, which
passed in 26 minutes 6 s.

Rows flow-6a to ci-m2 are release 4.1, the layouts of the mended RTL
(``mend_4_1.rst``), from empty build folders on a new machine. Flow rows
give the flow's final report, whose worst setup and hold are the port
paths that its timer reads pessimistically (``smp_tready`` in flow-6, the
grade and the banks); the t- rows are sign-off's slack check alone (``--only
slack``) on the layout before them. flow-6a is release 1.0 from the mended
RTL with its pins placed by the flow, and eco-2a release 1.1's change on
it, with the strip widening of ``eco/eco.tcl`` uncommitted (committed
unchanged in 638491c); t-6a passed, and the same check on eco-2a was
stopped after it passed, with no figure. flow-6b puts release 1.0's pins
back from flow-5's table, uncommitted (marked \*, committed in 6e1918f
with the port path placement), and eco-2b is the change on it; t-eco2b
failed on ``rst_n`` to ``det_tvalid``. flow-6 and eco-2 are the release
layouts. grade-3, lp-2 and n18 were first made on commit d4e1be7 and made
again on 6e1918f after comments of their flow scripts changed; their flow
figures and all six pictures were the same both times. checks-m1 is every
own check of the five layouts (``make own-checks`` on release 1.0 and on
the change, ``grade-checks``, ``grade-edges-1ns``, ``grade-pins-check``,
``lp-checks``, ``narrow-checks``) with the directed mutants of releases 1.1
and 3.0, and fm-1 ``make fault-mutants``, all passing. signoff-m1 to
signoff-m5 are ``signoff run signoff/NAME.toml --record`` on the release
layouts; signoff-m1 was run again on commit af44553 after its first run
(at 230de85) failed only the faults check on the planted fault of the
fault mutants (faults-m1 is that check alone on the fix). ci-m1 is CI on a
clean clone of commit af44553 with an empty HOME, beside the sign-off
runs. fm-2 is ``make fault-mutants`` with the lead counter's mutant (4 of 4
on releases 1.0 and 1.1), on commit 9c28a37, which adds the two-ahead
trials against that survivor of signoff-m1 to signoff-m5. signoff-m6 to
signoff-m10 are the whole sign-off runs again on commit 5e0e596, without
``--record``, checks-m2 the clock gating check of all five layouts with
that bench, and ci-m2 CI on a clean clone of it, beside those runs. ``layout.png``, ``placement.png``, ``congestion.png``,
``congestion_first.png`` and ``layout_eco.png`` (its 527 added cells in
magenta) show flow-6 and eco-2, and the grade's, the low-power bank's and
the narrow bank's pictures show grade-3, lp-2 and n18.
