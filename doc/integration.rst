..
   ============================================================================
   integration.rst
   Notes for placing the bank in the chip
   ============================================================================

=============================
FLUKE-CORR Integration Notes
=============================


1 Block
=======

FLUKE-CORR is a flat ASAP7 hard macro, the correlator bank of two pixels, and
the receiver chip places sixteen of them. The outline was fixed from the
measured area at RTL freeze. The figures of the following table are measured
on the routed layout of run flow-5, which was signed off as run signoff-6.

================  ========================================================
Item              Value
================  ========================================================
Shape             Rectangle of 1.6 to 1, long side east to west
Die               224.208 x 140.130 um
Core              219.888 x 135.810 um, 2.16 um inside the die on every
                  side
Utilization       53.2% of the core at the floorplan and 55.7% after
                  routing, by cells, taps and macros
Macros            Nine, all inside the core, in R0 or MY
Routing layers    Signals on M1 to M7, power on M8 and M9
================  ========================================================

1.1 Pins
--------

The signal pins lie on the edges as the following table gives. A position is
the center of a pin along its edge (y on the west and east edges, x on the
north and south edges), in um from the lower left corner of the block. The
table is the output of ``scripts/pin_table.py`` on the routed DEF of run
flow-5, and the script gives the same table from the LEF abstract.

=====  ==================  =====  ====  ==================
Edge   Port                Layer  Pins  Position (um)
=====  ==================  =====  ====  ==================
West   ``ft_in``           M6     257   6.288 to 82.000
West   ``smp_tdata``       M4     96    88.236 to 97.356
West   ``smp_tlast``       M4     1     123.756
West   ``smp_tvalid``      M4     1     125.676
West   ``smp_tid``         M4     1     125.772
West   ``smp_tready``      M4     1     131.340
East   ``ft_out``          M6     257   6.288 to 82.000
North  ``rst_n``           M5     1     43.596
North  ``ring_clk``        M5     1     44.460
North  ``ring_rst_n``      M5     1     44.556
North  ``ring_out_valid``  M5     1     44.652
North  ``ring_out_data``   M5     8     44.748 to 45.420
North  ``ring_in_valid``   M5     1     45.516
North  ``ring_in_data``    M5     8     45.612 to 46.284
North  ``clk``             M5     1     113.772
North  ``det_tdata``       M5     128   156.492 to 181.068
North  ``det_tvalid``      M5     1     162.348
North  ``det_tready``      M5     1     166.092
South  ``scan_in``         M5     20    0.780 to 223.404
South  ``test_mode``       M5     1     44.460
South  ``scan_en``         M5     1     111.084
South  ``scan_out``        M5     20    116.460 to 124.908
=====  ==================  =====  ====  ==================

``ft_out[i]`` lies at the same height as ``ft_in[i]``, so the feedthrough
from one bank to the next runs as straight M6 wires. The sample pins share
the west edge with ``ft_in``, so neighboring banks cannot abut, and the
channel between them also carries the sample stream.

1.2 Keep-outs
-------------

The core lies 2.16 um inside the die edge on every side. That margin holds
the pins and the wires that leave them, but no cells and no part of the
grid. The LEF obstructs M1 to M9 over the whole outline, so the chip routes
nothing across the block and reaches every pin from outside the outline on
the pin's own layer. Outside each edge that carries pins, the chip keeps
room for those wires. The 2 um halos around the SRAMs lie inside the core
and concern the block alone.


2 Clocks and Port Timing
========================

2.1 Clocks
----------

``clk`` and ``ring_clk`` enter on the north edge and are asynchronous to each
other, so the chip needs no phase relation between them. In mode ``func``
``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz. In mode ``shift`` both
run at 100 MHz. The block's timing assumes 30 ps of setup and 8 ps of hold
uncertainty on both clocks.

2.2 Insertion Delay and Skew
----------------------------

The clock arrival at the bank's registers, counted from the rising edge at
the clock pin, is given in the following table. The Liberty range is the
clock tree path of the views of run flow-5, with an ideal edge at the pin.
The register range and skew come from the block's own clock check on the
layout of run flow-5, with the driving cell and the late derate of the
block's constraints. The mean arrival is the one that sign-off reports in
run signoff-6. The figures differ by method, and the chip's timing uses the
Liberty views.

============  ======  ==============  ==============  =========  ==================
Clock pin     Corner  Liberty (ps)    Registers (ps)  Skew (ps)  Sign-off mean (ps)
============  ======  ==============  ==============  =========  ==================
``clk``       SS      240.4 to 284.1  278.4 to 311.9  33.5       268.5
``clk``       FF      126.9 to 161.1  147.8 to 173.5  25.7       145.0
``ring_clk``  SS      52.4 to 58.5    88.8 to 90.2    1.3        79.8
``ring_clk``  FF      29.9 to 33.4    45.6 to 47.0    1.4        41.8
============  ======  ==============  ==============  =========  ==================

Each bank's clock pins are sinks of the chip's trees with an insertion delay
of their own, which the Liberty views carry. The chip's tree must deliver
the edge to each bank's ``clk`` pin earlier, by that delay, than to the
chip's registers that exchange data with the bank, so that the registers on
both sides see the edge together. The sixteen banks have the same delay, so
their ``clk`` pins are balanced to one another, and the skew between two
neighboring banks counts against the feedthrough (Section 4). ``ring_clk``
is treated in the same way for the ring (Section 5) and for chain 19.

2.3 Port Timing
---------------

The port timing of the views of run flow-5 is given by interface in the two
following tables, which ``scripts/layout/port_timing.py`` prints from the two
Liberty views together with the Liberty range of Section 2.2 and the
allowances of Sections 4, 5 and 7. Each figure is the worst over the ports of
the row and over the rising and falling data edge. Every figure is counted
from the edge at the bank's clock pin, so it already contains the insertion
delay of Section 2.2. A negative setup time means that the data may arrive
after the edge at the pin. The input constraints are the following.

==============================  ========  ========  ========  ========  ========
Ports                           Clock     Setup SS  Hold SS   Setup FF  Hold FF
==============================  ========  ========  ========  ========  ========
``smp_tdata``                   clk       -16.8 ps  118.7 ps  -39.5 ps  89.3 ps
``smp_tvalid``, ``smp_tlast``,  clk       166.9 ps  129.5 ps  86.1 ps   83.9 ps
``smp_tid``
``det_tready``                  clk       31.6 ps   140.9 ps  25.8 ps   74.6 ps
``ft_in``                       clk       -29.0 ps  135.0 ps  -43.7 ps  92.6 ps
``ring_in_data``,               ring_clk  491.6 ps  -3.1 ps   241.6 ps  4.2 ps
``ring_in_valid``
``scan_in[18:0]``               clk       52.8 ps   180.4 ps  23.7 ps   96.4 ps
``scan_in[19]``                 ring_clk  144.9 ps  -89.4 ps  61.4 ps   -36.2 ps
==============================  ========  ========  ========  ========  ========

Most hold times are large because they are counted from the pin. A chip
register that is balanced to the bank launches about one insertion delay
after the edge at the bank's pin, and that delay covers them.

The clock-to-output delays are given at a load of 5 fF, which the block's
own constraints assume, in the following table. The Liberty views hold the
full tables up to 92 fF, and the chip times them at its own loads. The
longest delay is taken at SS and FF, and the shortest at FF.

