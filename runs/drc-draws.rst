drc-draws: three further window draws on the signoff-3 layout
=============================================================

Sign-off's DRC deck runs on 36 of the die's 140 windows, drawn by a seed.
Besides the default draw of run signoff-3, we ran the drc check alone on the same layout with ``--seed 3``, ``4`` and ``5``, each with its own output folder (``signoff run signoff/mtr.toml --only drc --seed N --out build/signoff/drc-seedN``).
Every draw passed, with no marker in a judged rule.

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Markers in rules not judged
     - Largest rules
     - V3.M4.AUX.2 / M4.S.4
   * - signoff-3 (default)
     - pass
     - 50,618 in 14 rules
     - V6.M7.AUX.2 13,707, V2.M3.AUX.2 13,011, V4.M5.AUX.2 10,455
     - 906 / 4
   * - ``--seed 3``
     - pass
     - 50,277 in 14 rules
     - V6.M7.AUX.2 13,379, V2.M3.AUX.2 12,615, V4.M5.AUX.2 10,201
     - 1,032 / 7
   * - ``--seed 4``
     - pass
     - 51,303 in 14 rules
     - V6.M7.AUX.2 13,857, V2.M3.AUX.2 13,309, V4.M5.AUX.2 10,371
     - 758 / 7
   * - ``--seed 5``
     - pass
     - 51,003 in 14 rules
     - V6.M7.AUX.2 13,784, V2.M3.AUX.2 13,268, V4.M5.AUX.2 10,458
     - 910 / 3

On this layout the deck has read four draws, the default and seeds 3 to 5. The default draw of signoff-2 and its ``--seed 2`` run were on the earlier layout.
Windows overlap between draws, and we did not count how many of the 140 have been read at least once.

V3.M4.AUX.2 and M4.S.4 appeared with the one-track M7 straps at the row ends (run signoff-3). They lie in rules that stock blocks also break and that sign-off does not judge, so they are listed here and were not fixed.
