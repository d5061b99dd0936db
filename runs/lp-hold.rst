lp-hold: hold in the flow's timing and in sign-off's
=====================================================

On the trials of release 1.5 and on run lp-1, sign-off read hold at FF below the flow's own last timing, between flops under different clock gates and at input ports.
This run finds the term that differs, on run lp-1's routed layout (``build/l4_lp/layout/10_eco``, DEF md5 ``d8385ae8fb4393d05c1be933475bcdfb``), by reporting the same paths in the flow's timing session and in sign-off's.

What was run
------------

::

    signoff run signoff/mtr_l4_lp.toml -D layout=build/l4_lp/layout --only slack --out build/signoff/lp-hold-slack -j 4
    make lp-hold THREADS=4
    make check-lp-hold-fault THREADS=4

Sign-off's slack group passed 36 of 36 items in 141 s, with ``hold_slack_ns=0.011967``.
``make lp-hold`` found sign-off's inputs at their recorded sums and did not run it again, found ``make lp-layout`` up to date, and took 58 s. ``make check-lp-hold-fault`` ran it once more and took 63 s.

``make lp-hold`` (``derivative/l4_lp/hold.mk``) writes into ``build/l4_lp/hold``:

#. ``worst.tsv``: the mode and corner of sign-off's worst hold, from its timing facts. FF is worst at 11.967 ps in both modes, on the same endpoint; the tie goes to ``func``, the configuration's first mode.
#. ``flow/``: the flow's session at that corner, ``derivative/l4_lp/hold_paths.tcl`` in the release's shadow root, set up as ``flow/eco_timing.tcl`` sets up the ECO stage's timing: the corner's Liberty, the final database, the router's own extraction with the platform's rules, written and read as SPEF, and one scene for each mode with the constraints read after the parasitics and clocks propagated. It lists every hold endpoint below 30 ps with its startpoint and the clock gate that each register's clock passes last. Its worst hold, 13.0054 ps in both modes, is the ECO stage's 13.0 ps of run lp-1 (``logs/10_eco_timing_9_finish_fast.log``; 10_eco is a copy of 9_finish there).
#. ``paths.tsv`` and ``shortfalls.txt``: sign-off's hold slacks joined with the flow's by endpoint, and the three worst paths, by sign-off's slack, that start at an input port or run between flops under two different clock gates and that sign-off reads lower than the flow.
#. ``signoff/``: sign-off's own timing script for ``func`` at FF (``build/signoff/lp-hold-slack/timing/func/FF/sta.tcl``), copied at run time. The copy differs from sign-off's script in two lines, ``::so::here`` and ``::so::facts``, which point at the copy's own folder so that sign-off's folder is left as it is, and it has three ``report_checks`` commands appended, one for each path (``-format full_clock_expanded -fields {slew cap fanout input_pin} -digits 6``). It is run as sign-off runs it, ``openroad -no_splash -no_init -threads 1 -exit sta.tcl``, and its timing facts must equal sign-off's byte for byte, which they did. No part of the script is kept in the repository.
#. ``flow_paths/`` and ``flow_signoff_spef/``: the flow's session again, reporting the three paths in the same format, first with its own extraction and then with sign-off's extracted SPEF for the corner (``build/signoff/lp-hold-slack/parasitics/FF.spef``, which sign-off's session also reads).
#. ``parasitics.txt``: the two SPEF files compared net by net, and ``table.txt`` with ``table.tsv``: the three sessions side by side, written by ``scripts/lp_hold_compare.py``.

The comparison fails on a report line that it does not read, on a missing or empty path report, on a report whose slack differs by more than 0.05 ps from its session's endpoint table, and on terms that do not add up to the report's required time and slack. ``make check-lp-hold-fault`` shows it failing on a copy of sign-off's first report with one line more (``FAIL unparsed line .../faults/unparsed/path_1.rpt:56: 0.006012    0.130722   time given to startpoint``) and on a copy without the second report (``FAIL missing path report .../faults/missing/path_2.rpt``).

The paths side by side
----------------------

All three in ``func`` at FF. "Flow" is the flow's session with its own extraction, "flow, sign-off SPEF" the same session with sign-off's SPEF, and "sign-off" sign-off's session. Times in ps.
The derates that each session holds, as written back from the timer, are the same in all three: 0.95 early and 1.05 late on cells and nets, 0.90 and 1.10 on the register files.

