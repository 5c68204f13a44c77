========================================
Release 4.1: three faults mended
========================================

This record covers release 4.1: three faults of the RTL that every
configuration shares, their mends, the runs of the top-level testbench that
show each of them, and the five layouts made again from the mended RTL with
their sign-off. Runs are named in ``runs/runs.rst``.


1 Faults and mends
==================

Each fault was seen at the bank's ports against the reference model and
the FLUKE-CORR Interface Specification. The following table gives the
cause and the mend.

====  ==========================  ============================================  =========================================
Item  Rule                        Cause                                         Mend
====  ==========================  ============================================  =========================================
1     Interface 2.3, pixel lead   ``fc_capture.sv`` let the first beat of a     A count of complete stored periods of
                                  pixel with both halves full in, to be         pixel 0 less those of pixel 1, cleared
                                  discarded, whenever the other pixel held no   by reset and by a stop's discard, stalls
                                  full half. The engine frees the other         the beat unless it has reached two
                                  pixel's half first, so a pixel one period     (``ahead_q``, 3 bits).
                                  ahead was taken for one two ahead.
2     Interface 6.2, enable       ``fc_eng_sequencer.sv`` could start a         ``start`` is held off while
      raised during a stop        period in the cycle of the discard, when      ``eng_discard`` is 1.
                                  ``cap_ready`` still showed the halves being
                                  cleared.
3     Interface 5.3, status 10    ``fc_ring_node.sv`` stored request bytes 3    The zeroing of a failed read has
                                  to 6 with priority over the zeroing of a      priority.
                                  read failed at its last byte.
====  ==========================  ============================================  =========================================

The other paths that start a period or release a half were read against a
discard in the same cycle: a release needs a running period and a stop
completes only with the engine idle, so neither meets it.

Each fault has its run of the top-level testbench, added by
``fixes/tb.patch`` with cases from ``fixes/gen_cases.py``, and each of
those runs also runs inside an older run, since sign-off's bench takes at
most twelve runs (``tb/README.rst``). ``make fault-mutants`` puts each fault
back alone from its reverse patch in ``tests/cases/fault_mutants/`` and
requires its run to fail with the bench's message, on the sources of
releases 1.0 and 1.1 (run fm-1, 3 of 3 caught on each, 17 s). Its planted
fault, a reverse patch that changes only a comment, makes it fail ("FAIL
fault mutants: 3 of 4 caught"). The messages on the unmended RTL were the
following.

====  ==============  ========================================================
Item  Run             Failure without the mend
====  ==============  ========================================================
1     lead_rule       "detection 5 of lead_stream: expected pixel 1 doppler 5
                      lag 216 ... seq 2, got pixel 1 doppler 2 lag 199 ... seq
                      2", and in each trial with C1 offered up to 128 cycles
                      after A0's last beat "4 of 6 detections of lead_rule",
                      with ERRORS 0x8
2     stop_restart    "detection 2 of stop_restart: expected pixel 0 doppler 2
                      lag 180 ... seq 0, got pixel 0 doppler 6 lag 30 ... seq
                      0", which is pair B's detection, then an unexpected
                      detection with sequence 1
3     reset_reads     "read of 06 with status 10 returned 11223344"
====  ==============  ========================================================

With the mends C1's first beat is taken 132 edges after A0's last beat for
every offer up to 128 cycles after it, and one cycle after its offer
beyond that. The bench requires only that it is taken within 400 cycles of
its offer, so the 132 is printed and not checked.


2 Layouts
=========

The RTL is shared, so every configuration was laid out again from it with
the committed flow (8 threads). The first layout of release 1.0 (flow-6a)
placed its pins by the new netlist's connectivity and moved 270 of them,
so the [frozen] pin and pin order checks of the grade, the low-power bank
and the narrow bank, which compare with release 1.0's routed layout,
failed. Release 1.0 now puts every signal pin back from the table of
flow-5's pins (``grade/pins.tcl``), as the derivatives already did.

With its pins back (flow-6b), sign-off gave release 1.0 +1.0 ps at SS, on
the 1 ns bound from ``rst_n`` to ``det_tvalid`` less the 550 ps output
budget, and release 1.1's change on it -8.2 ps on the same path (run
t-eco2), because the change moves the mean clock arrival that the budget
counts from. The data path was release 1.0's BUFx2 port buffer 119 um from
the reset pin. Release 1.0 now places both combinational port paths at
their edge with the grade's script (``grade/port_paths.tcl``), which gave
the following.

