..
   ============================================================================
   interface.rst
   Ports, streams, register ring and registers
   ============================================================================

==================================
FLUKE-CORR Interface Specification
==================================


1 Ports
=======

The bank ``fluke_corr`` has the ports in the following table. The budget is
the delay taken outside the block, counted from the clock edge at the port,
in mode ``func`` unless marked. ``scan_en`` and ``test_mode`` are held
constant in each mode. The supplies VDD and VSS are the block's M9 straps.

==================  =====  ===  ========  ====  ============
Port                Width  Dir  Clock     Edge  Budget
==================  =====  ===  ========  ====  ============
``clk``             1      in             N
``ring_clk``        1      in             N
``rst_n``           1      in   async     N
``ring_rst_n``      1      in   async     N
``smp_tdata``       96     in   clk       W     400 ps
``smp_tvalid``      1      in   clk       W     400 ps
``smp_tlast``       1      in   clk       W     400 ps
``smp_tid``         1      in   clk       W     400 ps
``smp_tready``      1      out  clk       W     400 ps
``ft_in``           257    in   clk       W     450 ps
``ft_out``          257    out  clk       E     450 ps
``det_tdata``       128    out  clk       N     550 ps
``det_tvalid``      1      out  clk       N     550 ps
``det_tready``      1      in   clk       N     550 ps
``ring_in_data``    8      in   ring_clk  N     4 ns
``ring_in_valid``   1      in   ring_clk  N     4 ns
``ring_out_data``   8      out  ring_clk  N     4 ns
``ring_out_valid``  1      out  ring_clk  N     4 ns
``scan_in[18:0]``   19     in   clk       S     4 ns (shift)
``scan_in[19]``     1      in   ring_clk  S     4 ns (shift)
``scan_out[18:0]``  19     out  clk       S     4 ns (shift)
``scan_out[19]``    1      out  ring_clk  S     4 ns (shift)
``scan_en``         1      in   static    S
``test_mode``       1      in   static    S
==================  =====  ===  ========  ====  ============

The data formats on ``smp_tdata`` and ``det_tdata`` are given in the
FLUKE-CORR Correlator Bank Specification, Sections 3.2 and 3.7.


2 Sample Stream
===============

2.1 Transfers
-------------

The sample input is an AXI4-Stream slave. A beat is transferred at a rising
edge of ``clk`` at which ``smp_tvalid`` and ``smp_tready`` are both 1. The
source must hold ``smp_tdata``, ``smp_tlast`` and ``smp_tid`` stable while
``smp_tvalid`` is 1 and ``smp_tready`` is 0, and must not wait for
``smp_tready`` before it raises ``smp_tvalid``. ``smp_tid`` gives the pixel (0
or 1) and ``smp_tlast`` marks beat 63 of a pixel's period. The source can
interleave the beats of the two pixels in any order.

``smp_tready`` is 0 in two cases only. It is forced to 0 by logic while
``rst_n`` is 0 and stays 0 until the core reset ends (Section 8). It is also
0 while the offered beat is the first of a period of a pixel that has no
free half, unless the rule of Section 2.3 discards that period. A beat of a
pixel that has room is not held back by the other pixel. While
``smp_tvalid`` is 0, ``smp_tready`` is that of the pixel that ``smp_tid``
names.

2.2 Framing
-----------

Each pixel's beats are counted from 0 to 63 on their own, with the outcomes
in the following table. Discarded beats are still accepted.

==============================  ==============================================
Beats of one pixel              Outcome
==============================  ==============================================
``smp_tlast`` on beat 63        The period is complete.
``smp_tlast`` before beat 63    The partial period is discarded and the count
                                restarts at 0 with the pixel's next beat.
                                ERRORS.tlast_early is set.
Beat 63 without ``smp_tlast``   The period is discarded, and so is every
                                further beat of the pixel up to and including
                                the next one with ``smp_tlast``. The count
                                then restarts at 0. ERRORS.tlast_missing is
                                set.
