=====================================================================
signoff-6: frozen outline, chain 19, correlation, hold and congestion
=====================================================================

The layout of this record is flow-5 (commit ad6d58d), signed off as
signoff-6. The figures of the trial runs come from the flow's reports; the
sign-off figures from ``signoff run signoff/fluke_corr.toml``.

1 Outline
=========

The locked limits gained the goal ``die_area_um2`` of at most 31,500 um2.
The floorplan derived the die from each run's cell area, so any netlist
change moved the outline and every pin and macro with it. ``flow/die.tcl``
now sets the die to 224.208 x 140.130 um and the core 2.16 um inside, the
outline of RTL freeze, and stops with FLW-900 when cells, taps and macros
need more than 56% of the core. The derivation from 53% at 1.6 to 1 stays
in the specification, Section 10.1. flow-5 measured 53.2% at the floorplan
(own utilization check), and sign-off reads a die of 31,418 um2 against the goal of 31,500.

2 Scan chain numbering
======================

The specification, the interface and the integration notes put the ring
domain on chain 19. The stitch and the SDCs put it on chain 0. The stitch,
all three SDCs and the target check now follow the specification. The shift
simulation runs ``ring_clk`` at 20 ns, 2.5 ns after ``clk``, shifts each
chain on its own clock and fails a chain whose output moves on the other
clock. On the flow-4 netlist (ring on chain 0) it failed:

.. code-block:: text

   FAIL   chain 0: scan_out moves on ring_clk edges (71 of 71 changes), chain 0 must shift on clk
   FAIL   chain 19: scan_out moves on clk edges (5 of 5 changes), chain 19 must shift on ring_clk
   FATAL: scripts/scan_shift/scan_shift_tb.sv:295: FAIL scan shift: 8 errors

On flow-5 it passes, and ``make scan-table`` writes the chain table of the
integration notes (``doc/scan_chains.rst``) from the routed netlist.

.. code-block:: text

   CHAIN  19  ring_clk  length   82  stitched   82  direct    1019 bits  ok
   PASS scan shift: 20 chains, 1101 shift cycles, clk at 10.0 ns, ring_clk at 20.0 ns on chain 19

3 Flow against sign-off
=======================

On flow-4 the flow's final report read +0.5 ps of setup where sign-off read
+42.0 ps. The run record signoff_4.rst put the flow's figure on a
working-store path; the report shows it on ``smp_tid`` to ``smp_tready``.
Three causes were found by timing the routed layout of flow-4 with each
part swapped in turn.

=======================================  ===========================================
Cause                                    Effect on flow-4
=======================================  ===========================================
The router's extraction gives 7.6% more  Register paths 11 ps worse than with the
total capacitance (median 14.5% per      sign-off's parasitics, hold 1 ps better
net) than OpenROAD's with the same
rules file, which sign-off reads
The router's timer derates the           Port-to-port paths 45.5 ps pessimistic
reference pin of a port delay late for   (``smp_tid`` to ``smp_tready``), input
the launch and early for the capture,    ports into registers 8 to 17 ps
with no common-path credit
The router's timer on the same           Register paths 0 to 6 ps pessimistic
parasitics
=======================================  ===========================================

The final report now extracts in OpenROAD (``flow/extract.tcl``) and times
each mode and corner in a session of its own (``make timing``).
``make correlation`` prints the worst sign-off endpoints beside the flow's
figure for the same endpoint, for setup and hold at every corner and in both
modes (``correlation_6.rst``, generated). On flow-5 against signoff-6:

.. code-block:: text

   Setup, func, SS                                      Sign-off  Flow   Flow - sign-off
   u_engine.g_cmul[0].u_cmul.imag_low_q[25]$_DFF_P_/D   22.2      22.0   -0.2
   u_engine.g_cmul[3].u_cmul.real_high_q[23]$_DFF_P_/D  22.5      22.5   -0.0
   det_tvalid                                           22.8      12.0   -10.8
   u_engine.g_cmul[3].u_cmul.real_low_q[25]$_DFF_P_/D   23.2      23.1   -0.1
   u_engine.g_cmul[1].u_cmul.real_high_q[20]$_DFF_P_/D  23.3      23.3   -0.0

   Hold, func, FF                                       Sign-off  Flow   Flow - sign-off
   u_lane2.word_q[21]$_DFFE_PP_/SI                      11.4      11.4   -0.0
   u_lane2.s1_data[5]$_DFF_P_/SI                        11.6      11.6   -0.0
   u_engine.g_cmul[1].u_cmul.real_rounded_q[15]$_DFF_P_/SI  12.5  12.5   +0.0
   u_engine.u_operand.operand[62]$_DFF_P_/SI            13.1      13.1   +0.0
   u_engine.ln_data[102]$_DFFE_PP_/SI                   13.5      13.5   +0.0

