1g-signoff-1: first sign-off of the 1 GHz grade
===============================================

Sign-off of run 1g-1 (runs/1g-trial.rst), the grade synthesized at high effort and laid out with release 1.0's flow settings, at commit 74d974f.
What was run: ``make signoff-1g THREADS=8``, which took 15 min, then ``make 1g-checks``, ``make 1g-crossings`` and ``make 1g-views`` on the same build.

Result
------

::

    PASS  frozen       4 of 4 items passed, 239 s
    PASS  slack        36 of 36 items passed, 239 s
    PASS  bench        15 of 15 items passed, 603 s
    PASS  ir           2 of 2 items passed, 882 s
    figures: ... power_mw=32.519 period_ns=1 setup_slack_ns=0.046748 hold_slack_ns=0.00501 ...
    SIGNOFF FAIL mtr_1g (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check that judges the layout passed.
The one failure was expected, since ``runs/signoff.csv`` had no row for ``mtr_1g`` yet.
The bench ran at 1.0 ns (``+period_ns=1``) on the RTL and on both netlists, and gave 5.000 updates per cycle at a latency of 9 cycles.
The frozen check found release 1.0's ports, pins, pin order and outline unchanged.
The project's own checks passed on this layout: floorplan with the grade's ceiling (52.44%), clock trees (crossing gap +12.6 ps at SS), GDS stack, feed points, scan shift through all eight chains, the four-state reset check and the SLVT share (0%).
The crossing report gave a worst setup of 277.2 ps and a worst hold of 12.6 ps at FF, and the views and their checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1g-signoff-1
     - Limit
   * - Setup slack on ``clk`` at SS
     - +46.7 ps
     - at least 0
   * - Hold slack at FF
     - +5.0 ps
     - at least 0
   * - Workload power at TT
     - 32.52 mW, of which 18.77 mW in the ten register files at 1.875 mW
     - at most 40 mW
   * - Static drop
     - 17.9 mV on VDD (at a clock leaf buffer in the north-east corner), 12.4 mV on VSS
     - 21 mV (3%)
   * - Worst functional slew
     - 242.9 ps at a clock gate's test enable behind ``scan_en``
     - 320 ps
   * - Cells placed, utilization routed
     - 32,006, 61.4%
     - at most 50,000

Decision
--------

Hold at FF came out at 5.0 ps, below release 1.0's 6.8 ps, because the flow repairs hold to 5 ps and the faster logic leaves short paths with less to spare.
A top's flat timing reads hold inside a block a few ps worse than the block alone, so we raised the grade's hold margin to 10 ps (``hold_margin`` in ``grade/1g/settings.tcl``).
A trial of that setting in its own build folder routed with setup +38.5 ps and hold +10.0 ps in the router shell's timing, for 1,875 more cells (hold buffers) and 146 um2 more cell area, 63% routed instead of 61%.
That setting is run 1g-2, whose sign-off is recorded in runs/release-1.2.rst.
