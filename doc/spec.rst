..
   ============================================================================
   spec.rst
   Correlator bank specification
   ============================================================================

========================================
FLUKE-CORR Correlator Bank Specification
========================================


1 Design
========

FLUKE-CORR is one correlator bank of the coherent lidar receiver and serves
two pixels. For each 256-sample code period of each pixel it takes a forward
FFT, multiplies the spectrum by the conjugated code spectrum at eight Doppler
shifts, transforms each product back, accumulates the power of each lag over
an integration of 1 to 256 periods and reports the peak of each pixel with
its two neighboring lags. The bank is the flat ASAP7 macro ``fluke_corr``. It
holds nine SRAM macros and is timed at 1.0 GHz at SS (0.63 V, 100 C), with
hold also closed at FF. The plan estimated about 50,000 placed cells. The
signed-off layout has 40,953 at four lanes (run signoff-6), and four lanes
stand because two would double the length of each pass (below). A 257-bit feedthrough bus
from the upstream banks crosses it with two register stages.

The transform engine and the power lanes handle ``LANES`` = 4 complex points
per cycle. One two-pixel code period must take at most 6,144 cycles on average
in a sustained workload at full input rate. The parameter is fixed at 4 and no
other value is built. Any other value stops elaboration with a message. Three lanes do not divide the four-point words, and two
lanes would double the length of each pass, which by the budget of Section 4.3
gives about 11,600 cycles a period.

The names below are used by the constraints, the layout scripts and the
sign-off limits.

================  ==========================================================
Item              Name
================  ==========================================================
Level             ``fluke_corr``, flat, no hardened partitions
Core clock        ``core_clk`` on port ``clk``, 1.0 ns in mode ``func``,
                  10 ns in mode ``shift``
Ring clock        ``ring_clk`` on port ``ring_clk``, 10 ns, asynchronous to
                  the core
Resets            ``rst_n`` (core) and ``ring_rst_n`` (ring), active low
Modes             ``func``, ``shift`` (``scan_en`` = 1, ``test_mode``
                  = 1) and ``capture`` (``scan_en`` = 0, ``test_mode`` =
                  1, clocks at their ``func`` periods)
================  ==========================================================

The ports and the register map are given in the FLUKE-CORR Interface
Specification.


2 Data Flow
===========

Samples arrive as beats of four complex samples and are written into the
sample store. Forward pass 0 reads them, passes 0 to 2 work in place in the
working store, and pass 3 writes the spectrum in natural bin order into the
spectrum store. For each Doppler bin a multiply pass reads the spectrum and
the code store and writes the product into the working store, three inverse
passes work in place, and the last inverse pass feeds the power and
accumulate lanes without writing back. In the last period of an integration
the peak search watches the accumulated values, reads the neighbors of each
peak and hands two detections to the output stream.

The bank contains the units in the following table, one module per file. The
SRAMs, clock gates and synchronizers sit behind wrappers.

================================  ===================  ========================================
Instance                          Module               Function
================================  ===================  ========================================
``u_capture``                     ``fc_capture``       Beat framing per pixel, sample
                                                       placement, sample store writes
``u_engine``                      ``fc_engine``        Pass sequencer, address generators,
                                                       transposers, radix-4 butterfly, scaling,
                                                       four complex 16 x 16 multipliers,
                                                       twiddle table, code select
``u_lane0`` to ``u_lane3``        ``fc_lane``          Power and accumulate, one per engine
                                                       lane, each with one accumulator
                                                       macro
``u_peak``                        ``fc_peak_search``   Running maximum, neighbor reads,
                                                       two-entry detection buffer
``u_ring``                        ``fc_ring_node``     Ring byte parsing and forwarding,
                                                       request side of the register handshake
``u_regs``                        ``fc_regfile``       Control and status registers, code
                                                       loader
``u_ft``                          ``fc_feedthrough``   Two register stages, no reset
``u_core_rst``, ``u_ring_rst``    ``fc_reset_sync``    Reset synchronizers
``u_eng_cg``, ``u_lane_cg``       ``fc_clock_gate``    Clock gates of the engine and the lanes
================================  ===================  ========================================


3 Number Formats
================

The rules of this section define the results bit for bit. The Python model
follows them and the testbench compares all detections with it.

3.1 Word Packing
----------------

A complex value is two 16-bit two's complement components packed as
``{im[15:0], re[15:0]}``, with the real part in the low half. A 128-bit data
word holds lanes 0 to 3, lane l in bits 32l+31 to 32l. A 256-bit code word
holds slots 0 to 7 in the same way. In the formulas below ``>>`` is an
arithmetic shift (floor) and ``sat16(x)`` clamps x to the range -32768 to
32767.

3.2 Sample Placement
--------------------

A beat on ``smp_tdata`` carries four samples, laid out as the following table
gives for sample i = 0 to 3.

=================  ==========================================
Bits               Content
=================  ==========================================
24i+11 to 24i      I of sample i, 12-bit signed, real part
24i+23 to 24i+12   Q of sample i, 12-bit signed, imaginary part
=================  ==========================================

Each component becomes ``v16 = sign_extend(v12) << 3``, so the sample lies in
bits 14 to 3, bit 15 repeats the sign and bits 2 to 0 are zero. The guard bit
keeps the butterfly from overflowing, and the three low bits keep a weak
return above the power LSB after eight passes of 1/4. Beat b (0 to 63) of a
pixel's period carries samples 4b to 4b+3, and sample n is stored in word
n >> 2, lane n & 3.

