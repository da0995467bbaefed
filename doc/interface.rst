===================================
Poplar-EGC interface specification
===================================

The block ``egc`` takes lookups on a 128-bit valid/ready stream from the lookup distributor and
sends coalesced rows on a 128-bit valid/ready stream to the sparse-update engine. Both streams run
on ``core_clk``. A four-phase register port on ``cfg_clk`` sets the batch size and the enables,
requests flushes and reads the counters. This document gives what is seen at the pins. The
arithmetic of a row is in the specification (Function).

Ports
=====

All outputs come straight from flops, and all inputs go into flops before any logic except
``out_ready``, which drives the load enables of the row port registers through a few gates.
Every output port has a driver of its own that loads nothing else in the block, so the top's load
on a pin never enters the block's internal timing.

==============  ===  =====  ========  ===========================================================
Port            Dir  Width  Clock     Meaning
==============  ===  =====  ========  ===========================================================
core_clk        in   1                core clock, 941 ps
core_rst_n      in   1      async     core reset, active low
cfg_clk         in   1                register port clock, 4 ns, asynchronous to core_clk.
                                      cfg_clk may stop while cfg_req and cfg_ack are both 0
                                      and cfg_rst_n is high
cfg_rst_n       in   1      async     register port reset, active low
in_valid        in   1      core      beat valid
in_ready        out  1      core      a beat is accepted at a rising edge with in_valid and
                                      in_ready both 1
in_data         in   128    core      eight BF16 elements
in_index        in   32     core      row index, sampled on the first beat of a lookup only
in_slot         in   8      core      slot, sampled on the first beat of a lookup only
out_valid       out  1      core      beat valid
out_ready       in   1      core      a beat is taken at a rising edge with out_valid and
                                      out_ready both 1
out_data        out  128    core      eight BF16 elements of the row
out_index       out  32     core      row index, the same on all four beats of a row
out_beat        out  2      core      beat number, 0 to 3
out_batch_end   out  1      core      1 on beat 3 of the last row of a batch
cfg_req         in   1      cfg       request of the four-phase handshake
cfg_we          in   1      cfg       1 for a write, 0 for a read
cfg_addr        in   16     cfg       byte address of a 32-bit word
cfg_wdata       in   32     cfg       write data
cfg_ack         out  1      cfg       acknowledge
cfg_rdata       out  32     cfg       read data, valid while cfg_ack is 1 after a read
scan_en         in   1                scan shift enable, 0 in functional mode
scan_in         in   8                chain inputs, chains 0 to 6 on core_clk, 7 on cfg_clk
scan_out        out  8                chain outputs, chains 0 to 6 on core_clk, 7 on cfg_clk
==============  ===  =====  ========  ===========================================================

core_clk may run slower than its rated period, up to 2 ns, at any phase to cfg_clk.

Lookup stream
=============

A lookup is four beats. Element e of beat b (e = 0 to 7, b = 0 to 3) is element 8b + e of the
lookup's 32-element row and sits at bits [16e+15:16e] of ``in_data``. ``in_index`` and ``in_slot``
are sampled with the first beat of each lookup and ignored on the other three. The block counts
beats itself. The first beat of the stream after a core reset is beat 0 of a lookup, and each
fourth accepted beat after it starts the next lookup.

The distributor must follow the usual valid/ready rules. Once it raises ``in_valid`` it keeps it
and the beat's data stable until the beat is accepted. Gaps are allowed anywhere, between or
inside lookups, for any number of cycles.

``in_ready`` is 0 only in these cases:

* the core domain is in reset,
* CONTROL.in_enable is 0,
* the next beat could be a first beat and no parking slot is free for its batch,
* the next beat could open a batch and the sort has not yet freed the runs for that batch.

``in_ready`` is decided a cycle ahead without looking at ``in_valid``. The last two cases can
therefore also hold it low for the fourth beat of a lookup that follows a gap, since the block
cannot tell in time whether that beat was taken in the cycle before.

