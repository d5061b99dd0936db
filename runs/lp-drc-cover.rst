lp-drc-cover: DRC windows read on release 1.5's layout
======================================================

Sign-off's DRC check cuts the die into 10 um windows and runs the kit's deck on 36 of them in each draw.
Release 1.5 keeps release 1.3's outline, so its die is the derivative's, 125.064 x 85.320 um, a grid of 13 x 9 = 117 windows of 9.620 x 9.480 um.
Its layout is new, so as for release 1.3 (run l4-drc-cover) we ran further draws, found the windows that each read, listed those that none reached, and counted the markers of every draw in each window that it read, by rule.

What was run
------------

- The layout is that of run lp-1: ``build/l4_lp/layout/10_eco.def`` with md5 ``d8385ae8fb4393d05c1be933475bcdfb``, the DEF of lp-1's passes 2 and 3 (run lp-1, "Pass 3"). Its GDS has sha256 ``b72e31102590...`` and its DEF sha256 ``dbabede0cbb2...``, and every draw below records these two among its inputs.
- Sign-off's own draw, from the release's whole sign-off in the working build (folder ``build/signoff/mtr_l4_lp``, which ``make signoff-lp`` wrote in run lp-1's pass 2).
- Seeds 3 and 4 by ``make -j 2 lp-drc-draws LP_DRC_SEEDS="3 4" THREADS=2`` (455 s together), while the targets were written; seeds 5 to 65 each by ``signoff run signoff/mtr_l4_lp.toml -D layout=build/l4_lp/layout --only drc --seed N --out build/signoff/lp-drc-seedN -j 3``, the command of the target's rule, three side by side in a queue of our own beside other work, from 17:41 to 19:20 (about five minutes a draw). In all, 64 draws.
- ``make lp-drc-cover THREADS=6``, which found every draw up to date, found the windows of the 64 draws and counted their markers (4 minutes), and ``make check-lp-drc-cover-fault THREADS=4``, which showed the cover failing on four faulty copies.
- The GDS and DEF had the md5 sums of run lp-1 before the first draw and after the cover, and release 1.5's DEF is lp-1's byte for byte (run release-1.5).

The configuration's own ``layout`` entry is ``build/l4_lp/layout`` (``signoff/mtr_l4_lp.toml``, section ``[vars]``), which is ``LP_LAYOUT`` for the release, so ``-D layout`` changes nothing there. The draws pass it all the same, so that a trial's draws (``LP_TRIAL``, folders ``build/signoff/lp-drc-TRIAL-seedN``) read the trial's layout.

How the window lists and markers were got
-----------------------------------------

The windows of each draw are found as for release 1.3: ``scripts/drc_windows.py`` places each window file that a draw leaves in its ``drc`` folder on the one square of the grid all of whose drawn shapes in the full GDS are in the file, and fails a file that matches no square or several, and a draw whose report does not give the drc check as passed.
It also counts the route points of the DEF's signal nets in each window. Its table of windows is ``build/l4_lp/drc_cover/windows.tsv`` and its printout ``cover.txt``.

``scripts/lp_drc_markers.py`` then reads each draw's ``drc/violations.txt`` (one marker a line, rule and box) and its ``report.json``:

- A rule is judged when the report names it in an item ``rule/NAME``. The markers in judged rules must add up to the report's ``drc_violations``, those in the other rules to ``drc_stock_markers``, and the number of those rules to the one in the report's note. A marker that the report leaves out therefore fails the reading, whatever its rule.
- Each marker is counted in every window of its draw that it touches, as the deck reported it from each. A marker that touches no window of its draw fails the reading, as do a missing or unparsed report, table or marker line.
- Each marker in a judged rule is listed with its draw, windows, rule and box, and fails the reading.
- The sha256 of the GDS and DEF that each report records must be those of ``LP_FINAL``'s files, so a draw of an earlier layout fails however new its folder is.

Its counts by draw, window and rule are in ``build/l4_lp/drc_cover/markers.tsv`` and its printout ``markers.txt``.
``make lp-drc-cover`` runs both scripts and fails if either does.

``make check-lp-drc-cover-fault`` builds faulty copies of seed 3's draw and checks the failure lines:

- ``judged``: one M2.S.1 marker in the middle of the draw's first window, with the report that sign-off writes for it (drc failed, item ``rule/M2.S.1``, ``drc_violations`` 1). Given to ``make lp-drc-cover`` as sign-off's own draw, it failed the target with ``FAIL draw signoff: c3l3 holds a marker in judged rule M2.S.1 at x 33.671 to 33.695, y 33.180 to 33.198``.
- ``earlier``: the report records release 1.4's GDS: ``FAIL draw earlier: read another GDS (sha256 20d9345afbde, build/l4_lp/layout/10_eco.gds has b72e31102590)``.
- ``unaccounted``: the same marker with the report unchanged: ``FAIL draw unaccounted: violations.txt holds 47,455 markers in rules not judged, the report counts 47,454``.
- ``unreported``: no report: ``FAIL draw unreported: .../unreported/report.json unread (FileNotFoundError ...)``.

Results
-------

Every one of the 64 draws passed on the release's GDS and DEF, each recording the same sha256 of both, with no marker in a judged rule (``drc_violations`` 0 in each)::

    PASS DRC markers: no marker in a judged rule in 64 draws, each on build/l4_lp/layout/10_eco.gds and build/l4_lp/layout/10_eco.def

The markers in the rules that stock blocks break too, which sign-off does not judge, ranged from 44,833 to 49,957 a draw in 13 to 15 rules (sign-off's own draw 49,097 in 15).
Most are in the via rules V6.M7.AUX.2, V2.M3.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2, then LIG.S.4-5, M1.S.4-5 and M5.W.2, as on release 1.3's layout (run l4-drc-cover).

**The draws together read 107 of the 117 windows, as on release 1.3's layout. Ten were never read.**

How many draws read each window (line 8 at the north edge, column 0 at the west)::

    l8  4  0  4  1  3  3  0  0  4  0  1  5  3
    l7  0 27 14  1 20 25  1 19 30  0 11 25  2
    l6  1 28 12  2 25 20  0 18 32  2 12 14  2
    l5 10 35 17  2 20 26  6 25 31  8 19 29  1
    l4 33 43 25 25 33 29 32 43 38 37 38 30 15
    l3 28 32 32 41 29 32 31 34 31 45 35 37 40
    l2 14 35 21 38 35 27 26 26 30 27 31 30 15
    l1  8 27 21 11 31 23 17 26 30  9 36 16  0
    l0  0 16 23 18 20 34 25 15 30  8 21 16  0

Markers in rules not judged in each window read, the most over the draws that read it (``-`` for a window that none read)::

    l8   316     -   851   374  1130   890     -     -  1141     -   855  1084   335
    l7     -  1564   990   378  1349  1116   355   991  1432     -   990  1327   390
    l6   366  1525   814   404  1288   949     -   879  1250   434   864  1198   359
    l5   605  1444   941   577  1417  1036   590  1044  1192   725  1014  1198   559
    l4  1316  1510  1289  1223  1961  1558  1376  1584  1465  1617  1586  1425  1202
    l3  1265  1461  1267  1224  1818  1509  1341  1552  1384  1607  1529  1377  1264
    l2  1196  1512  1328  1230  1899  1477  1272  1530  1430  1595  1472  1352  1136
    l1  1182  1445  1379  1238  1862  1436  1175  1410  1429  1626  1417  1345     -
    l0     -  1068  1004   957  1392  1127  1054  1003  1113  1235  1048  1028     -

Of the 101 windows that several draws read, 100 gave the same count in every draw.
Window c1l5 gave 1,443 in 9 draws and 1,444 in 26: one M4.S.5 marker at its edge, in a rule not judged, is in the cut of some draws and not of others.

Route points of the signal nets in each window, in thousands, from the routed DEF::

    l8  0.2  0.3  0.8  0.0  0.6  0.9  0.0  0.7  1.0  0.0  0.6  0.6  0.3
    l7  0.2  7.4  2.8  0.0  6.2  5.2  0.0  4.8  6.5  0.0  2.9  7.7  0.4
    l6  0.3  7.9  2.7  0.1  5.8  5.7  0.1  5.1  7.3  0.0  2.4  6.6  0.3
    l5  1.5 10.0  4.2  0.7  5.0  6.5  1.9  6.4  8.3  1.2  4.6  9.9  0.7
    l4  8.3 11.6  9.0  6.8 10.5 11.9  9.0 11.9 10.1  9.8 11.1 12.1  6.9
    l3  8.1 10.1 14.0 12.5 11.1 12.8  9.1 10.4 10.1 12.2  8.9 10.5 12.5
    l2  2.4 10.8  7.5 10.8  9.8  9.4  6.7 10.2 10.5  5.6 10.0 10.1  4.3
    l1  2.3  7.6  7.5  3.7  9.1  9.1  4.1  5.5  9.9  3.9  9.3  4.0  0.0
    l0  0.0  5.1  7.0  3.6  6.6  8.9  8.9  3.6  7.7  4.0  7.2  3.7  0.0

The 107 windows read had a median of 6,683 route points (0 to 14,039), the ten never read between 0 and 667.

Windows never read
------------------

The ten windows that no draw read are c0l0, c12l0 and c12l1 (the two south corners), c0l7 (on the west edge), c1l8, c6l8, c7l8 and c9l8 (along the north edge, where the register files stand), and c6l6 and c9l7 (inside the core, with almost no signal wire).
Each holds at most 667 route points of signal nets (c7l8), against a median of 6,683 in the windows read, and as on release 1.3's layout the draws reach windows with few signal wires only rarely.
Windows of the same kinds were read: c0l8, c2l8 to c5l8, c8l8 and c10l8 to c12l8 on the north edge, c1l0 and c12l2 beside the corners, and c3l6, c3l7 and c6l7, all with no marker in a judged rule.

The window table of every draw is ``lp-drc-cover-windows.tsv`` beside this record (draw, window file, column, line), written by ``scripts/drc_windows.py`` as ``build/l4_lp/drc_cover/windows.tsv`` and committed as written.

Not checked
-----------

- The ten windows above were never drawn. Sign-off's deck runs only on the windows of a draw, so they have no DRC result.
- The markers in rules that sign-off does not judge are counted, not read one by one; they are the stock cells' and vias' markers that every ASAP7 block in this project shows.