3.3 Transform Passes
--------------------

A 256-point transform is radix-4 decimation in frequency in four passes,
s = 0 to 3. With the point index written in base-4 digits as
n = 64 d3 + 16 d2 + 4 d1 + d0, pass s combines the four points that differ
only in digit d(3-s). They lie S = 4^(3-s) apart and share p = n mod S. Input
x_m is the point whose digit has the value m. A butterfly takes three
steps in this order.

1. The butterfly is computed at full precision (18 bits). The inverse form
   swaps y1 and y3, where (-j)(a + jb) = b - ja and (+j)(a + jb) = -b + ja.

   ::

      y0 = x0 +   x1 + x2 +   x3
      y1 = x0 - j x1 - x2 + j x3
      y2 = x0 -   x1 + x2 -   x3
      y3 = x0 + j x1 - x2 - j x3

2. Each component is scaled by 1/4 with round half up and saturation,
   ``z = sat16((y + 2) >> 2)``.

3. Output q is multiplied by the twiddle W(e) with e = q p 4^s, so
   0 <= e <= 189. When e = 0 the value passes unchanged, because W^0 is exact
   unity and no multiply is made. Otherwise the two exact products of each
   component are summed to 33 bits and rounded once.

   ::

      re = sat16((zr wr - zi wi + 16384) >> 15)
      im = sat16((zr wi + zi wr + 16384) >> 15)

Output q is written back to the point whose digit d(3-s) equals q. The
twiddle table holds Q1.15 values, where ``clamp`` limits to -32768 to 32767.

::

   wr = clamp(floor( 32768 cos(2 pi e / 256) + 0.5))
   wi = clamp(floor(-32768 sin(2 pi e / 256) + 0.5))    forward
   wi = clamp(floor( 32768 sin(2 pi e / 256) + 0.5))    inverse

Note that the inverse W(64) is therefore (0, 32767) and not exactly j.

After pass 3, position n = (d3 d2 d1 d0) holds bin or lag
k = 64 d0 + 16 d1 + 4 d2 + d3. The forward transform reads the samples in
natural order, and its last pass writes the spectrum store in natural order,
bin k in word k >> 2, lane k & 3. The inverse transform reads the product in
natural order. Each transform scales by 1/256 in total.

3.4 Spectral Multiply and Doppler Shift
---------------------------------------

Software loads the code spectrum C[b], b = 0 to 255, in Q1.15 through the
register ring. Doppler bin d = 0 to 7 shifts the code spectrum by d - 4 bins,
and the multiply pass forms, without scaling,

::

   P_d[k] = X[k] conj(C[(k - d + 4) mod 256])
   re = sat16((xr cr + xi ci + 16384) >> 15)
   im = sat16((xi cr - xr ci + 16384) >> 15)

Code word w holds bins 4w to 4w+7 (mod 256) in slots 0 to 7, so each bin is
stored twice, in word b >> 2 at slot b & 3 and in word ((b >> 2) - 1) mod 64
at slot (b & 3) + 4. For spectrum word w (bins 4w to 4w+3) the four code bins
start at b = 4w + 4 - d and are read from code word floor(b / 4) mod 64,
slots (b mod 4) to (b mod 4) + 3, so one read serves all four lanes.

3.5 Power and Accumulation
--------------------------

Each output of inverse pass 3 gives the power

::

   pw = (re^2 + im^2) >> 8

which is bits 31 to 8 of the unsigned sum, 24 bits wide and at most 2^23. The
accumulator acc[pixel][d][lag] is 32-bit unsigned. In the first period of an
integration acc = pw, and in each later period acc = min(acc + pw, 2^32 - 1).
An integration is INTEG + 1 consecutive periods. The first starts with the
first period after enable rises, and each further one with the period after
the last period of the one before. Legal traffic cannot saturate, since 256
periods of at most 2^23 sum to at most 2^31, but the saturation is built and
tested in the accumulate lane's unit testbench.

3.6 Peak Search
---------------

Over the last period of an integration the peak search keeps, for each
pixel, the largest acc over all Doppler bins and lags. Between equal values
the lowest Doppler bin wins and then the lowest lag, whatever the order in
which the lanes deliver them. The neighbors are acc at (lag - 1) mod 256 and
(lag + 1) mod 256 of the same pixel and Doppler bin, so lag 0 has lag 255
below it and lag 255 has lag 0 above it.

3.7 Detection Word
------------------

Each detection is one 128-bit word on ``det_tdata``, laid out as the
following table gives.

==========  ================================================
Bits        Field
==========  ================================================
31:0        Peak power (acc)
63:32       acc at (lag - 1) mod 256
95:64       acc at (lag + 1) mod 256
103:96      Lag
106:104     Doppler bin d (shift d - 4)
107         Pixel
108         Above threshold: peak power >= THRESHOLD (release
            1.1), zero in release 1.0
111:109     Zero
127:112     Integration sequence number
==========  ================================================

The threshold flag and the instant of its compare are given in the
FLUKE-CORR Interface Specification, Section 6.5.

The sequence number is 0 for the first integration after enable rises and
counts up by one per integration, modulo 65536. An integration gives two
detections, pixel 0 first.


4 Schedule and Throughput
=========================

4.1 Period Start
----------------

A period starts when all of the following hold:

- Each pixel holds a complete stored period, and the oldest of each is taken.
- Enable is 1 and no stop is pending.
- The previous period has drained.
- The peak search holds no detections that wait for the output buffer.

