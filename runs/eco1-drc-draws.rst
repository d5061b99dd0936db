eco1-drc-draws: window draws over the ECO's new cells
=====================================================

Sign-off's DRC deck runs on 36 of the die's 140 windows, drawn by a seed, and its default draw in run release-1.1 held the new cells of lanes 0, 3 and 4 but not those of lanes 1 and 2.
We therefore ran the drc check alone on the ECO's layout with the seeds of run drc-draws (``signoff run signoff/mtr_eco1.toml --only drc --seed N --out build/signoff/eco1-drc-seedN``), on the development build at commit 24b98f4, whose ECO DEF is the release's (md5 ``503e552d7ee663f8eb1b4847dca850be``).
Every draw passed, with no marker in a judged rule.

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Markers in rules not judged
     - V3.M4.AUX.2 / M4.S.4
     - New cells inside its windows
   * - release-1.1 (default)
     - pass
     - 50,616 in 14 rules
     - 906 / 4
     - lanes 0, 3 and 4
   * - ``--seed 3``
     - pass
     - 50,277 in 14 rules
     - 1,032 / 7
     - lanes 0 and 1
   * - ``--seed 4``
     - pass
     - 51,305 in 14 rules
     - 758 / 7
     - lanes 1 and 2
   * - ``--seed 5``
     - pass
     - 51,004 in 14 rules
     - 910 / 3
     - every lane

Every new cell lies in at least two passing draws.
The marker counts are within 2 of those of the same draws on release 1.0 (run drc-draws: 50,618, 50,277 and 51,303 for the default draw and seeds 3 and 4).
Which cells lie in which window was read in a one-off KLayout session from the window files that sign-off wrote, taking each window's extent from its M2 shapes. That reading is not part of the project's checks.
