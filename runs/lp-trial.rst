lp-trial: the power levers one at a time
=========================================

Run lp-trial lays out one trial for each lever of the plan's section "Release 1.5: power recovery on the derivative", and a few combinations, each with every other lever off.
Each trial goes to GDS and is judged by sign-off's slack, clock and power checks, and by the breakdown of run lp-breakdown on its layout.
The layout levers' trials start from release 1.4's sources, and the RTL lever's from the release's, which add ``derivative/l4_lp/rtl.patch``.

What was run
------------

``make lp-trial THREADS=3`` with the files of commit d1fb1e7: four trials side by side at three threads, each laid out, signed off with ``--only power,clocks,slack`` and broken down, then ``scripts/lp_trials.py`` for the table (``build/l4_lp/trial/table.txt``).
It took about half an hour, with CI running beside it for part of the time. A first call had stopped the other trials when ``slew55`` failed, so the target now goes on past a trial that fails and lists it.
Trial ``slew55`` stopped in the frozen route stage, and the target ended with ``FAIL trial slew55 did not finish: no breakdown``, as it should.

Before it, while the tree stage was being written, the same trials ran at other hold settings (11 and 12 ps) and with an earlier chain order that kept each chain's flops, which left 2,290 hops between leaves. Those runs decided the hold settings and the chain order below, and their figures are not used here.

Trials
------

``base`` is release 1.3's tree stage on release 1.4's sources, with the hold settings of releases 1.3 and 1.4 (10 ps, no port allowance). Every other trial has the release's hold settings: 13 ps at every corner and 4 ps more on input ports at the tree stage. ``base_ports`` is that with every lever off, and the deltas count from it.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - Trial
     - Lever
     - Settings after ``trials/off.tcl``
   * - ``base``
     - none, release 1.3's hold
     - ``hold_margin`` 10, ``port_hold_allowance`` 0
   * - ``base_ports``
     - none
     -
   * - ``macros``
     - 1, register files clocked earlier
     - ``macro_clock_advance`` 1
   * - ``chains``
     - 2, chains by clock leaf
     - ``chains_by_leaf`` 1
   * - ``gates``
     - 3, clock gates among their registers
     - ``clock_gates_among_registers`` 1
   * - ``slew45``, ``slew55``
     - 3, larger leaves
     - ``tree_max_slew`` 45 or 55 ps
   * - ``small_buffers``
     - 3, smaller tree buffers
     - ``tree_buffers`` BUFx2, BUFx3, BUFx4, BUFx6f, BUFx8
   * - ``small_slew45``
     - 3, both
     - as the two above, 45 ps
   * - ``sizing``
     - 4, power recovery
     - ``recover_power`` 100, 20 ps of setup kept
   * - ``rtl``
     - 5, the configured flags' clock gate
     - none, on the release's sources
   * - ``chains_tree``, ``chains_tree60``, ``chains_tree_gates``
     - 2 and 3 together
     - chains by leaf, smaller buffers, 45 or 60 ps, and with the gates placed

Results
-------