A period starts at the clk edge after the edge that takes the beat which
completes its pair, if the other conditions hold then. For the last period
of an integration, the compare edge (FLUKE-CORR Interface Specification,
Section 6.5) falls 5,675 edges after that beat. The next period can start
5,682 edges after a period starts, which is 8 edges after the compare edge
of a last period. Each capture write that falls in forward pass 0 delays
the compare edge and the next start by one cycle.

The output buffer holds two detections. When the last period of an
integration ends while the buffer is not empty, the peak search keeps the new
peaks and the next period waits until the buffer has taken them.

4.2 Pass Order
--------------

A period runs forward passes 0 to 3 with the pixels alternating (8 passes),
then for d = 0 to 7 the passes mult P0, mult P1, inv0 P0, inv0 P1, and so on
to inv3 P0, inv3 P1. A pass issues 64 reads, one word a cycle, plus any
bubbles, and writes in place. Because the pixels alternate pass by pass, the
last write of a pass has 64 cycles to land before the same pixel's next pass
reads it, so the engine pipeline from read issue to write must be shorter
than 64 cycles.

During inverse pass 3 of (pixel, d), lane j receives lag 64j + c in cycle c,
for c = 0 to 63 in ascending order with no gap, and the four lanes move in
step. Pass 3 combines the four points of one word, so word w of the working
store, read when c is w with its three base-4 digits reversed, gives lags c,
64 + c, 128 + c and 192 + c. A gap between two last inverse passes must be
zero or at least two cycles, because a one-cycle gap puts the next
read of a lane in the cycle of its last write (Section 6).

4.3 Cycle Budget
----------------

The cycles of one two-pixel period add up as the following table gives.

========================================================  ============
Item                                                      Cycles
========================================================  ============
Forward passes, 2 pixels x 4 passes x 64                  512
Doppler passes, 8 bins x 2 pixels x 5 passes x 64         5,120
Spectrum store turnaround after the last forward pass     16
Capture writes that take the sample store from forward    at most 128
pass 0, with every period framed correctly
Drain, neighbor reads and start of the next period        34
Total                                                     at most 5,810
========================================================  ============

The total leaves 334 cycles (5%) against the limit of Section 1. The
turnaround is the engine pipeline depth, because the multiply passes read the
single-port spectrum store only after the last forward writes have landed.
Capture writes at most 128 words a period when every period is framed
correctly. Each beat of a stored period that ends early or misses its
``smp_tlast`` is written as well, and costs a cycle where it falls in
forward pass 0.


5 Memories
==========

5.1 Macros
----------

The nine macros are the kit's ``fake*`` views, which have a typical timing
view only, so all figures that rest on them are estimates. Their use is
given in the following table.

================================  ==================  ============  =====  ============================
Instance                          Macro               Size (um)     Ports  Content
================================  ==================  ============  =====  ============================
``u_smp_mem``                     fakeram_256x128     16.72 x 84.0  1RW    Samples, 2 halves x 2 pixels
                                                                           x 64 words
``u_spec_mem``                    fakeram_256x128     16.72 x 84.0  1RW    Spectra, 2 pixels x 64 words
``u_ws_mem0``, ``u_ws_mem1``      fakeregfile_128x64  8.36 x 33.6   1R1W   Working store, side by side
                                                                           as one 128-bit word, 2
                                                                           pixels x 64 words
``u_code_mem``                    fakeram7_64x256     33.25 x 46.8  1RW    Code spectrum twice
``u_acc_mem0`` to ``u_acc_mem3``  fakeram_256x128     16.72 x 84.0  1RW    Accumulators of lane j, 2
                                                                           pixels x 8 Doppler bins x 64
                                                                           lags
================================  ==================  ============  =====  ============================

The kit's behavioral models of fakeregfile_128x64 and fakeram7_64x256 do not
match their LEF pins, so the project has its own models of both. In the
working store a read of the address written in the same cycle returns the old
data. The single-port macros give read data in the cycle after a read and
hold no valid data after a cycle without one.

5.2 Address Layout
------------------

The stores are addressed as the following table gives, where c is the lag
index within a lane (lag = 64j + c).

================  ================================  ================================
Store             Address                           Word content
================  ================================  ================================
Sample            half x 128 + pixel x 64 + w       Samples 4w to 4w+3
Spectrum          one 64-word vector per pixel      Bins 4w to 4w+3
Working           pixel x 64 + w, u_ws_mem0         Points 4w to 4w+3
                  holds bits 63:0 and u_ws_mem1
                  bits 127:64
Code              w                                 Bins 4w to 4w+7, mod 256
Accumulator j     pixel x 128 + d x 16 + (c >> 2)   Four accumulators, field c & 3
                                                    in bits 32f+31 to 32f
================  ================================  ================================

5.3 Port Sharing
----------------

Each single-port store has one user at a time, by the following rules. The
outcome wherever two requests meet is given in the FLUKE-CORR Interface
Specification, Section 7.

- The sample store is written by capture and read by forward pass 0. A
  capture write takes the port, and the pass repeats its read in the next
  cycle.
- The spectrum store is written by the last forward pass and read by the
  multiply passes, which start only after those writes have landed.
- The code store is read by the engine while STATUS.idle is 0 and written by
  the code loader only while STATUS.idle is 1. The port is switched by the
  idle bit.
- Each accumulator macro is read and written by its lane. The peak
  search's neighbor reads fall after inverse pass 3 of pixel 1, d = 7, when
  no lane uses the macros, and the next period does not start before they
  end.


6 Accumulate Loop
=================

