..
   ============================================================================
   eco.rst
   Release 1.1 change as a functional ECO
   ============================================================================

==================================
FLUKE-CORR Release 1.1 ECO
==================================


1 Change
========

Release 1.1 adds the THRESHOLD register at 0x06 and the detection flag in
bit 108 of each detection word (FLUKE-CORR Interface Specification,
Sections 6.4 and 6.5). The change reached the bank after RTL freeze, so it
is made as a functional ECO on the routed database of release 1.0. The RTL,
model, testbench and scripts of release 1.0 stay as they are, and ``make``
still rebuilds release 1.0 and its sign-off from them.

The change to the RTL, the model and the testbench is a set of patches in
``eco/``. ``make eco-source`` copies ``rtl/``, ``model/``, ``tb/``,
``tests/cases/`` and ``design.json`` to ``build/eco/src/``, applies the
patches in name order, generates the cases again with the patched model
and points the copy's ``design.json`` at the copy. Release 1.1 is signed
off with ``signoff/fluke_corr_eco.toml``, which includes the locked limits
unchanged.

The RTL patch changes three files, as the following table gives.

=====================  ==========================================================
File                   Change
=====================  ==========================================================
``fc_regfile.sv``      THRESHOLD register, reset to 0 by the core reset. The read
                       data register widens from 8 to 32 bits, and 0x06 joins
                       the known addresses.
``fc_peak_search.sv``  Compare of each pixel's peak power with THRESHOLD at the
                       end of the search, and the flag into bit 108 of the
                       output buffer at the push.
``fluke_corr.sv``      THRESHOLD from the register file to the peak search.
=====================  ==========================================================

The compare is split over two cycles. At the compare edge the upper halves
are compared for greater and equal and the lower halves for greater or
equal, and the three results of each pixel are joined at the next edge.
Both stages use the THRESHOLD value of the cycle before the compare edge,
so the flag is the one that the specification gives. A single-cycle compare
was tried first. Synthesis built it as a ripple chain of 16 OA332 gates,
which missed setup at SS by 419 ps in the ECO layout, and the repair on
routed wires cannot restructure logic of that depth. The first neighbor
read pushes the pair at the seventh edge after the compare edge at the earliest,
so the second stage costs no throughput.


2 Netlist
=========

The patched RTL is synthesized with the synthesis script of release 1.0
(``make eco-synth``, into ``build/eco/synth/``). That netlist has no scan.
``eco/scan_netlist.py`` writes the target netlist of the layout from it,
as follows.

1. The 20 chains of the routed release 1.0 netlist are traced from
   ``scan_in[i]`` through the hold buffers to ``scan_out[i]``.
2. Every register that release 1.0 has keeps its scan cell, its drive
   strength and its place in its chain.
3. The 66 new registers become SDFHx1 scan cells. They are ordered by the
   place they serve from west to east (read data, THRESHOLD, then the
   compare stages and flags) and cut into 19 groups, one for each core
   chain. The group sizes bring every core chain to 338 or 339 registers,
   so the chain lengths stay within one register of each other.
4. Each group is inserted where its chain turns back south, between the
   two registers of the chain that lie furthest north.

The layout then takes this netlist with the router's own netlist update,
which keeps every cell and wire that still serves and reports what it
changed. On the release 1.0 database it added 66 registers and 190 gates,
removed 39 gates and left every other cell in place. The removed gates
drove only the old 8-bit read data and the ring node's data register from
it, plus one hold buffer on a scan path that a group now splits. They are
listed under ``[frozen] except`` in the sign-off configuration.


3 Layout
========

``make eco-layout`` runs ``eco/eco.tcl`` as the variant ``eco`` of the
layout flow, on a copy of release 1.0's final database, and then the
flow's final stage, which writes the final database, DEF, netlist, SPEF
and GDS. The steps are given in the following table.

====  ====================================================================
Step  Action
====  ====================================================================
1     Fill and decap cells are removed, so that their sites are free.
2     The netlist is changed as Section 2 gives, and the new cells are
      taken out of the slice groups that the update gives them.