::

    layout                  mW  vs 1.4  vs base_ports clock mW cells flops mW hold mW    rf  scan  func  port insert  skew  port  setup  hold
                                                                                                                  ps    ps    ps     ps    ps
    release 1.4         21.248  +0.000         -0.087    2.848   389    5.072   0.381   115  2868  2072   360  186.8  20.2  10.5   63.2  11.0
    base                21.267  +0.020         -0.068    2.886   435    5.074   0.355   120  2797  1839   390  188.2  14.6   9.1   92.5  10.4
    base_ports          21.335  +0.087         +0.000    2.889   435    5.070   0.424   132  3218  2197   402  188.2  13.8   8.0   91.9  12.5
    macros              21.300  +0.052         -0.035    2.856   429    5.070   0.421   131  3230  2203   405  187.9  14.2   7.6   92.4  12.5
    chains              21.198  -0.050         -0.137    2.890   435    5.082   0.273   136   229  2739   406  188.3  14.3   4.7   92.7  12.8
    gates               21.324  +0.076         -0.011    2.881   438    5.070   0.422    97  3237  2158   401  199.9  11.1   6.0   91.9  12.6
    sizing              21.336  +0.088         +0.001    2.889   435    5.070   0.424   132  3217  2196   403  188.3  13.9   7.9   92.5  12.5
    slew45              21.015  -0.233         -0.320    2.551   359    5.085   0.426   121  3368  2221   434  188.6  28.5  13.7   91.6  12.1
    small_buffers       21.267  +0.019         -0.068    2.829   623    5.070   0.413   122  3195  1936   393  208.3  14.3   5.7   92.6  12.2
    small_slew45        20.947  -0.301         -0.388    2.466   488    5.080   0.452   154  3449  2503   427  185.2  26.5   8.8   86.6  12.0
    chains_tree         20.808  -0.439         -0.527    2.467   488    5.094   0.298   141   307  3175   425  185.0  26.4   9.9   91.8  12.3
    chains_tree_gates   20.805  -0.442         -0.530    2.482   494    5.093   0.281   133   298  2835   421  187.8  30.4  17.4   88.1  12.1
    chains_tree60       20.759  -0.489         -0.576    2.431   490    5.104   0.274   141   312  2562   369  183.2  27.5  15.5   89.4  11.8
    rtl                 20.583  -0.664         -0.752    2.649   387    4.554   0.413    99  3327  2040   361  197.2  19.9  10.0  110.3  11.9
    FAIL trial slew55 did not finish: no breakdown

The hold-buffer columns count the buffers of each class (register-file input, scan hop, functional, port). Insertion is ``clock_latency_ns``, skew ``clock_skew_ns`` and port ``port_skew_ns``. Setup is the worst at SS and hold the worst at FF, both in sign-off.

What each lever gave
--------------------

- Re-running release 1.3's flow on release 1.4's sources (``base``) gives 21.267 mW, 0.020 mW above release 1.4, and leaves 10.4 ps of hold, under the 11 ps goal. The release's hold settings cost 0.068 mW more (``base_ports``), with 16% more hold buffers, and leave 12.5 ps.
- Lever 1, register files clocked earlier: six of the 16 macro clock pins could move up one buffer level inside the window (5 ps inside the clock check's 30 ps), and the others would have left it. The register-file input buffers stayed at 131 (132), since the tree already clocks the register files 5 to 24 ps early. The 0.035 mW came from the six clock buffers removed. Not kept in this pass.
- Lever 2, chains by clock leaf: hops between leaves fell from about 3,600 to about 360. Scan-hop buffers fell from 3,218 to 229, and functional ones rose from 2,197 to 2,739, since many old hop buffers also fed logic, which still needs them. The hold buffers lost 0.151 mW and the block 0.137 mW. Kept.
- Lever 3, the tree: larger leaves take the clock network from 2.889 to 2.551 mW (45 ps), and smaller buffers with them to 2.466 mW, at twice the skew and with more hold buffers; smaller buffers alone lengthened the tree by 20 ps, which the insertion padding cannot take back. Clock gates among their registers gave 0.011 mW and lengthened the tree by 12 ps. With lever 2, the 60 ps aim gave the most (``chains_tree60``, −0.576 mW), at 15.5 ps of port skew against release 1.4's 10.5 ps and 3.6 ps less insertion. Kept, without the gate placement.
- Lever 4, sizing: the router's power recovery took itself back ("it saved no area, or it cost slack"), and the layout came out as ``base_ports``. Dropped.
- Lever 5, the clock gate on the configured flags: the flops lost 0.516 mW and the clock network 0.240 mW, −0.752 mW in all, for 9 ps more insertion. Kept.

Taken together in run lp-1 (levers 2, 3 at 60 ps and 5), the block came to 19.965 mW, 1.370 mW under ``base_ports`` and 1.283 mW under release 1.4, a little more than the trials of 2 and 3 together and of 5 added (−1.328 mW). The four new gates lengthened the tree by 9 ps in trial ``rtl``, and with lever 3's shorter tree run lp-1 came out 0.2 ps from release 1.4's insertion with no pad (0.1866 ns).

Lever 6: the access unit's banks
--------------------------------

After run lp-1, the access unit's write command registers (``op_data``, ``write_meter_held``, ``write_select``, 75 flops that load only with a new write) and its read data (``read_data``, 64 flops that load only with a current reply) were still on the free-running clock, about 0.12 mW by the breakdown.
``derivative/l4_lp/access.patch``, after the flags' patch, puts each bank behind a clock gate of its own (``command_gate`` opened by ``new_write``, ``read_data_gate`` opened by the reply's load), with ``scan_en`` brought into ``mtr_access`` so that shift opens both.
Every register stays, and ``make lp-access-proof`` proves the synthesis of these sources equal to release 1.4's RTL, then shows the proof failing on a copy whose write command gate leaves out the writes that arrive while a read waits in a lane's slot (``eqcheck job: FAIL ... 1 not equivalent``). It runs in CI, in 48 s.

