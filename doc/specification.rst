=========================
Poplar-EGC specification
=========================

Poplar-EGC is the embedding-gradient coalescer of one embedding-table shard. It takes the
gradient rows of a batch of lookups, sorts the lookups by row index, adds up the gradients of
lookups that hit the same row and sends one rounded row per distinct index to the sparse-update
engine. The block ``egc`` is flat, on ASAP7, with eight SRAM macros, and closes at 941 ps
(1.0625 GHz) on ``core_clk``. A small register port runs on ``cfg_clk``. The die carries 32
copies, one per shard, and area and power are counted per copy.

What is seen at the ports and registers is specified in the interface specification.

Function
========

Lookups and batches
-------------------

A lookup is a row of 32 BF16 gradient elements with a 32-bit row index and an 8-bit slot. It
arrives as four beats of eight elements. Lookups are collected into batches. A batch opens when
its first beat is accepted and takes its size S (1 to 128) from the BATCH_SIZE register at that
moment. It closes when it holds S lookups, or earlier on a flush, as the interface
specification (Batching) describes.

For each batch the block sends one row per distinct index, in ascending index order. Batches
leave in the order they arrived, and no sum mixes lookups of two batches.

Sort key
--------

Each lookup gets the 47-bit key ``{index[31:0], slot[7:0], arrival[6:0]}``, compared as one
unsigned number. The arrival field is the position of the lookup in its batch (0 to 127). Ties
on the index are broken by the slot and then by the arrival. The order is therefore total and
the sort stable. For example, the lookup at position 9 of its batch with index 5 and slot 2 has the key
0x28109 (5 shifted left by 15, plus 2 shifted left by 7, plus 9).

Row value
---------

The lookups of one index in key order form a segment. Its row is computed element by element
over the 32 elements:

#. The sum starts as the first gradient g0, converted exactly from BF16 to FP32. A subnormal g0
   becomes a zero of its sign and a NaN becomes the canonical NaN.
#. For each following gradient gj in key order, sum = fadd(sum, gj).
#. The output element is bf16_round(sum).

fadd(a, g) adds an FP32 sum and a BF16 gradient taken as FP32:

* Both operands are flushed first. A subnormal becomes a zero of the same sign.
* A NaN operand, or the sum of +inf and -inf, gives the canonical NaN 0x7FC00000.
* An infinity plus a finite value gives that infinity.
* Otherwise the exact sum is rounded to 24 significant bits, to nearest even, with an unbounded
  exponent. A result that overflows becomes an infinity of its sign, and a result of magnitude
  below 2^-126 becomes a zero of its sign.
* An exact zero from x + (-x) is +0. The sum (-0) + (-0) is -0 and (+0) + (-0) is +0.

bf16_round turns a NaN into 0x7FC0. Any other value has its 24-bit significand rounded to 8 bits,
to nearest even, and a carry may raise the exponent. An overflow gives an infinity. The input is
never subnormal, because fadd has already flushed it.

A segment of one lookup therefore comes out as its gradient with subnormals flushed and NaN made
canonical. A few worked rows, each of two lookups unless noted:

====================================  ==============  ======
Gradients in key order (BF16)         FP32 sum        Output
====================================  ==============  ======
0x3F80 (1.0), 0x3380 (2^-24)          0x3F800000      0x3F80
0x3F80 (1.0), 0x3B80 (2^-8)           0x3F808000      0x3F80
0x3F80 (1.0), 0x3C40 (3 x 2^-8)       0x3F818000      0x3F82
0x7F80 (+inf), 0xFF80 (-inf)          0x7FC00000      0x7FC0
0x4000 (2.0), 0xC000 (-2.0)           0x00000000      0x0000
0x8000 (-0), 0x8000 (-0)              0x80000000      0x8000
0x8001 (subnormal), single lookup     0x80000000      0x8000
====================================  ==============  ======

In the first row 1 + 2^-24 lies halfway between 1.0 and the next FP32 value and rounds to the
even one. The second and third rows are ties in the BF16 output rounding.

The reference model computes these rules, and the testbench compares rows with it bit for bit.

Data flow
=========

================  =================  ========================================================
Instance          Module             Job
================  =================  ========================================================
u_ingress         egc_ingress        takes beats, opens and closes batches, picks a parking
                                     slot, writes the beats and passes the key to the sort
u_park            egc_park           four 256x128 SRAMs as pairs A and B, with their slot maps
u_sort            egc_sort           4-key network, 4-wide merge, pass control, two 64x256
                                     SRAMs
u_gather          egc_gather         reads the sorted keys, marks segments and reads the
                                     parked beats into the pipes or the bypass
u_pipe0, u_pipe1  egc_pipe           LANES lanes each, FP32 sum plus BF16 gradient
u_acc             egc_acc            16 x 128-bit accumulator file with ports R0, R1, R2, W0,
                                     W1 and the drain
u_egress          egc_egress         rounds to BF16, stages beats, runs the output ring and
                                     drives the row port
