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
the sort stable. For example, the lookup at position 9 of its batch with index 5 and slot 2 has
the key 0x28109 (5 shifted left by 15, plus 2 shifted left by 7, plus 9).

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
u_acc             egc_acc            16 x 128-bit accumulator file with read ports R0, R1
                                     and R2 (the drain) and write ports W0 and W1
u_egress          egc_egress         rounds to BF16, stages beats, runs the output ring and
                                     drives the row port
u_regs, u_cfg     egc_regs, egc_cfg  registers and counters on core_clk, register port on
                                     cfg_clk
================  =================  ========================================================

A lookup takes this path. Its four beats land in a parking slot while its key goes to the sort.
When the batch has closed and its keys are sorted, the gather walks the sorted list, finds where
the index changes and reads the beats of each lookup back out of parking. A segment of one
lookup goes straight to the egress on the bypass. A longer segment passes through the two
reduction pipes, which keep its sums in the accumulator file, and its row is drained to the
egress after its last lookup. The egress rounds the row, writes it into the output ring at the
row number the gather gave it, and sends rows in ring order with the index that it reads back
from the sorted list.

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
512 to about 890    merge passes in the runs SRAMs (five for a full batch)
about 890 to 1400   the gather reads the sorted list and reduces at one beat per cycle, and
                    rows leave through the ring and the row port a few cycles behind it
==================  ===================================================================

Batch k+1 lands in the other pair from cycle 512, and batch k+2 comes back to pair k mod 2 at
cycle 1024, while the gather is still reading batch k. A pair is therefore not handed over whole.
Each pair keeps a 128-bit busy map instead. The ingress takes the lowest free slot, and the gather
frees a slot once it has read the slot's fourth beat. Both sides move one lookup every four
cycles. Batch k+2 therefore lands in slots that batch k has already given back, and the ingress
does not wait as long as the gather starts on batch k before cycle 1024. That leaves the sort
about 500 cycles after the last key, and Merge passes shows that it needs fewer than 400.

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

The ingress pins go into an input register at the west edge, and ``in_ready`` is a flop. A
lookup's beats 0 and 2 go to SRAM 2p of pair p and beats 1 and 3 to SRAM 2p+1, at word
``{slot[6:0], beat[1]}``, and the ingress may write SRAM j only when phase = j. A beat that
reaches the input register in the wrong phase moves into one holding register and is written in
the next cycle. We need no more than that one register, because the beats of a lookup alternate
in parity just as the phase does. Once one beat has waited, the following beats of back-to-back
lookups wait one cycle too, and the held beat always leaves in the next cycle.

The ingress makes its batch decisions in the cycle after a beat is accepted, when the beat is in
the input register. At a first beat it opens a batch if none is open and takes the lowest free
slot of pair p from the busy map. Because ``in_ready`` is a flop, the ingress decides it a cycle
ahead for any beat that could be a first beat. It holds ``in_ready`` low while the pair of that
beat's batch has no free slot, or while the beat would open a batch and ``runs_free[p]`` is 0.
An accepted first beat can then always proceed. When the fourth beat has been written,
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
the word count, alternating SRAM 0 to SRAM 1, SRAM 1 to SRAM 0 and so on. The sort stops only
after an odd-numbered pass. Where the merges alone would need an even number of passes, it runs
one more pass at a run length that covers the whole list. That pass finds a single run and copies
it unchanged, so the copy pass always comes last, and a list of one word gets only the copy pass.
A sorted list therefore always ends in SRAM 1 (``u_runs1``) half p, while the runs of the batch
are formed in SRAM 0 half p.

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

The merge is 4 keys wide and holds four keys H. Each step chooses the run whose next word W has
the smaller first key (an exhausted run is not chosen), merges H with W in a bitonic network
(H[i] against W[3-i], then two more levels), writes the lower four keys and keeps the upper four
as the new H. The first step of each pair of runs loads W into H unmerged and writes the old H
instead, which is the last word of the previous pair (nothing at the first pair of a pass). A
closing step at the end of the pass writes the last H. A step takes two cycles, because the
48-bit compares and the 55-bit steers of the choice and the three network levels cost about
300 ps a level at the slow corner and the loop does not close in one cycle.

A pass over n words takes 2n + 10 cycles whatever its run length, because a run that is used up
spends its read slot on the first word of the same run of the next pair. In the sort unit test a
lone full batch of 128 was sorted 376 cycles after its close, in five passes over 32 words.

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
last pass has written its last word. An internal ``list_busy[p]`` is set when a batch's first
pass starts and cleared when both ``gather_release`` and ``egress_release`` for it have arrived.
The first pass of a batch starts when all three hold:

* its close has been seen and all its runs are written,
* the passes of the previous batch are done,
* ``list_busy[p]`` is 0.

When the last pass is done, the sort puts the descriptor (count and parity) into the queue to the
gather (``sorted_valid``, ``sorted_count``, ``sorted_parity``, ``sorted_ready``).

Gather
======

The gather takes descriptors in order. As it takes one, it offers it to the egress
(``egress_batch_valid``, ``egress_batch_count``, ``egress_batch_parity``), which queues up to
two, and it takes the next only after the egress has accepted it and the list has been read. The
list is read a word at a time through the gather's list port into a queue of eight keys, and a
word is asked for only when the queue has room for it and for the words already asked for. When
the last word has arrived, the gather pulses ``gather_release``, before the batch's lookups have
all been issued.

Two flags are computed as the keys enter the queue. Key i is first when i = 0 or its index
differs from key i-1, and last when i = count-1 or the index of key i+1 differs. The last key of
a word is held back until the next word has settled its flag. The segment decision for the next
lookup is then only the flag lookup and a steer, which fits in one cycle with room to spare.
Because the count bounds the batch, no segment spans two batches and the last lookup of a batch
does not wait for a key of the next batch.

A segment with first and last both set is a single. It is issued to the bypass only while
``bypass_credit`` is 1, and the gather pulses ``bypass_reserve`` as it issues it. Longer segments
alternate between accumulator slots 0 and 1, and the first lookup of a long segment waits until
``slot_ready`` of its slot is 1. Each segment takes the next ring row from a 7-bit counter and
one credit from ``rows_free``, which starts at 128, is decremented at each segment's first issue
and is incremented by ``row_freed`` from the egress.

A lookup is issued in a phase-0 cycle, so that its beat 0 is read in phase 1. At LANES = 4 its
four beats are read in the next four cycles and the next lookup can follow at once. At LANES = 2
a lookup takes eight cycles. Its beats are read at steps 0, 3, 4 and 7 to keep the phase rule,
and the even beats wait one more cycle in the data register, so the beats reach the bus two
cycles apart. A beat is on the bus three cycles after its read at the earliest (the SRAM, the
parking data register and the bus flops). The beat bus signals are flops in u_gather:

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
bypass. At LANES = 2 the two halves of a beat pass stage R in consecutive cycles and are written
at the ends of cycles R + 3 and R + 4. Each 64-bit half therefore has a write enable and clock
gate of its own, and the second write does not undo the first.

Accumulator file
----------------

The file has 16 entries of 128 bits in standard-cell flops, numbered ``{slot, pipe, beat}``. Bits
[32e+31:32e] of an entry hold the FP32 sum of element e of the pipe's four. The 16 entries hold
two open segments, one per slot. Only pipe p reads and writes bank p of eight entries, and the
drain reads both banks. Each entry (each half at LANES = 2) sits behind a clock gate of its own.
The entries have no reset, because a segment's first lookup writes all eight entries of its slot
before anything reads them.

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

