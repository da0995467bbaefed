Run 031: output drivers and ID 0x45474304 by metal only on release 1.4
=======================================================================

Release 1.5 was made as a second metal-only ECO, on the final database of release 1.4 (the
flag, run 029) as make rebuilds it: ``make signoff VARIANT=spare ECO=ports``, sign-off
configuration ``signoff/egc_spare_ports.toml``. Two changes go in. Every output port gets a
driver of its own, and the ID reads 0x45474304. The route keeps every wire that still serves its
pins. The rebuilt flag database is byte for byte run 029's (final DEF SHA-256 0a619597...).

It passed with 30 checks, the frozen check among them with the held layers, and the record of
16 figures was written.

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  rtl          6 of 6 items passed, 257 s
   PASS  drc          3 of 3 items passed, 532 s
   PASS  ir           2 of 2 items passed, 551 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS egc_spare_ports: 30 passed; not applicable: antenna, levels, faults, record

===============================  =======================  =========================
Figure                           Release 1.4 (run 029)    Release 1.5 (run 031)
===============================  =======================  =========================
Setup at SS, func and shift      +36.2 ps, +242.5 ps      +36.2 ps, +241.9 ps
Hold at FF                       +10.8 ps                 +10.8 ps
Static IR drop, VDD and VSS      1.54%, 1.49%             1.54%, 1.49%
Power at TT, the layout's bench  57.45 mW                 57.45 mW
Power at TT, the base's bench    58.0959 mW               58.0958 mW (base 58.0958)
Cells added, removed, resized,   0, 0, 0, 0               0, 0, 0, 0
moved
Nets rerouted (goal)             33 (62)                  44 (88)
Router violations, DRC, LVS      0, pass, pass            0, pass, pass
Port-register skew               14.9 ps                  14.9 ps
===============================  =======================  =========================

Before the sign-off, the routed netlist matched the stacked synthesis on 4,096 random draws
(``eco_verify``), the equivalence checker proved it equal to the stacked RTL, the scan shift
matched the base's chain record on all 8 chains and the four-state reset run passed. The rebuilt
release 1.4 database is run 029's byte for byte, and two builds of the revision gave the same
final DEF (SHA-256 466e6595...).

Output drivers
--------------

``scripts/port_nets_check.py`` on the flag's final DEF fails on 13 outputs, as in run 028:

.. code-block:: text

   port_nets_check: FAIL: 441 ports (206 outputs) on 441 nets of 47051; 0 nets reaching two or
   more ports, 13 output ports whose driver also drives other pins, ...

The connection stage (``flow/spare_connect.tcl`` with ``ECO_PORT_DRIVERS``) moves each other
load of an output's net onto the net ahead of its port buffer: 19 loads of 13 outputs. No cell is
added. The wires follow in ``scripts/wire_splice.py``, which reads the connection stage's DEF
(new pins, old wires). For each touched net it keeps the paths that join the net's own pins. A
branch that reaches a pin now on another net is cut where it leaves them, and on a port net the
branch goes whole to the input net, less the path that touched the kept wiring and any via left
hanging by that cut. A jog on M2 to M4 (straight, one bend or two vias) then joins the branch to
the input net where both meet the port buffer. It runs on the layers' tracks, keeps clear of
every other net's shapes and of every cut on its own layer by 34 nm, and stacks on no cut of the
layers next to it; a branch wire that the jog meets short of its end is cut back to it. Where
the buffer's surroundings leave no room, the jog may join the two nets where they run side by
side, if the part of the branch that it leaves hanging has no shape on a held layer; that part
is left out. The router (``flow/eco_splice.tcl``) takes only the nets still open. Its global
route is held below the held layers, and for its detailed route the free space of the held
layers within 4 um of those nets' pins is blocked, 110 nm clear of every metal shape and 80 nm
of every cut, and the blockages go again before the database is saved.

.. code-block:: text

   port drivers: 19 loads of 13 output ports moved ahead of their port buffers
   wire_splice: scan_out[5] joins port_net3467 away from its buffer, 3 paths of its branch left out
   wire_splice: no jog found for scan_out[2] (_07640_ to net3549); the router joins it
   wire_splice: out_batch_end joins port_net3288 away from its buffer, 0 paths of its branch left out
   wire_splice: 3 branch wires cut back to their jogs
   wire_splice: 35907 blockages on the held layers around 13 open nets
   wire_splice: 44 touched nets, 22 spliced, 82 paths cut, 258 paths moved onto 13 input nets,
   12 jogs drawn, 35 wires rebuilt, 13 nets left open for the router

