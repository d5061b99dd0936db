release-1.1: Release 1.1
========================

Release 1.1 is the layout of commit 24b98f4: release 1.0's routed layout with functional ECO 1 (runs eco1-trial and eco1), in which a request to an unconfigured meter is marked red.

What was run, in order, from a fresh clone of commit 24b98f4 with an empty build folder:

#. ``make signoff`` (42 min), which built release 1.0's layout and signed it off with ``signoff/mtr.toml``, then built the ECO from it (patched copy, synthesis, edit, proof, routing, ECO stage, GDS) and signed that off with ``signoff/mtr_eco1.toml``, with the project's own checks on both layouts.
#. ``signoff run signoff/mtr_eco1.toml --release --out build/signoff/release-eco1 -j 4`` on the same build (19 min).
#. ``make eco1-views`` on the same build: the views of the ECO's layout, their checks and their faults.
#. ``make eco1-image`` and ``make eco1-endpoints`` on the same build.

Verdicts
--------

``make signoff``::

    figures: bench_updates_per_cycle=5 bench_latency_cycles=9 synth_cells=25003 die_area_um2=13101 core_area_um2=12517
             cell_area_um2=4846 wire_length_um=1.7273e+05 power_mw=25.954 period_ns=1.25 setup_slack_ns=0.087636
             hold_slack_ns=0.006798 timed_endpoints=28802 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mtr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 144 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_updates_per_cycle=5 bench_latency_cycles=9 synth_cells=25047 die_area_um2=13101 core_area_um2=12517
             cell_area_um2=4846.9 wire_length_um=1.7277e+05 power_mw=25.956 period_ns=1.25 setup_slack_ns=0.087636
             hold_slack_ns=0.006798 timed_endpoints=28802 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mtr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/mtr_eco1.toml --release`` (the report gives ``"release": true`` and nothing not run)::

    SIGNOFF PASS mtr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's layout came out byte-identical to that of run release-1.0 (DEF md5 ``5e4001777442301c7c7dbae4c9feeccf``), and both record checks passed against ``runs/signoff.csv``, which was not rewritten.
The ECO's DEF (md5 ``503e552d7ee663f8eb1b4847dca850be``) equals that of the recording run in the development build.
Nothing is open or pending: ``signoff/`` holds no pending list.
Not applicable, with sign-off's reasons: antenna (the kit has no antenna rules), rebuilt (no committed view is listed), levels (no macro is a hardened block), faults (no fault is listed for sign-off; the project's own checks show their faults in CI).

Frozen check and goals of ``mtr_eco1``:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Goal
   * - Ports, pins, pin order, outline, placement, clock tree
     - 0 changes each
     - kept
   * - Cells moved, removed, resized
     - 0, 0, 0
     - 0 each
   * - Cells added
     - 10
     - at most 20
   * - Nets rerouted
     - 30
     - at most 60

The project's own checks, run by ``make signoff`` on the ECO's netlist and GDS::

    no shape above the stack's top layer
    crossing at slow: clk 202.6 ps (192 registers), axi_clk 197.5 ps (148 registers), gap +5.1 ps
    clock trees within limits
    scan shift: 24 passed, 0 failed
    PASS reset: no control output unknown from clk cycle 8 of the reset to 331
    PASS SLVT share 0.0% is within 32%

View checks of the ECO's layout::

    the LEF's 294 pins equal the DEF's in name, direction, side, layer and position
    3 Liberty models, the LEF and both netlists have the same ports and directions
    ss: worst delay_max difference -1.28 ps at scan_out[0] fall (model 868.20, flat 869.48)
    ff: worst delay_max difference -1.14 ps at scan_out[1] fall (model 1029.96, flat 1031.10)
    every arc of the models within 5 ps of flat timing
    the view checks failed on all five faulty views

The GDS of the views is the GDS that sign-off read (same md5, ``fc67c1baa63afecbbc2285db123a6242``).
``make eco1-endpoints`` gave the table of run eco1 again, and ``make eco1-image`` the same pictures.
The picture ``release-1.1.png`` is drawn from this run's ECO DEF.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, SS
     - +87.6 ps
     - +87.6 ps (the same path; the edited registers keep 542.0 ps)
   * - Hold slack, FF
     - +6.8 ps
     - +6.8 ps (the same path; the edited registers keep 21.3 ps)
   * - Power of the workload, TT
     - 25.954 mW
     - 25.956 mW
   * - Static drop, VDD and VSS
     - 14.2 and 9.98 mV
     - 14.2 and 9.98 mV
   * - Cells at synthesis
     - 25,003
     - 25,047 (the patched RTL's synthesis, the equivalence reference; never placed)
   * - Cell area, routed
     - 4,846.0 um2
     - 4,846.9 um2
   * - Wire length
     - 172,728 um
     - 172,772 um

Not checked here
----------------

- DRC read the default draw of windows only, as in every sign-off run, and it held the new cells of lanes 0, 3 and 4. Draws 3, 4 and 5 followed on the same layout (run eco1-drc-draws) and hold every new cell.
- ``signoff run signoff/mtr.toml --release`` was not run again; release 1.0's record is run release-1.0.
