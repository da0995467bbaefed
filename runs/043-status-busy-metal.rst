Run 043: STATUS bit 1 on a spare flop, on the layouts of releases 1.5, 1.6 and 1.7
==================================================================================

STATUS bit 1 (busy) was the OR of the units' ``busy`` outputs. u_egress's ``out_full`` falls and
u_ingress's ``stage_valid`` rises on the edge of the port handshake itself, while ``nonfinite_seen``
is set and ``batch_open`` rises one edge later. A STATUS read whose cycle P began on the beat 3
handshake of a step's last row, that row holding +inf, returned 0x00000000, and a read in the
cycle after a batch's first beat returned 0x00000002. Release 1.8 reads bit 1 from one flop,
``busy_seen <= !rst & busy`` (patch set ``eco/status``, stacked on ``ports`` and on ``lanes2``), and
sets ID to 0x45474305. It is a metal-only ECO on each of the three layouts: ``make signoff
VARIANT=spare ECO=status`` on release 1.5's database (stacked on the flag and ports revisions),
``VARIANT=lanes2 ECO=status`` on release 1.6's and ``VARIANT=grade1200_spare ECO=status`` on
release 1.7's. The same change moves every core reset of the benches to 16 core_clk cycles.

The testbench
-------------

The registers run now also sweeps STATUS reads across both handshakes, one core_clk edge at a
time from eight edges before cycle P to eight after (``status_edges``). On the RTL of releases
1.5 and 1.6 the sweep fails at both LANES and at 941 and 833 ps with the two reads named above,
and on release 1.8's copies it passes (``make status-edges-fault``, LANES = 4 at 941 ps):

.. code-block:: text

   offset  last row  first beat       offset  last row  first beat
           release 1.5's RTL                  release 1.8
       -1       0x4         0x3           -1       0x4         0x3
        0       0x0         0x2            0       0x2         0x0
        1       0x2         0x0            1       0x2         0x0

   ERROR: STATUS reads 00000000 with the last row's beat 3 handshake at P+0, expected 2, 4 or 6
   ERROR: STATUS reads 00000002 with the first beat accepted at P+0, expected 0 or 3

The sweep first ran as a thirteenth bench run, which the sign-off refuses (``fail bench/runs: 13
runs (at most 12)``), so the registers run calls it after its own checks and the run
``status_edges`` stays for the fault target alone. A ``%+0d`` format that the sign-off's simulator
rejects was replaced. Every core pulse of the bench lasts 16 cycles, and a pulse of any other
length fails the run (seen failing with 8-cycle pulses). With 16-cycle pulses the reset sweeps
acknowledged 96, 44 and 43 of 96 cut transfers, as with 8, and the back unit bench's writes cut
by both resets ended 11, 6 and 68 where they had ended 8, 9 and 68.

The other STATUS bits were looked at for the same fault. A FLUSH write closes a batch while bit 1
stays 1, a write to STATUS moves bit 2 alone, and the core reset clears all three on its first
edge. A monitor bound into the register block for one simulation, outside the committed bench,
found no cycle after reset with a batch open and ``busy_seen`` at 0 in all twelve runs at both
LANES (one cycle at time 0.47 ns of reset_both, before its first reset edge, from the random
start). The bench at core_clk 1 ns and 2 ns passes 11 of 12 runs. The registers run fails there
in the sweep itself: at 1 ns, an exact quarter of cfg_clk, the sweep waits for a phase that never
comes until the bench's watchdog, and at 2 ns it cannot place the earliest offsets. Neither was
mended, since the sweep serves the rated periods.

The patch
---------

The first attempt used the spare base's comparison of two syntheses (``scripts/eco_compare.py``,
``spare_map.py patch``). On release 1.7 it found the ID bit as one product term but copied the
whole read mux for bit 1, 30 gates with 67 inputs, because synthesis had merged the OR of the
busy outputs into the mux and no net of the layout carries it. On release 1.5 the comparison does
not apply at all, since the register block already holds two metal revisions.
``scripts/spare_rewire.py`` works on the layout's routed netlist instead and proves each step by
SAT:

==================================  ========================  ========================  ========================
Step                                On release 1.5            On release 1.6            On release 1.7
==================================  ========================  ========================  ========================
ID bit 0 (``read_data[0]``)         old OR the earlier        old OR a product of two   old OR a product of three
                                    revisions' ID read term   decode nets and the       decode nets and the
                                    (one net)                 write bit                 write bit
STATUS bit 1 (``read_data[1]``)     pin C of an AND3 onto     pin B2 of an AO32 onto    pins A1 to A3 of an AO32
                                    the flop's true value     the flop's QN             onto the flop's QN
