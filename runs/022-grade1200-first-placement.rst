Run 022: first placed run of the 1.2 GHz grade
==============================================

This run builds the 1.2 GHz grade (``VARIANT=grade1200``) from the frozen RTL with nothing else
changed: synthesis maps with the grade's func constraints (core_clk at 833 ps, ingress 333 ps,
egress 416.5 ps), and the derivative's settings lay it out on release 1.1's outline with its
signal pins copied from release 1.1's abstract. Every endpoint was timed at SS with the 5% OCV
derates, the 28 ps setup uncertainty, the scan flops and the clock gates, and grouped by unit
with ``make unit-slack``. The architecture plan expected a shortfall of about 75 ps, taken from
release 1.1's flow before its Vt recovery (+38.2 ps at 941 ps), so the groups were to be ranked
here before any fix was chosen.

.. code-block:: text

   make VARIANT=grade1200 place
   make VARIANT=grade1200 unit-slack UNIT_STAGE=place_detail
   make VARIANT=grade1200 route_global
   make VARIANT=grade1200 unit-slack UNIT_STAGE=cts
   make VARIANT=grade1200 unit-slack UNIT_STAGE=route_global

Synthesis estimated -87.8 ps at the accumulator file's write-back (``u_acc ... value[43]/D``),
against -69.7 ps for release 1.1's netlist at 941 ps. Its estimate counts wires by fan-out only
and reads far worse than the layout.

Placed, ideal clocks
--------------------

"Within 100 ps" counts the endpoints with less than 100 ps of setup slack. The shortfall is what
the worst endpoint lacks of the flow's 5 ps margin.

=====================  =========  ==========  ==========  =========
Unit                   Endpoints  Worst (ps)  Within 100  Shortfall
=====================  =========  ==========  ==========  =========
Pipes (lane adders)    2,592      +31.9       89          0
Egress                 7,718      +36.2       7           0
Sort and merge         5,556      +39.8       17          0
Gather, segment        764        +77.4       2           0
Parking                1,358      +77.7       4           0
Registers              462        +78.5       6           0
Accumulator file       4,164      +97.4       40          0
Ingress                1,004      +107.4      0           0
Clock-gate enables     80         +159.6      0           0
Ports (outputs)        206        +171.8      0           0
=====================  =========  ==========  ==========  =========

The worst path is a lane adder's leading-zero count, ``u_pipe1.g_lane[2].u_lane.subtract_a2`` to
``raw_zeros_a3[0]``: 750 ps of arrival through a carry chain (six OA21 cells and two full
adders). The segment decision has 77 ps in hand.

Behind the clock tree, before repair
------------------------------------

With the tree built and the clocks propagated, the SRAMs' and the gated registers' clock
latencies enter, and 770 endpoints lie within 100 ps:

=====================  ==========  ==========  =========  =================================================
Unit                   Worst (ps)  Within 100  Shortfall  Worst endpoint
=====================  ==========  ==========  =========  =================================================
Sort and merge         -3.2        67          8.2        ``u_sort.u_runs0.u_macro/ce_in``
Pipes (lane adders)    +0.1        228         4.9        ``u_pipe0.g_lane[0].u_lane.small_aligned[0]/D``
Egress                 +7.3        56          0          ``u_egress.index_count[1]/D``
Parking                +42.5       25          0          ``u_park.g_sram[0].u_sram.u_macro/addr_in[1]``
Gather, segment        +48.6       5           0          ``u_gather.rows_free[6]/D``
Clock-gate enables     +51.7       6           0          ``u_egress.u_gate_out_index.u_icg/ENA``
Accumulator file       +52.1       373         0          ``u_acc ... g_entry[6] ... value[85]/D``
Registers              +76.2       8           0          ``u_regs.batches[31]/D``
Ingress                +80.0       2           0          ``u_ingress.close_count[6]/D``
Ports (outputs)        +129.9      0           0          ``scan_out[0]``
=====================  ==========  ==========  =========  =================================================

The accumulator file holds the most endpoints near the wall (373), as the review said, but its
worst is +52 ps. Two groups fall short of the 5 ps margin: the runs SRAM's chip enable in the
sort (8.2 ps) and the lane adders' alignment in the pipes (4.9 ps).

Fixes chosen
------------

Both short groups miss by less than 10 ps, which the flow's setup repair at SS closes by sizing
and Vt swaps on the cones alone. After repair and global routing no endpoint is short of the
margin (+7.4 ps worst by placement estimates, at ``u_egress.u_ring1.u_macro/wd_in[40]``), and the
flow reads +25.7 ps at SS on the global routes. So none of the plan's further means was needed:

* SLVT on the critical cones. The repair took 609 SLVT cells (1.35%) before the recovery, fewer
  than release 1.1's 1,769. No cone was moved to SLVT by hand.
* Placement of the cones and planned macro clock latencies. Not needed: the SRAM paths on both
  sides of each macro keep their margin with the tree as built.
* RTL retiming. Not needed, so the grade keeps the frozen RTL and its coverage and mutant runs.

Global routing ended with no edge over capacity, and the flow's timing after the routed ECO read
+28.2 ps setup at SS and +7.9 ps hold at FF. The grade's closure and sign-off go on in run 023.

What failed on the way
----------------------

* The first power run of the sign-off failed the workload on the final netlist (190 errors). The
  port buffers of the grade (see run 023) had been given new nets while the old nets kept the
  ports' names, and the sign-off's flattening took a net of a port's name for that port, which
  turned each new buffer into a loop. The old net is now renamed and the pin's net keeps its
  name. The final netlist had been proved equal to the RTL before that fix too.
* The first abstract of the grade had 335 M4 pins 9 nm off release 1.1's (see run 023).

Not run here: the detailed router's pass on this first database, and any sign-off check. The
figures of the tables come from the flow's timer with placement estimates of the wires.
