eco1-trial: first full sign-off of the ECO's layout
====================================================

The first complete pass of functional ECO 1 at commit 451c014, on the build folder that already held release 1.0's layout (DEF md5 ``5e4001777442301c7c7dbae4c9feeccf``).
It was run to measure the frozen check's figures, from which the ECO's goals on cells added and nets rerouted are set.
The configuration then had goals on cells moved and removed only.

What was run: ``make eco1-layout`` (patched copy, its synthesis, the edit, the proof through the patched synthesis, routing, the frozen flow's ECO stage and the GDS), then ``make signoff-eco1``, which took 23 min 46 s.

Result
------

::

    PASS  frozen       6 of 6 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 363 s
    PASS  rtl          7 of 7 items passed, 1229 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... setup_slack_ns=0.087636 hold_slack_ns=0.006798 ...
    SIGNOFF FAIL mtr_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The one failure was expected: ``runs/signoff.csv has no row for mtr_eco1: run once with --record, and commit it``.
Every item of the frozen check (ports, pins, pin order, outline, placement, clock tree) reported 0 changes.

.. list-table::
   :header-rows: 1

   * - Frozen check figure
     - Run eco1-trial
     - Goal set from it
   * - Cells added
     - 10
     - at most 20
   * - Cells removed
     - 0
     - 0
   * - Cells moved
     - 0
     - 0
   * - Cells resized
     - 0
     - 0, so that a repair can add buffers only
   * - Nets rerouted
     - 30
     - at most 60

The 10 cells are the two gates of each lane. The frozen check leaves fillers out of its cell figures, so the 31 fillers that made way and those placed again in the gaps do not count.
The 30 nets are exactly those on the new gates' pins that the route script took up (six a lane: the two old data nets, the two new ones, the flag and its complement). The router moved no other net.

The margins allow one hold buffer behind each new gate (10 cells), should the ECO stage have to repair a later run, and the net that each buffer adds with room for neighbours that the router may move for it (30 nets).
Runs repeat exactly at a fixed thread count, so the margins are for a repair that this run did not need, not for scatter between runs.

Recording run
-------------

With the goals in (commit f8bba1e), ``make signoff-eco1 SIGNOFF_FLAGS=--record`` on the same build took 21 min and wrote the 14 main figures of ``mtr_eco1`` into ``runs/signoff.csv``::

    PASS  frozen       6 of 6 items passed
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mtr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goal on resized cells came after this run (commit d6fe3af). The figure was 0 here, as in the trial.
