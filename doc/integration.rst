Barrhead-MTR integration notes
==============================

The chip places 32 copies of Barrhead-MTR's four-lane derivative for its 128 ports, each copy beside the match stage of four 400G ports: release 1.3, and release 1.4, which is release 1.3 with metal-only ECO 2.
A copy is a hard block on the stack cut to M7, 125.064 x 85.320 um, with all signal pins on its south edge, facing the match stages of its four ports.
The next section, "Release 1.3: the four-lane derivative", gives that copy: its views, pins, power, spare cells and hold, with figures from run release-1.3. The section after it, "Release 1.4: ECO 2 on the copies", gives what release 1.4 changes and what a top that holds release 1.3 must take again, and "Release 1.5: power recovery on the copies" what the base-layer revision for power changes against release 1.4.
The ports and registers are specified in the interface note.

Releases 1.0 to 1.2 have five lanes, 139.428 x 93.960 um a copy, and 26 copies of them would cover the 128 ports with two lanes of the last one unused ("Lane count").
The sections after the derivative's, from "Views of release 1.0" on, give release 1.0's block, with figures from the released layout (release 1.0, run release-1.0) and from the views built from it in that run; the layout is the same as that of run signoff-3.
What they say of clocks, port budgets, resets, the time base, the idle-cycle rule, the stack and scan holds for the four-lane copy too, except where the derivative's section says otherwise.
Release 1.2 runs the five-lane block at 1 GHz in the same outline and pins, and the section "Release 1.2: speed grade at 1 GHz" gives where it differs.

Release 1.3: the four-lane derivative
-------------------------------------

Release 1.3 (level ``mtr_l4``) is release 1.1's function with four lanes, laid out in an outline of its own (plan, "Release 1.3: the four-lane derivative").
The chip places 32 copies, each beside the match stage of four 400G ports, so every lane is fed and the tie-off rule of "Lane count" does not apply.
Clocks, port budgets, resets, the time base, the idle-cycle rule, the stack and scan shift are as given below for release 1.0, with the chain order of the derivative's routed netlist.
Its eight scan chains hold 684 flops each (5,472 in all), and chains 3 and 4 pass from the ``clk`` tree to the ``axi_clk`` tree through a lockup latch each, two in all.
Figures in this section come from run release-1.3 and the views built in it, unless a row names another run.

Area
~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Four-lane copies (release 1.3)
     - Five-lane copies (releases 1.0 to 1.2)
   * - Outline of a copy
     - 125.064 x 85.320 um
     - 139.428 x 93.960 um
   * - Area of a copy
     - 10,670.5 um2
     - 13,101 um2
   * - Copies for 128 ports
     - 32
     - 26, two lanes of the last unused
   * - Total area
     - 341,456 um2
     - 340,626 um2

Views
~~~~~

``make l4-views`` builds the derivative's views from its final layout into ``build/l4/views``, and ``make check-l4-views`` checks them.
The set is that of "Views of release 1.0", written by the same stages, with two files more.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``mtr.gds``
     - The GDS that sign-off read, with the eight register files as empty cells named ``fakeregfile_128x64``.
   * - ``mtr.lef``
     - Abstract: the outline, the 265 signal pins with their layers, VDD and VSS on the M7 straps, and obstructions over the whole block on M1 to M7.
   * - ``mtr_ss.lib``, ``mtr_tt.lib``, ``mtr_ff.lib``
     - Timing models of the functional mode, each written with only its own corner loaded and from constraints without a driving cell on the ports.
   * - ``mtr.v``, ``mtr_physical.v``
     - The routed netlist, without and with fillers, taps and supplies.
   * - ``mtr_ss.spef``, ``mtr_tt.spef``, ``mtr_ff.spef``
     - Parasitics of the routed block; the three files carry the same wires.
   * - ``mtr_func.sdc``, ``mtr_shift.sdc``
     - Standalone constraints of each mode, with the clock latencies resolved to numbers.
   * - ``mtr.def``
     - The routed DEF that sign-off read: every cell, spare and tie cell, wire and via. A metal-only ECO starts from it.
   * - ``mtr_spares.tsv``
     - The 260 spare and tie cells, written from the final database (see "Spare cells").

The checks are release 1.0's, run on these views: the LEF's pins against the layout (name, side, layer and position), the ports and directions of every view, each view read in a fresh session of the router shell, and a top that holds the block once as its model and once as the routed netlist with its parasitics, timed at SS and FF.
No arc of the models differs from flat timing by more than 1.02 ps (the fall delay to ``scan_out[0]`` at SS), against a limit of 5 ps.
Two checks are the derivative's own: hold inside the block timed from the views alone ("Hold"), and the spare list against the DEF's ``spare_*`` instances (cell, place, orientation, status and group of each).
Each check is shown failing once on a faulty view: a pin moved 0.24 um, an output turned into an input, a port that the netlist lacks, a net that the SPEF names otherwise, a setup arc 10 ps late, constraints with 30 ps more hold uncertainty, a spare list with one row left out and one with a spare a site east, and a SPEF read with one warning more than the spares explain.