3     Each register of a group takes the nearest free gap of a row inside
      its chain's strip, between y = 100 um and 10 um below the core's top
      edge, outside the slice rows. The top rows hold the detection port's
      buffers.
4     Each new gate is placed at the mean of the cells that it connects,
      then on the nearest free gap.
5     Every cell of release 1.0 and every new register is set LOCKED, and
      the new gates are legalized.
6     Each group takes the leaf clock net of the nearest leaf buffer of the
      ungated core tree if that buffer is within 15 um and its net then
      takes four new registers at most. Otherwise the group gets a new
      leaf buffer, of the same cell and on the same parent net as the
      nearest leaf buffer and beside it, which later groups within 15 um
      share up to twelve registers. A parent net takes two new buffers at
      most. Each register takes the scan enable net of the nearest
      register of release 1.0.
7     The changed nets are routed globally and then in detail, from the
      wires that are left.
8     Timing and limits are repaired on extracted parasitics with the
      margins of release 1.0 (10 ps setup, 10 ps hold). The cells of
      release 1.0 are held unchanged and locked, so the repair works with
      the new cells, new buffers and the wires of changed nets.
9     Fill is laid again and the database is written.
====  ====================================================================

``build/eco/layout/`` receives the final files, ``target.v`` and
``plan.txt``, and ``scan_chains.log`` with the length of every chain,
traced from the target netlist in the form that the scan shift check
reads. The scan shift check therefore holds the routed netlist to the
planned stitch. The cells added, removed, resized and moved are listed in
``eco_changes.txt`` in the flow's report folder of the variant. The
change and the patched copy are redone only when the content of their
inputs changes.

The engine's band holds no register of the ungated tree, so the groups of
chains 3 to 15 lie up to 45 um from the nearest ungated leaf buffer. Hung
on such a leaf, a group raised the slew at its far clock pins to 80.3 ps
at SS, against 80 ps, and six new buffers on one parent net raised it to
88.4 ps at an SRAM clock buffer. Step 6 gives the rules that followed.
The legalizer on a routed layout moves legal cells towards their nets,
and took registers out of their strips until they were locked in step 5.


4 Sign-off
==========

``signoff/fluke_corr_eco.toml`` differs from the release 1.0
configuration in its design (the patched copy), its files and the
following items.

- ``[frozen]`` holds the ports, pin shapes, pin order, outline and
  placement to release 1.0's routed DEF. No cell of release 1.0 may move
  or be removed, except the 39 gates listed with their reason. Fill is not
  compared.
- Goals on the ECO figures: no cell moved, at most 700 cells added and at
  most 1,500 nets rerouted.
- ``equiv`` compares the ECO layout with the synthesized patched RTL, and
  ``rtl`` with the patched RTL.

``make eco-signoff`` runs the change, the timing report, the sign-off
command, every own check (``make own-checks``) on the ECO layout and the
directed mutants below, and ``make signoff`` runs it after release 1.0's
sign-off. CI runs the bench, coverage and mutants of this configuration
(``make eco-function``) and the directed mutants.

The sign-off mutant check draws 50 mutants over the whole design, which
seldom fall on the few lines of the change. ``make eco-mutants`` therefore
makes each of the 21 mutants of ``tests/cases/eco_mutants/mutants.toml``
in a copy of the patched RTL, one at a time: every operator and bit range
of the compare, its enable one cycle early or late, a compare at the push,
the flag stuck or swapped between pixels, the register's reset, write
bits, read path and address decode. The script
``scripts/eco_mutants.py`` runs the bench on each, the threshold run
first, and fails unless some run fails on every mutant and every run
passes with none. All 21 are caught by the threshold run. A compare in
every cycle was left out of the list, because the flag register takes
the halves only in the cycle after the search ends, when they hold the
design's values, so no output can differ. A planted mutant that changes
nothing (``eco_mutant_that_changes_nothing``) makes the check fail.
