release-1.4: Release 1.4, metal-only ECO 2 on the derivative
=============================================================

Release 1.4 is the layout of commit 9285705: release 1.3's routed layout with metal-only ECO 2, in which a request with input color 3 is exempt (green, no tokens taken), made from 20 of release 1.3's spare cells and 57 nets routed again on M2 to M4.

.. image:: release-1.4.png
   :width: 640px
   :alt: routed layout of release 1.4, the whole die with the 57 nets that ECO 2 routed again highlighted

The picture is ``build/l4_eco2/eco2_region_die.png`` of this run (``make eco2-image``): the whole die, with the 57 nets that the ECO routed again drawn over the layout.

What was run, in order, from a fresh clone of commit 9285705 with an empty build folder, beside a copy of the locked files:

#. ``make signoff THREADS=4`` (exit 0 in 8,290 s, 2 h 18 min, with a CI run beside it during its first 18 minutes), which built and signed off release 1.0 with ``signoff/mtr.toml`` and compared its DEF with the released checksum, release 1.1 with ``signoff/mtr_eco1.toml``, release 1.2 with ``signoff/mtr_1g.toml``, the derivative with ``signoff/mtr_l4.toml`` and ECO 2 with ``signoff/mtr_l4_eco2.toml``, with the project's own checks on all five layouts, held the DEFs of releases 1.3 and 1.4 to their checksums, and ended with the routed checks, which now build and check ECO 2's views and run its DRC cover.
#. ``signoff run signoff/mtr_l4_eco2.toml --release --out build/signoff/release-eco2 -j 4`` on the same build (exit 0 in 1,159 s, 19 min).
#. ``make eco2-views check-eco2-views THREADS=4`` and ``make eco2-drc-cover THREADS=4`` on the same build, which found the views and the three seeded draws up to date from step 1 and repeated the view checks with their faults and the cover (exit 0 in 195 s and 104 s).
#. ``signoff run signoff/mtr_l4_eco2.toml --only lock --out build/signoff/lock-eco2`` on main after the documents were committed.

Verdicts
--------

``make signoff`` (exit 0)::

    SIGNOFF PASS mtr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS build/layout/10_eco.def is release 1.0's DEF
    SIGNOFF PASS mtr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mtr_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mtr_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mtr_l4_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS build/l4/layout/10_eco.def is release 1.3's DEF
    PASS build/l4_eco2/layout/10_eco.def is release 1.4's DEF

``signoff run signoff/mtr_l4_eco2.toml --release`` (the report gives ``"release": true`` and nothing not run)::

    SIGNOFF PASS mtr_l4_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/mtr_l4_eco2.toml --only lock`` on main::

    PASS  lock         1 of 1 items passed, 0 s

Asked for the lock group alone, the run ends ``SIGNOFF PARTIAL mtr_l4_eco2 (not signed off): 1 passed`` and lists every other group as not run.
Copying the locked files in again (``rsync -rl --exclude pending``) changed no file.

Item counts of ``mtr_l4_eco2`` in ``make signoff``, every group in both modes (``func`` and ``shift``) and at the three corners; the ``--release`` run gave the same counts:

.. list-table::
   :header-rows: 1

   * - Group
     - Items passed
     - Group
     - Items passed
   * - lock
     - 1 of 1 (the configuration's locked files, with ECO 2's bench patch)
     - size
     - 2 of 2
   * - design
     - 14 of 14
     - structure
     - 7 of 7 (two lockup latches and ten unread inputs listed)
   * - frozen
     - 8 of 8 (base layers, ports, pins, pin order, outline, clock tree, M7 and V6, each with 0 changes)
     - placement
     - 4 of 4
   * - equiv
     - 6 of 6
     - lvs
     - 7 of 7
   * - grid
     - 7 of 7
     - crossings
     - 2 of 2
   * - electrical
     - 13 of 13
     - parasitics
     - 3 of 3
   * - corners
     - 11 of 11
     - slack
     - 36 of 36
   * - macros
     - 7 of 7
     - exceptions
     - 3 of 3
   * - clocks
     - 16 of 16
     - constrained
     - 19 of 19
   * - sdc
     - 21 of 21
     - routing
     - 6 of 6
   * - power
     - 4 of 4
     - rtl
     - 7 of 7 (363 of 17,637 compare points on 20,000 random cycles)
   * - bench
     - 16 of 16
     - coverage
     - 3 of 3 (100% of lines and branches)
   * - ir
     - 2 of 2
     - gatesim
     - 24 of 24
   * - drc
     - 3 of 3 (36 of 117 windows)
     - mutants
     - 2 of 2 (30 of 30, and 20 of 20 in control)
   * - goals
     - 9 of 9
     - record
     - 16 of 16
   * - not applicable
     - antenna, rebuilt, levels, faults
     -
     -