=====================  =================  =================  =================
Setup at SS, sign-off  flow-6a            flow-6b            flow-6
=====================  =================  =================  =================
Release 1.0            +24.4 ps (t-6a)    +1.0 ps (t-6b)     +33.1 ps (t-6)
Release 1.1 change     passed (t-eco2a)   -8.2 ps (t-eco2b)  +19.0 ps (t-eco2)
Worst path, 1.0        engine multiplier  ``rst_n`` to       ``smp_tid`` to
                       stage              ``det_tvalid``     ``smp_tready``
=====================  =================  =================  =================

The run on eco-2a was stopped after its slack check passed and gave no
figure. The following lines are from t-eco2b and t-eco2.

::

   fail output_setup/func/SS: -0.008169 ns (at least 0), rst_n to det_tvalid
   output_setup/func/SS: 0.027623 ns, rst_n to det_tvalid     (signoff-m2)
   output_setup/shift/SS: 0.019026 ns, rst_n to det_tvalid    (signoff-m2)

The change of release 1.1 stopped on flow-6b with "No room in the north
band of chain 2's strip" for three new registers. The change now widens a
full strip by 5 um a side at a time (``eco/eco.tcl``), and the three sit up
to 10 um outside chain 2's strip. Its [frozen] exceptions are the 44 cells
that the change removes from flow-6.

The grade, the low-power bank and the narrow bank were laid out with their
own flows unchanged. The low-power and narrow banks keep the plain scan
stitch, now set in ``lp/config.mk``. Their flow figures were the same in
two layouts made before and after that setting, in every mode and corner;
the first DEFs were not kept, so they were not compared byte for byte.

The following table gives sign-off's figures of each configuration on its
release 4.0 layout and on its release 4.1 layout, from runs/signoff.csv
before and after the record of this release, and the placed cells and
global-route overflow of each layout.

==============  ===================  =================  =============  ==============  ===========
Configuration   Layouts, 4.0 / 4.1   Setup SS (ps)      Hold FF (ps)   Power (mW)      Placed
                                                                                       cells
==============  ===================  =================  =============  ==============  ===========
1.0             flow-5 / flow-6      +22.2 / +33.1      +11.4 / +12.1  63.44 / 63.59   40,953 /
                                                                                       40,506
1.1 change      eco-1 / eco-2        +17.7 / +19.0      +11.4 / +12.1  63.60 / 63.75   41,403 /
                                                                                       40,989
2.x grade       grade-2 / grade-3    +3.6 / +2.7        +12.5 / +9.4   66.88 / 66.85   n/a /
                                                                                       41,308
3.x low power   lp-1 / lp-2          +19.3 / +26.5      +11.2 / +11.0  60.53 / 60.89   42,268 /
                                                                                       42,494
4.x narrow      n15 / n18            +9.3 / +19.6       +12.0 / +12.3  60.37 / 60.45   42,081 /
                                                                                       42,252
==============  ===================  =================  =============  ==============  ===========

Global route ends 29 tracks over the derated capacity on flow-6 (flow-5:
5), 16 on grade-3, 19 on lp-2 (lp-1: 9) and 2 on n18 (n15: 4). In the
congestion pictures the overflowed gcells lie at or beside SRAM pin edges,
and detailed routing left no violation on any of the layouts. The flow's own final report still shows
setup and hold misses on ``smp_tready`` (flow-6 -14.3 ps, grade-3 -48.6 ps
and -3.0 ps of hold at FF), which its timer reads pessimistically on port
paths; sign-off passes them. The grade's sign-off setup, +2.7 ps at SS on
``smp_tid`` to ``smp_tready`` at 909 ps, is the thinnest margin of the
release.