Each lane adds 24-bit powers into 32-bit accumulators held four to a word.
The four lags of one word arrive in four consecutive cycles, so the word is
read once, updated four times in one add stage and written once. The loop is
fixed at five cycles from read issue to write-back. The table below follows
word m of a lane, whose first field reaches the add stage in cycle t.

=======  ======================  =============================================
Cycle    Accumulator port        Add stage
=======  ======================  =============================================
t-1      Read word m             Field 3 of word m-1
t        Write word m-1          Field 0 of word m: old word from the SRAM, or
                                 zero in the first period of an integration
t+1      Idle                    Field 1: old word from the add stage's word
                                 register (distance 1)
t+2      Idle                    Field 2: from the word register (distance 2)
t+3      Read word m+1           Field 3: from the word register (distance 3)
t+4      Write word m            Field 0 of word m+1
=======  ======================  =============================================

In the add stage one cycle holds the forwarding select, the field select, the
32-bit saturating add and the merge of the field into the word register. Reads
fall in cycles t-1 + 4k and writes in t + 4k, so a read and a write do not
meet on the single port. A distance is counted in values from the producer to
the consumer of a word, so field f takes the results of fields 0 to f-1 at
distances f to 1, all from the word register. Forwarding is present at
distances 1, 2 and 3 and absent at 4 and beyond. The select depends on the
position of the value in its word (c & 3) and not on an address compare. A
value at distance 4 or more from its producer belongs to another word in legal
traffic and reads the SRAM. If the same word came back in the next group, its
read would fall one cycle before the write of the previous group and would
return the word without that group's updates. The lane does not stall.

The accumulate lane's unit testbench proves each forwarding distance present
or absent by value and by the absence of stalls, as in Functional and Timing
Validation of Partially Bypassed Processor Pipelines, section "Fault models
for partial bypassing". It also drives the saturation, which legal traffic
cannot reach.


7 Clocks and Clock Gates
========================

The core clock enters at ``clk`` on the north edge. It drives the ungated
registers directly, the engine datapath through the gate ``u_eng_cg``
(``eng_clk``) and the power and accumulate lanes through ``u_lane_cg``
(``lane_clk``). Each gate is an integrated clock gate whose test enable is
``scan_en``. Its enable is formed from registers on the ungated clock (the
engine's busy flag, the lanes' pass counter, the neighbor-read flag and the
synchronized reset) through a few gates, and the gate's own latch holds it
over the high phase of the clock, so a glitch of that logic never reaches the
gated clock. The gates are open as the
following table gives.

==============  =============================================================
Gate            Open
==============  =============================================================
``u_eng_cg``    While a pass or its drain is in progress
``u_lane_cg``   From the first value of a last inverse pass to the end of
                the lanes' pipeline, and during the neighbor reads
Both            While the synchronized core reset is asserted, and while
                ``scan_en`` is 1
==============  =============================================================

In verification a gate is closed in a cycle in which its clock has no edge.
With ``scan_en`` at 0, both gates must be closed from 8 cycles after a core
reset, or after a read that returns STATUS.idle = 1, until the next write of
1 to CTRL.enable, in every cycle that follows 64 cycles of ``det_tvalid``
low. Both must have an edge in every cycle from the eighth cycle of a core
reset.

The ring clock enters at ``ring_clk`` on the north edge and has no gates.
Three signals cross between the domains, each through a two-flop
synchronizer: the access request (ring to core), the acknowledge (core to
ring) and the synchronized core reset (core to ring). The address, write
flag, write data, read data and status of an access need none, because the
sending side holds them stable while its level is asserted.

Each clock tree must keep its register skew within 60 ps at SS and FF, and
its insertion delay within 400 ps at SS. Skew is the spread of the late
arrival of the clock edge over the registers of one clock, and insertion
delay is the latest arrival at a register or SRAM clock pin. The project's
own clock check measures both on the routed layout.


8 Resets
========

8.1 Reset Scheme
----------------

Each reset is synchronized in its domain by two flip-flops on both
assertion and release. All functional flip-flops take the synchronized
reset synchronously or have none, because the kit's scan flip-flops have no
asynchronous reset. Datapath registers without reset are qualified by a
valid bit that has one. The raw ``rst_n`` also forces ``smp_tready`` and
``det_tvalid`` low through logic, so no beat is accepted and no detection
offered from the moment it falls. With ``test_mode`` = 1 the synchronizers
are bypassed and each reset follows its pin.

8.2 Minimum Lengths
-------------------

``rst_n`` must stay low for at least 32 clk cycles. The ring node has to see
the core reset through a two-flop synchronizer to fail an outstanding
access, and three ring cycles (30 clk cycles) make that certain. The core's
synchronizer adds two cycles. The gated pipelines clear well within this
time, because both gates are open for the whole reset and the control
flip-flops reset at the first edge.

``ring_rst_n`` must stay low for at least 4 ring_clk cycles, two for its
synchronizer, one for the node's registers to take their reset values and one
for the unknown phase of the assertion.

8.3 Reset of One Domain
-----------------------

A reset of one domain alone has the effects given in the following table.
The ports' behavior on either side of a reset is in the FLUKE-CORR Interface
Specification, Section 8.

====================  ========================================================
Reset                 Effect
====================  ========================================================
``rst_n`` alone       All core registers return to their reset values, so
                      CTRL.enable is 0 and STATUS.idle is 1. Stored samples,
                      the integration and detections not yet transferred are
                      lost. The code store keeps its contents, and the
                      feedthrough keeps running. The ring node answers every
                      request with status 10 and fails an outstanding access
                      with status 10.
