Runs
====

Each run that decided something has a record in this folder. Figures at placement are from the router shell's static timing at the slow corner (SS) in the functional mode, with scan flops, clock gates, 5% derates and the clock uncertainties in, and ideal clocks. From route-1 on, clocks are propagated, hold is the worst of SS and FF, and routed figures use extracted parasitics. Sign-off's own figures come from its runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS clk (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Routing overflow
     - DRC count
     - Area (um2)
   * - `synth-1 <synth-1.rst>`_
     - c2d8ced, 7d60021
     - Synthesis, 4 and 5 lanes
     - −2.0 (estimate, 5 lanes)
     - not reported
     - not reported
     - not routed
     - not routed
     - 3,705.1 cells, 2,809.0 macros
   * - `place-1 <place-1.rst>`_
     - d686117
     - Placement with repair, 5 lanes
     - +86.7
     - 0.0
     - −9.0 (before clock trees)
     - 0 (global route estimate)
     - not routed (placement check clean)
     - 7,179 cells and macros, 57% of the core
   * - `route-1 <route-1.rst>`_
     - d37d0c8
     - Clock trees, routing and GDS
     - +67.1
     - 0.0
     - +6.6 (FF)
     - 0
     - 0 (router's check)
     - 7,774 cells and macros, 62% of the core
   * - `signoff-1 <signoff-1.rst>`_
     - a636633
     - Full sign-off on route-1
     - +78.8
     - 0.0
     - +6.7 (FF)
     - 0
     - 439 (V1.S.2, in 36 of 140 windows)
     - 4,899.6 cells
   * - `signoff-2 <signoff-2.rst>`_
     - af727b1
     - Full sign-off after the V1 blockages; SIGNOFF PASS
     - +78.8
     - 0.0
     - +6.8 (FF)
     - 0
     - 0
     - 4,899.6 cells
   * - `trial-macro-grid <trial-macro-grid.rst>`_
     - 47e12c2, floorplan changed in a trial build
     - Macros against the M5 tracks, not taken
     - +75.1
     - 0.0
     - +6.0 (FF)
     - 0
     - 0 (router's check and sign-off's drc)
     - die 139.644 x 93.960 um
   * - `route-2 <route-2.rst>`_
     - 71c60fb, in a separate build folder
     - Frozen outline, macros clear of the M5 tracks, no V4 blockage
     - +81.5
     - 0.0
     - +6.7 (FF)
     - 0
     - 0 (router's check and sign-off's drc)
     - 7,720 cells and macros, 62% of the core
   * - `signoff-3 <signoff-3.rst>`_
     - 0e98b5c, clean checkout
     - Full sign-off at the corrected limits, new grid; SIGNOFF PASS
     - +87.6
     - 0.0
     - +6.8 (FF)
     - 0
     - 0
     - 4,846.0 cells
   * - `drc-draws <drc-draws.rst>`_
     - 0e98b5c
     - DRC alone on seeds 3, 4 and 5 of the signoff-3 layout
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in each draw
     - as signoff-3
   * - `release-1.0 <release-1.0.rst>`_
     - 2349b28, clean checkout
     - Release 1.0: sign-off, then sign-off with ``--release``, then the views and their checks; SIGNOFF PASS with nothing open
     - +87.6
     - 0.0
     - +6.8 (FF)
     - 0
     - 0
     - 4,846.0 cells (the layout of signoff-3)
   * - `eco1-trial <eco1-trial.rst>`_
     - 451c014, on the release 1.0 build
     - Functional ECO 1 on release 1.0's layout, full sign-off of ``mtr_eco1`` to set its goals; all passed but the record check, which had no row yet
     - +87.6
     - 0.0
     - +6.8 (FF)
     - 0
     - 0
     - 4,846.9 cells; 10 added, none moved or removed
   * - `eco1 <eco1.rst>`_
     - f8bba1e
     - Functional ECO 1: the edit, its proof, routing of 30 nets and the slack at the edited registers beside release 1.0
     - +87.6 (542.0 at the edited registers)
     - 0.0
     - +6.8 (FF; 21.3 at the edited registers)
     - 0
     - 0 (router's check)
     - 4,846.9 cells
   * - `release-1.1 <release-1.1.rst>`_
     - 24b98f4, clean checkout
     - Release 1.1: ``make signoff`` with both configurations, then ``mtr_eco1`` with ``--release``, then the ECO's views and their checks; SIGNOFF PASS with nothing open
     - +87.6
     - 0.0
     - +6.8 (FF)
     - 0
     - 0
     - 4,846.9 cells; 10 added, none moved, removed or resized
   * - `eco1-drc-draws <eco1-drc-draws.rst>`_
     - 24b98f4
     - DRC alone on seeds 3, 4 and 5 of the release-1.1 layout, over every new cell
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in each draw
     - as release-1.1
   * - `1g-trial <1g-trial.rst>`_
     - 74d974f, build/1g-trial
     - The 1 GHz grade at release 1.0's synthesis effort: synthesis with the grade's constraints, layout to GDS and the path classes
     - +49.3 placed, +30.0 routed
     - 0.0
     - +5.1 (FF)
     - 0
     - 0 (router's check)
     - 3,781.7 cells at synthesis, 52.65% of the core with the macros
   * - `1g-1 <1g-trial.rst>`_
     - 74d974f
     - The grade at high synthesis effort, layout to GDS and the path classes
     - +63.6 placed, +35.5 routed
     - 0.0
     - +5.4 (FF)
     - 0
     - 0 (router's check)
     - 3,755.1 cells at synthesis, 52.44% of the core with the macros
   * - `1g-signoff-1 <1g-signoff-1.rst>`_
     - 74d974f
     - Sign-off of run 1g-1 and the project's own checks; all passed but the record check, which had no row yet
     - +46.7
     - 0.0
     - +5.0 (FF)
     - 0
     - 0
     - 4,809.2 cells
   * - 1g-signoff-2
     - 4ef5085
     - The grade with hold repaired to 10 ps: ``make signoff-1g SIGNOFF_FLAGS=--record``, SIGNOFF PASS, figures written to ``signoff.csv`` (commit 752d7ae)
     - +49.2
     - 0.0
     - +9.1 (FF)
     - 0
     - 0
     - 4,955.3 cells
   * - `release-1.2 <release-1.2.rst>`_
     - 752d7ae, clean checkout
     - Release 1.2: ``make signoff`` with all three configurations, then ``mtr_1g`` with ``--release``, then the grade's views and their checks; SIGNOFF PASS with nothing open
     - +49.2
     - 0.0
     - +9.1 (FF)
     - 0
     - 0
     - 4,955.3 cells
   * - `1g-drc-draws <1g-drc-draws.rst>`_
     - 752d7ae
     - DRC alone on seeds 3, 4 and 5 of the grade's layout
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in each draw
     - as release-1.2
   * - `l4-trial <l4-trial.rst>`_
     - 16a10d3, derivative files in the work tree
     - The four-lane derivative: synthesis at release 1.0's script and effort, the outline sized from it, a trial placement without spares
     - −19.4 (estimate); +98.9 placed
     - 0.0
     - −7.7 (ideal clocks, before hold repair)
     - 0 (global route estimate)
     - not routed
     - 2,973.4 cells and 2,247.2 macros at synthesis, 52.01% of the core
   * - `l4-1 <l4-1.rst>`_
     - 3d58560 (pass 1), cacb7e3 (pass 2), b5cd2cd (pass 3)
     - The derivative's first full pass: spares, test-enable tree, clock trees, routing, ECO stage, GDS, sign-off and the project's own checks; SIGNOFF PASS from pass 2 on, figures written to ``signoff.csv`` (commit b3e95eb)
     - +80.8 placed, +63.2 routed (sign-off)
     - 0.0
     - +11.1 (FF)
     - 0
     - 0
     - 4,011.3 cells, 63.0% routed
   * - `l4-drc-draws <l4-drc-draws.rst>`_
     - cacb7e3
     - DRC alone on seeds 3, 4 and 5 of the derivative's layout
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in each draw
     - as l4-1
   * - `release-1.3 <release-1.3.rst>`_
     - 93bc0c8, clean checkout
     - Release 1.3: ``make signoff`` with all four configurations, then ``mtr_l4`` with ``--release``, then the derivative's views and their checks; SIGNOFF PASS with nothing open
     - +63.2
     - 0.0
     - +11.1 (FF)
     - 0
     - 0
     - 4,011.3 cells, 63.0% routed
   * - `l4-drc-cover <l4-drc-cover.rst>`_
     - 93bc0c8 (layout), 50b0655 (window script)
     - DRC alone on further seeds of the derivative's layout, and the windows that each draw read, seeds 3 to 65 with sign-off's draw read 107 of the 117 windows, the ten unread listed
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in each draw
     - as release-1.3
   * - `eco2-trial <eco2-trial.rst>`_
     - 35d1055, on release 1.3's layout
     - ECO 2: the edit (20 spares), its proof, the route of the 56 touched nets on M2 to M4, endpoints before and after, mask XOR, changed windows, frozen check alone
     - +63.2 (sign-off, run eco2-1)
     - 0.0
     - +13.3 at the edited endpoints (FF, endpoint report)
     - 0
     - 0
     - as release-1.3, no cell added
   * - `eco2-1 <eco2-1.rst>`_
     - 35d1055, then 8a45d4f for the recording run
     - ECO 2's first full sign-off: every group passed but record, which had no row; the recording run then gave SIGNOFF PASS ``mtr_l4_eco2``
     - +63.2
     - 0.0
     - +11.0 (FF, at lane 2's ``ac_aware``)
     - 0
     - 0
     - 4,011.3 cells, 62.86% in sign-off
   * - `eco2-drc-draws <eco2-drc-draws.rst>`_
     - 8a45d4f (layout of eco2-1)
     - DRC alone on seeds 3 to 5 of ECO 2's layout: with sign-off's draw they read all 24 windows that the changed wires cross
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in each draw
     - as eco2-1
   * - `eco2-2 <eco2-2.rst>`_
     - 8a45d4f, clean checkout; 01ca35b for ECO 2's second sign-off
     - ``make signoff`` with all five configurations, 129 min, SIGNOFF PASS for each; then ``mtr_l4_eco2`` again with the bench's better tests, SIGNOFF PASS
     - +63.2
     - 0.0
     - +11.0 (FF)
     - 0
     - 0
     - as eco2-1
   * - `release-1.4 <release-1.4.rst>`_
     - 9285705, clean checkout (a first attempt from fbe48bf stopped in the routed checks; a second, from 9285705, lost its build with the machine during ``--release``)
     - Release 1.4: ``make signoff`` with all five configurations, then ``mtr_l4_eco2`` with ``--release``, ECO 2's views with their checks and its DRC cover; SIGNOFF PASS with nothing open
     - +63.2
     - 0.0
     - +11.0 (FF)
     - 0
     - 0 (24 of 24 changed windows read)
     - 4,011.3 cells, 62.9% in sign-off
   * - `lp-breakdown <lp-breakdown.rst>`_
     - 9f7499e, on release 1.4's layout
     - Release 1.4's power by instance class, summing to sign-off's 21.248 mW; sign-off's slack, clocks and power only
     - +63.2
     - 0.0
     - +11.0 (FF)
     - 0
     - not run
     - as release-1.4
   * - `lp-trial <lp-trial.rst>`_
     - d1fb1e7; 14367df for ``access`` and ``rtl_access``
     - Release 1.5's levers one at a time and together on 16 trial layouts, sign-off's slack, clocks and power on each; ``slew55`` stopped in the route stage; lever 6 (the access unit's gates) not kept
     - +86.6 to +110.3 (sign-off, SS)
     - 0.0
     - +10.4 to +12.8 (FF)
     - 0
     - not run
     - not reported
   * - `lp-1 <lp-1.rst>`_
     - 9f7499e (pass 1, hold to 12 ps), d1fb1e7 (pass 2, 13 ps), f5aed7c clean checkout (pass 3)
     - Release 1.5's first full pass: SIGNOFF PASS ``mtr_l4_lp`` at 19.965 mW, the project's checks, the proofs and the breakdown beside release 1.4's; ``make signoff`` with all six configurations, SIGNOFF PASS for each
     - +119.5
     - 0.0
     - +12.0 (FF)
     - 0
     - 0
     - 3,841.0 cells, 61.2% in sign-off
   * - `lp-hold <lp-hold.rst>`_
     - ceb9cf0 to d0adfc1, on lp-1's layout
     - The three worst hold paths that sign-off reads below the flow, in both sessions side by side; the cause is the extraction, and the 13 ps repair stays
     - not reported
     - 0.0
     - +12.0 (FF, sign-off), +13.0 (flow)
     - 0
     - not run
     - as lp-1
   * - `lp-views <lp-views.rst>`_
     - ceb9cf0 to 858a8f0, on lp-1's layout
     - Release 1.5's hand-off views and their checks, and the port arcs against release 1.4's models
     - not reported
     - 0.0
     - +13.0 (FF, views alone)
     - 0
     - not run
     - as lp-1
   * - `lp-drc-cover <lp-drc-cover.rst>`_
     - 81ff39b, on lp-1's layout
     - Sign-off's DRC draw and seeds 3 to 65 on release 1.5's layout: no marker in a judged rule in 64 draws, 107 of 117 windows read
     - not reported
     - 0.0
     - not reported
     - 0
     - 0
     - as lp-1
   * - `release-1.5 <release-1.5.rst>`_
     - 5336ecd, clean checkout
     - Release 1.5: ``make signoff`` with all six configurations and ``--release`` of ``mtr_l4_lp``, all SIGNOFF PASS, DEF equal to lp-1's
     - +119.5
     - 0.0
     - +12.0 (FF)
     - 0
     - 0
     - 3,841.0 cells, 61.2% in sign-off