``slot_ready[s]`` falls when a long segment's first beat enters slot s and rises again in the
cycle D in which the drain reads the slot's first entry. A new long segment can therefore issue
into a slot while the slot is still being drained. This is safe because the drain reads each
entry before the new segment's first write to it.

The file itself needs only that beat b of the new segment reaches stage R no earlier than
D + 1 + b at LANES = 4. Its first write to entry (b, p) then lands at the end of cycle D + b + 4
or later, while the drain reads that entry in cycle D + 2b + p.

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

The margin is 4 - b - p cycles. Entry (beat 3, pipe 1) can be read in the very cycle whose
closing edge writes it, which is still safe because the egress registers the old value at that
edge. Any extra cycle in the drain path, or a ``slot_ready`` that rose before the drain's first
read, would break it. At LANES = 2 beat b reaches stage R no earlier than D + 1 + 2b, and the
margin is at least 3.

The gather leaves more room than the file needs. It can issue the new segment in cycle D at the
earliest, and its beat b is on the bus no earlier than D + 4 + b, so in the block the margin is at
least 3 cycles at either LANES.

The rule matters when rows occur in pairs. With each index twice, segment j has its beats in
stage R from cycle 8j, in slot j mod 2, its drain starts at D = 8j + 11, and segment j+2 may
start at 8j + 16. If a slot had to be idle, segment j+2 could not start before about 8j + 20, and
a batch of 64 pairs would take about 640 cycles instead of 512. The reduction unit test drives
such an all-pairs stream straight onto the beat bus. The closest first write after the drain
read of the same entry was 4 cycles at LANES = 4 and 15 at LANES = 2.

Egress
======

Staging
-------

The egress registers the drain select, rounds the four FP32 sums with four rounders and assembles
beats, with pipe 0 giving elements 0 to 3 and pipe 1 elements 4 to 7. A drained beat is complete
every two cycles. It waits in one register for the writer's phase, which comes within two
cycles, and it has priority at the writer, so the drain needs no FIFO.

Bypass beats come straight from the beat bus flops when ``beat_bypass`` is 1. Their elements have
subnormals flushed to zero of their sign and NaN made 0x7FC0, and they wait in a bypass FIFO of
16 entries. ``bypass_credit`` stays 1 while the FIFO has room for four more beats beyond all those
reserved by ``bypass_reserve``. The drain and the bypass both produce beats after a long segment,
and the depth was set in the workload run. With 12 entries it took 534 cycles a batch, 22 of
them credit stalls while a drain held the ring writer. With 16 it meets its limit (Verification).

Ring
----

The two output SRAMs (``u_ring0``, ``u_ring1``) form a ring of 128 rows of four beats. Beat b of
row r is at word ``{r, b[1]}`` of SRAM b[0]. The writer writes in cycles with phase = b[0] at the
row the gather assigned, and sets the row's bit in a 128-bit row-complete map when beat 3 is
written. Because rows are numbered in sorted order, a single row that is ready before an earlier
long segment's drain cannot take its place.

The reader follows a row counter of its own. When the next row is complete it reads beats 0 to 3
in cycles with phase != b[0] into a skid FIFO of four beats, clears the row's bit at the read of
beat 3 and pulses ``row_freed`` in the next cycle. It reads only while the skid FIFO has room,
counting a read still landing, and the port can still send a beat in each cycle. ``out_ready``
drives only the load enables of the port registers and the skid FIFO, because its input budget
leaves little room for logic. Each beat-3 handshake at the port pulses ``row_sent`` for the ROWS
counter.

Non-finite rows
---------------

Release 1.3 adds a count of rows that leave with an infinity or a NaN, which mixed-precision
training needs to skip an update step whose gradients overflowed. The detection sits on the beat
at the head of the skid FIFO, ahead of the port registers, so no port net gains a load. Each of
the beat's eight elements is tested by an 8-input AND of its exponent bits [14:7], and the OR over
the eight is taken into a row flag as the beat is loaded into the port registers. Beat 0 loads the
flag with its own result and beats 1 to 3 OR theirs in, so the flag held beside beat 3 covers the
whole row. At a beat-3 handshake with the flag set, ``row_nonfinite`` pulses in the next cycle, as
``row_sent`` does.

At full rate the next row's beat 0 is loaded on the same edge as the last row's beat-3 handshake.
The pulse is taken from the flag before that edge, and the flag is loaded from beat 0 alone, so
the new row starts clean even if the old one was counted, and a non-finite beat 0 is never lost.
The flag and the pulse are cleared by the core reset, so a row cut by the reset is not counted.

Index read-back
---------------

The ring holds data only. The egress reads the index of each row back from the sorted list of
the batch through its list port, key by key, skipping repeated indices and stopping at the count.
It puts ``{index, last row of batch}`` into a four-entry FIFO that drives ``out_index`` and
``out_batch_end``, and pulses ``egress_release`` after scanning the last key of the batch. The list
of batch k therefore stays in SRAM 1 until the index of its last row is queued, at most four rows
before that row leaves. If the port is held off for long, the first merge pass of batch k+2 waits
for it.

Back-pressure
-------------

When ``out_ready`` stays low, the skid FIFO fills, the reader stops, ring rows stay complete and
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
Sort                       five passes over 32 words           under 400 (Merge passes)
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
batch_cycles x LANES / 2048 at most 1.0, and the results are under Verification.

Registers
=========

u_regs holds all registers in the core domain and is reset by the core reset only. It drives the
``flush`` pulse, the CONTROL enables and the batch size, and counts ``lookup_done``, ``row_sent``
and ``batch_closed``, and from release 1.3 ``row_nonfinite`` in NONFINITE. Each counter sits
behind a clock gate of its own, enabled by its pulse, and the ID constant is 0x45474302 in
release 1.3 (0x45474301 before). STATUS bit 1 is the OR of the ``busy`` outputs of u_ingress, u_park, u_sort,
u_gather, u_acc and u_egress. u_cfg runs the port on ``cfg_clk``, as the interface specification
(Register transfer) describes.

Release 1.4 adds STATUS bit 2, ``nonfinite_seen``, and ID 0x45474303. It is one flop on the
ungated ``core_clk`` with the next state

``nonfinite_seen <= !rst & (row_nonfinite | (nonfinite_seen & !status_clear))``

where ``status_clear`` is ``access & access_write & (access_address == 0x0010) & access_data[2]``.
The set term is the same ``row_nonfinite`` pulse that enables the NONFINITE gate, so the bit and
the counter change on the same edge, and a set in the cycle of a clear wins. The bit joins the
STATUS arm of the read mux as bit 2. Since ``read_data`` loads only on an access, a read returns
the bit as it was in cycle P. The change is made as a metal-only ECO on a layout with spare cells,
so the flop is a spare scan flop whose only output is QN. Its D takes the next state above, the
read term takes the bit as ``!QN``, and the flop keeps its place in its scan chain.

Release 1.5 sets the ID constant to 0x45474304 and changes nothing else in the RTL. It is a
second metal-only ECO, made on the layout of release 1.4.

