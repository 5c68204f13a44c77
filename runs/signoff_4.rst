================================================
signoff-4: macros on the row grid, sign-off PASS
================================================

1 Cause and fix
===============

A check of the placed design was added to CI (``scripts/layout/check_placed.tcl``:
legal placement, macros on the row grid in R0 or MY without overlap, every
supply pin connected, both grids whole). On the placed design of flow-3 it
failed twice.

.. code-block:: text

   FAIL  macro u_code_mem.u_ram off the placement grid
   FAIL  port_buffer_det_tready/VDD unconnected
   FAIL  82 supply pins unconnected
   PLACED CHECK FAIL: 2 findings

place_macro aligns a macro's pins to the routing tracks, which moved the code
store 0.07 rows off the row grid (y = 91.008 um). The floorplan now tries
lower rows until the placed corner lies on both grids (y = 90.720 um). The
port buffers and the SRAM clock buffers were created without supply
connections, which a later stage made, so both hooks now run
``global_connect`` at once. The routed design of flow-3 had passed sign-off's
grid check, so only the placed database was affected.

2 Result
========

The check passes on the placed design of commit 8dadea8, and the routed
design passed the whole sign-off again.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS fluke_corr: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The main figures moved as the following table gives.

=================================  ==============  ==============
Figure                             signoff-2       signoff-4
=================================  ==============  ==============
Setup slack, SS                    +18.0 ps        +42.0 ps
Hold slack, FF                     +9.3 ps         +3.2 ps
Clock-pin slew, TT                 32.0 ps         28.0 ps
Power, workload                    63.8 mW         63.9 mW
Static IR drop                     1.24%           1.24%
Placed cells                       40,490          40,350
Cell area                          5,933 um2       5,940 um2
Utilization                        55.7%           55.7%
=================================  ==============  ==============

The flow's own report read only +0.5 ps of setup on this layout, on a
write-data path into the working store timed with the SRAM's typical view
and the 10% derate. Sign-off, with extracted parasitics, reads +42.0 ps.
runs/signoff.csv now holds the figures of signoff-4.

3 Repeat from a clean checkout (signoff-5)
==========================================

``make signoff`` on a clean checkout of commit 2084693, with an empty build
folder, rebuilt the design from the RTL and ran the sign-off and the own
checks in 28 minutes. Every figure equals signoff-4.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fluke_corr: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   PASS scan shift: 20 chains, 1101 shift cycles of 10.0 ns
   PASS xreset rtl
   PASS xreset netlist
   count         40350     5751      14.3      32.0
   views PASS

The CI command (``.ci/run``) passed on a clean clone of the same commit with
an empty HOME in 11 minutes.