u_regs, u_cfg     egc_regs, egc_cfg  registers and counters on core_clk, register port on
                                     cfg_clk
================  =================  ========================================================

A lookup takes this path. Its four beats land in a parking slot while its key goes to the sort.
When the batch has closed and its keys are sorted, the gather walks the sorted list, finds where
the index changes and reads the beats of each lookup back out of parking. A segment of one lookup goes
straight to the egress on the bypass. A longer segment passes through the two reduction pipes,
which keep its sums in the accumulator file, and its row is drained to the egress after its last
lookup. The egress rounds the row, writes it into the output ring at the row number the gather
gave it, and sends rows in ring order with the index that it reads back from the sorted list.

Everything except u_cfg runs on ``core_clk``. A flop ``phase`` in the top toggles each cycle
and is 0 during reset. It shares the single-port SRAMs between their writer and reader. In a
parking pair or in the output ring, SRAM j (j = beat[0]) may be accessed by the writer only in
cycles with phase = j and by the reader only in cycles with phase != j. The runs SRAMs are shared
by the same flop, as the Sort section shows.

Batch schedule
==============

At LANES = 4 the block takes one beat per cycle, and a batch of 128 lookups lands in 512 cycles.
In steady state with full batches, batch k runs as follows, counted from the cycle its first beat
is accepted:

==================  ===================================================================
Cycles              Batch k
==================  ===================================================================
0 to 511            lands in parking pair k mod 2, and the run former writes a run of
                    four keys every 16 cycles
about 516 to 880    merge passes in the runs SRAMs (five for a full batch)
about 880 to 1400   the gather reads the sorted list and reduces at one beat per cycle
from about 890      rows leave through the ring and the row port
==================  ===================================================================

Batch k+1 lands in the other pair from cycle 512, and batch k+2 comes back to pair k mod 2 at
cycle 1024, while the gather is still reading batch k. A pair is therefore not handed over whole.
Each pair keeps a 128-bit busy map instead. The ingress takes the lowest free slot, and the gather
frees a slot once it has read the slot's fourth beat. Both sides move one lookup every four
cycles. Batch k+2 therefore lands in slots that batch k has already given back, and the ingress
does not wait as long as the gather starts on batch k before cycle 1024. That leaves the sort
about 500 cycles after the last key, well above its plan (see Sort).

Each batch also owns one half of each runs SRAM, chosen by its parity (batches alternate 0, 1, 0
from reset). Three batches can be in flight at once, one being read, one sorting and one landing,
and two waits keep the landing batch out of the halves that the batch two before it still needs:

* A batch of parity p opens only while ``runs_free[p]`` is 1, that is after the last merge pass
  of the batch two before it has written its last word.
* The first merge pass of a batch starts only after the list of the batch two before it has been
  released by both the gather and the egress.

With full batches neither wait costs a cycle. They matter for short batches. With a batch size of
16, for example, batch k+2 would otherwise start landing at cycle 128 and write its runs into the
half that batch k's merge passes are still using.

At LANES = 2 the reduction side takes one beat every two cycles, and a batch then occupies
1,024 cycles. The sort takes the same number of cycles as at LANES = 4 and has twice the slack.

Ingress and parking
===================

The ingress inputs go into a register stage at the west edge before any logic, and
``in_ready`` is a flop. Since the ingress sees a beat one cycle after it was accepted and its
ready takes another cycle to fall, a two-beat skid buffer holds the beats accepted while
``in_ready`` falls. The same buffer aligns beats to the phase. A lookup's beats 0 and 2 go to
SRAM 2p of pair p and beats 1 and 3 to SRAM 2p+1, at word ``{slot[6:0], beat[1]}``, and the
ingress may write SRAM j only when phase = j. A lookup whose first beat arrives in the wrong
phase waits one cycle in the buffer, after which the beats of back-to-back lookups stay in phase.

At the first beat of a lookup the ingress takes the lowest free slot of pair p from the busy map.
A first beat that would open a batch also needs ``runs_free[p]``. While either is missing,
``in_ready`` is held low for that first beat. An accepted first beat can then always proceed,
and a batch opens at the acceptance of its first beat. When the fourth beat has been written,
the ingress sends the key with its parking slot to the sort (``key_valid``, ``key``) and pulses
``lookup_done`` for the LOOKUPS counter.

The ingress closes a batch with ``close`` and ``close_count`` (1 to 128). The close comes with
the last key when the count is reached or when a flush was pending during the last lookup, and
alone when a flush finds the batch at a lookup boundary. It pulses ``batch_closed`` for the
BATCHES counter. A flush while no batch is open has no effect and is not remembered.

The gather reads parking through ``park_read_*`` in cycles with phase != beat[0]. Data comes back
two cycles after the request (the SRAM and then one register), and reading beat 3 frees the slot.

Sort
====

Key field
---------

A key travels with its parking slot in a 64-bit field, four fields to a 256-bit runs word. Field
j of a word is bits [64j+63:64j], and ascending j is ascending order.