==============================  ==============================================

After a core reset both counts are 0, so a source that restarts with the
bank loses nothing, and a source that continues in mid-period causes one
early-tlast discard.

2.3 Storage
-----------

Each pixel owns two halves of the sample store. A period is stored only if
CTRL.enable is 1 at its first beat. Otherwise its beats are accepted and
discarded, and framing is still tracked. A half becomes free when forward
pass 0 of that pixel has read it, or when the stored periods are discarded
after enable falls. The engine always takes the oldest complete period of
each pixel. When enable rises between the first beats of the two pixels'
periods, one pixel's first stored period is the one after the other's, and
the two pixels stay one period apart in all later pairings.

A pixel may start period n+2 only once the other pixel's period n is
complete. When the first beat of a pixel's period arrives while both its
halves hold complete periods that the engine has not read, the outcome
depends on the other pixel. If the other pixel has not completed its period
n, the whole new period is accepted and discarded and ERRORS.pixel_lead is
set. Otherwise ``smp_tready`` stays 0 until the engine frees a half.

A stall of this kind always ends, because either forward pass 0 is reading
a half of that pixel or both pixels hold a complete period and the next
period can start. When that period starts at the edge after the beat that
completes its pair (FLUKE-CORR Correlator Bank Specification, Section 4.1),
a stalled first beat of pixel 0 is taken at the 68th clk edge after that
beat, and one of pixel 1 64 edges later. Each capture write that falls in
forward pass 0 delays both by one cycle. A period that waits for the
detection buffer (Section 3) holds the stream in this way until the
detections are taken.


3 Detection Stream
==================

The detection output is an AXI4-Stream master without ``tlast``. A detection
is transferred at a rising edge of ``clk`` at which ``det_tvalid`` and
``det_tready`` are both 1, and ``det_tdata`` is held unchanged while
``det_tvalid`` is 1 and ``det_tready`` is 0. An integration gives two
detections, pixel 0 first, and each is sent once and in order.

The output buffer holds two detections. When the last period of an
integration ends while the buffer is not empty, the peak search keeps the
new peaks, the engine waits before its next period, and capture lowers
``smp_tready`` once its halves fill. No detection is ever dropped. ``det_tvalid`` is 0 while
``rst_n`` is 0, forced at once by logic.


4 Feedthrough
=============

``ft_out`` equals ``ft_in`` delayed by two rising edges of ``clk``. The bus
has no reset and no logic, and it keeps running through a core reset.


5 Register Ring
===============

5.1 Packets
-----------

Software reaches the registers through the chip's byte-wide register ring,
which loops from the master through all nodes and back. A packet is seven
bytes, each marked by ``ring_in_valid`` or ``ring_out_valid`` on a rising
``ring_clk`` edge, with gaps allowed between bytes. The bytes are given in
the following table.

======  ================================  ====================================
Byte    Request                           Response
======  ================================  ====================================
0       Header: bit 7 = 0, bit 6 write,   Header: bit 7 = 1, bit 6 write, bits
        bits 5 to 0 zero                  5 and 4 status, bits 3 to 0 zero
1       Hop count                         Zero
2       Register address                  Register address
3 to 6  Write data, least significant     Read data, or the write data echoed,
        byte first (any value in a read)  least significant byte first
======  ================================  ====================================

Nodes are addressed by position. A request's hop count is the number of
nodes that it passes before it reaches its target.

5.2 Forwarding
--------------

A request with a hop count other than 0 is forwarded with the count
decremented by one, and a response is forwarded unchanged. Each byte leaves
two ring cycles after it arrived, except the header. The header of every
packet, request or response, waits for byte 1 and leaves one ring cycle
after it arrives.

5.3 Own Requests
----------------

A request with hop count 0 is for this node. The node takes its seven bytes,
performs the access through the core handshake and replaces the request by
its response, with hop count 0 and the same write bit and address. The status
codes are given in the following table.