=============================  ========  ==========  ==========  ===========
Ports                          Clock     Longest SS  Longest FF  Shortest FF
=============================  ========  ==========  ==========  ===========
``smp_tready``                 clk       574.3 ps    311.2 ps    306.6 ps
``det_tdata``, ``det_tvalid``  clk       497.7 ps    256.7 ps    211.3 ps
``ft_out``                     clk       480.9 ps    242.0 ps    207.9 ps
``ring_out_data``,             ring_clk  227.9 ps    108.8 ps    100.7 ps
``ring_out_valid``
``scan_out[18:0]``             clk       600.2 ps    305.3 ps    219.5 ps
``scan_out[19]``               ring_clk  362.5 ps    183.7 ps    181.3 ps
=============================  ========  ==========  ==========  ===========

``smp_tready`` also depends on ``smp_tid`` within the cycle, because it is 0
only for a beat of a pixel that has no free half. The views carry that path
as an arc from ``smp_tid`` to ``smp_tready`` of at most 90.6 ps at SS and
53.2 ps at FF, so the chip must time the path from the sample source
through the bank and back.


3 Resets
========

Both resets are active low and may be asserted and released at any time,
since each is synchronized inside the block on assertion and release. They
must stay low for at least the times in the following table.

==============  ==================  ========================================
Reset           Minimum low time    Scope
==============  ==================  ========================================
``rst_n``       32 clk cycles       The bank's core, alone or with the ring
``ring_rst_n``  4 ring_clk cycles   All nodes of the ring together
==============  ==================  ========================================

A core reset alone stops the bank and clears its registers, but keeps the
code spectrum, the feedthrough and the ring running. The ring reset must
reach all nodes of the ring together, because the ring has no start marker
and a packet cut at one node would leave the nodes after it out of step.
With ``test_mode`` = 1 each reset pin acts on its registers directly.

``rst_n`` also forces ``smp_tready`` and ``det_tvalid`` low without a
register. The views of run flow-5 carry these paths as arcs of at most
151.4 ps at SS and 82.2 ps at FF. Each reset pin also has a setup arc into
its synchronizer and no hold arc, because the synchronizers take the reset
at any time.


4 Feedthrough
=============

The 257-bit feedthrough carries the upstream banks' data to the point-cloud
packer. It enters at ``ft_in`` on the west edge and leaves at ``ft_out`` on
the east edge two ``clk`` cycles later, with no reset and no logic. The first
register stage stands at the west edge and the second at the east edge, so a
chain of banks adds two cycles per bank. Each side has a budget of 450 ps
outside the block. Two banks' shares of 520 ps inside do not fit one cycle
together, so the path from one bank to the next is timed with the Liberty
views, in which the port paths are short.

The path from ``ft_out`` of one bank to ``ft_in`` of the next is timed as the
following table gives, from the figures of Section 2.3 (run flow-5). The
allowance is what remains for the chip's wire delay and the skew between the
two banks' ``clk`` pins, before the chip's own derates.

=====  ======  ======================  ======================  =========
Check  Corner  ``ft_out`` of bank k    ``ft_in`` of bank k+1   Allowance
=====  ======  ======================  ======================  =========
Setup  SS      480.9 ps, longest       -29.0 ps setup          518.1 ps
Hold   FF      207.9 ps, shortest      92.6 ps hold            107.3 ps
=====  ======  ======================  ======================  =========

The setup allowance is the period less 30 ps of uncertainty, the
clock-to-output and the setup time. It bounds the wire delay plus the
lateness of bank k's clock against that of bank k+1. The hold allowance is
the clock-to-output less the hold time and 8 ps of uncertainty. It bounds
the lateness of bank k+1's clock less the wire delay.

The chip repeats both checks with its own wire and load, since the figures
are taken at 5 fF.


5 Register Ring
===============

The ring enters at ``ring_in_data`` and ``ring_in_valid`` and leaves at
``ring_out_data`` and ``ring_out_valid``, all on the north edge, with budgets
of 4 ns on each side at 100 MHz. Nodes are addressed by position, so a bank's
hop count is the number of nodes between the master and it in the chip's
ring order. Each node delays a passing packet by about two ring cycles, and
the master keeps one request on the ring at a time. The packet format is
given in the FLUKE-CORR Interface Specification, Section 5.

From one bank's ``ring_out`` to the next bank's ``ring_in``, the views of
run flow-5 leave 9.25 ns at SS for the wire and the skew of ``ring_clk``
between the two banks, and a hold margin of 88.5 ps at FF.


6 Power
=======

The supply pins VDD and VSS are the block's straps on M9, and the chip's grid
connects to them from above. M8 and M9 inside the block carry only power.
The straps lie as the following table gives, which ``scripts/pin_table.py``
prints with the pin table from the routed DEF of run flow-5. A position is
the center of a strap in x.

===  ======  ==========  ==========  =================  ================
Net  Straps  Width (um)  Pitch (um)  Centers in x (um)  Extent in y (um)
===  ======  ==========  ==========  =================  ================
VDD  10      1.60        21.60       6.76 to 201.16     2.151 to 137.979
VSS  11      1.60        21.60       4.16 to 220.16     2.151 to 137.979
===  ======  ==========  ==========  =================  ================

The power of the sustained workload at 1.0 GHz and the typical corner, from
sign-off in run signoff-6, is given in the following table. The analysis
adds 3 mW for each 256 x 128 macro, 4 mW for the 64 x 256 macro and 2 mW
for each 128 x 64 macro (26 mW in all) to what the SRAM views give. The
SRAM figures are estimates, because the macro views are typical-only
stand-ins, and the activity comes from a simulation without cell delays,
so glitch power is left out.

==============================  ==========
Item                            Power (mW)
==============================  ==========
Internal                        28.34
Switching                       7.90
Leakage                         1.21
Assumed SRAM power              26.00
Total                           63.44
==============================  ==========

The first three rows cover the cells and the SRAM views together. By group,
the SRAMs take 47.48 mW (21.48 mW from their views and the assumed 26 mW),
the clock tree 2.08 mW, the other sequential cells 6.29 mW and the
combinational cells 7.59 mW.

The block holds its static IR drop within 3% on each rail, measured from its
M9 pins at the typical corner. The drop of each rail in run signoff-6 is
given in the following table, and it is an estimate, since it rests on the
macro powers above.

====  ===============  ==============  ==============
Rail  Worst drop (mV)  Worst drop (%)  Mean drop (mV)
====  ===============  ==============  ==============
VDD   8.70             1.24            0.83
VSS   8.18             1.17            0.65
====  ===============  ==============  ==============

The chip's drop down to the block's pins adds to these figures, so the
chip's budget must leave the block its 3%.


7 Scan
======

The block has full scan in 20 chains from ``scan_in[i]`` to ``scan_out[i]``.
In the routed netlist of run flow-5, chains 0 to 18 hold the core's
flip-flops, 334 or 335 each, and shift on ``clk``. Chain 19 holds the ring
domain's 82 and shifts on ``ring_clk``. Shift is the mode with
``scan_en`` = 1 and ``test_mode`` = 1, at 100 MHz on both clocks. In
functional operation both pins are 0. ``scan_en`` opens the clock gates and
``test_mode`` takes the resets straight from their pins.

The kit's scan flip-flops have only an inverted output, so each stage of a
chain inverts the shifted data, and pattern generation must count the
inversions of each chain from the scan-inserted netlist.

7.1 Test Modes
--------------

Two test modes are timed besides ``func``, in every configuration of the
bank (releases 1.0, 1.1, 2.x and 3.0). The pins that pattern generation
must hold in each mode, and the constraint file with which sign-off times
it, are given in the following table. The grade's files are in
``grade/constraints/`` and differ only in the period of ``clk``.