3 Sign-off
==========

Each configuration was first signed off on its release layout with
``signoff run signoff/NAME.toml --record`` (3 or 2 jobs, four or five runs
side by side), which wrote the new figures into ``runs/signoff.csv``.
After the bench gained the trials of Section 4, every configuration was
signed off again on commit 5e0e596 without ``--record``, and its record
check passed against those figures. The verdicts are given in the
following table.

==================  ===========  =============  ============  ============
Configuration       First run    Verdict        Final run     Verdict
==================  ===========  =============  ============  ============
fluke_corr          signoff-m1   PASS, 29       signoff-m6    PASS, 30
fluke_corr_eco      signoff-m2   PASS, 30       signoff-m7    PASS, 31
fluke_corr_1100     signoff-m3   PASS, 30       signoff-m8    PASS, 31
fluke_corr_lp       signoff-m4   PASS, 30       signoff-m9    PASS, 31
fluke_corr_narrow   signoff-m5   PASS, 30       signoff-m10   PASS, 31
==================  ===========  =============  ============  ============

The counts are the checks passed. The record check is not applicable to a
run that records, so the final runs pass one check more.

The first run of release 1.0 (at commit 230de85) passed 28 checks and
failed the faults check on the planted fault of the fault mutants:

::

   error fault_mutant_that_changes_nothing: the command prints 'FAIL fault
   mutants' without the fault too

