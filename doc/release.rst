..
   ============================================================================
   release.rst
   Contents of each release of the bank
   ============================================================================

========================
FLUKE-CORR Release Notes
========================


1 Release 1.0
=============

Release 1.0 is the first hand-off of the bank ``fluke_corr`` to chip
integration. It is the signed-off layout of run flow-5, rebuilt from a clean
checkout of the release commit by ``make signoff`` and ``make views``. The
release commit and the run that repeated it are named in the README.

The release contains the items in the following table. Every view is built
by make from the committed sources and none is committed.

=========================  ==================================================
Item                       Source
=========================  ==================================================
GDS                        ``build/views/fluke_corr.gds``
LEF abstract               ``build/views/fluke_corr.lef``
Liberty at SS and FF       ``build/views/fluke_corr_ss.lib``,
                           ``build/views/fluke_corr_ff.lib``
Scan-inserted netlist      ``build/views/fluke_corr.v``
Parasitics                 ``build/views/fluke_corr.spef``, one extraction
                           corner, since the kit has one set of rules
Constraints                ``build/views/sdc/func.sdc``, ``shift.sdc``
Slice script               ``build/views/slices/``, with the command in the
                           FLUKE-CORR Integration Notes
Specification              ``doc/spec.rst``, ``doc/interface.rst``
Integration notes          ``doc/integration.rst``, with the scan chain table
                           ``doc/scan_chains.rst``
Sign-off record            ``runs/``, ``runs/signoff.csv``
=========================  ==================================================

The following remain open or estimated in release 1.0.

- The SRAMs have typical-only timing views. Paths through them, their power
  and the static IR drop are estimates.
- Global routing ends 5 tracks over the router's derated capacity at SRAM
  pin edges. Detailed routing is clean.
- Six mutants of the sign-off draw survive the main bench, each with its
  written reason in ``tb/README.rst``. The gating bench catches one of them
  (the engine gate's test enable held at 1), which counts only outside a
  release.
- The flow's timer reads port-to-port paths up to 45 ps pessimistically
  against sign-off, for a cause in the router's timer.
- Capture at speed is not timed. Only the shift mode of scan is.