===========  =========  ===========  ==========  ==============  ===============  ===========================
Mode         scan_en    test_mode    rst_n       ring_rst_n      Clocks           Constraints
===========  =========  ===========  ==========  ==============  ===============  ===========================
``shift``    1          1            free        free            both 10 ns       ``constraints/shift.sdc``
``capture``  0          1            1           1               functional       ``constraints/capture.sdc``
===========  =========  ===========  ==========  ==============  ===============  ===========================

In shift every scan flip-flop takes its scan input and both clock gates are
held open by their test enable. In capture every scan flip-flop takes its
functional input, the clock gates follow their functional enables, and
``test_mode`` keeps the reset synchronizers bypassed, so each reset pin
would reach its domain's synchronous resets directly. Pattern generation
must therefore hold both reset pins high during at-speed capture and apply
the reset pulse of a stuck-at pattern only at the shift rate.

7.2 At-Speed Capture
--------------------

Transition-delay patterns are launched off capture, as follows:

1. The chains are loaded at the shift rate with ``scan_en`` and
   ``test_mode`` at 1.
2. ``scan_en`` falls during dead cycles at the shift rate, with no clock
   pulse in the cycle in which it changes.
3. Two pulses of ``clk`` at its functional period (1.0 ns, or 0.909 ns for
   the grade) launch and capture. ``ring_clk`` pulses at 10 ns where the
   pattern tests chain 19.
4. ``scan_en`` rises again during dead cycles, and the chains are unloaded
   at the shift rate.

``scan_en`` is held by case analysis in all three sign-off modes, so its
fall and rise are bounded only by the layout's constraints, at 10 ns. It
must settle at every scan flip-flop and clock gate within one dead cycle at
the shift rate, and the views carry no arc for it.

The chip times each test mode with the bank's Liberty views and SPEF of
Section 8, which are written in mode ``func``, and with its own constraints
for that mode, holding the pins of the table above. The bank's own file of
each mode is handed over in ``sdc/`` of the views. The files and views of
each configuration are given in the following table.

===================  ====================================  ===========================  =========================
Configuration        Capture constraints                   Shift constraints            Views
===================  ====================================  ===========================  =========================
1.0, ``fluke_corr``  ``constraints/capture.sdc``           ``constraints/shift.sdc``    ``build/views/``
1.1, ECO             ``constraints/capture.sdc``           ``constraints/shift.sdc``    ``build/views_eco/``
2.x, 1.1 GHz grade   ``grade/constraints/capture.sdc``     ``constraints/shift.sdc``    ``build/views_grade/``
3.0, low power       ``constraints/capture.sdc``           ``constraints/shift.sdc``    ``build/views_lp/``
===================  ====================================  ===========================  =========================

The port arcs of the views serve capture unchanged, because capture
differs from function only in the reset bypass, which the held reset pins
keep out of every path.
Sign-off gave capture the setup and hold slack of function at SS, TT and
FF in every configuration, except that release 1.1's worst functional path
at SS, from ``rst_n`` to ``det_tvalid``, does not exist in capture (Section
13).

The scan arcs of the views (Section 2.3) belong to the same registers and
clock trees in every mode, and they serve the chip's shift timing. Where the
chip joins the chains of two banks, the views of run flow-5 leave 115.1 ps
of hold margin at FF for the skew less the wire, and setup is far from
critical at 100 MHz.

7.3 Chains
----------

The chains of the routed netlist are listed in the following table, which
``make scan-table`` generates from that netlist. The clock of each register
is traced to its port through the clock tree. The output is inverted where
``scan_out[i]`` returns the complement of ``scan_in[i]``, counting every
stage and any inverter on the path. The first register is the one next to
``scan_in[i]``.

.. include:: scan_chains.rst


8 Hand-off Views
================

Every view of release 1.0 is built into ``build/views/`` by ``make views``
after ``make finish``, or as a step of ``make signoff``. The views are not
committed. The files are listed in the following table.

=====================  ========================================
File                   Content
=====================  ========================================
``fluke_corr.gds``     Merged layout of the block
``fluke_corr.lef``     Abstract with pins, obstructions and the
                       M9 supply straps
``fluke_corr_ss.lib``  Timing view at SS (0.63 V, 100 C)
``fluke_corr_ff.lib``  Timing view at FF (0.77 V, 0 C)
``fluke_corr.v``       Routed, scan-inserted Verilog netlist
``fluke_corr.spef``    Parasitics of the routed layout from the
                       kit's extraction rules, for every corner
``sdc/``               Constraints of the modes ``func``,
                       ``shift`` and ``capture``
``slices/``            Bit-slice placement script of the engine
                       and lane registers, with its map
=====================  ========================================

Each Liberty view is written in a session of its own with only its corner
loaded, from the functional constraints without the driving cell of the
inputs. ``scan_en`` and ``test_mode`` have no arcs in the Liberty views,
because the functional constraints hold them at 0. The SPEF is the final
extraction with the kit's rules, which sign-off also reads. The kit has one
set of rules for every corner, so one SPEF serves both timing views.

``make views`` then holds each view to the routed DEF with
``scripts/layout/check_views.py``, which fails unless the following holds:

- The LEF size equals the die, and every port of the netlist is a LEF pin on
  the edge and layer and at the position (within 5 nm) that the DEF gives it.
- The LEF pins VDD and VSS carry exactly the M9 straps of the DEF's supply
  nets.
- Both Liberty views time every signal port against a clock or through a
  combinational arc, and give the minimum and maximum insertion delay of
  ``clk`` and ``ring_clk``.
- The SPEF has a net for every net of the netlist with two or more pins, and
  names no net or instance that the netlist lacks.
- Every instance of the netlist is a DEF component of the same cell, and the
  top cell of the GDS spans the die.
- ``sdc/capture.sdc`` gives each clock the period of ``sdc/func.sdc`` and
  holds ``scan_en`` at 0, ``test_mode`` at 1 and both reset pins at 1.
- Every simple attribute of both Liberty views ends with its semicolon.
  OpenROAD's timing model writer leaves the one of ``area`` out, so the
  view build adds it before the check.

``make views`` builds and checks the views of both releases: those of
release 1.0 into ``build/views/`` and those of release 1.1 (Section 9) into
``build/views_eco/``. The release 1.1 LEF must also have the outline and
every pin, with its direction, use, layer and shapes, of the release 1.0
LEF. The views of the narrow bank (Section 14) are built into
``build/views_narrow/`` and held to their own DEF alone, since their
outline and pins are not release 1.0's.

8.1 Bit-Slice Check
-------------------

The registers that the slice script places can be checked on any routed
layout of the bank with ``make slice_check SLICE_DEF=FILE``, where FILE is
the routed DEF. Without ``SLICE_DEF`` the check reads
``build/flow/results/asap7/fluke_corr/base/6_final.def``. It runs
``flow/slices_check.tcl`` in OpenROAD, reads the platform's LEF files and the
DEF, and derives the strip of every slice row from ``flow/slice_map.tcl`` and
the SRAM positions of that layout. A database of the router must first be
written out as DEF. A database written by OpenROAD itself can be given as
``SLICE_DB=FILE`` in place of the DEF, with ``openroad -exit
flow/slices_check.tcl`` and ``FLOW_HOME`` set.

Every register outside its strip is printed on one line with its slice and
row, its instance name, its own box and the strip's box (x0 y0 x1 y1 in um).
The following line is an example.

.. code-block:: text

   outside lane0 row 0: u_lane0.word_q\[0\]$_DFFE_PP_ at 111.726 29.430 113.076 29.700, slice 111.006 1.890 115.326 28.080

