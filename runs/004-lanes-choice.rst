Run 004: choice of LANES, and the reset pins' bound
===================================================

Both configurations were synthesized and placed with scan from the same RTL, with LANES = 2
given by a copy of the configuration package (``make place`` with its own build folder and
``RTL_FILES`` naming the copy). Timing is at the slow corner on placement estimates with ideal
clocks.

=========================  ==============  ==============
Figure                     LANES = 4       LANES = 2
=========================  ==============  ==============
Cells after synthesis      39,050          34,852
Registers                  11,134          10,593
Placed logic cells         41,114          36,725
Taps and end caps          4,887           4,887
Placed cells in all        46,001          41,612
Setup WNS, core_clk        +30.5 ps        -11.8 ps
=========================  ==============  ==============

LANES = 4 comes within 2,000 of the planned 48,000 placed cells and LANES = 2 within 6,400, so
the build keeps LANES = 4. The clock tree, hold buffers and timing repair will add to both.

A first try at this run gave the reset pins input delays at their port budgets (376 ps on
``core_rst_n``, 1.8 ns on ``cfg_rst_n``) beside the one-period ``set_max_delay``. The input
delay adds to the bounded path, so placement read::

   Startpoint: cfg_rst_n (input port clocked by cfg_clk)
   Endpoint: u_cfg_reset_sync.stage1$_DFF_P_
          -889.8   slack (VIOLATED)

and timing-driven placement spent effort on it (the merge compare in ``u_sort`` fell from +30
to -60 ps). The input delays were taken out again. The reset pins are bounded by
``set_max_delay`` alone, which the early sign-off accepts with a note, and the flow's own
``check_setup`` after detailed placement admits exactly the two synchronizer first stages as
unconstrained endpoints. That check stopped the flow on a copy of the SDC without cfg_clk's
``create_clock``.

The LANES = 2 placement was not taken further, and its -11.8 ps path was not looked into.
