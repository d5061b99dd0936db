l4-1: the four-lane derivative's first full pass
=================================================

Run l4-1 is the derivative ``mtr_l4`` taken through the whole flow for the first time: release 1.0's flow from the shadow root with the derivative's settings, its own stages for the spare cells and the test-enable tree, scan chains, clock trees, routing, the ECO stage and GDS, then sign-off of every group in both modes and the project's own checks on the layout.
The netlist is that of run l4-trial, and the outline is the one derived there (die 125.064 x 85.320 um).

.. image:: l4-1.png
   :width: 640px
   :alt: routed layout of the four-lane derivative, eight register files along the north edge, the four lanes' logic below them

The picture is generated: ``make l4-image`` drew it from the final DEF of commit cacb7e3 (``build/l4/l4.png``), and it is committed as drawn.

What was run
------------

#. At commit 3d58560: ``make l4-layout``, the sign-off ``signoff run signoff/mtr_l4.toml`` (pass 1) and the project's own checks.
   Sign-off failed in its parasitics group, as given under "Pass 1" below, and the cause was fixed at commit a040eb6.
#. At commit cacb7e3, from an empty build folder: ``make l4-layout``, then ``make l4-checks l4-classes l4-image check-l4-spares`` and ``make l4-crossings``, then ``make signoff-l4 SIGNOFF_FLAGS=--record`` (pass 2), which wrote the derivative's first row of ``runs/signoff.csv``.
#. At commit b5cd2cd, on the same build: ``make signoff`` with all four configurations (pass 3, 88 min), as given under "Pass 3". Its inputs to the derivative's layout were those of commit cacb7e3, so the layout was not rebuilt.
#. On the same build: ``signoff run signoff/mtr_l4.toml --only drc --seed N`` for seeds 3, 4 and 5 (run l4-drc-draws).