Path 1, input port: ``s_axi_wdata[15]`` to ``u_axi_slave.write_hold[15]$_SDFFE_PP0P_/D``, a register under no clock gate::

    term                                 flow  flow, sign-off SPEF   sign-off   sign-off - flow
    launch clock arrival (ps)        101.2376             101.4458   101.4550           +0.2174
    input external delay (ps)          0.0000               0.0000     0.0000           +0.0000
    data delay from launch clock      43.6177              41.2460    41.2340           -2.3837
    data arrival (ps)                144.8553             142.6918   142.6890           -2.1663
    capture clock arrival (ps)       116.4217             116.6953   116.7100           +0.2883
    common path pessimism (ps)         0.0000               0.0000     0.0000           +0.0000
    uncertainty (ps)                   8.0000               8.0000     8.0000           +0.0000
    library hold time (ps)             6.3073               6.1225     6.0120           -0.2953
    slack (ps)                        14.1263              11.8740    11.9670           -2.1593

The launch clock of an input port is the clock arrival at the reference register of its budget (``at_mean_arrival``, sign-off's ``sdc.tcl``), the register nearest the mean arrival. The flow's session chose ``u_axi_slave.write_hold[31]$_SDFFE_PP0P_/CLK`` on its own parasitics; with sign-off's SPEF it chose ``u_axi_slave.write_upper_data[6]$_DFFE_PP_/CLK``, as sign-off did.
The data side, slew / delay / load in the three sessions (ps, ps, fF)::

    v input1952/Y (BUFx2)             31.52/17.03/11.01    28.28/16.09/9.68    28.21/16.07/9.68
    v _33948_/B1 (wire)               42.23/9.29/-         38.16/8.45/-        38.10/8.46/-
    v _33948_/Y (AO32x1)              5.47/16.61/0.70      5.29/16.02/0.66     6.65/16.02/0.66
    v write_hold[15]/D                5.47/0.06/-          5.29/0.06/-         6.66/0.06/-
    ^ write_hold[15]/CLK              17.76/1.92/-         16.77/1.84/-        16.79/1.84/-

Path 2, gate to gate: ``g_lane[1].u_lane.ad_stamp[8]$_DFF_P_/QN`` under ``g_lane[1].u_lane.ad_gate.gate`` to ``g_lane[1].u_lane.rd_stamp[8]$_DFF_P_/D`` under ``g_lane[1].u_lane.rd_gate.gate``; the two clocks part after ``clkbuf_leaf_9_clk``::

    term                                 flow  flow, sign-off SPEF   sign-off   sign-off - flow
    launch clock arrival (ps)         98.3436              97.9023    97.8760           -0.4676
    data delay from launch clock      36.9662              36.2903    36.2960           -0.6702
    data arrival (ps)                135.3098             134.1926   134.1720           -1.1378
    capture clock arrival (ps)       118.5730             117.9816   117.9450           -0.6280
    common path pessimism (ps)       -11.0708             -11.0581   -11.0460           +0.0248
    uncertainty (ps)                   8.0000               8.0000     8.0000           +0.0000
    library hold time (ps)             6.6708               6.6897     6.6930           +0.0222
    slack (ps)                        13.1369              12.5795    12.5790           -0.5579

Path 3, gate to gate: ``g_lane[1].u_lane.ad_stamp[1]$_DFF_P_/QN`` to ``g_lane[1].u_lane.rd_stamp[1]$_DFF_P_/D``, under the same two gates::

    term                                 flow  flow, sign-off SPEF   sign-off   sign-off - flow
    launch clock arrival (ps)         98.3478              97.9077    97.8810           -0.4668
    data delay from launch clock      36.8594              36.3673    36.3730           -0.4864
    data arrival (ps)                135.2072             134.2750   134.2540           -0.9532
    capture clock arrival (ps)       118.5799             117.9901   117.9540           -0.6259
    common path pessimism (ps)       -11.0708             -11.0581   -11.0460           +0.0248
    uncertainty (ps)                   8.0000               8.0000     8.0000           +0.0000
    library hold time (ps)             6.6928               6.6839     6.6870           -0.0058
    slack (ps)                        13.0054              12.6592    12.6590           -0.3464

In paths 2 and 3 the clock gates' own arcs read alike in every session (``ad_gate.gate`` CLK to GCLK 12.52, 12.49 and 12.49 ps; ``rd_gate.gate`` 15.85, 15.76 and 15.76 ps), and the loads of the gated trees differ as the wires do (``clkbuf_0__06028_/Y`` 31.24, 29.98 and 29.98 fF).
The slew, delay and load of every pin of the three paths, clock paths included, are in ``build/l4_lp/hold/table.txt``.

The term that differs
---------------------

The parasitics. The router's extraction, which the route stage's repair and the ECO stage's timing use, gives the wires more capacitance than sign-off's extraction of the same layout with the same rules file (``parasitics.txt``).
The 26,643 nets in both files have 21.972 pF of wire capacitance in the flow's file and 18.744 pF in sign-off's.
By net, sign-off's capacitance over the flow's has a median of 0.798 and quartiles of 0.732 and 0.852, and the resistance a median of 1.021.

At FF the lighter wires make every stage faster in sign-off. The data path gains the most where it has long wires of its own: path 1's port buffer drives a net of 11.01 fF in the flow and 9.68 fF in sign-off, and its data reach the flop 2.38 ps sooner against a launch reference only 0.22 ps later. In the gate-to-gate paths the data reach the capturing flop 0.95 and 1.14 ps sooner, launch clock included, and the capture clock only 0.63 ps sooner.

Read with sign-off's SPEF, the flow's session agrees with sign-off to within 0.1 ps on all three paths (11.874 against 11.967, 12.580 against 12.579, 12.659 against 12.659 ps), and its worst hold falls from 13.005 to 11.874 ps. Of the slack that the flow loses to sign-off, the parasitics carry 2.252, 0.557 and 0.346 ps, and the rest, +0.093, −0.0005 and −0.0002 ps, lies between the two timers. That rest is path 1's library hold time: with the same load both timers give ``_33948_`` (AO32x1) 16.02 ps of delay, but an output slew of 5.29 ps in the flow's session and 6.65 ps in sign-off's, and the flop's hold time follows the slew.

None of the other candidate terms differs:

- Uncertainty is 8 ps in every session, and the derates are the same.
- Clocks are propagated in both, and both remove the common path pessimism, to within 0.025 ps of each other with the same SPEF.
- The ECO stage times one corner at a time, as sign-off does, so the one reference register for both corners of the earlier stages (the reason for the tree stage's port allowance) plays no part in this difference.
- The input delay of ``s_axi_wdata[15]`` (0 ps at ``-min``) and its driving cell (BUFx4_ASAP7_75t_R) are the same in the constraints as each session holds them. The reference register of the port budget differs only as the parasitics do.
- Sign-off times with its own copy of the sequential cells' Liberty, in which the first falling CLK to GCLK arc of each ICG cell has no ``when`` condition. Flops capture on the rising edge, whose arc is the same in both, and the clock gates' delays above agree.

Decision
--------

Keep ``hold_margin 13`` and ``port_hold_allowance 4`` as they are.
The difference comes from the extraction engine and not from a setting. The route and ECO stages extract with the router and ``$extraction_rules``, and that rules file is already the one that sign-off reads. No entry of ``derivative/l4_lp/settings.tcl`` reaches the engine, so the hold margin has to carry the difference.

Carried by a fixed margin, the difference depends on where the repair leaves each path. Among the endpoints that the flow reads within 3 ps of its worst hold (``shortfalls.txt``), sign-off reads less by at most:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst
     - 5th percentile
     - Median
   * - Input port
     - 15
     - −2.16 ps
     - −2.16 ps
     - −0.08 ps
   * - Gate to gate
     - 87
     - −1.32 ps
     - −1.04 ps
     - −0.47 ps
   * - Under one gate
     - 985
     - −1.27 ps
     - −0.85 ps
     - −0.45 ps
   * - Other (ungated, or one end ungated)
     - 123
     - −1.01 ps
     - −0.72 ps
     - −0.36 ps

The 2 ps that 13 ps keeps above the 11 ps goal covers the register paths with at least 0.68 ps to spare.
It does not cover an input port whose long net loses 2.2 ps. On this layout the tree stage's port allowance covers it: the flow's lowest port path is 13.46 ps, and ``s_axi_wdata[15]`` ends at 14.13 ps in the flow and 11.97 ps in sign-off.
A larger margin on this evidence would buy hold buffers for every path in order to cover one port net. The port allowance already stands where the ports' extra loss arises, so the settings stay.

The settings' comment on hold (``derivative/l4_lp/settings.tcl``, section HOLD) and the README's open item on it (README, "Open") can now give the cause. Their text is not changed by this run.

Open
----

- This rests on one layout. A path that the route stage's repair leaves right at 13 ps and that loses as much as path 1 would read about 10.8 ps in sign-off; nothing in the flow prevents that for an input port whose allowance from the tree stage is used up by routing. ``make lp-hold`` on a new layout prints the losses by kind again.
- Why the two extractions differ was not studied: the router's file keeps 18% of the wire capacitance as couplings and sign-off's 49%, and their totals differ by 15%. Matching the router's extraction to sign-off's would be a change to the tool set-up in ``tools/``, and was not tried.
- The trials' "up to 1.4 ps" was measured on other layouts, which were not timed again here. Only FF was compared, in ``func``. Sign-off's worst hold is the same in ``shift``, on the same endpoint, and the flow's is 13.0054 ps in both modes.
- The remaining 0.09 ps between the timers on path 1, an AO32x1 output slew that the two read differently at the same load, was not followed further.