Every register endpoint of the tables at SS, TT and FF agrees within 0.2 ps
on setup and 0.1 ps on hold. The ports differ by up to 34 ps at TT and 25 ps
at FF (``smp_tready``), and the input-port paths into the peak search's
slots by 8 to 17 ps, all on the pessimistic side, all from the reference-pin
derate above. The flow therefore spends some area on port paths that
sign-off would pass, and sees everything else as sign-off does. The repair
after detailed routing still works on the router's own extraction, so it
aims at a setup margin of 10 ps (``ECO_SETUP_MARGIN``).

4 Hold at FF
============

The flow repaired hold to 10 ps at the clock tree and global route, but the
routed wires took up to 7 ps of it at the SRAM data inputs, and nothing
repaired after detailed routing. A repair on the routed, extracted layout
(``tools/route_eco.tcl``) now runs after detailed routing with the same
10 ps aim. On flow-5 it found 6 endpoints under the aim and added 376 hold
buffers, and sign-off reads +11.4 ps at FF. The worst endpoint of each class
(``scripts/layout/hold_classes.py``) moved as follows.

==================================  ==============  ==============
Class, worst hold at FF             signoff-4       signoff-6
==================================  ==============  ==============
SRAM inputs                         +3.2 ps         +17.6 ps
Scan shift (SI pins)                +9.9 ps         +11.4 ps
Port paths (``ring_in_*``)          +16.5 ps        +14.3 ps
Other registers                     +17.3 ps        +17.8 ps
Ring domain and synchronizers       +32.1 ps        +29.8 ps
Feedthrough                         +102.0 ps       +98.3 ps
==================================  ==============  ==============

No endpoint of the crossings is timed for hold, since the paths between the
clocks carry a hold false path with their written reason. Setup at SS stays
met, with the uncertainty and derates of the SDCs unchanged.

5 Global-route congestion
=========================

The overflow against the router's derated capacity had risen to 200 tracks
at the first global route of flow-4 (105 after repair). ``make pictures``
draws the placed design with the SRAMs, their 2 um halos and the slice
regions, and marks each overflowing gcell (``congestion_flow4.png``,
``placement.png``, ``congestion_first.png``, ``congestion.png``). On flow-4
the overflow stood in a column at x = 140 um through the engine band, where
the slices of lanes 1 and 2 meet, and on the SRAM pin edges. The nets there
were mostly the mux trees of the two transposers. Their elements were
placed in the lane slices by row, but each element joins a word of one lane
to a word of another, so the slices spread each 4 x 4 word crossbar over
the band. The trials below were judged at global route, on the same netlist.

=======  ======================================  ==========  ==========  ============
Trial    Change from flow-4                      First GR    Last GR     Wire (um)
=======  ======================================  ==========  ==========  ============
A        outline frozen, chains renumbered       161         109         603,371
B        A, transposers not in the slices        29          5           552,526
C        A, engine strips at 40% density         52          19          624,830
D        B and C                                 20          4           575,468
E        D, 14 um channel at the sample store    13          12          589,621
flow-5   D with the changes of Sections 3 and 4  26          5           574,960
=======  ======================================  ==========  ==========  ============

B removed nearly all of it and cut 8% of the wire. C helps the strips,
where half of the remaining overflow stood, and D keeps both. E widened the
channel in which two SRAM pin edges face each other, and did not help, so it
was dropped. The five tracks that remain on flow-5 each exceed an edge by
one track: three in the gcell column next to the west pin edge of the
spectrum store (x = 46.2 um), one at the east pin edge of the code store and
one in the channel of lanes 0 and 1. Those gcells lie in the SRAM halos,
where only the upper layers keep their full capacity, so every pin wire
takes a large share of what remains. Detailed routing finished with no
violation. Aligning the SRAM pin edges with the gcell grid was not tried.

6 Clock gating, clock trees and own checks
==========================================

A bench of its own (``tb/gating``) runs the main bench with a probe bound to
each clock gate and fails when a gated clock has an edge while the bank is
idle or disabled, or has none during a core reset. As an extra bench it
catches the mutant that holds the engine gate's test enable at 1, and
``make gating`` runs it among the own checks. The SDCs now limit clock-path
transitions to 80 ps (the flow builds to 70 ps), and the own clock check
holds skew to 60 ps and insertion at SS to 400 ps. Every own check has a
planted fault in ``signoff/fluke_corr.toml``, 14 in all. The 5 that need no
routed layout ran in signoff-6; the 9 on the routed layout run with
``--release``.

.. code-block:: text

   PASS  faults       5 of 5 items passed, 89 s
           note: 9 faults are planted only at a release

7 Worst paths of signoff-6
==========================