======  ========================================  ============================
Status  Meaning                                   Data
======  ========================================  ============================
00      Performed                                 Read data, or write data
01      No such register (address 0x07 or         Zero in a read, write data
        above, 0x06 or above in release 1.0),     in a write
        no effect
10      Core in reset, or the access failed       Zero in a read, write data
        because a core reset arrived              in a write
11      Overrun, a byte arrived while the node    As for the status that it
        held its request                          replaces
======  ========================================  ============================

The master keeps one request on the ring at a time. While the node holds its
own request, from its last byte to the end of its response, arriving bytes
are dropped and not counted, so the node takes the next byte after its
response as a header. A byte that arrives before the response header leaves
turns the status into 11, which replaces any other status. The access itself
is performed or refused as it would have been. A byte that arrives at or
after the edge at which the header leaves is dropped without a report.

While the core is in reset, a request for this node is answered at once,
with its header two ring cycles after its last byte and status 10.

5.4 Core Access
---------------

The node passes an access to the core through a four-phase level handshake.
The node holds the address, write bit and data stable while its request is
high, and the core holds the read data and status while its acknowledge is
high. Both levels cross through two-flop synchronizers. The core performs an
access once, on a request that it has seen low since its reset ended. The
steps of one access take the times in the following table.

====  ==========================================  ==============================
Step  Action                                      Delay
====  ==========================================  ==============================
1     The node takes the last byte of its         Reference
      request.
2     The request rises, once the acknowledge of  1 ring cycle
      the access before has fallen.
3     The core performs the access. A write       4 clk cycles after the request
      takes effect and a read samples its         rises, 8 for an accepted
      register at the clk edge at which the       CODE_DATA write, 1 more if the
      acknowledge rises.                          synchronizer's first stage
                                                  misses
4     The node sees the acknowledge, drops the    2 or 3 ring cycles
      request and starts the response.
5     The response header leaves the node.        6 ring cycles after the
                                                  reference, 7 for a late
                                                  CODE_DATA write
6     The other six response bytes leave in the   6 ring cycles
      following cycles.
7     The core sees the request low and drops     In parallel with the response
      the acknowledge.
====  ==========================================  ==============================

A write takes effect before its response leaves, so all later accesses see
the new value, and the engine sees it from the cycle after the acknowledge
rises. A read returns the value that the register holds in the cycle before
that edge.


6 Registers
===========

6.1 Register Map
----------------

The registers are 32 bits wide, on the core clock, with the addresses in the
following table, and their fields in Section 6.4. Unused bits read as 0
and ignore writes. A write to STATUS
is ignored and answered with status 00. An address of 0x07 or above is
answered with status 01, has no effect and reads as 0. Release 1.0 has no
THRESHOLD register and answers 0x06 with status 01 as well.

========  ===========  =======  ============================
Address   Register     Access   Content
========  ===========  =======  ============================
0x00      CTRL         RW       Enable
0x01      INTEG        RW       Integration length
0x02      STATUS       RO       Idle and running
0x03      ERRORS       RW1C     Sticky error flags
0x04      CODE_INDEX   RW       Next code bin
0x05      CODE_DATA    WO       Code bin value, reads as 0
0x06      THRESHOLD    RW       Detection threshold (1.1)
========  ===========  =======  ============================

6.2 Enable and Stop
-------------------

When CTRL.enable rises, INTEG is taken as the length of each integration
until the next rise, the sequence number restarts at 0, and the next period
that starts is the first period of a new integration. When CTRL.enable falls,
a stop is pending. The current period, if any, finishes, including its
accumulation and, if it is the last of its integration, its detections. The
unfinished integration and all stored and partial sample periods are then
discarded, and STATUS.idle rises once the engine and the lanes have drained.
A STATUS read performed at the 10th clk edge after the compare edge of a
stopped period (Section 6.5), or later, returns idle = 1. With no period
running, a read performed at the fourth clk edge after the edge at which the
write of 0 to CTRL.enable takes effect, or later, returns idle = 1.