``ring_rst_n`` alone  The ring node returns to its idle state and drops any
                      packet that passes through it. The core keeps running
                      with its registers. An access already requested may be
                      performed with its response lost.
====================  ========================================================


9 Scan
======

The design has full scan in 20 chains, stitched by location after the first
global placement. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 18 hold the core's flip-flops, balanced to within a few
flip-flops, and shift on ``clk``. Chain 19 holds the ring domain's flip-flops
and shifts on ``ring_clk``. The layout of run flow-5 has 6,359 core and 82
ring flip-flops in the chains. Each chain stays in one clock domain. The
reset synchronizers' flip-flops are kept out of the chains, and no chain ends
on a synchronizer's first stage.

In mode ``shift`` both clocks run at 10 ns, ``scan_en`` = 1 opens both clock
gates and ``test_mode`` = 1 bypasses the reset synchronizers. The kit's scan
flip-flop has only an inverted output, so every stage of a chain inverts the
shifted data. The scan ports are declared in the RTL with the outputs tied
low.

Mode ``capture`` is the launch and capture of transition-delay patterns,
launched off capture, from revision 3.1 on. The chains are loaded and
unloaded in mode ``shift``. Between them ``scan_en`` is 0, so every scan
flip-flop takes its functional input and the clock gates follow their
functional enables, and ``test_mode`` stays 1. Two pulses of ``clk`` at its
functional period launch and capture. Both reset pins are held at 1
throughout, because with the synchronizers bypassed either pin would
otherwise reach its domain's synchronous resets within the cycle. A reset
pulse of a stuck-at pattern is applied at the shift rate only. The mode is
timed with both clocks at their functional periods and uncertainties, the
port budgets of Section 12.2 and the crossing bound of Section 12.3.
``scan_en`` is held by case analysis in every timed mode and must settle
within one dead cycle at the shift rate.


10 Floorplan
============

10.1 Outline
------------

The die is a rectangle of 1.6 to 1 with the long side east to west, at 53%
utilization of the core by cells and macros. The outline was derived from the
plan's estimate and then fixed from the measured area of the synthesized
netlist at RTL freeze, as the following table gives. The macro figures come
from the LEF.

=================================================  ================  ================
Item                                               Planned (um2)     Measured (um2)
=================================================  ================  ================
Six fakeram_256x128, 16.72 x 84.0                  8,426.9           8,426.9
One fakeram7_64x256, 33.25 x 46.8                  1,556.1           1,556.1
Two fakeregfile_128x64, 8.36 x 33.6                561.8             561.8
Standard cells and taps at the floorplan           about 6,300       5,351
Core at 53%                                        about 31,780      29,863
=================================================  ================  ================

The measured core is 219.9 x 135.8 um inside a die of 224.2 x 140.1 um
(53.2% at the floorplan of run flow-5). Timing repair, hold buffers and the
clock tree take the routed utilization to 55.7%. The floorplan sets this
outline as fixed figures and stops when cells, taps and macros would need
more than 56% of the core, so a later netlist cannot move the outline. The south macro row is 84 um tall,
which leaves a north band of about 50 um, enough for the 46.8 um code store
with its halos.

10.2 Macro Placement
--------------------

The arrangement below is not to scale.

::

    N  ring, clocks, resets                                     N  detections
    +----+-----------+--------+-------------------------------+----------+----+
    | FT |  capture, |  code  |      engine, lane slices      |   peak   | FT |
    | 1  | ring node,| store  |      0 to 3, west to east     |  search  | 2  |
    |    | registers | pins E |                               |          |    |
    |    +-----+----+-----+----+-----+-----+-----+-----+-----+-----+-----+    |
    |    | smp |    | spec|    |  ws | acc0|lanes| acc1| acc2|lanes| acc3|    |
    |    | pins| ch | pins| ch | 0, 1| pins| 0, 1| pins| pins| 2, 3| pins|    |
    |    |  E  |    |  W  |    | pins|  E  |     |  W  |  E  |     |  W  |    |
    |    |     |    |     |    |  W  |     |     |     |     |     |     |    |
    +----+-----+----+-----+----+-----+-----+-----+-----+-----+-----+-----+----+
                                   S  scan ports

The 256 x 128 macros and the working store stand in one row flush with the
south core edge, because they are 84 um tall and the north band is kept for
the engine. Each macro faces its pins, which the LEF puts on one side, to the
logic that uses it. The accumulator macros stand in facing pairs around a 14
um channel that holds two lanes, so each lane is next to its macro. The
working store stands between the spectrum store and the lanes, under the
engine. The code store is in the north band with its pins toward the
multipliers. Macros are placed in R0 or MY only, on the placement grid, with
halos of at least 2 um. The layout scripts find the macros by instance name.

10.3 Feedthrough
----------------

The feedthrough pins are on M6 at the west and east edges, within the height
of the south macro row, and the bus runs straight across on M6 over the
macros, which block only M1 to M4. Its 257 wires take 16.4 um of the row's
84 um at the M6 pitch of 64 nm. The first register stage stands in a column
at the west edge and the second in a column at the east edge, so both port
paths are short and the path between the stages has a full cycle. Repeaters,
where needed, stand in the channels between the macros.

10.4 Bit Slices
---------------

The pipeline registers of the engine and the lanes are placed by script in
bit slices, one slice per lane, ordered by bit from west to east, and the
logic is placed around them. On the routed database no scripted register may
lie outside its slice.

