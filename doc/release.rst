..
   ============================================================================
   release.rst
   Contents of each release of the bank
   ============================================================================

========================
FLUKE-CORR Release Notes
========================


1 Release 1.0
=============

Release 1.0 is the first hand-off of the bank ``fluke_corr`` to chip
integration. It is the signed-off layout of run flow-5, rebuilt from a clean
checkout of the release commit by ``make signoff`` and ``make views``. The
release commit and the run that repeated it are named in the README.

The release contains the items in the following table. Every view is built
by make from the committed sources and none is committed.

=========================  ==================================================
Item                       Source
=========================  ==================================================
GDS                        ``build/views/fluke_corr.gds``
LEF abstract               ``build/views/fluke_corr.lef``
Liberty at SS and FF       ``build/views/fluke_corr_ss.lib``,
                           ``build/views/fluke_corr_ff.lib``
Scan-inserted netlist      ``build/views/fluke_corr.v``
Parasitics                 ``build/views/fluke_corr.spef``, one extraction
                           corner, since the kit has one set of rules
Constraints                ``build/views/sdc/func.sdc``, ``shift.sdc``
Slice script               ``build/views/slices/``, with the command in the
                           FLUKE-CORR Integration Notes
Specification              ``doc/spec.rst``, ``doc/interface.rst``
Integration notes          ``doc/integration.rst``, with the scan chain table
                           ``doc/scan_chains.rst``
Sign-off record            ``runs/``, ``runs/signoff.csv``
=========================  ==================================================

The following remain open or estimated in release 1.0.

- The SRAMs have typical-only timing views. Paths through them, their power
  and the static IR drop are estimates.
- Global routing ends 5 tracks over the router's derated capacity at SRAM
  pin edges. Detailed routing is clean.