=======  ==========  =================================================
Bits     Field       Meaning
=======  ==========  =================================================
63       pad         1 for a pad key, which sorts after all real keys
62:31    index       row index
30:23    slot        slot from the first beat
22:16    arrival     position in the batch
15:9     park slot   parking slot of the lookup
8:0      zero
=======  ==========  =================================================

Keys are compared on bits [63:16] as one unsigned number. A pad field is all ones.

Runs
----

The run former collects four keys, or fewer at the close, padded with pad fields. It sorts them
in the pipelined 4-key network (``egc_sort_net4``) and writes the run to word ``{p, run[4:0]}``
of SRAM 0 (``u_runs0``), where p is the batch parity. A batch of S lookups fills
words = ceil(S/4) words, and only those words are sorted.

Merge passes
------------

The merge passes run with run lengths of 1, 2, 4, 8 and 16 words while the run length is below
the word count, alternating SRAM 0 to SRAM 1, SRAM 1 to SRAM 0 and so on. We always make the pass
count odd by adding one copy pass where it would be even. The copy pass moves the words
unchanged, and the sort unit may run it first or last. A sorted list therefore always ends in
SRAM 1 (``u_runs1``) half p, while the runs of the batch are formed in SRAM 0 half p.

===========  ==========  ============  =========  ==========
Batch size   Words       Merge passes  Copy pass  Pass count
===========  ==========  ============  =========  ==========
1 to 4       1           0             yes        1
5 to 8       2           1             no         1
9 to 16      3 or 4      2             yes        3
17 to 32     5 to 8      3             no         3
33 to 64     9 to 16     4             yes        5
65 to 128    17 to 32    5             no         5
===========  ==========  ============  =========  ==========

The copy pass is needed because of the first wait in Batch schedule. ``runs_free[p]`` lets batch
k+2 form its runs in SRAM 0 half p as soon as batch k's last pass is done. If an even pass count
left batch k's list in SRAM 0, batch k+2 would overwrite it while the egress may still be reading
indices from it. With ``out_ready`` held low that happens for batch sizes 64, 16 and 4.

Merge step
----------

The merge is 4 keys wide. It holds four keys H, starting with the first word of the first chosen
run, which produces no output. Each step chooses the run whose next word has the smaller first
key (an exhausted run counts as all ones), merges H with that word in a bitonic network (H[i]
against W[3-i], then two more levels), writes the lower four keys and keeps the upper four as the
new H. At the end of a pair of runs H itself is written. A step takes two cycles, because the
48-bit compares and the 55-bit steers of the choice and the three network levels cost about
300 ps a level at the slow corner and the loop does not close in one cycle.

A pass over w words takes about 2w cycles plus a few cycles at each pair of runs. Five passes over
32 words come to about 360 cycles after the last key, which the sort unit test measures.

SRAM ports
----------

The two runs SRAMs are single-port and are shared by ``phase``:

=======  =========================  ================================================
phase    SRAM 0 (u_runs0)           SRAM 1 (u_runs1)
=======  =========================  ================================================
0        merge read or write        merge read or write
1        run former writes          list reads, gather first, then egress
=======  =========================  ================================================

In a phase-0 cycle the merge reads its source SRAM and writes its destination. Both list read
ports return data with ``X_list_data_valid`` two cycles after the grant, on the shared
``list_read_data``.

Pass control
------------

``runs_free[p]`` is cleared when the ingress opens a batch of parity p and set when that batch's
last pass has written its last word. An internal ``list_busy[p]`` is set when a batch's first pass
starts and cleared when both ``gather_release`` and ``egress_release`` for it have arrived. The first
pass of a batch starts when all three hold:

* its close has been seen and all its runs are written,
* the passes of the previous batch are done,
* ``list_busy[p]`` is 0.

When the last pass is done, the sort puts the descriptor (count and parity) into the queue to the
gather (``sorted_valid``, ``sorted_count``, ``sorted_parity``, ``sorted_ready``).

Gather
======

The gather takes descriptors in order and reads the batch's sorted list through its list port.
Keys enter a small FIFO with two flags computed on the way in. Key i is first when i = 0 or its
index differs from key i-1, and last when i = count-1 or the index of key i+1 differs. The
segment decision for the next lookup is then only the flag lookup and a steer, which fits in one
cycle with room to spare, while the 32-bit compare itself was done as the key entered the FIFO.
Because the count bounds the batch, no segment spans two batches and the last lookup of a batch
does not wait for a key of the next batch.

A segment with first and last both set is a single. It is issued to the bypass only while
``bypass_credit`` is 1, and the gather pulses ``bypass_reserve`` as it issues it. Longer segments
alternate between accumulator slots 0 and 1, and the first lookup of a long segment waits until
``slot_ready`` of its slot is 1. Each segment takes the next ring row from a 7-bit counter and
one credit from ``rows_free``. That counter starts at 128, is decremented at each segment's first
issue and is incremented by ``row_freed`` from the egress.

