1g-trial and 1g-1: the 1 GHz grade at release settings, then at high synthesis effort
=====================================================================================

Run 1g-trial is release 1.1's RTL (rtl/ with ECO 1's patch) synthesized with the grade's own constraints, ``clk`` at 1000 ps and ``axi_clk`` at 2000 ps, and otherwise exactly as release 1.0 was built: the frozen synthesis script at medium effort, then release 1.0's flow on its floorplan (outline, pins, macro places and power grid), with scan flops, clock gates, 5% derates and the uncertainties in.
It ran in its own build folder with ``make 1g-classes G1_DIR=build/1g-trial G1_SYNTH_EFFORT=medium`` at commit 74d974f.
Run 1g-1 is the same with the grade's synthesis setting of high effort, ``make 1g-classes`` at the same commit, and is the layout that sign-off then judged (run 1g-signoff-1).

The plan expected the refill multiply, the count into AC and the AC loop to need about 15% less delay than in release 1.0, where run place-1 measured 974 to 1,023 ps of cell delay on them.
That figure came from synthesis aimed at 1250 ps, which builds small carry networks where it has time.
Aimed at 1000 ps, the same script builds wider ones: the three classes take 770 to 797 ps of cell delay at placement, inside the 915 ps budget, with no RTL change.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1g-trial (medium effort)
     - 1g-1 (high effort)
     - Release 1.1 (synthesis at 1250 ps)
   * - Cells (logic cells as sign-off counts them)
     - 25,756 (25,745)
     - 25,276 (25,262)
     - 25,047 (25,036)
   * - Cell area
     - 3,781.7 um2
     - 3,755.1 um2
     - 3,699.4 um2
   * - Utilization at synthesis, cells and macros over the core
     - 52.65%
     - 52.44%
     - 52.04% (release 1.0)
   * - Synthesis's own slack estimate at its clock
     - −38.9 ps
     - −34.5 ps
     - −2.0 ps (release 1.0, at 1250 ps)

Both stay under the grade's ceiling of 54%.
High effort gave fewer cells and less area as well as more slack, because synthesis kept the better of its medium and high builds (its note: the build of effort 3 stands, effort 2 rates 0.4% worse).

Path classes at SS
------------------

Worst setup path of each class, from ``make 1g-classes`` (``grade/1g/path_classes.tcl``).
Placed figures have ideal clocks and placement parasitics, routed ones the built trees and extraction of the ECO stage's layout.
Cell and wire delay are the sums along the path's data arrival, in ps.

.. list-table::
   :header-rows: 1

   * - Class
     - 1g-trial placed: slack, cell, wire
     - 1g-1 placed
     - 1g-trial routed
     - 1g-1 routed
   * - Refill multiply, M1 to M2
     - +49.3, 787.2, 5.2
     - +63.6, 790.5, 1.6
     - +31.6, 787.9, 4.2
     - +35.5, 808.0, 5.0
   * - Count into AC
     - +69.9, 793.1, 3.5
     - +64.3, 790.7, 3.3
     - +32.8, 811.8, 4.9
     - +41.4, 822.8, 5.1
   * - AC loop
     - +69.5, 770.0, 3.6
     - +67.4, 777.0, 3.8
     - +30.0, 833.2, 5.5
     - +52.9, 801.7, 3.5
   * - Memory inputs
     - +634.6, 146.0, 37.6
     - +633.3, 148.3, 35.9
     - +599.9, 154.1, 24.2
     - +586.5, 158.6, 22.5
   * - Memory outputs
     - +593.9, 73.9, 9.1
     - +593.1, 74.6, 9.4
     - +592.8, 69.9, 4.5
     - +602.2, 66.7, 6.4
   * - Input ports (AXI address to read data)
     - +226.4, 284.6, 6.2
     - +235.2, 274.5, 13.3
     - +135.3, 351.2, 12.5
     - +172.4, 321.7, 10.7
   * - Output ports
     - +253.5, 57.3, 10.3
     - +253.3, 60.5, 20.4
     - +184.8, 112.4, 2.2
     - +125.3, 173.7, 2.5
   * - Bridge, ``clk`` to ``axi_clk`` (lockup latch)
     - +318.0, 0.0, 0.9
     - +306.6, 0.0, 2.2
     - +287.3, 0.0, 0.3
     - +277.2, 0.0, 1.3
   * - Bridge, ``axi_clk`` to ``clk``
     - +409.2, 380.0, 23.4
     - +437.0, 402.3, 15.9
     - not run
     - +334.5, 496.9, 15.0

The routed trial's bridge row from ``axi_clk`` was taken before that class was limited to registers and is left out.
Only the three classes of the lane's arithmetic come near the clock; the memories, ports and bridge keep hundreds of ps.
Wire delay is small on every class, because each lane's column keeps its logic within a few tens of microns.
The paths lose 15 to 40 ps from placement to routing, mostly at the clock tree, whose insertion and skew the placed figures do not see.

Whole design, router shell's timing
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - 1g-trial: setup SS, hold FF (ps)
     - 1g-1
   * - Placed, ideal clocks
     - +49.3, −9.4 before repair
     - +63.6, −8.1 before repair
   * - After the tree and hold repair
     - +29.5, +5.4
     - +36.3, +5.2
   * - Routed, extracted
     - +30.0, +5.1 (after one hold repair in the ECO stage)
     - +35.5, +5.4 (ECO stage found nothing to repair)

Decision
--------

Placed timing of run 1g-1 was met by 63.6 ps, 6.4% of the period, so detailed routing started on it.
The first lever of the plan, the adder and comparator structure from the grade's own synthesis options, was enough.
The grade's synthesis is set to high effort (``G1_SYNTH_EFFORT`` in ``grade/1g/1g.mk``), which gave 14 ps more at placement and 5 to 23 ps more on the routed classes than the release's medium effort.
We did not apply the later levers, since none was needed: an SLVT swap would add leakage, and so static drop, and would make short paths faster where FF hold already has only about 5 ps, and no path called for sizing or an RTL change.
The grade's RTL is release 1.1's, with no patch of its own, and its SLVT share is 0%.

Not checked here: the figures above are the router shell's; sign-off's own figures for run 1g-1 are in runs/1g-signoff-1.rst.