The scripted registers are the engine's word registers, operands, butterfly
terms and outputs, the multipliers' partial products and results, and each
lane's pipeline and accumulator word (``flow/slice_map.tcl``). The input and
output transposers are not scripted. Each of their elements connects a word
of one lane to a word of another, so no single lane's slice suits it, and
placed in the slices by row they spread the 4 x 4 word crossbar over the
whole engine band, where the global route overflowed.


11 Power Grid
=============

Signals use M1 to M7, and M8 and M9 carry only power. The grid is built as the
following table gives, and the block's supply pins (VDD, VSS) are its M9
straps.

==========  ===============================================================
Layer       Use
==========  ===============================================================
M1, M2      Standard cell rails
M5          Vertical straps, which also cross each macro to meet its M4
            supply pins
M8, M9      Straps, power only
==========  ===============================================================

Static IR drop at the typical corner must stay within 3% on each rail, which
is 21 mV at 0.7 V, measured from the M9 pins. For the analysis each 256 x 128
macro draws 3 mW, the 64 x 256 macro 4 mW and each 128 x 64 macro 2 mW,
26 mW in all. These powers are estimates, because the macro views are
typical-only stand-ins. The cells' power comes from the activity of the
sustained workload.


12 Timing Budgets
=================

12.1 Core Paths
---------------

A register path on the core clock has 970 ps, the period less 30 ps of setup
uncertainty. Hold is closed at SS and FF with 8 ps of uncertainty. SLVT cells
may make up at most 32% of all cells.

The accumulate add path of Section 6 is the tightest in the design. Its
budget is derived in the following table.

=====================================================  ============
Item                                                   ps
=====================================================  ============
Period less setup uncertainty                          970
SRAM clock to output (typical view, estimate)          218
Setup of the word register (RVT, SS)                   about 25
Left for the forwarding select, field select,          about 727
32-bit saturating add, merge and wires
=====================================================  ============

The whole path was estimated at about 970 ps in RVT, which leaves no margin,
so it needs a fast adder structure and low-threshold cells. Each SRAM input
needs 50 ps of hold in the typical view, about one buffer at FF for each of
the 1,380 data and control inputs, and the 50,000-cell estimate includes them.

The feedthrough path between its two stages has the full 970 ps for about
220 um of M6.

12.2 Ports
----------

The external delays of the ports (FLUKE-CORR Interface Specification,
Section 1) leave the share inside the block given in the following table,
from the clock edge at the port to the register, or from the register to the
port. Clock latency to a port register adds to an input's share and comes out
of an output's share, so the port registers stand next to their pins and take
a latency near the tree's mean.

=============================  ==============  ==============
Ports                          External (ps)   Inside (ps)
=============================  ==============  ==============
``smp_*`` in, ``smp_tready``   400             570
``ft_in``, ``ft_out``          450             520
``det_*`` out, ``det_tready``  550             420
Ring ports                     4,000           5,970
Scan ports (shift)             4,000           5,970
=============================  ==============  ==============

With a clock latency of about 150 ps and a clock-to-output of about 90 ps at
SS, a detection output keeps about 180 ps for its wire to the north edge.
The detection ports are therefore registered at the north edge, and
``det_tready`` drives little more than the load enable of the output buffer.

12.3 Crossings and Resets
-------------------------

The paths between the clock domains and the paths from the raw reset pins are
held to a maximum delay of 1.0 ns without clock latency, so that the held
data of an access settles before its synchronized level arrives. Their hold
is not checked, because the data of a crossing is held stable for at least
two cycles of the receiving clock before it is used.


13 Verification
===============

This specification and the bit-exact Python model come before the RTL. The
model writes the stimulus and the expected detections into ``tests/cases/``,
and the self-checking top-level testbench, written from this specification by
someone other than the RTL's author, reads them. Its sustained workload
measures the mean cycles per two-pixel period against the limit of Section 1
and gives the activity for the power analysis. Its other runs and the unit
testbenches cover the findings of the FLUKE-CORR Design Review, which names
the run for each.


14 Release 2.0: 1.1 GHz Grade
=============================

This section is revision 2.0 of the specification. Sections 1 to 13 state
releases 1.0 and 1.1 and stay as they are; where this section states a
figure of the grade, it applies to release 2.0 only. Release 2.1 changes
only the grade's testbench (Section 14.3); its design, layout and interface
are release 2.0's.

14.1 Scope
----------

Release 2.0 is a faster grade of the same bank. It has release 1.1's
function (the THRESHOLD register and the detection flag of bit 108),
release 1.0's ports, pins, pin order and outline, the same nine SRAM
macros and every target of Sections 1 to 13, and is timed with ``core_clk``
at 0.909 ns (1.1 GHz) at SS (0.63 V, 100 C), with hold also closed at FF.
Its sign-off configuration is ``fluke_corr_1100``. The setup and hold
uncertainties (30 ps and 8 ps), the derates and the port budgets in
picoseconds are those of releases 1.0 and 1.1. The ring clock and scan
shift stay at 10 ns, so the core clock runs 11 cycles in one ring cycle
(9.999 ns); the two clocks are asynchronous, as before.

14.2 Timing Budgets
-------------------

A register path on the core clock has 879 ps, the period less 30 ps of
setup uncertainty. The ports keep their external delays in picoseconds,
which leave the shares inside the block in the following table.

=============================  ==============  ==============
Ports                          External (ps)   Inside (ps)
=============================  ==============  ==============
``smp_*`` in, ``smp_tready``   400             479
``ft_in``, ``ft_out``          450             429
``det_*`` out, ``det_tready``  550             329
Ring ports                     4,000           5,970
Scan ports (shift)             4,000           5,970
=============================  ==============  ==============

