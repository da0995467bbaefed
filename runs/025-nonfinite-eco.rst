Run 025: the non-finite row counter as a functional ECO on release 1.1
=====================================================================

Release 1.3 adds NONFINITE (0x0024), a count of rows that leave the block with an infinity or a
NaN, and ID 0x45474302. The change went onto release 1.1's routed database as a functional ECO:
the frozen RTL, testbench and scripts stayed as they are, the patches in ``eco/nonfinite/`` were
applied to a copy under the build tree, and the ECO's own stages ran on the final database that
make rebuilt for release 1.1. The run ends with a whole sign-off of
``signoff/egc_nonfinite.toml`` that passes every check.

.. code-block:: text

   make signoff ECO=nonfinite SIGNOFF_ARGS=--record

Netlist comparison
------------------

Synthesis of the patched copy with the base's script, constraints and settings restructured
logic far from the change, so the first comparison, by the structure of each register's cone,
found 6,632 of 11,214 registers changed. The comparison now simulates both netlists on the same
4,096 random values at their registers, ports and macro outputs, in groups from even odds to 1
in 64. A register has changed when its inputs see other values or read a register that the base
lacks. The second rule was needed: by values alone 24 of the 32 read-data bits looked unchanged,
because their new arm is selected by one address in 65,536.

The copy stops at each net that the base's routed netlist, simulated on the same values, also
carries. It prefers the nets that the old cones read in the layout, then the one whose driver is
nearest to where the value is used, and copies a gate rather than join a gate's output more than
30 um away. Equal values are only a candidate: a SAT proof of the two cones decides each join,
and refuted 6 of 125. The summary, committed as ``runs/025-netlist-comparison.txt``:

.. code-block:: text

   registers and clock gates: base 11214, patched 11249
     added 35, removed 0, changed 32, unchanged 11182
   gate outputs not joined for their distance: 146
   joins proved by SAT: 119, refuted: 6
   cells to add: 429 (394 gates, 35 registers and clock gates)
   cells to remove: 93
   nets the copy touches: 895 (429 new, 466 base nets and pins joined)

The added registers are the 32 counter bits, the row flag, the ``row_nonfinite`` pulse and the
counter's clock gate. The 32 changed ones are ``u_regs.read_data``, whose read mux gained the new
arm and the new ID. The layout removed the 93 cells that the comparison counted.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Result
   * - Cone copy
     - 429 cells added, 32 register inputs moved onto them, 93 cells without loads removed, 890
       nets touched
   * - Placement
     - 429 cells legalized with every start cell locked and the 49 bins of the accumulator file
       blocked. 3 start points moved out of those bins, 2 cells legalized more than 10 um from
       their start point. 4 inputs moved to a nearer branch of the base net's buffer tree
   * - Clock
     - The gate on ``clknet_leaf_21_core_clk``, the ROWS gate's leaf, with BUFx16f and BUFx12f
       as on the ROWS branch and 32 sinks. ``row_flag`` and ``row_nonfinite`` on the ungated
       leaf of their nearest flip-flops (``read_landing_sram`` and ``row_sent``)
   * - Scan
     - The 32 counter bits after ``u_regs.rows[5]`` on chain 5, ``row_flag`` and
       ``row_nonfinite`` after ``u_egress.read_landing_sram`` on chain 0. Chain 7 (cfg_clk)
       unchanged
   * - Route
     - 900 nets routed again, 0 gcell edges over capacity, 0 router violations
   * - Repair
     - 48,416 cells and 45,300 nets held. 6 cells beyond the patch's: a buffer for the slew
       limit on one new net and five hold buffers on new paths. 11 new cells resized or moved
       to a faster Vt for setup. No base cell removed or resized
   * - Fill
     - 71,397 of the start layout's 71,914 fillers and decaps back in place, 517 under new cells

Timing of the ECO's paths in the flow, on extracted routed wires, before and after its repair
stage (the 232 endpoints are the new registers, the clock gate and the moved read-data inputs):

=========================================  ============  ===========
Flow timing                                Before        After
=========================================  ============  ===========
Setup, SS, ECO endpoints                   -72.9 ps      +7.9 ps
Setup, SS, whole layout                    -72.9 ps      +7.9 ps
Hold, FF, ECO endpoints                    +2.4 ps       +15.4 ps
Hold, FF, whole layout                     +2.4 ps       +10.8 ps
=========================================  ============  ===========

After repair the flow's worst paths are the counter's carry chain, a ripple of 25 cells that
synthesis built as it built the ROWS counter, and the read mux. The sign-off reads +11.4 ps, on
the path from ``u_egress.hold_valid`` through the STATUS busy term to ``read_data[1]``.

What failed on the way
----------------------

