eco1: functional ECO 1, unconfigured meters mark red
=====================================================

Cause
-----

Release 1.0 answers a request to an unconfigured meter with its input color, so traffic passes unpoliced between a core reset and software's rewrite of the tables, and at any meter index that software never configured.
Release 1.1 answers red (2) instead, whatever the input color and the color-aware bit left in the configuration memory (plan, "Release 1.1: unconfigured meters mark red").
Release 1.0 stays the frozen base: its RTL, scripts and layout are unchanged, and ``make signoff`` still signs it off with its recorded figures.

Edit
----

The RTL patch (``eco/eco1/rtl.patch``) changes one select in the update unit, which loads ``up_color`` in AC: ``configured ? meter_color : COLOR_RED``.
The layout edit acts on the same register with the same flag, ``ac_configured``, because sign-off proves the netlist register by register.
In each lane, bit 0 of ``up_color`` gets an AND2 with the flag and bit 1 an OR2 with its complement (the flop's QN).
The flag itself was taken from an inverter that already hangs on QN in every lane, so no inverter was added.

::

    ECO: found up_color[1:0] and ac_configured in each of 5 lanes
    ECO: lane 0 takes ac_configured from _30394_
    ECO: lane 0 bit 0: eco1_lane0_up_color0 (AND2x2_ASAP7_75t_L) drives g_lane[0].u_lane.up_color[0]$_DFF_P_/D
    ECO: lane 0 bit 1: eco1_lane0_up_color1 (OR2x2_ASAP7_75t_L) drives g_lane[0].u_lane.up_color[1]$_DFF_P_/D
    ECO: 10 cells and 10 nets added
    ECO: 31 fillers removed to make way
    ECO: eco1_lane1_up_color1 placed at 43.686 18.900 R0, 1.73 um from its register

Each gate took the nearest run of fillers wide enough for it, 0.27 to 1.73 um from its flop, and every other cell stayed where it was.
The route script took up the 30 nets on the new gates' pins and routed them again with no router violation, and the frozen flow's ECO stage found nothing to repair (``ECO: nothing to repair, 10_eco is a copy of 9_finish``).
The pictures show lanes 0 and 1 with the new cells and their nets marked (``make eco1-image``):

.. image:: eco1-lane0.png
   :width: 320px

.. image:: eco1-lane1.png
   :width: 320px

Proof before routing
--------------------

The first proof of the edited netlist against the patched RTL, in one job with the patched synthesis' stages as hints, had no answer after 13 min (``INCONCLUSIVE (exit 2): no-proof no relation between the registers was found``), and the same with release 1.0's stages after 11.5 min.
The stages describe the structure of their own synthesis, and the edited layout keeps that of release 1.0's.
The proof now goes through the patched synthesis: the patched RTL against its synthesized netlist with that synthesis' stages, then that netlist against the edited netlist.
Both jobs pass, in 28 s together (``make eco1-equiv``).
With the edit moved to ``res_color`` behind ``wb_configured``, the second job, the netlist's proof against the patched synthesis, fails with one point not equivalent, and the script stops on a register that it cannot find (``make check-eco1-fault``).

Frozen check
------------

From the full sign-off of run eco1-trial, which set the goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1
     - Goal
   * - Cells added
     - 10
     - at most 20
   * - Cells removed
     - 0
     - 0
   * - Cells moved
     - 0
     - 0
   * - Cells resized
     - 0
     - 0
   * - Nets rerouted
     - 30
     - at most 60

Ports, pins, pin order, outline, placement and clock tree each showed 0 changes.

Timing beside release 1.0
-------------------------

Sign-off's worst slacks are those of release 1.0, because the worst paths lie elsewhere: setup +87.6 ps at SS, hold +6.8 ps at FF.
At the edited registers (``make eco1-endpoints``, the flow's extraction, each layout in a session of its own):

.. list-table::
   :header-rows: 1

   * - Check at ``up_color``'s data pins
     - Release 1.0
     - eco1
     - Change
   * - Setup, SS
     - 564.9 to 763.1 ps
     - 542.0 to 741.3 ps
     - −27.2 to −19.2 ps
   * - Hold, FF
     - 19.1 to 47.3 ps
     - 21.3 to 58.5 ps
     - −5.8 to +14.5 ps
   * - Hold, SS
     - 49.3 to 105.4 ps
     - 58.3 to 125.4 ps
     - −13.2 to +27.6 ps

Setup loses the delay of one AND2 or OR2 on every path, about 19 to 27 ps, against more than 540 ps in hand.
Hold mostly gains that delay. It loses 5.8 ps and 3.7 ps at FF on bit 1 of lanes 1 and 3, where the new path from the flag's QN through the OR2 is shorter than the old shortest path through the OAI21 that already read QN. The least hold slack at these pins is 21.3 ps, above the flow's 5 ps margin.

Testbench
---------

The patched bench (``eco/eco1/bench.patch``) passes every run on the patched RTL.
It checks red for every unconfigured request, with directed parts in reset_core: requests on every lane at the first edge after a core reset and the next seven, with color-aware and color-blind words in memory and input colors 0 to 3, and a configuration write in flight on each lane with requests before acceptance, inside the window and after the response.
Every run also checks ``res_color`` = 0 in every cycle with ``res_valid`` low, during and after a core reset and in the lanes' refresh and AXI cycles, and fails if any of those groups was never checked.

::

    core reset: 40 requests at the first edge after it and 280 at the next seven checked red
    lane 0 meter 94: 11 requests before its write was accepted checked red
    lane 0 meter 94: 5 in flight (3 red), 6 after its response on the new word
    reset_axi: 1281 results of unconfigured meters checked red
    random: 8993 results of unconfigured meters checked red

Coverage is 100% of lines (368) and branches (148), and the mutants are caught 30 of 30 and 20 of 20 with no survivor.
Scratch runs, not kept in the project, showed the new checks failing: the patched bench on release 1.0's RTL fails in reset_core, reset_axi, scan_exit and the three random runs (``result green (0) for lane 0 meter 62 ... unconfigured meter (first edge after a core reset, color-aware word in memory), expected red``), and an OUT stage that forces red outside a result fails every run (``res_color is 2 with res_valid low after edge 11, expected 0``).

Not checked
-----------

- The bench stops at ten errors, so on release 1.0's RTL the write-in-flight checks never reported.
- The "own slots" group of the ``res_color`` check cannot tell a refresh from an empty sweep turn.
- The figures at the edited registers come from the flow's extraction, not from sign-off's.