Make echoes the recipe of ``make fault-mutants``, whose text holds those
words, so the planted fault now looks for the count line ("FAIL fault
mutants: 3 of 4 caught"), which only a surviving mutant prints. The faults
check alone then passed 6 of 6 (faults-m1), and signoff-m1 is the whole run
again on commit af44553.

The new runs of the bench ran in every configuration's sign-off inside
their host runs (framing, integ256 and both resets runs). In the final
runs the mutant draw caught 93% of all and 85% of the control mutants in
every configuration with the clock gating bench counted (90% and 85% in
the first runs, Section 4), and coverage stayed at 99.8% of lines and
99.5% of branches. The own checks (checks-m1) passed on all five layouts,
with the figures of the following table, and the clock gating check
passed again on all five with the final bench (checks-m2).

==================  ===========  =============  ==============  ============
Layout              Skew SS      Insertion SS   Clock-path      Scan shift
                    (ps)         (ps)           slew SS (ps)
==================  ===========  =============  ==============  ============
flow-6              30.3         316.3          69.0            pass
eco-2               34.3         316.8          73.5            pass
grade-3             38.2         316.4          74.3            pass
lp-2                32.3         346.0          59.8            pass
n18                 27.4         342.9          63.5            pass
==================  ===========  =============  ==============  ============

The scan chain tables in ``doc/`` were generated again from the five
routed netlists (``make scan-table``). Each core chain gained at most one
register, so chains 0 to 18 still hold 334 or 335 registers in release 1.0
and 338 or 339 in the others, with chain 19 at 82.

The layouts were then made again on a clean clone of commit af44553 with
empty build folders (run rebuild-m1: ``make finish eco-layout``, ``make
lp-finish narrow-finish`` and ``make grade-finish`` side by side at 8
threads, 5 minutes). All five routed DEFs equal those that were signed off,
byte for byte. Their SHA-256 digests are the following.

============  ================================================================
Layout        SHA-256 of the routed DEF
============  ================================================================
flow-6        1349de0ff27667df4a712eab79455826d5b6cf45f258510a7395e0d06f4946e2
eco-2         57096978f471bc3c599ce8386f63eea251cde6dc4eed9aeecfb5c7eb2453c999
grade-3       dd60a211dffd159bd1d5b7203dc55bd5fe4734fd06bbf0c7024a9f104dfb0ca5
lp-2          573207861cf99de3a747efaa854fe44835f04fc7af1b66cf40e5ffb9dca66339
n18           f0a7bee602c4a45671c8c3cfc5dc55bfacddb68f6b15babb440351ce3e2bda9f
============  ================================================================

CI passed on a clean clone of commit af44553 with an empty HOME in 27
minutes 46 s, beside the sign-off runs (ci-m1), and on a clean clone of
commit 5e0e596 in 39 minutes 40 s, beside the five final sign-off runs
(ci-m2).


4 Survivor of the mutant draw
=============================

The mutant draw of signoff-m1 to signoff-m5 caught 27 of the 30 mutants
over all modules and 17 of the 20 in control logic in every configuration
(90% and 85%). Five survivors are the ones that ``tb/README.rst``, Section
6, gives with their reasons. The sixth was new:

::

   survivor 10 (all): fc_capture.sv:169: u_capture.ahead_q[2] inverted
   (Yosys's $dff, pin Q, bit 2 of 3)

With bit 2 of the lead counter inverted at its reads, the count that the
room logic sees is right in every other cycle and off by four in the
others. Off by four it reads -2 as 2 and 2 as -2, which only matters while
a pixel has stored two more periods than the other: the first beat of the
period that the lead rule discards is then refused in every other cycle
and taken one cycle late. Detections and ERRORS are the same, so no run
saw it, but the Interface Specification, Section 2.1, allows no such wait.

The lead run gained 20 trials (``pixel0_ahead`` and ``pixel1_ahead``,
commit 9c28a37) in which one pixel sends two periods while the other sends
nothing, and its third period follows after 0 to 7, 33 or 200 idle
cycles, so that its first offer falls on eight consecutive edges. Every
beat of the discarded period must be taken at its first offer, ERRORS must
read 0x8, and the other pixel's periods must pair with the stored ones
against the model. On the mutant the run fails with

::

   lead_rule: pixel 0 two periods ahead, gap 0: first beat of the
   discarded period taken at edge 2 of its offer

at the even gaps and at 200, for either leading pixel. The mutant is the
fourth entry of ``make fault-mutants`` (run fm-2, 4 of 4 caught on releases
1.0 and 1.1), and the framing run, which holds the lead run, grew from
585,973 to 850,633 cycles. In the final sign-off runs the mutant is
caught, and the draw catches 28 of 30 over all modules.

5 Not run or open
=================

- The grade's setup at SS is +2.7 ps, on the 79 ps port path from
  ``smp_tid`` to ``smp_tready``.
- Release 1.0's global route ends 29 tracks over the derated capacity
  (flow-5: 5), all at or beside SRAM pin edges; detailed routing is clean.
- No configuration was run at ``--release`` on the new layouts, so the
  'tool:' rows of the low-power and narrow banks' mutant draw were not tried
  again. Release runs of the ECO, the grade and the low-power bank on
  commit af44553 were stopped unfinished when the bench changed.
- ``make signoff`` as one command on a clean checkout was not run; its
  parts ran in the working build from committed files, and the layouts
  were rebuilt on a clean clone (rebuild-m1).
- The steady-window records of releases 1.1 and 2.1 and the whole-run power
  of the low-power and narrow banks were not made again.
- The bench checks that C1's first beat is taken within 400 cycles of its
  offer, and prints the 132-edge figure without checking it. The reads
  failed by a core reset during the handshake pass with and without mend
  3; only the reads held in reset and the one at the first ring edge after
  the release catch it.
- The new runs do not write THRESHOLD and rely on its reset value in
  release 1.1 and its derivatives, since release 1.0 answers address 0x06
  with status 01.
- The two-ahead trials start from an idle bank after a stop, never right
  after a core reset, and the lagging pixel is silent while the other gets
  ahead; a lagging pixel in mid-period, or a discard while the engine is
  busy, is not tried. The fault mutant's expected message names the second
  edge of the offer, so a refusal of two cycles would be reported as an
  error of the check and not as caught.
- STATUS.idle reads 1 for one cycle in the cycle after the edge that
  follows a fall of CTRL.enable with no period running, before the stop's
  discard. No register access can sample it there, since the next access
  reaches the core more than 100 cycles later, so the specification gives
  the time from which reads return 1.