The last line gives the count of registers checked and of those outside
their slice, which reads ``slices: 2764 registers checked, 0 outside their
slice`` on the routed DEF of run flow-5. The check exits 1 when any register
is outside its slice or when the layout holds no scripted register.


9 Release 1.1
=============

Release 1.1 is release 1.0 with the change of the FLUKE-CORR Release 1.1
ECO, made on the routed database of release 1.0. The outline, every pin,
the pin order and the place of every cell of release 1.0 are unchanged, so
the chip's floorplan, pin plan and keep-outs of Sections 1.1 and 1.2 stand.
What changes for the chip is given in the following table. The figures are
measured on the ECO layout of run eco-1.

==========================  ================================================
Item                        Change
==========================  ================================================
Register map                THRESHOLD at 0x06 (32 bits, RW, reset 0 by the
                            core reset). Addresses 0x07 and above answer
                            status 01 (Interface Specification, Section 6.1).
Detection word              Bit 108 is 1 when the peak power is at least
                            THRESHOLD (Interface Specification, Section 6.5).
                            With THRESHOLD at its reset value every
                            detection carries 1 there.
Ring access                 Unchanged in timing. A read of THRESHOLD returns
                            32 bits, where every other register returns its
                            low byte and zeros.
Scan chains                 Chains 0 to 18 hold 338 or 339 registers (334 or
                            335 in release 1.0), chain 19 holds 82 as before.
                            The inversion of chains 0 to 7 and 11 to 18
                            changes with their length (table below).
Port timing                 The same ports, clocks and budgets. The
                            rerouted nets and new clock buffers move some
                            figures of Section 2.3 (table below).
Clock tree                  Seven new leaf buffers on the ungated ``clk``
                            tree. Liberty insertion of ``clk`` 237.2 to
                            284.2 ps at SS and 127.3 to 161.7 ps at FF;
                            register skew 40.3 ps and insertion up to
                            312.0 ps at SS (own clock check, run
                            signoff-11); clock-pin slew at TT 38.2 ps
                            (sign-off, run release-4).
Views                       Built into ``build/views_eco/`` by ``make
                            views``, held to the same checks, and with the
                            same LEF outline and pins as release 1.0.
==========================  ================================================

The port timing figures of Section 2.3 that moved by more than 1 ps are
given in the following table, from the Liberty views of both releases
(``scripts/layout/port_timing.py build/views`` and ``build/views_eco``,
layout of run eco-1). Every other figure moved by 1 ps or less. All the
budgets of Sections 4, 5 and 7 still hold with the release 1.1 figures.

==============================  ===============  ===========  ===========
Ports                           Figure           Release 1.0  Release 1.1
==============================  ===============  ===========  ===========
``smp_tdata``                   setup SS         -16.8 ps     -10.5 ps
``smp_tvalid``, ``smp_tlast``,  setup SS, FF     166.9 ps,    197.7 ps,
``smp_tid``                                      86.1 ps      101.0 ps
``det_tready``                  hold SS, FF      140.9 ps,    158.7 ps,
                                                 74.6 ps      82.5 ps
``ft_in``                       setup SS         -29.0 ps     -22.6 ps
``ring_in_data``,               setup SS, FF     491.6 ps,    562.8 ps,
``ring_in_valid``                                241.6 ps     269.5 ps
``det_tdata``, ``det_tvalid``   longest SS, FF   497.7 ps,    505.7 ps,
                                                 256.7 ps     260.3 ps
``smp_tready``                  longest SS, FF   574.3 ps,    576.8 ps,
                                                 311.2 ps     312.6 ps
``scan_out[19]``                longest SS       362.5 ps     365.3 ps
``clk`` insertion               Liberty SS       240.4 to     237.2 to
                                                 284.1 ps     284.2 ps
==============================  ===============  ===========  ===========

The feedthrough keeps 511.6 ps of setup margin at SS (518.1 ps in
release 1.0, Section 4).

Pattern generation must take the chains of release 1.1 from its own
scan-inserted netlist. They are listed in the following table, which ``make
scan-table`` generates from the routed netlist of the ECO layout eco-2
(release 4.1).

.. include:: scan_chains_1_1.rst


10 Release 2.0: 1.1 GHz Grade
=============================

Release 2.0 is the bank closed with ``clk`` at 0.909 ns (FLUKE-CORR
Correlator Bank Specification, Section 14). It is a new layout of release
1.1's design with release 1.0's outline, pins and pin order, which the
grade's sign-off holds to release 1.0's routed layout ([frozen]) and the
view check holds in the LEF. The chip's floorplan, pin plan and keep-outs
of Sections 1.1 and 1.2 therefore stand, and the register map and
protocols are release 1.1's (Section 9). What changes for the chip is given
in the following table; the figures are those of layout grade-2 and its
sign-off, run signoff-g2 (``runs/grade_1100.rst``).

==========================  ================================================
Item                        Change
==========================  ================================================
Clock                       ``clk`` at 0.909 ns with 30 ps of setup and 8 ps
                            of hold uncertainty; ``ring_clk`` and scan shift
                            at 10 ns as before.
Liberty views               ``build/views_grade/fluke_corr_ss.lib`` and
                            ``_ff.lib``, written at 0.909 ns, one corner a
                            session, from the SDC without the input driving
                            cell, as in Section 8. Every figure below comes
                            from them (``scripts/layout/port_timing.py
                            build/views_grade --core-period 909``).
Port timing                 New figures for every port (tables below). The
                            budgets in picoseconds are unchanged, so each
                            inside share is 91 ps shorter than at 1.0 ns.
Combinational paths         ``smp_tid`` to ``smp_tready`` 63.3 ps at SS,
                            within the 79 ps that the two 400 ps budgets
                            leave at 0.909 ns; ``rst_n`` to ``smp_tready``
                            and ``det_tvalid`` 170.3 ps at SS, within the
                            1.0 ns reset bound less the output budget.
Minimum reset               ``rst_n`` low for at least 36 clk cycles
                            (32.7 ns), no longer 32 (Specification,
                            Section 14.3). ``ring_rst_n`` as before.
Power                       66.9 mW on the sustained workload at 0.909 ns,
                            the typical corner (sign-off, signoff-g2), with
                            the assumed 26 mW of the SRAMs: 31.0 mW
                            internal, 8.6 mW switching, 1.2 mW leakage of
                            cells and SRAM views; by group the SRAMs take
                            49.4 mW, the clock tree 2.4 mW, the other
                            sequential cells 6.8 mW and the combinational
                            cells 8.3 mW. Estimates, as in Section 6.
IR drop                     1.33% (9.3 mV) static, from the M9 pins, as in
                            Section 6 (estimate).
Clock tree                  Register skew 36.1 ps and insertion up to
                            318.1 ps at SS, 18.5 ps and 172.3 ps at FF (own
                            clock check); clock-pin slew 38.9 ps at TT
                            (sign-off).
Scan chains                 Chains 0 to 18 hold 338 or 339 registers, chain
                            19 holds 82, from the grade's own stitch. Their
                            first and last registers and inversion differ
                            from release 1.1's (table below).
Views                       Built into ``build/views_grade/`` by ``make
                            views`` and held to the same checks as those of
                            releases 1.0 and 1.1.
==========================  ================================================

The Liberty insertion delay of ``clk`` and ``ring_clk`` is the following.

============  ======  ==============
Clock pin     Corner  Liberty (ps)
============  ======  ==============
``clk``       SS      238.4 to 283.7
``clk``       FF      130.4 to 156.6
``ring_clk``  SS      57.0 to 63.5
``ring_clk``  FF      33.3 to 37.6
============  ======  ==============