Bits 0 and 2 of STATUS are flops one edge behind the port handshakes that move them:
``batch_open`` rises at the ingress's batch decision, the edge after a batch's first beat is
accepted, and ``nonfinite_seen`` is set from the registered ``row_nonfinite``, the edge after a
row's beat 3 handshake. The OR of the ``busy`` outputs changes on those handshake edges
themselves, since u_ingress's ``stage_valid`` rises and u_egress's ``out_full`` falls on them. A
read in the one cycle between could show a counted last row as sent but not counted, or a parked
lookup with no batch open. Release 1.8 therefore reads bit 1 from one flop on the ungated
``core_clk``,

``busy_seen <= !rst & busy``

and sets ID to 0x45474305. It is made as a metal-only ECO on the layouts of releases 1.5, 1.6 and
1.7, with the flop on a spare as for bit 2. No other STATUS bit reads a port event sooner than
another: a FLUSH write closes a batch while bit 1 stays 1, a write to STATUS moves bit 2 alone,
and the core reset clears all three bits on its first edge.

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
mid-crossing. The core side's held read data is loaded at each access, with 0 for a write, and
has no reset either, because the cfg side may still be loading it when a core reset arrives.
Each crossing path is bounded by a maximum delay of one rated core_clk period with its hold check
cut. Clock groups are not used.

core_clk may run slower than its rated period, up to 2 ns, at any phase to cfg_clk. A crossing
then still lands within one core_clk period, and the handshake that a cfg reset must clear takes
about 22 ns at 2 ns, within that reset's 8 cycles (Minimum reset length).

Reset structure
---------------

Each reset pin goes through a two-flop ``egc_sync`` in its own domain (``u_core_reset_sync``,
``u_cfg_reset_sync``). The inverted output (``core_reset``, ``cfg_reset``) is used only as a
synchronous reset. Internally a reset asserts at the second rising edge after its pin falls and
releases at the second rising edge after the pin rises. Each clock gate ORs its domain's
synchronized reset into its enable, and flops behind a closed gate still see their reset. The two
gates in front of the holding registers without reset take no reset, so that a reset cannot load
them.

A core reset alone clears everything in flight: the partial lookup, parked batches, keys and
lists, open segments, ring rows and the core side of the register handshake. While it is asserted,
``in_ready`` and ``out_valid`` are 0, no register access is performed and the core's acknowledge
is 0. The registers return to their reset values and the next batch has parity 0. A register
access that is pending when the reset ends is performed then. The cfg side and ``cfg_clk`` are not
affected.

A cfg reset alone returns u_cfg to idle with ``cfg_ack`` at 0 and ignores ``cfg_req`` while it is
asserted. Traffic and registers in the core domain go on undisturbed. An access cut by it is
not acknowledged. It is performed once if the cfg side had already raised ``request``, because
the request then stays high for at least one cfg_clk cycle (4 ns), which covers the core's
synchronizer, and it is not performed if the cfg side had not yet registered it.

The outcome of each reset for a transfer in each state, and of both together, is in the
interface specification (Resets).

Minimum reset length
--------------------

A reset must hold long enough for all flops to take it and for every register handshake that it
cuts to settle.

======================================================  ==========================
Step                                                    Cycles
======================================================  ==========================
Synchronizer, two stages                                2
Clock gate latch opens (enable ORed with reset)         1
Reset edge at all flops                                 1
Logic alone                                             4
Handshake settles after a cfg reset drops ``request``   5 (cfg_clk)
Cut read captured before a core reset ends              2 + 2 (cfg_clk) + 3
======================================================  ==========================

When a cfg reset drops ``request``, the core may just have seen it and be about to acknowledge.
That acknowledge rises and falls within about five core_clk cycles, and the cfg side needs up to
three cfg_clk cycles after that to see it low. From the reset edge this is about 17 ns, or five
cfg_clk cycles. If the cfg reset ended sooner, the cfg side could take that late acknowledge for
the first access after the reset.

A core reset can cut a read after the cfg side has sampled the acknowledge. The cfg side loads
``cfg_rdata`` two cfg_clk edges after that sample and holds ``request`` high until then, so a core
that left reset sooner would perform the read again and reload the held read data under the
capture. That crossing has no hold check, so the capture could be torn, and a clean one would
return the value after the reset, not the one before that the interface specification (Core
reset alone) promises. The core reset must therefore last until the fall of ``request`` has
reached the core's logic: two core_clk cycles for the acknowledge's reset edge and crossing
bound, two cfg_clk cycles to the capture, and three core_clk cycles for the crossing bound and
synchronizer of ``request``. That is 12.7 ns at 941 ps and 12.2 ns at 833 ps, or 13.5 and 14.6
core_clk cycles.

Because the pin is sampled asynchronously, a pulse of N cycles gives at least N - 1 cycles of
internal reset. We set the minimum at 16 core_clk cycles for core_rst_n (15.1 ns at 941 ps,
13.3 ns at 833 ps) and at 8 cfg_clk cycles for cfg_rst_n (32 ns). The core's 15 cycles of
internal reset cover the cut read at either period, and the cfg reset's 7 cover its handshake
with two cycles to spare. Both are well above what the logic alone needs. The reset runs of the
testbench hold each pin for these lengths on release 1.8, and for 8 cycles of its own clock on
earlier releases.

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
edge in back-to-back pairs, each pair with its two pin walls facing outward. Parking pair A is in
the west, pair B in the middle and the output pair in the east, a pin channel short of the
keep-out. The two 64x256 macros (33.25 x 46.8 um, 521 signal pins on M4 along one side) stand on
the south edge near the west corner, side by side and mirrored so that their pins face each other
across a 50 um channel for the sort logic. A 10 um strip between them and the west edge is left
for the ingress registers. Macros keep orientations in which their M4 pins stay horizontal.

The sort channel is sized for routing, not for cells. Each runs SRAM has about 520 signal pins on
its face, some 11 to a gcell row, while a gcell edge has 7 M6 tracks once the router's 20% reserve
is held back. The heads, the merge stages and the list keys read and write both SRAMs, so they
must sit between the two pin faces, or the buses of one SRAM cross the other on M5 and M6. With
a 20 um channel the placer put them north and east of the east SRAM, and global routing overflowed
at its pin face (runs 008 and 010). Trials at 30 and 40 um still overflowed. At 50 um that logic
fits between the faces, and the first global route has 59% less overflow to resolve and no gcell
over 88% of what detailed routing can fill (run 010).

Each pin wall has an 8 um channel in front of it (``pin_halo`` in the flow settings). The channel
is a soft placement blockage, so only the registers at the SRAM pins and repair buffers land
there, and it counts as halo. The other macro faces toward the logic get a halo of 1 um.

==============================  ==============================================================
Region                          Contents
==============================  ==============================================================
West edge, below the row        ingress input and holding registers, next to the west pins and
                                pair A
North row and its channels      parking SRAMs and ring SRAMs, with the registers at their pins
South-west                      runs SRAMs, with the sort logic in and around the channel
                                between them
Centre, below the row           gather, pipes and accumulator file. Each pipe's adders sit
                                beside its bank, with the drain mux on the east side
East, below the output pair     egress, with the row port stage in the column under the
                                keep-out
South edge                      register port logic, clock and reset entry
==============================  ==============================================================

