lp-breakdown: release 1.4's power by instance class
====================================================

Release 1.4's routed layout (``build/l4_eco2/layout/10_eco``, configuration ``signoff/mtr_l4_eco2.toml``) broken down by instance class, with the scripts of commit 9f7499e, as the starting point of the power-recovery release.
The power is sign-off's, on the bench's workload at TT in the functional mode. The classes come from a query on the routed database.

What was run::

    signoff run signoff/mtr_l4_eco2.toml --only power,clocks,slack --out build/signoff/lp-breakdown -j 4
    make lp-breakdown check-lp-breakdown-fault THREADS=4

Sign-off passed all three groups (slack 36 of 36 items, power 4 of 4, clocks 16 of 16) and ended in SIGNOFF PARTIAL, since the other checks were left out.
``make lp-breakdown`` found every input that the report records at its recorded sum and did not run sign-off again. The class query took under a second, and the whole make call 9 s.

Groups
------

``derivative/l4_lp/power_classes.tcl`` writes the class of each instance (``build/l4_lp/breakdown/release_1.4.classes.tsv``), and ``scripts/power_breakdown.py`` joins it with sign-off's ``power/instances.tsv`` (``release_1.4.tsv`` and ``release_1.4.txt``).

.. list-table::
   :header-rows: 1

   * - Group
     - Count
     - Area (um2)
     - mW
     - Share
   * - Register files
     - 8
     - 2,247.17
     - 12.0115
     - 56.5%
   * - Clock buffers and clock gates
     - 389
     - 91.46
     - 2.8479
     - 13.4%
   * - Flip-flops
     - 5,474
     - 1,996.00
     - 5.0724
     - 23.9%
   * - Hold buffers, register-file input
     - 115
     - 9.72
     - 0.0106
     - 0.1%
   * - Hold buffers, scan hop
     - 2,868
     - 222.61
     - 0.1813
     - 0.9%
   * - Hold buffers, functional
     - 2,072
     - 166.10
     - 0.1091
     - 0.5%
   * - Hold buffers, port
     - 360
     - 32.05
     - 0.0799
     - 0.4%
   * - Spare and tie cells
     - 260
     - 21.00
     - 0.0029
     - 0.0%
   * - Other logic
     - 125,768
     - 4,564.09
     - 0.9325
     - 4.4%
   * - of which port buffers
     - 252
     - 19.33
     - 0.0389
     - 0.2%
   * - of which the test-enable tree
     - 275
     - 41.20
     - 0.0011
     - 0.0%
   * - of which physical cells (tap, filler, edge)
     - 109,851
     - 3,091.73
     - 0.0000
     - 0.0%
   * - of which the rest
     - 15,390
     - 1,411.83
     - 0.8926
     - 4.2%
   * - Sum of groups
     - 137,314
     - 9,350.19
     - 21.2479
     - 100.0%

Sign-off's ``power_mw`` is 21.2479 mW, so the groups leave no difference.
The power table holds only the Liberty power of the register files, 0.0115 mW for all eight. Sign-off adds the stated 1.5 mW of each (``[power] macro_mw``) on top, so the script adds 12.0000 mW to the group as a row of its own. Without it the table sums to 9.2479 mW, 56.5% short.
Sign-off's own figures agree with the groups: ``macro_power_mw`` 12.0115, ``clock_power_mw`` 2.8479, ``sequential_power_mw`` 5.0724, and ``combinational_power_mw`` 1.3162, which is the hold buffers, spares and other logic together.

The clock network, traced from ``clk`` and ``axi_clk`` to 5,490 clock pins of flops, latches and macros, is 328 tree buffers, the five ``axi_clk`` root pads and 56 clock gates.
The 5,415 hold buffers draw 0.381 mW in all, 1.8% of the block, on 430 um2.
140 of them have loads of two classes, a scan input and a logic input, and count as scan hops.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``workload_ns``
     - 5,960
   * - ``clock_latency_ns``
     - 0.1868
   * - ``clock_skew_ns``
     - 0.0202
   * - ``port_skew_ns``
     - 0.0105
   * - ``setup_slack_ns``
     - 0.0632
   * - ``hold_slack_ns``
     - 0.0110
   * - ``leakage_power_mw``
     - 0.0351

Fault
-----

``make check-lp-breakdown-fault`` runs the script on a copy of the power table without the register files' rows and on classes that lack one hold buffer::

    FAIL classed instances not in the power table: 8 (g_lane[0].u_lane.config_memory.macro ...)
    FAIL groups sum to 9.2364 mW, sign-off's power_mw is 21.2479 mW: -56.53%, more than 1%
    FAIL instances of the power table without a class: 1 (hold2248)

Not checked
-----------

The register files' 12 mW is the statement of work's assumed figure, not a measured one, and glitch power is left out of the workload's activity.
The classes are read from the routed database and the power from the DEF beside it. The script holds the DEF to the sum in sign-off's report and each instance to the same master in both, but does not compare the two files otherwise.
A hold buffer with loads of more than one class counts once, in the class that comes first. How its power would split between the paths was not measured.
Only the workload's corner and mode were broken down. The new release's layout has not been broken down yet.
