release-1.3: Release 1.3, the four-lane derivative
==================================================

Release 1.3 is the layout of commit 93bc0c8: release 1.1's function with four lanes and eight register files, in the outline that the derivative's first synthesis sized at 52% and that the locked limits now hold as a goal (runs l4-trial and l4-1).

.. image:: release-1.3.png
   :width: 640px
   :alt: routed layout of release 1.3, eight register files along the north edge, the four lanes' logic below them

What was run, in order, from a fresh clone of commit 93bc0c8 with an empty build folder, beside a copy of the locked files:

#. ``make signoff THREADS=4`` (118 min, with DRC draws and a CI run beside it on the same machine), which built and signed off release 1.0 with ``signoff/mtr.toml`` and compared its DEF with the released checksum, release 1.1 with ``signoff/mtr_eco1.toml``, release 1.2 with ``signoff/mtr_1g.toml``, then synthesized and laid out the derivative and signed it off with ``signoff/mtr_l4.toml``, with the project's own checks on all four layouts, and ended with the routed checks, which now build and check the derivative's views.
#. ``signoff run signoff/mtr_l4.toml --release --out build/signoff/release-l4 -j 4`` on the same build (23 min).
#. ``make l4-views check-l4-views l4-image`` on the same build: the views, their checks and their faults, and the picture above.

Verdicts
--------

``make signoff`` (exit 0)::

    SIGNOFF PASS mtr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS build/layout/10_eco.def is release 1.0's DEF
    SIGNOFF PASS mtr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mtr_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mtr_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/mtr_l4.toml --release`` (the report gives ``"release": true`` and nothing not run)::

    SIGNOFF PASS mtr_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the same 29 groups passed with the same item counts as below, the release bars applied (``"release": true``), nothing not run, and the same figures but the bench's simulation time.

Item counts of ``mtr_l4`` in ``make signoff``, every group in both modes (``func`` and ``shift``) and at the three corners:

.. list-table::
   :header-rows: 1

   * - Group
     - Items passed
     - Group
     - Items passed
   * - lock
     - 2 of 2
     - size
     - 2 of 2
   * - design
     - 14 of 14
     - structure
     - 7 of 7 (two lockup latches and ten unread inputs listed)
   * - placement
     - 4 of 4
     - equiv
     - 6 of 6
   * - lvs
     - 7 of 7
     - grid
     - 7 of 7
   * - crossings
     - 2 of 2
     - electrical
     - 13 of 13
   * - parasitics
     - 3 of 3
     - corners
     - 11 of 11
   * - slack
     - 36 of 36
     - macros
     - 7 of 7
   * - exceptions
     - 3 of 3
     - clocks
     - 16 of 16
   * - constrained
     - 19 of 19
     - sdc
     - 21 of 21
   * - routing
     - 6 of 6
     - power
     - 4 of 4
   * - rtl
     - 7 of 7
     - bench
     - 15 of 15
   * - coverage
     - 3 of 3 (368 of 368 lines, 148 of 148 branches)
     - ir
     - 2 of 2
   * - gatesim
     - 22 of 22
     - drc
     - 3 of 3 (36 of 117 windows)
   * - mutants
     - 2 of 2 (30 of 30, and 20 of 20 in control)
     - goals
     - 4 of 4
   * - record
     - 16 of 16
     - not applicable
     - frozen, antenna, rebuilt, levels, faults

The goals group has four items for the three goals of the locked limits: at least 4 updates per cycle (4), at most 10 cycles of latency (9), and the die area between 10,660 and 10,671 um2, an item for each bound (10,670 as sign-off rounds it; 125.064 x 85.320 um = 10,670.46 um2).
The record group compared all 14 recorded figures with the derivative's row in ``runs/signoff.csv`` and found each equal within its tolerance, and found no figure missing from the row.
Not applicable, with sign-off's reasons: frozen (the configuration freezes nothing, since the whole layout is new), antenna (the kit has no antenna rules), rebuilt (no committed view is listed), levels (no macro is a hardened block), faults (no fault is listed for sign-off; the project's own checks show their faults).