* The first repaired layout read -71.0 ps at SS on ``u_ingress.batch_open`` to ``in_ready``, a
  path the ECO did not change. The copy had joined the read mux to the output of ``_38141_``, an
  inverter in the ingress, where the old read mux had been fed through a buffer that the sweep
  then removed. The inverter drove 14.4 fF and took 133 ps. Since then a gate output more than
  30 um from where its value is used is not joined, the nets that the old cones read are joined
  first, and after placement each input that joins a buffered base net moves to the branch whose
  driver is nearest, pairs of inverters counted as buffers.
* The next layout read +3.4 ps, with five new cells on the output of the core reset's
  synchronizer, the root of the reset tree, which loaded a path of the accumulator. The move to
  the nearest branch took them off it.
* Before the SAT proofs, the copy had joined the reset term of the new flip-flops to ``_51330_``,
  an inverter behind the register block's address decode whose output differs from that term only
  while one address is decoded during an access. The random values had not told them apart.
* The grade's first whole sign-off (run 026) failed ``rtl`` and ``equiv`` on 28 of the new
  registers, and the equivalence checker searched for 25 minutes. The comparison then proved
  joins on the base synthesis and named the net by its synthesized driver, ``u_acc._5935_``,
  but the routed database had rebuffered that branch of the reset with inverters, so the net of
  that name carried the inverse. This layout had passed, with no such join. Joins are now proved
  on the routed netlist as it stands, and ``scripts/eco_verify.py`` simulates the ECO's routed
  netlist against the patched synthesis at every register input before the sign-off. It failed
  on the wrong layout in 10 s (28 inputs) and passes on both layouts now. This run was made again
  with the changed comparison.
* The route stage stopped with ODB-0370 on a port buffer, which is held against changes. It
  marks each touched net by taking one pin off and on, and now releases that cell's hold for it.
* The first clock stage put ``row_flag`` on the leaf of a gated branch, since the leaf's name
  alone was checked. It now walks back to the clock port through buffers only.
* The four-state reset run failed on the ECO's netlist (ID 0x45474302), because the frozen
  netlist testbench expects 0x45474301. The patch now carries that testbench too.
* A placement that started each new cell at the mean of its base neighbours alone, tried to keep
  the port arcs still, read -78.6 ps after repair and overflowed global routing on the grade. It
  was dropped.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS egc_nonfinite: 30 passed; not applicable: antenna, levels, faults, record (written)
   frozen     ports, pins, pin_order, outline, placement, clock_tree: 0 changes outside except
              cells_added=437 cells_removed=93 cells_resized=0 cells_moved=0 nets_rerouted=1050
   goals      cells_moved 0 (at most 0), cells_added 437 (at most 858), nets_rerouted 1050
              (at most 1790)
   slack      setup func SS +11.4 ps (hold_valid to read_data[1]), shift SS +334.2 ps,
              hold FF +10.7 ps
   ir         1.662% VDD, 1.487% VSS
   clocks     port skew 22.4 ps of 47.05, clock slew 29.7 ps
   equiv, rtl against the patched synthesis and the patched RTL: pass
   mutants    26 of 30, 19 of 20 in control; coverage 100% lines and branches

``make signoff`` also passed, on the routed netlist, the random-value check against the patched
synthesis, the equivalence checker's proof against the patched RTL, the scan shift through all
eight chains against the new chain record, and the four-state reset run with the patched netlist
testbench. The abstract's 439 signal pins equal release 1.1's, and the abstract is byte for byte
release 1.1's. The accumulator file's peak bin stays at 66.6%, SLVT is 1.5% of the logic cells.

Liberty models against release 1.1's (``make eco-liberty-diff``): of 2,569 tables at SS, 10
differ by more than 5 ps, the clock to output of ``out_beat[0]`` (up to 12.8 ps) and
``out_beat[1]`` (7.3 ps) and the setup and hold of ``out_ready`` (7.7 ps). At FF
``cfg_rdata[16]`` differs by 12.8 ps and ``out_valid`` by 7.5 ps. 11 arcs at SS have another
number of timing groups in one model and were not compared.

Against release 1.1
-------------------

===============================  ===============  ===============
Figure                           Release 1.1      This run
===============================  ===============  ===============
Setup, func SS                   +45.0 ps         +11.4 ps
Hold, FF                         +10.7 ps         +10.7 ps
Cell area                        7,377.1 um2      7,424.9 um2
Power at TT, workload            57.04 mW         56.98 mW
Leakage at TT                    1.075 mW         1.077 mW
Static IR drop, VDD and VSS      1.67%, 1.49%     1.66%, 1.49%
Wire length                      368,735 um       372,126 um
Port-register skew               22.4 ps          22.4 ps
===============================  ===============  ===============

Power falls by 0.05 mW because the workload never counts a row, so the new counter's clock stays
gated, while the new read mux is smaller than the old one was after repair. The setup slack is
now set by the new read mux and the counter's carry chain, not by a path of the base.

Not checked in this run: DRC under other seeds of window draws, the Liberty comparison in a small
top, and the flow against sign-off correlation. Wrap of NONFINITE at 2^32 is not simulated, and
the bench reaches only its bits 0 to 5.