Software waits for STATUS.idle before it sets CTRL.enable again. If
CTRL.enable rises while a stop is pending, the stop still completes and
discards as above, STATUS.idle stays 0, and the new integration starts with
the first period stored after the discard.

6.3 Code Loading
----------------

The code spectrum is loaded while STATUS.idle is 1 by one write of 0 to
CODE_INDEX and 256 writes to CODE_DATA, bin 0 first. Each CODE_DATA write
loads bin CODE_INDEX into both code words that hold it, by read-modify-write
on the core clock, and then increments CODE_INDEX. The access is acknowledged
after both words are written. A CODE_DATA write while STATUS.idle is 0 is
refused as Section 7 gives. The code store keeps its contents through a core
reset, except that a CODE_DATA write cut by the reset may leave its bin
written in one copy, both or neither.

6.4 Fields
----------

CTRL (0x00) has the field in the following table.

======  ==============  ======  =====  =============================================
Bits    Field           Access  Reset  Function
======  ==============  ======  =====  =============================================
0       enable          RW      0      Runs integrations while 1. Clearing it stops
                                       the bank after the current period (Section
                                       6.2).
======  ==============  ======  =====  =============================================

INTEG (0x01) has the field in the following table.

======  ==============  ======  =====  =============================================
Bits    Field           Access  Reset  Function
======  ==============  ======  =====  =============================================
7:0     length_m1       RW      0      Integration length in periods, minus 1 (1 to
                                       256 periods). Taken when enable rises.
======  ==============  ======  =====  =============================================

STATUS (0x02) has the fields in the following table.

======  ==============  ======  =====  =============================================
Bits    Field           Access  Reset  Function
======  ==============  ======  =====  =============================================
0       idle            RO      1      Enable is 0, no stop is pending and the
                                       engine and lanes have drained.
1       running         RO      0      An integration has started and its last
                                       period has not ended, nor has it been
                                       discarded.
======  ==============  ======  =====  =============================================

ERRORS (0x03) has the fields in the following table. A bit is set by its
event and cleared by a write of 1. An event in the same cycle as the clear
keeps the bit set. A framing or pixel-lead event falls in the cycle after
the edge that takes its beat.

======  ==============  ======  =====  =============================================
Bits    Field           Access  Reset  Function
======  ==============  ======  =====  =============================================
0       code_refused    RW1C    0      A CODE_DATA write arrived while STATUS.idle
                                       was 0 and was dropped.
1       tlast_early     RW1C    0      A pixel's ``smp_tlast`` came before beat 63.
2       tlast_missing   RW1C    0      A pixel's beat 63 came without ``smp_tlast``.
3       pixel_lead      RW1C    0      A pixel's period n+2 was discarded because
                                       the other pixel had not completed its period
                                       n (Section 2.3).
======  ==============  ======  =====  =============================================

CODE_INDEX (0x04) has the field in the following table.

======  ==============  ======  =====  =============================================
Bits    Field           Access  Reset  Function
======  ==============  ======  =====  =============================================
7:0     index           RW      0      Bin that the next CODE_DATA write loads.
                                       Counts up by one, modulo 256, after every
                                       accepted CODE_DATA write.
======  ==============  ======  =====  =============================================

CODE_DATA (0x05) has the fields in the following table.

======  ==============  ======  =====  =============================================
Bits    Field           Access  Reset  Function
======  ==============  ======  =====  =============================================
15:0    re              WO             Real part of the bin, Q1.15
31:16   im              WO             Imaginary part of the bin, Q1.15
======  ==============  ======  =====  =============================================


THRESHOLD (0x06, release 1.1) has the field in the following table. A read
returns all 32 bits in response bytes 3 to 6.

======  ==============  ======  =====  =============================================
Bits    Field           Access  Reset  Function
======  ==============  ======  =====  =============================================
31:0    power           RW      0      Power against which each detection is
                                       judged (Section 6.5).
======  ==============  ======  =====  =============================================