Two trials were added to ``make lp-trial`` and run with the files of commit 14367df (``make lp-trial-access`` and ``make lp-trial-rtl_access``, three threads each, about 10 minutes), then the table by the same command as in ``make lp-trial``, now with a column against the release's layout (run lp-1):

- ``access``: lp-1's settings (levers 2, 3 at 60 ps and 5) with lever 6, the candidate for a second full pass;
- ``rtl_access``: levers 5 and 6 alone, against ``rtl``.

::

    layout                  mW  vs 1.4  vs base_ports     vs release clock mW cells flops mW hold mW    rf  scan  func  port insert  skew  port  setup  hold
                                                                                                                                 ps    ps    ps     ps    ps
    release             19.965  -1.283         -1.370         +0.000    2.132   468    4.594   0.267   144   271  2496   378  186.6  21.4   9.3  119.5  12.0
    rtl                 20.583  -0.664         -0.752         +0.618    2.649   387    4.554   0.413    99  3327  2040   361  197.2  19.9  10.0  110.3  11.9
    rtl_access          20.454  -0.794         -0.881         +0.489    2.633   411    4.432   0.454   124  3352  2097   433  205.9  15.7   5.9   75.2  11.6
    access              19.967  -1.280         -1.368         +0.002    2.289   498    4.455   0.285   166   284  2722   428  192.5  15.2   8.4   64.9  12.3

- Alone (``rtl_access`` against ``rtl``) the lever saved 0.129 mW: flops −0.122 mW, other logic −0.034 mW, clock network −0.016 mW, hold buffers +0.041 mW.
- With lp-1's settings (``access`` against the release) it saved nothing: +0.002 mW. The flops lost 0.139 mW as expected, but the clock network gained 0.158 mW (498 cells, 81.4 um2, against 468 and 68.7 um2) and the hold buffers 0.018 mW. The tree builder built that tree one level deeper (path depth 4 to 6 against 4 to 5) and balanced it to 25.4 ps of skew against 34.7 ps by raising its early branches, so its latency at the tree stage went from 178.5–213.2 ps to 192.3–217.8 ps and the insertion before padding from 194.3 to 204.9 ps.
- Its ``clock_latency_ns`` is 0.1925 ns, over the goal's 0.192 ns. The tree stage pads a short tree and cannot shorten a long one.
- Hold stayed at 12.3 ps and every check of the trial passed. Setup fell to +64.9 ps at SS, on a path inside lane 1 (``m1_periods`` to ``m2_committed_refill``) that the gates do not touch.

**Lever 6 is not kept.** Its routed trial on the release's settings does not save power and its insertion breaks the latency goal, so run lp-1's layout is the release. Whether the deeper tree follows from the two gated branches or is the tree builder's spread between two netlists was not measured (one layout per trial). A tree that clocks the two gates from a higher level, so that their branches add no level, was not tried.

The failed trial
----------------

``slew55`` stopped in the frozen route stage, after its repair of routed timing: ``Error: 8_route.tcl, 79 g_lane\[1\].u_lane.ad_config\[29\]$_DFF_P_ moved after its V1 blockages were set``. The repair moved a cell that has V1 cuts of its own after the stage had set blockages beside them, which the stage refuses.
At 12 ps of hold it had finished, at 20.984 mW (slack, clocks and power passed), 6 ps later than ``slew45`` and no lower, so it was not pursued. The stage's refusal is the frozen flow's and was not changed.

Not checked
-----------

- The trials ran only sign-off's slack, clock and power checks, not the full sign-off or the project's checks; run lp-1 ran those on the layout of the kept levers.
- One layout per trial: how far a figure moves from run to run with unrelated changes was not measured, beyond ``base`` against ``base_ports``.