The spare cells' outputs are open, so their 200 output pins have no net.
When the SPEF read check looks for the loads of drivers without parasitics, the timer warns once for each of those pins (STA-0106, "NULL stands for nothing").
The derivative's SPEF reads allow that warning and print each one as a note, and a further check holds their number to one for each spare output; any other warning still fails the read.

Pins
~~~~

From the released LEF: 265 signal pins on the south edge (y = 0), 133 on M5 (24 nm wide, 84 nm deep) and 132 on M7 (32 nm wide, 70 nm deep), alternately, in the lane-major order of "Pins": lanes 0 and 1, the shared group, then lanes 2 and 3.
Within a group the pins alternate 0.244 and 0.332 um apart (0.288 um on average), each on a track of its layer.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - First pin, x
     - Last pin, x
   * - Lane 0
     - 27
     - ``req_valid[0]``, 12.780 um
     - ``res_color[1]``, 20.268 um
   * - Lane 1
     - 27
     - ``req_valid[1]``, 32.272 um
     - ``res_color[3]``, 39.760 um
   * - Shared
     - 157
     - ``clk``, 40.092 um
     - ``scan_out[7]``, 85.020 um
   * - Lane 2
     - 27
     - ``req_valid[2]``, 85.264 um
     - ``res_color[5]``, 92.752 um
   * - Lane 3
     - 27
     - ``req_valid[3]``, 104.796 um
     - ``res_color[7]``, 112.284 um

``clk`` is at x = 40.092 um and ``axi_clk`` at x = 45.276 um, both on M5, with ``rst_n`` and ``axi_rst_n`` beside them on M7 at 40.336 and 45.520 um.
The positions are those of the floorplan of run l4-trial, and the exact shapes are in the LEF.

Power
~~~~~

The limits are those of release 1.0, a budget of 40 mW for the block and 21 mV of static drop on each rail, with each register file at its stated 1.5 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power of the bench's workload run at TT (four updates per cycle)
     - 21.25 mW, of which 12.01 mW in the eight register files
   * - Static drop, worst on VDD and on VSS
     - 7.98 mV (1.14%) on VDD and 9.48 mV (1.35%) on VSS, each at a clock leaf buffer

The feed points come from the same assumed bump map as release 1.0's, laid over the derivative's die, so the drop is an estimate until chip integration confirms the map and the register files' power.

Spare cells
~~~~~~~~~~~

The derivative carries combinational spare cells for a metal-only ECO on the chip's copies.
They are named ``spare_*``, fixed in place, with their inputs on tie cells and their outputs open.
There are no spare flip-flops, so a change that needs a register changes the base layers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Count
     - 200 spare cells and 60 tie cells (``TIELOx1``) for their inputs, about 1% of the 20,027 logic cells at synthesis
   * - Mix
     - 40 INVx2, 40 NAND2x1, 40 NOR2x1, 20 BUFx2, 20 AOI21x1, 20 OAI21x1 and 20 AOI22x1, all LVT
   * - Places
     - 20 groups of ten spares and three tie cells: four groups up each of the four lane columns (``l0g0`` to ``l3g3``), and four across the shared area at the middle of the south edge (``s0`` to ``s3``, x = 44.5 to 80.5 um, y = 2.4 to 14.4 um); 40 spares in each lane column and 40 in the shared area

``mtr_spares.tsv`` gives each spare and tie cell with its name, cell, placement point in um (the lower left corner of the placed cell, as in the DEF), orientation, status (all FIXED), group and area (``lane 0`` to ``lane 3`` or ``shared``).
A metal-only ECO uses it to choose cells: spares of the kinds that the change needs, in the group nearest the logic it changes.
In the routed DEF the change then takes each chosen spare's inputs off its group's tie nets (``spare_<group>_tie_<n>_out``), joins its inputs and its open output to the logic's nets, and routes them, leaving every cell where it stands, so that only metal and via layers change.
A tie net of the group can hold an unused input of a changed gate low.
The edited layout is then signed off again, with its spare list and the spare-cell check run on it.

Hold
~~~~

The derivative repairs hold to 10 ps at every corner, as release 1.2 does.
Timed from the views alone (the routed netlist, the SPEF and the standalone constraints of each mode, one corner a session), hold inside the block has 12.0 ps of slack at FF in both modes, 18.9 ps at TT and 29.0 ps at SS.
In the session that writes the FF model, whose constraints leave out the ports' driving cells as for release 1.0's figure, it is 10.4 ps; sign-off gives 11.1 ps.
That is all the margin the block leaves for the top.
As for the other releases, the top should time at least one copy flat, with the routed netlist and its parasitics, before it trusts the models for hold.

Release 1.4: ECO 2 on the copies
--------------------------------

Release 1.4 (level ``mtr_l4_eco2``) makes a request with input color 3 exempt (green, no tokens taken), for the match stage's control and management packets (interface note, "Release 1.4: exempt requests").
It is a metal-only ECO on release 1.3's routed layout that joins 20 of its spare cells, five in one group of each lane column (``l0g0``, ``l1g0``, ``l2g1`` and ``l3g0``), and no cell is added, removed, moved or resized.
Everything in the section on release 1.3 holds for it, except what this section gives.
Figures in this section come from run release-1.4 and the views built in it.

Masks
~~~~~

