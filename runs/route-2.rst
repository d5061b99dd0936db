route-2: frozen outline, register files clear of the M5 tracks
==============================================================

In route-1 two register files had an M5 track 2 nm (lane 3's state macro) and 8 nm (lane 4's configuration macro) inside their M4 pin edge, and the flow kept V4 off a strip along every pin edge to route them clean.
The trial-macro-grid run showed the cure, but it widened the die.

With the outline now frozen, the floorplan stage takes the die and core as numbers (commit 9e70bed).
The die stays at 139.428 x 93.960 um. The core ends two sites (0.108 um) short of the place-1 core on the east side, so that lane 4's configuration macro, flush with that edge, has its pin edge 20 nm from the nearest M5 track.
The inner column boundaries move by whole sites from the even split until both macros beside them have their pin edges at least 16 nm from every M5 track, which puts them at 28.404, 56.052, 83.268 and 110.916 um.
The V4 strip was removed from the route stage.

The clock trees then came out 10.0 ps apart at the bridge registers (slow corner, routed), because the root pads of the tree stage move the gap in steps of about 23 ps and routing took another 5.4 ps off the estimate.
The tree stage now aims the gap at +6 ps and, after the last pad, tries other buffer sizes for the pad next to the port (commit 71c60fb).
The run below was made from that commit in a separate build folder, with the power grid of route-1.

::

    crossing gap after 4 pads on axi_clk: slow 12.3 ps, fast 6.1 ps
    router violations: 0
    crossing at slow: clk 203.0 ps (192 registers), axi_clk 197.0 ps (148 registers), gap +6.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1 flow with the V4 strip
     - trial-macro-grid
     - route-2
   * - Router violations without the V4 strip
     - 571
     - 0
     - 0
   * - Setup at SS / hold at FF, final, flow's timing (ps)
     - 67.7 / 6.6
     - 75.1 / 6.0
     - 81.5 / 6.7
   * - Tree gap at the bridge registers, routed, SS (ps)
     - −0.4
     - −14.3
     - +6.0
   * - Die (um)
     - 139.428 x 93.960
     - 139.644 x 93.960
     - 139.428 x 93.960
   * - Core (um)
     - 137.268 x 91.260
     - 137.484 x 91.260
     - 137.160 x 91.260

Sign-off's placement, routing, macros and drc checks passed on this layout (drc on its 36 default windows, with 48,729 markers in 12 rules that stock blocks also break, which it does not judge).
The floorplan check now holds every pin edge to the 16 nm rule and the die to the frozen numbers, and fails on a layout with a wider die.
