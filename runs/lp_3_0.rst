========================================
Release 3.0: the low-power bank
========================================

This record covers release 3.0, the low-power bank ``fluke_corr_lp``:
release 1.1's design at 1.0 GHz with a clock gate on each SRAM clock pin,
laid out from scratch with release 1.0's floorplan, pins, power grid and
slice script. The plan is the FLUKE-CORR Architecture Plan, Section 13, and
its change review (L1 to L6, R1 to R3); the findings and what covers each
are in ``doc/design_review.rst``, Section 4. The specification is Section
15 of ``doc/spec.rst``. Runs are named in ``runs/runs.rst``.


1 Cause
=======

Each SRAM view charges 1.345 pJ on every rising and falling edge of each
clock pin, with or without an access, so a running macro clock pin costs
2.69 mW at 1.0 GHz. In release 1.1 seven of the eleven macro clock pins (the
sample, spectrum and code stores, and the read and write clocks of both
working-store halves) run on the ungated core clock, and the four
accumulator macros on the lanes' clock. Most of those edges fall in cycles
without an access.

The power figures handed to the chip so far (63.4, 63.6 and 66.9 mW) are
averages over the whole workload run, which first loads the code spectrum
over the ring with the bank idle (about 44% of the run) and then streams
twelve periods. No figure of steady operation had been measured.


2 Baseline
==========

Before any RTL change, sign-off measured release 1.1's routed ECO layout
(eco-1) and the grade's layout (grade-2) over the steady window and over
the whole run (``signoff run ... --only power``). The released benches print
no window, so its ends were read from the log of each release's workload
run with the window hunk of the derivative's bench patch applied to a
scratch copy of that release's bench (``make steady-window``,
``scripts/power/steady_window.py``). Release 1.1 prints ``FIGURE
steady_from_ns 58469.500`` and ``steady_to_ns 103933.500``, and the grade,
whose clk runs at 910 ps in simulation, 57929.235 and 99301.475. Nothing
else of either release was changed or rebuilt. The record configurations
``signoff/fluke_corr_eco_steady.toml`` and
``signoff/fluke_corr_1100_steady.toml`` give these times as the power
window.