The input constraints, counted from the edge at the bank's clock pin as in
Section 2.3, are the following.

==============================  ========  ========  ========  ========  ========
Ports                           Clock     Setup SS  Hold SS   Setup FF  Hold FF
==============================  ========  ========  ========  ========  ========
``smp_tdata``                   clk       -24.8 ps  137.5 ps  -35.7 ps  92.2 ps
``smp_tvalid``, ``smp_tlast``,  clk       126.7 ps  141.2 ps  63.7 ps   83.5 ps
``smp_tid``
``det_tready``                  clk       -3.9 ps   144.7 ps  10.9 ps   83.1 ps
``ft_in``                       clk       -57.3 ps  146.8 ps  -50.8 ps  96.0 ps
``ring_in_data``,               ring_clk  492.4 ps  -8.7 ps   232.9 ps  2.3 ps
``ring_in_valid``
``scan_in[18:0]``               clk       18.3 ps   166.3 ps  -8.9 ps   87.6 ps
``scan_in[19]``                 ring_clk  94.1 ps   -46.9 ps  43.3 ps   -19.5 ps
==============================  ========  ========  ========  ========  ========

The clock-to-output delays at 5 fF are the following.

=============================  ========  ==========  ==========  ===========
Ports                          Clock     Longest SS  Longest FF  Shortest FF
=============================  ========  ==========  ==========  ===========
``smp_tready``                 clk       553.0 ps    299.3 ps    297.5 ps
``det_tdata``, ``det_tvalid``  clk       448.9 ps    257.1 ps    219.3 ps
``ft_out``                     clk       471.4 ps    245.7 ps    211.5 ps
``ring_out_data``,             ring_clk  234.3 ps    114.5 ps    108.5 ps
``ring_out_valid``
``scan_out[18:0]``             clk       529.4 ps    286.1 ps    204.9 ps
``scan_out[19]``               ring_clk  352.8 ps    179.4 ps    177.0 ps
=============================  ========  ==========  ==========  ===========

The combinational arcs are the following; the chip times the path from the
sample source through the bank and back at 0.909 ns.

===========  ==============================  ==========  ==========
From         To                              Longest SS  Longest FF
===========  ==============================  ==========  ==========
``smp_tid``  ``smp_tready``                  63.3 ps     36.9 ps
``rst_n``    ``smp_tready``, ``det_tvalid``  170.3 ps    91.9 ps
===========  ==============================  ==========  ==========

The feedthrough from one bank to the next at 0.909 ns keeps the following
allowance (Section 4).

=====  ======  ====================  =====================  =========
Check  Corner  ``ft_out`` of bank k  ``ft_in`` of bank k+1  Allowance
=====  ======  ====================  =====================  =========
Setup  SS      471.4 ps, longest     -57.3 ps setup         464.9 ps
Hold   FF      211.5 ps, shortest    96.0 ps hold           107.5 ps
=====  ======  ====================  =====================  =========

The ring and scan paths between banks run at 10 ns, as in Sections 5 and
7, with allowances of at least 98.2 ps of hold and 9,243 ps of setup.

Pattern generation must take the chains of release 2.0 from its own
scan-inserted netlist. They are listed in the following table, which ``make
scan-table`` generates from the routed netlist of layout grade-3 (release
4.1).

.. include:: scan_chains_2_0.rst


11 Release 2.1
==============

Nothing changes for the chip in release 2.1. It changes only the grade's
testbench (FLUKE-CORR Release Notes, Section 4); the layout, the views in
``build/views_grade/``, the pins, the timing figures, the scan chains and
the 36-cycle minimum of ``rst_n`` are release 2.0's, as Section 10 gives
them.


12 Release 3.0: Low-Power Bank
==============================

Release 3.0 is the low-power bank, configuration ``fluke_corr_lp``, which
drops in for release 1.1 at 1.0 GHz. Its ports, pins, pin order, outline,
keep-outs, power straps, reset lengths and register map are release 1.0's
and 1.1's, so Sections 1, 3, 5 and 6 apply unchanged. Each SRAM clock pin
now runs only in the cycles that access its port (FLUKE-CORR Correlator
Bank Specification, Section 15). The following table gives what changes for
the chip.

==========================  ================================================
Item                        Change
==========================  ================================================
Abstract                    None. The LEF is held to release 1.0's outline
                            and pins by the view check.
Timing views                The bank's own, built into ``build/views_lp/``
                            by ``make views`` and held to the same checks
                            as those of the earlier releases. Budgets are
                            unchanged, and the figures are given below.
Power                       10 to 15 mW lower (table below).
Scan                        Chains of the bank's own layout (table below).
==========================  ================================================

12.1 Power for the Chip's Budget
--------------------------------

Every power figure handed to the chip before release 3.0 was the average
over the whole workload run, of which about 44% is the code load over the
ring with the bank idle. The power of steady operation is the figure for
the chip's budget. The following table gives both for each release at its
own clock, measured by sign-off on its own routed layout at the typical
corner, with the stated 26 mW of the SRAMs. The steady window is the eight
periods of the period figure (45,464 ns at 1.0 ns, 41,372 ns at 0.909 ns).
Every figure is an estimate, because the SRAM views are typical-only
stand-ins.

==================================  ==========  ===========  ================
Release                             Clock       Steady (mW)  Whole run (mW)
==================================  ==========  ===========  ================
1.1 (ECO layout eco-1)              1.0 ns      71.75        63.60
2.1, the grade (layout grade-2)     0.909 ns    76.38        66.88
3.0, low-power bank (layout lp-1)   1.0 ns      60.53        48.94
==================================  ==========  ===========  ================

Sixteen banks of release 1.1 take about 1,148 mW in steady operation,
against the 1,018 mW that the run average gives, and sixteen low-power
banks about 968 mW. Static IR drop of the low-power bank at its steady
power is 1.07% on VDD and 1.00% on VSS (7.48 mV and 7.02 mV), within the
3% of Section 6.

12.2 Clocks and Port Timing
---------------------------

On the routed layout at SS the core clock reaches the registers at 276.2 to
316.8 ps (skew 40.6 ps) and the SRAM clock pins at 327.4 to 347.9 ps, since
each SRAM clock passes its gate and strong buffer. The Liberty insertion
delay of the clock pins is the following.

============  ======  ==============
Clock pin     Corner  Liberty (ps)
============  ======  ==============
``clk``       SS      234.2 to 312.9
``clk``       FF      125.9 to 168.2
``ring_clk``  SS      94.6 to 105.5
``ring_clk``  FF      51.2 to 58.8
============  ======  ==============

The input constraints, counted from the edge at the bank's clock pin as in
Section 2.3, are the following.

==============================  ========  ========  ========  ========  =======
Ports                           Clock     Setup SS  Hold SS   Setup FF  Hold FF
==============================  ========  ========  ========  ========  =======
``smp_tdata``                   clk       -29.6 ps  148.4 ps  -30.5 ps  91.1 ps
``smp_tvalid``, ``smp_tlast``,  clk       171.5 ps  143.0 ps  103.8 ps  78.3 ps
``smp_tid``
``det_tready``                  clk       50.7 ps   142.2 ps  35.8 ps   76.0 ps
``ft_in``                       clk       -59.4 ps  144.8 ps  -44.4 ps  91.2 ps
``ring_in_data``,               ring_clk  573.9 ps  22.0 ps   268.3 ps  16.1 ps
``ring_in_valid``
``scan_in[18:0]``               clk       27.8 ps   154.3 ps  3.0 ps    79.8 ps
``scan_in[19]``                 ring_clk  87.1 ps   -41.7 ps  31.8 ps   -8.0 ps
==============================  ========  ========  ========  ========  =======

