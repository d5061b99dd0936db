lp-views: hand-off views of release 1.5
=======================================

Run lp-views builds release 1.3's view set from release 1.5's routed layout, checks it as the views of releases 1.3 and 1.4 are checked, and sets the port timing arcs of its models beside release 1.4's.
Every figure below comes from the layout of run lp-1, ``build/l4_lp/layout/10_eco.def`` with md5 ``d8385ae8fb4393d05c1be933475bcdfb``, which ``make lp-layout`` found up to date at each step and which was unchanged after the last.
The make file is ``derivative/l4_lp/views.mk``, with ``scripts/lp_compare_lef.py``, ``scripts/lp_compare_sdc.py`` and ``scripts/lp_compare_arcs.py``, on commit ceb9cf0.

What was run
------------

#. ``make eco2-views THREADS=4`` (exit 0 in 80 s), which built release 1.4's views into ``build/l4_eco2/views`` for the first time on this machine. Release 1.3's views in ``build/l4/views`` were written again on the way, from their unchanged layout, because the checkout's flow files were newer than them.
#. ``make lp-views THREADS=4`` (exit 0 in 43 s, and 3 s when run again with nothing to do).
#. ``make check-lp-views THREADS=4`` (exit 0 in 75 s), after each of its sub-targets had been run alone.
#. ``make lp-arcs THREADS=4`` (exit 0 in 38 s).

Results
-------

``make lp-views`` wrote into ``build/l4_lp/views`` the GDS, the LEF abstract, the functional models ``mtr_ss.lib``, ``mtr_tt.lib`` and ``mtr_ff.lib``, the shift models ``mtr_shift_ss.lib``, ``mtr_shift_tt.lib`` and ``mtr_shift_ff.lib``, the netlists ``mtr.v`` and ``mtr_physical.v``, SPEF at SS, TT and FF, ``mtr_func.sdc``, ``mtr_shift.sdc``, the routed DEF and the spare list ``mtr_spares.tsv`` (260 cells, 200 spares and 60 tie cells).
Each model was written in a session of its own with one corner loaded, from constraints without the 204 driving cells of the ports.

Release 1.0's pin and read checks passed on every view, the SPEF reads with one allowed warning for each open spare output, and the six models, the LEF and both netlists have the same 265 ports and directions.

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every one of the 1,008 compared arcs lies within release 1.0's 5 ps at every corner in both modes (44 are untimed in both copies).
The largest difference of each corner and mode is at a late clock-to-output arc of the scan outputs.

.. list-table::
   :header-rows: 1

   * - Corner
     - Functional mode
     - Shift mode
   * - SS
     - −1.40 ps, ``scan_out[0]`` fall
     - −1.40 ps, ``scan_out[0]`` fall
   * - TT
     - −1.34 ps, ``scan_out[0]`` fall
     - −1.34 ps, ``scan_out[1]`` fall
   * - FF
     - −1.15 ps, ``scan_out[0]`` fall
     - −1.15 ps, ``scan_out[7]`` fall

Hold from the views alone
~~~~~~~~~~~~~~~~~~~~~~~~~

The routed netlist, the SPEF of one corner and the constraints of one mode, each pair in a session of its own, with the check holding every session to 11 ps or more, the hold left to the top that the release's locked limits ask.

.. list-table::
   :header-rows: 1

   * - Corner
     - Functional mode
     - Shift mode
   * - SS
     - +34.9 ps
     - +34.9 ps
   * - TT
     - +21.2 ps
     - +21.2 ps
   * - FF
     - +13.0 ps
     - +13.0 ps

The session that writes the FF model, without the driving cells, gives +11.9 ps, and run lp-1's sign-off gave +12.0 ps at FF.

Spares
~~~~~~

The spare list agrees with the DEF in cell, place, orientation, status and group for all 260 cells.
Each of the three SPEF reads gives 200 warnings of an output on no net for the 200 open spare outputs, and no input on no net.

Against release 1.3's LEF and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The LEF's class, origin, size (125.064 x 85.32 um), 267 pins with their direction and use, and 321 pin shapes equal release 1.3's ``build/l4/views/mtr.lef``.
Its obstructions do not differ either. Both files block LVTN, LVTP and M1 to M7 with one rectangle over the whole die each, 10,670.460 um2 a layer. The file is byte for byte release 1.3's.