- Six mutants of the sign-off draw survive the main bench, each with its
  written reason in ``tb/README.rst``. The gating bench catches one of them
  (the engine gate's test enable held at 1), which counts only outside a
  release.
- The flow's timer reads port-to-port paths up to 45 ps pessimistically
  against sign-off, for a cause in the router's timer.
- Capture at speed is not timed. Only the shift mode of scan is.


2 Release 1.1
=============

Release 1.1 adds the THRESHOLD register at address 0x06 and the detection
flag in bit 108 of each detection word (FLUKE-CORR Interface Specification,
Sections 6.1 and 6.5; FLUKE-CORR Correlator Bank Specification, revision
1.1). Addresses 0x07 and above answer status 01, the register read data is
32 bits wide, and every other field, the ring access timing and the
throughput are unchanged. The change is a functional ECO on the routed
database of release 1.0 (``doc/eco.rst``), and the release commit and the
runs that signed it off are named in the README.

The RTL, model and testbench of release 1.0 stay frozen. The change is the
patches in ``eco/``, which make applies to a copy, and release 1.0 and its
views are still built as in Section 1. The release 1.1 items are those of
the following table, and every other item of Section 1 applies to both
releases.

=========================  ==================================================
Item                       Source
=========================  ==================================================
GDS, LEF, Liberty SS and   ``build/views_eco/``, as in Section 1, by
FF, netlist, SPEF, SDC,    ``make views``; the LEF has release 1.0's
slice script               outline and pins
Routed database            ``build/eco/layout/eco_final.odb``, by
                           ``make eco-layout``
Specification              ``doc/spec.rst`` and ``doc/interface.rst``,
                           revision 1.1 sections
Integration notes          ``doc/integration.rst``, Section 9, with the scan
                           chain table ``doc/scan_chains_1_1.rst``
Change record              ``doc/eco.rst``, ``runs/eco_1.rst``
Sign-off configuration     ``signoff/fluke_corr_eco.toml``
=========================  ==================================================

The following remain open or estimated in release 1.1, besides those of
release 1.0.

- Clock-path slew at SS is 75.9 ps at the code store's SRAM clock buffer,
  under the 80 ps limit but over the 70 ps that the flow of release 1.0
  builds to, since the new leaf buffers load its parent net.
- Setup at SS fell from +22.2 ps to +17.7 ps, on the port path from
  ``rst_n`` to ``det_tvalid``. Its cells and delay are as in release 1.0,
  it is timed from the latest clock pin of the core tree, which arrives
  5.1 ps later on the ECO layout (``u_engine.word_data[2]``, 294.2 ps,
  against 289.1 ps).
- The new gates were placed by the legalizer, up to 31 um from their
  first places. Only the registers are held to their strips.
- The ECO's global route starts from a fresh global route of the whole
  layout, which is over its derated capacity as in release 1.0. Detailed
  routing is clean.
- The sign-off mutant draw seldom falls on the change. The 21 directed
  mutants of ``make eco-mutants`` are all caught; they are a list written
  for the change, not a draw.


3 Release 2.0: 1.1 GHz Grade
============================

Release 2.0 is a faster grade of the bank: release 1.1's function, ports,
pins, pin order, outline and memories, closed with ``core_clk`` at 0.909 ns
(1.1 GHz) at SS (FLUKE-CORR Correlator Bank Specification, Section 14;
FLUKE-CORR Interface Specification, Section 9). It is laid out from scratch
from release 1.1's patched RTL, synthesized at 909 ps, with release 1.0's
floorplan and pins. Its LEF abstract equals release 1.0's outline and pins,
so it is a drop-in for releases 1.0 and 1.1. The release commit and the
runs of its figures are named in the README.

Releases 1.0 and 1.1 stay as they were and are still built as in Sections 1
and 2. The release 2.0 items are those of the following table.

=========================  ==================================================
Item                       Source
=========================  ==================================================
GDS, LEF, Liberty SS and   ``build/views_grade/``, as in Section 1, by
FF at 0.909 ns, netlist,   ``make views``; the LEF has release 1.0's outline
SPEF, SDC, slice script    and pins
Routed database            ``build/grade/flow/results/asap7/fluke_corr/grade/
                           6_final.odb``, by ``make grade-finish``
Specification              ``doc/spec.rst``, Section 14, and
                           ``doc/interface.rst``, Section 9 (revision 2.0)
Integration notes          ``doc/integration.rst``, Section 10, with the
                           scan chain table ``doc/scan_chains_2_0.rst``
Closure record             ``runs/grade_1100.rst``
Sign-off configuration     ``signoff/fluke_corr_1100.toml``, open items in
                           ``signoff/pending``
=========================  ==================================================

The following remain open or estimated in release 2.0, besides those of
releases 1.0 and 1.1 that still apply (SRAM views, capture at speed).

- The locked testbench's threshold run fails at 0.909 ns, because its edge
  trials need a whole number of core cycles per 10 ns ring cycle, which the
  simulator's 1 ps time precision cannot give at 909 ps. It passes on the
  same RTL at 1.0 ns (release 1.1).
- For that reason the grade has no coverage or mutant figure of its own,
  and its netlist simulations fail that one run as the RTL does. The RTL is
  release 1.1's unchanged, whose figures stand.
- ``smp_tid`` to ``smp_tready`` keeps 3.6 ps of setup at SS: its cells
  stand at the pins, and the 79 ps between the two 400 ps budgets leave no
  room for more logic on it.
- ``rst_n`` must now stay low for at least 36 clk cycles; the chip's reset
  controller must allow for it.


4 Release 2.1: The Grade Signed Off
===================================

Release 2.1 is release 2.0's grade with its testbench made to run at the
grade's clocking, and nothing else. The design, the routed layout (grade-2)
and every view are release 2.0's: the routed DEF is grade-2's byte for
byte, and ``make views`` builds the same ``build/views_grade/``. The
release commit and the runs of its figures are named in the README.

The one change is ``grade/patches/tb_clocking.patch``, applied to the
grade's source copy after release 1.1's patches:

- The compare-edge trials of the threshold run set the ring clock to a
  whole number of simulated clk periods (eleven 910 ps cycles, 10.01 ns, at
  0.909 ns) with both ring edges 130 ps before a rising clk edge, and check
  the ring period against that number of measured clk periods exactly to
  the picosecond.
- Every core reset of the bench lasts the specification's minimum at the
  run's period: 36 clk cycles at 0.909 ns (Section 14.3 of the
  specification), 32 at 1.0 ns.

