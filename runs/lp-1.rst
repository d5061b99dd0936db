lp-1: the power-recovery release's first full pass
===================================================

Run lp-1 takes ``mtr_l4_lp`` through the whole flow for the first time with the levers that run lp-trial kept: the clock gate on the configured flags (RTL), the scan chains dealt out by clock leaf before the hold repair, and a tree of BUFx2 to BUFx8 whose leaves aim at 60 ps of slew at SS.
It then runs every sign-off group, the project's own checks on the layout and the power breakdown beside release 1.4's.

.. image:: lp-1.png
   :width: 640px
   :alt: routed layout of the power-recovery release, eight register files along the north edge and the four lanes' logic below them, in release 1.3's outline

The picture is generated: ``make lp-image`` drew it from the final DEF of pass 2 (``build/l4_lp/l4_lp.png``), and it is committed as drawn.

What was run
------------

#. Pass 1, at commit 9f7499e (hold repaired to 12 ps): ``make lp-layout``, ``make signoff-lp``, and the project's checks.
#. Pass 2, with the files of commit d1fb1e7 (hold repaired to 13 ps): ``make lp-layout``, ``make signoff-lp SIGNOFF_FLAGS=--record``, which wrote the release's first rows of ``runs/signoff.csv``, then ``make lp-layout-breakdown lp-checks lp-crossings check-lp-spares lp-equiv lp-image``, and ``make lp-equiv-release check-lp-equiv-release-fault`` on the same sources.
#. Pass 3, from a clean clone of commit f5aed7c with an empty build folder: ``make signoff THREADS=4``, all six configurations with their checks and the new routed checks of the release, in 82 minutes (4,925 s).

The layouts ran at four threads, the checks at two. The layout takes under two minutes from synthesis to GDS, and the sign-off took 604 s.

Pass 1
------