Pins are placed by edge. The ``in_*`` pins are on the west edge below the macro row, the
``out_*`` pins on the east edge below the keep-out, and the ``cfg_*``, clock, reset and ``scan_*``
pins on the south edge.

The keep-out is 20 x 20 um at the north-east corner for the die's process and thermal monitor. It
gets a placement blockage and routing blockages on M1 to M4, and the power grid leaves it on those
layers. Signals use M1 to M7, while M8 and M9 belong to the top.

A single band of logic under the macro row is too small at 52% (design review, R8), which is why
the outline is sized from the measured cells (Area and outline). The floorplan check holds the
utilization of the free area to the 52% target plus a margin of 3 points, and the register-file
report holds every 10 um bin of the accumulator file to 70%.

Clocking
========

``core_clk`` enters at the south edge and gets one tree for all the core flops. ``cfg_clk`` also
enters at the south edge and has a small tree for u_cfg. The trees are built from LVT buffers, and
the tree builder aims at 30 ps of skew. In run 013 the sign-off measured 33.0 ps of clock skew and
a largest clock slew of 28.7 ps at TT, against a limit of 60 ps.

Clock gates are instantiated through ``egc_clock_gate``, which holds the kit's ICG cell
with enable = (enable OR reset) and test enable = ``scan_en``. A gate stands in front of each
group of 16 or more flops that share a load enable: the accumulator entries (halves at LANES = 2),
the lane stages, the FIFO entries and port registers of the egress, the data registers at the
SRAM outputs, the input register, the counters and the holding registers of the register port.
The flops behind a gate write on each gated edge.

The eight macro clock pins are taken off ``core_clk`` before the tree is built, because the tree
builder would otherwise balance them on a branch of their own. Each pin then gets a BUFx8 of its
own, fed from the tree net two levels above the leaf buffer nearest the pin. A single tree net
must not carry several macro clock pins, because their load slowed a leaf buffer and skewed the
port registers behind it by 63 ps (run 006). The macros are clocked 10 to 35 ps before their flops
(run 006), which meets the SRAM hold time without padding the inputs, as SRAM timing derives.

Power
=====

Standard cells are LVT, and SLVT is allowed on at most 35% of cells. In run 013 the placed layout
has 5.1% SLVT and the routed one 2.9%. Rails run on M1 and M2 and straps on M5 and M6. The block's
top straps are on M7 and carry its supply pins, because M8 and M9 belong to the top. Macros take
their M4 supply pins through M5 straps over them.

Static IR drop must stay within 2% per rail (the requirements, Targets). The top's mesh adds its
own drop, so the block's grid is designed for about 1%. The measured drop and the share it leaves
the top are in the integration notes (Power and IR drop). The power of the logic is taken from the
activity of the workload run. The macros' power is what their typical-only Liberty views state,
so the power and the drop are estimates.

Test
====

The block has full scan with eight chains, seven on ``core_clk`` and one on ``cfg_clk``. Each flop
is swapped to its scan twin after the floorplan, including the synchronizers and the registers
without reset. The chains are stitched by location after the first global placement, which fixes
each chain's flops, and reordered by clock leaf once the tree is built. The seven ``core_clk``
chains hold 1,577 to 1,579 flops each and the ``cfg_clk`` chain holds 88. DFFHQx4 is kept out at
synthesis, because the kit has no scan flop of its output polarity. ``scan_out`` is tied to 0 in
the RTL and driven by the chains once they are stitched.

In a chain each flop's QN drives the next flop's SI with no logic between. Neighbours in
placement order often hang on different leaves of the clock tree, or behind different clock
gates, and each such shift path needs hold buffers at the fast corner. With the chains left in
placement order, hold repair added 7,566 buffers in run 005, nine in ten of them in the chains,
and 8,780 in the final layout of the current flow, 6,741 of them on shift paths (run 011). Those
buffers filled the accumulator file's bins to 78.2%, over the 70% limit of Floorplan, which is why
the reorder was taken up before the release rather than after it. The reorder visits the flops
of one leaf in a row, and the leaves in the order that the chain first reached them. It leaves
2,927 hold buffers, 709 of them on shift paths, and a peak bin density of 67.1% (run 011). The
remaining shift-path buffers sit where a chain moves from one leaf or gate to the next.

Release 1.1 orders the chains by the tree instead. All flops of a clock domain are taken in the
tree's depth-first order, with the later subtree first at each branch, and that order is cut into
the domain's chains of equal length (1,578 flops on each ``core_clk`` chain). Sibling leaves then
follow each other, and a step between leaves most often launches on the later clock. That leaves
35 hold cells on shift paths, against 702 (runs 018 and 020), and needs no lock-up latch.

Verification
------------

The reference model and its test cases come before the RTL. The self-checking top-level
testbench is written from this specification and the interface specification and compares each
row with the model. It has twelve runs:

=============  ===================================================================
Run            What it does
=============  ===================================================================
workload       twelve full batches back to back at full rate, for throughput and power
distinct       three batches of distinct indices, then two batches of one index
pairs          each index twice at full rate, then long and single segments
               alternating
short          batch sizes 1, 16, 127, 4, 64, 64 and 8 back to back, with a size
               written inside a batch and the ignored sizes 200 and 129
flush          flushes inside and at the end of lookups, a flush that finds no
               batch open, and 200 lookups at size 128
backpressure   batch sizes 128, 64, 16, 4 and 8 with ``out_ready`` low for the
               first 6,000 cycles, then random
fp             the arithmetic corner cases of Row value
registers      reset values, unmapped and read-only addresses, the BATCH_SIZE
               range, a size written inside a batch, counters read during
               traffic, and both enables held off
reset_core     core resets in mid-traffic and in each cycle of a transfer, with
               accesses during, across and in the first cycle after each reset,
               from a random start
reset_cfg      cfg resets in mid-traffic and in each cycle of a transfer, while the
               traffic runs on
reset_both     both resets together in the same way, from a random start
idle           one batch of one index followed by 2,000 idle cycles, then
               repeated rows of 2 to 32 lookups
=============  ===================================================================

The RTL has not changed since commit a68d28a. There all twelve runs pass at LANES = 4, and again
with the testbench built at LANES = 2 by ``make lanes2-sim``. The workload run printed
batch_cycles 512 at LANES = 4 and 1023 at LANES = 2, and the pairs run also held 512.

The units are also tested alone, in four testbenches: front (ingress, parking and gather), sort,
reduction and back (egress, registers and register port). The back unit test cut a transfer
with each kind of reset at 170 offsets (510 trials), half of them writes of BATCH_SIZE, with each
pin held for 8 cycles of its clock. The writes ended as follows:

============  ================================  ============================  ==============
Reset         Not acknowledged, not performed   Not acknowledged, performed   Acknowledged
                                                                              and performed
============  ================================  ============================  ==============
core alone    0                                 0                             85
cfg alone     4                                 13                            68
both          7 or 8                            9 or 10                       68
============  ================================  ============================  ==============

For both resets together the split between the first two outcomes moved by one between runs.

Run 013, the whole sign-off after the closure work at RTL freeze, checked the netlists and the
testbench as follows. The scan shift and four-state reset runs are scripts of our own, which
``make signoff`` runs on the routed netlist before the sign-off command.

================================  =============================================================
Check                             Result
================================  =============================================================
Testbench, synthesized netlist    pass, all twelve runs
Testbench, routed netlist         pass, all twelve runs
Scan shift, routed netlist        pass through all eight chains
Four-state reset, routed netlist  pass. No control output is unknown from four cycles after the
                                  release, and the registers read their reset values