The block can take one beat per cycle. Over a long run of batches of 8 or more lookups (2 or more
at LANES = 2) it takes beats at the rate the reduction allows, which is one beat per cycle at
LANES = 4 and one per two cycles at LANES = 2, and ``in_ready`` falls when it is behind. Shorter
batches wait for their sort. At LANES = 4 a batch size of 4 takes about 4.25 cycles a lookup, 2
about 6.5 and 1 about 12, and at LANES = 2 a batch size of 1 also takes about 12.

Row stream
==========

For each batch the block sends one row per distinct index, in ascending index order, as four
beats with ``out_beat`` 0, 1, 2 and 3. The element layout is the same as on ``in_data``.
``out_index`` holds the row's index on all four beats, and ``out_batch_end`` is 1 only on beat 3
of a batch's last row. Rows of one batch are not interleaved with another, and batches leave in
the order they closed.

Once ``out_valid`` is 1, the block holds it and all ``out_*`` outputs stable until the beat is
taken, with two exceptions. Clearing CONTROL.out_enable lowers ``out_valid`` one cycle after the
register changes, and the same beat is offered again when out_enable is set. A core reset lowers
it and discards the beat with the rest of the row. The engine may hold ``out_ready`` low for any
time without loss.

For example, a batch of five lookups with indices 7, 3, 7, 9 and 3 in that order of arrival, all
with slot 0, leaves as twelve beats:

=====  =========  ========  =============  ========================================
Beats  out_index  out_beat  out_batch_end  Row value
=====  =========  ========  =============  ========================================
1-4    3          0 to 3    0 on all       lookup 1 plus lookup 4
5-8    7          0 to 3    0 on all       lookup 0 plus lookup 2
9-12   9          0 to 3    1 on beat 3    lookup 3 alone
=====  =========  ========  =============  ========================================

Batching
========

A batch opens at the rising edge at which its first beat is accepted. Its size S is the value of
BATCH_SIZE at that edge. It closes when it holds S lookups, or earlier on a flush. The lookups of
a batch are the S (or fewer) lookups that follow its opening, and the next accepted beat opens
the next batch.

A FLUSH write acts on the state of the stream in the cycle P in which the core performs it:

=====================================================  =========================================
State at P                                             Outcome
=====================================================  =========================================
No batch open (nothing accepted since the last close   No effect. The flush is not remembered,
or since reset)                                        and the next batch has S lookups
Batch open, a lookup partly received (1 to 3 beats)    The batch closes after that lookup's
                                                       fourth beat and includes it
Batch open, at a lookup boundary                       The batch closes at once with the
                                                       lookups it holds
Batch open, its S-th lookup partly received            One close, by count. The flush is not
                                                       carried over to the next batch
=====================================================  =========================================

So a flush and a close by count that meet give the same batch in either order. With BATCH_SIZE at
128, for example, 200 lookups followed by a FLUSH write give a batch of 128 closed by count and a
batch of 72 closed by the flush. A second FLUSH write before the flushed batch has closed has no
further effect.

A flush does not depend on CONTROL. A batch that is waiting for the fourth beat of a lookup while
in_enable is 0 closes once that beat has been accepted.

Register transfer
=================

The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable and keeps
them stable until ``cfg_ack`` is 1. It then drops ``cfg_req`` and must not raise it again until
``cfg_ack`` has fallen. The block raises ``cfg_ack``, with ``cfg_rdata`` for a read, holds it while
``cfg_req`` is 1 and drops it after ``cfg_req`` has fallen and its internal handshake has finished.
A write returns ``cfg_rdata`` = 0. ``cfg_rdata`` changes only in the cycle in which ``cfg_ack``
rises and keeps its value between transfers. A cfg reset clears it to 0.

Inside, the cfg side samples ``cfg_req`` into a flop. At the next ``cfg_clk`` edge, if it is idle,
it registers ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and passes a level ``request`` to the core
domain. The core performs the access in one ``core_clk`` cycle, called P in this document,
captures the read data into a holding register and returns a level ``acknowledge``. The cfg side
then loads ``cfg_rdata`` from that register and raises ``cfg_ack``. The latency is not fixed, and
a requester must wait for ``cfg_ack`` rather than count cycles.

