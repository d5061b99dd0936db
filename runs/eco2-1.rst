eco2-1: first full sign-off of ECO 2's layout
=============================================

The first complete sign-off of ``mtr_l4_eco2``, every group and both modes, on the layout of run eco2-trial (commit 35d1055, the configuration with its frozen table and goals), in the build folder that held release 1.3's layout.
What was run: ``signoff run signoff/mtr_l4_eco2.toml --out build/signoff/mtr_l4_eco2-try -j 4`` (17 min 14 s), with the project's own checks on the ECO's layout beside it: ``make eco2-checks eco2-crossings check-eco2-spares-fault-placed check-eco2-spares-fault-eco check-eco2-xor-fault eco2-equiv-final``.

Verdict
-------

::

    PASS  frozen       8 of 8 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 326 s
    PASS  slack        36 of 36 items passed, 388 s
    PASS  rtl          7 of 7 items passed, 734 s
            note: not a full proof: 363 of 17637 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1017 s
            note: the deck ran on 36 of the die's 117 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1028 s
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mtr_l4_eco2: run once with --record, and commit it
    SIGNOFF FAIL mtr_l4_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The one failing item is the record check, which needs a row of main figures for the configuration in ``runs/signoff.csv``, and a first run has none.
The fix is a recording run on the same layout (``make signoff-eco2 SIGNOFF_FLAGS=--record``), whose row is committed, below.
Every other group passed, in both modes: lock, design, bench, coverage (100% of lines and branches), mutants (30 of 30, 20 of 20 in control), gate simulation, structure (no tie cell or spare reported), crossings, frozen (base layers, ports, pins, pin order, outline, clock tree, M7 and V6 with 0 changes), equiv, rtl, placement, macros, grid, routing (0 of 28,636 signal nets open, 0 violations), power, IR drop, DRC, LVS, corners, parasitics, slack, clocks, electrical, SDC, constraints, exceptions and goals (9 of 9).

The project's own checks on the ECO's layout all passed: clock trees at their routed arrivals, the GDS stack, the feed points against the derivative's sources file, scan shift through all eight chains (684 flops each, 24 runs), the four-state reset (4,216 checks), the SLVT share (0%), the spare cells against the ECO's list, the mask XOR (10 of 35 layers, all in the router's stack) and the crossings beside release 1.3's.
The routed netlist was proved equal to the patched RTL through its synthesis (``make eco2-equiv-final``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run eco2-1
     - Release 1.3 (run release-1.3)
   * - Setup slack on ``clk`` at SS
     - +63.2 ps
     - +63.2 ps
   * - Hold slack at FF
     - +11.0 ps, at lane 2's ``ac_aware`` (from ``m2_color[1]``)
     - +11.1 ps
   * - Hold slack at TT
     - +18.4 ps, at lane 2's ``ac_aware``
     - not the ECO's path
   * - Power of the workload at TT
     - 21.25 mW, of which 12.01 mW in the register files
     - 21.25 mW, of which 12.01 mW
   * - Static IR drop
     - 7.98 mV on VDD, 9.48 mV on VSS
     - 7.98 mV on VDD, 9.48 mV on VSS
   * - Worst functional slew
     - 207.6 ps at SS
     - 207.6 ps at SS
   * - Logic cells at synthesis
     - 20,087 of the patched RTL (sign-off's count), the reference of the proofs only
     - 20,027
   * - Cells placed
     - 27,455, with 200 spares (20 used) and 60 tie cells
     - 27,455
   * - Utilization routed
     - 62.86% in sign-off
     - 62.9% in sign-off
   * - Wire length
     - 138,568 um
     - 138,185 um
   * - Die and core
     - 125.064 x 85.320 um, 122.688 x 81.810 um
     - the same
   * - Clock trees at SS, routed
     - ``clk`` 19.7 ps skew, 187.0 ps mean insertion
     - the same
   * - Port skew at SS
     - 10.5 ps (``clk``), 1.0 ps (``axi_clk``)
     - the same
   * - Crossings at the bridge
     - worst setup 424.7 ps, worst hold 15.3 ps, none negative
     - the same
   * - Frozen figures
     - cells added, removed, moved and resized 0; nets rerouted 57
     - not an ECO

The worst hold at FF and at TT is now on an edited endpoint: lane 2's ``m2_color[1]`` reaches the OAI21 in front of ``ac_aware`` straight from its QN net, one gate from the flop.
Sign-off gives 11.0 ps there at FF, above the 10 ps that the plan asks of the edited endpoints, where the ECO's endpoint report, on the flow's single extraction, gave 13.3 ps.
That report reads 2.3 ps more than sign-off at this pin (and 3.5 ps more at TT), so it is not a bound on sign-off's figure. No repair was made, since sign-off still meets 10 ps.

Recording run
-------------

``make signoff-eco2 SIGNOFF_FLAGS=--record`` on the same build (commit d65991d, the same layout and configuration) took 18 min and wrote the 14 main figures of ``mtr_l4_eco2`` into ``runs/signoff.csv``::

    PASS  frozen       8 of 8 items passed
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=21.248 period_ns=1.25 setup_slack_ns=0.063164 hold_slack_ns=0.01104 ...
    SIGNOFF PASS mtr_l4_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure but the synthesis count and the wire length equals release 1.3's row within 0.05%: the patched RTL synthesizes to 20,098 cells against 20,038, and the edit adds 383 um of wire (0.3%).
