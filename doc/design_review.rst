..
   ============================================================================
   design_review.rst
   Review findings, fixes and their tests
   ============================================================================

========================
FLUKE-CORR Design Review
========================


1 Findings
==========

The plan was reviewed against the requirements before any design work, and
the following table gives each finding with its failing case, severity, fix
and covering test. R1 to R10 are the findings of FLUKE-CORR Architecture
Plan: Design Review Findings, S1 to S6 those of the second review, F1
was found later by the sign-off crossing check, and C1 to C4 are the
findings of the review of the release 1.1 change (FLUKE-CORR Release 1.1
ECO) against the released design. Spec
and Interface refer to sections of the FLUKE-CORR Correlator Bank
Specification and the FLUKE-CORR Interface Specification, and names in code
type are runs of the top-level testbench.

===  ==============================  ========  ============================  ============================
ID   Failing case                    Severity  Fix                           Covered by
===  ==============================  ========  ============================  ============================
R1   First synthesis gives fewer     Serious   LANES is fixed at 4, the      First-synthesis cell count
     cells at two lanes, so the                only value built (Spec 1).    at four lanes in runs/. Only
     sizing rule picks two. The                                              LANES = 4 is built, so the
     period then takes about 11,600                                          two-lane count is not
     cycles against the limit of                                             measured. ``workload``
     6,144, and lags 128 to 255                                              measures the period.
     have no accumulator.
R2   A 512 LSB return,               Serious   Samples lie in bits 14 to 3   ``weak_return``, a 300 LSB
     sign-extended into 16 bits,               with bit 15 as guard bit      return in 400 LSB rms noise
     leaves a peak of about 14 LSB             (Spec 3.2).                   over 32 periods, must give
     after eight passes. Its power                                           the true lag and Doppler
     truncates to 0, so the                                                  bin. The model checks the
     detection reports lag 0 with                                            same case against floating
     power 0.                                                                point.
R3   The neighbors of pixel 1's      Serious   Neighbor reads of both        ``neighbors``, both pixels
     peak are read after the lanes'            pixels follow inverse pass 3  at integration length 1,
     gate has closed, so the                   of pixel 1, d = 7, with the   peaks at lags 0, 63, 64 and
     detection reports stale                   lanes' gate open, and the     255, and the bank disabled
     values.                                   accumulator macros are a      right after the last
                                               shared store (Spec 5.3, 7).   integration.
R4   The ring node drove the         Serious   Code bins cross as register   The sign-off crossing check,
     core-clocked code macro, so a             writes through the            and ``code_reload`` with a
     core edge during an address               handshake, and a loader on    full code load checked
     change writes a bin into the              the core clock writes both    against the model.
     wrong word.                               copies (Interface 6.3).
R5   The lanes' gate is closed       Serious   Both gates are held open      Sign-off gate-level
     during reset, so the gated                while the core reset is       simulation from random and
     registers keep stale values               asserted, and the minimum     all-ones starts, the
     and a stale valid stage gives             core reset covers the         four-state reset simulation,
     a false detection at                      synchronizer and the gated    and ``resets`` at the
     integration length 1.                     pipelines (Spec 7, 8.2).      minimum length from a random
                                                                             start.
R6   The core acknowledges a write   Serious   Level handshake, the core     ``resets``, with a core
     and is reset before the ring              acts only on a request seen   reset started in each core
     sees the acknowledge. After               low since its reset, an       cycle of an access, checks
     the reset it still sees the               outstanding access fails      that each access is
     request and performs the write            with status 10, and           performed once or fails.
     again.                                    ``rst_n`` lasts at least 32   tb/unit/ring_tb.sv.
                                               clk cycles (Interface 5.4,
                                               8).
R7   Code writes during the drain    Serious   CODE_DATA writes are taken    ``code_reload`` writes bins
     after enable falls meet the               only while STATUS.idle is 1   right after disable, checks
     multiply passes on the single             and are otherwise refused     the flag and the unchanged
     port and corrupt bins without             with ERRORS.code_refused      results, then loads once
     a flag.                                   (Interface 6.3, 7).           idle and checks the new
                                                                             results.
