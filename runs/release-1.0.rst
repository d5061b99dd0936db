release-1.0: Release 1.0
========================

Release 1.0 is the layout of commit 2349b28, the final layout of the closure work (runs signoff-3 and drc-draws).
Since the commit of signoff-3 (0e98b5c), the commits up to 2349b28 changed documents, the ECO stage's repair aim, the view scripts' defaults and the route stage's script; they build the same layout, and the ECO stage's DEF is byte-identical to that of signoff-3 (md5 ``5e4001777442301c7c7dbae4c9feeccf``).

What was run, in order, from a fresh clone of commit 2349b28 with an empty build folder:

#. ``make signoff``, which built the layout through the ECO stage and ran every sign-off check; its record check compared the figures with ``runs/signoff.csv`` (not rewritten).
#. ``signoff run signoff/mtr.toml --release --out build/signoff/release -j 4`` on the same build.
#. ``make views``, ``make check-views`` and ``make check-views-fault`` on the same build.

A first try of step 2 stopped before it ran any check (``SIGNOFF ERROR``), because its output folder held files that a stopped earlier attempt had left; the folder was emptied and step 2 ran again.
The views had been built once between the two tries; after step 2, ``make views`` found them up to date, and both view checks ran again.

Verdicts
--------

``make signoff`` (26 min 43 s)::

    figures: bench_updates_per_cycle=5 bench_latency_cycles=9 synth_cells=25003 die_area_um2=13101 core_area_um2=12517
             cell_area_um2=4846 wire_length_um=1.7273e+05 power_mw=25.954 period_ns=1.25 setup_slack_ns=0.087636
             hold_slack_ns=0.006798 timed_endpoints=28802 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mtr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/mtr.toml --release`` (23 min 29 s; the report gives ``"release": true`` and nothing not run)::

    figures: bench_updates_per_cycle=5 bench_latency_cycles=9 synth_cells=25003 die_area_um2=13101 core_area_um2=12517
             cell_area_um2=4846 wire_length_um=1.7273e+05 power_mw=25.954 period_ns=1.25 setup_slack_ns=0.087636
             hold_slack_ns=0.006798 timed_endpoints=28802 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mtr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed with all 16 recorded figures equal to those of signoff-3.
Nothing is open or pending: ``signoff/`` holds no pending list.
Not applicable, with sign-off's reasons: frozen (the configuration freezes nothing), antenna (the kit has no antenna rules), rebuilt (no committed view is listed), levels (no macro is a hardened block), faults (no fault is listed for sign-off; the project's own checks show their faults in CI).

View checks::

    the LEF's 294 pins equal the DEF's in name, direction, side, layer and position
    3 Liberty models, the LEF and both netlists have the same ports and directions
    ss: 1116 arcs compared, 44 untimed in both copies
    ss: worst delay_max difference -1.28 ps at scan_out[0] fall (model 868.19, flat 869.47)
    ff: 1116 arcs compared, 44 untimed in both copies
    ff: worst delay_max difference -1.14 ps at scan_out[1] fall (model 1029.96, flat 1031.10)
    every arc of the models within 5 ps of flat timing
    the view checks failed on all five faulty views

The GDS of the views is the GDS that sign-off read (same md5, ``c2e4ac4c7eb7f1dc5eb410f7b8faca17``).

Afterwards, on the same build, ``make vt-share`` gave ``PASS SLVT share 0.0% is within 32%``, and ``make check-clock-tree`` gave ``clock trees within limits``: at SS, ``clk`` 193.8 to 210.4 ps (mean 202.7, skew 16.6 ps) and ``axi_clk`` 196.0 to 198.7 ps (mean 197.5), +5.1 ps apart at the bridge registers.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.0
   * - Throughput (bench, workload run)
     - at least 4 updates per cycle
     - 5
   * - Latency (bench, workload run)
     - at most 10 cycles
     - 9
   * - Clock periods
     - ``clk`` 1.25 ns, ``axi_clk`` 2.5 ns, both modes' SDC at most these
     - 1.25 ns and 2.5 ns
   * - Setup slack, both modes, every corner
     - at least 0
     - +87.6 ps at SS (functional), +415.0 ps at TT, +444.7 ps at FF; shift +4,739 ps at SS
   * - Hold slack, both modes, every corner
     - at least 0
     - +6.8 ps at FF, +12.6 ps at TT, +19.3 ps at SS
   * - Slew, functional and shift, every corner
     - at most 320 ps
     - 312.4 ps at SS (``g_lane[0].u_lane.ad_config_gate.gate/SE``)
   * - Capacitance, every corner
     - at most 23.04 fF
     - 3.34 fF
   * - Port skew of the clocks, every corner
     - within 62.5 ps (``clk``) and 125 ps (``axi_clk``) of the mean
     - 8.2 ps at worst
   * - Power of the workload at TT
     - at most 40 mW
     - 25.95 mW (register files 15.01 mW at their stated 1.5 mW each, clock 3.25 mW, leakage 0.04 mW)
   * - Static drop
     - at most 3% (21 mV) on each rail
     - VDD 2.02% (14.2 mV at ``clkbuf_leaf_39_clk``), VSS 1.43% (9.98 mV at ``clkbuf_leaf_29_clk``)
   * - Stack
     - no wire or supply above M7
     - 0 nets above M7
   * - Size
     - 50,000 cells planned, at most 75,000
     - 25,003 cells at synthesis, 24,992 logic cells, 6,764 registers
   * - Die area
     - 13,090 to 13,101 um2
     - 13,101 um2 (139.428 x 93.960 um), core 12,517 um2
   * - Routing
     - no open, short or router violation
     - 0 of 34,629 nets open, 0 shorts, 0 violations; 172,728 um of wire
   * - DRC, judged rules
     - no marker
     - 0 (36 of 140 windows; 50,618 markers in 14 rules that sign-off does not judge)
   * - LVS trace
     - no open, short or missing label
     - 0 of 34,631 nets open, 0 shorts, 0 of 294 labels missing
   * - Equivalence, RTL to routed netlist
     - equivalent
     - passed (6 of 6 items)
   * - Coverage
     - 90% of lines and branches
     - 100% and 100%
   * - Mutants
     - 26 of 30, and 14 of 20 in control
     - 30 of 30, 20 of 20
   * - Exceptions
     - each with a reason, each matching a path
     - 2, both with reasons; 0 endpoints excepted

Not run or not judged
---------------------

- DRC ran on 36 of the 140 windows; run drc-draws ran three further draws of the same layout.
- ASAP7 has no antenna rules and no LVS deck: the lvs check traces metal and vias to the cells' pins and extracts no device.
- The register files have no layout and typical timing views only, so paths through them, their power (1.5 mW each, an assumption) and the drop that it causes are estimates.
- The ``rtl`` check rests on random cycles for 450 of 21,810 compare points; the equiv check and ``make equiv`` prove the routed netlist against the RTL in full.
- The drop rests on the assumed bump map of the integration notes, section "Power".
- No ECO was needed: the ECO stage reported ``ECO: nothing to repair, 10_eco is a copy of 9_finish``.

The picture is ``release-1.0.png``, made from this run's ECO-stage DEF.