The chip's 32 copies keep their base masks.
The per-layer XOR of the ECO's GDS against release 1.3's (``make eco2-mask-xor``, written into the views as ``mtr_mask_layers.tsv``) gives the masks to re-cut:

.. list-table::
   :header-rows: 1

   * - Layers
     - Against release 1.3
   * - M2, M3, M4 and V1, V2, V3
     - changed: the edit's nets, routed again on these layers
   * - M5, M6 and V4, V5
     - changed by removed shapes only: the old wire of five nets that the edit routed again on M2 to M4
   * - M7, V6, M1, V0 and every layer in the cells
     - unchanged

The XOR compares the text labels of every layer too: both files hold the same 648,612 labels, the port labels on M5 and M7 among them.
Ports, pins, the outline, the clock trees and the grid are release 1.3's, so the top's floorplan and wiring to the copies do not change.

Spare cells
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Spares
     - Count
   * - Used by ECO 2
     - 20: in each lane, two INVx2, one OAI21x1 and two NOR2x1 of one group
   * - Left for a later ECO
     - 180: 32 INVx2, 40 NAND2x1, 32 NOR2x1, 20 BUFx2, 20 AOI21x1, 16 OAI21x1 and 20 AOI22x1, each still tied and open
   * - Tie cells
     - 60, all kept; each still holds some spare inputs low

``mtr_spares.tsv`` of release 1.4 is release 1.3's list with a column ``connections``, which gives each used spare's pins as ``PIN=NET`` and ``-`` for every cell left as it was.
Its last rows, of group ``-``, are the functional hold buffers below.
The spare-cell check and the views' warning count read this list.

Functional hold buffers
~~~~~~~~~~~~~~~~~~~~~~~

The edit takes a register's value from its QN net or from a buffer behind it, whichever lies nearer the spare group.
In six of its 16 register taps the value comes through hold buffers of the scan path, which since carry function as well as the shift path.
A later ECO or hold repair must not remove, resize or bypass these seven cells, or it changes the function:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Cell
     - Register behind it
     - Spare input it feeds
   * - ``hold5742``
     - BUFx2
     - lane 0 ``ac_color[1]``
     - ``spare_l0g0_nor2x1_0/A``
   * - ``hold3514``
     - BUFx4
     - lane 0 ``ac_color[0]``
     - ``spare_l0g0_nor2x1_0/B``
   * - ``hold4453``, then ``hold7181``
     - BUFx4, BUFx2
     - lane 0 ``m2_color[1]``
     - ``spare_l0g0_oai21x1_0/A1``
   * - ``hold5824``
     - BUFx2
     - lane 1 ``ac_color[1]``
     - ``spare_l1g0_nor2x1_0/A``
   * - ``hold6290``
     - BUFx2
     - lane 2 ``ac_color[0]``
     - ``spare_l2g1_nor2x1_0/B``
   * - ``hold5672``
     - BUFx2
     - lane 2 ``m2_color[0]``
     - ``spare_l2g1_oai21x1_0/A2``

The ECO's route stage finds them by tracing each spare input back to its driver, sets ``dont_touch`` on them in the saved database (``10_eco.odb``) and lists them.
The DEF carries no such flag, so it stays byte for byte as routed; a flow that starts from the DEF or the netlist must set the flag itself.

Views
~~~~~

``make eco2-views`` builds the ECO's views into ``build/l4_eco2/views``, by release 1.3's stages on the ECO's routed layout, and ``make check-eco2-views`` checks them.
The set is release 1.3's (``mtr.gds``, ``mtr.lef``, ``mtr_ss.lib``, ``mtr_tt.lib``, ``mtr_ff.lib``, ``mtr.v``, ``mtr_physical.v``, the three SPEF files, ``mtr_func.sdc``, ``mtr_shift.sdc``, ``mtr.def`` and ``mtr_spares.tsv``), with three files more:
``mtr_shift_ss.lib``, ``mtr_shift_tt.lib`` and ``mtr_shift_ff.lib``, timing models of the shift mode written as the functional ones are, and ``mtr_mask_layers.tsv``, the per-layer XOR.

The checks are release 1.3's, run on these views, with the comparison of models and flat timing taken to every corner and both modes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - LEF pins against the layout, ports and directions of every view, each view read in a session of its own
     - pass, the six models among them
   * - Models against flat timing, SS, TT and FF, functional and shift mode
     - every arc within 5 ps; the largest difference is 1.15 ps, the fall delay to ``scan_out[0]`` at TT, in both modes
   * - Hold inside the block from the views alone, both modes, three corners
     - 12.0 ps at FF, 18.9 ps at TT and 29.0 ps at SS, as release 1.3
   * - Hold at the edited endpoints with the views' constraints
     - 13.3 ps at worst, at lane 2's ``ac_aware`` at FF
   * - The spare list against the DEF
     - pass: 20 used spares with their 56 pins, 180 left tied and open, 60 tie cells, 7 functional hold buffers in place
   * - Unconnected-pin warnings of the three SPEF reads
     - 180 warnings of an output on no net in each, one for each open spare output of the list, and no warning of an input on no net
   * - Each view against release 1.3's file of the same name
     - ``mtr.lef``, ``mtr_func.sdc`` and ``mtr_shift.sdc`` equal; the GDS, netlists, DEF, SPEF files and models differ