R8   ``rst_n`` falls just after an   Serious   ``smp_tready`` and            ``resets`` with
     edge. The registered                      ``det_tvalid`` are forced     ``smp_tvalid`` high at the
     ``smp_tready`` stays 1 to the             low by the raw ``rst_n``      reset edge checks that no
     next edge, where a beat is                (Spec 8.1).                   beat is accepted in reset
     taken into registers that are                                           and that the first beat
     being reset.                                                            after it is taken.
R9   A ring-only chain is about 200  Minor     One ring chain as long as     The scan target check in CI,
     flip-flops shorter than the               the ring domain, and          and the scan shift
     core chains, so a check that              nineteen core chains          simulation through every
     all twenty are balanced fails.            balanced to within a few      chain.
                                               flip-flops (Spec 9).
R10  The accumulate add path is      Noted     Both are named as timing      Placed timing at SS and FF.
     estimated at about 0.97 ns in             risks and the path budget is  ``bypass`` and
     RVT, and the SRAM inputs need             derived (Spec 12.1).          tb/unit/acc_lane_tb.sv check
     about 1,400 hold buffers at                                             the loop's forwarding.
     FF.
S1   The packer holds                Serious   The peak search keeps the     ``integ1`` with
     ``det_tready`` low, and the               new peaks and the engine      ``det_tready`` held low
     previous integration's                    waits before its next         across several integrations.
     detections are still buffered             period. Capture then lowers
     when the next integration's               ``smp_tready`` (Interface
     last period ends, so the new              3).
     ones would be dropped.
S2   An asynchronously asserted      Serious   Both resets are synchronized  ``resets``, with a reset in
     reset near an edge resets part            on assertion and release,     each cycle of a register
     of the register file while a              and only ``smp_tready`` and   access, and
     ring write is taken by the                ``det_tvalid`` follow the     tb/unit/ring_tb.sv.
     rest, leaving a register half             raw ``rst_n`` (Spec 8.1).
     written.
S3   After a core reset in           Serious   The beat counts restart at    ``resets`` with a core reset
     mid-period, capture takes the             0, and an early               in mid-period, and
     rest of the source's period as            ``smp_tlast`` discards the    ``framing``.
     a new period, and all later               partial period and sets
     periods stay misaligned.                  ERRORS.tlast_early, so
                                               alignment returns at the
                                               next period (Interface 2.2).
S4   Enable is cleared in the        Serious   The current period finishes,  ``integ256`` clears enable
     middle of an integration, and             then the integration and the  in mid-integration, checks
     the partial integration                   stored samples are discarded  that no detection follows
     resumes or reports after the              and STATUS.idle rises. The    and that STATUS.idle rises,
     next enable.                              next enable starts a new      then runs a new integration
                                               integration at sequence       from sequence number 0.
                                               number 0 (Interface 6.2).
S5   One pixel runs two periods      Serious   The leading pixel's period    ``framing``, with one pixel
     ahead and fills both its                  n+2 is discarded with         sent two periods ahead, and
     halves. Holding ``smp_tready``            ERRORS.pixel_lead when the    ``lead_rule`` (run inside
     low then blocks the other                 other pixel has not           ``framing``) with one pixel
     pixel's beats on the shared               completed its period n.       one period ahead, at 21
     stream, and the bank                      Otherwise the stream waits    offsets and in a stream.
     deadlocks.                                until the engine frees a
                                               half (Interface 2.3).
S6   Two accumulators are equal.     Serious   Ties go to the lowest         ``ties``, with equal peaks
     The reported peak depends on              Doppler bin and then the      in different lanes, lags and
     the order of the lanes and on             lowest lag (Spec 3.6).        Doppler bins.
     LANES, so the RTL and the
     model disagree.
F1   ``rst_n`` falls just before     Serious   Capture takes beats on its    Sign-off crossings, which
     an edge. Capture's beat                   own ready, and only the       passes on the routed design
     registers took ``smp_tready``,            port's ``smp_tready`` is      of commit e03c571;
     which the raw pin gates, so               gated by the raw pin. A beat  ``resets`` with
     an asynchronous input reached             taken in the two cycles       ``smp_tvalid`` high at the
     170 registers and could leave             before the synchronized       reset edge.
     them metastable.                          reset arrives is cleared
                                               with the rest.