The gather reads the parked beats in order 0 to 3 with the reader phase rule, one beat per cycle
at LANES = 4 and one every two cycles at LANES = 2, and drives the beat bus. Its signals are flops
in u_gather:

=================  ====  =============================================================
Signal             Bits  Meaning
=================  ====  =============================================================
beat_valid         1     beat present, never high in two consecutive cycles at LANES = 2
beat_data          128   the parked beat
beat_index         2     beat number 0 to 3
beat_slot          1     accumulator slot of a long segment
beat_first         1     first lookup of a long segment
beat_last          1     last lookup of a long segment
beat_bypass        1     the lookup is a single
beat_row           7     ring row of the segment
=================  ====  =============================================================

After reading the last word of the list of a batch the gather pulses ``gather_release`` and passes the
descriptor on to the egress (``egress_batch_valid``, ``egress_batch_count``,
``egress_batch_parity``), which queues up to two.

Reduction and accumulator file
==============================

Pipes
-----

Pipe p takes elements 4p to 4p+3 of each beat. At LANES = 4 it handles all four in the beat's
cycle. At LANES = 2 it handles half h (elements 2h and 2h+1 of its four) in two consecutive
cycles, capturing what it needs from the beat bus. Each pipe has four stages:

=====  =============================================================================
Stage  Work
=====  =============================================================================
R      the cycle in which ``beat_valid`` is 1. Reads entry (slot, pipe, beat) through R0
       or R1, or takes -0.0 on a first lookup, and registers the operands
A1     aligns the operands
A2     adds
A3     normalizes, rounds, flushes and writes back through W0 or W1 at the end of the
       cycle
=====  =============================================================================

We start a segment from -0.0 because fadd(-0.0, g) equals the conversion rule for g0 for any
gradient, including both zeros, so the first lookup needs no separate path.

The write-back lands at the end of the third cycle after stage R. On a repeated row at LANES = 4,
a pipe comes back to the same entry four cycles after stage R and reads the new value without a
bypass. At LANES = 2 the two halves of an entry are written in consecutive cycles from the same
read. Each 64-bit half therefore has a write enable and clock gate of its own, and the second
write does not undo the first.

Accumulator file
----------------

The file has 16 entries of 128 bits in standard-cell flops, numbered ``{slot, pipe, beat}``. Bits
[32e+31:32e] of an entry hold the FP32 sum of element e of the pipe's four. The 16 entries hold
two open segments, one per slot. Only pipe p reads and writes bank p of eight entries, and the
drain reads both banks. Each entry (each half at LANES = 2) sits behind a clock gate of its own.

The drain port R2 is an 8:1 mux beside each bank, bit-sliced with that bank's R0 or R1 mux.
``drain_bank0`` and ``drain_bank1`` carry the selected entry of each bank, and the egress does the
final 128-bit 2:1 select by ``drain_pipe`` and registers it. Only 256 nets leave the file for the
drain, which the tracks around the file can carry (design review, R9).

Drain
-----

For a long segment the drain starts in the cycle D after the last write of its last lookup. It
reads the eight entries of the slot in the order (beat 0, pipe 0), (beat 0, pipe 1),
(beat 1, pipe 0) and so on, one per cycle, without stalling. Entry (beat b, pipe p) is read in
cycle D + 2b + p. The drain flops are ``drain_valid``, ``drain_pipe``, ``drain_beat`` and
``drain_row``. A long segment takes at least eight cycles to issue at LANES = 4, the time the
drain needs. The drain therefore keeps up at full rate.

Slot hand-over
--------------

``slot_ready[s]`` is 1 while slot s is idle or once its drain has started. A new long segment
can therefore issue into a slot while the slot is still being drained. This is safe because the
drain reads each entry before the new segment's first write to it.

At LANES = 4, let D be the cycle in which the drain reads the slot's first entry and
``slot_ready`` rises. The gather sees it in cycle D and loads the beat bus at the end of that
cycle, so beat b of the new segment is in stage R no earlier than D + 1 + b and its first write
to entry (b, p) lands at the end of cycle D + b + 4 or later. The drain reads that entry in cycle
D + 2b + p.

=====  ====  ===============  =====================  ======
Beat   Pipe  Drain reads in   First write at end of  Margin
=====  ====  ===============  =====================  ======
0      0     D                D + 4                  4
0      1     D + 1            D + 4                  3
1      0     D + 2            D + 5                  3
1      1     D + 3            D + 5                  2
2      0     D + 4            D + 6                  2
2      1     D + 5            D + 6                  1
3      0     D + 6            D + 7                  1
3      1     D + 7            D + 7                  0
=====  ====  ===============  =====================  ======

The margin is 4 - b - p cycles. Entry (beat 3, pipe 1) is read in the very cycle whose closing
edge writes it, which is still safe because the egress registers the old value at that edge. Any
extra cycle in the drain path, or a ``slot_ready`` that rises before the drain's first read,
would break it. At LANES = 2 the new segment's beat b reaches stage R no earlier than
D + 1 + 2b, and the margin grows to at least 3.

