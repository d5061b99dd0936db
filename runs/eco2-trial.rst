eco2-trial: the edit, its proof and its route on release 1.3's layout
======================================================================

The first pass of metal-only ECO 2 at commit 35d1055, on the build folder that held release 1.3's layout, rebuilt from its commit (DEF md5 ``634e5bf411b24b161c73a39181ad51df``, as released).
It was run to choose the spares, the taps and the layers, and to measure the figures from which the ECO's frozen table and goals are set.

What was run: ``make eco2-edit eco2-equiv eco2-layout eco2-endpoints``, then ``make eco2-spare-list check-eco2-spares eco2-windows eco2-mask-xor eco2-image`` and ``signoff run signoff/mtr_l4_eco2.toml --only frozen``.
The edit took 2 s, the proof 34 s, the route 20 s (1 s of it in the detailed router) and the endpoint report 40 s, on four threads.

.. image:: eco2-trial.png

The picture shows lanes 0 to 3 from west to east, each around its five spares (at the foot of each picture) with their eleven nets highlighted.
It was made by ``make eco2-image`` and joined with ``convert LANE0 LANE1 LANE2 LANE3 -gravity south +append +repage -colors 64``.

Spares
------

Each lane took the group of its own column nearest the middle of the six registers that it joins (``ac_aware``, ``up_color[1]``, ``m2_color[1:0]``, ``ac_color[1:0]``).

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Lane
     - Group
     - Spares and connections (pin = net after the edit)
   * - 0
     - ``l0g0``
     - ``spare_l0g0_invx2_0`` A=net7340 Y=eco2_l0_aware_n; ``spare_l0g0_oai21x1_0`` A1=net6988 A2=_04721_ B=eco2_l0_aware_n Y=eco2_l0_ac_aware_d; ``spare_l0g0_nor2x1_0`` A=net5549 B=net3321 Y=eco2_l0_exempt; ``spare_l0g0_invx2_1`` A=_07596_ Y=eco2_l0_result_n; ``spare_l0g0_nor2x1_1`` A=eco2_l0_exempt B=eco2_l0_result_n Y=eco2_l0_up_color1_d
   * - 1
     - ``l1g0``
     - ``spare_l1g0_invx2_0`` A=net7210; ``spare_l1g0_oai21x1_0`` A1=_04718_ A2=_04717_; ``spare_l1g0_nor2x1_0`` A=net5631 B=_04739_; ``spare_l1g0_invx2_1`` A=_07676_; ``spare_l1g0_nor2x1_1``, joined as in lane 0
   * - 2
     - ``l2g1``
     - ``spare_l2g1_invx2_0`` A=net7058; ``spare_l2g1_oai21x1_0`` A1=_04720_ A2=net5479; ``spare_l2g1_nor2x1_0`` A=_04738_ B=net6097; ``spare_l2g1_invx2_1`` A=_07843_; ``spare_l2g1_nor2x1_1``, joined as in lane 0
   * - 3
     - ``l3g0``
     - ``spare_l3g0_invx2_0`` A=net6098; ``spare_l3g0_oai21x1_0`` A1=_04724_ A2=_04723_; ``spare_l3g0_nor2x1_0`` A=_04736_ B=_04735_; ``spare_l3g0_invx2_1`` A=_07858_; ``spare_l3g0_nor2x1_1``, joined as in lane 0

That is 20 spares and 56 pins. The groups lie 10.2, 10.7, 12.0 and 13.3 um from the middle of their lanes' registers.
Six of the 16 register taps (net6988, net3321, net5549, net5631, net5479 and net6097) are outputs of hold buffers on the scan path behind a register's QN, which the edit took where the QN net itself has wire above M4 or lies further from the group. The other ``net*`` inputs are the old data nets of ``ac_aware``.
Every one of the 12 tie nets that the spares left kept three to five spare inputs, so no tie cell lost its last load, and sign-off's structure check reported nothing on them.

Proof
-----

``make eco2-equiv`` proved the edited netlist equal to the patched RTL before routing, in two steps: the RTL against its synthesis, then that synthesis against the edited netlist. Both were equivalent, with ``scan_en`` held at 0, in 34 s.
``make check-eco2-proof-fault`` runs the same edit on release 1.3's placed layout, where the proof passes, and an edit that clears ``up_color[1]`` from ``m2_color`` in place of ``ac_color``, where the second step fails as not equivalent.

Layers
------

The first route took up every touched net and routed it again on M2 to M4 with the layer range set before global routing.
Eight of the touched nets had wire above M4 in release 1.3, among them four QN nets of ``ac_color``, and their M5 to M7 wire went, so M7 and V6 would have changed as well.
A second try kept the wire of the touched logic nets and let the router mend them. It kept their old wire, but put each new branch on M5 and M6 (as far up as M7 in one variant), because a net that keeps its wire is mended and not planned again, and the layer range of a net makes the router take up its whole wire.
The edit now takes a register's value from its QN net or from a hold buffer behind it, whichever lies nearest the group with no wire above M4, and the route takes up every touched net and routes it again on M2 to M4.