The clock-to-output delays at 5 fF are the following.

=============================  ========  ==========  ==========  ===========
Ports                          Clock     Longest SS  Longest FF  Shortest FF
=============================  ========  ==========  ==========  ===========
``smp_tready``                 clk       534.2 ps    284.3 ps    279.6 ps
``det_tdata``, ``det_tvalid``  clk       484.7 ps    252.5 ps    212.0 ps
``ft_out``                     clk       495.0 ps    249.6 ps    206.8 ps
``ring_out_data``,             ring_clk  283.4 ps    137.6 ps    125.4 ps
``ring_out_valid``
``scan_out[18:0]``             clk       571.3 ps    290.4 ps    209.3 ps
``scan_out[19]``               ring_clk  377.7 ps    190.6 ps    188.5 ps
=============================  ========  ==========  ==========  ===========

The combinational arcs are the following.

===========  ==============================  ==========  ==========
From         To                              Longest SS  Longest FF
===========  ==============================  ==========  ==========
``smp_tid``  ``smp_tready``                  86.4 ps     51.0 ps
``rst_n``    ``smp_tready``, ``det_tvalid``  157.4 ps    85.4 ps
===========  ==============================  ==========  ==========

The feedthrough from one bank to the next at 1.0 ns keeps the following
allowance (Section 4).

=====  ======  ====================  =====================  =========
Check  Corner  ``ft_out`` of bank k  ``ft_in`` of bank k+1  Allowance
=====  ======  ====================  =====================  =========
Setup  SS      495.0 ps, longest     -59.4 ps setup         534.4 ps
Hold   FF      206.8 ps, shortest    91.2 ps hold           107.6 ps
=====  ======  ====================  =====================  =========

The ring and scan paths between banks run at 10 ns, as in Sections 5 and
7, with allowances of at least 101.3 ps of hold and 9,112 ps of setup.

12.3 Scan
---------

Pattern generation must take the chains of release 3.0 from its own
scan-inserted netlist. They are listed in the following table, which ``make
scan-table`` generates from the routed netlist of layout lp-2 (release
4.1).

.. include:: scan_chains_3_0.rst


13 Release 3.1: At-Speed Capture
================================

Release 3.1 times at-speed capture in every configuration (Section 7). No
RTL, pin, layout or view other than ``sdc/capture.sdc`` changes, so every
earlier section and the views of each configuration stand. The setup and
hold slack that sign-off gives in each mode is the following, in ps, from
the record runs on the unchanged layouts (``runs/capture_3_1.rst``).

=======================  =======  ==========  ==========  ==========  ==========  ==========  ==========
Configuration            Mode     Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
=======================  =======  ==========  ==========  ==========  ==========  ==========  ==========
1.0 (flow-5)             func     +22.2       +30.7       +94.0       +18.9       +109.7      +11.4
1.0 (flow-5)             capture  +22.2       +30.7       +94.0       +18.9       +109.7      +11.4
1.1 (eco-1)              func     +17.7       +30.7       +93.9       +18.9       +109.6      +11.4
1.1 (eco-1)              capture  +19.7       +30.7       +93.9       +18.9       +109.6      +11.4
2.1, grade (grade-2)     func     +3.6        +30.7       +24.8       +20.1       +35.5       +12.5
2.1, grade (grade-2)     capture  +3.6        +30.7       +24.8       +20.1       +35.5       +12.5
3.0, low power (lp-1)    func     +19.3       +23.7       +96.3       +18.2       +111.2      +11.2
3.0, low power (lp-1)    capture  +19.3       +23.7       +96.3       +18.2       +111.2      +11.2
=======================  =======  ==========  ==========  ==========  ==========  ==========  ==========

The grade's capture file runs ``clk`` at 0.909 ns, as its functional file
does, and its views carry it in ``build/views_grade/sdc/capture.sdc``.


14 Release 4.0: Narrow Bank
===========================

Release 4.0 is the narrow bank, configuration ``fluke_corr_narrow``. It is
the low-power bank of release 3.0 in an outline of release 1.0's height and
33.75 um narrower, so that the chip's row of sixteen banks is shorter
(FLUKE-CORR Correlator Bank Specification, Section 16). Its ports, pin order,
clocks, reset lengths, register map, test modes and power goal are release
3.0's, so the rules of Sections 2.1, 3, 5, 7.1 and 7.2 apply with the
figures of this section. The outline, the pin positions along the north,
south and east edges, the supply straps, the views and the scan chains are
new. The figures below are measured on the routed layout of run n15, which
was signed off as run signoff-n2.

14.1 Block and Keep-outs
------------------------

The block is given in the following table. The outline replaces the
rectangle of 1.6 to 1 at 53% utilization of Section 1 for this
configuration alone, at the chip's request (Specification, Section 16.1).
Releases 1.0 to 3.1 keep their outline.

================  ========================================================
Item              Value
================  ========================================================
Shape             Rectangle of about 1.36 to 1, long side east to west
Die               190.458 x 140.130 um (26,689 um2)
Core              186.138 x 135.810 um, 2.16 um inside the die on every
                  side
Utilization       63.1% of the core at the floorplan and 66.2% after
                  routing, by cells, taps and macros
Macros            Nine, all inside the core, in R0 or MY. Eight stand in
                  the south row, with the two working-store halves stacked
                  at its east end, and the code store stands at the north
                  edge.
Routing layers    Signals on M1 to M7, power on M8 and M9
================  ========================================================

Utilization is measured as in Section 1, on the floorplan and routed DEF of
run n15. The floorplan script's own estimate, made before the taps are
placed, is 62.8% (Specification, Section 16.1).

The keep-outs are those of Section 1.2. The LEF obstructs M1 to M9 over the
whole outline, the 2.16 um margin holds only the pins and the wires that
leave them, and the chip reaches every pin from outside the outline on the
pin's own layer.

14.2 Pins
---------

The signal pins lie on the edges as the following table gives, with
positions as in Section 1.1. The table is the output of
``scripts/pin_table.py`` on the routed DEF of run n15, and the script gives
the same table from the LEF abstract in ``build/views_narrow/``.

=====  ==================  =====  ====  ==================
Edge   Port                Layer  Pins  Position (um)
=====  ==================  =====  ====  ==================
West   ``ft_in``           M6     257   6.288 to 82.000
West   ``smp_tdata``       M4     96    88.236 to 97.356
West   ``smp_tlast``       M4     1     123.756
West   ``smp_tvalid``      M4     1     125.676
West   ``smp_tid``         M4     1     125.772
West   ``smp_tready``      M4     1     131.340
East   ``ft_out``          M6     257   6.288 to 82.000
North  ``rst_n``           M5     1     3.804
North  ``ring_clk``        M5     1     4.668
North  ``ring_rst_n``      M5     1     4.764
North  ``ring_out_valid``  M5     1     4.860
North  ``ring_out_data``   M5     8     4.956 to 5.628
North  ``ring_in_valid``   M5     1     5.724
North  ``ring_in_data``    M5     8     5.820 to 6.492
North  ``clk``             M5     1     95.244
North  ``det_tdata``       M5     128   122.748 to 147.324
North  ``det_tvalid``      M5     1     128.604
North  ``det_tready``      M5     1     132.348
South  ``scan_in``         M5     20    0.780 to 189.660
South  ``test_mode``       M5     1     30.828
South  ``scan_en``         M5     1     76.764
South  ``scan_out``        M5     20    80.700 to 89.148
=====  ==================  =====  ====  ==================

