========================
syn-1: first synthesis
========================

1 Result
========

The whole bank at LANES = 4 was synthesized at the slow corner with LVT,
RVT and SLVT cells, with registers kept under their RTL names. The first
synthesis (syn-1) ran on the RTL as it stood before its first commit, and
gave 32,228 cells and -245 ps. The same RTL with the capture fix of commit
3154c7b (syn-2) gave the following figures.

==========================  ==========
Figure                      Value
==========================  ==========
Cells                       32,288
Registers                   6,448
Area with macros            15,043 um2
Macro area                  10,545 um2
Worst slack (ideal clocks)  -231 ps
==========================  ==========

The engine is over half of the logic. Its unit synthesis with the open
synthesis tool mapped it to about 32,100 cells, of which each complex
multiplier is about 4,900.

2 Lane count
============

Only LANES = 4 is implemented in the RTL, so the two-lane count was not
measured. The choice does not need it: the four-lane design places 40,490
standard cells (signoff-2), already 19% under the 50,000 of the
specification, and two lanes halve the engine's datapath and the power and
accumulate lanes while every other unit stays, so their count can only be
lower and farther from 50,000. LANES therefore stays at 4, and the
sustained workload measures 5,683 cycles per period against the four-lane
goal of 6,144. The count is far enough under 50,000 that it is stated in the
README; no logic was added or removed to move it.

3 Slack at synthesis
====================

The -231 ps is read without a clock tree or placement and with the port
budgets against ideal clocks. Placement of the same RTL (place-1) met setup
with +22.7 ps, so no RTL change was made for it.
