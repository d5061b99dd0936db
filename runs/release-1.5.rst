release-1.5: Release 1.5, power recovery on the derivative
==========================================================

Release 1.5 is the layout of commit 5336ecd: release 1.4's function, with ECO 2 in the RTL, laid out again for power in release 1.3's outline, pins, grid, feed points and spares, as a drop-in for release 1.4 in the chip's 32 places.
Its DEF is run lp-1's byte for byte.

.. image:: release-1.5.png
   :width: 640px
   :alt: routed layout of release 1.5, eight register files along the north edge and the four lanes' logic below them, in release 1.3's outline

The picture is ``build/l4_lp/l4_lp.png`` of this run's ``make signoff`` (``make lp-image``, in the routed checks), committed as drawn.

What was run
------------

In order, from a fresh clone of commit 5336ecd with an empty build folder and an empty home folder, beside a copy of the locked files:

#. ``make signoff THREADS=4`` (exit 0 in 5,257 s, 1 h 28 min, with nothing else running for most of it), which built and signed off release 1.0 with ``signoff/mtr.toml`` and compared its DEF with the released checksum, release 1.1 with ``signoff/mtr_eco1.toml``, release 1.2 with ``signoff/mtr_1g.toml``, release 1.3 with ``signoff/mtr_l4.toml``, release 1.4 with ``signoff/mtr_l4_eco2.toml`` and the DEFs of releases 1.3 and 1.4 against theirs, and release 1.5 with ``signoff/mtr_l4_lp.toml`` with its DEF against run lp-1's and its grid against release 1.4's, each with the project's checks on its layout, then the routed checks: the proofs, the breakdowns, the faults, the views of every release with their checks, release 1.5's arcs and its picture.
#. ``signoff run signoff/mtr_l4_lp.toml --release --out build/signoff/release-lp -j 8`` on the same build (exit 0 in 369 s).
#. ``signoff run signoff/mtr_l4_lp.toml --only lock --out build/signoff/lock-lp`` on main after the documents were committed.

A first clone, of commit fa81c3c, ran the same ``make signoff`` to its last minutes: every configuration gave SIGNOFF PASS and every DEF its checksum, and it stopped at ``check-lp-arcs-fault``, whose new fault read the arc table before ``make lp-arcs`` had written it (``awk: cannot open "build/l4_lp/arcs/arcs.tsv"``). Commit 5336ecd makes the fault target run after ``lp-arcs``; the remaining targets then passed on that build, and ``--release`` on it gave ``SIGNOFF PASS mtr_l4_lp: 30 passed`` (562 s). The release is the second clone's run, from the start.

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
    SIGNOFF PASS mtr_l4_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS build/l4_lp/layout/10_eco.def is release 1.5's DEF
    PASS build/l4_lp/layout/10_eco.def: special nets equal to release 1.4's, 62696 lines
    PASS build/l4_lp/views/mtr.lef: size, pins and pin shapes equal to build/l4/views/mtr.lef

``signoff run signoff/mtr_l4_lp.toml --release`` (the report gives ``"release": true`` and nothing not run)::

    SIGNOFF PASS mtr_l4_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/mtr_l4_lp.toml --only lock`` on main, after the records were committed::

    PASS  lock         3 of 3 items passed, 0 s

Asked for the lock group alone, the run ends ``SIGNOFF PARTIAL`` and lists every other group as not run. Copying the locked files in again (``rsync -rl --exclude pending``, compared by content) changed no file.

Item counts of ``mtr_l4_lp``, every group in both modes and at the three corners; the ``--release`` run gave the same counts:

.. list-table::
   :header-rows: 1

   * - Group
     - Items passed
     - Group
     - Items passed
   * - lock
     - 3 of 3
     - size
     - 2 of 2
   * - design
     - 14 of 14
     - structure
     - 7 of 7
   * - frozen
     - 4 of 4 (ports, pins, pin order and outline against release 1.4's DEF, each with 0 changes)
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
     - 7 of 7
   * - bench
     - 16 of 16
     - coverage
     - 3 of 3 (100% of lines, 99.3% of branches)
   * - ir
     - 2 of 2
     - gatesim
     - 24 of 24
   * - drc
     - 3 of 3 (36 of 117 windows)
     - mutants
     - 2 of 2 (30 of 30, and 20 of 20 in control)
   * - goals
     - 10 of 10
     - record
     - 16 of 16
   * - not applicable
     - antenna, rebuilt, levels, faults
     -
     -

The goals group has ten items: at least 4 updates per cycle (4), at most 10 cycles of latency (9), the die area between 10,660 and 10,671 um2 (10,670), ``hold_slack_ns`` at least 0.011 (0.011967), ``power_mw`` at most 20 (19.965), ``clock_latency_ns`` from 0.182 to 0.192 (0.18664) and ``workload_ns`` from 5,959 to 5,961 (5,960).
Coverage leaves one branch: the configured flags' hold branch (``build/l4_lp/src/rtl/mtr_lane.sv``, line 265), which their clock gate makes unreachable, since it opens only at a reset or a configuration write.

DEF checksums
-------------

.. list-table::
   :header-rows: 1

   * - Release
     - DEF md5 in this run
     - Recorded in
   * - 1.0
     - ``5e4001777442301c7c7dbae4c9feeccf``
     - run release-1.0 (``make check-release-def``)
   * - 1.3
     - ``634e5bf411b24b161c73a39181ad51df``
     - run release-1.3 (``make check-eco2-release-defs``)
   * - 1.4
     - ``cef20c04f05d470a5ac684ee9d8a57fc``
     - run release-1.4 (``make check-eco2-release-defs``)
   * - 1.5
     - ``d8385ae8fb4393d05c1be933475bcdfb``
     - run lp-1, ``LP_RELEASE_DEF_MD5`` (``make check-lp-release-def``)

Figures
-------

From ``build/signoff/mtr_l4_lp/report.json`` and the project's checks in the same run, beside release 1.4's (run release-1.4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.4
     - Limit or goal
   * - Workload power at TT
     - 19.965 mW, of which 12.01 mW in the register files, 2.13 mW in the clock network, 4.59 mW in flip-flops
     - 21.248 mW
     - at most 20.0 mW
   * - Setup slack at SS, FF and TT
     - +119.5, +464.2 and +439.8 ps
     - +63.2 ps at SS
     - at least 0
   * - Hold slack at FF, TT and SS, both modes
     - +12.0, +18.9 and +33.5 ps
     - +11.0 ps at FF
     - at least 11 ps
   * - ``clock_latency_ns``
     - 0.1866 ns (``axi_clk``'s mean arrival at SS; ``clk``'s 0.1834 ns)
     - 0.1868 ns (``clk``'s)
     - 0.182 to 0.192 ns
   * - ``port_skew_ns``, ``clock_skew_ns``
     - 9.3 ps, 21.4 ps
     - 10.5 ps, 20.2 ps
     - 62.5 ps for the ports
   * - Clock trees at SS, routed
     - ``clk`` 173.5 to 196.1 ps (mean 186.1, skew 22.6); ``axi_clk`` mean 186.6 ps, skew 1.9 ps; 5.8 ps apart at the bridge; register files 8.5 to 19.8 ps before the register mean
     - ``clk`` mean 187.0 ps, skew 19.7 ps
     - 15 ps at the bridge, 30 ps for the register files
   * - Worst functional slew
     - 209.0 ps at SS
     - 207.7 ps
     - 320 ps
   * - Static drop
     - 8.76 mV (1.25%) on VDD, 9.46 mV (1.35%) on VSS
     - 7.98 and 9.48 mV
     - 21 mV (3%)
   * - Cells
     - 20,028 logic cells at synthesis, 25,516 placed, 3,841.0 um2; 61.2% utilization
     - 27,455 placed, 62.9%
     - at most 60,000 logic cells
   * - Crossings at the bridge
     - 16 rows at SS and FF, none negative; worst setup 390.9 ps, worst hold 18.8 ps
     - worst setup 424.7 ps, hold 15.3 ps
     - no negative slack
   * - Scan shift
     - 24 of 24, eight chains of 684 flops, clocks together and apart
     - the same
     -
   * - Spare cells
     - 200 spares and 60 ties, all open
     - 20 used, 180 open
     -

Checks of the project in the same run
-------------------------------------

- Floorplan, clock trees at the tree stage and routed, GDS stack (no shape above M7) and feed points, scan shift, four-state reset and SLVT share (0%) on release 1.5's layout (``make lp-checks``), crossings (``make lp-crossings``), spares (``make check-lp-spares``), grid (``make check-lp-grid``).
- The release's synthesis proved equal to release 1.4's RTL and its routed netlist to its own RTL (``make lp-equiv-release lp-equiv``), lever 6's sources proved too (``make lp-access-proof``), each proof's fault failing as intended.
- The breakdowns of release 1.4 and release 1.5 (``make lp-breakdown lp-layout-breakdown``), summing to sign-off's power, and their fault.
- The views (``make lp-views check-lp-views``) with their faults: every model arc within 1.40 ps of flat timing, hold from the views 13.0 ps at FF, LEF equal to release 1.3's, constraint files equal but for the reference registers; and the arcs against release 1.4's models (``make lp-arcs``), as in run lp-views.
- The DRC draws of run lp-drc-cover were run on the working build, whose DEF has the md5 above; they were not repeated here.