Reads have no side effects, and a repeated write leaves the same register value. This is what
lets the block repeat an access that a reset has cut, as Resets describes. FLUSH is the one write
whose repetition can matter. A clear of STATUS bit 2 repeated after a core reset finds the bit
already cleared by the reset, and no row can be counted in the few cycles between, so it has no
effect.

Order against the streams
-------------------------

The cycle P is not visible at the pins. It lies in the window that starts 8 ``core_clk`` cycles
before ``cfg_req`` rises and ends when ``cfg_ack`` rises. The 8 cycles cover the block's own lag
between a port handshake and the state it changes. An event at the streams before the window
counts as before the access, and one after ``cfg_ack`` has risen counts as after it. For an event
inside the window the order is free. Every effect of an access reaches the ports before
``cfg_ack`` rises.

Register map
============

Registers are 32-bit words at byte addresses in ``cfg_addr``, which is decoded on all 16 bits.
Any address other than the ten below, an unaligned one such as 0x0006 included, is unmapped.
It reads 0 and ignores writes. Writes to read-only registers are ignored, and unused bits read as
0. All registers are in the core domain and are reset by the core reset only.

=======  ==========  =======  ==========  ===========================================================
Address  Name        Access   Reset       Contents
=======  ==========  =======  ==========  ===========================================================
0x0000   ID          RO       0x45474305  constant, see below for earlier releases
0x0004   CONTROL     RW       0x00000003  bit 0 in_enable, bit 1 out_enable
0x0008   BATCH_SIZE  RW       0x00000080  bits [7:0], batch size for the next batch to open
0x000C   FLUSH       WO                   write with bit 0 set requests a flush, reads 0
0x0010   STATUS      RO, W1C  0           bit 0 batch open, bit 1 busy, bit 2 nonfinite_seen (W1C)
0x0014   LOOKUPS     RO       0           lookups accepted
0x0018   ROWS        RO       0           rows sent
0x001C   BATCHES     RO       0           batches closed
0x0020   LANES       RO       LANES       the LANES parameter of the build (2 or 4)
0x0024   NONFINITE   RO       0           rows sent with at least one non-finite element
=======  ==========  =======  ==========  ===========================================================

NONFINITE was added in release 1.3 and STATUS bit 2 in release 1.4. Release 1.5 changes the
value of ID and nothing else at the pins. Release 1.8 moves STATUS bit 1 onto the edges of bits 0
and 2 and changes ID, on the layouts of releases 1.5, 1.6 and 1.7. ID tells the builds apart:

=======================================  ==========  =======================================
Build                                    ID          Registers
=======================================  ==========  =======================================
Releases 1.0 to 1.2                      0x45474301  0x0024 unmapped (reads 0), STATUS bit 2
                                                     reads 0
Release 1.3, and the spare base of 1.4   0x45474302  NONFINITE at 0x0024, STATUS bit 2 reads
                                                     0 and ignores writes
Release 1.4 with STATUS bit 2            0x45474303  NONFINITE and STATUS.nonfinite_seen
Releases 1.5 to 1.7                      0x45474304  as release 1.4; release 1.6 reads
                                                     LANES = 2
Release 1.8, on the layouts of releases  0x45474305  as release 1.5, with STATUS bit 1 on the
1.5, 1.6 and 1.7                                     edges of bits 0 and 2; on release 1.6's
                                                     layout LANES reads 2
=======================================  ==========  =======================================

CONTROL.in_enable allows ``in_ready`` and CONTROL.out_enable allows ``out_valid``. With in_enable at
0 the partial lookup, if any, stays in place and continues when in_enable returns to 1. With
out_enable at 0 the rows wait in the ring as they would for ``out_ready``.