Equivalence, routed netlist       proved equal to the synthesized netlist and to the RTL, with
                                  ``scan_en`` at 0
Line and branch coverage          100% and 100% (limit 90%)
Mutants caught                    26 of 30 (86.7%) over all modules and 19 of 20 (95%) in the
                                  control logic (limits 85% and 70%). Run 007 caught 26 of 30
                                  and 18 of 20
Surviving mutants proved          5 of 5: mutant 3 (run 015), 1, 22 and 95 (run 016), 25 (run
equivalent                        017)
================================  =============================================================

The control mutant that run 007 missed holds the cfg reset asserted. The register port monitor
now checks that ``cfg_rdata`` changes only as ``cfg_ack`` rises and that a write returns 0, and the
flush run catches it (run 012). Five mutants still survive: 1 and 25 in u_sort, 3 in u_ingress,
22 in u_gather, and control mutant 95 in u_sort. Run 012 gives for each the reason why no port
was expected to see it.

``make proofs`` runs the frozen unit beside the mutated one in a miter, from the same reset
state with the same inputs, and proves that every output agrees in every cycle. Mutant 3 is
proved equivalent this way (run 015). For 1, 22 and 95 every register of the frozen unit is
also asserted equal to its twin, apart from the bits that the mutation changes, whose relation
and the invariants it rests on are written out, and k-induction proves the whole set (run 016).
Mutant 25 changes only the sort's ``busy``, so its proof is an invariant of the frozen design,
that the parking store is busy while a dropped term is set. It rests on a count of parked slots
kept in ghost counters, on the count of lookups in flight by stage, and on the spacing of keys
and closes, and k-induction proves it (run 017). No test can kill these five. The sort proofs
hold for the batch sizes of 1 to 128 that the register block accepts. ``make proof-controls`` shows, in CI,
that each harness fails on a mutation that the testbench catches.

Release 1.3 is tested by the same twelve runs, patched with the non-finite row counter as the
RTL is. The patched model flags each row that has a non-finite element and gives each case's
NONFINITE count, and the testbench compares the register with it after every case and at the
end of every run. A new case holds a row with an infinity in beat 0 only, one with a NaN in beat
3 only, sums that round to infinity and ones that round just below, rows at 0x7F7F and rows with
all mantissa bits set but one exponent bit clear, which must not count, and a non-finite element
at each position of a beat. The pairs run sends it at full rate and fails unless some rows load
their beat 0 on the edge of the previous row's beat 3 handshake, among them rows with an infinity
in beat 0 alone behind a counted and behind a finite row. The registers run reads NONFINITE while
it counts, against the same window as ROWS, and checks ID, 0x0024 after reset, writes to it, and
0x0028. The reset_core run cuts a counted row with a core reset and reads NONFINITE 0 after it.
Wrap at 2^32 is not simulated, and the runs reach only bits 0 to 5 of the counter.

