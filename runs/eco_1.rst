..
   ============================================================================
   eco_1.rst
   Release 1.1 ECO on the release 1.0 layout
   ============================================================================

=====================================
Run eco-1: Release 1.1 Functional ECO
=====================================

1 Cause
=======

Release 1.1 adds the THRESHOLD register and the detection flag in bit 108
(FLUKE-CORR Interface Specification, Section 6.5) after RTL freeze. The
change is made on the routed database of release 1.0 (flow-5) by the script
``eco/eco.tcl``, from the patches in ``eco/`` (FLUKE-CORR Release 1.1 ECO).
Run eco-1 is the ECO layout of commit 28bf73a, whose layout inputs no later
commit changes; ``make eco-layout`` rebuilt it with the same 489 cells on a
clean checkout (signoff-10 and signoff-11).

2 Tries and fixes
=================

The first layouts showed the following misses, each fixed at its cause
before eco-1. The figures are the router's own or the project's checks on
each try.

- A single-cycle 32-bit compare was synthesized as a chain of 16 OA332
  gates and missed setup at SS by 419 ps (OpenSTA on the router's SPEF).
  The repair on routed wires cannot restructure it. The compare was split
  over two cycles in the RTL patch, which the schedule allows.
- The first target netlist wrote the SRAMs' bus pins as single nets, and
  the netlist update removed 2,455 cells. Written as concatenations, it
  removed 39.
- The clock match took ``clknet_leaf_*_clk``, which also matches the ring
  tree's leaves, so four read-data registers were clocked by ``ring_clk``.
  Sign-off's equiv, rtl, crossings and clocks checks failed on them
  (``u_regs.read_data[12]`` and three more). The match is now exact.
- The netlist update put 95 new cells into the engine's slice groups, and
  the legalizer moved 21 registers into slice rows up to 44 um from their
  strips. The cells are now taken out of the groups and the registers
  placed on free gaps of their strips and locked.
- The groups of the engine's band lie up to 45 um from the ungated core
  tree. Hung on a far leaf, clock-path slew reached 80.3 ps at SS against
  80 ps, and six new buffers on one parent net gave 88.4 ps. New leaf
  buffers beside the tree's leaves, two at most on a parent net, gave
  75.9 ps.

3 Figures
=========

The following table compares release 1.0 (signoff-6) with release 1.1 on
the ECO layout (sign-off runs signoff-9 to release-4, which agree in every
figure, and the own checks of signoff-11).

===============================  ================  ================
Figure                           Release 1.0       Release 1.1
===============================  ================  ================
Setup at SS                      +22.2 ps          +17.7 ps
Hold at FF                       +11.4 ps          +11.4 ps
Clock-pin slew at TT             37.1 ps           38.2 ps
Clock-path slew at SS (own)      72.0 ps           75.9 ps
Skew, insertion of clk at SS     33.5, 311.9 ps    40.3, 312.0 ps
                                 (own)             (own)
Placed cells                     40,953            41,403
Cell area                        5,936 um2         5,994 um2
Utilization, routed              55.7%             55.9%
Core scan chains                 334 to 335        338 to 339
Registers                        6,448             6,514
Cells added, removed             n/a               489, 39
Cells resized, moved             n/a               0, 0
Nets rerouted                    n/a               1,165
DRC, LVS                         clean             clean
===============================  ================  ================

Of the 489 cells added, 66 are the new registers, 7 new leaf clock buffers,
and the rest the change's gates and the repair's hold and drive buffers.
The following lines are from the ECO script's log and the sign-off report;
the netlist update's own lines are in tools/README.rst, Section 3.9.

.. code-block:: text

   ECO cells: 489 added, 39 removed, 0 resized, 0 moved
   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 39 changes

4 Not met or not checked
========================

- Setup at SS fell from +22.2 to +17.7 ps. The worst path at SS is the
  port path from ``rst_n`` to ``det_tvalid`` (+17.7 ps), and the worst
  register path the engine's product path
  ``u_engine.u_operand.operand[18]`` to ``u_engine.g_cmul[0].u_cmul``
  (+19.7 ps); neither passes through the new logic. In the shift mode the
  worst setup path ends at ``u_regs.threshold[21]`` (+111.6 ps at SS).
  The port path has the same cells and delay (138.1 ps) as in
  release 1.0, and is timed from the latest clock pin of the core tree,
  which arrives 5.1 ps later (``u_engine.word_data[2]`` at 294.2 ps,
  against ``u_peak.slot_valid_q[1]`` at 289.1 ps; sign-off setup reports
  of runs release-1 and signoff-9).
- Clock-path slew at SS is 75.9 ps, under the 80 ps limit but over the
  70 ps that the flow builds to, at the SRAM clock buffer of the code store,
  whose parent net took two new leaf buffers.
- The new gates were placed by the legalizer, which moves cells towards
  their nets on a routed layout, up to 31 um from their first places. Only
  the registers are held to their strips.
- Global routing of the ECO starts from a fresh global route of the whole
  design, which the router reports as over its derated capacity on many
  edges, as on release 1.0. Detailed routing ends with no violation.


5 Sign-off runs
===============

The following runs judged the ECO layout of eco-1 with
``signoff/fluke_corr_eco.toml``.

- signoff-9 (commit dd04ebb with the model and testbench patches, then
  uncommitted and since committed unchanged): SIGNOFF PASS, 29 checks
  passed, with ``--record``, which wrote the ECO's rows of
  ``runs/signoff.csv``.
- release-2 (commit 4aba4d9, ``--release``): SIGNOFF FAIL on the faults
  check alone. The new planted fault of the directed mutants lacked the
  first lines that call it a deliberate test bug. Commit cc1c6a0 added
  them; every other check passed with the figures of signoff-9.
- release-3 (commit cc1c6a0, ``--release``, 28 minutes at ``-j 8``):
  SIGNOFF PASS, 31 checks passed, antenna, rebuilt and levels not
  applicable. At a release only the main bench counts for mutants: 27 of
  30 caught (90%) and 17 of 20 in control logic (85%), the survivors being
  those argued in the testbench notes, Section 7.
- signoff-10 (commit cc1c6a0, ``make signoff`` on a clean checkout, 74
  minutes): SIGNOFF PASS for release 1.0 (30 checks passed, with the
  figures of signoff-8) and every own check passing on it, then the ECO
  rebuilt byte for byte (the routed DEF equals that of eco-1), SIGNOFF
  PASS for ``fluke_corr_eco`` (31 checks passed), every own check passing
  on the ECO layout and 21 of 21 directed mutants caught.
- signoff-11 (commit 8ff0198, ``make signoff`` on a clean checkout): the
  same, after the four-state reset check gained a read of THRESHOLD and
  CI's case comparison left out the directed mutants' folder. 82
  minutes, with release-4 running beside it: SIGNOFF PASS for release 1.0
  (30 checks) and for ``fluke_corr_eco`` (31 checks), every own check
  passing on both layouts, THRESHOLD read as 0 by the four-state reset
  check on release 1.1's RTL and routed netlist (status 01 on release
  1.0's), the routed DEF of the ECO equal byte for byte to that of eco-1,
  and 21 of 21 directed mutants caught.
- release-4 (commit 8ff0198, ``--release``, 29 minutes at ``-j 8``):
  SIGNOFF PASS, 31 checks passed, with the figures of release-3.

The following lines are from the report of release-3.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 175 s
           note: placement: frozen.except allows 39 changes
   PASS  goals        5 of 5 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1600 s
   PASS  faults       3 of 3 items passed, 63 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fluke_corr_eco: 31 passed; not applicable: antenna, rebuilt, levels

The goals read cells_moved 0 (at most 0), cells_added 489 (at most 700)
and nets_rerouted 1165 (at most 1500). The directed mutants of the change
(``make eco-mutants``) are not part of the sign-off command; they ran in
signoff-10, signoff-11 and CI (commit 8594b50, 17 minutes).

Not checked: the sign-off mutant draw holds no mutant of the change; the
timing of the SRAMs rests on their typical-only views; capture at speed is
not timed, as in release 1.0.

