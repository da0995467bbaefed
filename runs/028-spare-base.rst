Run 028: the spare base of release 1.4
======================================

Release 1.3's function (the frozen RTL with the non-finite row counter) was laid out anew with
release 1.1's outline, pins, macro plan, grid, constraints and settings at 941 ps, plus 46 spare
groups for metal-only changes (``make signoff VARIANT=spare``, commit a16f45d, sign-off
configuration ``signoff/egc_spare.toml``). The whole sign-off passed, with 29 checks and the
record written on the second run.

Spare groups
------------

``flow/spare_cells.tcl`` runs after global placement. The grid found 39 free points at a 15 um
pitch, and the units got seven more groups:

.. code-block:: text

   spare cells: 56 accumulator file bins and 73 areas in all kept clear
   spare cells: 39 grid groups
   spare cells: 2 groups for regs, 180 cells centred at 142.4, 12.3 um
   spare cells: 1 groups for ingress, 31 cells centred at 103.7, 60.1 um
   spare cells: 1 groups for sort, 15 cells centred at 90.6, 71.1 um
   spare cells: 1 groups for egress, 27 cells centred at 146.8, 80.5 um
   spare cells: 2 groups for cfg, 88 cells centred at 137.0, 4.8 um
   spare cells: 46 groups of 15 cells, 71.8 um2

The first try kept each grid point 6 um plus half a group's width from every macro, bin and the
keep-out in every direction, and found 11 grid points and no room for the egress group. The
clearance is now taken around the group's own box, 2 um on each side. The egress group first
went to the free point nearest the centre of the egress sequencer's cells, which lay between
two clusters 12 um from either, and the placed-design check failed it. A unit group now takes
the nearest free point that lies within 5 um of one of the unit's cells.

The picture ``runs/spare_groups.png`` marks the groups in red over the final layout. None lies in
the keep-out or in the accumulator file's bins, the region without groups east of the centre.
The final floorplan check reads:

.. code-block:: text

   PASS  utilization 52.5% of 14444 um2 free (target 52%, margin 1 points), upper bound
   PASS  spare groups on the grid: 39 (at least 31, one per 15 x 15 um of the free rows outside the accumulator file's bins)
   PASS  spare groups beside regs: 2 of 2, within 10.0 um of its cells (0 farther)
   PASS  spare cells out of the keep-out (0) and the accumulator file's bins (0: )
   INFO  spare cells: 46 groups, 71.8 um2, 0.95% of the cell area, 0 gates in use

``make spare-check-fault`` moved one spare NAND2 into the keep-out, put another's input on
``scan_en`` and cleared a third's dont_touch. The check failed all three, as it must.

``make spare-mix`` compared the group with the register block's synthesized logic. Of 775 gates
in the input cones of its registers, 291 are of a kind that a group holds (264 inverters,
12 NAND2, 11 NOR2, 3 OAI21, 1 XOR2). The rest are AND4, AND5, OA211, AO32 and similar, which a
fix builds from two or three spare gates. The mix was kept as planned.

Vt recovery and the budget of later changes
-------------------------------------------

With the guard of every ``u_regs`` endpoint at 100 ps, the first recovery moved no cell: in every
round 18,754 to 28,198 cells moved up and all came back.

.. code-block:: text

   Vt recovery at 200 ps: 18754 cells moved up, 18754 back, worst 38.3 ps

About 20 endpoints of the sort's merge stage stood under the 42 ps floor before the recovery and
lost 1.0 to 1.1 ps in the round, with no moved cell on the worst path to them, so the round was
taken back whole. The spare base allows such an endpoint a loss of 1.5 ps
(``recovery_loss_tolerance``) and a guarded one none. The release 1.1 and 1.2 layouts take the old
0.01 ps and rebuild byte for byte. The second recovery kept 28,262 cells one Vt up. The guarded
endpoints under 100 ps, from ``guard_slacks.rpt`` (flow timing, slow corner):

===================================  ============  ===========
Endpoint                             Before, ps    After, ps
===================================  ============  ===========
``u_regs.lookups[31]``               53.2          57.0
``u_regs.lookups[29]``               70.1          73.5
``u_regs.rows[31]``                  76.7          81.2
``u_regs.lookups[28]``               78.3          82.1
``u_regs.lookups[30]``               80.9          84.7
``u_regs.rows[29]``                  93.6          98.1
``u_regs.batches[31]``               94.8          99.7
===================================  ============  ===========

These are the counters' carry chains, which a metal fix does not touch. In the sign-off at SS the
register block's worst endpoints are ``lookups[31]`` at +61.0 ps and ``read_data[1]`` at +99.0 ps,
every read-data input of the STATUS and ID bits is above +470 ps, and every clock-gate enable is
above +117 ps. On release 1.3 on release 1.1 (run 025) ``read_data[1]`` stood at +11.4 ps and
``nonfinite[31]`` at +20.1 ps.

Results
-------

========================================  ================  =================  ================
Figure                                    Run 028 (spare)   Run 025 (1.3)      Run 020 (1.1)
========================================  ================  =================  ================
Setup, func SS (sign-off)                 +36.2 ps          +11.4 ps           +45.0 ps
Hold, func FF                             +10.8 ps          +10.7 ps           +10.7 ps
Setup, shift SS                           +256.4 ps         +334.2 ps          +354.6 ps
Static IR drop, VDD and VSS               1.55%, 1.50%      1.66%, 1.49%       1.67%, 1.49%
Power at TT, workload                     58.10 mW          56.98 mW           57.04 mW
Placed cells                              45,763            44,379             44,035
Cell area                                 7,583.7 um2       7,424.9 um2        7,377.1 um2
Spare area                                71.8 um2 (0.95%)  none               none
Utilization of the free area              52.5%             51.4%              51.1%
Accumulator file, peak 10 um bin          68.9%             66.6%              66.6%
SLVT share, final layout                  0.9%              1.5%               1.4%
Port-register skew                        14.9 ps           22.4 ps            22.4 ps
Clock skew                                24.6 ps           38.0 ps            38.0 ps
Global route, edges over capacity         0                 0                  0
Router and DRC violations                 0, 0              0, 0               0, 0
========================================  ================  =================  ================

The block's share of the static drop is 1.55 points of the 2% limit on VDD, which leaves the top
0.45 points. Scan shift passed through all eight chains (1,589 or 1,590 flops on each core
chain, 90 on chain 7, the spare flops among them) and the four-state run passed. The abstract's
439 signal pins equal release 1.1's. ``equiv`` and ``rtl`` passed against the patched synthesis
and RTL, and the equivalence checker proved the placed netlist equal to the patched RTL in 18 s.
The patched bench passed on the RTL and the routed netlist at 512 cycles a batch, with 100% of
lines and branches, and 26 of 30 mutants caught (19 of 20 in control).

Setup at SS is 8.8 ps below release 1.1's. Release 1.1 was held to a floor of 41 ps, while this
layout's target is 0 ps, and its worst endpoints are the sort merge endpoints that the recovery
was allowed to lose up to 1.5 ps on.

After the release, ``make liberty-compare VARIANT=spare`` and ``make correlation VARIANT=spare``
were run on this layout. Both miss as on release 1.1 (runs 019 and 021), in the same classes. The
Liberty models differ from flat timing beyond 5 ps on the reset setup checks (+256.4 ps for
``core_rst_n`` and +100.9 ps for ``cfg_rst_n`` at SS), on ``out_ready`` setup (-29.5 ps) and on
``cfg_rdata[20]`` (-286.9 ps), which now shares the net of ``scan_out[7]`` where release 1.1 had
``cfg_rdata[13]``, and on the clock insertion delays. The flow and the sign-off agree within
10 ps on the 100 worst endpoints of each mode and corner but at output ports (79 of 100 at FF
setup in func mode, all of them ports) and one register in shift mode at SS, against 82 and two
on release 1.1. Not run on this layout: DRC under other window seeds and the power breakdown.
