Run 010: a 50 um sort channel and a global route without overflow
=================================================================

Global routing of run 007 left one gcell edge on M6 over its adjusted capacity at the west face
of ``u_sort.u_runs1`` (run 008). Both runs SRAMs carry about 520 signal pins on one face, some 11
pins to a gcell row, against 7 M6 tracks per gcell edge once the 20% layer adjustment is held
back. With a 20 um channel between the two pin faces there is no room for the logic that reads
and writes both macros. The placer puts the merge registers and the list-read registers north
and east of the east macro, so the read buses of ``u_runs1`` cross the macro on M5 and M6 and
pile up at its pin face.

The fix widens the sort channel (``runs_channel`` in the floorplan settings) from 20 to 50 um.
The two macros still face each other (west one MY, east one R0), and at 50 um the heads, the
merge stages and the list keys are placed between the pin faces, so no bus passes over a macro.
The outline, the layer adjustment and the pin sides are unchanged. Trials at 30 and 40 um
(run 008) were too narrow for that logic and still overflowed.

Global route
------------

Both layouts below come from the current flow at commit fb12333 and differ only in
``runs_channel``. The 20 um layout was built in a scratch folder for this comparison. Each global
route stage routes the netlist twice, once before repair and once in full after it, and stops if
the second route leaves any edge over capacity.

=====================================  ========================  ========================
Figure                                 20 um channel             50 um channel
=====================================  ========================  ========================
First route, overflow before the        12,974 tracks on          5,322 tracks on
router's extra iterations               6,812 edges               3,777 edges
First route, tightest gcell             105% of what detailed     85%
                                        routing can fill
Route after repair, overflow before     12,699 tracks             4,809 tracks
the extra iterations
Route after repair, edges over          0                         0
capacity at the end
Route after repair, tightest gcell      104%, 0.1% of the die     88%, none above 100%
                                        above 100%
M6 usage after repair                   23.1%                     22.2%
Slow setup on global routes (flow)      +18.6 ps                  +25.7 ps
=====================================  ========================  ========================

With the scan chains now reordered after the tree (run 011), the 20 um layout also ends its
second route without a marked edge, but only just. Its tightest gcell is over what detailed
routing can fill and its first route still marks two edges at the east macro's pin face:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:_10005_ net:_10046_ net:_10051_ net:_10068_ net:_10173_ net:_10309_ net:_25723_ net:net2374
       comment: capacity:7 usage:8 congestion:1
       bbox = (64.9800, 14.2500) - (65.5500, 14.8200) on Layer -

The 50 um channel removes the crowding itself. Its first route has 59% less overflow to resolve
and no gcell over 88%.

Pictures
--------

The pictures show the M6 demand of the first route (nets per gcell over the tracks left after
the adjustment), over the south-west 140 x 80 um of the die, with the two runs macros outlined
and the edges of the congestion report marked in magenta. Yellow is about three quarters of the
capacity, red is at or over it.

.. image:: 010-congestion-m6-before.png
   :alt: M6 demand of the first route with a 20 um sort channel

.. image:: 010-congestion-m6-after.png
   :alt: M6 demand of the first route with a 50 um sort channel

They were drawn by ``scripts/congestion_map.py`` from each layout's ``first.guide``, the placed
DEF and the SRAM LEF files, with ``--layers M6 --adjustment 0.20 --scale 3 --crop 0 0 140 80``
and, for the 20 um layout, ``--report congestion.rpt``. The 50 um route writes no report because
it ends with no edge over capacity.

What was not done
-----------------

The 20 um layout was taken only to global routing. The timing effect of the wider channel is
read at the whole sign-off of the 50 um layout (run 013), not from a detailed route of both.
