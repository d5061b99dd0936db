l4-drc-cover: DRC windows read on the derivative's layout
=========================================================

Sign-off's DRC check cuts the die into 10 um windows and runs the kit's deck on 36 of them in each draw: for the derivative's die, 125.064 x 85.320 um, a grid of 13 x 9 = 117 windows of 9.620 x 9.480 um.
The derivative goes into the chip 32 times, so we ran further draws until the draws together had read as many windows as the time allowed, and list the windows that none reached.

What was run
------------

- The layout is that of release 1.3 (run release-1.3, commit 93bc0c8): the working build's DEF has the release run's md5 (``634e5bf411b24b161c73a39181ad51df``), and its GDS is identical to the release run's in KLayout's layout comparison (only the dates in the cell records differ).
- Sign-off's own draw, from ``make signoff`` (folder ``build/signoff/mtr_l4``). It read the same 36 windows as the draws of the release run's ``make signoff`` and ``--release``, with the same marker counts.
- Draws with seeds 3 to 65, each ``signoff run signoff/mtr_l4.toml --only drc --seed N --out build/signoff/l4-drc-seedN -j 4``, two or three side by side, about 8 minutes each; seeds 3, 4 and 5 are those of run l4-drc-draws. In all, 64 draws.
- ``make l4-drc-cover L4_DRC_SEEDS="3 4 ... 65" THREADS=8`` then found the windows of every draw and counted them (8 minutes).

How the window lists were got
-----------------------------

A draw does not name its windows, but it leaves each window it read in its ``drc`` folder as ``window<k>.gds``, cut with every shape on or near the window (and one tap cell).
``scripts/drc_windows.py`` reads the full GDS that sign-off read, finds for each square of the 13 x 9 grid the drawn shapes that touch it (on every layer, the cells flattened), and places each window file on the one square all of whose shapes are in the file.
A neighbouring square reaches past the file's margin and holds shapes that the file lacks, so each file matched exactly one square; a file that matches none or several is an error.
The script also reads each draw's ``report.json`` and fails a draw whose drc check did not pass.
``make check-l4-drc-cover-fault`` shows it failing on a window file with its M1 removed (``matches 0 squares``) and on a draw folder without a report.
For each window it also counts the route points of the DEF's signal nets (its NETS section, not the supplies), as a measure of the signal wires in it.
The windows of every draw are in ``l4-drc-cover-windows.tsv`` beside this record (draw, window file, column, line), written by the script; column 0 is at the west and line 0 at the south.

Results
-------

Every one of the 64 draws passed, with no marker in a judged rule (``drc_violations`` 0 in each).
The markers in the rules that stock blocks break too, which sign-off does not judge, ranged from 44,629 to 50,317 a draw, most of them in the via rules V6.M7.AUX.2, V2.M3.AUX.2 and V4.M5.AUX.2.

**The draws together read 107 of the 117 windows. Ten were never read.**

How many draws read each window (line 8 at the north edge, column 0 at the west)::

    l8  4  0  4  1  6  5  0  0  4  0  1  5  3
    l7  0 30 16  1 33 27  1 18 30  0 11 25  2
    l6  1 30 13  1 30 17  0 18 33  2 13 18  2
    l5  6 32 19  4 28 30  5 23 31  2 20 29  3
    l4 33 44 24 38 34 31 28 42 37 36 36 29 22
    l3 21 37 30 30 29 33 30 37 32 46 35 32 39
    l2  9 36 28 31 35 25 27 25 29 32 32 26 10
    l1  1 24 21 13 31 20 14 30 28  7 36 16  0
    l0  0 16 21 14 24 28 21 19 28  6 21 18  0

Route points of the signal nets in each window, in thousands, from the routed DEF::

    l8  0.2  0.3  0.9  0.0  1.8  1.6  0.0  0.5  0.8  0.0  0.8  0.8  0.4
    l7  0.2  7.9  3.0  0.0  9.4  6.0  0.0  4.9  6.3  0.0  2.9  8.3  0.4
    l6  0.3  8.4  3.3  0.0  8.5  5.4  0.1  5.2  7.5  0.0  2.7  8.3  0.3
    l5  1.3  9.1  4.8  1.7  7.9  7.5  1.7  5.9  8.8  0.9  4.5 10.0  1.3
    l4  8.3 12.9  8.4 10.8 11.6 13.1  7.5 11.5  9.4  8.4 10.6 10.5  8.4
    l3  7.3 11.7 12.9  8.5 11.9 12.5  8.6 11.0 10.1 12.3 10.1  9.3 11.5
    l2  1.3 12.1 11.5  8.2 10.8  8.7  7.6 10.0 10.4  7.5 10.4  8.8  2.8
    l1  0.6  7.1  7.9  4.3 10.2  6.3  4.0  8.3  9.5  3.2  9.2  3.9  0.0
    l0  0.0  5.1  6.9  2.8  8.5  7.0  8.3  4.7  7.5  3.2  7.2  4.1  0.0

The windows read had a median of 7,496 route points; the ten never read have between 0 and 537.

Windows never read
------------------

.. list-table::
   :header-rows: 1

   * - Window
     - Place (um)
     - Signal route points
     - What lies there
   * - c0l0
     - x 0.000 to 9.620, y 0.000 to 9.480
     - 0
     - the south-west corner: rows of fillers and taps below lane 0's logic, M1 rails and the grid
   * - c12l0
     - x 115.444 to 125.064, y 0.000 to 9.480
     - 0
     - the south-east corner, as c0l0
   * - c12l1
     - x 115.444 to 125.064, y 9.480 to 18.960
     - 0
     - above c12l0, as c0l0
   * - c0l7
     - x 0.000 to 9.620, y 66.360 to 75.840
     - 227
     - over lane 0's state memory (x 1.188 to 9.548), its pins and the grid
   * - c1l8
     - x 9.620 to 19.241, y 75.840 to 85.320
     - 289
     - the top of the channel between lane 0's memories, above its cells
   * - c6l6, c6l8
     - x 57.722 to 67.342, y 56.880 to 66.360 and 75.840 to 85.320
     - 81 and 0
     - over lane 1's configuration memory and lane 2's state memory, which stand side by side
   * - c7l8
     - x 67.342 to 76.962, y 75.840 to 85.320
     - 537
     - the east edge of lane 2's state memory and the top of the channel beside it
   * - c9l7, c9l8
     - x 86.583 to 96.203, y 66.360 to 85.320
     - 0 and 0
     - over lane 2's configuration memory and lane 3's state memory, side by side

(The route points of single windows were counted with the script's own function on the same DEF; its printed grid gives them in thousands.)

Why they were not reached: the draw favours windows that hold more signal wires, and these ten hold almost none.
In the 64 draws, each of the 84 windows with more than 2,000 route points was read between 6 and 46 times.
The 21 windows with at most 600 route points were read 19 times in all, about once in 70 draws for each, and ten of them not at all.
At that rate, reading all ten with a chance of nine in ten would take about 330 further draws, of about 8 minutes and four cores each, and a seed cannot be chosen to favour a window.
We stopped after 64 draws.
The regions left unread are over the register files, which sign-off takes as black boxes drawn as their pins, at the top of two channels beside them, and in the two south corners, in rows without logic cells. What they hold (grid straps and their vias, macro pins, fillers, taps and rails) is of the same kinds as in windows that were read, such as c3l6 to c3l8 over lane 0's configuration and lane 1's state memory, c0l8 over the top of lane 0's state memory, and c0l1 and c12l2 at the row ends.
This is a statement about the pattern and not a check of those windows: no draw ran the deck on the ten windows above.