A write to BATCH_SIZE is taken only when the whole 32-bit ``cfg_wdata`` is 1 to 128. Any other
value is ignored and the register keeps its value (0x00000105, for example, is ignored although
its low byte is 5), and the write is still acknowledged. The register is read at the opening of
each batch. A write while a batch is open therefore changes only later batches. For example,
BATCH_SIZE = 16 written while a batch of 128 holds 40 lookups leaves that batch at 128, and the
batch after it has 16.

A write to FLUSH with bit 0 at 0 does nothing.

STATUS bit 0 is 1 from the opening of a batch until its close. Bit 1 (busy) is 1 while any lookup
is parked or any row of a closed batch has not yet been sent. A lookup counts as parked from its
first accepted beat. The bit falls within 8 ``core_clk`` cycles of the beat 3 handshake of the last
row. On the builds with ID 0x45474305 bit 1 changes on the same edges as bits 0 and 2. It rises
with bit 0 on the edge after a batch's first beat is accepted, and falls on the edge after the beat
3 handshake of the last row, the edge on which bit 2 is set if that row is counted. One read
therefore never shows busy 0 before the last row is counted, nor busy 1 before the batch has
opened. On earlier builds bit 1 changes one edge sooner, so a read whose cycle P is that cycle can
return 0x00000000 right after a counted last row, or 0x00000002 before a batch opens.

LOOKUPS counts a lookup at its fourth beat, ROWS counts a row at the handshake of its beat 3, and
BATCHES counts each close. They wrap at 2^32 and are cleared only by the core reset. A read
returns the value in cycle P, before that cycle's increment, and is never torn. In terms of the
window, a read of LOOKUPS returns at least the number of fourth beats accepted before the window
and at most the number accepted before ``cfg_ack`` rose, and likewise for ROWS and BATCHES. A
batch closed by a flush at a boundary is counted in BATCHES before the FLUSH write is
acknowledged.

NONFINITE counts a row at the handshake of its beat 3 when any of its 32 elements, as sent on
``out_data``, has all eight exponent bits [14:7] set. That is an infinity or a NaN of either sign,
a sum that rounding to BF16 carries to infinity included. The largest finite value (0x7F7F) and
an element whose mantissa bits alone are all ones do not count. Each row is judged on its own
four beats only, whatever the row before it held. NONFINITE wraps at 2^32, is cleared only by
the core reset, and is read as ROWS is: the value in cycle P before that cycle's increment, never
torn, at least the number of counted beat 3 handshakes before the window and at most the number
before ``cfg_ack`` rose. A row counted in NONFINITE is always counted in ROWS too, so NONFINITE
never exceeds ROWS when both are read after the traffic has stopped. A host that skips an
update step on overflow reads NONFINITE at the end of the step and compares it with the value
read at its start.

STATUS bit 2 (nonfinite_seen) gives the same answer in one read. It is set in the cycle after the
beat 3 handshake of any row that NONFINITE counts, on the same edge as NONFINITE's increment, and
stays set until a write to STATUS with bit 2 set clears it (write 1 to clear). A write to STATUS
with bit 2 at 0 changes nothing, and bits 0, 1 and 31 to 3 of any write to STATUS are ignored.
The clear is performed in cycle P. A row counted in cycle P sets the bit in the same cycle, and
the set wins, so no counted row is lost. In terms of the window, a row whose beat 3 handshake is
before the window is cleared by the write, and one after ``cfg_ack`` has risen leaves the bit set.
The core reset clears the bit and a cfg reset does not change it. A host that skips an update step
on overflow clears the bit at the start of the step and reads STATUS at its end. On the builds
with ID 0x45474305, the step ends when the FLUSH write that closes its last batch has been
acknowledged, with the next step's lookups held back until then, and a STATUS read shows busy 0.
Bit 2 of that read is the answer. For example, a step whose rows are all finite ends on a read of
STATUS = 0x00000000, and one row with an infinity in it makes that read 0x00000004.

Resets
======

