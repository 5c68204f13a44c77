=========================================
release-1: release 1.0 of commit 54f42ed
=========================================

Release 1.0 is commit 54f42ed, the layout of flow-5 with the complete
integration notes, the view check held to the routed layout, and the
release notes (``doc/release.rst``). Two runs made the release.

1 Release bars (release-1)
==========================

``signoff run signoff/fluke_corr.toml --release`` on commit 54f42ed passed.
At a release nothing may be pending, every planted fault runs (the 9 on the
routed layout too), and coverage and mutants count the main bench alone,
without the gating bench.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 985 s
   PASS  mutants      2 of 2 items passed, 1263 s
   PASS  faults       14 of 14 items passed, 388 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fluke_corr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The main bench alone reaches 99.6% of lines, 99.3% of branches, 90% of all
mutants and 85% of control mutants. Six mutants survive it, each with its
written reason in ``tb/README.rst``, Section 6. One of them, the engine
gate's test enable held at 1, is caught by the gating bench, which a release
does not count.

2 Clean rebuild (signoff-8)
===========================

``make signoff`` on a clean checkout of commit 54f42ed, with an empty build
folder, rebuilt the design from the RTL to GDS, ran the sign-off and the own
checks, and built the views, in 41 minutes. Every sign-off figure and every
own-check figure equals those of signoff-6 and flow-5.

.. code-block:: text

   PASS  faults       5 of 5 items passed, 113 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fluke_corr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS scan shift: 20 chains, 1101 shift cycles, clk at 10.0 ns, ring_clk at 20.0 ns on chain 19
   PASS xreset rtl
   PASS xreset netlist
   PASS gating: 11 runs
   layout checks PASS
   TARGETS PASS
   views PASS

3 Continuous integration
========================

``.ci/run`` on a clean clone of commit 54f42ed, with an empty HOME, passed
in 15.6 minutes. It ran the model and unit benches, the sign-off bench,
coverage and mutants (with the gating bench), the flow through global
placement, the early sign-off, the target and placed-design checks and the
equivalence proof of the placed netlist.

4 Figures
=========

The figures of release 1.0 equal those of signoff-6, as the following table
gives.

=================================  ================
Figure                             release 1.0
=================================  ================
Setup slack, SS                    +22.2 ps
Hold slack, FF                     +11.4 ps
Power, workload (estimate)         63.4 mW
Static IR drop (estimate)          1.24%
Die                                31,418 um2
Placed cells                       40,953
Throughput                         5,683 cycles per period
=================================  ================

5 View check on damaged views
=============================

The view check (``scripts/layout/check_views.py``, run by ``make views``)
was run once on a damaged copy of each kind of view of flow-5, in a scratch
folder, and failed each time. It passed on the undamaged copy.

.. code-block:: text

   FAIL  fluke_corr.lef SIZE 224.208 x 141.130 differs from the DEF die of 224.208 x 140.130
   FAIL  fluke_corr.lef pin ft_in[0] is on edge E at M6 224.138 6.272 224.208 6.304, the DEF places it on edge W at M6 0.000 6.272 0.070 6.304
   FAIL  fluke_corr.lef pin VDD lacks the M9 strap 113.960 2.151 115.560 137.979
   FAIL  fluke_corr_ss.lib pin det_tready has no timing arc and no setup or hold to a clock
   FAIL  fluke_corr.spef has no *D_NET for net det_tready of 2 pins
   FAIL  fluke_corr_ff.lib pin clk has no max_clock_tree_path insertion delay
   FAIL  fluke_corr.gds is missing or empty

The planted fault ``routed_gds_empty`` repeats the last of these in every
release run, and it was caught in release-1.