The goals group has nine items: at least 4 updates per cycle (4), at most 10 cycles of latency (9), the die area between 10,660 and 10,671 um2 (10,670), 0 cells added, removed, moved and resized, and at most 70 nets rerouted (57).
The record group compared all 14 recorded figures with ECO 2's row in ``runs/signoff.csv`` and found each equal within its tolerance.
Not applicable, with sign-off's reasons: antenna (the kit has no antenna rules), rebuilt (no committed view is listed), levels (no macro is a hardened block), faults (no fault is listed for sign-off; the project's own checks show their faults).

DEF checksums
-------------

.. list-table::
   :header-rows: 1

   * - Release
     - DEF md5 in this run
     - Recorded in
   * - 1.0
     - ``5e4001777442301c7c7dbae4c9feeccf``
     - run release-1.0, ``RELEASE_DEF_MD5`` (``make check-release-def``)
   * - 1.3
     - ``634e5bf411b24b161c73a39181ad51df``
     - run release-1.3, ``L4_RELEASE_DEF_MD5`` (``make check-eco2-release-defs``)
   * - 1.4
     - ``cef20c04f05d470a5ac684ee9d8a57fc``
     - runs eco2-trial, eco2-1 and eco2-2, ``ECO2_RELEASE_DEF_MD5`` (``make check-eco2-release-defs``)

Releases 1.1 and 1.2 came out byte-identical to their release runs too, with their record checks passing (DEF md5 ``503e552d7ee663f8eb1b4847dca850be`` and ``55c406952b70281022e12a9ea703adee``).
ECO 2's DEF is that of runs eco2-trial, eco2-1 and eco2-2: keeping the seven functional hold buffers by ``dont_touch`` changed the saved database and not the DEF.

Figures
-------