================================  =============================================================
Check, release 1.3                Result (runs 025 and 026)
================================  =============================================================
Testbench, patched RTL            pass, all twelve runs with both design files
Testbench, both netlists          pass, all twelve runs
Line and branch coverage          100% and 100%
Mutants caught                    26 of 30 and 19 of 20 in control, the same five survivors as
                                  before (the new logic's mutant in the draw is caught)
Scan shift, four-state reset      pass on both routed netlists
================================  =============================================================

Release 1.4 keeps the twelve runs again, patched with STATUS bit 2 on top of release 1.3. The
model gives the bit's next state and each case's STATUS value after its rows, and the testbench
clears the bit at the start of each case and compares STATUS with the model at its end. Every
STATUS read is judged by the window rule for bit 2. The workload run reads STATUS 89 times
during traffic and 91 times in all, and requires bit 2 at 0 throughout, at 512 cycles a batch.
The registers run sees the bit clear, set
by a non-finite row in mid-traffic, held over four reads, cleared, and set again, and writes
without bit 2 and with bits 0, 1 and 31 to 3 change nothing. The fp run sweeps 62 clears
against a held beat 3 handshake, from before the window to after ``cfg_ack``. The reset_core run
clears the bit with a core reset and the reset_cfg run keeps it over cfg resets. The back end's
unit bench drives the row pulse at P-1 to P+3 of a clear and of a read, which the pins can't
place, and requires every access to be performed once. Since release 1.4 the flush run of both
patched benches writes FLUSH while beats arrive at full rate and requires one split of the batch.

================================  =============================================================
Check, release 1.4                Result (runs 028 and 029)
================================  =============================================================
Testbench, patched RTL            pass, all twelve runs
Testbench, routed netlist         pass on the spare base and on the ECO's netlist
Unit benches                      4 of 4 on the frozen sources and on both patched copies
Line and branch coverage          100% and 100%
Mutants caught                    26 of 30 and 19 of 20 in control, the same five survivors,
                                  numbered 1, 4, 22, 25 and 95 in the patched copies' draw
                                  (the ingress one is 3 in the frozen sources' draw)
Register block proof              counters and flag proved by k-induction, three mutants fail
Scan shift, four-state reset      pass on both routed netlists, spare flops in the chains
================================  =============================================================

Release 1.5 is tested by the runs and unit benches of release 1.4, with ID read as 0x45474304 in
the testbench, the back unit bench and the four-state reset run. The cases are generated again
for that ID, which changes their header lines only.

Release 1.8 keeps the twelve runs, with ID read as 0x45474305 and ``core_rst_n`` held for 16
core_clk cycles in every run that pulses it (``cfg_rst_n`` for 8 cfg_clk cycles). The bench fails
a core pulse of any other length. The registers run also reads STATUS against the beat 3
handshake of a step's last row, that row non-finite at BATCH_SIZE 1, and against the first beat
of a batch into an empty block, with the handshake moved one core_clk edge at a time from eight
edges before cycle P to eight after. Each read must be 0x2, 0x4 or 0x6 against the last row and
0x0 or 0x3 against the first beat, and the run fails unless reads from both sides of each
handshake were seen. On release 1.5's and release 1.6's copies the same reads return 0x0 and 0x2
when the handshake lies on the edge that begins P (``make status-edges-fault``). The back unit
bench holds the core pin for 16 cycles too. Its cut writes then end as in the table above,
except that with both resets together 11 are not acknowledged and not performed, 6 not
acknowledged and performed, and 68 acknowledged and performed (seed 1).

Spare cells
===========

Releases 1.1 to 1.3 carry no spare cells, so a fix to them after silicon would need new base
layers. Release 1.4 lays out release 1.3's function again on release 1.1's outline, pins, macro
plan, grid, constraints and settings, and adds spare cells for metal-only changes. This layout is
the spare base (``VARIANT=spare``), and its first metal-only change is STATUS bit 2 (Registers).

A spare group holds 15 cells of x1 drive, all LVT: one scan flop (SDFHx1), two NAND2, two NOR2,
two INV, one AO22, one AOI21, one OAI21, one XOR2, one BUF (BUFx2, the smallest), one hold delay
cell (HB1) and one each of TIEHI and TIELO. That is 5.8 um of one row, or 1.56 um2. The stage
``flow/spare_cells.tcl`` runs after global placement and before the scan stitch and the tree:

* A grid puts one group at every 15 um point of the core where the group and 2 um around it stay
  clear of the macros and their halos, the keep-out, the hard blockages and every 10 um bin that
  holds a cell of the accumulator file. That gives 39 groups.
* Seven more go where control fixes land: two beside the register block, one each beside the
  ingress batch control, the sort sequencer and the egress sequencer, and two beside the cfg_clk
  logic. Each takes the free point nearest to the centre of its unit's cells that lies within
  5 um of one of them.
* Gate inputs are tied to the group's own TIEHI (NAND2, OAI21) or TIELO (the rest), and outputs
  stay open. Gates, ties and tie nets are dont_touch, so repair and sweeps leave them.
* The flop is left free, because a dont_touch flop stops the tree builder. Its D is on the TIELO
  net and its clock pin on the clock root, so the tree builder makes it a sink of an ungated leaf.
  The cfg groups' flops are on ``cfg_clk``. The scan stitch takes the spare flops like every other
  flop, into chains 0 to 6 on ``core_clk`` and chain 7 on ``cfg_clk``.

The 46 groups hold 690 cells and 71.8 um2, 1.0% of the cell area. They count in the utilization,
and the floorplan check reports them apart. It also holds the spare rules: the grid's count, the
unit groups within 10 um of their units, the mix of every group, nothing in the keep-out or in the
file's bins, dont_touch gates and ties, unused gates on their ties with open outputs, and the
flops on their clock with scan enable and D low. ``make spare-check-fault`` damages three groups
and shows those rules failing.

The register block's synthesized logic was compared with the mix (``make spare-mix``, run 028).
Of the 775 gates in its registers' input cones, 291 are of a kind that a group holds (264 of them
inverters). The rest are wide ANDs, AND-ORs and OR-ANDs (AND4, AND5, OA211, AO32 and the like),
which a metal fix builds from two or three NAND2, NOR2, AOI21 and OAI21.

A metal-only change can't resize a cell or change its Vt, and one x1 stage with a 15 um detour
costs about 40 ps at SS. The base's Vt recovery therefore holds every register block endpoint, its
clock-gate enables included, at 100 ps of setup at SS, or at what it found where that was less.
The recovery writes those slacks before and after (``guard_slacks.rpt``), and they are the budget
of later changes.

Metal-only changes
------------------

The change is made as an ECO with its own stages, each keyed on its inputs and saving its
database:

#. Synthesis of the patched copy with the base's script and settings.
#. The register-by-register comparison with the base's synthesis (``scripts/eco_compare.py``),
   which lists the new and changed registers and the new gates, with each net that a routed base
   net already carries proved by SAT and joined. For a metal-only change it joins at any distance.
#. The patch (``scripts/spare_map.py patch``). A changed register's new input is written, where it
   can be, as its old input ORed with a product of a few nets (or ANDed with its complement). The
   product is searched on random values, the cheapest nets first, and proved by SAT. A refuted
   product's counterexample joins the values and the search runs again. This keeps the read mux
   and puts the new read terms beside it, on the decode side. Otherwise the comparison's cone is
   taken. New registers keep their cones.
#. Mapping of the patch onto the spare gate types alone by synthesis, every other cell barred.
#. Assignment (``scripts/spare_map.py assign``). Each new register takes the nearest free spare
   flop on its clock, and each gate the nearest free spare of its type to the places of the pins
   that it joins. A base net that buffers copy on is read from the copy nearest the gate, so that
   a far load never lands on the root of a tree such as the reset's.
#. Connection (``flow/spare_connect.tcl``). The spares' inputs leave their ties for the patch's
   nets and the changed register inputs move onto the patch's outputs. A spare flop's value is
   taken from QN, ahead of any hold cell on its shift path, and its SI, SE, clock and place in
   the chain stay as they were. No net of an output port is read. No cell is added, removed,
   resized or moved.
#. Incremental routing of the touched nets (``flow/eco_route.tcl``), then the final database,
   GDS and views.

Timing is repaired only by another spare or another route. The first layout of STATUS bit 2 read
the reset from the synchronizer's own output, 45 um away, and every reset path of the parking map
lost up to 72 ps. Reading it from the nearest buffer of the reset tree mended that (run 029).

Release 1.8 works its change out on each layout's routed netlist (``scripts/spare_rewire.py``)
instead of the base's synthesis. On release 1.5 the register block already holds two metal
revisions, and on every layout synthesis merged the OR of the ``busy`` outputs into the read mux.
A changed register's input is its routed input with one product term, as above, or the same
routed logic with one pin, or one product group of pins of one cell (A1 to A3 of an AO32), moved
onto the new register's output. That cell must feed nothing but the changed register. The new
register's input is the value that the moved pins read ANDed with a net of the layout (the
reset), or its synthesized gate with each input proved equal to a net of the layout. Each step is
proved by SAT before it is taken. The terms and the new register are then assigned apart, each to
the one free spare group nearest its nets that holds all its cell types, so that the flop sits by
the gates that feed it. A moved pin that needs the register's true value reads QN through a spare
inverter of the flop's group.

Two-lane derivative
===================

Release 1.6 is release 1.5's function at LANES = 2, laid out anew on an outline of its own, for a
shard whose lookups arrive at no more than half the plan's rate (one lookup every 8 cycles, a
batch of 128 in 1,024 cycles). ID reads 0x45474304 as on release 1.5 and LANES reads 2, and the
host tells the two builds apart by LANES. Every register and port behaves as on release 1.5,
except that the reduction takes one beat every two cycles and the ingress holds back to match
(Batch schedule). Releases 1.0 to 1.5 are not changed by it.

Sources
-------

The patch set ``eco/lanes2`` sets LANES = 2 in the configuration package and points the copy's
design files at the copy. make stacks it after ``nonfinite``, ``flag`` and ``ports`` in a copy of
its own (``build/eco_lanes2/src``), which the copy check holds to the frozen sources and the
patches, and the layout variant ``lanes2`` synthesizes that copy. The synthesis key covers the
frozen sources and every patch of the stack, so a change to the package builds it again. ``make
lanes-check`` reads the list of files that synthesis read, and fails unless the package among them
is the copy's and sets LANES = 2 and the netlist has lanes 0 and 1 in each pipe. It fails on the
spare base's synthesis (``make lanes-check-fault``).

Layout
------

The plan is release 1.1's, with the same eight macros, halos, pin channels, keep-out, layers and
macro orientations, on a smaller core. Every edge-relative place (the north row, the runs pair at
the south-west, the ingress strip, the keep-out) follows the core, so the macros move closer
together around the smaller pipes. The core is sized from a first placement on a core of 190.5 x
158.8 um, with the spare base's growth from placement to the routed block (49.6% to 52.5%, 5.8%)
as the allowance for the trees, hold and port buffers and repair:

===============================================================  ==========
Item                                                             um2
===============================================================  ==========
Placed cells with spares and scan, first placement               6,577
Growth to the routed block, 5.8%                                 384
Routed cell area                                                 6,961
Free area at 52% (6,961 / 0.52)                                  13,386
Macros, pin channels, halos and keep-out                         17,193
Core                                                             30,579
===============================================================  ==========