The rule matters when rows occur in pairs. With each index twice, segment j issues from
cycle 8j into slot j mod 2, its drain starts at D = 8j + 11, and segment j+2 may start at
8j + 16. If a slot had to be idle, segment j+2 could not start before 8j + 20, and a batch of 64
pairs would take 640 cycles instead of 512.

Egress
======

Staging
-------

The egress registers the drain select, rounds the four FP32 sums with four rounders and assembles
beats, with pipe 0 giving elements 0 to 3 and pipe 1 elements 4 to 7. A drained beat is complete
every two cycles. Bypass beats come straight from the beat bus flops when ``beat_bypass`` is 1.
Their elements have subnormals flushed to zero of their sign and NaN made 0x7FC0.

Two FIFOs stand in front of the ring writer. The drain FIFO of two beats cannot fill, because the
drain delivers one beat every two cycles and has priority at the writer. The bypass FIFO is
guarded by ``bypass_credit``. It stays 1 while the FIFO has room for four more beats beyond all
those already reserved. The drain and the bypass can both produce beats at once after a long
segment, and the bypass FIFO is sized from the drain latency so that the gather waits only
briefly in that case.

Ring
----

The two output SRAMs (``u_ring0``, ``u_ring1``) form a ring of 128 rows of four beats. Beat b of
row r is at word ``{r, b[1]}`` of SRAM b[0]. The writer writes in cycles with phase = b[0] at the
row the gather assigned, and sets the row's bit in a 128-bit row-complete map when beat 3 is
written. Because rows are numbered in sorted order, a single row that is ready before an earlier
long segment's drain cannot take its place.

The reader follows a row counter of its own. When the next row is complete it reads beats 0 to 3
in cycles with phase != b[0] into an output FIFO, clears the row's bit and pulses ``row_freed``
after beat 3. The output FIFO feeds the ``out_*`` flops and absorbs the cycle lost to registering
``out_ready``. Each beat-3 handshake at the port pulses ``row_sent`` for the ROWS counter.

Index read-back
---------------

The ring holds data only. The egress reads the index of each row back from the sorted list of
the batch through its list port, key by key, skipping repeated indices and stopping at the count.
It puts ``{index, last row of batch}`` into a small FIFO that drives ``out_index`` and
``out_batch_end``, and pulses ``egress_release`` after scanning the last key of the batch. The list of
batch k therefore stays in SRAM 1 until the index of its last row has been read. If the port is held
off for long, the first merge pass of batch k+2 waits for it.

Back-pressure
-------------

When ``out_ready`` stays low, the output FIFO fills, the reader stops, ring rows stay complete and
no ``row_freed`` arrives. The gather runs out of ``rows_free`` and stops issuing, parking slots are
no longer freed, and the ingress finally drops ``in_ready``. A long segment's slot is only reused
under the hand-over rule above. Nothing is overwritten or dropped on the way.

Capacity per batch
------------------

At LANES = 4 each unit has at least 512 cycles of capacity for a batch of 128, for any index
pattern:

=========================  ==================================  =================================
Unit                       Work for a batch of 128             Cycles it needs
=========================  ==================================  =================================
Ingress, parking writes    512 beats                           512
Sort                       five passes over 32 words           about 360, slack to about 500
Gather, parking reads      512 beats                           512
Pipes                      up to 512 beats                     512 with the slot hand-over
Drain                      up to 64 long segments of 8 reads   512 at most
Ring writer                up to 512 beats, one per cycle      512 at most
Ring reader, row port      up to 512 beats                     512 at most
SRAM 0, phase 1            32 run writes                       32 of 256
SRAM 1, phase 1            32 gather and 32 egress reads       64 of 256
=========================  ==================================  =================================

The sustained throughput is measured by the workload run of the testbench, which prints
``FIGURE batch_cycles N`` (cycles per batch of 128 in steady state, over at least eight
back-to-back batches) and ``FIGURE lanes N``. The limit on it is
batch_cycles x LANES / 2048 at most 1.0.

Registers
=========

u_regs holds all registers in the core domain and is reset by the core reset only. It drives the
``flush`` pulse, the CONTROL enables and the batch size, and counts ``lookup_done``,
``row_sent`` and ``batch_closed``. STATUS bit 1 is the OR of the ``busy`` outputs
of u_ingress, u_park, u_sort, u_gather, u_acc and u_egress. u_cfg runs the port on ``cfg_clk``.
The register map and the transfer are in the interface specification (Register map and Register
transfer).

Clocks and resets
=================

Clock domains
-------------

=========  ======  ==================================================
Clock      Period  Logic
=========  ======  ==================================================
core_clk   941 ps  all units, u_regs and the core side of the port
cfg_clk    4 ns    u_cfg only, asynchronous to core_clk
=========  ======  ==================================================