Both reset pins are asynchronous and active low and are synchronized inside, each in its own
domain. ``core_rst_n`` must be held low for at least 16 ``core_clk`` cycles (15.1 ns at 941 ps,
13.3 ns at 833 ps) and ``cfg_rst_n`` for at least 8 ``cfg_clk`` cycles (32 ns), each with its
clock running. The specification (Minimum reset length) derives these figures.

=======================================  ====================================================
Output                                   Timing
=======================================  ====================================================
in_ready, out_valid                      0 from at most four rising core_clk edges after
                                         core_rst_n falls until at least the third rising
                                         edge after it rises
cfg_ack                                  0 from at most four rising cfg_clk edges after
                                         cfg_rst_n falls until at least the third rising
                                         edge after it rises
=======================================  ====================================================

The lookup stream after a core reset
------------------------------------

A core reset discards everything in flight: the partial lookup, parked and sorting batches, rows
in the ring and the beat on the row port. Beats accepted in the cycles before ``in_ready`` falls
are discarded with them. After the reset the block treats the next accepted beat as beat 0 of a
new lookup, which opens a new batch of parity 0.

The lookup distributor is reset by the same ``core_rst_n`` and must restart with a first beat.
Since ``in_ready`` is 0 throughout the core reset, it can tell that no beat was accepted. The
sparse-update engine must drop a row that the reset cut short. The next beat it sees is beat 0 of
a row of traffic sent after the reset.

Core reset alone
----------------

Registers return to their reset values, counters to 0, NONFINITE and STATUS bit 2 included. A
row cut short by
the reset is never counted, since its beat 3 is never handed over, and the first row after the
reset is judged on its own beats. While the core is in reset no register
access is performed and the core's acknowledge is 0. A pending access waits and is performed
after the reset ends. The cfg side is not reset.

====================================================  ============================================
State of a transfer when the core reset takes effect  Outcome
====================================================  ============================================
Idle                                                  Nothing
``request`` raised, not yet performed                 Performed after the reset and acknowledged
Performed, acknowledge not yet seen by the cfg side   The acknowledge falls. The access is
                                                      performed again after the reset and
                                                      acknowledged, so a read returns the value
                                                      after the reset and a write leaves its value
Acknowledge seen, ``cfg_ack`` high or rising          Completed. A read returns the value read
                                                      before the reset. A write may or may not be
                                                      performed again. The register then holds
                                                      its reset value or the written value
                                                      (order free)
====================================================  ============================================

From the pins, an access under way at a core reset is always completed and acknowledged, once.
A read returns the register's value from before or after the reset. A write leaves the written
value, except that a write whose ``cfg_ack`` is high when ``core_rst_n`` falls, or rises within
five ``cfg_clk`` cycles after it, may leave the reset value instead. A FLUSH write performed
again after the reset acts as a flush at that time, and whether it finds the first batch after
the reset open is free. A testbench that checks the traffic after a core reset should therefore
not leave a FLUSH write in flight across it.

Cfg reset alone
---------------

The cfg side returns to idle with ``cfg_ack`` at 0, and ``cfg_req`` is ignored while the reset
is asserted. The core domain, its registers and the streams are not disturbed.

====================================================  ============================================
State of a transfer when the cfg reset takes effect   Outcome
====================================================  ============================================
Idle, or ``cfg_req`` not yet registered               Not performed, not acknowledged
``request`` raised, not yet performed                 Performed once, not acknowledged. The
                                                      request was high for at least one cfg_clk
                                                      cycle (4 ns), which covers the core's
                                                      synchronizer
Performed, acknowledge high                           Performed once, not acknowledged. The core
                                                      drops its acknowledge when it sees
                                                      ``request`` low
``cfg_ack`` high                                      Performed once, ``cfg_ack`` falls
====================================================  ============================================