C1   The new registers, stitched     Serious   Each core chain takes a       Routed target check on the
     into the nearest chain,                   group of its own strip, so    ECO layout (core chains 338
     lengthen it from 335 to about             the chains end at 338 or      to 339), and the scan shift
     367 and break the chain spread            339. The ECO writes the       on its netlist at the
     of 4. The scan shift check                lengths where the scan shift  lengths of the target
     reads the lengths from the                check reads them (Release     netlist (runs eco-1 and
     placement log, which the ECO              1.1 ECO, Sections 2 and 3).   signoff-11).
     does not write.
C2   A pair waiting for a full       Serious   The compare is made at the    ``threshold``, group
     output buffer is pushed after             end of the peak search and    "threshold while a pair
     STATUS.idle rises. A compare              the flags are carried with    waits", and group "threshold
     at the push judges it against             the peaks (Interface 6.5).    compare edge" for writes one
     a THRESHOLD written after its                                           cycle before, at and after
     integration ended.                                                      the compare edge; directed
                                                                             mutant ``compare_at_push``.
C3   CI judged coverage and mutants  Moderate  CI runs the bench, coverage   ``make eco-function`` and
     only on the frozen design, so             and mutants of the ECO        ``make eco-mutants`` in
     a ``>=`` to ``>`` mutant of               configuration, and 21         ``make test``; the mutant
     the flag could land unseen.               directed mutants of the       ``low_half_ge_to_gt`` is
                                               change.                       caught by ``threshold``.
C4   THRESHOLD 0xFFFFFFFF with a     Minor     The flag is tested at P - 1,  ``threshold``, group
     power one above, or 0 with a              P and P + 1 around a peak P   "detections threshold".
     power one below, cannot occur             of the model, and at 0,
     at the ports.                             0x80000001 and 0xFFFFFFFF.
===  ==============================  ========  ============================  ============================


2 Findings of the 1.1 GHz Grade
===============================