14.3 Pin Moves from Release 1.0
-------------------------------

Every pin keeps its edge, layer and shape, and the pins along each edge
stand in release 1.0's order. The west pins are release 1.0's. The east pins
keep their heights and move 33.750 um west with the east edge, so that
``ft_out[i]`` still lies at the height of ``ft_in[i]``. The north and south
pins are moved by groups, each by one offset on the M5 track grid, which
keeps the pitch within a group. The positions along each edge against those
of Section 1.1, and the offsets that the layout log of run n15 reports, are
given in the following table.

=====  =======================================  ====  ==================  ==================  ===========
Edge   Group                                    Pins  Release 1.0 (um)    Narrow bank (um)    Offset in x
                                                                                              (um)
=====  =======================================  ====  ==================  ==================  ===========
West   Every pin                                357   6.288 to 131.340    6.288 to 131.340    0
East   ``ft_out``                               257   6.288 to 82.000     6.288 to 82.000     -33.750
North  ``rst_n`` and the ring pins              21    43.596 to 46.284    3.804 to 6.492      -39.792
North  ``clk``                                  1     113.772             95.244              -18.528
North  ``det_tdata``, ``det_tvalid``,           130   156.492 to 181.068  122.748 to 147.324  -33.744
       ``det_tready``
South  ``scan_in[0]`` to ``[5]`` and            16    0.780 to 2.220      0.780 to 2.220      0
       ``[10]`` to ``[19]``
South  ``test_mode``                            1     44.460              30.828              -13.632
South  ``scan_en``                              1     111.084             76.764              -34.320
South  ``scan_out``                             20    116.460 to 124.908  80.700 to 89.148    -35.760
South  ``scan_in[6]`` to ``[9]``                4     223.116 to 223.404  189.372 to 189.660  -33.744
=====  =======================================  ====  ==================  ==================  ===========

The ring pins and ``rst_n`` now stand over the control block west of the
code store, ``clk`` near the middle of the north edge, ``test_mode`` over
the sample channel, and ``scan_en`` and the chain ends over the first lane
channel. The detection pins and the four east scan inputs follow the east
edge to the nearest M5 track, 6 nm short of the width change. The layout
flow checks the order along every edge against release 1.0's before global
placement, and sign-off holds the ports and the pin order to release 1.0's
routed layout.

The sample pins share the west edge with ``ft_in`` and the LEF obstructs
the whole outline, so neighboring banks still cannot abut. The chip keeps
the channel between banks, which carries the straight M6 feedthrough wires
and the sample stream as before. The row of sixteen banks therefore saves
the change in width alone, 16 x 33.75 um = 540 um.

14.4 Power
----------

The supply pins are the block's M9 straps, as in Section 6. The grid keeps
its layers, widths and pitch, so the narrower die has nine straps of each
rail, against ten of VDD and eleven of VSS in release 1.0. The straps lie as
the following table gives, from ``scripts/pin_table.py`` on the routed DEF
of run n15. The LEF has the same nine M9 shapes on each of VDD and VSS.

===  ======  ==========  ==========  =================  ================
Net  Straps  Width (um)  Pitch (um)  Centers in x (um)  Extent in y (um)
===  ======  ==========  ==========  =================  ================
VDD  9       1.60        21.60       6.76 to 179.56     2.151 to 137.979
VSS  9       1.60        21.60       4.16 to 176.96     2.151 to 137.979
===  ======  ==========  ==========  =================  ================

The power of steady operation at 1.0 GHz and the typical corner is given by
group in the following table, for layout n15 from run signoff-n2 and for
release 3.0's layout lp-1 from run signoff-lp2 (Section 12.1). The steady
window and the assumed SRAM power are those of Sections 12.1 and 6, and
every figure is an estimate for the reasons given there.

==============================  ===========  ===========
Group                           lp-1 (mW)    n15 (mW)
==============================  ===========  ===========
SRAM views                      11.84        12.10
Assumed SRAM power              26.00        26.00
Clock tree                      2.70         2.59
Other sequential cells          8.64         8.66
Combinational cells             11.34        11.01
Total                           60.53        60.37
==============================  ===========  ===========

By kind, the cells and the SRAM views of the narrow bank take 21.98 mW of
internal, 11.16 mW of switching and 1.23 mW of leakage power. Sixteen
narrow banks take about 966 mW in steady operation. Over the whole workload
run the narrow bank takes 48.72 mW (run whole-n1), against 48.94 mW for
lp-1 (run record-p5).

The static IR drop of each rail at the steady power, measured from the M9
pins at the typical corner in run signoff-n2, is given in the following
table. It is an estimate, since it rests on the macro powers above.

====  ===============  ==============  =======================================
Rail  Worst drop (mV)  Worst drop (%)  Place (um)
====  ===============  ==============  =======================================
VDD   6.62             0.95            Upper working-store half, at 177.1, 55.8
VSS   6.09             0.87            Lower working-store half, at 177.1, 18.7
====  ===============  ==============  =======================================

Both rails stay within the 3% of Section 6 with nine straps. Release 3.0's
layout lp-1, with release 1.0's straps, drops 1.07% on VDD and 1.00% on VSS
(Section 12.1).

14.5 Clocks, Timing and Views
-----------------------------

Every view of the narrow bank is built into ``build/views_narrow/`` by
``make views-narrow``, or as part of ``make views``. It holds the files of
the table of Section 8: the GDS, the LEF, the Liberty views at SS and FF,
the routed netlist, the SPEF, the constraints of modes ``func``, ``shift``
and ``capture`` in ``sdc/``, and the slice script with its map in
``slices/``. The views of run n15 pass the checks of Section 8. Their LEF
is not compared with release 1.0's, whose outline and pins it does not
share.

The clock arrival at the bank's registers, counted and measured as in
Section 2.2, is given in the following table. The Liberty range is that of
the views of run n15, the register range and skew come from the block's own
clock check on layout n15, and the mean arrival is the one that sign-off
reports in run signoff-n2.

============  ======  ==============  ==============  =========  ==================
Clock pin     Corner  Liberty (ps)    Registers (ps)  Skew (ps)  Sign-off mean (ps)
============  ======  ==============  ==============  =========  ==================
``clk``       SS      246.1 to 309.4  285.5 to 316.5  30.9       273.9
``clk``       FF      128.1 to 168.2  146.1 to 178.3  32.2       146.2
``ring_clk``  SS      122.3 to 131.9  152.1 to 157.1  5.0        144.1
``ring_clk``  FF      69.0 to 76.7    83.3 to 88.8    5.5        81.2
============  ======  ==============  ==============  =========  ==================

The SRAM clock pins are reached at 330.6 to 338.8 ps at SS, after each
memory clock gate and its buffer, within the 400 ps insertion limit. The
worst clock-path slew of the own check is 77.1 ps at SS in every mode
(limit 80 ps), and sign-off gives 41.3 ps at the register clock pins at TT.

The setup and hold slack that sign-off gives in each mode is given in the
following table, in ps, from run signoff-n2.

=======  ==========  ==========  ==========  ==========  ==========  ==========
Mode     Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     +9.3        +28.6       +90.8       +19.7       +107.5      +12.0
shift    +9.3        +28.6       +135.5      +19.7       +206.9      +12.0
capture  +21.7       +28.6       +90.8       +19.7       +107.5      +12.0
=======  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path at SS in ``func`` and ``shift`` is the 1 ns bound from
``rst_n`` to ``det_tvalid``. That path does not exist in ``capture``, where
the worst is a register path of the engine at +21.7 ps, as in ``func``.