Five touched nets still had wire above M4: the data nets of ``up_color[1]`` in all four lanes (``_07596_``, ``_07676_``, ``_07843_``, ``_07858_``), which reach their flops on M5 and must leave them, and ``_04736_`` (lane 3's ``ac_color[1]`` QN), which has no buffer behind it.
Their M5 wire, with a short M6 jog on each of the two first, is gone, and nothing is added above M4.

::

    ECO: 56 nets to route again on M2-M4, 5 of them with wire above: _04736_ _07596_ _07676_ _07843_ _07858_
    router violations: 0
    antenna violations: 0
    wiring faults: 0

``make eco2-mask-xor`` (per-layer XOR of the two GDS files, 42 s) lists the masks to re-cut::

    differs 20/0 (M2 drawing): interconnect, 219 shapes, 1.6525 um2
    differs 21/0 (V1 drawing): interconnect, 112 shapes, 0.0363 um2
    differs 25/0 (V2 drawing): interconnect, 316 shapes, 0.1024 um2
    differs 30/0 (M3 drawing): interconnect, 232 shapes, 5.4873 um2
    differs 35/0 (V3 drawing): interconnect, 174 shapes, 0.0752 um2
    differs 40/0 (M4 drawing): interconnect, 93 shapes, 3.9327 um2
    differs 45/0 (V4 drawing): interconnect, 15 shapes, 0.0086 um2
    differs 50/0 (M5 drawing): interconnect, 9 shapes, 2.2200 um2
    differs 55/0 (V5 drawing): interconnect, 4 shapes, 0.0031 um2
    differs 60/0 (M6 drawing): interconnect, 2 shapes, 0.0137 um2
    PASS: 10 of 35 layers differ, all in the router's stack

M1, V0, the cells' layers, M7 and V6 are the same as release 1.3's.
``make check-eco2-xor-fault`` shows the XOR failing on a copy of release 1.3's GDS with one INVx1 a site east (``FAIL base layer 7/0 (Gate drawing) differs``) and on the first half of that GDS.

Frozen check and goals
----------------------

``signoff run signoff/mtr_l4_eco2.toml --only frozen`` with ``layers = ["M7", "V6"]`` and the base layers, ports, pins, pin order, outline and clock tree kept::

    PASS  frozen       8 of 8 items passed, 67 s
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 57

.. list-table::
   :header-rows: 1

   * - Frozen check figure
     - Run eco2-trial
     - Goal set from it
   * - Cells added, removed, moved, resized
     - 0
     - 0
   * - Nets rerouted
     - 57
     - at most 70

The 57 nets are the 56 that the edit touched (20 new, 24 logic nets, 12 tie nets) and one neighbour, ``_08667_``, which the router moved.
The margin of 13 is about a fifth, for the neighbours that another route of the same nets may move.

Edited endpoints
----------------

``make eco2-endpoints``, each mode and corner in a session of its own, with the flow's extraction (worst of the eight pins, in ps)::

    hold func fast: worst 13.3 ps after the edit (24.0 before) at g_lane[2].u_lane.ac_aware$_DFF_P_/D
    hold func typical: worst 21.9 ps after the edit (36.7 before) at g_lane[2].u_lane.ac_aware$_DFF_P_/D
    hold func slow: worst 38.3 ps after the edit (60.9 before) at g_lane[2].u_lane.ac_aware$_DFF_P_/D
    setup func slow: worst 722.5 ps after the edit (760.3 before) at g_lane[3].u_lane.up_color[1]$_SDFF_PP1_/D
    PASS: 96 endpoint checks in build/l4_eco2/endpoints/endpoints.tsv, 0 failures

The shift mode gives the same hold figures, and setup 9,435.5 ps or more.
Hold at FF in the functional mode, pin by pin:

.. list-table::
   :header-rows: 1

   * - Lane
     - ``ac_aware`` before
     - ``ac_aware`` after
     - ``up_color[1]`` before
     - ``up_color[1]`` after
   * - 0
     - 23.0
     - 24.1
     - 43.7
     - 45.4
   * - 1
     - 21.7
     - 27.9
     - 34.8
     - 30.2
   * - 2
     - 24.0
     - 13.3
     - 44.5
     - 40.7
   * - 3
     - 19.4
     - 31.0
     - 51.5
     - 42.6

Lane 2's ``ac_aware`` is worst because ``m2_color[1]`` reaches its OAI21 straight from the QN net, 6.8 um away, one gate from the flop.
Every pin keeps more than 10 ps at every corner in both modes, so no spare buffer was spent on hold.
The largest setup loss is 70.6 ps at SS, at lane 3's ``ac_aware``, which keeps 995.2 ps.
``make check-eco2-endpoints-fault`` shows the check failing on a table with one hold slack at 9.9 ps and on one without lane 3's rows.

DRC windows
-----------

``make eco2-windows`` compares the two routed DEFs segment by segment and lists the 10 um windows of sign-off's grid that hold changed wiring (a changed segment, via or patch grown by 0.3 um)::

    layers with changed segments: M2 258, M3 288, M4 100, M5 10, M6 2
    windows with changed wiring: 24 of 117: c0l2 c0l3 c0l4 c1l2 c1l3 c1l4 c4l2 c4l3 c5l2 c5l3 c7l1 c7l2 c7l4 c8l1 c8l2 c8l3 c8l4 c9l3 c10l2 c10l3 c10l4 c11l2 c11l3 c11l4

These are the windows that seeded DRC draws must read before release 1.4. No draw has been matched against them yet.

Spare list
----------

``make eco2-spare-list check-eco2-spares`` writes the ECO's spare list (release 1.3's with a column of connections) and checks the ECO's DEF against it::

    ECO spare list: 260 cells, 200 spares of which 20 used (56 pins), 60 tie cells
    PASS: the ECO's spare cells agree with its list

``make check-eco2-spares-fault-eco`` shows the check failing on a copy of the ECO's DEF with ``spare_l0g0_invx2_0``'s output taken off its net and on one with the unused ``spare_l0g0_aoi21x1_0`` joined to a logic net.