The following table gives the findings of the change review of the 1.1 GHz
grade (FLUKE-CORR Architecture Plan, change review "1.1 GHz speed grade
(release 2.0)", S1 to S8), with the fix and the test or run that covers
each. They are numbered as in that review, apart from the S rows of
Section 1. The runs are those of ``runs/grade_1100.rst``.

===  ==============================  ========  ============================  ============================
ID   Failing case                    Severity  Fix                           Covered by
===  ==============================  ========  ============================  ============================
S1   The shared constraints and      Serious   The grade has its own         The grade's sign-off sdc
     design description state 1.0              constraints at 909 ps         item at 0.909 ns (run
     ns: left alone the grade is               (``grade/constraints/``,      signoff-g2); its bench at
     timed at 1.0 ns, edited in                written from release 1.1's    0.909 ns (11:1); releases
     place release 1.1 misses by               by their generator) and its   1.0 and 1.1 rebuilt with
     about 73 ps.                              own design description in     their recorded figures by
                                               its source copy, named only   ``make signoff`` (run
                                               by the grade's sign-off       signoff-12). Release 1.1's
                                               configuration.                layout at 909 ps: -71.3 ps.
S2   The grade would share release   Serious   Own source copy, patch        ``make signoff`` passes
     1.1's patched copy, synthesis             folder (``grade/patches/``),  release 1.1 with eco-1's DEF
     and flow results, and a grade             synthesis, flow variant and   after the grade (run
     flow run would clear the                  results under                 signoff-12); the planted pin
     database that the ECO starts              ``build/grade``; the flow     move fails the grade's
     from.                                     targets take a configuration  [frozen] check.
                                               and variant, and release
                                               1.0's input checksum is
                                               unchanged.
S3   A bare * open-item row would    Serious   The locked row is             The lock check on every run;
     let releases 1.0 and 1.1 go               ``fluke_corr_1100:*``; the    the grade's rows in
     open.                                     grade's misses are rows of    ``signoff/pending``.
                                               that name only.
S4   ``rst_n`` to ``det_tvalid``     Serious   The reset bound stays 1.0 ns  The grade's setup items at
     and ``smp_tid`` to                        (locked limits). Both paths   SS in func and shift (run
     ``smp_tready`` have no                    get a strong SLVT port        signoff-g2); the path-class
     register and little time at               buffer at the pin, with the   tables of the first
     909 ps (79 ps between the two             gate in front beside it       placement and of each routed
     400 ps budgets).                          (``grade/port_paths.tcl``).   attempt.
S5   Synthesis at 909 ps may leave   Serious   Measured: 15,160.1 um2        The utilization check on the
     the 53 +/- 1% utilization band            against 15,091.5 (+0.45%);    grade's floorplan (53.6%,
     of the frozen outline.                    the floorplan stays in the    own checks of run
                                               band, so synthesis keeps 909  signoff-g2).
                                               ps.
S6   The power goal counted the      Minor     Locked goal of 74 mW (26 +    The grade's power goal (run
     SRAMs' fixed 26 mW twice.                 37.6 x 1.1, plus 10%).        signoff-g2).
S7   32 clk cycles of core reset     Minor     The specification states the  ``resets`` at 0.909 ns with
     are 29.1 ns at 909 ps, less               grade's minimum of 36 clk     the locked 32-cycle pulse
     than three ring cycles.                   cycles (Spec 14.3); the       passes (run signoff-g2).
                                               bench keeps 32.
S8   A second synthesis, placement   Minor     CI runs the grade's function  CI time on a clean clone
     and bench suite push CI past              groups, constraints check,    (``runs/grade_1100.rst``,
     20 minutes.                               placement and early           Section 5).
                                               sign-off; its routed layout
                                               and sign-off run only in
                                               ``make signoff``, as the
                                               Makefile says.
===  ==============================  ========  ============================  ============================


3 Findings of the Grade's Bench
===============================

The following table gives the findings of the change review of the grade's
bench (FLUKE-CORR Architecture Plan, change review "the grade's bench at its
own clocking (release 2.1)", B1 to B6), with the fix and the test or run
that covers each. The runs are those of ``runs/grade_bench_2_1.rst``.

===  ==============================  ========  ============================  ============================
ID   Failing case                    Severity  Fix                           Covered by
===  ==============================  ========  ============================  ============================
B1   A ring of eleven simulated      Serious   The compare-edge group        The threshold run at
     910 ps cycles (10.01 ns) fails            measures the clk period and   0.909 ns passes (ring 10010
     the kept ratio check against              its ring period from the      ps = 11 x 910 ps); planted
     11 x 0.909 ns, which let the              edges and compares them       fault
     10 ns ring through.                       exactly to the picosecond,    ``grade_edge_ring_left_at_
                                               printing both.                10ns`` fails the group's
                                                                             ratio check.
B2   The listed gating miss fails    Serious   The listed-run logic is gone  The grade's own checks in
     make signoff once the                     from the gating check, and    ``make signoff``: gating
     threshold run passes.                     the grade lists no run.       passes 12 of 12 runs.
B3   The grade's bench patch is      Serious   The patch changes only the    The 21 directed mutants on
     outside the lock, so a                    ring clock and ratio check    the grade's bench at
     loosened offset check would               of the compare-edge group     0.909 ns (``make
     pass.                                     and the core reset length;    grade-mutants``, in CI and
                                               the offset check stays.       ``make signoff``); planted
                                                                             faults
                                                                             ``grade_mutant_that_changes_
                                                                             nothing`` and
                                                                             ``grade_edge_trial_planned_
                                                                             late``.
B4   The grade's stated 36-cycle     Serious   Every core reset of the       The resets runs (alone,
     minimum core reset is never               bench lasts the minimum at    together, random start,
     run.                                      the run's period (36 clk      each cycle of an access) at
                                               cycles at 0.909 ns); the      0.909 ns; the four-state
                                               four-state reset check takes  reset check on the grade's
                                               the same rule.                RTL and routed netlist.
B5   "Edge for edge at 1.0 ns" had   Minor     The patched threshold run at  ``make grade-edges-1ns``:
     no run.                                   1.0 ns is compared with       the same trial edges and
                                               release 1.1's.                lead 5,715 cycles; in CI
                                                                             and ``make signoff``.
B6   The grade's bench reads         Minor     The grade's function,         ``make clean`` followed by
     release 1.1's cases, which                sign-off, own-check and       ``make grade-function``
     only release 1.1's target                 mutant targets depend on      alone (run
     builds.                                   release 1.1's copy.           clean-g1).
===  ==============================  ========  ============================  ============================


4 Findings of the Low-Power Bank
================================

The following table gives the findings of the change review of the
low-power bank (FLUKE-CORR Architecture Plan, change review "the low-power
bank (release 3.0)", L1 to L6, and "Release 2.1 as read", R1 to R3), with
the fix and the test or run that covers each. The runs are those of
``runs/lp_3_0.rst``.

===  ==============================  ========  ============================  ============================
ID   Failing case                    Severity  Fix                           Covered by
===  ==============================  ========  ============================  ============================
L1   A gate of ICGx1 cannot drive a  Serious   Each gate is fed where        Own clock checks on lp-1:
     25 fF macro clock pin within              release 1.0 feeds the SRAM's  slew 67.1 ps at SS,
     the slew limit, and a gate on             strong buffer and drives the  insertion 347.9 ps; sign-off
     a leaf adds about 170 ps.                 pin through a BUFx12f, both   setup +19.3 ps, hold +11.2
                                               placed at the pin             ps, SRAM read class +65.7 ps
                                               (lp/cts_pre.tcl,              (signoff-lp2).
                                               lp/cts_post.tcl).
L2   The plan's table counts one     Serious   Power is signed off over the  Record runs record-p1 to
     steady period, sign-off                   steady window that the bench  record-p5 and signoff-lp2:
     averaged the whole run.                   prints; release 1.1 measured  71.75 mW against 60.53 mW.
                                               in the same window is the
                                               baseline.
L3   The access rule would fail at   Minor     Memory gates are judged by    The patched gating check
     every reset release, while the            access from the eighth cycle  passes 12 of 12 runs;
     synchronized reset holds the              after a core reset ends.      planted faults
     gates open.                                                             lp_gate_held_open and
                                                                             lp_gate_closed_on_access
                                                                             fail it.
L4   Operand isolation would sit on  Minor     No recovery beyond the        Sign-off setup at SS,
     the multiplier path, the                  eleven gates joined the       multiplier class +19.3 ps
     worst.                                    patch.                        (signoff-lp2).
L5   A skew rule over SRAM pins      Minor     Skew counts registers,        Own clock check on lp-1:
     fails by design once the pins             insertion delay includes the  register skew 40.6 ps, SRAM
     arrive late.                              SRAM pins.                    pins 327.4 to 347.9 ps at
                                                                             SS.
L6   The released power figures      Serious   Release 1.1's and the         record-p1 to record-p4;
     were run averages, not steady             grade's steady power          integration notes, Section
     operation.                                measured on their layouts;    12.1.
                                               the integration notes give
                                               both figures.
R1   Row B6 named run grade-bench-1  Minor     Row B6 names clean-g1.        This table, Section 3.
     for evidence of run clean-g1.
R2   The bench's other reads of      Minor     Every read was listed; none   runs/lp_3_0.rst, Section 6.
     time were not audited for the             changes a result, and the
     truncation that the grade's               cause (a multiplied
     patch met.                                $realtime) is corrected in
                                               release 2.1's record.
R3   The gating and 1.0 ns edge      Minor     Short scripts                 Each seen to fail on a
     checks were long shell loops              scripts/gating_runs.py and    failing bench and on bad
     in make recipes.                          scripts/edge_compare.py.      input; make gating and make
                                                                             grade-edges-1ns pass in make
                                                                             signoff (signoff-14).
===  ==============================  ========  ============================  ============================


5 Findings of At-Speed Capture
==============================

The following table gives the findings of the change review of at-speed
capture (FLUKE-CORR Architecture Plan, change review "at-speed capture
(release 3.1)", C1 to C6, and "Release 3.0 as read", P1 to P3), with the
fix and the test or run that covers each. The runs are those of
``runs/capture_3_1.rst``.

===  ==============================  ========  ============================  ============================
ID   Failing case                    Severity  Fix                           Covered by
===  ==============================  ========  ============================  ============================
C1   With ``test_mode`` at 1 and     Serious   ``constraints/capture.sdc``   Crossings, constrained and
     ``scan_en`` at 0 the bypass               holds ``rst_n`` and           exceptions pass in mode
     passes both reset pins into               ``ring_rst_n`` at 1 and has   capture for every
     the synchronous resets, and               no reset bounds.              configuration (cap-1,
     the reset crossing entry                                                cap-g1, signoff-15).
     names mode func only.
C2   A third mode moves the          Serious   Each configuration was run    Record check of every
     recorded exceptions and timed             once with ``--record``        configuration in
     endpoints far beyond 2%.                  (``--only timing``).          signoff-15; figures before
                                                                             and after in the record.
C3   The grade would read the        Serious   The grade's generator writes  ``make
     bank's capture file at                    its capture file from the     grade-constraints-check``
     1,000 ps.                                 bank's at 909 ps; the         in CI; the grade's views
                                               grade's sign-off and views    check and its planted fault
                                               name it.                      of a capture view at
                                                                             1,000 ps (release-cg1).
C4   The own clock-slew and view     Minor     Slew is read at SS, TT and    Own checks of every
     checks list two modes.                    FF in all three modes; the    configuration in
                                               view check holds              signoff-15; planted faults
                                               ``sdc/capture.sdc`` to the    of the missing capture
                                               functional periods and held   view, the capture view at
                                               pins.                         the shift rate and weak
                                                                             leaf buffers in capture
                                                                             (release-c1).
C5   An ECO on flow-5 would change   Minor     No violation appeared in      Byte-equal DEFs of all four
     eco-1 and the [frozen] starts             capture, so no layout         layouts in signoff-15.
     of the grade and the bank.                changed.
C6   The fall of ``scan_en`` is      Minor     The integration notes state   Integration notes, Section
     timed in no sign-off mode.                that it must settle within    7.2.
                                               one dead cycle at the shift
                                               rate and that the views
                                               carry no arc for it.
P1   The bank's release mutant bar   Minor     The 'tool:' row stays as      ``signoff run
     was checked against the                   locked.                       signoff/fluke_corr_lp.toml
     command's rules.                                                        --release`` fails on that
                                                                             row alone (release-lp3).
P2   The README's release 3.0 table  Minor     The table names make          README, Section 5.
     gave the directed mutants and             lp-mutants and make
     the gating check to runs that             lp-checks inside
     did not run them.                         signoff-14.
P3   The integration notes said      Minor     Capture is timed in every     Integration notes, Section
     that capture at speed is not              configuration, and the        7.
     timed.                                    sentence is gone.
===  ==============================  ========  ============================  ============================


6 Findings of the Narrow Bank
=============================

The following table gives the findings of the change review of the narrow
bank (FLUKE-CORR Architecture Plan, change review "narrow bank (release
4.0)", N1 to N5), with the fix and the test or run that covers each. The
runs are those of ``runs/narrow_4_0.rst``.

===  ==============================  ========  ============================  ============================
ID   Failing case                    Severity  Fix                           Covered by
===  ==============================  ========  ============================  ============================
N1   Abutted banks could reach no    Serious   The chip's row keeps a        Integration notes, Section
     sample pin of banks 2 to 16,              channel between banks for     14; ``make
     since the LEF obstructs the               the feedthrough wires and     narrow-edge-pins`` and its
     whole outline.                            the sample stream; only the   planted fault of a moved
                                               width is saved.               east pin (signoff-n2).
N2   The released target check       Serious   The narrow outline replaces   Target check with
     (1.6 to 1, 53%) fails every               the requirements' rectangle   ``--outline narrow`` and
     layout that meets the locked              for this configuration        utilization reported in
     area.                                     alone; specification Section  ``make narrow-checks``
                                               16.1, release notes and       (checks-n16); the released
                                               README state it.              configurations' checks in
                                                                             signoff-17.
N3   Placing the north and south     Serious   ``narrow/pins.tcl`` moves     [frozen] ports and pin
     pins by connectivity would                release 1.0's pins by group   order (signoff-n2) and its
     permute release 1.0's order.              and checks every edge's       planted fault of two
                                               order before global           swapped pins; the order
                                               placement.                    check in every layout run.
N4   No layout meets a gate of no    Serious   Detailed routing starts with  ``make narrow-gates`` and
     global-route overflow.                    placed setup within 50 ps     the attempts of the record
                                               and at most 9 tracks, each    (n14: -29.9 ps, 4 tracks
                                               at a macro pin edge; the      at pin edges); routing and
                                               sample channel keeps 12 um.   DRC clean in signoff-n2.
N5   A missed width would fail the   Minor     The plan states the case.     Not needed: the width is
     release bars on a goal that                                             190.458 um and the die
     cannot be a 'tool:' row.                                                26,689 um2 (signoff-n2).
===  ==============================  ========  ============================  ============================
