1g-drc-draws: window draws on the grade's layout
================================================

Sign-off's DRC deck runs on 36 of the die's 140 windows, drawn by a seed.
The grade's layout is new, so besides the default draw of its sign-off we ran the drc check alone with the seeds of run drc-draws (``signoff run signoff/mtr_1g.toml --only drc --seed N --out build/signoff/1g-drc-seedN``), on the development build at commit 752d7ae, whose DEF is that of run 1g-signoff-2 (md5 ``55c406952b70281022e12a9ea703adee``).
Every draw passed, with no marker in a judged rule.

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Markers in rules not judged
     - V3.M4.AUX.2 / M4.S.4
   * - 1g-signoff-2 (default)
     - pass
     - 51,343 in 15 rules
     - 906 / 8
   * - ``--seed 3``
     - pass
     - 50,052 in 14 rules
     - 1,067 / 5
   * - ``--seed 4``
     - pass
     - 51,225 in 15 rules
     - 758 / 11
   * - ``--seed 5``
     - pass
     - 52,252 in 14 rules
     - 914 / 9

The two rules in the last column are those that release 1.0's row-end straps break with their one-cut via stacks (run drc-draws); the grade keeps that grid, so it keeps those markers.
Four draws of 36 windows were read; a window that none of them drew was not checked.