The five worst setup paths at SS in mode ``func``, from sign-off's report,
end as follows.

.. code-block:: text

   0.0222  u_engine.u_operand.operand[18] -> u_engine.g_cmul[0].u_cmul.imag_low_q[25]
   0.0225  u_engine.u_operand.operand[130] -> u_engine.g_cmul[3].u_cmul.real_high_q[23]
   0.0228  rst_n -> det_tvalid                                (max_delay 1.0 ns)
   0.0232  u_engine.u_butterfly.out_data[112] -> u_engine.g_cmul[3].u_cmul.real_low_q[25]
   0.0233  u_engine.u_butterfly.out_data[32] -> u_engine.g_cmul[1].u_cmul.real_high_q[20]

The five worst hold paths at FF are scan shift paths from one register's QN
to the next one's SI.

.. code-block:: text

   0.0114  u_lane2.s1_data[16] -> u_lane2.word_q[21]/SI
   0.0116  u_lane2.s1_data[3] -> u_lane2.s1_data[5]/SI
   0.0125  u_engine.u_operand.operand[44] -> u_engine.g_cmul[1].u_cmul.real_rounded_q[15]/SI
   0.0131  u_engine.u_operand.operand[64] -> u_engine.u_operand.operand[62]/SI
   0.0135  u_engine.u_operand.operand[109] -> u_engine.ln_data[102]/SI

The worst setup path of each class at SS, with what limits it:

====================  ==========  ==============================================================
Class                 Sign-off    Limited by
====================  ==========  ==============================================================
Multiplier            +22.2 ps    A 17 x 16-bit partial product and its sum in one cycle, from
                                  the operand register to ``imag_low_q``
Port                  +22.8 ps    ``rst_n`` to ``det_tvalid`` gets 1.0 ns less the 550 ps output
                                  budget, and the input is timed from the tree's mean arrival
                                  (289 ps), leaving 161 ps for five cells
Accumulate loop       +72.2 ps    The add of a 32-bit ``word_q`` field with its forwarding mux,
                                  from ``u_lane0.word_q[32]`` to ``word_q[53]``
SRAM read             +109.3 ps   The accumulator store's 240 ps clock-to-output (typical view
                                  with the 10% derate) ahead of the same add
Working-store write   +473.5 ps   Hold buffers on the address (five BUFx2 and one HB2) set by
                                  the 50 ps hold time of the fake register file
====================  ==========  ==============================================================

The flow's report of the accumulate-loop path shows the adder's carry chain
(full adders and majority gates) taking about 260 ps of the 860 ps from the
launching clock pin. The SRAM
figures rest on typical-only views and are estimates.

8 Result
========

The whole sign-off of flow-5 passed, and runs/signoff.csv now holds its
figures. The own checks passed on the same layout.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 131 s
   PASS  mutants      2 of 2 items passed, 1393 s
   SIGNOFF PASS fluke_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The main figures moved as the following table gives.

=================================  ==============  ==============
Figure                             signoff-4       signoff-6
=================================  ==============  ==============
Setup slack, SS                    +42.0 ps        +22.2 ps
Hold slack, FF                     +3.2 ps         +11.4 ps
Clock-pin slew, TT                 28.0 ps         37.1 ps
Clock skew                         29.0 ps         26.4 ps
Power, workload                    63.9 mW         63.4 mW
Static IR drop                     1.24%           1.24%
Placed cells                       40,350          40,953
Cell area                          5,940 um2       5,936 um2
Utilization, routed                55.7%           55.7%
SLVT share of cells                14.3%           8.2%
Registers in slices                3,788           2,764
Global-route overflow, last        105             5
Mutants, all and control           90% / 85%       93% / 85%
=================================  ==============  ==============

Setup fell from +42.0 to +22.2 ps and is now bound by the multipliers,
which had +53.8 ps on flow-4, where the port path from ``rst_n`` bound it.
It remains met with the same uncertainty and derates. The mutant figure of 93% counts the gating bench; the main
bench alone reaches 90%, which is what a release counts.

9 Repeat from a clean checkout (signoff-7)
==========================================

``make signoff`` on a clean checkout of commit 89c38bf, with an empty build
folder, rebuilt the design from the RTL and ran the sign-off and the own
checks in 36 minutes. Every figure equals signoff-6, and the record check
passed against the renewed ``runs/signoff.csv``.

.. code-block:: text

   PASS  faults       5 of 5 items passed, 78 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fluke_corr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS scan shift: 20 chains, 1101 shift cycles, clk at 10.0 ns, ring_clk at 20.0 ns on chain 19
   PASS xreset rtl
   PASS xreset netlist
   PASS gating: 11 runs
   layout checks PASS
   TARGETS PASS
   views PASS
