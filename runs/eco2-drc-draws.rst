eco2-drc-draws: DRC draws over ECO 2's changed windows
======================================================

Sign-off's DRC deck reads 36 of the derivative's 117 windows in each draw (review row X2).
These draws were run on the layout of run eco2-1 (commit 8a45d4f), to see which of the 24 windows that ECO 2's changed wires cross (run eco2-trial) they read.

What was run, on the build of run eco2-1:

- sign-off's own draw, in the recording run of run eco2-1 (``build/signoff/mtr_l4_eco2``);
- ``signoff run signoff/mtr_l4_eco2.toml --only drc --seed N --out build/signoff/eco2-drc-seedN -j 4`` for N = 3, 4 and 5, one after the other (472, 456 and 527 s);
- ``scripts/drc_windows.py`` with the ECO's GDS and DEF and the four draws' folders, which found each window file's square (77 of the 117 windows read by at least one draw).

Each draw gave ``PASS drc 3 of 3 items passed``, with no marker in a judged rule, and 45,514 to 49,873 markers in the rules that stock blocks break too, which sign-off does not judge.
Together they read all 24 changed windows:

.. list-table::
   :header-rows: 1

   * - Window
     - Read by
   * - c0l2
     - sign-off's draw
   * - c0l3
     - sign-off's draw, seed 4
   * - c0l4
     - seeds 3, 4 and 5
   * - c1l2
     - seed 3
   * - c1l3
     - seeds 3 and 5
   * - c1l4
     - sign-off's draw, seeds 3, 4 and 5
   * - c4l2
     - seeds 4 and 5
   * - c4l3
     - seeds 3 and 5
   * - c5l2
     - seed 4
   * - c5l3
     - seed 5
   * - c7l1
     - sign-off's draw, seed 3
   * - c7l2
     - seeds 4 and 5
   * - c7l4
     - seed 3
   * - c8l1
     - sign-off's draw, seed 5
   * - c8l2
     - sign-off's draw, seed 3
   * - c8l3
     - sign-off's draw, seeds 4 and 5
   * - c8l4
     - sign-off's draw, seeds 4 and 5
   * - c9l3
     - sign-off's draw, seed 3
   * - c10l2
     - seeds 3 and 4
   * - c10l3
     - seed 4
   * - c10l4
     - sign-off's draw, seeds 3 and 4
   * - c11l2
     - sign-off's draw, seeds 4 and 5
   * - c11l3
     - sign-off's draw, seed 4
   * - c11l4
     - sign-off's draw, seed 3

What this does not yet give: a make target that runs these draws and compares their windows with the changed windows' list, which comes with the DRC cover of release 1.4, and the draws on release 1.4's own sign-off layout.
