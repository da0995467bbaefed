Run 029: STATUS.nonfinite_seen by metal only on the spare base
==============================================================

STATUS bit 2 and ID 0x45474303 (release 1.4) were made as a metal-only ECO on the routed database
of the spare base (run 028): ``make signoff VARIANT=spare ECO=flag``, commit d72fbe6, sign-off
configuration ``signoff/egc_spare_flag.toml``. It passed with 30 checks, the frozen check among
them, and the record was written.

Comparison and patch
--------------------

The register comparison with the base's synthesis found one new register and two changed ones:

.. code-block:: text

   registers and clock gates: base 11249, patched 11250
     added 1, removed 0, changed 2, unchanged 11247
   joins proved by SAT: 24, refuted: 9
   cells to add: 21 (20 gates, 1 registers and clock gates)
   added u_regs.nonfinite_seen$_DFF_P_
   changed u_regs.read_data[0]$_DFF_P_
   changed u_regs.read_data[2]$_DFF_P_

Synthesis had rebuilt the top of the read mux for bits 0 and 2, so the comparison's copy held 20
gates, most of them the mux's AND3 decodes and its AO32, AO221 and AO332 gates. Mapped onto
spare types that would have taken far more than the spares beside the register block hold. The
patch step now writes a changed register's input as its old input ORed with a product of nets,
searched on random values and proved by SAT:

.. code-block:: text

   patch: u_regs.read_data[0]$_DFF_P_/D = old | (base:_51616_/Y & base:u_cfg.access_write$_DFF_P_/QN)
   patch: a term of 4 literals matched the values and was refuted, its counterexample is added
   patch: a term of 2 literals matched the values and was refuted, its counterexample is added
   patch: a term of 3 literals matched the values and was refuted, its counterexample is added
   patch: u_regs.read_data[2]$_DFF_P_/D = old | (new:_24798_ & new:_24969_ & base:u_cfg.access_write$_DFF_P_/QN)

The first product for bit 2 left the flag out. The decode of STATUS is rare among the random
values, and no value had the decode with the flag at 0, so SAT refuted it, and its
counterexample and two more led to the right term: a read of STATUS (``_24798_``), the flag
(``_24969_``) and no write. Bit 0 takes the existing decode of address 0. The new terms sit
beside the read mux, on its decode side, and the mux itself is unchanged. The flag's own cone
(its set, clear and reset) is taken from the comparison.

Synthesis mapped the patch onto 12 spare gates (three AOI21, four INV, three NAND2, one NOR2,
one OAI21), and the assignment gave each the nearest free spare of its type:

=========================  ====================  ===============
Patch cell                 Spare                 Farthest pin
=========================  ====================  ===============
flag register              spare_regs39_sdfhx1   5.4 um
read term, bit 0           spare_cfg45_aoi21x1   4.7 um
read term, bit 2           spare_cfg44_aoi21x1   8.3 um
flag set and reset         spare_grid08_aoi21x1  36.4 um
the other 9 gates          regs39, regs40,       0.6 to 9.3 um
                           cfg44, cfg45
=========================  ====================  ===============

The flag's set gate sits between the egress, where ``row_nonfinite`` is made, and the register
block, 36 um from the farthest of its pins, because its inputs are that far apart. The spare
flop's QN is read directly, ahead of any hold cell on its shift path, and its place in chain 6
is unchanged. No net of an output port is read: the connection stage refuses any net that
carries a port. That rule would not see a port register whose output reaches its port through
a buffer, which no net of this patch is.

Connection and route
--------------------

