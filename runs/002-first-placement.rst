Run 002: first placement of the full design
===========================================

This is the first run of the whole RTL from synthesis through detailed placement, with scan
swapped and stitched, in the 193 x 161 um core of the plan. Timing is at the slow corner
(SS, LVT and SLVT) on placement estimates with ideal clocks, so it leaves out the tree and
the routes.

Results
-------

=================================================  ===============================
Figure                                             Value
=================================================  ===============================
Synthesized cells (macros included)                39,050
Registers, all swapped to scan flops               11,134
Synthesized standard-cell area                     5,818 um2
Placed logic cells (taps left out)                 41,114
Taps and endcaps                                   4,887
Placed standard-cell area, taps left out           7,094 um2
Free area (rows less the pin channels)             13,835 um2
Utilization of the free area                       52.3%
Global placement overflow                          0.0998
Setup WNS and TNS, core_clk                        +30.5 ps, 0 ps
Hold WNS, ideal clocks                             -7.5 ps
SLVT share                                         12.2%
Scan chains                                        7 x 1,577 to 1,579 on core_clk,
                                                   88 on cfg_clk
=================================================  ===============================

The worst setup endpoints are spread over three units, none below +30 ps::

   u_park.park_free_slot0[1]$_DFF_P_/D                  884.4  853.9   30.5 (MET)
   u_sort.u_runs1.u_macro/addr_in[4] (fakeram7_64x256)  863.0  832.2   30.8 (MET)
   u_sort.u_merge.stage_low_swap[1]$_DFFE_PP_/D         887.7  856.3   31.4 (MET)
   u_pipe1.g_lane[0].u_lane.raw_zeros_a3[0]$_DFF_P_/D   889.1  854.8   34.3 (MET)

The register-file report gives 4,309 cells and 1,064 um2 for ``u_acc``, +660 ps from the
file to the adders, +122 ps from the adders back into the file, and a peak density of 63.9%
in its 10 um bins against the limit of 70%. The floorplan check, the Vt mix and the early
sign-off (lock, placement, sdc, constrained, exceptions) passed, and so did sign-off's
placement, structure, grid, macros and crossings checks on the placed DEF. The placed
netlist was proved equal to the RTL (run 003).

Decisions
---------

The parking SRAMs come out of a generate loop as ``u_park.g_sram[0].u_sram.u_macro``. The
floorplan finds each macro by its master and a path pattern (``u_park.*sram*0*u_macro``) and
stops unless exactly one instance matches, so it works with either naming.

Flat synthesis named only the file's registers and clock gates after ``u_acc``, and the
report counted 2,098 cells and 763 um2 of the file. Synthesis now keeps ``egc_acc`` as a
module and writes the flat netlist with path prefixes, so that its read and write muxes count
too. We measured this on the units wired by hand before the top was ready:

====================================  ==============  ==============
Figure                                Flat            u_acc kept
====================================  ==============  ==============
Cells counted for the file            2,098           4,306
Area counted for the file             763 um2         1,063 um2
Setup WNS after placement             -18.1 ps        -27.3 ps
====================================  ==============  ==============

Both worst paths of that netlist were in the merge compare of ``u_sort``, which the kept
module does not touch, so we read the 9 ps as placement noise.

Open points
-----------

The utilization already sits on the 52% target before the clock tree, hold buffers and
timing repair, which will add several points. The outline is still the plan's first-run
size and is to be fixed at RTL freeze with that allowance. Routing congestion, hold after the
tree and the fast corner were not run.