At 1.2 to 1 this is a core of 191.6 x 159.7 um, snapped to 191.592 x 159.57 um (591 rows), and a
die of 195.912 x 163.89 um, 32,108 um2, 3.1% under release 1.1's 33,141 um2. The routed cells
came to 6,930 um2 (51.8% of 13,379 um2, run 035).

The signal pins keep release 1.5's order, sides and layers (ingress west and egress east on M4,
the register port south on M5). ``scripts/pin_scale.py`` moves each pin to the same fraction of
its new edge, on the nearest free track at least two tracks from the pin before it, and writes
the abstract that the floorplan copies. The routed abstract is held to it shape for shape.

Every output has a driver of its own from the layout's first repair on (``port_own_driver``), and
the spare groups follow the spare base (Spare cells). The egress unit's two sequencers lie about
90 um apart on this outline, the row reader under the output SRAMs and the batch queue and scan
beside the sort, so each gets a group of its own. The derivative has 46 groups.

At LANES = 2 the accumulator file has 32 half-entry clock gates in place of 16, and in the first
build 18 of them stood in one 10 um bin with the BUFx16f tree root that the tree builder hangs
under each gate. The bin read 70.5%. The derivative's tree stage swaps those roots under clock
gates for BUFx8 (``gated_root_buffer``), which drive a few leaf buffers each, and the bin ends at
67.3%.

The static drop is fed at the same M8 rows as release 1.1, on the nine M7 strap pairs of the
smaller core (36 points a rail), and must stay within release 1.1's 1.67 points per rail, since
the top's mesh was sized for the rest. The derivative draws less and reads 1.40% on VDD and
1.36% on VSS with the grid of release 1.1, so the straps were not changed.

Tests
-----

The derivative's testbench is release 1.5's, built on the copy at LANES = 2, with three changes
in its own patch:

=============  ===================================================================
Run            Change
=============  ===================================================================
fixed_rate     new: the workload's twelve batches, one lookup every 8 cycles with
               its four beats back to back and ``out_ready`` high, every row
               checked; it fails if a lookup starts late, a beat waits or the
               batches leave more than one lookup period off 1,024 cycles, and it
               prints the window of its ten measured batches for power
distinct       ends with the idle run's sequence, so that the bench keeps twelve
               runs
pairs          holds ``out_ready`` low for 2,500 cycles at LANES = 2 while case
               nonfinite fills the ring
=============  ===================================================================

The check of back-to-back rows (finding E5) is required at both widths. At LANES = 2 a single
takes eight cycles to issue and the port sends a row in four, so rows leave back to back only
from a backlog: the held ``out_ready`` of the pairs run builds one, and the new case
``drain_flags`` puts each single behind a two-lookup segment whose drain holds it back. The
fixed-rate run passes on both builds, and release 1.5 takes every lookup at that rate too, 1,024
cycles a batch. The power comparison reads it on both layouts (integration notes, Two-lane
derivative).

Coverage is 100% of lines and branches, and the mutant draw on the copy leaves the same five
survivors as the frozen draw (26 of 30 and 19 of 20 caught, numbered 1, 4, 24, 28 and 95). ``make
lanes2-proofs`` proves all five equivalent on the copy. The gather's two jobs need harnesses built
at the package's LANES (``formal/lanes2``), and at LANES = 2 mutant 24 reaches bit 0 of the read
beat, so its job compares ``beat_data`` only while ``beat_valid`` is high. That rests on the
consumers loading ``beat_data`` only with ``beat_valid`` or in reset, which was read from the RTL
and not proved (run 036).

The 1.2 GHz grade at release 1.5's function
===========================================

Release 1.7 is the next tape-out of the 1.2 GHz grade. It carries release 1.5's function (ID
0x45474304, NONFINITE, STATUS bit 2, LANES = 4) at 833 ps, laid out anew on release 1.2's outline
with release 1.2's signal pins and with spare groups, so that the faster product can take a metal
fix too. Every register and port behaves as on release 1.5, cycle for cycle. Releases 1.0 to 1.6
are not changed by it.

Sources
-------

The layout variant ``grade1200_spare`` synthesizes release 1.5's stacked copy
(``build/eco_ports/src``, the patch sets ``nonfinite``, ``flag`` and ``ports`` on the frozen
sources) with the grade's constraints, and signs it off with the copy's
``design_grade1200.json``, which runs the testbench at 833 ps. It has no patch of its own, since
no timing report asked for one. The synthesis key covers the frozen sources and every patch of
the stack. ``make lanes-check`` holds the package and the netlist to four lanes a pipe, and fails
on the two-lane derivative's synthesis.

Layout
------

The floorplan, macro plan, pin channels, keep-out and grid are release 1.2's, and the signal pins
are copied from release 1.2's abstract. The settings source the spare base's first and then the
grade's, so the M5 and M6 straps keep the grade's 0.216 and 0.416 um and the Vt recovery keeps
the grade's 10 ps floor and 150 ps slew bound. The placed-design check holds the strap widths
(``STRAP_WIDTHS``), and it fails on the spare base's grid. Every output has a driver of its own,
and the register block keeps 100 ps of setup at SS, or what it had, for metal fixes.

Spare groups follow the spare base (Spare cells). The grid's points are fixed by the core, and a
point that falls in one of the accumulator file's bins is left out. On this placement the file
covers one grid point more than on the spare base, so release 1.7 has 38 grid groups and 45 in
all (675 cells).

Three stages differ from release 1.2's flow:

* Clock roots. The top balances its clocks against the mean arrival at the block's registers.
  The new tree has fewer levels above its leaf buffers, and put core_clk 21 ps and cfg_clk 26 ps earlier at
  SS than release 1.2's. One buffer ahead of each root buffer (BUFx16f on core_clk, BUFx8 on
  cfg_clk) brings both within 8 ps at every corner. A stage common to every register changes no
  path inside the block.
* SRAM clock taps (``flow/sram_taps.tcl``). One clock pin serves every input of a macro, and
  the macro's 50 ps hold at FF is what most of its hold cells repair. After the tree, each
  macro's clock buffer is hung in turn from every level of the tree between the leaf nearest its
  pin and the root, on global routes, and each level is timed for setup at SS on the macro's
  inputs and on its read data, and for hold at FF on both. The level kept has the least hold
  shortfall below the 5 ps margin among those that leave at least 20 ps of setup, which is what
  the rest of the block ends with in the flow, and the better setup between equal shortfalls. A
  level up took 22 to 37 ps of setup from the inputs on this layout, and the read data gained
  about as much.
* Routed hold trim (``flow/hold_trim.tcl``, ``flow/hold_restore.tcl``). After the routed ECO,
  every hold cell whose endpoint keeps 5 ps at FF without it on the extracted wires comes out,
  one at a time. The merged nets are routed and extracted, and each round then puts back, where
  it stood and under its own name, every cell that lay on the worst path of an endpoint now under
  5 ps, and routes and extracts again, until a round finds none. A cell at an SRAM input is
  judged like any other, since the routed result decides.

The static drop is held to release 1.1's 1.67 points a rail by ``scripts/ir_share_check.py`` on
the sign-off's report, because the sign-off's configuration cannot set a lower bar on a limit
that its locked limits file already sets. The check fails on run 023's 1.71% (the grade on
release 1.1's grid) and on a drop it cannot read.

Tests
-----

