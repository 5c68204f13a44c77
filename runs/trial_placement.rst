===================================
place-1: placement trials at 1 GHz
===================================

1 Cause and fix
===============

The first placements of the full RTL ranged from -192 ps to +23 ps of setup
slack at SS in mode func, before any timing repair. The worst paths ran from
the accumulate lanes across their own accumulator SRAM: the placer spread
each lane's logic around the macro, so the read data crossed the macro's
width twice inside the one-cycle accumulate loop. Two floorplan changes cured
it. The lane registers now stand in a column against their SRAM's pin edge,
in the channel between each facing pair, and the working store stands flush
with the south edge next to the spectrum store, so that the engine's read
and write buses stay short.

2 Result
========

The placed design of commit 1fedb30 gave the following figures.

=================================  ==========================
Figure                             place-1
=================================  ==========================
Setup WNS, SS, func                +22.7 ps, no failing path
Hold WNS, FF, ideal clocks         -7.8 ps (repaired later)
Cells                              36,249 plus 4,862 taps
Utilization, floorplan / placed    53.2% / 54.2%
SLVT share                         9.4% of cells
=================================  ==========================

The tightest placed paths, in order: the butterfly's cross-lane add with its
rounding and saturation in one stage, the multiplier operand register that
feeds eight partial products, the lane power stage, and the accumulate
loop's field select. All meet; none was changed.

3 Not checked
=============

The slack of the earlier trials was read on older RTL and floorplans, and
those databases were not kept.