Slack through each moved load and at each port, before (run 029's layout) and after, from
``flow/pin_slack.tcl`` on the final parasitics (setup at SS, hold at FF, ps). Shift mode gives
the same hold figures, and setup figures above 5,500 ps on every row.

.. list-table::
   :header-rows: 1

   * - Output, what moved
     - Pin
     - Setup SS func
     - Hold FF func
     - Setup SS shift
   * - ``cfg_ack``, 2 loads onto ``port_net3033``
     - port
     - +2030.1 to +2020.2
     - +42.5 to +45.6
     - +8030.1 to +8020.2
   * - 
     - ``_62156_/A1``
     - +3771.7 to +3804.1
     - +65.7 to +50.7
     - +9771.7 to +9804.1
   * - 
     - ``_40011_/C``
     - +3620.1 to +3651.4
     - +82.7 to +67.6
     - +9620.1 to +9651.4
   * - ``out_batch_end``, 1 load onto ``port_net3288``
     - port
     - +257.8 to +242.1
     - +48.4 to +53.8
     - +9316.8 to +9301.1
   * - 
     - ``_62364_/B1``
     - +672.9 to +717.0
     - +72.6 to +52.3
     - +9731.9 to +9776.0
   * - ``out_beat[0]``, 2 loads onto ``port_net3289``
     - port
     - +241.0 to +233.0
     - +55.6 to +58.4
     - +9300.0 to +9292.0
   * - 
     - ``_62153_/D``
     - +490.6 to +542.9
     - +133.5 to +109.5
     - +9549.6 to +9601.9
   * - 
     - ``_40244_/B1``
     - +655.3 to +709.1
     - +80.0 to +56.6
     - +9714.3 to +9768.1
   * - ``out_beat[1]``, 2 loads onto ``port_net3290``
     - port
     - +255.9 to +240.0
     - +49.2 to +54.6
     - +9314.9 to +9299.0
   * - 
     - ``_62153_/C``
     - +505.6 to +549.9
     - +125.8 to +105.1
     - +9564.6 to +9608.9
   * - 
     - ``_40245_/B1``
     - +669.5 to +714.0
     - +73.7 to +53.3
     - +9728.5 to +9773.0
   * - ``out_valid``, 2 loads onto ``port_net3452``
     - port
     - +248.5 to +228.2
     - +52.1 to +59.2
     - +9307.5 to +9287.2
   * - 
     - ``_62153_/E``
     - +497.1 to +537.8
     - +132.8 to +113.6
     - +9556.1 to +9596.8
   * - 
     - ``_40028_/A1``
     - +408.1 to +449.1
     - +113.0 to +94.1
     - +9467.1 to +9508.1
   * - ``scan_out[0]``, 1 load onto ``net3548``
     - port
     - +140.7 to +138.8
     - +126.3 to +132.4
     - +5575.7 to +5573.8
   * - 
     - ``load_slew3550/A``
     - +215.5 to +260.2
     - +195.8 to +185.5
     - +9274.5 to +9319.2
   * - ``scan_out[1]``, 1 load onto ``net3556``
     - port
     - +292.6 to +281.8
     - +67.6 to +78.7
     - +5727.6 to +5716.8
   * - 
     - ``_45991_/A``
     - +76.8 to +103.7
     - +121.3 to +115.1
     - +9135.8 to +9162.7
   * - ``scan_out[2]``, 1 load onto ``net3549``
     - port
     - +341.6 to +339.6
     - +58.1 to +60.2
     - +5776.6 to +5774.6
   * - 
     - ``rebuffer3705/A``
     - +111.9 to +152.4
     - +138.2 to +124.0
     - +9170.9 to +9211.4
   * - ``scan_out[3]``, 1 load onto ``port_net3465``
     - port
     - +298.6 to +268.7
     - +67.1 to +80.6
     - +5733.6 to +5703.7
   * - 
     - ``rebuffer3620/A``
     - +144.5 to +135.0
     - +181.4 to +181.6
     - +9203.5 to +9194.0
   * - ``scan_out[4]``, 1 load onto ``net3550``
     - port
     - +299.5 to +288.7
     - +64.1 to +76.4
     - +5734.5 to +5723.7
   * - 
     - ``_37846_/A1``
     - +352.5 to +387.2
     - +140.7 to +130.0
     - +9411.5 to +9446.2
   * - ``scan_out[5]``, 2 loads onto ``port_net3467``
     - port
     - +366.7 to +368.6
     - +27.5 to +27.3
     - +5801.7 to +5803.6
   * - 
     - ``_52213_/B3``
     - +648.5 to +694.5
     - +65.0 to +43.6
     - +9707.5 to +9753.5
   * - 
     - ``_52213_/B2``
     - +647.8 to +693.2
     - +64.1 to +42.6
     - +9706.8 to +9752.2
   * - ``scan_out[6]``, 2 loads onto ``port_net3468``
     - port
     - +324.4 to +294.8
     - +47.2 to +60.6
     - +5759.4 to +5729.8
   * - 
     - ``u_acc._5828_/C1``
     - +507.2 to +512.8
     - +97.0 to +90.6
     - +9566.2 to +9571.8
   * - 
     - ``u_acc._4631_/B1``
     - +456.0 to +467.5
     - +112.9 to +106.1
     - +9515.0 to +9526.5
   * - ``scan_out[7]``, 1 load onto ``port_net3469``
     - port
     - +3488.9 to +3483.4
     - +39.4 to +41.6
     - +5864.9 to +5859.4
   * - 
     - ``_36744_/A``
     - +2011.9 to +2045.8
     - +62.2 to +46.3
     - +8011.9 to +8045.8

Every moved load but one gains setup (up to 54 ps; ``rebuffer3620/A`` loses 9.5 ps) and loses
hold, 24 ps at most, down to +42.6 ps, so no spare HB1 or BUF was needed. The ports' own paths
move by -30 to +2 ps of setup, since the input nets now carry the moved loads, and gain up to
13.5 ps of hold. ``scripts/port_nets_check.py`` passes on
the revision's final DEF:

.. code-block:: text

   port_nets_check: ok: 441 ports (206 outputs) on 441 nets of 47055; 0 nets reaching two or more
   ports, 0 output ports whose driver also drives other pins, ...

``make liberty-compare`` on the revision's views puts every output port inside 5 ps of flat
timing in all four runs; ``cfg_rdata[20]``, 287 ps off on release 1.4, is among them. What
stays outside is the listed classes: the reset ports' setup (+60 to +256 ps), their hold and
``scan_en``, untimed in both tops, and the clock insertion delays (5.4 to 15.0 ps).

.. code-block:: text

   run           paths  untimed  worst difference                   worst inside  outside
   func_slow       878        4  +256.37 (core_rst_n setup)                 4.82        9
   func_fast       878        4  +157.99 (core_rst_n setup)                 4.21        6

ID by spares
------------

ID 0x45474303 to 0x45474304 changes bits 0, 1 and 2. ``scripts/spare_map.py revise`` reads
release 1.4's proved term for bit 0, which is the read of the ID word, since that release
changed nothing else on that register bit:

.. code-block:: text

   revise: ID 0x45474303 -> 0x45474304, bits 0, 1, 2 change
   revise: ID read term from the earlier revision's bit 0: base:_51616_/Y & base:u_cfg.access_write$_DFF_P_/QN
   revise: u_regs.read_data[0]$_DFF_P_/D = old & ~ (base:_51616_/Y & base:u_cfg.access_write$_DFF_P_/QN)
   revise: u_regs.read_data[1]$_DFF_P_/D = old & ~ (base:_51616_/Y & base:u_cfg.access_write$_DFF_P_/QN)
   revise: u_regs.read_data[2]$_DFF_P_/D = old | (base:_51616_/Y & base:u_cfg.access_write$_DFF_P_/QN)

Bit 0's term could be taken back by tying one input of release 1.4's AOI21 low
(``--take-back``). A first build did that, but the wire from ``_51616_`` to that pin runs on M5,
and cutting it changed M5 and V4, which this revision holds. So bit 0 is ANDed out like bit 1,
and release 1.4's gate stays as it is. Synthesis mapped the three terms onto the spare types
alone, with the ID read made once as a NAND2 and shared, and each gate went to the nearest free
spare:

==========================  =======================  =========  ============
Patch cell                  Spare                    Type       Farthest pin
==========================  =======================  =========  ============
not (ID read)               spare_cfg44_nand2x1_1    NAND2x1    5.1 um
bit 1, old and not read     spare_cfg44_nand2x1_2    NAND2x1    1.8 um
bit 1, inverter             spare_regs40_invx1_2     INVx1      9.3 um
bit 0, old and not read     spare_regs40_nand2x1_2   NAND2x1    9.8 um
bit 0, inverter             spare_regs39_invx1_1     INVx1      1.8 um
bit 2, inverter of old      spare_cfg44_invx1_1      INVx1      1.7 um
bit 2, old or read          spare_grid03_nand2x1_1   NAND2x1    9.2 um
==========================  =======================  =========  ============

The terms join on the decode side of the read mux, at the read data register's D pins, as in
release 1.4. That the product equals the ID read for bits 0 to 2 is not proved by the revise
step. It rests on the sign-off's equivalence checks and the equivalence checker's run on the
routed netlist, which all passed (see below).

``read_data[1]`` was the register block's closest endpoint at SS on release 1.4 (+98.5 ps, from
``u_park.map1[8]`` through the read mux). Its new NAND2 and inverter take 54 ps of it, and it stays the block's closest register block
endpoint:

==================  =====================  =====================
Endpoint at SS      Release 1.4 (run 029)  Release 1.5 (run 031)
==================  =====================  =====================
``read_data[0]/D``  +420.7 ps              +365.9 ps
``read_data[1]/D``  +98.5 ps               +44.6 ps
``read_data[2]/D``  +419.8 ps              +366.2 ps
==================  =====================  =====================


Masks
-----

``scripts/mask_diff.py`` now also compares each layer's shapes whatever their nets, since a wire
that moves from one net to another without moving cuts no mask; 37 nets took over shapes of
another net unmoved (the 13 branches and their input nets). Beside run 029's 13 masks (M1 to M7
and V1 to V6 for 33 nets), this revision changed 7:

=======  ==================================================================================
Mask     Nets that drew or lost shapes on it
=======  ==================================================================================
M1, V1   the ID's spare pins and nets, the tie nets, ``port_net3465`` (19 nets)
M2       the same, the jogs on M2 and the cut ends of the port nets (30 nets)
V2       26 of those nets
M3       the 13 port nets' cuts and jogs, their input nets, the ID nets (40 nets)
V3, M4   24 of those nets
V4 to V6 none
M5 to M7 none
=======  ==================================================================================

The comparison's own list (``scripts/mask_diff.py`` on run 029's and this run's final DEFs):