Two port paths have no register. ``smp_tid`` to ``smp_tready`` selects the
ready of the addressed pixel and has 909 - 30 - 400 - 400 = 79 ps inside the
block. ``rst_n`` to ``smp_tready`` and ``det_tvalid`` forces both low from
the moment the pin falls (Section 8.1); it keeps the absolute bound of
1.0 ns of Section 12.3 less the output's budget, counted from the mean
clock arrival at the registers, as in releases 1.0 and 1.1. The crossings
keep the same 1.0 ns bound, which does not scale with the period.

14.3 Minimum Reset Lengths
--------------------------

At 0.909 ns the 32 clk cycles of Section 8.2 are 29.1 ns, less than the
three ring cycles (30 ns) that the ring node needs to see the core reset.
In release 2.0 ``rst_n`` must therefore stay low for at least 36 clk
cycles (32.7 ns): 34 cycles for three ring cycles, and two for the core's
synchronizer. ``ring_rst_n`` keeps its minimum of 4 ring_clk cycles.

From release 2.1 the grade's testbench holds every core reset for the
minimum at the run's period, 36 clk cycles at 0.909 ns (32 at 1.0 ns), in
its initial reset, its resets runs (alone and together with the ring reset,
from a random start state and in each core cycle of a register access
between the clocks) and its threshold run, and the four-state reset check
holds the grade's RTL and routed netlist in reset for the same 36 cycles.
Release 2.0's testbench used 32 cycles at 0.909 ns.

14.4 Throughput and Power
-------------------------

The schedule is unchanged in cycles: the sustained workload takes 5,683
cycles per two-pixel period against the limit of 6,144 (Section 1), which
is 5.17 us at 0.909 ns. Power on the sustained workload at 0.909 ns, with
the stated 26 mW of the SRAMs of Section 11, must stay within 74 mW; the
grade's sign-off measures it (README, release 2.0). Static IR drop keeps
the limit of Section 11.


15 Release 3.0: Low-Power Bank
==============================

This section is revision 3.0 of the specification. It states the low-power
bank, configuration ``fluke_corr_lp``, a derivative of release 1.1 at
1.0 ns. Sections 1 to 13 apply to it unchanged except where this section
says otherwise, and releases 1.0, 1.1, 2.0 and 2.1 stay as they are.

15.1 Scope
----------

The derivative has release 1.1's function, ports, pins, pin order, outline,
cycle timing and results, so its abstract is release 1.0's and a period
still takes 5,683 cycles. It differs only in the clocks of the nine SRAM
macros. Each macro view draws 1.345 pJ on every edge of each clock pin, with
or without an access, and seven of the eleven clock pins of release 1.1 run
on the ungated core clock.

15.2 Memory Clock Gates
-----------------------

Every macro clock pin has an integrated clock gate of its own in the macro's
wrapper, eleven in all. A gate is open in exactly the cycles in which its
port is accessed, as the following table gives, while the synchronized core
reset is asserted, and while ``scan_en`` is 1 (its test enable).

============================================  =========  ============  =========
Gate                                          Macro pin  Clock in      Open with
============================================  =========  ============  =========
``u_smp_mem.u_cg``                            ``clk``    core clock    ``ce``
``u_spec_mem.u_cg``                           ``clk``    core clock    ``ce``
``u_code_mem.u_cg``                           ``clk``    core clock    ``ce``
``u_ws_mem0.u_wr_cg``, ``u_ws_mem1.u_wr_cg``  ``wclk``   core clock    ``wr_en``
``u_ws_mem0.u_rd_cg``, ``u_ws_mem1.u_rd_cg``  ``rclk``   core clock    ``rd_en``
``u_acc_mem0.u_cg`` to ``u_acc_mem3.u_cg``    ``clk``    ``lane_clk``  ``ce``
============================================  =========  ============  =========

Every chip, read and write enable is a register output on the gate's own
clock, or the OR or a select of two such outputs (sample store, code
store), so the enable has its setup to the clock edge at the gate, and the
gate's latch holds it over the high phase. No access moves. The accumulator gates stay behind the lanes' gate,
which is open for every accumulator access. The code loader's writes fall
while the bank is idle, so the code store's gate opens then, as its port
is accessed.

A single-port macro holds no valid read data after a cycle without a read
(Section 5.1), so no unit relies on data that a closed gate leaves on the
read port.

15.3 Clock Tree
---------------

A gate of ICGx1 cannot drive a macro clock pin of 25 fF within the slew
limit. Each memory gate therefore stands beside its macro's clock pin, is
fed where release 1.0 feeds that pin's strong buffer (the parent net of the
leaf buffer of the nearest register on the gate's clock), and drives the pin
through that buffer. The limits of Section 7 hold: register skew within
60 ps at SS and FF, insertion delay within 400 ps at SS with the SRAM clock
pins included, and clock-path slew within 80 ps at every corner. Skew is
counted over registers only.

15.4 Gating Check
-----------------

The engine and lane gates keep the rule of Section 7. A memory gate is
judged by access from the eighth cycle after a core reset ends: with
``scan_en`` at 0 it must have no edge in a cycle without an access of its
port, and an edge in every cycle with one.

15.5 Steady Window and Power
----------------------------