``busy_seen`` input                 the moved pin's net AND   the moved pin's net AND   the moved pins' product
                                    the reset, complemented   the reset, complemented   AND the reset,
                                                                                        complemented
Spares: gates, flop                 5 (2 groups), 1           5 (2 groups), 1           7 (2 groups), 1
Nets touched, rerouted (goal)       12, 12 (24)               15, 15 (30)               21, 21 (42)
Worst setup at SS in the flow       +38.3 ps (base +38.3)     +41.9 ps (base +41.9)     +23.4 ps (base +23.4)
==================================  ========================  ========================  ========================

On release 1.7 the product of the busy terms is formed inside an AO32 (A1 to A3), so the three
pins move together onto the flop's QN. On release 1.5 the mux reads busy as one net at an AND3,
and the flop's true value comes through a spare inverter.

The first assignment put each gate at the nearest free spare of its type. On release 1.7 the
busy logic lies between the SRAMs, where the grid has no spare group within 34 um, and the gates
landed up to 88 um apart: -17.0 ps at SS in the flow, on the new flop's input. Splitting the patch
into its terms and its register, still by nearest spare, read -258.3 ps, because both parts named
an output ``q_0`` and the connection joined them into one net, so the ID term's OAI21 drove the
new flop too. The plan's new nets now carry their part's name, and each part is assigned to the one
group nearest its nets that holds all its types. That gave +23.4 ps, the base's worst path.
On release 1.6 the new gate first read the reset from a buffer near the tree's
root and every reset path through it lost 20.1 ps (worst +21.8 ps against the base's +41.9 ps);
reading the proved copy nearest the held nets gave +41.9 ps back.

Sign-off
--------

All three runs passed at the release bars with 30 checks, the record of each written:

.. code-block:: text

   SIGNOFF PASS egc_spare_status: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS egc_lanes2_status: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS egc_grade1200_spare_status: 30 passed; not applicable: antenna, levels, faults, record
   PASS  goals        11 of 11 items passed, 0 s          (release 1.7's layout)
   ir_share_check: ok: every rail within 1.67%            (release 1.7's layout)

=================================  =====================  =====================  =====================
Figure                             On release 1.5         On release 1.6         On release 1.7
                                   (base run 031)         (base run 035)         (base run 040)
=================================  =====================  =====================  =====================
Setup at SS, func                  +36.2 ps (+36.2)       +43.5 ps (+43.5)       +29.3 ps (+29.3)
Setup at SS, shift                 +242.0 ps (+241.9)     +228.9 ps (+228.4)     +249.4 ps (+260.8)
Hold at FF                         +10.8 ps (+10.8)       +10.2 ps (+10.2)       +5.3 ps (+5.2)
Static IR drop, VDD                1.54% (1.54%)          1.40% (1.40%)          1.41% (1.41%)
Power at TT, own workload          57.45 mW (57.45)       52.34 mW (52.34)       64.18 mW (64.18)
Cells added, removed, resized,     0, 0, 0, 0             0, 0, 0, 0             0, 0, 0, 0
moved
Mean arrival, core_clk, SS         283.5 ps               255.9 ps               282.6 ps (282.4)
Router violations, DRC, LVS        0, pass, pass          0, pass, pass          0, pass, pass
Coverage; mutants all, control     100%; 86.7%, 95%       100%; 86.7%, 95%       100%; 86.7%, 95%
=================================  =====================  =====================  =====================

On release 1.7's layout the shift mode's worst path lost 11.4 ps. It runs from
``access_address[12]`` through the address decode net ``_51290_/Y`` (an AND5 whose output takes
0.109 ns at SS in the sign-off) into the BATCH_SIZE write enable, and the ID term's spare NAND2 is a
new load on that net. It stays 249 ps above 0, and the func mode, whose worst path lies elsewhere,
is unchanged.

Before each sign-off the routed netlist matched the synthesis of the patched copy on 4,096
random draws (``eco_verify``), the equivalence checker proved it equal to the patched RTL, the
scan shift matched the base's chain record on all eight chains with the new flop in its place,
and the four-state run (core pulse of 16 cycles) passed. The Liberty models differ from their
base's by at most 1.5 ps (``make eco-liberty-diff``). The mutant draw keeps the survivors of
releases 1.5 and 1.6 (1, 4, 22, 25 and 95 at four lanes; 1, 4, 24, 28 and 95 at two), which are
mutants of the sort, ingress and gather, files that this change does not touch. Their proofs
pass on both of release 1.8's copies (run 044).

What was not checked
--------------------

The sweep and the monitor run on the RTL; the netlists run the twelve runs with the sweep inside
the registers run (gatesim) but no monitor. Hold is not repaired by a metal change, and the new
paths were timed only by the sign-off. DRC covers the sign-off's own draw of each layout; the
further seeds of run 038 were not drawn again.