The port timing of the views of run n15 is given by interface in the
following tables, which ``scripts/layout/port_timing.py
build/views_narrow`` prints, counted as in Section 2.3. The input
constraints are the following.

==============================  ========  ========  ========  ========  ========
Ports                           Clock     Setup SS  Hold SS   Setup FF  Hold FF
==============================  ========  ========  ========  ========  ========
``smp_tdata``                   clk       -24.6 ps  188.3 ps  -35.3 ps  104.3 ps
``smp_tvalid``, ``smp_tlast``,  clk       157.6 ps  140.1 ps  92.0 ps   78.2 ps
``smp_tid``
``det_tready``                  clk       11.8 ps   163.7 ps  22.4 ps   84.1 ps
``ft_in``                       clk       -26.0 ps  158.5 ps  -36.1 ps  95.3 ps
``ring_in_data``,               ring_clk  579.1 ps  -18.9 ps  262.6 ps  2.4 ps
``ring_in_valid``
``scan_in[18:0]``               clk       42.5 ps   141.1 ps  11.6 ps   80.7 ps
``scan_in[19]``                 ring_clk  15.1 ps   29.2 ps   -7.1 ps   29.6 ps
==============================  ========  ========  ========  ========  ========

The clock-to-output delays at 5 fF are the following.

=============================  ========  ==========  ==========  ===========
Ports                          Clock     Longest SS  Longest FF  Shortest FF
=============================  ========  ==========  ==========  ===========
``smp_tready``                 clk       518.1 ps    274.7 ps    270.7 ps
``det_tdata``, ``det_tvalid``  clk       489.6 ps    247.9 ps    208.6 ps
``ft_out``                     clk       505.9 ps    253.2 ps    217.4 ps
``ring_out_data``,             ring_clk  431.5 ps    208.1 ps    167.9 ps
``ring_out_valid``
``scan_out[18:0]``             clk       607.6 ps    307.9 ps    212.5 ps
``scan_out[19]``               ring_clk  409.2 ps    205.1 ps    203.5 ps
=============================  ========  ==========  ==========  ===========

The combinational arcs are the following.

===========  ==============================  ==========  ==========
From         To                              Longest SS  Longest FF
===========  ==============================  ==========  ==========
``smp_tid``  ``smp_tready``                  95.0 ps     55.1 ps
``rst_n``    ``smp_tready``, ``det_tvalid``  143.2 ps    77.3 ps
===========  ==============================  ==========  ==========

The feedthrough from one bank to the next at 1.0 ns keeps the following
allowance (Section 4).

=====  ======  ====================  =====================  =========
Check  Corner  ``ft_out`` of bank k  ``ft_in`` of bank k+1  Allowance
=====  ======  ====================  =====================  =========
Setup  SS      505.9 ps, longest     -26.0 ps setup         490.1 ps
Hold   FF      217.4 ps, shortest    95.3 ps hold           114.1 ps
=====  ======  ====================  =====================  =========

The ring and scan paths between banks run at 10 ns, as in Sections 5 and
7, with allowances of at least 123.8 ps of hold and 8,959 ps of setup.

The chip times each test mode as Section 7.2 gives, with the Liberty views
and SPEF of ``build/views_narrow/``, written in mode ``func``, and with its
own constraints for that mode. The bank's own files are
``constraints/capture.sdc`` and ``constraints/shift.sdc``, handed over in
``sdc/`` of the views.

14.6 Scan
---------

Pattern generation must take the chains of release 4.0 from its own
scan-inserted netlist. Chains 0 to 18 hold 338 or 339 registers and chain 19
holds 82, and the chains of 339 registers (3, 6, 9, 12, 15 and 18) are
inverted, as in release 3.0. The stitch follows the narrow floorplan, so
the first and last registers of every chain differ from release 3.0's. The
chains are listed in the following table, which ``make scan-table``
generates from the routed netlist of layout n18 (release 4.1).

.. include:: scan_chains_4_0.rst


15 Release 4.1: Layouts of the Mended RTL
=========================================

Release 4.1 mends three faults of the RTL (FLUKE-CORR Release Notes,
Section 8), and every configuration is laid out again from it. Ports,
pins, pin order, layers and outlines are those of release 4.0, so the
chip's floorplan and pin tables stay as they are. Every other view is new:
the chip must take the GDS, LEF, Liberty views, routed netlist, SPEF and
scan chains of each configuration from ``make views`` on the release 4.1
commit. The chain tables of Sections 7.3, 9, 10, 12.3 and 14.6 are those of
the release 4.1 layouts. Figures in Sections 1 to 14 that name an earlier
layout run describe that layout.

15.1 Timing
-----------

The slack that sign-off gives at the corner that binds, in ps, is given in
the following table for each configuration.

==================  ========  ==========  ==========  ==========  ==========  ===========
Configuration       Layout    Setup SS    Setup SS    Setup SS    Hold FF     Run
                              func        shift       capture     every mode
==================  ========  ==========  ==========  ==========  ==========  ===========
1.0, fluke_corr     flow-6    +33.1       +35.5       +33.1       +12.1       signoff-m6
1.1, ECO            eco-2     +27.6       +19.0       +29.1       +12.1       signoff-m7
2.x, 1.1 GHz grade  grade-3   +2.7        +48.1       +2.7        +9.4        signoff-m8
3.x, low power      lp-2      +26.5       +38.0       +26.5       +11.0       signoff-m9
4.x, narrow         n18       +19.6       +31.7       +19.6       +12.3       signoff-m10
==================  ========  ==========  ==========  ==========  ==========  ===========

The worst setup paths at SS are the port paths: ``smp_tid`` to
``smp_tready`` in releases 1.0 and 2.x and ``rst_n`` to ``det_tvalid`` in
release 1.1, both placed at their pins. The low-power bank's is a lane
register path. The narrow bank's is an engine multiplier stage.

15.2 Clocks
-----------

The clock figures of each layout are given in the following table. The
register skew, the insertion to the last register or SRAM clock pin and
the clock-path slew come from the block's own clock check at SS, and the
mean arrival of ``clk`` is the one that sign-off reports.

==================  ==========  ==============  ==============  ================
Configuration       Skew (ps)   Insertion (ps)  Clock-path      Mean arrival
                                                slew (ps)       SS / FF (ps)
==================  ==========  ==============  ==============  ================
1.0, fluke_corr     30.3        316.3           69.0            270.9 / 144.6
1.1, ECO            34.3        316.8           73.5            271.8 / 145.0
2.x, 1.1 GHz grade  38.2        316.4           74.3            269.1 / 145.9
3.x, low power      32.3        346.0           59.8            267.4 / 142.6
4.x, narrow         27.4        342.9           63.5            267.3 / 141.9
==================  ==========  ==============  ==============  ================

15.3 Power
----------

The power of each configuration on its workload at the typical corner and
the static IR drop of VDD, from sign-off, are given in the following table.
The low-power and narrow banks are measured over the steady window, the
others over the whole sustained workload, and every figure rests on the
SRAMs' typical-only views.

==================  ==========  ==========
Configuration       Power (mW)  IR drop
==================  ==========  ==========
1.0, fluke_corr     63.59       1.24%
1.1, ECO            63.75       1.24%
2.x, 1.1 GHz grade  66.85       1.33%
3.x, low power      60.89       1.07%
4.x, narrow         60.45       0.94%
==================  ==========  ==========
