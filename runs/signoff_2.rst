======================================
signoff-2: second whole sign-off, PASS
======================================

1 Result
========

The routed design of flow-3 (commit e03c571, RTL of commit 3154c7b) passed
the whole sign-off in both modes. The testbench was being extended during
the run (commit ae0a037 holds the result), so the run is repeated by
``make signoff`` on a clean checkout.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS fluke_corr: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The fixes of signoff-1 cleared every item that it failed. The main figures
are given in the following table.

=================================  ==============
Figure                             signoff-2
=================================  ==============
Setup slack, SS (func and shift)   +18.0 ps
Hold slack, FF                     +9.3 ps
Clock latency, SS / skew           273.5 / 28.9 ps
Clock-pin slew, TT                 32.0 ps
Power, workload                    63.8 mW
Static IR drop                     1.24% (8.7 mV)
Placed cells                       40,490
Cell area                          5,933 um2
Utilization                        55.7%
Line and branch coverage           99.6% / 99.3%
Mutants caught                     90% / 85%
DRC violations                     0
=================================  ==============

2 Notes
=======

The IR drop is fed over every M9 strap of the block, as at the block's own
level. The chip's bumps are not known here, so the drop from the bump to the
block's pins is left to the chip's share of the 3%.

Power and IR drop rest on the SRAMs' typical-only views and the macro powers
of the specification, and are estimates. The accumulator SRAMs' clock pins
and every path through the SRAMs are timed with those views and the 10%
derate.

Six mutants survive. Each changes no output in any cycle, as
``tb/README.rst`` argues for every one.

3 Repeat from a clean checkout (signoff-3)
==========================================

``make signoff`` on a clean checkout of commit 8a32867, with an empty build
folder, rebuilt the design from the RTL to GDS in 3 minutes and ran the
sign-off and the own checks in 31 minutes in all. The layout came out the
same, every figure equal to signoff-2 and within the record.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fluke_corr: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   PASS scan shift: 20 chains, 1101 shift cycles of 10.0 ns
   PASS xreset rtl
   PASS xreset netlist
   slices: 3788 registers checked, 0 outside their slice
   count         40490     5850      14.4      32.0
   views PASS

The own layout measurements of that run are given below.

=====================================  =================================
Figure                                 signoff-3
=====================================  =================================
Utilization, floorplan / routed        53.2% / 55.7%
SLVT share                             5,850 of 40,490 cells (14.4%)
core_clk latency to registers, SS      281.2 to 313.4 ps (skew 32.1 ps)
core_clk latency to SRAMs, SS          308.9 to 322.1 ps
Worst clock-tree pin slew, SS / FF     70.4 / 39.7 ps
Registers outside their slice          0 of 3,788
=====================================  =================================