At 1.0 ns the patched bench is release 1.1's edge for edge. With the patch
the grade's bench passes its twelve runs at 0.909 ns on the RTL and on both
netlists, its coverage and mutant draw meet their bars, the 21 directed
mutants of the release 1.1 change are caught at 0.909 ns, and the grade's
sign-off gives SIGNOFF PASS with no open item; ``signoff/pending`` is gone.
The record is ``runs/grade_bench_2_1.rst``.

The items are those of release 2.0 (Section 3), with the sign-off
configuration ``signoff/fluke_corr_1100.toml`` and no open-item list. The
following stay open or estimated: ``smp_tid`` to ``smp_tready`` keeps
3.6 ps of setup at SS, and SRAM timing, power and IR drop rest on
typical-only views. ``rst_n`` must stay low for at least 36 clk cycles, as
in release 2.0. Releases 1.0 and 1.1 are unchanged and still rebuild.


5 Release 3.0: Low-Power Bank
=============================

Release 3.0 is the low-power bank, configuration ``fluke_corr_lp``: release
1.1's design at 1.0 GHz with a clock gate on each of the eleven SRAM clock
pins, open only in the cycles that access its port (FLUKE-CORR Correlator
Bank Specification, Section 15). It drops in for release 1.1: the ports,
pins, pin order, outline, register map, cycle timing and results are
release 1.1's, and the abstract is release 1.0's. The release commit and
the runs of its figures are named in the README.

Its items are given in the following table.

=========================  =========================================================
Item                       Source
=========================  =========================================================
RTL change                 ``lp/patches/rtl_gates.patch`` on release 1.1's patched
                           copy, in ``build/lp/src``
Testbench change           ``lp/patches/tb_gating.patch``: the gating check by
                           access and the steady window of the workload run
Layout                     Flow variant ``lp`` (``lp/config.mk``, ``lp/cts_pre.tcl``,
                           ``lp/cts_post.tcl``), results in ``build/lp/``
Sign-off configuration     ``signoff/fluke_corr_lp.toml`` with
                           ``signoff/fluke_corr_lp_common.toml`` and the locked
                           ``signoff/fluke_corr_lp.limits.toml``
Directed mutants           ``tests/cases/lp_mutants/mutants.toml``
                           (``scripts/lp_mutant_list.py``), ``make lp-mutants``
Views                      ``build/views_lp/`` by ``make views``
Run record                 ``runs/lp_3_0.rst``
=========================  =========================================================

Power over the eight steady periods of the sustained workload is 60.5 mW
against the goal of 67 mW, and 71.7 mW for release 1.1 in the same window;
over the whole run it is 48.9 mW against release 1.1's 63.6 mW. Every
power figure is an estimate, because it rests on the typical-only SRAM
views. The release bars pass every check but the mutant draw, where only
the main bench counts and three drawn mutants change nothing but an SRAM
clock gate (``tb/pending``, a 'tool:' row; the directed mutants of the
gates stand in). Releases 1.0, 1.1, 2.0 and 2.1 are unchanged and still
rebuild.


6 Release 3.1: At-Speed Capture
===============================

Release 3.1 adds a timed at-speed capture mode, ``capture``, to every
configuration of the bank, so that the chip can run transition-delay
patterns launched off capture besides stuck-at ones (FLUKE-CORR Correlator
Bank Specification, Section 9). No RTL, testbench or layout input changes,
so the routed layouts of releases 1.0, 1.1, 2.1 and 3.0 are rebuilt byte
for byte and signed off again in three modes. The release commit and the runs
of its figures are named in the README.

Its items are given in the following table.

=========================  =========================================================
Item                       Source
=========================  =========================================================
Capture constraints        ``constraints/capture.sdc``, and the grade's
                           ``grade/constraints/capture.sdc`` written from it at
                           909 ps by ``scripts/grade_constraints.py``
Locked limits              Mode ``capture`` on the functional clock and port
                           entries of all three limit files
Sign-off configurations    ``[[mode]] capture`` in ``signoff/fluke_corr.toml``,
                           ``fluke_corr_eco.toml``, ``fluke_corr_1100.toml`` and
                           ``fluke_corr_lp_common.toml``
Own checks                 Clock-path slew at SS, TT and FF in all three modes;
                           the view check covers ``sdc/capture.sdc``
