Run 011: scan chains reordered by clock leaf after the tree
============================================================

The chains are stitched by location right after the first global placement, before the clock
tree exists. Neighbours in a chain then often hang on different clock leaves or behind different
clock gates, and each shift path between two leaves with a large arrival difference needs hold
buffers at the fast corner. In run 005 nine in ten of the hold buffers sat on shift paths. The
accumulator file suffered most, because its registers are dense and its gated leaves are many.
Its peak bin density was checked only on the placed layout (62.6% in run 007). On the final
layout of run 007 it reads 78.4%, over the 70% limit of the specification (Register file).

A new stage after the tree (``flow/scan_order.tcl``) keeps each chain's flops and their count,
and visits them by clock net: the flops of one leaf follow each other, and the leaves follow in
the order that the chain first reached them. Buffers that the restitch leaves without a load are
removed. The chain record that the scan shift simulation reads is written by this stage.

.. code-block:: text

   scan chain 0: 1578 flops on 63 clock nets
   ...
   scan chain 6: 1578 flops on 94 clock nets
   scan chain 7: 88 flops on 5 clock nets
   scan chains reordered over 756 clock nets
   buffers left without loads and removed: 10

Before and after
----------------

Both layouts have the 50 um sort channel (run 010) and were built to the final stage by the flow.
The layout without the new stage is commit 4a2f072, built in a scratch folder. Hold buffers were
counted in the routed netlist by instance name, and a buffer counts as on a shift path when its
output reaches a scan input through buffers and inverters only. The accumulator file report was
run on each final layout with its extracted wires (``make final-checks``).

=======================================  ====================  ====================
Figure at the final stage                Placement order       Clock-leaf order
=======================================  ====================  ====================
Hold buffers                             8,780                 2,927
Of them on shift paths                   6,741                 709
Cell area (flow's report)                19,659 um2            19,180 um2
Accumulator file peak bin density        78.2% (FAIL)          67.1% (PASS)
Accumulator file, file to adders         +601.8 ps             +595.8 ps
Accumulator file, adders to file         +110.5 ps             +118.9 ps
Flow, slow setup                         +76.1 ps              +41.3 ps
Flow, fast hold                          +5.1 ps               +8.7 ps
=======================================  ====================  ====================

The report on the layout without reordering ends ``FAIL  peak density over the limit`` at the
bin at (150, 60) um, which also shows that the check fails on a bad layout. The final-layout
check is now part of ``make signoff`` and of the hand-off.

Slow setup is lower with the new order. The flow's worst setup path moves from ``out_ready``
into the egress index counter to the sort network (``u_sort.u_net.stage_swap02`` into
``out_keys``), which repair sized differently once the hold buffers were gone. We have not
traced that difference further, since both layouts meet timing with margin. At sign-off the
reordered layout reads +46.0 ps at SS (run 013). The same layout in placement order read +76.5 ps
in a sign-off run of slack and electrical checks alone, made while the channel was being changed.

What is left
------------

709 hold buffers remain on shift paths, where a chain moves from one leaf to the next or crosses
the clock-gated branches of the accumulator file. A lock-up or a chain order that follows the tree
itself could remove most of them, and that is left to the area and power recovery work planned
after release 1.0.