Only three things cross between the domains. The first two are the two level flags of the
register transfer, ``request`` and ``acknowledge``, each through an ``egc_sync``. The third is the
data they qualify, which is held stable while it crosses. The cfg side's holding registers of
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` have no reset, so a cfg reset cannot change them
mid-crossing. The core side's held read data is loaded only by a read and has no reset either,
because the cfg side may still be loading it when a core reset arrives. Each crossing path is
bounded by a maximum delay of one core_clk period with its hold check cut. Clock groups are not
used.

Reset structure
---------------

Each reset pin goes through a two-flop ``egc_sync`` in its own domain (``u_core_reset_sync``,
``u_cfg_reset_sync``). The inverted output (``core_reset``, ``cfg_reset``) is used only as a
synchronous reset. Internally a reset asserts at the second rising edge after its pin falls and
releases at the second rising edge after the pin rises. Each clock gate ORs its domain's
synchronized reset into its enable, and flops behind a closed gate still see their reset.

A core reset alone clears everything in flight: the partial lookup, parked batches, keys and
lists, open segments, ring rows and the core side of the register handshake. While it is asserted,
``in_ready`` and ``out_valid`` are 0, no register access is performed and the core's acknowledge
is 0. The registers return to their reset values and the next batch has parity 0. A register
access that is pending when the reset ends is performed then. The cfg side and ``cfg_clk`` are not
affected.

A cfg reset alone returns u_cfg to idle with ``cfg_ack`` at 0 and ignores ``cfg_req`` while it is
asserted. Traffic and registers in the core domain go on undisturbed. An access cut by it is
either performed once or not at all, and it is not acknowledged.

The outcome of each reset for a transfer in each state, and of both together, is in the
interface specification (Resets).

Minimum reset length
--------------------

A reset must hold long enough for all flops to take it and for the register handshake to settle.

======================================================  ================
Step                                                    Cycles
======================================================  ================
Synchronizer, two stages                                2
Clock gate latch opens (enable ORed with reset)         1
Reset edge at all flops                                 1
Logic alone                                             4
Handshake settles after a cfg reset drops ``request``   5 (cfg_clk)
======================================================  ================

The handshake line needs a word of explanation. When a cfg reset drops ``request``, the core may
just have seen it and be about to acknowledge. That acknowledge rises and falls within about five
core_clk cycles, and the cfg side needs up to three cfg_clk cycles after that to see it low. From
the reset edge this is about 17 ns, or five cfg_clk cycles. If the cfg reset ended sooner, the
cfg side could take that late acknowledge for the first access after the reset.

Because the pin is sampled asynchronously, a pulse of N cycles gives at least N - 1 cycles of
internal reset. We set the minimum at 8 cycles of the domain's clock for each pin (7.5 ns for
core_rst_n, 32 ns for cfg_rst_n). This covers the handshake with two cycles to spare and is
twice what the logic alone needs. The reset runs of the testbench use this length.

The core reset needs no extra handshake time. A pending request is performed again after the
reset, and an acknowledge replayed that way is over within about five core_clk cycles after the
cfg side drops ``request``. The cfg side needs two cfg_clk cycles to see its acknowledge low
before it can start another access, so it cannot take a replayed acknowledge for a later one.

At power-up the cfg side holds random values, and a core that left reset first could perform a
random access from the random holding registers. The core reset must therefore end after the cfg
reset has taken effect, in the order that the interface specification (Both resets together)
gives. The clocks must run throughout, since the resets are synchronous.

Modes
=====

=======  ===============================  ========  =========================================
Mode     Clocks                           scan_en   Use
=======  ===============================  ========  =========================================
func     core_clk 941 ps, cfg_clk 4 ns    0         normal operation
shift    both 10 ns (100 MHz)             1         scan shift, all clock gates open
=======  ===============================  ========  =========================================

In shift mode the test enable of each clock gate is ``scan_en`` and all gates are open. No chain
mixes the two clocks, and no lockup latch is needed. Both clocks are named after their ports in
both modes.

Floorplan
=========

The six 256x128 macros (16.72 x 84 um, pins on one long side on M4) stand in a row along the north
edge in back-to-back pairs, with their pin sides facing vertical channels. Parking pair A is in the
west, pair B in the middle and the output pair in the east, ending at the west edge of the
keep-out. The two 64x256 macros (33.25 x 46.8 um, 521 signal pins on M4 along one side) stand
against the west edge at the south-west corner, one above the other, mirrored so that their pins
face east into a wide channel toward the sort logic. Macros keep orientations in which their M4
pins stay horizontal.

==============================  ==============================================================
Region                          Contents
==============================  ==============================================================
West strip, above the runs      ingress input stage and skid, next to the west pins and pair A
North row and its channels      parking SRAMs and ring SRAMs. The channels hold only the
                                registers at the SRAM pins and count as halo
South-west                      runs SRAMs, with the sort logic east of their channel
Centre, below the row           gather, pipes and accumulator file. Each pipe's adders sit
                                beside its bank, with the drain mux on the east side
East, below the output pair     egress, with the row port stage in the column under the
                                keep-out
South edge                      register port logic, clock and reset entry
==============================  ==============================================================

Pins are placed by edge. The ``in_*`` pins are on the west edge above the runs macros, the
``out_*`` pins on the east edge below the keep-out, and the ``cfg_*``, clock, reset and ``scan_*``
pins on the south edge.

The keep-out is 20 x 20 um at the north-east corner for the die's process and thermal monitor. It
gets a placement blockage and routing blockages on M1 to M4, and the power grid leaves it on those
layers. Signals use M1 to M7, while M8 and M9 belong to the top.

A single band of logic under the macro row is too small at 52% (design review, R8). The
floorplan is therefore checked against the density of each region at placement, not only the total. Macros
are moved (for example the output pair to the east edge) where the data flow allows. The outline
is fixed at RTL freeze from the scan-inserted netlist, as Area and outline derives.

Clocking
========

``core_clk`` enters at the south edge and gets one tree for about 10,000 flops and the eight macro
clock pins. ``cfg_clk`` also enters at the south edge and has a small tree for u_cfg.

Clock gates are instantiated through ``egc_clock_gate``, which holds the kit's ICG cell
with enable = (enable OR reset) and test enable = ``scan_en``. There is one gate for each
accumulator entry (each half at LANES = 2), one for each group of SRAM-side registers and one for
each unit that can sit idle. A gate serves at least 16 flops with a common enable, and the flops
behind it then write on each gated edge.

The macro clock pins are clocked slightly early to meet the SRAM hold time without padding the
inputs, as SRAM timing derives.

Power
=====

Standard cells are LVT, and SLVT is allowed on at most 35% of cells. Rails run on M1 and M2 and
straps on M5 and M6. The block's top straps are on M7 and carry its supply pins, because M8 and M9
belong to the top. Macros take their M4 supply pins through M5 straps over them.

Static IR drop is analysed with feed points on the M7 straps where the top's M8 straps cross, and
must stay within 2% per rail (the requirements, Targets). Each 256x128 macro is counted at 2.0 mW
and each 64x256 at 1.2 mW, which gives 14.4 mW for the eight. The top's mesh adds its own drop,
so the grid is designed for about 1% in the block. The power of the logic is taken from the activity
of the workload run.

Test
====

The block has full scan with eight chains, seven on ``core_clk`` and one on ``cfg_clk``. Each
flop is swapped to its scan twin after the floorplan, including the synchronizers and the
registers without reset, and the chains are stitched by placement after the first global
placement. DFFHQx4 is kept out at synthesis, because the kit has no scan flop of its output
polarity. Until the chains are
stitched, ``scan_out`` is tied to 0 in the RTL.

Verification
------------

The reference model and its test cases come before the RTL. The self-checking top-level
testbench is written from this specification and the interface specification and compares each
row with the model. Its runs are:

=============  ===================================================================
Run            What it covers
=============  ===================================================================
workload       back-to-back full batches, throughput figures and power activity
distinct       batches in which all indices differ
same           two batches of one index back to back
pairs          each index twice at full rate, and long and single segments
               alternating
short          batch sizes 1, 16, 127, 4 and 64 back to back, and ignored sizes
flush          flushes inside and at the end of lookups, with no batch open, and
               after 200 lookups at size 128
backpressure   batch sizes 128, 64, 16 and 4 with ``out_ready`` low for long, then
               random
fp             the arithmetic corner cases of Row value
registers      all registers, unmapped addresses, counters and mid-batch size writes
reset_core     core reset alone in mid-traffic at the minimum length
reset_cfg      cfg reset alone in mid-traffic and inside a register transfer
reset_both     both resets together in each cycle of a transfer, from a random start
idle           one batch of one index followed by no traffic
lanes2         repeated rows, with the testbench built at LANES = 2
=============  ===================================================================

Runs may be combined to keep the testbench within its run count. The units also have
testbenches of their own (front, sort, reduction and back). A short four-state simulation checks
that no control output is unknown after reset, and a scan shift simulation runs through all eight
chains.

Sizes and margins
=================

Cells
-----

LANES may be 2 or 4. Three would leave lanes idle, since a pipe handles 16 elements of each
lookup. The first synthesis sets LANES to come nearest 48,000 placed cells.

=================================  ============  ============  ======================================
Unit                               Flops, plan   Cells, plan   Cells, synthesized
=================================  ============  ============  ======================================
Ingress and parking control        1,500         5,500         to be measured at the first synthesis
Sort                               2,200         9,000         to be measured at the first synthesis
Gather                             600           2,000         to be measured at the first synthesis
Pipes, LANES = 4                   1,400         9,000         to be measured at the first synthesis
Accumulator file                   2,048         8,000         to be measured at the first synthesis
Egress                             1,800         6,000         to be measured at the first synthesis
Registers and crossings            600           2,500         to be measured at the first synthesis
Clock gates, resets, scan, repair                6,000         to be measured at the first synthesis
Total                              about 10,000  about 48,000  to be measured at the first synthesis
=================================  ============  ============  ======================================

=================  ==========  ======================================
Figure             Plan        Chosen
=================  ==========  ======================================
LANES              4           to be measured at the first synthesis
=================  ==========  ======================================

Area and outline
----------------

A scan flop (SDFHx1) takes 0.36 um2 and other cells average about 0.09 um2. Scan insertion and
repair have grown blocks in this kit by 8 to 24%, and we allow the upper end.

=============================================================  ==========
Item                                                           um2
=============================================================  ==========
Flops, 10,000 x 0.36                                           3,600
Other cells, 38,000 x 0.09                                     3,420
Logic before repair                                            7,020
Allowance for scan and repair, 24%                             1,685
Logic to place                                                 8,705
Area left for logic at 52% utilization (8,705 / 0.52)          16,740
Six 256x128 macros, 16.72 x 84 each                            8,427
Two 64x256 macros, 33.25 x 46.8 each                           3,112
Pin channels of the 256x128 macros, 3.5 um x 84 um each        1,764
Pin channels of the 64x256 macros, 5 um x 46.8 um each         468
Halo of 1 um on the other macro faces toward the logic         134
Keep-out, 20 x 20                                              400
Core                                                           31,045
=============================================================  ==========

At 1.2 to 1 this gives a core of 193 x 161 um (31,073 um2). The macro row with its six channels
is 6 x 16.72 + 6 x 3.5 = 121.3 um wide and ends at x = 173 um, the west edge of the keep-out,
which leaves a strip of about 52 um on the west. The row is 84 um tall and leaves 77 um below it.
The two runs macros stacked at the south-west take 93.6 um of the west edge, leaving 67 um above
them for the ingress pins.

The outline is fixed at RTL freeze from the scan-inserted netlist with this allowance, and the 52%
is checked at global placement, region by region.

================================================  =========================================
Figure                                            Value
================================================  =========================================
Core outline at RTL freeze                        to be measured at RTL freeze
Utilization at global placement                   to be measured at the first global
                                                  placement
Peak density in the accumulator file region       to be measured at the first global
(at most 70% in every 10 x 10 um bin)             placement
================================================  =========================================

Timing budgets
--------------

The slow corner is SS, 0.63 V, 100 C, with 5% OCV derates early and late, and hold is also
checked at the fast corner (FF). Setup uncertainty is 28 ps and hold uncertainty 8 ps. Read from the slow LVT library at a typical slew and load, a scan
flop has about 90 ps from clock to output and about 30 ps of setup.

=============================  ============================================  ==============
Path                           Derivation                                    Budget
=============================  ============================================  ==============
Ingress pin to first flop      941 - 376 input delay - 28                    537 ps
Last flop to egress pin        941 - 470 output delay - 28                   443 ps
Register port, in and out      4,000 - 1,800 - 28                            2,172 ps
Flop to flop                   941 - 28 - 90 - 30 - 47 OCV (5%) - 200 wire   about 550 ps
                               and skew                                      of logic
SRAM output to flop            941 - 28 - 240 - 30 - 47                      about 600 ps,
                                                                             200 ps of logic
Flop to SRAM input             941 - 28 - 90 - 55 - 30 early clock - 47      about 690 ps
Accumulator loop               R, A1, A2, A3, each a flop-to-flop stage      4 cycles
Segment decision               flag lookup and steer, compare done earlier   1 cycle
Crossings                      maximum delay, hold cut                       941 ps at most
=============================  ============================================  ==============

The port budgets are why each ingress input is registered at the west edge, each egress output
comes straight from a flop near the east edge, and ``out_ready`` goes into a flop before any logic.
After an SRAM output we allow only about 200 ps of logic, leaving the rest for the wire from the
pin wall across the channel and for the fan-out of 128 or 256 bits. The sort therefore registers
the runs SRAM output before any compare.

SRAM timing
-----------

Both macro types have only a typical-corner Liberty view, which we derate by 10% for the slow
and fast checks. Any figure that rests on it is an estimate until a signed-off SRAM model exists.

============================  ===========  =============
Parameter                     Library      With 10%
============================  ===========  =============
Clock to read data            218 ps       240 ps
Setup, each input pin         50 ps        55 ps
Hold, each input pin          50 ps        55 ps
============================  ===========  =============

Read data is valid from the cycle after the read and is held until the next access. Nothing may
use it in any other cycle.

The hold time needs care. With 8 ps of hold uncertainty an input needs 63 ps after the clock at
the fast corner, while a scan flop gives about 40 ps from clock to output there. Rather than pad
about 1,350 macro inputs (six macros of 138 and two of 264), the clock tree delivers the macro
clock pins about 30 ps early, which costs the same 30 ps of setup on the input side, as the
Timing budgets table includes.

=================================================  ===========================================
Figure                                             Value
=================================================  ===========================================
Worst setup slack, slow corner                     to be measured at the first global
                                                   placement
Early arrival at the macro clock pins              to be measured at clock tree synthesis
Read-to-adder and adder-to-write slack in the      to be measured at the first global
accumulator file                                   placement
Static IR drop, worst rail                         to be measured at sign-off
=================================================  ===========================================