Releases 1.0, 1.1 and 1.2 came out byte-identical to their release runs (DEF md5 ``5e4001777442301c7c7dbae4c9feeccf``, ``503e552d7ee663f8eb1b4847dca850be`` and ``55c406952b70281022e12a9ea703adee``), with their record checks passing.
The derivative's DEF (md5 ``634e5bf411b24b161c73a39181ad51df``) equals that of run l4-1, pass 2, whose figures are recorded in ``runs/signoff.csv``; its GDS differs from that run's only in the dates of its cell records (KLayout's layout comparison finds the two identical).
Nothing is open or pending: ``signoff/`` holds no pending list.

Figures
-------

From ``build/signoff/mtr_l4/report.json`` and the project's own checks in the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Limit
   * - Setup slack at SS, ``clk``
     - +63.2 ps (``g_lane[0].u_lane.m1_periods[1]`` to ``m2_peak_refill[22]``)
     - at least 0
   * - Hold slack at FF
     - +11.1 ps in sign-off (+28.9 ps at SS, +18.4 ps at TT); +12.0 ps with the views' constraints
     - at least 0
   * - Worst functional slew
     - 207.6 ps at SS, at a clock gate's ENA pin
     - 320 ps
   * - Workload power at TT
     - 21.25 mW, of which 12.01 mW in the eight register files at 1.5 mW, 2.85 mW in the clock network, 0.035 mW leakage
     - at most 40 mW
   * - Static drop
     - 7.98 mV (1.14%) on VDD, 9.48 mV (1.35%) on VSS
     - 21 mV (3%) per rail
   * - Die and core
     - die 125.064 x 85.320 um (10,670.46 um2); core 122.688 x 81.810 um at (1.188, 2.430)
     - die area 10,660 to 10,671 um2
   * - Utilization
     - 52.01% at synthesis (the floorplan check, at the rule of 52%); 63.0% routed (the detailed placer), 62.9% in sign-off
     - 52% at synthesis
   * - Cells
     - 20,027 logic cells at synthesis (20,038 cells); 27,455 standard cells placed, of which 200 spares and 60 tie cells; 4,011.3 um2
     - at most 60,000 logic cells
   * - Grid share of tracks
     - 21.7% of M6, 24.3% of M7 (the flow's grid-share check)
     - under 25% each
   * - Spare cells
     - 200 spares and 60 tie cells in 20 groups, four up each lane column and four in the shared area
     - about 1% of the logic cells
   * - Port skew, ``clk`` and ``axi_clk``
     - 10.5 ps and 1.0 ps at SS, the worst corner
     - 62.5 ps and 125 ps
   * - Clock trees at SS, routed
     - ``clk`` arrives at its bridge registers at 183.3 ps and ``axi_clk`` at 186.3 ps, 3.0 ps apart (0.2 ps at FF)
     - within 15 ps
   * - SLVT share
     - 0% (27,455 LVT cells)
     - at most 32%
   * - Crossings at the bridge, routed
     - worst setup 424.7 ps (lockup latch, SS), worst hold 15.3 ps (flop, FF); no negative slack
     - no negative slack

The project's own checks on the derivative's netlist and GDS, from ``make signoff``::

    ok   utilization at synthesis at the rule of 52.0%: 52.01% of a 122.688 x 81.810 um core
    ok   aspect 1.5:1, long side south: 1.4997
    ok   every scan flop in a chain: 5472 of 5472
    crossing at slow: clk 183.3 ps (181 registers), axi_clk 186.3 ps (148 registers), gap -3.0 ps
    crossing at fast: clk 108.8 ps (181 registers), axi_clk 108.6 ps (148 registers), gap +0.2 ps
    clock trees within limits
    no shape above the stack's top layer
    VDD: 74 feed points
    VSS: 70 feed points
    scan shift: 24 passed, 0 failed
    PASS reset: no control output unknown from clk cycle 8 of the reset to 329
    PASS SLVT share 0.0% is within 32%
    PASS crossings: 16 rows at slow, fast, no negative slack in the derivative (worst setup 424.7 ps, hold 15.3 ps)
    ok   spare count within 5% of 0.01 of the logic cells: 200 spares for 200 (20027 logic cells), 60 ties
    ok   every spare output open

The routed checks that follow passed too: the faults of every check on a routed layout, the equivalence of the routed netlists of releases 1.0 and 1.1 and of the derivative with their RTL, release 1.0's views and the derivative's, each with their checks and faults.

Crossings at the bridge
-----------------------

From ``make l4-crossings``: register-to-register paths between the two clocks on the derivative's routed layout beside release 1.0's, each corner in a session of its own.
The derivative has release 1.0's clocks, so each row starts from release 1.0's slack, and no slack may be negative.

.. list-table::
   :header-rows: 1

   * - Direction, kind, check
     - Corner
     - Release 1.0 (ps)
     - Release 1.3 (ps)
   * - ``clk`` to ``axi_clk``, flop, setup
     - SS / FF
     - 462.1 / 778.7
     - 484.6 / 795.8
   * - ``clk`` to ``axi_clk``, flop, hold
     - SS / FF
     - 58.6 / 14.0
     - 58.5 / 15.3
   * - ``clk`` to ``axi_clk``, lockup latch, setup
     - SS / FF
     - 360.0 / 442.7
     - 424.7 / 469.8
   * - ``clk`` to ``axi_clk``, lockup latch, hold
     - SS / FF
     - 609.1 / 596.6
     - 607.0 / 601.6
   * - ``axi_clk`` to ``clk``, flop, setup
     - SS / FF
     - 383.6 / 763.7
     - 543.6 / 847.9
   * - ``axi_clk`` to ``clk``, flop, hold
     - SS / FF
     - 71.6 / 20.2
     - 77.0 / 21.7

Two rows lie below release 1.0's: the flop hold from ``clk`` to ``axi_clk`` at SS by 0.1 ps, and the lockup-latch hold at SS by 2.1 ps. Neither is near zero.
No chain runs through a lockup latch from ``axi_clk`` to ``clk``, so that direction has no latch rows.

Views
-----

``make l4-views`` built the set of release 1.0 into ``build/l4/views`` from the final layout, with ``mtr.def`` (the routed DEF) and ``mtr_spares.tsv`` (260 spare and tie cells).
The views' GDS is the GDS that sign-off read (same md5, ``c11d1e5532175fd4953db9154e29fecb``).
``make check-l4-views``, in the routed checks of ``make signoff`` and again in step 3, gave (excerpt)::

    LEF 125.064 x 85.32 um, 265 signal pins (M5 133, M7 132), supplies VDD 28 shapes, VSS 28 shapes, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7
    the LEF's 267 pins equal the DEF's in name, direction, side, layer and position
    3 Liberty models, the LEF and both netlists have the same ports and directions
    view read lef mtr.lef: mtr 125.064 x 85.320 um, 267 pins, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7
    view read netlist mtr.v: 27463 instances, 265 ports, 28616 nets
    view read spef mtr_ss.spef: every loaded driver annotated, 249 drivers without loads left out
    view read sdc mtr_func.sdc: 2 clocks, no gaps, on 27463 instances, 265 ports, 28616 nets
    ss: 1008 arcs compared, 44 untimed in both copies
    ss: worst delay_max difference -1.02 ps at scan_out[0] fall (model 885.92, flat 886.94)
    ff: worst delay_max difference -0.85 ps at scan_out[6] fall (model 1055.54, flat 1056.39)
    every arc of the models within 5 ps of flat timing
    ok   build/l4/views/logs/read_spef_mtr_ss_SS.log: 200 STA-0106 warnings for 200 spare outputs
    ok   func ff: hold WNS 12.0 ps, setup WNS 469.8 ps, 17570 endpoints
    ok   shift ff: hold WNS 12.0 ps, setup WNS 4844.8 ps, 17570 endpoints
    worst hold with the views' constraints: 12.0 ps (func, ff)
    PASS: hold at or above 0.0 ps in all 6 sessions
    spare list: 260 cells, 200 spares and 60 tie cells, 20 groups in lane 0, lane 1, lane 2, lane 3, shared
    PASS: the spare list agrees with the DEF
    the view checks failed on all five faulty views
    the derivative's view checks failed on all nine faulty inputs

The largest difference between the models and flat timing is 1.02 ps, the fall delay to ``scan_out[0]`` at SS, against 5 ps.
Hold timed from the views alone (routed netlist, SPEF and standalone constraints, one corner and mode a session) is 12.0 ps at FF, 18.9 ps at TT and 29.0 ps at SS, the same in both modes.
The session that writes the FF model, whose constraints leave out the ports' driving cells, gave 10.4 ps (``views ff: setup WNS 475.6 ps, hold WNS 10.4 ps``), the figure of the kind that release 1.0's notes gave (6.2 ps).

Each SPEF read allows the timer's warning STA-0106 on the 200 open spare outputs, which have no net; the read check looks up the loads of every driver without parasitics and, for a pin with no net, the timer warns once.
A one-off run of the router shell on the same layout's views in the working build (same DEF md5) listed the drivers without parasitics that have no net: the 200 spare outputs and no other pin. The check beside the reads holds the number of warnings to the number of spare outputs in the list on every build.

CI on the release commit
------------------------

CI (``.ci/run``) on a clean clone of commit 93bc0c8, with an empty home folder and a copy of the locked files beside it, passed in 1,124 s (19 minutes), with the release's ``make signoff`` and two DRC draws running beside it on the same machine.
It ran the lock, design and bench groups of all four configurations, which pass with the derivative's outline goal and bench patch in the lock.
