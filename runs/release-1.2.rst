release-1.2: Release 1.2, the 1 GHz speed grade
===============================================

Release 1.2 is the layout of commit 752d7ae: release 1.1's function synthesized and laid out for ``clk`` at 1.00 ns and ``axi_clk`` at 2.00 ns in release 1.0's outline and pins (runs 1g-trial, 1g-1 and 1g-signoff-1).

.. image:: release-1.2.png
   :width: 640px
   :alt: routed layout of release 1.2, register files along the north edge, the five lanes' logic below them

What was run, in order, from a fresh clone of commit 752d7ae with an empty build folder:

#. ``make signoff`` (75 min), which built and signed off release 1.0 with ``signoff/mtr.toml`` and compared its DEF with the released checksum, built and signed off release 1.1 with ``signoff/mtr_eco1.toml``, then synthesized and laid out the grade and signed it off with ``signoff/mtr_1g.toml``, with the project's own checks on all three layouts.
#. ``signoff run signoff/mtr_1g.toml --release --out build/signoff/release-1g -j 4`` on the same build (23 min).
#. ``make 1g-views`` on the same build: the grade's views, their checks and their faults.
#. ``make 1g-image``, which drew the picture above.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS mtr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS build/layout/10_eco.def is release 1.0's DEF
    SIGNOFF PASS mtr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed, 189 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_updates_per_cycle=5 bench_latency_cycles=9 synth_cells=25276 die_area_um2=13101 core_area_um2=12517
             cell_area_um2=4955.3 wire_length_um=1.7891e+05 power_mw=32.669 period_ns=1 setup_slack_ns=0.049173
             hold_slack_ns=0.009094 timed_endpoints=28800 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mtr_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/mtr_1g.toml --release`` (the report gives ``"release": true`` and nothing not run)::

    SIGNOFF PASS mtr_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

Releases 1.0 and 1.1 came out byte-identical to their release runs (DEF md5 ``5e4001777442301c7c7dbae4c9feeccf`` and ``503e552d7ee663f8eb1b4847dca850be``), with their record checks passing.
The grade's DEF (md5 ``55c406952b70281022e12a9ea703adee``) equals that of run 1g-signoff-2, whose figures are recorded in ``runs/signoff.csv``.
Nothing is open or pending: ``signoff/`` holds no pending list.
Not applicable, with sign-off's reasons: antenna (the kit has no antenna rules), rebuilt (no committed view is listed), levels (no macro is a hardened block), faults (no fault is listed for sign-off; the project's own checks show their faults in CI).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Limit
   * - Setup slack at SS, ``clk``
     - +49.2 ps (refill multiply, M1 to M2)
     - at least 0
   * - Hold slack at FF
     - +9.1 ps in sign-off, +8.4 ps with the views' constraints
     - at least 0
   * - Workload power at TT
     - 32.67 mW, of which 18.77 mW in the ten register files at 1.875 mW
     - at most 40 mW
   * - Static drop
     - 18.0 mV on VDD, 12.4 mV on VSS
     - 21 mV (3%) per rail
   * - Worst functional slew
     - 245.2 ps at SS, at a clock gate's test enable behind ``scan_en``
     - 320 ps
   * - Port skew, ``clk`` and ``axi_clk``
     - 6.7 ps and 1.1 ps at worst
     - 50 ps and 100 ps
   * - Cells
     - 25,262 logic cells at synthesis, 33,881 placed
     - at most 50,000
   * - Utilization
     - 52.44% at synthesis, 62.5% routed
     - the grade's ceiling of 54% at synthesis
   * - Frozen check against release 1.0
     - ports, pins, pin order and outline 0 changes each
     - kept

The project's own checks, run by ``make signoff`` on the grade's netlist and GDS::

    ok   utilization at synthesis within the ceiling of 54.0%: 52.44% of a 137.160 x 91.260 um core
    crossing at slow: clk 209.5 ps (192 registers), axi_clk 198.3 ps (148 registers), gap +11.2 ps
    clock trees within limits
    no shape above the stack's top layer
    scan shift: 24 passed, 0 failed
    PASS reset: no control output unknown from clk cycle 8 of the reset to 331
    LVT         33881  100.0%
    SLVT            0    0.0%
    PASS SLVT share 0.0% is within 32%
    PASS crossings: 16 rows at slow, fast, no negative slack in the grade (worst setup 276.1 ps, hold 15.8 ps)

The grade keeps release 1.0's power grid, so the flow's grid-share check gave release 1.0's figures again: 20.8% of the M6 tracks and 24.4% of the M7 tracks, against 25%.

Crossings at the bridge
-----------------------

From ``make 1g-crossings``, register-to-register paths between the two clocks on both routed layouts, each corner in a session of its own.
The start is release 1.0's slack less 250 ps for a full-period path and less 125 ps for a lockup-latch path (setup, and hold, because a lockup latch opens at the falling ``clk`` edge).

.. list-table::
   :header-rows: 1

   * - Direction, kind, check
     - Corner
     - Release 1.0 (ps)
     - Start (ps)
     - Release 1.2 (ps)
   * - ``clk`` to ``axi_clk``, flop, setup
     - SS / FF
     - 462.1 / 778.7
     - 212.1 / 528.7
     - 355.2 / 605.6
   * - ``clk`` to ``axi_clk``, flop, hold
     - SS / FF
     - 58.6 / 14.0
     - 58.6 / 14.0
     - 50.0 / 15.8
   * - ``clk`` to ``axi_clk``, lockup latch, setup
     - SS / FF
     - 360.0 / 442.7
     - 235.0 / 317.7
     - 276.1 / 330.9
   * - ``clk`` to ``axi_clk``, lockup latch, hold
     - SS / FF
     - 609.1 / 596.6
     - 484.1 / 471.6
     - 499.6 / 486.0
   * - ``axi_clk`` to ``clk``, flop, setup
     - SS / FF
     - 383.6 / 763.7
     - 133.6 / 513.7
     - 351.0 / 635.6
   * - ``axi_clk`` to ``clk``, flop, hold
     - SS / FF
     - 71.6 / 20.2
     - 71.6 / 20.2
     - 94.5 / 26.5

Every row is at or above its start but the hold from ``clk`` to ``axi_clk`` at SS, which is 8.6 ps below it and 50.0 ps above zero.
No chain runs through a lockup latch from ``axi_clk`` to ``clk``, so that direction has no latch rows.

View checks of the grade's layout::

    the LEF's 294 pins equal the DEF's in name, direction, side, layer and position
    3 Liberty models, the LEF and both netlists have the same ports and directions
    ss: worst delay_max difference -0.64 ps at scan_out[4] fall (model 600.30, flat 600.94)
    ff: worst delay_max difference -0.40 ps at scan_out[1] fall (model 777.74, flat 778.14)
    every arc of the models within 5 ps of flat timing
    the view checks failed on all five faulty views

The GDS of the views is the GDS that sign-off read (same md5, ``b8734b73c4b5f3630619d725eda0e163``).
The views' own timing at FF gave a hold WNS of 8.4 ps, the figure that the integration notes give to the top.
