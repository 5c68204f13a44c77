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
the receiver chip places sixteen of them. The outline is fixed from the
measured area at RTL freeze. The figures of the following table are measured
on the signed-off layout.

================  ========================================================
Item              Value
================  ========================================================
Shape             Rectangle of 1.6 to 1, long side east to west
Die and core      224.2 x 140.1 um die, 219.9 x 135.8 um core, measured
Utilization       53% of the core by cells and macros
Macros            Nine, all inside the core, in R0 or MY
Routing layers    Signals on M1 to M7, power on M8 and M9
================  ========================================================

The signal pins lie on the edges given in the following table. The
feedthrough pins are on M6 within the height of the south macro row, and the
other layers are given by the LEF.

======  ========================================================  ====
Edge    Ports                                                     Pins
======  ========================================================  ====
West    ``smp_tdata``, ``smp_tvalid``, ``smp_tlast``,             357
        ``smp_tid``, ``smp_tready``, ``ft_in``
East    ``ft_out``                                                257
North   ``det_tdata``, ``det_tvalid``, ``det_tready``,            152
        ``ring_in_data``, ``ring_in_valid``, ``ring_out_data``,
        ``ring_out_valid``, ``clk``, ``ring_clk``, ``rst_n``,
        ``ring_rst_n``
South   ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``     42
======  ========================================================  ====


2 Clocks
========

``clk`` and ``ring_clk`` enter on the north edge and are asynchronous to each
other, so the chip needs no phase relation between them. In mode ``func``
``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz. In mode ``shift`` both
run at 100 MHz. The block's timing assumes 30 ps of setup and 8 ps of hold
uncertainty on both clocks. Its clock insertion delays are in the Liberty
views, and the chip's tree balances the bank's clock pins to them.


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


5 Register Ring
===============

The ring enters at ``ring_in_data`` and ``ring_in_valid`` and leaves at
``ring_out_data`` and ``ring_out_valid``, all on the north edge, with budgets
of 4 ns on each side at 100 MHz. Nodes are addressed by position, so a bank's
hop count is the number of nodes between the master and it in the chip's
ring order. Each node delays a passing packet by about two ring cycles, and
the master keeps one request on the ring at a time. The packet format is
given in the FLUKE-CORR Interface Specification, Section 5.


6 Power
=======

The supply pins VDD and VSS are the block's straps on M9, and the chip's grid
connects to them from above. M8 and M9 inside the block carry only power. The
block holds its static IR drop within 3% on each rail, measured from its M9
pins at the typical corner. The chip's drop down to those pins adds to
it, so the chip's budget must leave the block its 3%. The analysis assumes
3 mW for each 256 x 128 macro, 4 mW for the 64 x 256 macro and 2 mW for each
128 x 64 macro, and these are estimates, because the macro views are
typical-only stand-ins.


7 Scan
======

The block has full scan in 20 chains from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 18 hold the core's flip-flops, about 6,000 in all and balanced to
within a few flip-flops, and shift on ``clk``. Chain 19 holds the ring
domain's, about 100 to 150, and shifts on ``ring_clk``. Shift is the mode
with ``scan_en`` = 1 and ``test_mode`` = 1, at 100 MHz on both clocks. In
functional operation both pins are 0. ``scan_en`` opens the clock gates and
``test_mode`` takes the resets straight from their pins.

The kit's scan flip-flops have only an inverted output, so each stage of a
chain inverts the shifted data, and pattern generation must count the
inversions of each chain from the scan-inserted netlist. Only the shift mode
is timed, so capture cycles run at the shift rate.


8 Hand-off Views
================

Every view is built into ``build/views/`` from a clean checkout by
``make views`` (after ``make finish``, or as the last step of ``make
signoff``), which also checks that the LEF and both Liberty files carry all
808 port bits. The views are not committed. The files are listed in the
following table.

=====================  ========================================
File                   Content
=====================  ========================================
``fluke_corr.gds``     Merged layout of the block
``fluke_corr.lef``     Abstract with pins, obstructions and the
                       M9 supply straps
``fluke_corr_ss.lib``  Timing view at SS (0.63 V, 100 C)
``fluke_corr_ff.lib``  Timing view at FF (0.77 V, 0 C)
``fluke_corr.v``       Routed, scan-inserted Verilog netlist
``fluke_corr.spef``    Parasitics extracted from the routed
                       layout
``sdc/``               Constraints of the modes ``func`` and
                       ``shift``
``slices/``            Bit-slice placement script of the engine
                       and lane registers, with its map
=====================  ========================================

Each Liberty view is written in a session of its own with only its corner
loaded, from the functional SDC without its driving cells, so that the fast
view keeps the fast clock-to-output. The views time the functional mode only.