The steady window is that of the period figure: from the first beat of the
fourth pixel-0 period of the sustained workload to the first beat of the
twelfth, eight whole periods (45,464 ns at 1.0 ns). The testbench prints
its ends as ``FIGURE steady_from_ns`` and ``FIGURE steady_to_ns``, and power
is measured over it. Power over the steady window, with the stated 26 mW of
the SRAMs of Section 11, must stay within 67 mW. Static IR drop keeps the
limit of Section 11.


16 Release 4.0: Narrow Bank
===========================

This section is revision 4.0 of the specification. It states the narrow
bank, configuration ``fluke_corr_narrow``: the low-power bank of Section 15
in an outline of release 1.0's height and at most 190.5 um wide, so that the
chip's row of sixteen banks is about 0.5 mm shorter. Function, ports, pin
order, clocks, power and every limit of Section 15 apply unchanged. Only the
floorplan of Section 10 and the power grid's strap count of Section 11
differ, and releases 1.0 to 3.1 keep theirs.

16.1 Outline
------------

The narrow bank's outline replaces the rectangle of 1.6 to 1 at 53%
utilization of Section 10.1 for this configuration alone, at the chip's
request. Releases 1.0 to 3.1 keep that outline and their checks of it. The
die keeps release 1.0's height of 140.13 um and its 2.16 um core margins, and
its width is the largest whole number of placement sites within 190.5 um.
The locked limits hold its area to at most 26,700 um2. The long side still
runs east to west, at about 1.36 to 1.

=========================================  ==================  ==================
Item                                       Release 1.0         Narrow bank
=========================================  ==================  ==================
Die (um)                                   224.208 x 140.130   190.458 x 140.130
Die area (um2)                             31,418              26,689
Core (um)                                  219.888 x 135.810   186.138 x 135.810
Cells, taps and macros at the floorplan    53.2%               62.8%
Cells, taps and macros when routed         55.7%               66.2%
Macros in the south row (um of the row)    117.0 of 219.9      108.7 of 186.1
=========================================  ==================  ==================

Utilization is counted as in Section 10.1, with every flip-flop at its scan
twin's size, and the floorplan stops above 66%. The routed figures are
those of run flow-5 and of the narrow bank's layout n15, counted on the
DEF with the taps placed. Release 3.0's layout
(lp-1) needs about 5,400 um2 of cells and taps when placed and 6,200 um2
when routed, so the rows left beside the macros and their halos (about
11,800 um2) run at about half density after routing, against about 37% in
lp-1.

16.2 South Row
--------------

Each channel of the south row is sized from the cell area that its region
held in lp-1's placed layout, as measured by ``make narrow-regions``. The
two working-store halves stand in one column at the east end of the row,
one on the other with a halo pair between them, which frees 12 um of the
row. The row is given in the following table, west to east. A gap holds
only the two 2 um halos of the macros beside it.

=====================================  ==========  ===============================================
Item                                   Width (um)  Reason
=====================================  ==========  ===============================================
West edge channel                      6           feedthrough stage 1 in a 4 um column, with its
                                                   port and hold buffers
Sample store, MY (pins east)           16.72
Sample channel                         12          pins of the sample and spectrum stores, width
                                                   of release 3.0, which held its only overflow
Spectrum store, R0 (pins west)         16.72
Gap                                    4           backs of two stores
Accumulator 0, MY                      16.72
Lane channel 0 and 1                   19.23       the rest of the row, shared with lanes 2 and 3
Accumulator 1, R0                      16.72
Gap                                    4           backs of two stores
Accumulator 2, MY                      16.72
Lane channel 2 and 3                   19.23
Accumulator 3, R0                      16.72
Working-store channel                  6           pins of both working-store halves
Working store, two halves, R0          8.36        stacked, 33.6 um each with 4 um between
East edge channel                      7           feedthrough stage 2 in a 4 um column, 1 um clear
                                                   of the working store's halo
=====================================  ==========  ===============================================

The channel between the sample and spectrum stores must not be narrower than
12 um. Two stores back to back keep the full 4 um.

16.3 North Band
---------------

The code store stands flush with the north edge 8 um from the west core
edge, pins east toward the multipliers, so that the band east of it is
about 145 um wide, against 140 um in release 3.0. The control block (capture, ring
node and registers) fills the strip west of the code store and the top of
the sample channel. The bit slices of Section 10.4 are found from the macros'
places as before.

16.4 Pins
---------

Every pin keeps its edge and release 1.0's order along that edge, and the
ports are release 1.0's. The west pins keep release 1.0's layers, shapes and
positions, and the east pins keep their layers, shapes and heights and move
with the east edge, 33.75 um to the west, so that the feedthrough wires and
the sample routes between banks stay straight. The north and south pins are
moved from release 1.0's routed layout by groups, each by one offset on the
M5 track grid, which keeps each pin's rank on its edge and the pitch within
its group:

- the ring pins and ``rst_n`` over the control block, west of the code store;
- ``clk`` at the middle of the north edge;
- the detection pins with the east edge;
- sixteen scan inputs at the west corner, and ``scan_in[6]`` to
  ``scan_in[9]`` with the east edge;
- ``test_mode`` in the sample channel, and ``scan_en`` and the chain ends in
  the first lane channel.

The order along each edge is checked against release 1.0's before global
placement, and the [frozen] table of sign-off holds ports and pin order to
release 1.0's routed layout.

16.5 Power Grid
---------------

The grid keeps the layers, widths and pitches of Section 11, so the narrower
die has nine M9 strap pairs instead of ten. Static IR drop keeps the limit of
3% on each rail with the macro powers of Section 11.