Both constraint files differ from release 1.3's in 526 of their 841 lines, and in nothing but the register that the port budgets name with ``-reference_pin``.
The view stage takes, for each clock, the register nearest the mean clock arrival of the layout at hand, so the release names registers of its own.

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.3's register
     - Release 1.5's register
     - Lines
     - Mean arrival, release 1.3 (SS, TT, FF)
     - Mean arrival, release 1.5 (SS, TT, FF)
   * - ``clk``
     - ``g_lane[0].u_lane.wb_stamp[4]$_DFF_P_/CLK``
     - ``g_lane[0].u_lane.m2_stamp[0]$_DFF_P_/CLK``
     - 284
     - 187.0, 136.4, 109.0 ps
     - 186.1, 133.6, 105.1 ps
   * - ``axi_clk``
     - ``u_axi_slave.write_upper_data[12]$_DFFE_PP_/CLK``
     - ``u_axi_slave.write_lane[0]$_DFFE_PP_/CLK``
     - 242
     - 186.3, 137.1, 108.6 ps
     - 186.6, 137.1, 108.4 ps

Release 1.5's registers lie within 0.1 ps of their clock's mean arrival at every corner, so each budget still counts from the mean.
``make check-lp-view-sdc`` passes on this, as the Open section explains.

Port arcs against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lp-arcs`` read every timing group of the six models of each release and compared 1,020 arcs in each corner and mode at a reference point of 20 ps clock and data slew and 5 fF of load (the constraints' ``set_load``).
Every arc is in ``build/l4_lp/arcs/arcs.tsv``, with its largest change over the points that both tables cover, and the 5,586 arcs that moved by more than 1 ps at the reference point are listed with old, new and delta in ``build/l4_lp/arcs/moved.txt``.
The functional and shift models give the same counts.

.. list-table::
   :header-rows: 1

   * - Corner
     - Moved by more than 1 ps (of 1,020)
     - Setup on inputs
     - Hold on inputs
     - Clock-to-output, early end
     - Clock-to-output, late end
   * - SS
     - 964
     - 371, −15.3 to +76.9 ps
     - 364, −28.6 to +10.2 ps
     - 107, −52.6 to +32.0 ps
     - 109, −56.7 to +36.3 ps
   * - TT
     - 913
     - 362, −7.7 to +60.1 ps
     - 345, −17.9 to +5.7 ps
     - 100, −35.8 to +19.6 ps
     - 96, −39.0 to +21.9 ps
   * - FF
     - 916
     - 371, −6.7 to +50.6 ps
     - 345, −14.8 to +3.7 ps
     - 95, −26.4 to +12.0 ps
     - 93, −29.0 to +13.9 ps

The largest moves are the setup of ``s_axi_awaddr[2]`` (+76.9 ps at SS, +50.6 ps at FF) and the clock-to-output of ``s_axi_awready`` (−56.7 ps at SS).
At FF the hold of ``s_axi_wstrb[1]`` rises by 3.7 ps and the early clock-to-output of ``s_axi_awready`` falls by 26.4 ps.

``scan_out[2]`` is launched by ``axi_clk`` in release 1.5 and by ``clk`` in release 1.4, in both modes. Its four clock-to-output arcs in each model name another clock, so eight arcs of each corner and mode stand in one model alone. They are listed, not failed.
The release's scan stitch, on its new placement, put flops of both clocks into chain 2 (``scan_lockup_2_0`` between them), as it did into chains 3 and 4 in both releases, so that chain now ends on a flop of ``axi_clk``.

The models carry the clock insertion as minimum and maximum clock tree paths. At 20 ps of slew on the clock pin, rising edge:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, release 1.4
     - ``clk``, release 1.5
     - ``axi_clk``, release 1.4
     - ``axi_clk``, release 1.5
   * - SS
     - 144.4 to 189.1 ps
     - 149.0 to 189.7 ps
     - 180.8 to 188.7 ps
     - 180.8 to 189.3 ps
   * - TT
     - 109.9 to 142.5 ps
     - 110.7 to 137.6 ps
     - 134.5 to 140.5 ps
     - 134.5 to 140.6 ps
   * - FF
     - 90.7 to 116.5 ps
     - 87.8 to 109.5 ps
     - 106.9 to 111.7 ps
     - 106.8 to 111.6 ps

Faults
~~~~~~

``make check-lp-views-fault`` ran release 1.0's five view faults on the release's views and nine more, and ``check-lp-arcs-fault`` two on the arc comparison. Each failed with its line::

    FAIL pin req_valid[0]: LEF S M5 (13.008 0 13.032 0.084); DEF S M5 (12.768 0 12.792 0.084)
    FAIL build/l4_lp/views/faults/flipped_output.lib: res_valid[0] is input, build/l4_lp/views/mtr.v has output
    FAIL view read sdc build/l4_lp/views/faults/missing_port.sdc: [...] port 'req_valid[5]' not found. [...]
    FAIL view read spef build/l4_lp/views/faults/renamed_net.spef: [...] as _00001_renamed (_00001_). [...]
    FAIL ss req_valid[0] setup rise: model slack 1282.75 ps, flat 1291.92 ps, differs by -9.17 ps
    FAIL func ff: hold WNS 8.0 ps, setup WNS 459.6 ps, 17571 endpoints
    FAIL every spare_* component of the DEF is listed: 1 missing: spare_l2g1_aoi21x1_0
    FAIL cell, place, orientation, status and group of every listed cell as in the DEF: 1 differ: spare_s0_aoi21x1_0 at 48.870 7.830, DEF 48.816 7.830
    FAIL build/l4_lp/views/faults/extra_null.log: 201 warnings of an output on no net for 200 open spare outputs
    FAIL build/l4_lp/views/faults/open_input/read_spef.log: 1 instances with an input on no net, first spare_l0g0_aoi21x1_0/A1
    FAIL ss scan_in[0] setup rise: model slack 10007.63 ps, flat 10016.80 ps, differs by -9.17 ps
    FAIL pin shapes: 1 pins differ: req_valid[0]
    FAIL build/l4_lp/views/faults/changed_line.sdc: 1 lines of build/l4/views/mtr_func.sdc and 1 here differ beyond the reference register
    FAIL clk reference g_lane[0].u_lane.m2_stamp[0]$_DFF_P_/CLK lies +5.0 ps from the mean arrival at ss
    FAIL build/l4_lp/arcs/faults/unread_arc.lib pin axi_rst_n: unread arc of type recovery_rising from axi_clk
    FAIL func ss: pin req_valid[0] only in build/l4_eco2/views/mtr_ss.lib

The hold fault adds 5 ps of hold uncertainty on ``clk``, which leaves hold above zero, so it fails on the 11 ps threshold alone.
The two read faults' lines are shortened here where they quote the timer's warning.

Open
----

- The constraint files are not byte for byte release 1.3's. The check passes them because only the reference register differs and it lies at the mean arrival. Holding them to byte equality would fail on every new layout, since the view stage picks the register from the layout. If the top needs the same names, the view stage would have to take a fixed register.
- ``scan_out[2]`` changes its launching clock from ``clk`` to ``axi_clk``, while both constraint files still budget it on ``clk``, as they do ``scan_out[3]`` and ``scan_out[4]``; sign-off meets the budget in both modes. The integration notes give it ("Release 1.5: power recovery on the copies", Scan).
- The mean arrival of ``clk`` is 3.9 ps earlier at FF than in release 1.3 (105.1 against 109.0 ps) and 0.9 ps earlier at SS in the view stage's session, 3.5 to 5.0 ps earlier in sign-off's figures, and the models' latest clock tree path is 7.0 ps shorter at FF. The chip's tree is balanced to the block's insertion; the integration notes give the figures at each corner ("Clock insertion").
- The arcs are compared at an assumed reference point of 20 ps of slew and 5 fF. The chip's own slews at the ports would give other deltas, though the table's largest change over each arc's index points bounds them.
- ``scripts/lp_arcs_summary.py`` (run by ``make lp-arcs``) sums the table by port group into the largest cost to the top at each corner (``build/l4_lp/arcs/summary.tsv``), which the integration notes quote; ``check-lp-arcs-fault`` shows it failing on a table with an unread delay.