Each check is shown failing once on a faulty input: release 1.3's nine faults, run on the ECO's views, and four more, a shift model with a setup arc 10 ps late, a netlist with one used spare's input left open (the warning count then fails on the input on no net), a spare list with a functional hold buffer a site east, and a LEF with a pin moved, against release 1.3's.

Hold
~~~~

Hold at the edited endpoints (``ac_aware`` and ``up_color[1]`` of each lane) is 13.3 ps at worst, at lane 2's ``ac_aware`` at FF, both in the ECO's endpoint report and with the views' constraints.
Sign-off, with its own extraction, gives 11.0 ps at that pin, and it is the block's worst hold in sign-off (11.1 ps in release 1.3).
From the views alone the block's worst hold is 12.0 ps at FF, elsewhere, as in release 1.3.
As before, the top should time at least one copy flat before it trusts the models for hold.

Taking release 1.4 into a top that holds release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Take again: the GDS for the merge, both netlists (for LVS, flat timing and test), the three SPEF files, the functional models, and the DEF and spare list, from which a later ECO starts. The shift models are new.
- Keep: the LEF and both constraint files, which are equal to release 1.3's. The floorplan, the placement of the 32 copies, their pin access and their supply connections do not change.
- Run again at the top: flat timing of at least one copy at FF for hold, DRC and LVS on the merged GDS, and the test patterns, since 20 spare gates joined the logic and seven scan-path buffers now carry function; the scan chains and their order are release 1.3's.
- Re-cut for each of the 32 copies the masks of M2 to M6 and V1 to V5 only.

Release 1.5: power recovery on the copies
-----------------------------------------

Release 1.5 (level ``mtr_l4_lp``) is release 1.4's function, ECO 2's exempt requests included, laid out again in release 1.3's outline for lower power (plan, "Release 1.5: power recovery on the derivative").
It is a base-layer revision: every cell is placed and every net routed anew, so it drops into the place of release 1.4 in each of the 32 copies, with the same outline, pins and grid, but every mask is cut again.
Everything in the section on release 1.3 holds for it, except what this section gives.
Figures in this section come from run lp-1, whose DEF the release repeats byte for byte (md5 ``d8385ae8fb4393d05c1be933475bcdfb``), and from the views and arcs of run lp-views, built from that layout.