After the reset the cfg side starts an access only when ``cfg_req`` is 1, ``cfg_ack`` is 0 and
the internal handshake is idle. The minimum reset length lets the handshake settle within the
reset. An access raised in the first cycle after the reset is therefore served normally, performed
once and acknowledged. The requester shares ``cfg_rst_n`` and should drop ``cfg_req`` during the
reset. A ``cfg_req`` still high when the reset ends starts a new access with the same inputs, so
a cut access may then be performed a second time.

Both resets together
--------------------

With both resets asserted, the handshake flops on both sides clear. An access cut by them is
performed once or not at all (order free) and is not acknowledged. The resets may end in either
order. If the cfg reset ends first, a new access waits until the core reset has ended and is then
performed and acknowledged. In either order the first access after the later reset is served
normally.

At power-up the state of both sides is random, and the core reset must end after the cfg reset
has taken effect, at least three ``cfg_clk`` cycles after ``cfg_rst_n`` falls. Holding both pins
low together for at least 8 ``cfg_clk`` cycles meets this. Otherwise the core could perform an
access from the random holding registers.

Where requests meet
===================

=============================================  ====================================================
Case                                           Outcome
=============================================  ====================================================
FLUSH write and beats arriving                 As in Batching, with the beats placed against P by
                                               the window rule
FLUSH write and a close by count               One close, by count, and the flush is not carried
                                               over
FLUSH write with no batch open                 No effect, not remembered
Two FLUSH writes before the close              One close
BATCH_SIZE write and a batch opening           The batch takes the old value if it opens before P
                                               and the new one if after, with the window rule
BATCH_SIZE write while a batch is open         The open batch keeps its size
BATCH_SIZE write outside 1 to 128              Ignored, acknowledged
CONTROL write clearing in_enable               No beat is accepted after ``cfg_ack`` rises until
                                               in_enable is set again
CONTROL write clearing out_enable              No beat is offered after ``cfg_ack`` rises. An
                                               offered beat is withdrawn and offered again later
Counter read while it counts                   The value in cycle P before its increment, bounded
                                               as in Register map. This holds for NONFINITE too
NONFINITE row's beat 3 handshake and the next  Both rows are judged on their own beats. The
row's beat 0 on the same edge                  first is counted if it has a non-finite element,
                                               and the second's beat 0 starts its own flag, so
                                               an infinity in that beat 0 alone is counted at
                                               the second row's beat 3
NONFINITE at 0xFFFFFFFF and a counted row      It wraps to 0
Core reset with a counted row at the port      NONFINITE returns to 0, and the cut row is not
                                               counted. A row whose beat 3 was handed over
                                               before the reset is cleared with the rest
STATUS read while it changes                   The value in cycle P
STATUS read while bit 2 is set                 Bit 2 reads 1, as often as it is read, and the
                                               read does not clear it
STATUS bit 2 cleared in the cycle of a set     The bit stays set (the set wins)
STATUS bit 2 cleared in the cycle before a     The bit is set after the row's count, so the
set                                            next read returns 1
STATUS bit 2 cleared in the cycle after a set  The bit is 0 after the clear. NONFINITE holds the
                                               row's count
STATUS write with bit 2 at 0                   No effect on any bit
Core reset with STATUS bit 2 set               The bit returns to 0
Cfg reset alone with STATUS bit 2 set          The bit stays set
Register access and core reset                 As in Core reset alone
Register access and cfg reset                  As in Cfg reset alone. A cfg reset does not
                                               change NONFINITE, STATUS bit 2 or any other
                                               register
Core and cfg resets together                   As in Both resets together
Core reset in mid-lookup                       The partial lookup is discarded and the distributor
                                               restarts with a first beat
Core reset in mid-row                          The rest of the row is lost, and the next row starts
                                               at beat 0
Access in the first cycle after a reset ends   Served normally
=============================================  ====================================================

Scan and modes
==============

In functional mode ``scan_en`` must be 0, ``scan_in`` is ignored and ``scan_out`` carries no
function. In shift mode both clock pins run at 10 ns with ``scan_en`` at 1, which opens all clock
gates. Chains 0 to 6 shift on ``core_clk`` and chain 7 on ``cfg_clk``.
