Run 008: the last global-route overflow edge
============================================

After repair, global routing of run 007 leaves one gcell edge over its adjusted capacity:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:_09932_ net:_09985_ net:_10000_ net:_10005_ net:_10190_ net:_10254_ net:_10256_ net:_35779_
       comment: capacity:7 usage:8 congestion:1
       bbox = (64.9800, 10.8300) - (65.5500, 11.4000) on Layer -

The congestion table puts it on M6, which is 22% used overall. The edge lies at the west face of
``u_sort.u_runs1``, and the nets are its read data (``rd_out[111]``, ``rd_out[164]``,
``rd_out[179]``) and one of ``u_runs0`` (``rd_out[113]``), which run over the macro on M5 and M6
to the merge and list-read logic east of it. The capacity is the one left after the 20% reserve
of the layer adjustment. Free physical tracks remain on the edge, and detailed routing finishes
with no violation.

We tried one change that the diagnosis suggested: a wider sort channel between the two runs
macros (``runs_channel`` 30 and 40 um instead of 20), so that more of the logic that reads them
could sit between their pin faces. Each trial ran to global routing in a build folder of its
own. Neither cleared the edge, and at 30 um one edge came out short of physical tracks.

==================  ===========================  =================================
Channel             Edges over adjusted capacity  Slow setup on global routes
==================  ===========================  =================================
20 um (run 007)     1 (1 track)                   +119.7 ps at the final stage
30 um               2 (one short of tracks)       +109.8 ps
40 um               1 (1 track)                   +95.0 ps
==================  ===========================  =================================

The channel stays at 20 um. The edge stays open. A fix would move the read-data select of the
two runs SRAMs to face their pins, or place the east macro with its pins toward the logic, and
that is floorplan work still to do.