``flow/spare_connect.tcl`` took the 13 spares and moved three register inputs (the two read-data
bits and the spare flop's D), touching 31 nets. The incremental route rerouted them with no gcell
edge over capacity and no router violation. The first route read the reset from the
synchronizer's own output, which drives the whole reset tree, and placed the set gate 45 um away
on it. Every reset path of the parking map lost up to 72 ps:

.. code-block:: text

   slow setup -33.9 hold 29.7
   Startpoint: u_core_reset_sync.stage2$_DFF_P_
   Endpoint: u_park.map0[124]$_DFFE_PP_

The assignment now reads a base net from the buffer copy of it whose driver is nearest to the
gate (here ``load_slew3530``), and the flow's setup came back to +38.3 ps, as on the base.

Sign-off
--------

=====================================  ==================  ==================  =================
Figure                                 Run 029 (flag)      Run 028 (spare)     Run 025 (1.3)
=====================================  ==================  ==================  =================
Setup, func SS                         +36.2 ps            +36.2 ps            +11.4 ps
Hold, func FF                          +10.8 ps            +10.8 ps            +10.7 ps
Static IR drop, VDD and VSS            1.54%, 1.49%        1.55%, 1.50%        1.66%, 1.49%
Power at TT, workload                  57.45 mW            58.10 mW            56.98 mW
Cells, cell area                       45,763, 7,583.7     45,763, 7,583.7     44,379, 7,424.9
                                       um2                 um2                 um2
Cells added, removed, resized, moved   0, 0, 0, 0          (base)              437, 93, 0, 0
Nets rerouted                          33 (goal 62)        (base)              1,050 (goal 1,790)
Liberty arcs beyond 5 ps of the base   none (largest       (base)              five ports
                                       0.68 ps)
=====================================  ==================  ==================  =================

The power differs by the bench's workload, which now reads STATUS 93 times during the run. The
frozen check kept base_layers, ports, pins, pin order, outline, placement and clock tree with
``except`` empty. ``equiv`` and ``rtl`` passed against the patched synthesis and RTL, and the
equivalence checker proved the routed netlist equal to the patched RTL in 11 s. The patched bench
passed on the RTL and the routed netlist, at 512 cycles a batch with 100% of lines and branches
and 26 of 30 mutants caught (19 of 20 in control). Scan shift passed with the base's chain
record unchanged, and so did the four-state run. The abstract is the base's, pin for pin.

Timing of the touched paths (sign-off, func, slack in ps):

========================================  =============  ============  ============  ============
Endpoint                                  SS before      SS after      FF before     FF after
========================================  =============  ============  ============  ============
``u_regs.read_data[0]/D``, setup          +473.7         +420.7        +712.7        +688.0
``u_regs.read_data[2]/D``, setup          +473.8         +419.8        +715.6        +688.9
``u_regs.read_data[0]/D``, hold           +106.6         +127.5        +48.5         +59.2
``u_regs.read_data[2]/D``, hold           +85.4          +87.1         +38.2         +42.0
flag (``spare_regs39_sdfhx1_1/D``), setup  not timed      +269.9        not timed     +572.8
flag, hold                                not timed      +86.9         not timed     +34.4
========================================  =============  ============  ============  ============

``scripts/timing_diff.py`` found 806 endpoints at SS that moved by more than 1 ps, by the rerouted
nets' coupling and load. The worst of them after the change is at +40.5 ps, and the worst
slack of the block did not move.

Masks
-----

``scripts/mask_diff.py`` compared the base's and the ECO's final DEFs:

.. code-block:: text

   nets whose wires or vias changed: 33
     M1: 33 nets   V1: 33 nets   M2: 33 nets   V2: 33 nets   M3: 33 nets
     V3: 23 nets   M4: 23 nets   V4: 13 nets   M5: 13 nets   V5: 4 nets
     M6: 4 nets    V6: 2 nets    M7: 2 nets
   layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

A fix like this one would cut the masks M1 to M7 and V1 to V6: every touched net needs M1 and V1
at its pins, and four nets were routed up to M6 and M7. A trial in a scratch folder routed the
same connection with the signal layers held to M2 to M4. It routed clean in 6 s, and still
changed shapes on M5 to M7 on three nets, which the patch reads and which had long routes on
those layers before: the reset copy (``net3531``), the write strobe (``_25257_``) and
``row_nonfinite`` (``_09024_``). The incremental route removes a touched net's whole wire and
routes it again, so a net that gains a load loses its old upper-layer shapes too. Keeping them
needs the held nets spliced into the DEF as special wires, which was not tried, so the fewest
masks that this fix allows is not known. The trial was not adopted.

Failed on the way
-----------------

* The patch first mapped the comparison's whole cone, 20 gates (fixed by the product terms).
* The greedy product search took the rare decode without the flag three times. SAT refuted each.
* The first route lost up to 72 ps on the reset tree (fixed by reading the nearest buffer copy).
* ``eco-verify`` first reported the new register missing, since the spare flop holds it under its
  own name. It now follows the plan's flop lines.
* The equivalence checker had not ended its search after 720 s of 1,800 s on the netlist as
  routed, with the spare flop under its own name, and was stopped. Named as the register in the
  checker's copy of the netlist, it passed in 11 s.