All runs used four threads (``THREADS=4``). Layouts of commits 3d58560 and cacb7e3 differ only in the names of the 60 spare tie nets: the placed and routed timing, cell counts and checks gave the same figures.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Figure
     - Run l4-1
     - Limit or plan
   * - Die
     - 125.064 x 85.320 um, 10,670.5 um2
     - the outline of run l4-trial
   * - Core
     - 122.688 x 81.810 um at (1.188, 2.430), aspect 1.4997
     - 1.5:1, long side south
   * - Cells at synthesis
     - 20,038, of which 20,027 logic cells (run l4-trial)
     - about 20,000 planned, at most 40,000
   * - Cells placed (after placement repair)
     - 21,471 standard cells, of which 260 spare and tie cells, with 1,732 tap cells and eight register files beside them
     -
   * - Cells routed (final layout)
     - 27,455 standard cells, of which 260 spare and tie cells, all LVT; 1,732 tap cells and 108,119 fillers beside them
     -
   * - Sign-off's cell count
     - 20,027 logic cells
     - at most 60,000 (1.5 times ``cells``)
   * - Utilization at synthesis
     - 52.01% (cells and register files over the core)
     - 52%
   * - Utilization placed and routed
     - 57.8% placed, 63.0% routed (the detailed placer's figure)
     -
   * - Setup on ``clk`` at SS
     - +63.2 ps in sign-off (+51.5 ps in the router shell's timing)
     - at least 0
   * - Hold at FF
     - +11.1 ps in sign-off (+12.0 ps in the router shell's timing after the ECO stage)
     - at least 0; the flow repairs to 10 ps
   * - Worst slew
     - 207.6 ps at SS, at a clock gate's ENA pin
     - 320 ps
   * - Slew at the test enable's SE pins
     - 67.7 ps at worst in the test-enable stage's estimate on the placed layout (``g_lane[1].u_lane.h1_tc[10]$_DFF_P_/SE``), 99.0 ps inside the tree; 275 buffers, 5,528 SE pins, insertion 168.8 to 234.1 ps
     - the stage stops above 150 ps
   * - Power of the workload at TT
     - 21.25 mW, of which 12.01 mW in the eight register files
     - at most 40 mW
   * - Static drop
     - 7.98 mV on VDD, 9.48 mV on VSS
     - at most 21 mV (3%) on each rail
   * - Grid share of tracks
     - M6 21.7% (277 of 1,279), M7 24.3% (466 of 1,917)
     - under 25%
   * - Spare cells
     - 200 and 60 tie cells: 40 in each lane column and 40 in the shared area, four groups each
     - about 1% of the logic cells

The cell counts and utilization are from the layout's DEF and the detailed placer's report (``build/l4/layout/6_place_repair.def``, ``10_eco.def`` and the stage logs), the grid share from the grid stage's report, the test-enable figures from its stage log (``build/l4/layout/logs/test_enable.log``) and the spare count from ``make check-l4-spares``.
The other figures are sign-off's, from pass 2.
Global routing ended with no overflow (20.6% of the routing resources used); the incremental routes of the repair steps after it left 9 to 10 tracks of overflow on as many gcell edges, which detailed routing cleared, and the router's check found no violation after routing, finishing or the ECO stage.
From placement to the final layout the standard cells grew by 5,984: the clock trees and the hold repair to 10 ps at every corner.
After routing, nine endpoints at FF were below the 10 ps margin (9.5 ps at worst, in the router shell's timing), and the ECO stage inserted 71 hold buffers (104 cells new or changed, none removed) and routed again, for 12.0 ps at FF and no router violation.

Project checks on the layout
----------------------------

Each passed on the final layout of commit cacb7e3 (``make l4-checks``, ``make check-l4-spares``, ``make l4-crossings``).

- Floorplan: outline, core, site grid, 52.01% at the rule of 52%, aspect 1.4997, macros at the north edge of their lane columns, pins on the south edge on M5 and M7 in lane-major order, eight chains of 684 flops with every one of the 5,472 scan flops in a chain.
- Clock trees: at the tree stage ``clk`` 19.1 ps of skew at SS (mean insertion 195.4 ps), ``axi_clk`` 0.7 ps (189.7 ps), bridge gap +2.8 ps at SS and +2.7 ps at FF; routed, ``clk`` 19.7 ps (187.0 ps), ``axi_clk`` 1.9 ps (186.3 ps), bridge gap −3.0 ps at SS and +0.2 ps at FF, within the 15 ps limit.
- GDS stack: no shape above M7.
- Feed points: 74 on VDD and 70 on VSS, equal to ``signoff/mtr_l4.sources.toml``.
- Scan shift: all eight chains of 684 flops, with the clocks together and with ``axi_clk`` 3 ns late and early, 24 runs passed.
- Four-state reset: no control output unknown from ``clk`` cycle 8 of the reset to 329, 4,216 checks passed.
- SLVT share: 0.0% of 27,455 cells.
- Spare cells: 200 spares of the seven kinds, 40 in each lane column and in the shared area, four groups in each, 60 tie cells, inputs tied and outputs open, fixed, named ``spare_*``.

Crossings at the bridge
-----------------------

``make l4-crossings``, routed, slack in ps, beside release 1.0's routed layout (``start`` is the margin the derivative starts from, release 1.0's figure).

::

    direction     kind   check  corner  release    start derivative derivative-start  (ps)
    clk->axi_clk  flop   setup  slow      462.1    462.1    484.6       +22.5
    clk->axi_clk  flop   setup  fast      778.7    778.7    795.8       +17.1
    clk->axi_clk  flop   hold   slow       58.6     58.6     58.5        -0.1
    clk->axi_clk  flop   hold   fast       14.0     14.0     15.3        +1.3
    clk->axi_clk  latch  setup  slow      360.0    360.0    424.7       +64.7
    clk->axi_clk  latch  setup  fast      442.7    442.7    469.8       +27.1
    clk->axi_clk  latch  hold   slow      609.1    609.1    607.0        -2.1
    clk->axi_clk  latch  hold   fast      596.6    596.6    601.6        +5.0
    axi_clk->clk  flop   setup  slow      383.6    383.6    543.6      +160.0
    axi_clk->clk  flop   setup  fast      763.7    763.7    847.9       +84.2
    axi_clk->clk  flop   hold   slow       71.6     71.6     77.0        +5.4
    axi_clk->clk  flop   hold   fast       20.2     20.2     21.7        +1.5
    axi_clk->clk  latch  (no such path in either layout)
    PASS crossings: 16 rows at slow, fast, no negative slack in the derivative (worst setup 424.7 ps, hold 15.3 ps)

No row has negative slack. Two rows lie below release 1.0's, by 0.1 ps (flop hold from ``clk`` to ``axi_clk`` at SS) and 2.1 ps (latch hold at SS, 607.0 ps).

Worst paths by class
--------------------

``make l4-classes``, SS, functional mode; slack, cell and wire delay in ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (ideal clocks)
     - Routed
     - Routed path
   * - Refill multiply, M1 to M2
     - +80.8
     - +51.5 (cells 1003.3, wires 4.8)
     - ``g_lane[0].u_lane.m1_periods[1]`` to ``m2_peak_refill[22]``
   * - Count into AC
     - +81.6
     - +61.1 (1047.6, 5.2)
     - ``g_lane[2].u_lane.ac_count[1]`` to ``ac_tc[9]``
   * - AC loop
     - +93.8
     - +63.0 (1034.4, 5.1)
     - ``g_lane[2].u_lane.ac_tp[0]`` to ``ac_tc[9]``
   * - Memory inputs
     - +891.9
     - +837.3
     - ``g_lane[3].u_lane.ad_meter[2]`` to the configuration memory's ``waddr_in[2]``
   * - Memory outputs
     - +865.2
     - +857.0
     - lane 0's configuration memory ``rdata_out[49]`` to ``dc_config[49]``
   * - Input ports
     - +555.2
     - +409.8
     - ``timebase[9]`` to ``timestamp[9]``
   * - Output ports
     - +473.0
     - +423.0
     - ``axi_reset`` to ``scan_out[3]``
   * - Bridge, ``clk`` to ``axi_clk``
     - +442.2
     - +424.7
     - ``scan_lockup_4_1`` to ``u_axi_slave.s_axi_bresp[0]`` (SI)
   * - Bridge, ``axi_clk`` to ``clk``
     - +718.0
     - +543.6
     - ``axi_reset`` to ``u_access.read_acknowledge``

The lanes' arithmetic binds, as in release 1.0, and loses about 30 ps from placement to routing once the clock trees are real.

Pass 1
------

Sign-off of the layout of commit 3d58560, every group and both modes.
Its parasitics group failed: the 60 nets from the spare cells' tie cells to their inputs had no parasitics.
The spare stage had named each tie net as its tie cell (``spare_<group>_tie_<n>``), and the parasitics reader took the nets' inner nodes for the cells' pins.
Commit a040eb6 names the nets ``spare_<group>_tie_<n>_out``, apart from the cells, and changes nothing else in the layout.
Its log and verdict line were not kept when the machine was replaced, so which other groups passed in it is not given here.
A sign-off of the renamed layout was then cut off by the same replacement before its end; pass 2 below is the whole run.

Pass 2
------

``make signoff-l4 SIGNOFF_FLAGS=--record`` on the layout of commit cacb7e3, built from an empty folder (15 min)::

    PASS  structure    7 of 7 items passed, 29 s
            note: latches that are listed: 2
            note: unread inputs that are listed: 10
    PASS  parasitics   3 of 3 items passed, 336 s
    PASS  electrical   13 of 13 items passed, 337 s
    PASS  slack        36 of 36 items passed, 337 s
    PASS  power        4 of 4 items passed, 469 s
    PASS  ir           2 of 2 items passed, 692 s
    PASS  drc          3 of 3 items passed, 895 s
            note: the deck ran on 36 of the die's 117 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 902 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_updates_per_cycle=4 bench_latency_cycles=9 synth_cells=20038 die_area_um2=10670 core_area_um2=10037
             cell_area_um2=4011.3 wire_length_um=1.3819e+05 power_mw=21.25 period_ns=1.25 setup_slack_ns=0.063184
             hold_slack_ns=0.011083 timed_endpoints=23302 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mtr_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every group passed, in both modes and at the three corners.
The structure check reported nothing on the spare cells, whose outputs are open, so the configuration lists nothing for them under ``[[allow]]``.
The bench gave 4 updates per cycle at a latency of 9 cycles.
The run wrote the derivative's first row of ``runs/signoff.csv`` (commit b3e95eb), against which later sign-offs of ``mtr_l4`` are held.

Sign-off's own figures from that run (``build/signoff/mtr_l4/report.json``):

- Setup at SS, ``clk``: +63.2 ps, ``g_lane[0].u_lane.m1_periods[1]`` to ``m2_peak_refill[22]``; the router shell's own timing gave +51.5 ps on the same path.
- Hold at FF: +11.1 ps, ``g_lane[2].u_lane.ac_stamp[2]`` to ``up_stamp[12]`` (scan input); +28.9 ps at SS.
- Worst slew: 207.6 ps at SS, at ``g_lane[3].u_lane.ad_config_gate.gate/ENA``, against 320 ps; release 1.0's 312.4 ps at a clock gate's SE pin is gone. At the SE pins the routed slew is at most 87.1 ps at SS (``g_lane[3].u_lane.ad_config_gate.gate/SE``, from OpenSTA with sign-off's SS parasitics).
- Clock slew 27.9 ps at TT; port skew 10.5 ps (``clk``) and 1.0 ps (``axi_clk``) at SS.
- Power of the workload at TT: 21.25 mW, of which 12.01 mW in the eight register files at 1.5 mW each, 2.85 mW in the clock network and 0.035 mW leakage.
- Static drop: 7.98 mV (1.14%) on VDD at ``clkbuf_leaf_2__05998_`` (107.838, 66.960), 9.48 mV (1.35%) on VSS at ``clkbuf_leaf_36_clk`` (20.628, 82.350), against 21 mV.
- Cells: 20,027 logic cells as sign-off counts them, against 60,000 (1.5 times the 40,000 of the limits); cell area 4,011.3 um2 routed; 138,185 um of wire.
- Placement: clean, the farthest cell 12.42 um from a tap.
- DRC: no marker in the judged rules in the default draw of 36 of 117 windows.

Pass 3
------

``make signoff`` at commit b5cd2cd, after the derivative's row was recorded (commit b3e95eb); ``rc=0``::

    SIGNOFF PASS mtr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS build/layout/10_eco.def is release 1.0's DEF
    SIGNOFF PASS mtr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mtr_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_updates_per_cycle=4 bench_latency_cycles=9 synth_cells=20038 die_area_um2=10670 core_area_um2=10037
             cell_area_um2=4011.3 wire_length_um=1.3819e+05 power_mw=21.25 period_ns=1.25 setup_slack_ns=0.063184
             hold_slack_ns=0.011083 timed_endpoints=23302 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mtr_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS crossings: 16 rows at slow, fast, no negative slack in the derivative (worst setup 424.7 ps, hold 15.3 ps)
    PASS: 0 of the spare cell checks failed

The proof of the derivative's routed netlist against its RTL (``make l4-equiv``, in ``make routed-checks``) passed as well (its log is under ``build/l4/equiv/final``).
Releases 1.0 to 1.2 kept SIGNOFF PASS with their recorded figures and release 1.0's DEF its checksum, and the project's own checks passed on all four layouts, with every fault check failing as it should on its faulty input.
The derivative's figures equal those of pass 2, and its record check passed.

What the pass leaves open
-------------------------

- Release 1.3 is not made. The outline is not yet a goal on ``die_area_um2`` in the locked limits, and the bench patch (commit 694363f) is not yet locked beside the bench (review rows D2 and D3). Both go into the lock before closure.
- The derivative's hand-off views are not built, and it has had no sign-off with ``--release``.
- Hold at FF is +11.1 ps in sign-off, the margin that the 10 ps repair leaves to the top, which should time one copy flat.
- Two crossing rows lie below release 1.0's, by 0.1 ps and 2.1 ps (hold at SS), though none is near zero.
- The routed gap between the trees at the bridge is −3.0 ps at SS, within the 15 ps limit.
- DRC reads sampled windows only: four draws of 36 of the 117 windows (this run and run l4-drc-draws).
- The power and drop rest on the register files' stated 1.5 mW each and on the assumed bump map over the derivative's die, both for chip integration to confirm.
- The log of pass 1 was lost with the machine, and its record here gives only the failing item and its cause.