The testbench is release 1.5's stacked bench on the copy, every run at 833 ps on the RTL and on
both netlists, and the workload gives 512 cycles a batch at LANES = 4. Coverage is 100% of lines
and branches, and the mutant draw leaves release 1.5's five survivors (numbered 1, 4, 22, 25 and
95 in this draw), which ``make ports-proofs`` proves equivalent on the copy, with every control
failing as it must. The scan shift runs through all eight chains of the routed netlist with the
spare flops, and the four-state run finds every control output known after reset.

Sizes and margins
=================

Cells
-----

LANES may be 2 or 4. Three would leave lanes idle, since a pipe handles 16 elements of each
lookup. LANES is chosen to come nearest 48,000 placed cells.

=================================  ============  ============
Unit                               Flops, plan   Cells, plan
=================================  ============  ============
Ingress and parking control        1,500         5,500
Sort                               2,200         9,000
Gather                             600           2,000
Pipes, LANES = 4                   1,400         9,000
Accumulator file                   2,048         8,000
Egress                             1,800         6,000
Registers and crossings            600           2,500
Clock gates, resets, scan, repair                6,000
Total                              about 10,000  about 48,000
=================================  ============  ============

Both values of LANES were taken through synthesis and placement with scan (run 004). LANES = 4
comes nearest 48,000 placed cells and is the build's setting.

=========================  ============  ==============  ==============
Figure                     Plan          LANES = 4       LANES = 2
=========================  ============  ==============  ==============
Cells after synthesis                    39,050          34,852
Registers                  about 10,000  11,134          10,593
Placed cells, taps in      about 48,000  46,001          41,612
Taps and end caps                        4,887           4,887
=========================  ============  ==============  ==============

The synthesized counts include the eight macros. At placement, with ideal clocks at the slow
corner, LANES = 4 had a worst setup slack of +30.5 ps and LANES = 2 of -11.8 ps (an egress index
counter). LANES = 2 is laid out as release 1.6 (Two-lane derivative).

The clock trees, hold and port buffers and timing repair bring the signed-off block to 44,865
placed cells, taps and fill aside (run 013). Run 007 had 50,670, and the difference is mostly the
hold buffers that the scan reorder saved (Test). Release 1.1 has 44,035 (run 020), with fewer and
smaller hold cells (Derivative outline). The sign-off counts 39,042 cells after synthesis,
which is the figure of run 004 without the eight macros.

Area and outline
----------------

The outline was fixed at RTL freeze so that the routed cells fill 52% of the free area, which is
the core less the macros, their pin channels and halos, and the keep-out. We sized it from the
first-run core of 193.0 x 160.9 um, where the placed scan-inserted cells (run 002) grew by 11.1%
on the way to the routed block (run 006). That growth is the allowance for the clock trees, hold
and port buffers and repair.

===============================================================  ==========
Item                                                             um2
===============================================================  ==========
Placed scan-inserted cells (run 002)                             7,094
Growth to the routed block, 11.1% (run 006)                      787
Routed cell area                                                 7,881
Free area at 52% (7,881 / 0.52)                                  15,156
Macros, pin channels, halos and keep-out of the first-run core   17,222
Core                                                             32,378
===============================================================  ==========

At 1.2 to 1 this is a core of 197.1 x 164.3 um, which the floorplan snaps to 197.1 x 164.43 um
(609 rows). With a margin of 2.16 um on each side (8 rows and 40 sites, the grid on which the
macros are placed) the die is 201.42 x 168.75 um, 33,990 um2, 1.2 to 1 wider than tall. This
replaces the plan's estimate, which allowed 24% for growth and pin channels of 3.5 and 5 um.

Runs 007 and 013 measured the fixed outline as follows. Run 013 has the 50 um sort channel and
the scan reorder.

===============================================================  ==========  ==========
Figure                                                           Run 007     Run 013
===============================================================  ==========  ==========
Free area (floorplan check)                                      15,273 um2  15,273 um2
Utilization at placement                                         47.2%       47.2%
Routed cell area, taps and fill aside                            7,994 um2   7,497 um2
Utilization routed, taps aside                                   52.3%       49.1%
Utilization routed with taps (floorplan check, final layout)     not run     50.0%
Peak density of the accumulator file at placement, 10 um bins    61.9%       62.6%
Peak density of the accumulator file, final layout               78.4%       67.1%
===============================================================  ==========  ==========

The limit on the accumulator file is 70%. Run 007 checked it only at placement, and its final
layout was over the limit (Test).

Derivative outline
------------------

The scan reorder left the fixed outline at 49.1%. Release 1.1 keeps the floorplan and shrinks
the core to 194.6 x 162.2 um (194.616 x 162.27 um snapped, die 198.936 x 166.59 um, 33,141 um2),
the size that gives 52% at release 1.0's routed cell area of 7,497 um2:

===============================================================  ==========
Item                                                             um2
===============================================================  ==========
Free area at 52% (7,497 / 0.52)                                  14,417
Macros, pin channels, halos and keep-out (32,409 - 15,273)       17,136
Core                                                             31,553
===============================================================  ==========

The derivative's routed cells came out smaller (7,377 um2), so it fills 51.1% of its 14,444 um2,
within the one point that the floorplan check allows it (run 020). A core sized for 52.0% at that
area missed the setup floor of release 1.1. The derivative holds the accumulator file's clock
gates in place while the tree is built, because the tree builder otherwise gathers all 16 in one
bin with their buffers (74.3%, run 020). Its final layout reads 66.6%.

RTL freeze
----------

RTL freeze was declared at commit 016631f, which also fixed the outline above. From then on an
RTL change needs a reason from a report, a review or a failing test, and the reason is recorded
with the change.

Timing budgets
--------------

The slow corner is SS, 0.63 V, 100 C, with 5% OCV derates early and late, and hold is also
checked at the fast corner (FF). Setup uncertainty is 28 ps and hold uncertainty 8 ps. Read from
the slow LVT library at a typical slew and load, a scan flop has about 90 ps from clock to output
and about 30 ps of setup.

=============================  ============================================  ==============
Path                           Derivation                                    Budget
=============================  ============================================  ==============
Ingress pin to first flop      941 - 376 input delay - 28                    537 ps
Last flop to egress pin        941 - 470 output delay - 28                   443 ps
out_ready to load enables      941 - 470 input delay - 28                    443 ps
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

The port budgets are why each ingress input is registered at the west edge and each egress output
comes straight from a flop near the east edge. ``out_ready`` is the one input that meets logic
before a flop. It passes a few gates into the load enables of the port registers and the skid
FIFO, including their clock gate enables, and must stay next to them at the east edge.
After an SRAM output we allow only about 200 ps of logic, leaving the rest for the wire from the
pin wall across the channel and for the fan-out of 128 or 256 bits. The sort therefore registers
the runs SRAM output before any compare.

The interface specification (Ports) gives each output port a driver of its own, so the top's
load on a pin stays out of the block's internal timing. A new base layout gets this from the flow
setting ``port_own_driver``, and release 1.5 gets it by a metal-only change on release 1.4.

The register-file report times the accumulator loop on the placed layout (``make checks``) and
again on the final layout with its extracted wires (``make final-checks``). On the final layout of
run 013 it gave +595.8 ps from the file to the adders and +118.9 ps from the adders back into the
file. The slack of the signed-off block by mode and corner is in the integration notes
(Sign-off).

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
Timing budgets table includes. The arrival measured at the macro clock pins is under Clocking.
