Run 026: the non-finite row counter on the 1.2 GHz grade
========================================================

The same patch and ECO stages as run 025, on release 1.2's routed database at 833 ps. The run
ends with a whole sign-off of ``signoff/egc_grade1200_nonfinite.toml`` that passes every check.

.. code-block:: text

   make signoff VARIANT=grade1200 ECO=nonfinite SIGNOFF_ARGS=--record

Netlist comparison
------------------

The grade's patched copy was synthesized with the grade's constraints at 833 ps, as release 1.2
was, and compared with release 1.2's synthesis and routed netlist. The summary, committed as
``runs/026-netlist-comparison.txt``:

.. code-block:: text

   registers and clock gates: base 11214, patched 11249
     added 35, removed 0, changed 32, unchanged 11182
   gate outputs not joined for their distance: 127
   joins proved by SAT: 117, refuted: 6
   cells to add: 404 (369 gates, 35 registers and clock gates)
   cells to remove: 85
   nets the copy touches: 869 (404 new, 465 base nets and pins joined)

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Result
   * - Cone copy
     - 404 cells added, 32 register inputs moved onto them, 85 cells without loads removed, 870
       nets touched
   * - Placement
     - 404 cells with every start cell locked and the 56 bins of the accumulator file blocked.
       68 start points moved out of those bins, none legalized more than 10 um from its start
       point. 3 inputs moved to a nearer branch of the base net's buffer tree
   * - Clock
     - The gate on ``clknet_leaf_34_core_clk``, the ROWS gate's leaf on the grade, with BUFx16f
       and BUFx12f as on the ROWS branch and 32 sinks. ``row_flag`` and ``row_nonfinite`` on the
       ungated leaves of their nearest flip-flops
   * - Scan
     - The 32 counter bits after ``u_regs.rows[10]`` on chain 4, ``row_flag`` after
       ``u_egress.read_landing_sram`` on chain 2, ``row_nonfinite`` after ``u_park.map1[1]`` on
       chain 5. Chain 7 (cfg_clk) unchanged
   * - Route
     - 885 nets routed again, 0 gcell edges over capacity, 0 router violations
   * - Repair
     - 48,504 cells and 45,086 nets held. 1 cell beyond the patch's, a hold buffer on a new
       path. 22 new cells resized or moved to a faster Vt for setup. No base cell removed or
       resized
   * - Fill
     - 73,361 of the start layout's 73,894 fillers and decaps back in place, 533 under new cells

Flow timing on extracted routed wires, before and after the ECO's repair stage:

=========================================  ============  ===========
Flow timing                                Before        After
=========================================  ============  ===========
Setup, SS, ECO endpoints                   -138.9 ps     +7.8 ps
Setup, SS, whole layout                    -138.9 ps     +7.8 ps
Hold, FF, ECO endpoints                    +11.0 ps      +15.4 ps
Hold, FF, whole layout                     +9.5 ps       +9.5 ps
=========================================  ============  ===========

What failed on the way
----------------------

* The first whole sign-off failed ``rtl`` and ``equiv`` on 28 of the new registers, and the
  equivalence checker ended INCONCLUSIVE after its 30 minutes. The copy had joined the counter's
  reset term to ``u_acc._5935_`` by its value in release 1.2's synthesis, where the routed
  database carries the inverse on that net, since repair rebuffered the branch with inverters.
  Run 025 describes the change to the comparison and the new check ``scripts/eco_verify.py``,
  which failed on that layout in 10 s and passes on this one.
* The second failed the frozen placement check on one start cell, ``_51431_``, moved by one site
  (0.054 um). The repair's own legalization of a new buffer had moved it, between the lock
  around the detailed placement and the repair. The start cells are now locked through the
  repair too. That is the case of design review E1, and release 1.1's ECO'd DEF did not change.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS egc_grade1200_nonfinite: 30 passed; not applicable: antenna, levels, faults,
              record (written)
   frozen     ports, pins, pin_order, outline, placement, clock_tree: 0 changes outside except
              cells_added=407 cells_removed=85 cells_resized=0 cells_moved=0 nets_rerouted=1017
   goals      cells_moved 0 (at most 0), cells_added 407 (at most 808), nets_rerouted 1017
              (at most 1738)
   slack      setup func SS +17.1 ps (u_ingress.stage_beat[1] to a parking SRAM address),
              shift SS +224.7 ps, hold FF +9.4 ps
   ir         1.452% VDD, 1.406% VSS
   clocks     port skew 14.2 ps of 41.65, clock slew 29.4 ps
   equiv, rtl against the patched synthesis and the patched RTL: pass
   mutants    26 of 30, 19 of 20 in control; coverage 100% lines and branches

``make signoff`` also passed, on the routed netlist, the random-value check against the patched
synthesis, the equivalence checker's proof against the patched RTL, the port driver check (206
outputs, each with a driver of its own), the scan shift through all eight chains against the new
chain record, and the four-state reset run. The abstract's 439 signal pins equal release 1.2's,
and the abstract is byte for byte release 1.2's. The accumulator file's peak bin stays at 67.6%,
SLVT is 1.2% of the logic cells.

Liberty models against release 1.2's (``make eco-liberty-diff VARIANT=grade1200``): of 2,574
tables at SS, 5 differ by more than 5 ps, the minimum period of ``core_clk`` (18.5 ps) and
``cfg_clk`` (6.4 ps) and the setup of ``out_ready`` (11.4 ps). None differs by more than 5 ps at
FF. 6 arcs at SS have another number of timing groups in one model and were not compared.

Against release 1.2
-------------------

===============================  ===============  ===============
Figure                           Release 1.2      This run
===============================  ===============  ===============
Setup, func SS                   +30.4 ps         +17.1 ps
Hold, FF                         +9.4 ps          +9.4 ps
Cell area                        7,441.7 um2      7,488.5 um2
Power at TT, workload            65.46 mW         65.37 mW
Leakage at TT                    1.076 mW         1.079 mW
Static IR drop, VDD and VSS      1.46%, 1.41%     1.45%, 1.41%
Wire length                      392,535 um       397,024 um
Port-register skew               14.3 ps          14.2 ps
===============================  ===============  ===============

Not checked in this run: DRC under other seeds of window draws, the Liberty comparison in a small
top, and the flow against sign-off correlation.
