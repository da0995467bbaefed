Run 006: first whole sign-off of the routed block
=================================================

The routed layout of run 005 went through the whole sign-off run in every mode. Setup, hold,
DRC, LVS, routing, IR drop and power passed on the first run. Three checks failed, and the
second run after the fixes below passed all of them. An excerpt of the report is kept in
``runs/006-signoff-report.txt``.

Port buffers
------------

The first quick run (slack and electrical only) failed ``port_buffers`` on six inputs, among
them ``in_valid``, ``out_ready`` and ``cfg_req``, which went straight into logic. The timing
repair stage now puts a BUFx2 at every input port that meets anything but one buffer, and at
every output whose driver is not a buffer of its own, 430 ports in all. The whole run then still
failed on three:

.. code-block:: text

   fail port_buffers: 3 ports meet logic with no buffer or pad between: cfg_rst_n, core_rst_n, scan_out[7]

The reset inputs had been buffered, but the setup repair of a later stage took both buffers out
again, since the reset paths have most of a period to spare. The port buffers are now marked
dont-touch. ``scan_out[7]`` is driven by the last flop of the ``cfg_clk`` chain, which also feeds
logic, and the first version buffered inputs only. Outputs tied to a constant get no buffer,
because they never switch and a buffer on a tie cell's net stopped the router.

Port register skew
------------------

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.063323 ns (at most 0.04705), u_gather.step[0]$_DFFE_PP_/CLK at 0.3083, mean 0.245; 3 of 360 port registers over

The clock path of ``u_gather.step[0]`` showed where the 63 ps came from. Its leaf buffer
``clkbuf_leaf_131`` took 87 ps against about 40 ps for the others, because the net above it
drove 95 fF. That was the net that three parking SRAMs had been hung on, with their large clock
pins and long wires along the macro row. Each SRAM clock pin now gets a BUFx8 of its own, fed
from the tree net two stages above the nearest leaf buffer, so the tree nets carry one small
input each. The SRAMs are still clocked 10 to 35 ps before their flops.

Record
------

The ``record`` check wants the run's main figures in ``runs/signoff.csv``, which a run with
``--record`` writes. ``make signoff SIGNOFF_ARGS=--record`` renews it after a change that moves
the figures, and a plain ``make signoff`` compares against it.

Results
-------

==================================  ==========================  ==========
Figure                              First run                   Second run
==================================  ==========================  ==========
Failed checks                       electrical, clocks, record  none
Worst setup slack, func at SS       +46.7 ps                    +61.7 ps
Worst hold slack, FF in both modes  +7.2 ps                     +7.0 ps
Port register skew, core_clk at SS  63.3 ps                     18.0 ps
Clock skew                          78.6 ps                     30.6 ps
Ports with no buffer                3                           0
Static IR drop, worst rail (VDD)    1.45%                       1.47%
Power at workload activity, TT      58.3 mW                     57.8 mW
Placed cells, taps and fill aside   52,635                      49,573
DRC and router violations           0 and 0                     0 and 0
Run time of the whole sign-off      9.0 min                     9.2 min
==================================  ==========================  ==========

The second run was made with ``--record`` and ended ``SIGNOFF PASS egc: 28 passed``, with
frozen, antenna, rebuilt, levels, faults and record not applicable. ASAP7 has no antenna rules,
and the record check had nothing to compare against until that run wrote ``runs/signoff.csv``.
A third run of the same layout without ``--record`` then passed record too (``SIGNOFF PASS egc:
29 passed``, 8.6 min), and its report is the one excerpted. The slack and parasitics checks
note that paths through the SRAMs rest on their typical-only views, so those slacks are
estimates. The drop is read with feed points where the top's M8 straps would cross, which are
assumed at a 43.2 um pitch until the top's grid is drawn.