Every group passed but ``record``, which had no row for the new configuration yet::

    figures: ... power_mw=19.946 period_ns=1.25 setup_slack_ns=0.11838 hold_slack_ns=0.011669 ...
    SIGNOFF FAIL mtr_l4_lp (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Hold was 11.7 ps, but the trial of the RTL lever at the same settings had left 10.6 ps in sign-off (flow 12.0 ps), between a flop under one lane's ``h1_gate`` and one under its ``h2_gate``, 17.8 ps apart.
The release's hold repair was raised to 13 ps before pass 2, rather than leave the 11 ps goal to chance.

Pass 2
------

::

    figures: bench_updates_per_cycle=4 bench_latency_cycles=9 synth_cells=20039 die_area_um2=10670 core_area_um2=10037
      cell_area_um2=3841 wire_length_um=1.3752e+05 power_mw=19.965 period_ns=1.25 setup_slack_ns=0.11949
      hold_slack_ns=0.011967 timed_endpoints=23312 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mtr_l4_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` held ports, pins, pin order and outline to release 1.4's routed DEF (4 of 4), ``goals`` passed 5 of 5 items (updates per cycle, latency, die area and hold), and the sign-off draw of mutants caught all (100% and 100% in control).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.4
     - Run lp-1
     - Limit or goal
   * - ``power_mw`` (workload, TT)
     - 21.248
     - 19.965
     - to be locked
   * - ``clock_power_mw``
     - 2.848
     - 2.132
     -
   * - ``sequential_power_mw``
     - 5.072
     - 4.594
     -
   * - ``combinational_power_mw``
     - 1.316
     - 1.228
     -
   * - ``leakage_power_mw``
     - 0.035
     - 0.033
     -
   * - ``workload_ns``
     - 5,960
     - 5,960
     - to be locked, equal
   * - ``clock_latency_ns``
     - 0.1868
     - 0.1866
     - to be locked, near release 1.4's
   * - ``clock_skew_ns``
     - 0.0202
     - 0.0214
     -
   * - ``port_skew_ns``
     - 0.0105
     - 0.0093
     -
   * - ``clock_slew_ps`` (TT)
     - 27.9
     - 37.9
     - 60
   * - Setup, worst (SS)
     - +63.2 ps
     - +119.5 ps
     - 0
   * - Hold, worst (FF, both modes)
     - +11.0 ps
     - +12.0 ps
     - 11 ps
   * - Hold at SS and TT, both modes
     - +28.9 and +18.4 ps
     - +33.5 and +18.9 ps
     - 11 ps
   * - Cell area
     - 4,011.3 um2
     - 3,841.0 um2
     -
   * - Wire length
     - 138,568 um
     - 137,523 um
     -
   * - IR drop
     -
     - 1.35% (9.5 mV)
     - 3%

Breakdown before and after
--------------------------

``make lp-layout-breakdown`` (``build/l4_lp/breakdown/mtr_l4_lp.txt``) beside run lp-breakdown; both sum to sign-off's ``power_mw`` with no difference.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11

   * - Group
     - Cells, 1.4
     - mW, 1.4
     - Cells, lp-1
     - mW, lp-1
     - Change (mW)
   * - Register files
     - 8
     - 12.011
     - 8
     - 12.012
     - +0.000
   * - Clock buffers and clock gates
     - 389
     - 2.848
     - 468
     - 2.132
     - −0.716
   * - Flip-flops
     - 5,474
     - 5.072
     - 5,475
     - 4.594
     - −0.478
   * - Hold buffers, register-file input
     - 115
     - 0.011
     - 144
     - 0.012
     - +0.002
   * - Hold buffers, scan hop
     - 2,868
     - 0.181
     - 271
     - 0.018
     - −0.163
   * - Hold buffers, functional
     - 2,072
     - 0.109
     - 2,496
     - 0.142
     - +0.033
   * - Hold buffers, port
     - 360
     - 0.080
     - 378
     - 0.095
     - +0.015
   * - Spare and tie cells
     - 260
     - 0.003
     - 260
     - 0.000
     - −0.003
   * - Other logic, without fill and taps
     - 15,917
     - 0.933
     - 16,024
     - 0.960
     - +0.028
   * - Sum
     -
     - 21.248
     -
     - 19.965
     - −1.283

The clock network has 468 cells against 389 (smaller buffers, 60 clock gates with the four new ones) and 68.7 um2 against 91.5.
The flops lose 0.48 mW, the clock pins of the 512 configured flags, which now see an edge only at a reset or a configuration write.
The hold buffers fall from 5,415 to 3,289 and from 0.381 to 0.268 mW: scan hops lose 2,597 of their 2,868, and the functional and port classes gain some back, since the larger leaves give more skew and the repair aims at 13 ps in place of 10.
Our share falls from 9.24 to 7.95 mW, by 14%.

Pass 3
------

``make signoff`` rebuilt every layout from the committed files and signed off the six configurations::

    SIGNOFF PASS mtr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS build/layout/10_eco.def is release 1.0's DEF
    SIGNOFF PASS mtr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mtr_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mtr_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mtr_l4_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS build/l4/layout/10_eco.def is release 1.3's DEF
    PASS build/l4_eco2/layout/10_eco.def is release 1.4's DEF
    SIGNOFF PASS mtr_l4_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS power breakdown: 137314 instances in 9 groups, 21.2479 mW against sign-off's 21.2479 mW
    PASS power breakdown: 141089 instances in 9 groups, 19.9652 mW against sign-off's 19.9652 mW

The release's DEF came out byte for byte as in pass 2 (md5 ``d8385ae8fb4393d05c1be933475bcdfb``), and its record check passed against the rows of pass 2.
The routed checks, with the proofs and their faults and the breakdown's fault, passed in the same call.

Project checks
--------------

All passed on the final layout (``make lp-checks lp-crossings check-lp-spares``):

- Floorplan: release 1.3's die and core, macros, pins and order, chains 684 flops each.
- Clock trees at the tree stage and routed: clk at SS 173.5 to 196.1 ps (mean 186.1, skew 22.6), register files 8.5 to 19.8 ps before the register mean at SS and 6.2 to 11.2 ps at FF, within 30 ps; the bridge gap −5.8 ps at SS, within 15 ps.
- GDS: no shape above M7. Feed points: equal to ``signoff/mtr_l4.sources.toml`` (74 VDD, 70 VSS).
- Scan shift: 24 of 24, every chain at 684 flops with the clocks together and with ``axi_clk`` 3 ns to either side.
- Four-state reset: 4,216 checks passed, no control output unknown from cycle 8 of the reset.
- SLVT share 0.0%. Spare cells: 200 and 60 ties in their groups, all open.
- Crossings at the bridge: 16 rows at SS and FF, none negative; worst setup 390.9 ps, worst hold 18.8 ps.
- The routed netlist proved equal to the release's RTL (``make lp-equiv``), and the release's synthesis equal to release 1.4's RTL (``make lp-equiv-release``), with its fault failing as intended.

Goals
-----

This run proposed 20.2 mW for ``power_mw``, about 1% over its figure. The specification's limits hold 20.0 mW instead, since the DEF repeats byte for byte at a fixed thread count (pass 3), so the figure does not drift between runs of one layout, and one lever, the access unit's banks, was still untried. The limits also hold ``clock_latency_ns`` from 0.182 to 0.192 ns and ``workload_ns`` from 5,959 to 5,961 ns.

After the limits were copied in, this run's layout was signed off against them by ``signoff run signoff/mtr_l4_lp.toml -D layout=build/l4_lp/layout --only design,bench,placement,power,clocks,slack,goals --out build/signoff/lp-1-goals -j 3`` (``--only goals`` alone measures no figure, and fails every goal as unmeasured).
The goals gave ``PASS goals 10 of 10 items passed``:

- ``power_mw`` 19.965 (at most 20), ``hold_slack_ns`` 0.011967 (at least 0.011);
- ``clock_latency_ns`` 0.18664 (0.182 to 0.192), ``workload_ns`` 5960 (5,959 to 5,961);
- ``die_area_um2`` 10670, four updates a cycle and nine cycles of latency.

Not checked or open
-------------------

- The hand-off views (LEF pins against release 1.3's), the DRC draws beyond sign-off's own and ``--release`` are for the release's closure and were not run in this run.
- A tree longer than the target is not shortened by the tree stage. Release 1.5's tree came out 0.2 ps short of release 1.4's insertion in sign-off with no pad.
- The power's register files are the assumed 1.5 mW each, and glitch power is left out of the workload's activity.