Release 1.3's targets with ECO 2's figures, from ``build/signoff/mtr_l4_eco2/report.json`` and the project's own checks in the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.3 (run release-1.3)
     - Limit
   * - Setup slack at SS, ``clk``
     - +63.2 ps
     - +63.2 ps
     - at least 0
   * - Hold slack at FF
     - +11.0 ps in sign-off, at lane 2's ``ac_aware`` (+28.9 ps at SS, +18.4 ps at TT); +12.0 ps with the views' constraints, 13.3 ps at the edited endpoints
     - +11.1 ps in sign-off; +12.0 ps with the views' constraints
     - at least 0
   * - Worst functional slew
     - 207.7 ps at SS, at a clock gate's ENA pin
     - 207.6 ps at SS
     - 320 ps
   * - Workload power at TT
     - 21.25 mW, of which 12.01 mW in the eight register files at 1.5 mW, 2.85 mW in the clock network, 0.035 mW leakage
     - 21.25 mW
     - at most 40 mW
   * - Static drop
     - 7.98 mV (1.14%) on VDD, 9.48 mV (1.35%) on VSS
     - 7.98 mV on VDD, 9.48 mV on VSS
     - 21 mV (3%) per rail
   * - Die and core
     - die 125.064 x 85.320 um (10,670.46 um2), core 122.688 x 81.810 um, held by the frozen check
     - the same
     - die area 10,660 to 10,671 um2
   * - Utilization
     - 62.9% in sign-off; no cell added
     - 52.01% at synthesis, 62.9% in sign-off
     - 52% at synthesis
   * - Cells
     - release 1.3's 27,455 placed cells, 4,011.3 um2; 20 spares joined; 20,087 logic cells (20,098 cells) at synthesis of the patched RTL, the proofs' reference
     - 20,027 logic cells at synthesis, 27,455 placed
     - at most 60,000 logic cells
   * - Spare cells
     - 20 of 200 used (8 INVx2, 4 OAI21x1, 8 NOR2x1), 180 left tied and open, 60 tie cells
     - 200 spares and 60 tie cells
     - about 1% of the logic cells
   * - Wire length
     - 138,568 um (0.3% over release 1.3's), 57 nets rerouted
     - 138,185 um
     - at most 70 nets rerouted
   * - Port skew, ``clk`` and ``axi_clk``
     - 10.5 ps at SS, the worse of the two (sign-off's ``port_skew_ns``)
     - 10.5 ps and 1.0 ps at SS
     - 62.5 ps and 125 ps
   * - Clock trees at SS, routed
     - release 1.3's, held by the frozen check; 3.0 ps apart at the bridge (0.2 ps at FF)
     - 3.0 ps apart at the bridge
     - within 15 ps
   * - SLVT share
     - 0%
     - 0%
     - at most 32%
   * - Crossings at the bridge, routed
     - worst setup 424.7 ps (lockup latch, SS), worst hold 15.3 ps (flop, FF), none negative
     - the same
     - no negative slack
   * - DRC
     - no marker in a judged rule in sign-off's draw and in draws 3 to 5, which read all 24 windows that the changed wires cross
     - none in sign-off's draw
     - no marker in the judged rules

The project's own checks on ECO 2's layout, from ``make signoff`` (excerpt)::

    crossing at slow: clk 183.3 ps (181 registers), axi_clk 186.3 ps (148 registers), gap -3.0 ps
    crossing at fast: clk 108.8 ps (181 registers), axi_clk 108.6 ps (148 registers), gap +0.2 ps
    clock trees within limits
    no shape above the stack's top layer
    VDD: 74 feed points
    VSS: 70 feed points
    scan shift: 24 passed, 0 failed
    PASS reset: no control output unknown from clk cycle 8 of the reset to 329
    PASS SLVT share 0.0% is within 32%
    ECO spare list: 200 spares, 20 used with 56 pins, 180 unused, 60 tie cells, 7 functional hold buffers
    PASS: the ECO's spare cells agree with its list
    PASS: 10 of 35 layers differ, all in the router's stack, and all 648612 labels match
    PASS crossings: 16 rows at slow, fast, no negative slack in the eco2 (worst setup 424.7 ps, hold 15.3 ps)
    PASS: 96 endpoint checks in build/l4_eco2/endpoints/endpoints.tsv, 0 failures

Views
-----

``make eco2-views`` built release 1.3's set from ECO 2's layout into ``build/l4_eco2/views``, with the shift mode's models ``mtr_shift_ss.lib``, ``mtr_shift_tt.lib`` and ``mtr_shift_ff.lib``, the ECO's spare list ``mtr_spares.tsv`` and the masks' table ``mtr_mask_layers.tsv``.
Each model is written in a session of its own, one corner loaded, from constraints without the ports' driving cells.
``make check-eco2-views``, in the routed checks of ``make signoff``, gave (excerpt)::

    view read lib mtr_shift_ss.lib: mtr_shift_ss/mtr, 265 pins
    6 Liberty models, the LEF and both netlists have the same ports and directions
    ss: 1008 arcs compared, 44 untimed in both copies
    ss: worst delay_max difference -1.02 ps at scan_out[0] fall (model 885.93, flat 886.95)
    tt: worst delay_max difference -1.15 ps at scan_out[0] fall (model 990.49, flat 991.64)
    ff: worst delay_max difference -0.85 ps at scan_out[6] fall (model 1055.54, flat 1056.39)
    every arc of the models within 5 ps of flat timing
    largest model-to-flat difference, build/l4_eco2/views/logs/compare_shift.txt: tt: worst delay_max difference -1.15 ps at scan_out[0] fall (model 9740.49, flat 9741.64)
    ok   func ss: hold WNS 29.0 ps, setup WNS 51.5 ps, 17570 endpoints
    ok   func tt: hold WNS 18.9 ps, setup WNS 400.4 ps, 17570 endpoints
    ok   func ff: hold WNS 12.0 ps, setup WNS 469.8 ps, 17570 endpoints
    ok   shift ff: hold WNS 12.0 ps, setup WNS 4844.8 ps, 17570 endpoints
    worst hold with the views' constraints: 12.0 ps (func, ff)
    PASS: hold at or above 0.0 ps in all 6 sessions
    worst hold at the edited endpoints with the views' constraints, 48 rows: views endpoint func ff hold g_lane[2].u_lane.ac_aware$_DFF_P_/D: 13.3 ps
    ok   every unused spare output open: 180 spares
    ok   every functional hold buffer of the list in the DEF as listed: 7 buffers
    ECO spare list: 200 spares, 20 used with 56 pins, 180 unused, 60 tie cells, 7 functional hold buffers
    PASS: the ECO's spare cells agree with its list
    ok   build/l4_eco2/views/logs/read_spef_mtr_ss_SS.log: 180 warnings of an output on no net for 180 open spare outputs, no input on no net
    ok   build/l4_eco2/views/logs/read_spef_mtr_tt_SS.log: 180 warnings of an output on no net for 180 open spare outputs, no input on no net
    ok   build/l4_eco2/views/logs/read_spef_mtr_ff_SS.log: 180 warnings of an output on no net for 180 open spare outputs, no input on no net
    same mtr.lef: equal to release 1.3's
    diff mtr.gds: differs from release 1.3's, as binary files
    diff mtr.v: differs from release 1.3's in 128 lines
    diff mtr.def: differs from release 1.3's in 1505 lines
    same mtr_func.sdc: equal to release 1.3's
    same mtr_shift.sdc: equal to release 1.3's
    diff mtr_ff.lib: differs from release 1.3's in 7166 lines

    (view faults, each expected to fail)
    FAIL pin req_valid[0]: LEF S M5 (13.008 0 13.032 0.084); DEF S M5 (12.768 0 12.792 0.084)
    FAIL build/l4_eco2/views/faults/flipped_output.lib: res_valid[0] is input, build/l4_eco2/views/mtr.v has output
    FAIL ss req_valid[0] setup rise: model slack 1281.92 ps, flat 1291.38 ps, differs by -9.46 ps
    FAIL func ff: hold WNS -18.0 ps, setup WNS 469.8 ps, 17570 endpoints
    FAIL every spare_* component of the DEF is listed: 1 missing: spare_l2g1_aoi21x1_0
    FAIL every functional hold buffer of the list in the DEF as listed: 1 differ: hold3514 is BUFx4_ASAP7_75t_L PLACED at 10.800 32.940 FS, the list gives BUFx4_ASAP7_75t_L PLACED at 10.854 32.940 FS
    FAIL build/l4_eco2/views/faults/extra_null.log: 181 warnings of an output on no net for 180 open spare outputs
    FAIL build/l4_eco2/views/faults/open_input/read_spef.log: 1 instances with an input on no net, first spare_l0g0_invx2_0/A
    FAIL ss scan_in[0] setup rise: model slack 10026.23 ps, flat 10035.68 ps, differs by -9.45 ps
    FAIL build/l4_eco2/views/faults/moved_lef/mtr.lef differs from release 1.3's

The largest difference between the models and flat timing is 1.15 ps, the fall delay to ``scan_out[0]`` at TT, in both modes, against 5 ps.
Hold timed from the views alone is 12.0 ps at FF, 18.9 ps at TT and 29.0 ps at SS, the same in both modes; at the edited endpoints it is 13.3 ps, at lane 2's ``ac_aware`` at FF.
The LEF and both constraint files are equal to release 1.3's; the GDS, netlists, DEF, models and parasitics differ, as the edit makes them.

DRC cover of the changed windows
--------------------------------

``make eco2-drc-cover``, in the routed checks of ``make signoff``, ran sign-off's DRC alone with seeds 3, 4 and 5 side by side, each in its own folder, and took sign-off's own draw from the run of ``mtr_l4_eco2``::

    draw signoff: drc pass, 0 markers in judged rules, GDS sha256 10f6df63f99d, DEF sha256 59274f3d108b
    draw seed3: drc pass, 0 markers in judged rules, GDS sha256 10f6df63f99d, DEF sha256 59274f3d108b
    draw seed4: drc pass, 0 markers in judged rules, GDS sha256 10f6df63f99d, DEF sha256 59274f3d108b
    draw seed5: drc pass, 0 markers in judged rules, GDS sha256 10f6df63f99d, DEF sha256 59274f3d108b
    c0l2: read by signoff
    c0l3: read by signoff, seed4
    c0l4: read by seed3, seed4, seed5
    (18 more windows, each read by at least one draw)
    c11l4: read by signoff, seed3
    changed windows read: 24 of 24
    PASS DRC cover: every changed window read by a draw that passed, 4 draws

Every draw read the ECO's GDS and DEF (the same checksums; the GDS's is this build's, since the GDS holds the time it was written, and the DEF's is that of every build of the ECO), and the 24 windows that the changed wires cross were each read by at least one draw with no marker in a judged rule.
``make check-eco2-drc-cover-fault`` gave ``changed windows read: 24 of 25`` and ``FAIL c0l0 read by no draw that passed`` on a list with one window that no draw read.

CI on the release commit
------------------------

CI (``.ci/run``) on a clean clone of commit 9285705, with an empty home folder and a copy of the locked files beside it, passed in 1,067 s (18 minutes), with this run's ``make signoff`` running beside it on the same machine. On the machine before it, CI passed in 1,212 s on a clean clone of 9285705 and in 1,232 s on one of fbe48bf, each beside a ``make signoff``.
It ran the lock, design and bench groups of all five configurations, the unit benches and the faults that need no routed layout.

Earlier attempts
----------------

The same steps from a clean clone of commit fbe48bf signed off all five configurations with the verdicts above (SIGNOFF PASS each, the three DEF checks passing) and stopped in the routed checks at ``check-eco2-view-compare``: with the make file's ``pipefail``, the exit status of ``diff`` on the first view that differs from release 1.3's (the GDS) ended the recipe.
Commit 9285705 mends that recipe; on the same build it then reported every view, and the view faults, the DRC cover, its fault and the DEF checksums' faults passed (12 min 47 s). ``--release`` on that build gave ``SIGNOFF PASS mtr_l4_eco2: 30 passed``.

A second attempt, from a clean clone of 9285705 on the machine before this one, gave the verdicts above in ``make signoff`` (exit 0, 7,411 s, with the first attempt's remaining checks and a CI run beside it); the machine was replaced while its ``--release`` run had just started, and its build folder went with it. This run repeats every step from a clean clone of 9285705 on the new machine.

Open
----

- Hold at FF is +11.0 ps in sign-off and +12.0 ps with the views' constraints; that is all the margin the block leaves to the top.
- Two crossing rows of the derivative lie below release 1.0's, none negative: ``clk`` to ``axi_clk`` flop hold at SS by 0.1 ps and latch hold at SS by 2.1 ps. The routed bridge gap between the trees is -3.0 ps at SS, within 15 ps.
- Sign-off's DRC reads sampled windows. With the seeds it reads all 24 windows that the changed wires cross; the other 93 hold no changed wiring.
- Sign-off's rtl check rests on random cycles for 363 of 17,637 compare points; ``make eco2-equiv-final`` proves the routed netlist equal to the patched RTL through its synthesis.
- Power and drop are estimates: they rest on 1.5 mW per register file and on the assumed bump map.
- The control survivor of mutant draw 2, ``h1_writes`` reset to 1 in lane 1, cannot be seen at any port; this is argued, not proved (README, Open).
- The seven scan-path hold buffers that carry function are kept by ``dont_touch`` in the saved database only; a flow that starts from the DEF or netlist must set it again from the spare list.
- No item is pending. No 'tool:' row exists in any configuration.
