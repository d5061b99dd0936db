signoff-3: sign-off at the corrected limits on the frozen outline
=================================================================

The locked limits changed after signoff-2: the planned size is now 50,000 cells (a size bar of 75,000) and the die area is held between 13,090 and 13,101 um2.
We then froze the outline in the flow's settings, placed the register files clear of the M5 tracks without the V4 blockage (run route-2), strengthened the power grid where the drop was worst, added the ECO stage, and caught both surviving mutants.
``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 0e98b5c with an empty build folder, and ``runs/signoff.csv`` is its record.

Verdict::

    SIGNOFF PASS mtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    figures: bench_updates_per_cycle=5 bench_latency_cycles=9 synth_cells=25003 die_area_um2=13101 core_area_um2=12517
             cell_area_um2=4846 wire_length_um=1.7273e+05 power_mw=25.954 period_ns=1.25 setup_slack_ns=0.087636
             hold_slack_ns=0.006798 timed_endpoints=28802 exceptions=2 excepted_endpoints=0

The ECO stage found nothing to repair (``ECO: nothing to repair, 10_eco is a copy of 9_finish``), so the signed-off layout is the finished one.
The DEF of this run is byte-identical to that of the working build from which the views and the DRC draws of run drc-draws were made; the GDS files differ only in their date stamps.

Static drop
-----------

In signoff-2 the worst VDD drop (19.5 mV, 1.5 mV inside the limit) lay in the top rows of lane 4's channel between its register files, and the worst VSS drop in the same rows of lane 3.
The channel rows are about 6.4 um wide against the 6.016 um pitch of the M7 pairs, so their rails had one via stack per net, and some of those stacks stood over the macro halo or just short of the row end.
The macros' clock leaf buffers sit in those top rows, up to 5 um from the stack along an 18 nm M1 rail of about 70 ohm per um, and the drop climbed from 12.4 mV at the stack to 19.5 mV at the buffers.
Below that local term, about 11 mV is the register files' current, carried from the bumps near y = 40 um north into the macro row.

The grid stage now adds a one-track M7 strap (0.032 um) of each net just inside each row end beside a macro, where no strap of that net lies within 1 um (18 straps on this floorplan), and uses an M6 pair pitch of 3.78 um over the macro row instead of 4.86 um (commit 516b013).
On one placement of the frozen floorplan, sign-off's power and ir checks read:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - M6 / M7 share
   * - As in signoff-2
     - 18.9 mV at clkbuf_leaf_39_clk
     - 15.2 mV at clkbuf_leaf_34_clk
     - 18.7% / 23.6%
   * - Row-end straps, finer M6 over the macros
     - 14.2 mV at clkbuf_leaf_39_clk
     - 9.98 mV at clkbuf_leaf_29_clk
     - 20.8% / 24.4%

More M6 was limited by the track share: a 2.7 um pitch over the macro row read about 12.2 mV but took 24.9% of M6.
Wider row-end straps do not fit the 13 M7 tracks left.
The remaining drop rests on the assumed bump map and on 1.5 mW per register file.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (af727b1)
     - signoff-3 (0e98b5c)
   * - Setup slack, SS, worst of both modes (ps)
     - +78.8
     - +87.6
   * - Hold slack, FF, worst of both modes (ps)
     - +6.8
     - +6.8
   * - Power of the workload at TT (mW)
     - 26.24
     - 25.95
   * - Static drop, VDD (mV, limit 21)
     - 19.5
     - 14.2
   * - Static drop, VSS (mV, limit 21)
     - 14.4
     - 9.98
   * - Grid share of M6 / M7 tracks (limit 25%)
     - 18.7% / 23.6%
     - 20.8% / 24.4%
   * - DRC, judged markers (36 of 140 windows)
     - 0
     - 0
   * - DRC, markers in rules that sign-off does not judge
     - 48,301 in 14 rules
     - 50,618 in 14 rules
   * - Logic cells at synthesis (size bar)
     - 24,992 (150,000)
     - 24,992 (75,000)
   * - Cell area, routed (um2)
     - 4,899.6
     - 4,846.0
   * - Die (um2)
     - 13,101 (139.428 x 93.960 um)
     - 13,101 (139.428 x 93.960 um)
   * - Core (um)
     - 137.268 x 91.260
     - 137.160 x 91.260
   * - Mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 30 of 30 / 20 of 20
   * - Bridge gap of the clock trees, routed, SS (ps, flow's limit 15)
     - −0.4
     - +5.1

The row-end straps' one-cut via stacks bring a rule that signoff-2 did not show, V3.M4.AUX.2 (906 markers in this run's windows), and a few M4.S.4 markers (4).
Both rules are among those that stock blocks break, which sign-off does not judge, and the router's own check reports no violation.

The worst slew in the functional mode is now 312.4 ps at a clock gate's test enable (``ad_config_gate``) behind the ``scan_en`` buffer tree at SS, against 320 ps (297 ps in signoff-2).

Not run or not judged
---------------------

- DRC ran on 36 of 140 windows here, and on three further draws in runs of that check alone (run drc-draws).
- ASAP7 has no antenna rules. The register files have no layout, and their timing views are typical only, so paths through them are estimates.
- The ``rtl`` check rests on 20,000 random cycles for 450 of 21,810 compare points (the token registers); ``make equiv`` proves the routed netlist against the RTL in full, and CI runs it.
- Shift mode is timed, and its crossings were not searched.
- The release run (``--release``) was not made.

The picture is ``signoff-3.png``.
