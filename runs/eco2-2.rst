eco2-2: make signoff with five configurations
=============================================

``make signoff THREADS=4`` from a clean clone of commit 8a45d4f with an empty build folder, on this machine, signs off the five configurations one after the other with the project's checks on each layout.
It took 129 min 19 s (exit 0). A CI run and three DRC draws ran beside it for part of that time.

::

    PASS build/layout/10_eco.def is release 1.0's DEF
    SIGNOFF PASS mtr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mtr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mtr_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mtr_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mtr_l4_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every record check passed (16 of 16 items in each configuration).
The DEFs of releases 1.0 and 1.3 came out byte for byte as released (md5 ``5e4001777442301c7c7dbae4c9feeccf`` and ``634e5bf411b24b161c73a39181ad51df``), and ECO 2's DEF equals that of runs eco2-trial and eco2-1 (md5 ``cef20c04f05d470a5ac684ee9d8a57fc``).
For ``mtr_l4_eco2`` every group ran in both modes: frozen 8 of 8 items, goals 9 of 9, mutants 30 of 30 and 20 of 20, and DRC with no marker in a judged rule.

The project's checks on ECO 2's layout passed as in run eco2-1: clock trees, GDS stack, feed points, scan shift through all eight chains, the four-state reset, the SLVT share (0%), the spare cells against the ECO's list, the mask XOR (10 of 35 layers, all in the router's stack), the changed windows (24 of 117) and the crossings beside release 1.3's (worst setup 424.7 ps, hold 15.3 ps, none negative).
In the routed checks, ECO 2's routed netlist was proved equal to the patched RTL, the endpoint report passed (96 checks, worst hold 13.3 ps at FF), and the faults of the endpoint, spare and XOR checks each failed as they should, with every earlier release's faults and views checks.

ECO 2's sign-off again on the final bench
-----------------------------------------

The bench patch gained better tests for the mutants of other draws after 8a45d4f (commit 5674237).
``make signoff-eco2 THREADS=4`` on the working build at commit 01ca35b, with the same layout, gave the result below.

::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed, 730 s
    PASS  drc          3 of 3 items passed, 1306 s
    PASS  mutants      2 of 2 items passed, 1330 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=21.248 period_ns=1.25 setup_slack_ns=0.063164 hold_slack_ns=0.01104 ...
    SIGNOFF PASS mtr_l4_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 22 min 34 s, and every figure equals the recorded row.
The other four configurations do not read ECO 2's bench patch, so their verdicts above stand for the later commit.