What stays
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Against release 1.4
   * - Outline, ports, pins and pin order
     - unchanged; sign-off's ``[frozen]`` check holds them to release 1.4's routed DEF (4 of 4)
   * - LEF abstract
     - byte for byte release 1.3's (and so release 1.4's): size, 267 pins, 321 pin shapes and the obstructions of every layer
   * - Power grid
     - the same special nets as release 1.4's DEF, line for line (``make check-lp-grid``)
   * - Feed points
     - equal to ``signoff/mtr_l4.sources.toml``, release 1.3's (``make lp-checks``)
   * - Constraint files
     - ``mtr_func.sdc`` and ``mtr_shift.sdc`` equal release 1.3's but for the register that each port budget names as its reference (``-reference_pin``), which the view stage takes as the register nearest the clock's mean arrival on the routed block: ``g_lane[0].u_lane.m2_stamp[0]`` for ``clk`` (``wb_stamp[4]`` before), within 0.1 ps of the mean at every corner, and ``u_axi_slave.write_lane[0]`` for ``axi_clk`` (``write_upper_data[12]`` before), on the mean; 526 of 841 lines name them. Every delay, clock, uncertainty and exception is the same
   * - Spare cells
     - release 1.3's 200 spares and 60 ties, in the same groups and places, all open again, since ECO 2's function is now in the RTL (``make check-lp-spares``; ``mtr_spares.tsv``, 260 rows, as release 1.3's)

Views that change
~~~~~~~~~~~~~~~~~

``make lp-views`` builds release 1.3's set from the release's layout into ``build/l4_lp/views``, with the shift-mode models that release 1.4 added, and ``make check-lp-views`` checks it.
The top takes again the GDS, both netlists, the three SPEF files, the six timing models (``mtr_ss.lib``, ``mtr_tt.lib``, ``mtr_ff.lib`` and the three ``mtr_shift_*.lib``), the DEF and the spare list, and the two constraint files for their reference registers.
There is no mask table: every layer changes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - LEF pins against the layout, ports and directions of every view, each view read in a session of its own
     - pass, the six models among them (265 ports)
   * - Models against flat timing, SS, TT and FF, both modes
     - every arc within 5 ps; the largest difference is 1.40 ps at SS, 1.34 ps at TT and 1.15 ps at FF, each a late clock-to-output of a scan output
   * - Hold inside the block from the views alone, both modes, three corners, at least 11 ps
     - 13.0 ps at FF, 21.2 ps at TT and 34.9 ps at SS in both modes; 11.9 ps in the session that writes the FF model
   * - Unconnected-pin warnings of the three SPEF reads
     - 200 in each, one for each open spare output, and no input on no net
   * - The spare list against the DEF
     - pass, 260 cells
   * - LEF and constraint files against release 1.3's
     - LEF equal; constraint files equal but for the reference registers above

Each new check is shown failing once on a faulty input (``make check-lp-views-fault``): a LEF with one pin shape moved, a constraint file with one line changed and one whose reference register lies 5 ps from the mean, a model with an unread arc type, a model with a renamed pin, and an arc table with an unread delay, besides release 1.3's and release 1.4's faults run on these views.

Port timing arcs
~~~~~~~~~~~~~~~~

``make lp-arcs`` sets every port arc of the release's models beside release 1.4's, each read at 20 ps of clock and data slew and 5 fF of load, and lists every arc that moves by more than 1 ps (``build/l4_lp/arcs/moved.txt``).
Since the block is placed and routed anew, almost every arc moves: 964 of 1,020 compared arcs at SS, 913 at TT and 916 at FF in the functional mode, and the same in shift mode.
The port budgets of the constraint files are unchanged and sign-off meets them at every corner, so each copy still keeps its side of every budget; a top that times with the models must read them again.
The largest cost to the top of each port group, in ps, is a later setup or hold requirement at an input, or a later latest or earlier earliest output (``build/l4_lp/arcs/summary.tsv``, written by ``scripts/lp_arcs_summary.py``); a negative figure is a gain:

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - SS
     - TT
     - FF
   * - ``req_valid``, ``req_meter``, ``req_length``, ``req_color``
     - setup
     - +20.7
     - +15.8
     - +13.7
   * - 
     - hold
     - +6.9
     - +2.2
     - −0.8
   * - ``res_valid``, ``res_color``
     - latest output
     - +14.4
     - +6.4
     - +1.3
   * - 
     - earliest output
     - +15.7
     - +13.4
     - +12.5
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_ar*``, ``s_axi_rready``, ``s_axi_bready`` (inputs)
     - setup
     - +76.9 (``s_axi_awaddr[2]``)
     - +60.1
     - +50.6
   * - 
     - hold
     - +9.4 (``s_axi_awaddr``)
     - +5.7
     - +3.7 (``s_axi_awaddr``, ``s_axi_wstrb[1]``)
   * - AXI outputs
     - latest output
     - +20.9 (``s_axi_rdata``)
     - +12.8
     - +9.1
   * - 
     - earliest output
     - +52.6 (``s_axi_awready``)
     - +35.8
     - +26.4
   * - ``rst_n``, ``axi_rst_n``
     - setup
     - +23.5
     - +15.7
     - +12.8
   * - 
     - hold
     - −9.5
     - −6.8
     - −5.4
   * - ``timebase``
     - setup
     - +7.7
     - +5.5
     - +5.2
   * - 
     - hold
     - +10.2
     - +3.4
     - +1.2
   * - ``scan_in``
     - setup
     - +24.3
     - +19.7
     - +17.6
   * - 
     - hold
     - +6.4
     - +1.7
     - −0.1
   * - ``scan_out``
     - latest output
     - +36.3
     - +21.9
     - +13.9
   * - 
     - earliest output
     - +28.3
     - +18.7
     - +13.6

Hold requirements at the inputs rise by at most 3.7 ps at FF, and the earliest AXI outputs come up to 26.4 ps earlier at FF (``s_axi_awready``), which the top's hold at their receivers must take.

Scan
~~~~

The eight chains keep 684 flops each, but their order is new: the chains are stitched again on the new placement and dealt out by clock leaf before the hold repair.
Chains 2, 3 and 4 now pass from the ``clk`` tree to the ``axi_clk`` tree through a lockup latch each (``scan_lockup_2_0``, ``scan_lockup_3_1``, ``scan_lockup_4_2``), three in all (chains 3 and 4 in release 1.3), so ``scan_out[2]`` is launched by ``axi_clk`` and its clock-to-output arcs in the models count from ``axi_clk`` (from ``clk`` before), as those of ``scan_out[3]`` and ``scan_out[4]`` do.
The constraint files still budget ``scan_out[2]`` on ``clk``, as every scan output, and sign-off meets the budget in both modes.
The test patterns must be generated again from the release's netlist.

Clock insertion
~~~~~~~~~~~~~~~

Sign-off's ``clock_latency_ns`` is 0.1866 ns against release 1.4's 0.1868 ns, within the release's goal of 0.182 to 0.192 ns.
That figure is the later of the two clocks' mean arrivals at SS, which is ``clk``'s in release 1.4 and ``axi_clk``'s here.
By clock, sign-off's mean arrivals at the registers are:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``, release 1.4 and 1.5
     - 186.8 and 183.4 ps (−3.5)
     - 136.3 and 132.0 ps (−4.3)
     - 109.0 and 104.0 ps (−5.0)
   * - ``axi_clk``, release 1.4 and 1.5
     - 184.0 and 186.6 ps (+2.7)
     - 135.6 and 137.3 ps (+1.7)
     - 107.5 and 108.6 ps (+1.0)

A top whose tree is balanced to release 1.4's ``clk`` insertion sees each copy's ``clk`` registers 3.5 to 5.0 ps earlier, within the port budgets' skew allowance of 62.5 ps; the port registers lie within 9.3 ps of the mean (``port_skew_ns``, 10.5 ps in release 1.4).
The models' own clock-tree arcs move by the same few ps: ``clk``'s latest arrival in the FF model is 7.0 ps earlier (109.5 against 116.5 ps), and ``axi_clk``'s within 2.5 ps at every corner.

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Power of the bench's workload run at TT, one copy
     - 21.25 mW
     - 19.97 mW (−1.28 mW)
   * - The same, 32 copies
     - 679.9 mW
     - 638.9 mW (−41.1 mW)
   * - Of one copy, in the eight register files at their stated 1.5 mW
     - 12.01 mW
     - 12.01 mW
   * - Of one copy, clock network and flip-flops
     - 2.85 and 5.07 mW
     - 2.13 and 4.59 mW
   * - Static drop, worst of the two rails
     - 9.48 mV (1.35%) on VSS
     - 9.46 mV (1.35%) on VSS, 8.76 mV (1.25%) on VDD

The saving comes from the clock gate on the configured flags, the scan chains ordered by clock leaf and a tree of smaller buffers (run lp-1, "Breakdown before and after").
The power rests on the register files' stated 1.5 mW and on the bench's workload, in which every lane is valid every cycle; as before, chip integration should confirm the register files' power.

Hold
~~~~

The release repairs hold to 13 ps at every corner, 3 ps more than release 1.4, because sign-off's extraction gives the wires about a fifth less capacitance than the router's and reads hold up to 2.2 ps lower (run lp-hold).
Sign-off gives 12.0 ps at FF (11.0 ps in release 1.4), the views alone 13.0 ps, and the session that writes the FF model 11.9 ps.
As before, the top should time at least one copy flat before it trusts the models for hold.

Taking release 1.5 into a top that holds release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Take again: the GDS for the merge, both netlists, the three SPEF files, all six models, the DEF and the spare list, and the two constraint files, whose reference registers are new.
- Keep: the LEF, the floorplan, the placement of the 32 copies, their pin access, their supply connections and the feed points.
- Run again at the top: timing with the new models and flat timing of at least one copy at FF for hold, the clock tree's balance against the copies' ``clk`` insertion (3.5 to 5.0 ps earlier), DRC and LVS on the merged GDS, and the test patterns for the new chain order.
- Re-cut every mask of each copy: this is a base-layer revision.
- The 200 spares and 60 ties stand open for a later metal-only ECO on release 1.5's layout; release 1.4's functional hold buffers and its used spares do not exist here.

Views of release 1.0
--------------------

``make views`` builds the views of the routed block into ``build/views``, and ``make check-views`` checks them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``mtr.gds``
     - The GDS that sign-off read. The register files are empty cells named ``fakeregfile_128x64``, to be replaced by the memory's own layout.
   * - ``mtr.lef``
     - Abstract: the outline, the 292 signal pins with their layers, VDD and VSS on the M7 straps, and obstructions over the whole block on M1 to M7.
   * - ``mtr_ss.lib``, ``mtr_tt.lib``, ``mtr_ff.lib``
     - Timing models of the functional mode, each written with only its own corner loaded and from constraints without a driving cell on the ports.
   * - ``mtr.v``, ``mtr_physical.v``
     - The routed netlist, without and with fillers, taps and supplies.
   * - ``mtr_ss.spef``, ``mtr_tt.spef``, ``mtr_ff.spef``
     - Parasitics of the routed block. The kit has one extraction model, so the three files carry the same wires.
   * - ``mtr_func.sdc``, ``mtr_shift.sdc``
     - Standalone constraints of each mode: the clocks, the uncertainty between them, and the port budgets with the clock latencies resolved to numbers.

The checks compare the LEF's pins with the layout's (name, side, layer and position), the ports and directions of every view, and read each view in a fresh session of the router shell.
They also time a top that holds the block once as its model and once as the routed netlist with its parasitics.
At SS and FF no arc of the models differs from flat timing by more than 1.3 ps, against a limit of 5 ps.
Hold inside the block has 6.2 ps of slack at FF with the views' constraints (6.8 ps in sign-off), and that is all the margin the block leaves for the top. The top should time at least one copy flat, with the routed netlist and its parasitics, before it trusts the models for hold.

Release 1.1
~~~~~~~~~~~

Release 1.1 is made by an ECO on the routed layout of release 1.0, which adds gates in each lane and moves no cell (plan, "Release 1.1: unconfigured meters mark red").
``make eco1-views`` builds the same set of views from the ECO's layout into ``build/eco1/views``.
Its ports, pins, pin order, outline and clock trees are those of release 1.0, so the pins and outline given in these notes hold for both releases.
The timing, power and drop figures in these notes are those of release 1.0. Release 1.1's sign-off (run release-1.1) gave the same worst setup and hold slack (+87.6 ps at SS, +6.8 ps at FF) and the same static drop, with 25.96 mW on the workload, and its views agree with flat timing as closely as release 1.0's.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Port
     - Requirement
   * - ``clk``
     - 800 MHz in functional mode, 100 MHz in scan shift.
   * - ``axi_clk``
     - 400 MHz in functional mode, divided from ``clk`` at the chip's clock generator, with each rising edge aligned to a rising edge of ``clk``. 100 MHz in scan shift, aligned in the same way.

The two clocks are related, and each path between them is timed in one ``clk`` period with no synchronizer.
The skew between the ``clk`` and ``axi_clk`` ports at the block must stay within 20 ps at all corners.
The block's constraints assume this and add the 20 ps to the setup and hold uncertainty between the two clocks in both directions.
The block balances its two trees against each other inside, so the chip only needs to hold the skew at the ports.

Each tree's insertion delay is measured from its port, driven by a ``BUFx4_ASAP7_75t_R``, to the clock pins of the registers, with extracted wires.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean insertion (ps)
     - ``axi_clk`` mean insertion (ps)
   * - SS
     - 202.6
     - 197.5
   * - TT
     - 147.8
     - 146.4
   * - FF
     - 118.0
     - 116.5

At SS the ``clk`` registers arrive within 193.8 to 210.4 ps and the ``axi_clk`` registers within 196.0 to 198.7 ps, and the two trees are 5.1 ps apart at the registers that cross between them.

Resets
------

- ``rst_n`` is synchronous to ``clk`` and must stay low for at least two ``clk`` cycles, so that an ``axi_clk`` edge always sees it.
- ``axi_rst_n`` is synchronous to ``axi_clk`` and must stay low for at least one ``axi_clk`` cycle.
- Both resets must be applied together at power-up.
- Either reset may be applied alone later, with the effects given in the interface note, "Resets". The memories keep their contents through both, so software must write all meter configurations again after a core reset.
- After a core reset, a request may come at the first edge that samples ``rst_n`` high. Until software has configured its meter again, the request returns red and changes nothing. Release 1.0 returned the input color instead, so its traffic passed unpoliced until the tables were written again.
- After an AXI reset, the slave takes transfers again once no operation remains on the core side, at the edges given in the interface note, "AXI reset". The first transfer needs only the handshake.
- After both resets together, the slave raises its ready signals once the core side is empty and the released core reset has been registered into the AXI domain. Software configures every meter first, and the match stages may send requests at once.

Time base
---------

``timebase`` is the chip's 16-bit time base.
It must advance by zero or one in each ``clk`` cycle and wrap from 65535 to 0.
The block registers it once at its pin.

Idle cycles
-----------

A lane refreshes its meters and serves AXI only in cycles whose edge finds ``req_valid`` low.
Each port's match stage must leave at least one such cycle in any 64 cycles, so that each configured meter is refreshed within 2^15 ticks of the time base.
At 400 Gb/s a port carries at most about 595 million packets a second (64-byte packets with 20 bytes of preamble and gap), which is 74% of the 800 MHz cycles, so the rule holds unless the match stage bunches its requests.
An AXI operation to a lane waits for that lane's idle cycles, and while it waits, the slave takes no further transfer of the same direction for any lane.

Port budgets
------------

Each budget is the share of the period taken outside the block, counted from the mean clock arrival at the block's registers.
Each input, the clock ports included, is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` or an equal driver, and each output to drive 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 38 12 10 20 20

   * - Ports
     - Clock
     - Dir
     - Functional (ps)
     - Scan shift (ps)
   * - ``req_valid``, ``req_meter``, ``req_length``, ``req_color``
     - ``clk``
     - in
     - 500
     - 4000
   * - ``res_valid``, ``res_color``
     - ``clk``
     - out
     - 560
     - 4000
   * - ``timebase``
     - ``clk``
     - in
     - 625
     - 4000
   * - ``rst_n``
     - ``clk``
     - in
     - 500
     - 4000
   * - ``scan_en``, ``scan_in``
     - ``clk``
     - in
     - 500 (``scan_en`` held at 0)
     - 4000
   * - ``scan_out``
     - ``clk``
     - out
     - 560
     - 4000
   * - ``axi_rst_n`` and the ``s_axi_`` inputs
     - ``axi_clk``
     - in
     - 1375
     - 4000
   * - ``s_axi_`` outputs
     - ``axi_clk``
     - out
     - 1375
     - 4000

Pins
----

All signal pins are on the south edge, on M5 and M7, in the match stage's lane-major order from west to east:

#. lane 0, then lane 1,
#. the shared group (``clk``, ``rst_n``, ``timebase``, ``axi_clk``, ``axi_rst_n``, the AXI4-Lite bus, the scan ports),
#. lane 2, then lane 3, and lane 4 if present.

Within a lane the order is ``req_valid``, ``req_meter``, ``req_length``, ``req_color``, ``res_valid``, ``res_color``.
A five-lane copy has 292 pins, 0.240 um apart, from x = 11.628 um (``req_valid[0]``) to x = 127.696 um.
``clk`` is at x = 37.356 um on M5 and ``axi_clk`` at x = 41.676 um on M5.
Each pin is 24 nm wide on M5 or 32 nm on M7 and 84 nm or 70 nm deep, and the exact positions are in the block's LEF.

Stack
-----

The block uses M1 to M7 only, and its GDS holds no shape above M7.
Signals route on M2 to M7.
The power grid has M1 rails and straps on M6 and M7, and the straps take at most a quarter of the tracks on each of those two layers: 20.8% of M6 and 24.4% of M7 in runs signoff-3 and release-1.0.
The block's own signals use much of the rest, so the LEF obstructs M1 to M7 over the whole block, and chip routing crosses it on M8 and above.

Power
-----

The block is fed from the chip's power bumps on M7.
We assume VDD and VSS bumps alternating in a checkerboard on a 40 um grid, with the block's origin on that grid and a 20 um pad over each bump that contacts each M7 strap of its net beneath it.
Chip integration must confirm this bump map, because the block's static drop depends on it.

The block's limit for static drop is 3% of 0.7 V (21 mV) on each rail, measured from the pads, at its power budget of 40 mW.
Drops add across levels, so whatever drop the chip places between a bump and its pad must come out of the same 3%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power of the bench's workload run at TT (five updates per cycle)
     - 25.95 mW, of which 15.01 mW in the ten register files at their stated 1.5 mW each, and 3.25 mW in the clock buffers and clock gates
   * - Static drop on VDD, worst
     - 14.2 mV (2.02%) at the top of lane 4's channel, 6.8 mV inside the limit
   * - Static drop on VSS, worst
     - 9.98 mV (1.43%) at the top of lane 0's channel, 11.0 mV inside the limit

These figures come from run release-1.0 and rest on the assumed bump map and the register files' stated power, so they are estimates until both are confirmed.

Scan
----

The block has eight scan chains of 846 or 845 flops (6,764 scan flops in all) from ``scan_in[i]`` to ``scan_out[i]``.
Chains 2 to 5 pass from the ``clk`` tree to the ``axi_clk`` tree once each, through a lockup latch (``DLLx1_ASAP7_75t_L``), four in all.
The ASAP7 scan flop has only an inverted output, so a chain inverts its data at every flop, and the test patterns must allow for that. The chain order is in the routed netlist.

- Shift runs at 100 MHz on both clocks, with ``axi_clk`` rising with ``clk`` as in functional mode, and the shift-mode constraints give every scan port a budget of 4,000 ps.
- ``scan_en`` high opens every clock gate and selects the scan inputs. It is held at 0 in the functional mode's timing and at 1 in the shift mode's, so its own paths are timed in neither. The test controller must change it at least one shift period (10 ns) before the next clock edge.
- Capture at speed is not timed. A capture edge at 100 MHz with ``scan_en`` low meets the functional mode's timing.

Lane count
----------

The first synthesis (run synth-1) set ``NUM_LANES`` to 5 by the size rule of the plan (section "Lane count"), so each copy meters five ports.
Because 128 ports do not divide by five, the last of the 26 copies meters three ports, with two of its lanes unused.
The unused lanes' ``req_valid``, ``req_meter``, ``req_length`` and ``req_color`` inputs must be tied low, and their ``res_valid`` and ``res_color`` outputs left open.
Software should not configure their meters. Their sweep then issues no refresh, and their stage registers stay gated.

Release 1.2: speed grade at 1 GHz
---------------------------------

Release 1.2 is release 1.1's function laid out again for a faster ``clk`` (plan, "Release 1.2: speed grade at 1 GHz").
Its ports, pins, pin order, outline and power grid are those of release 1.0, so it takes the same place in the chip floorplan, and the pins, stack, resets, time base and idle-cycle rule in these notes hold for it.
``make 1g-views`` builds its views, the same set as in "Views of release 1.0", into ``build/1g/views``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Port
     - Requirement
   * - ``clk``
     - 1 GHz (1.0 ns) in functional mode, 100 MHz (10 ns) in scan shift.
   * - ``axi_clk``
     - 500 MHz (2.0 ns) in functional mode, divided from ``clk`` with each rising edge aligned to a rising edge of ``clk``. 100 MHz (10 ns) in scan shift.

The skew between the two clock ports must stay within 20 ps, as for release 1.0.
The port budgets are those of the table in "Port budgets", in both modes, because they are shares taken outside the block.
Inside the block that leaves 500 ps to the request inputs, 440 ps to the outputs, 375 ps to ``timebase`` and 625 ps to the AXI ports.
Scan shift works as given in "Scan", with the chain order of the grade's routed netlist.

Sign-off counts each register file at 1.875 mW, its stated 1.5 mW at 800 MHz scaled to 1 GHz.
The block's power budget stays 40 mW and its drop limit 21 mV on each rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power of the bench's workload run at TT (five updates per cycle)
     - 32.67 mW, of which 18.77 mW in the ten register files (run release-1.2)
   * - Static drop on VDD, worst
     - 18.0 mV at a clock leaf buffer near the north-east corner (127.1, 91.0 um), 3.0 mV inside the limit (run release-1.2)
   * - Static drop on VSS, worst
     - 12.4 mV at lane 0's state memory (5.3, 75.8 um), 8.6 mV inside the limit (run release-1.2)

The drop rests on the assumed bump map and on 1.875 mW for each register file, so it is an estimate until chip integration confirms both.

Hold inside the block has 8.4 ps of slack at FF with the views' constraints (9.1 ps in sign-off, run release-1.2), and that is all the margin the block leaves for the top. The grade repairs hold to 10 ps where release 1.0 repaired it to 5 ps, so that this margin is not smaller than release 1.0's.
As for release 1.0, the top should time at least one copy flat, with the routed netlist and its parasitics, before it trusts the models for hold.

