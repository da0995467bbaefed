Run 001: flow bring-up through placement
========================================

Before the units were wired into the top, we brought the flow up on a throw-away netlist with
the real ports of ``egc``, the eight macros at their real instance paths, both reset
synchronizers, one clock gate and about 3,000 flops. It lived only in the build folder. The
run took every stage from synthesis to the placed DEF and the early sign-off, and three
stages failed on the way. The layout tool's messages are kept with the tools, in
``tools/logs/001-flow-bringup.txt``.

Core snapping
-------------

The first floorplan had a 2.0 um core margin, which is not on the row and site grid. The
core corner moved to (2.052, 2.160), and the runs macro placed at the core's south edge then
stood 0.16 um outside the core, so the floorplan stopped. The margin is now 2.16 um, which is 40 sites and 8 rows, so the core keeps its size exactly
and the macro grid of 2.16 um (rows and M4 tracks) starts at the die origin. The pair
positions are also rounded towards the inside of the row, because rounding down had left the
west pin channel of ``u_park`` 8 nm short of its 8 um.

Scan swap
---------

``swapMaster`` refuses to turn ``DFFHQNx1`` into ``SDFHx1`` because the twin has two pins
more. The swap now records the CLK, D and QN nets, destroys the flop and creates its twin under the
same name, then ties SE to ``scan_en``. Names are kept, so the sign-off register pairing and
the equivalence check still see the RTL's registers.

Endcaps under a halo
--------------------

The placement check after detailed placement failed on ten endcaps that stood under a hard
placement blockage (the first was ``PHY_EDGE_ROW_173_2_Left_2547``). The north halo of the runs pair was one box across both macros, so it also covered the rows
of the sort channel between them. Each macro now has its own halo boxes and the channel rows
stay free.

Result
------

After these fixes every stage ran, ``make checks`` passed, the placed netlist was proved
equal to its RTL with ``scan_en`` held at 0, and the early sign-off passed lock, placement,
constrained, exceptions and sdc. Figures of this netlist say nothing about the design and
are not listed in the run table.
