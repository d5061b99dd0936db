l4-drc-draws: window draws on the derivative's layout
======================================================

Sign-off's DRC deck runs on 36 of the derivative's 117 windows, drawn by a seed.
The derivative's layout is new, so besides the default draw of its sign-off (run l4-1, pass 2) we ran the drc check alone with the seeds of run drc-draws (``signoff run signoff/mtr_l4.toml --only drc --seed N --out build/signoff/l4-drc-seedN -j 4``), on the build of run l4-1 (layout of commit cacb7e3).
Every draw passed, with no marker in a judged rule.
The marker counts are from each draw's ``drc/violations.txt``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Markers in rules not judged
     - V3.M4.AUX.2 / M4.S.4
   * - l4-1, pass 2 (default)
     - pass
     - 49,317 in 14 rules
     - 842 / 5
   * - ``--seed 3``
     - pass
     - 47,223 in 16 rules
     - 969 / 4
   * - ``--seed 4``
     - pass
     - 45,512 in 14 rules
     - 886 / 7
   * - ``--seed 5``
     - pass
     - 49,875 in 15 rules
     - 974 / 4

The two rules in the last column are those that release 1.0's row-end straps break with their one-cut via stacks (run drc-draws); the derivative's grid is release 1.0's design, so it keeps those markers.
Four draws of 36 windows were read; a window that none of them drew was not checked.