.. code-block:: text

   masks whose shapes changed, with the nets that drew or lost them:
   M1: _08933_ _25416_ _25423_ eco_flag_q_1 eco_flag_q_2 eco_ports_01 eco_ports_02 eco_ports_03
       eco_ports_04 eco_ports_q_0 eco_ports_q_1 eco_ports_q_2 port_net3465 spare_cfg44_high
       spare_cfg44_low spare_grid03_high spare_regs39_low spare_regs40_high spare_regs40_low
   V1: _08933_ _25416_ _25423_ eco_flag_q_1 eco_flag_q_2 eco_ports_01 eco_ports_02 eco_ports_03
       eco_ports_04 eco_ports_q_0 eco_ports_q_1 eco_ports_q_2 port_net3465 spare_cfg44_high
       spare_cfg44_low spare_grid03_high spare_regs39_low spare_regs40_high spare_regs40_low
   M2: _06285_ _06632_ _08933_ _25416_ _25423_ cfg_ack eco_flag_q_1 eco_flag_q_2 eco_ports_01
       eco_ports_02 eco_ports_03 eco_ports_04 eco_ports_q_0 eco_ports_q_1 eco_ports_q_2
       out_batch_end out_beat[0] out_beat[1] out_valid port_net3033 port_net3452 port_net3465
       port_net3467 port_net3469 spare_cfg44_high spare_cfg44_low spare_grid03_high
       spare_regs39_low spare_regs40_high spare_regs40_low
   V2: _06285_ _06632_ _08933_ _25416_ _25423_ cfg_ack eco_flag_q_1 eco_flag_q_2 eco_ports_01
       eco_ports_02 eco_ports_03 eco_ports_04 eco_ports_q_0 eco_ports_q_1 eco_ports_q_2
       out_batch_end out_beat[0] out_beat[1] port_net3033 port_net3452 port_net3465
       port_net3467 port_net3469 spare_cfg44_high spare_grid03_high spare_regs40_high
   M3: _01898_ _02390_ _03612_ _04898_ _06285_ _06632_ _07640_ _08933_ _25416_ _25423_ cfg_ack
       eco_flag_q_1 eco_flag_q_2 eco_ports_01 eco_ports_02 eco_ports_03 eco_ports_04
       eco_ports_q_0 eco_ports_q_1 eco_ports_q_2 net3548 net3549 net3550 net3556 out_batch_end
       out_beat[0] out_beat[1] port_net3033 port_net3288 port_net3289 port_net3290 port_net3452
       port_net3465 port_net3467 port_net3468 port_net3469 spare_cfg44_high spare_grid03_high
       spare_regs40_high u_acc._1406_
   V3: _02390_ _03612_ _04898_ _06632_ _07640_ _25416_ eco_flag_q_1 eco_ports_01 eco_ports_02
       eco_ports_04 eco_ports_q_0 eco_ports_q_1 eco_ports_q_2 net3548 net3549 net3550 net3556
       port_net3288 port_net3289 port_net3290 port_net3468 spare_cfg44_high spare_regs40_high
       u_acc._1406_
   M4: _02390_ _03612_ _04898_ _06632_ _07640_ _25416_ eco_flag_q_1 eco_ports_01 eco_ports_02
       eco_ports_04 eco_ports_q_0 eco_ports_q_1 eco_ports_q_2 net3548 net3549 net3550 net3556
       port_net3288 port_net3289 port_net3290 port_net3468 spare_cfg44_high spare_regs40_high
       u_acc._1406_
   masks changed: M1 V1 M2 V2 M3 V3 M4