The following table gives the power by group (``scripts/power/power_table.py``
on each run's report), in mW at the typical corner. "Views" is what the SRAM
views give, and "assumed" the stated 26 mW of the SRAMs.

================================  =====  =====  =======  =====  ==========  =============  ==========
Run                               Total  Views  Assumed  Clock  Other seq.  Combinational  Run
================================  =====  =====  =======  =====  ==========  =============  ==========
Release 1.1, steady window        71.75  22.63  26.00    2.76   8.80        11.56          record-p2
Release 1.1, whole run            63.60  21.47  26.00    2.14   6.37        7.61           record-p1
Grade, steady window              76.38  24.77  26.00    3.10   9.52        13.00          record-p4
Grade, whole run                  66.88  23.42  26.00    2.39   6.79        8.28           record-p3
================================  =====  =====  =======  =====  ==========  =============  ==========

The plan estimated release 1.1 at about 75 mW over the steady window; the
measured figure is 71.75 mW, 3.25 mW lower. The whole-run figures equal
the released ones (63.6 and 66.9 mW).


3 Fix
=====

``lp/patches/rtl_gates.patch`` is applied to the derivative's source copy
(``build/lp/src``) after release 1.1's patches. Each SRAM wrapper gets an
integrated clock gate (``fc_clock_gate``, ICGx1) for each macro clock pin,
eleven in all, whose enable is the port's chip, write or read enable ORed
with the synchronized core reset, and whose test enable is ``scan_en``. The
accumulator gates stay behind the lanes' gate. Every enable was already a
register output on the gate's clock (the sample store's an OR and the code
store's a select of two), and no access moved. No other recovery joined the
patch: the report showed no other group that could fall without touching
the multiplier or accumulate paths (L4).

The layout is flow variant ``lp`` (``lp/config.mk``), from scratch with
release 1.0's settings, release 1.0's pins put back by the grade's
``grade/pins.tcl``, and its own clock-tree hooks. ``lp/cts_pre.tcl`` takes
each memory gate's clock input off the tree before it is built.
``lp/cts_post.tcl`` then feeds the gate from the parent net of the leaf
buffer of the register nearest the macro's clock pin, where release 1.0
feeds the SRAM's BUFx12f, drives the pin from the gate through a new
BUFx12f, and places gate and buffer at the pin, where detailed placement
legalizes them. The hook reports each gate's feed, for example ``Gate
u_smp_mem.u_cg.u_icg on clknet_4_2__f_clk at 3.6 um from
u_engine.u_sequencer.half[0]``; the eleven nearest registers lie 3.1 to
16.5 um from their pins.

The bench patch ``lp/patches/tb_gating.patch`` judges the memory gates by
access and prints the steady window (``tb/README.rst`` of the copy, Section
10). The sign-off configuration ``signoff/fluke_corr_lp.toml`` sets the
power window to the two figures, and shares every other entry with the
whole-run record configuration through
``signoff/fluke_corr_lp_common.toml``.


4 Results
=========

4.1 Power
---------

The following table gives release 1.1 and the derivative side by side, in
mW at the typical corner, from the same sign-off command.

================================  =====  =====  =======  =====  ==========  =============  ==========
Run                               Total  Views  Assumed  Clock  Other seq.  Combinational  Run
================================  =====  =====  =======  =====  ==========  =============  ==========
Release 1.1, steady window        71.75  22.63  26.00    2.76   8.80        11.56          record-p2
Derivative, steady window         60.53  11.84  26.00    2.70   8.64        11.34          signoff-lp2
Release 1.1, whole run            63.60  21.47  26.00    2.14   6.37        7.61           record-p1
Derivative, whole run             48.94  7.17   26.00    2.05   6.27        7.44           record-p5
================================  =====  =====  =======  =====  ==========  =============  ==========

Over the steady window the derivative takes 60.53 mW against the goal of
67 mW, 11.22 mW less than release 1.1. Over the whole run it saves
14.66 mW, because every macro clock stops while the code is loaded. The
cells' groups moved by under 0.3 mW; the eleven gates themselves draw
under 0.02 mW.

The saving per macro port over the steady window, from the views' power of
each SRAM, is given in the following table against the plan's table. The
working store's read and write clocks are one macro each, so their savings
are given together.

===========================================  ==============  ==============  ===========  =========
Macro port                                   Release 1.1     Derivative      Saved (mW)   Plan (mW)
===========================================  ==============  ==============  ===========  =========
Sample store                                 2.821           0.252           2.57         2.6
Spectrum store                               2.826           0.685           2.14         2.1
Code store                                   2.852           0.642           2.21         2.2
Working store, read and write, both halves   11.145          8.884           2.26         2.2
Accumulator macros, four                     2.990           1.376           1.61         1.7
Total                                        22.634          11.839          10.80        10.8
===========================================  ==============  ==============  ===========  =========

Every power figure is an estimate. The SRAM views are typical-only
stand-ins that charge the same energy on every clock edge whatever the
enable, and a memory whose clock-pin energy depends on its enable would
save less. The activity comes from a simulation without cell delays, so
glitch power is left out.

4.2 Timing and Clock Tree
-------------------------

Sign-off on layout lp-1 gives setup +19.3 ps at SS and hold +11.2 ps at FF
(release 1.1: +17.7 ps and +11.4 ps). The path classes at SS and the hold
into the SRAMs are given in the following table (``make lp-classes``,
``scripts/layout/path_classes.tcl`` on the flow's extraction), against
release 1.1's ECO layout.

=================================  =============  ============  ===============================================
Class                              Release 1.1    Derivative    Worst path of the derivative
=================================  =============  ============  ===============================================
Engine multiplier, SS              +19.7 ps       +19.3 ps      ``u_engine.u_operand.operand[51]`` to
                                                                ``g_cmul[1].u_cmul.real_low_q[20]``
Accumulate loop, SS                +72.4 ps       +22.0 ps      ``u_lane2.word_q[48]`` to ``word_q[75]``
SRAM outputs (read), SS            +96.0 ps       +65.7 ps      ``u_acc_mem2.u_ram`` to ``u_lane2.word_q[75]``
SRAM inputs (write), SS            +197.9 ps      +143.6 ps     ``u_regs.slot_select[6]`` to ``u_code_mem``
Hold into the SRAMs, FF            +18.5 ps       +24.1 ps      ``u_lane3.word_q[77]`` to ``u_acc_mem3``
``rst_n`` to ``det_tvalid``, SS    +11.8 ps       +21.7 ps
``smp_tid`` to ``smp_tready``, SS  +65.6 ps       +68.9 ps
=================================  =============  ============  ===============================================

The SRAM read class lost 30 ps, as the macros' clocks now pass the gate
ahead of their buffer, and still holds 65.7 ps. The accumulate loop's worst
path is a register-to-register add of the new placement, not an SRAM path.

The clock tree on the routed layout (own clock checks, make lp-checks) is
given in the following table.

========================================  ==============  =============  ===========
Figure                                    Limit           Release 1.1    Derivative
========================================  ==============  =============  ===========
Register skew, SS                         60 ps           40.3 ps        40.6 ps
Register skew, FF                         60 ps                          22.1 ps
Insertion delay, SRAM pins included, SS   400 ps          312.0 ps       347.9 ps
SRAM clock pins, SS                                                      327.4 to 347.9 ps
Clock-path slew, SS                       80 ps           75.9 ps        67.1 ps
Clock-path slew, FF                       80 ps                          48.6 ps
Clock-pin slew, TT (sign-off)             60 ps           38.2 ps        40.1 ps
========================================  ==============  =============  ===========

The worst clock-path slew is at the clock input of ``u_acc_mem2.u_cg``,
fed from the lanes' tree. The SRAM pins arrive 10 to 31 ps after the
latest register, as the specification allows (skew counts registers only,
L5).

4.3 Layout
----------

Layout lp-1 has 42,268 placed cells (release 1.1: 41,403), 53.4% utilization
at the floorplan and 56.1% routed, an SLVT share of 9.7% of the cells,
static IR drop of 1.07% on VDD at the steady power, and clean DRC and LVS.
Its routed DEF has SHA-256 5ba7877a0e83268c... (first 16 digits). Global
routing ends 9 tracks over the router's derated capacity (the grade: 44,
release 1.0: 5), at the pin edges of the sample and spectrum stores in the
10 um channel between them near the bottom of the core, where both macros
face their pins (``congestion_lp.png``). Detailed routing has no violation.

.. image:: layout_lp.png
   :width: 480


5 Verification
==============

The derivative's bench runs release 1.1's twelve runs, model and cases at
1.0 ns, with the patched gating check. In each run every memory gate has an
edge in exactly the cycles that access its port, for example 3,072
accesses and 3,072 edges of the sample store in the workload run.

The 33 directed mutants of the change (each gate's enable held at 1, held
at 0 and one cycle late, for each of the eleven ports,
``tests/cases/lp_mutants/mutants.toml``, written by
``scripts/lp_mutant_list.py``) are all caught by the bench with the gating
check (``make lp-mutants``, 33 s): held at 1 by "gated clock edge without an
access", held at 0 by "no gated clock edge during the core reset", one
cycle late by "access without a gated clock edge". A planted mutant that
swaps the terms of the code store's enable survives, and the check fails
(``lp_mutant_that_changes_nothing``).

The planted faults of the bench patch fail as they must: the code store's
gate held open (``lp_gate_held_open``) and the gate missing the loader's
writes (``lp_gate_closed_on_access``).


6 Failures and Unchecked Items
==============================

The release bars miss the mutant draw. ``signoff run
signoff/fluke_corr_lp.toml --release`` (release-lp1, commit e00bd82) passed
30 checks and failed the mutants: at a release only the main bench counts,
and 25 of 30 drawn mutants are caught against the 26 required (control 17
of 20 passes). Three of the five survivors change nothing but an SRAM clock
gate: mutant 5 holds the spectrum store's gate enable at 1, mutant 15 the
read gate of working-store half 1, and mutant 23 ties the spectrum store's
gate test pin to 1. No port shows them, and the main bench must not reach
inside the design, while the gating bench catches all three (28 of 30 in
signoff-lp2, which counts it). Sign-off sets aside a mutant that changes
only an SRAM's pins while idle or shows only when a gate's test pin rises,
but its analysis of mutants 5 and 23 stopped at its limit of 13 s of CPU,
and for mutant 15 it reported a difference in frame 0. A second release
run with ``patience = 4`` (release-lp2) gave the same result, since that
limit does not scale with patience, and the setting was taken out again.
The item stays open with a row of ``tb/pending`` whose reason starts with
'tool:', and the 33 directed mutants of the gates stand in for it. The
other two survivors (5, 8 and 10 aside, numbers 8 and 10) are datapath
mutants that the grade's and release 1.1's draws also left.

The first sign-off of the derivative (signoff-lp1) failed two checks. The
mutant draw ran the gating testbench on the RTL as synthesis reads it,
flattened, where the enable probes that the first bench patch bound into
the SRAM wrappers matched nothing, so every run failed with "memory gate
without a probe on its port's enable". The probes now bind into the SRAM
models, which stay instances in the flattened design. The record check
found no row of ``fluke_corr_lp`` in ``runs/signoff.csv`` until
signoff-lp2 recorded one.

The reads of simulation time in every testbench were audited for the
truncation that the grade's bench patch met (R2). The sign-off simulator
floors ``$realtime`` to whole ns when it is multiplied, even into a real
variable, and takes ``$time`` to the nearest ns; reading ``$realtime`` into
a real variable first keeps it exact. No read changes a result today. The
main bench measures every latency, period and lead in cycles, prints times
only in messages, and the derivative's window reads ``$realtime`` into a
real variable. The ring unit testbench stores ``$time`` in whole ns to
order accesses around its reset release, which is safe at its 1 ns clock
and would merge events only with a faster clock. The grade's patch reads
``$realtime`` into a real before it scales it, so its figures are exact,
though its comment and release 2.1's record blame the integer cast rather
than the multiplication.

Not checked: the SRAM timing and power rest on typical-only views; the
steady-window figures for releases 1.1 and 2.1 come from a scratch copy of
their benches with the window hunk, not from their released benches; the
gate's ICGx1 power at the macro pins is as its Liberty gives it.


7 Sign-off, Release Runs and CI
===============================

signoff-lp2 (``signoff run signoff/fluke_corr_lp.toml --record`` on the
files of commit 7fbfa9d) gave SIGNOFF PASS with 30 checks, and its figures
are the release's. The own checks passed on lp-1 (``make lp-checks``):
scan shift of the 20 chains, four-state reset on the RTL and the routed
netlist, the gating check in 12 of 12 runs, layout and clock checks, routed
targets and the views, whose LEF equals release 1.0's pins. The release
bars fail on the mutant draw alone (Section 6).

Lines of the two reports follow, the first from signoff-lp2 and the last
two from release-lp1.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 124 s
   PASS  slack        36 of 36 items passed, 138 s
   PASS  clocks       16 of 16 items passed, 628 s
   PASS  power        4 of 4 items passed, 1002 s
   PASS  gatesim      24 of 24 items passed, 1175 s
   PASS  mutants      2 of 2 items passed, 1591 s
   PASS  faults       4 of 4 items passed, 210 s
   SIGNOFF PASS fluke_corr_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL fluke_corr_lp (not signed off): 30 passed; failed: mutants; ...

``make signoff`` on a clean clone of commit e00bd82 (signoff-14, 167
minutes, partly beside other runs) exited 0. It rebuilt all four layouts,
each routed DEF equal byte for byte to its recorded layout (flow-5, eco-1,
grade-2, lp-1), gave SIGNOFF PASS for each configuration, the bank's with
31 checks and its record check within 2% of ``signoff.csv``, and passed
every own check, the 1.0 ns edge comparison and the directed mutants of
both changes.

CI (``.ci/run``, empty HOME) passed on a clean clone of commit 7fbfa9d in
21 minutes 40 s (ci-lp2) beside a sign-off run, and on a clean clone of
commit 6a47a03 in 21 minutes 35 s on an otherwise idle machine (ci-lp3),
over the aim of 20 minutes and within 30. Its steps were then timed
one by one on a clean clone of commit e00bd82, beside ``make signoff`` and
a release run, as the following table gives.

===========================  ========  ====================================
Step                         Time (s)  Content
===========================  ========  ====================================
``model``                    3         Cases against the model
``unit``                     91        Unit testbenches
``bench``                    45        Release 1.0's bench
``eco-bench``                58        Release 1.1's bench
``eco-mutants``              21        Directed mutants of release 1.1
``place``                    81        Release 1.0 to global placement
``targets``                  47        Floorplan and scan targets
``equivalence``              31        Placed netlist against the RTL
``grade-constraints-check``  0         The grade's constraints
``grade-bench``              71        The grade's bench at 0.909 ns
``grade-edges-1ns``          5         Trial edges at 1.0 ns
``grade-mutants``            26        Directed mutants on the grade
``lp-mutant-list-check``     0         Directed mutant list
``lp-function``              729       The bank's bench, coverage, draw
``lp-mutants``               62        Directed mutants of the gates
``lp-early``                 231       The bank to placement, early checks
Total                        1,501
===========================  ========  ====================================

The sum is longer than ci-lp2 because the machine was busier. The bank's
coverage and mutant draw are the longest step. The grade's coverage and
draw (about eight minutes) and its placement with the early sign-off
(about four) left CI for ``make signoff``, as the Makefile says.