6.5 Detection Threshold
-----------------------

From release 1.1, bit 108 of each detection word is 1 when the peak power
of the detection (bits 31:0) is greater than or equal to THRESHOLD, compared
as unsigned 32-bit numbers, and 0 otherwise. Every detection is still sent,
so with THRESHOLD at 0 the bit is 1 on every detection. In release 1.0 the
bit is 0.

Both detections of an integration are judged at one ``clk`` edge, the
compare edge, which is the edge after the cycle in which the last value of
the integration has entered the peak search. The compare uses the value that
THRESHOLD holds in the cycle before the compare edge. A THRESHOLD write that
takes effect at the compare edge itself (Section 5.4, step 3) is therefore
not used for that integration. The result is kept with the two peaks, so an
integration whose detections wait for a full output buffer keeps the result
of its own compare edge, whatever is written to THRESHOLD while it waits.
STATUS.idle can be 1 while such a pair waits, so software may write then.

When the output buffer is empty at the compare edge, ``det_tvalid`` rises
at the seventh ``clk`` edge after it, with pixel 0's detection.

A core reset sets THRESHOLD to 0. A THRESHOLD write that a core reset cuts
is answered with status 10, and THRESHOLD is 0 after the reset whether or
not the write took effect before the reset arrived. Detections that are in
the peak search or the output buffer when a core reset arrives are
discarded, flags included.


7 Shared Resources
==================

Wherever two requests can meet on one address or resource, the outcome is
the one given in the following table.

==================  ============================  ==========================================
Resource            Requests that meet            Outcome
==================  ============================  ==========================================
Sample store        A capture write and a read    The write is made and the pass repeats its
                    of forward pass 0 in one      read in the next cycle. No beat waits and
                    cycle                         no result changes.
Spectrum store      Writes of the last forward    They do not meet, because the multiply
                    pass and reads of the         passes start after the writes have landed.
                    multiply passes
Code store          A CODE_DATA write and the     They do not meet. The loader writes only
                    engine's reads                while STATUS.idle is 1, when the engine
                                                  reads nothing. A CODE_DATA write while
                                                  STATUS.idle is 0 is dropped, sets
                                                  ERRORS.code_refused, leaves CODE_INDEX
                                                  unchanged and is answered with status 00.
Code store          A CODE_DATA write in the      The write is judged by STATUS.idle in the
                    cycle in which STATUS.idle    cycle in which the core performs it,
                    rises                         before the edge, so it is refused.
Accumulator macros  A lane's read or write and    They do not meet. The neighbor reads fall
                    the peak search's neighbor    after inverse pass 3 of pixel 1, Doppler
                    reads                         bin 7, and the next period starts only
                                                  after them.
Accumulator macro   A lane's read and its own     They do not fall in one cycle (Correlator
                    write                         Bank Specification, Section 6).
Register file       Two ring accesses             The handshake passes one access at a time,
                                                  and the node drops bytes that arrive while
                                                  it holds a request.
ERRORS              A write of 1 to a bit and a   The bit is set, so the new event is kept.
                    hardware event on that bit
                    in one cycle
ERRORS              Events on several bits in     All of them are set. The order is free.
                    one cycle
THRESHOLD (1.1)     A write and the compare edge  The compare uses the old value. The
                    of an integration at the      write takes effect for later
                    same edge                     integrations.
THRESHOLD (1.1)     A write while an              The waiting pair keeps the flags of its
                    integration's detections      own compare edge.
                    wait for the output buffer
STATUS              A read and a change of idle   The read returns the value before the
                    or running at the same edge   edge.
CTRL, INTEG         A write and the engine's use  The engine uses the new value from the
                    of the value                  cycle after the write. INTEG acts only at
                                                  the next rise of enable.
Detection buffer    The end of an integration's   The engine waits before its next period
                    last period and a buffer      and keeps the new peaks. No detection is
                    that is not empty             dropped.
Sample stream       Beats of the two pixels       The order is free. Each pixel is framed on
                                                  its own.