``[frozen].layers`` held M5 to M7 and V4 to V6 from before the route (``scripts/spare_frozen.py
--layers`` from the Makefile's list), and all six held. No floating metal is left: every cut
path was removed, and the part of a branch that an away join leaves hanging was taken out with
it (3 paths on M2 to M4 for ``scan_out[5]``).

``make frozen-fault`` moves one M6 wire of a net that the revision did not touch by one track in
a copy of the final DEF, and the frozen check fails on it:

.. code-block:: text

   moved: - _00055_       NEW M6 ( 191184 102528 ) ( 191280 * )
   fail layer/M6: 1 changes: _00055_ (wire new at 191.184 102.592)
   frozen-fault: the held layers' check failed on the moved M6 wire, as it must

On the revision's own DEF the check passes (see the sign-off above); on the moved copy only the
moved wire fails it.

The touched nets over the layout, with the spares that the revision took in red, are drawn in
``runs/eco_spare_ports_cells.png``.

Failed on the way
-----------------

* The first route let the router join each moved branch. It joined ``scan_out[4]``'s at the
  input net's own M7 trunk near the core and dropped the rest of the branch, changing M6 and M7.
  The jogs beside the buffer came from this.
* With the global route's layers set to M2 to M4 for the whole session, the detailed route took
  M4 as its top layer and began routing 6,984 nets anew (77,355 violations). It was stopped, and
  the flow's layers are set again before the detailed route.
* Holding the global route low and routing the open nets first without timing (which the
  router describes as keeping to the guides' layers) still put the ID nets on M5 and M6, joined
  to the nearest wire of their nets. The blockages of the held layers' free space stopped that.
  Blockages in 0.24 um tiles with a 60 nm gap (and a bug that missed long wires crossing a
  window) gave 1,220 violations and reroutes of clock nets; exact free space with a 44 nm gap
  gave 14,042. At 110 nm (metal) and 80 nm (cuts) the router starts with one violation.
* Release 1.4's bit 0 term was first tied back; the cut wire to that pin ran on M5 (see ID by
  spares).
* Jogs checked only against other nets put two new cuts 36 and 48 nm from cuts of their own net,
  and a cut stacked on a VIA45 of the input net; the router took both apart through M5. Line-end
  clearances of 40 nm on M3 left ``scan_out[3]`` and ``scan_out[6]`` without a jog, and the
  router's join of those branches then moved clock wires on M5 to M7, so they were not kept.
* Splicing the wires inside the incremental session made the global route drop parts of two
  input nets' wires; the splice now comes before the session opens.
* The Makefile first exported the connection stage's settings, and the recursive build of
  release 1.4's stages in the same make run took them, moving release 1.4's port loads too.
  That build was deleted, the settings are now the stage's own (``private export``), and the
  connection stage's key names them. Release 1.4's stages were built again: its final DEF is run
  029's byte for byte (0a619597...).

* A first complete build (commit d2e6372) ended SIGNOFF OPEN: M5 and V4 changed on two nets.
  The router's own check on the spliced wires before routing (``detailed_route -check_only``)
  showed why. ``out_batch_end``'s jog ran on M2 off the layer's tracks (RightWayOnGridOnly), and
  the router, mending it, laid part of the branch anew and dropped its M5 stair at x 190.08 um.
  The branch wire of ``scan_out[1]`` ran 108 nm past its jog (a dead end), and the router laid
  ``net3556`` anew there and drew a new M5 patch on one of its via stacks, 60 um away. Jogs now
  keep to the tracks, and a branch wire is cut back to its jog. The held layers then held.

What was not done: DRC under other router seeds. The router's check on the spliced wires still
reports small faults that it then mends below M5 (minimum area of cut ends, line ends beside two
jogs), which the splice does not avoid by itself.