Views                      ``sdc/capture.sdc`` in each view set
Run record                 ``runs/capture_3_1.rst``
=========================  =========================================================

Capture is never worse than function. With ``scan_en`` at 0 it differs
from function only in the reset bypass, which the held reset pins keep out
of every path, so its slack equals function's at every corner of every
configuration but one: release 1.1's worst functional path at SS runs from
``rst_n`` to ``det_tvalid`` (+17.7 ps), which capture does not have, and its
capture setup slack at SS is +19.7 ps.

The chip's procedure and the pins that pattern generation must hold are in
the FLUKE-CORR Integration Notes, Section 7.


7 Release 4.0: Narrow Bank
==========================

Release 4.0 is a new configuration, ``fluke_corr_narrow``: the low-power
bank of release 3.0 in an outline of release 1.0's height and at most
190.5 um wide, so that the chip's row of sixteen banks is about 0.5 mm
shorter (FLUKE-CORR Correlator Bank Specification, Section 16). Its
netlist, bench, clocks and power window are release 3.0's. This outline
replaces the requirements' rectangle of 1.6 to 1 at 53% utilization for
this configuration alone, at the chip's request; releases 1.0 to 3.1 keep
it. The release commit and the runs of its
figures are named in the README.

Its items are given in the following table.

=========================  =========================================================
Item                       Source
=========================  =========================================================
Locked limits              ``signoff/fluke_corr_narrow.limits.toml``: release
                           3.0's limits with the die area at most 26,700 um2
Flow variant               ``narrow/``: die, floorplan, pin plan and placement
                           hooks, with release 3.0's clock-tree hooks, in
                           ``build/narrow``
Sign-off configuration     ``signoff/fluke_corr_narrow.toml``, with the checks
                           shared with release 3.0 in
                           ``signoff/fluke_corr_lp_design.toml``
Own checks                 ``make narrow-checks``: release 3.0's own checks with
                           the narrow outline target, and the west and east pins
                           against release 1.0 (``make narrow-edge-pins``)
Views                      ``build/views_narrow`` (``make views-narrow``)
Integration notes          FLUKE-CORR Integration Notes, Section 14, and the scan
                           chain table ``doc/scan_chains_4_0.rst``
Run record                 ``runs/narrow_4_0.rst``
=========================  =========================================================

The die is 190.458 x 140.130 um (26,689 um2), 33.75 um narrower than
release 1.0's. The abstract is new: west pins keep release 1.0's places,
east pins move with the east edge at the same heights, and the north and
south pins keep their edges and release 1.0's order at new positions, so
the chip must take the new LEF and pin table. Neighbouring banks still do
not abut.


8 Release 4.1: Three Faults Mended
==================================

Release 4.1 mends three faults of the RTL that every configuration shares,
and every configuration is laid out again from the mended RTL. Ports, pins,
outlines, registers and protocols are unchanged, so each abstract is a
drop-in for the same configuration of release 4.0, while its netlist,
timing views, parasitics and scan chains are new. The faults are given in
the following table.

====  =====================================  ==================================
Item  Fault in releases 1.0 to 4.0           Release 4.1
====  =====================================  ==================================
1     A pixel one period ahead of the other  The period is stored after a
      could have its period n+2 accepted     stall, and only a pixel whose
      and discarded with ERRORS.pixel_lead,  partner period n is incomplete
      in the cycles between the release of   loses its period n+2
      the other pixel's half and that of     (FLUKE-CORR Interface
      its own, so later detections paired    Specification, Section 2.3).
      the wrong periods.
2     With CTRL.enable raised again during   No period starts in the cycle of
      a stop, a period could start in the    the discard, and the first
      cycle of the discard on the halves     integration after it is made
      being cleared, mixing stored and new   from the first period stored
      samples.                               after it (Section 6.2).
3     A read failed at its last request      Status 10 comes with zero data
      byte (core in reset, or answered at    in every failed read (Section
      once after rst_n rises) returned the   5.3).
      request's data bytes.
====  =====================================  ==================================

Each fault has a run of the top-level testbench that fails without its
mend (``make fault-mutants``). The release commit, the layouts and the runs
of its figures are named in the README, and the figures that the chip uses
are in the FLUKE-CORR Integration Notes, Section 15.