==================  ============================  ==========================================


8 Resets
========

No port accepts a transfer while the logic behind it is in reset. The
minimum reset lengths and the effect of each reset on the bank are given in
the FLUKE-CORR Correlator Bank Specification, Section 8. The ports behave as
the following table gives. Because the ring has no start marker, a packet
cut by a ring reset leaves the nodes downstream counting bytes of a packet
that never ends, so ``ring_rst_n`` is asserted at all nodes of the ring
together.

======================  ======================================================
Event                   Behavior at the ports
======================  ======================================================
``rst_n`` falls         ``smp_tready`` and ``det_tvalid`` fall at once.
                        Detections not yet transferred are lost. Within four
                        ring cycles the ring node sees the reset, fails an
                        outstanding access with status 10 and sends its
                        response header two ring cycles later. It answers
                        every later request with status 10.
``rst_n`` rises         ``smp_tready`` stays 0 until the synchronized reset is
                        released and is 1 no later than the fourth rising clk
                        edge after ``rst_n`` rises. ``det_tvalid`` stays 0
                        until the next detection. A request whose last byte
                        arrives within four ring cycles after ``rst_n`` rises
                        may still be answered with status 10, and later ones
                        are performed.
``ring_rst_n`` falls    ``ring_out_valid`` falls no later than the fourth
                        rising ring_clk edge. A packet passing through the
                        node is cut, and arriving bytes are ignored. The core
                        ports are not affected.
``ring_rst_n`` rises    Bytes taken at the fourth rising ring_clk edge after
                        ``ring_rst_n`` rises, or later, are processed. Earlier
                        bytes may be ignored, so the master sends nothing
                        before then.
======================  ======================================================

An access whose response carries status 10 may have been performed before
the core reset arrived. Because the reset returns all registers to their
reset values, only a CODE_DATA write can leave a trace, in the code store.


9 Release 2.0: 1.1 GHz Grade
============================

This section is revision 2.0 of the interface. Sections 1 to 8 state
releases 1.0 and 1.1 and stay as they are. Release 2.0 has release 1.1's
ports, register map and protocols, and release 1.0's pins, pin order and
outline. It differs in the items of the following table.

==========================  ================================================
Item                        Release 2.0
==========================  ================================================
``clk``                     0.909 ns (1.1 GHz). ``ring_clk`` and the scan
                            shift stay at 10 ns.
Port budgets                As in Section 1, in picoseconds, counted from
                            the clock edge at the port. The shares inside
                            the block are in the FLUKE-CORR Correlator Bank
                            Specification, Section 14.2.
``smp_tid`` to              Combinational, 79 ps inside the block between
``smp_tready``              the two 400 ps budgets.
``rst_n`` to                Combinational, within the 1.0 ns reset bound
``smp_tready``,             less the output's budget, as in releases 1.0
``det_tvalid``              and 1.1.
``rst_n`` low               At least 36 clk cycles (32.7 ns); 32 cycles are
                            no longer three ring cycles (Specification,
                            Section 14.3).
Stream and ring timing      Unchanged in clock cycles of each domain: the
                            RTL is release 1.1's. A register access's
                            core-side steps take the same number of clk
                            cycles, now 0.909 ns each, so the access takes
                            at most as many ring cycles as in release 1.1.
==========================  ================================================

The timing views of release 2.0 are written at 0.909 ns; the chip
integration notes, Section 10, give their figures.


10 Release 3.0: Low-Power Bank
==============================

The low-power bank, configuration ``fluke_corr_lp``, changes nothing at the
ports. Its ports, pins, pin order, registers, reset lengths, stream and ring
timing, cycle counts and results are release 1.1's at 1.0 ns, and its
abstract is release 1.0's. The change lies inside the bank: each SRAM clock
pin runs only in the cycles that access its port (FLUKE-CORR Correlator Bank
Specification, Section 15). Its timing views are its own, and the chip
integration notes, Section 12, give their figures and its power.
