l4-trial: the four-lane derivative's first synthesis and its outline
====================================================================

Run l4-trial is release 1.1's RTL (rtl/ with ECO 1's patch) with the derivative's patch that sets the default of ``NUM_LANES`` to 4, synthesized exactly as release 1.0 was: the frozen synthesis script, release 1.0's functional constraints (``clk`` at 1250 ps, ``axi_clk`` at 2500 ps), medium effort, LVT cells, the slow corner.
It ran with ``make l4-synth`` at commit 16a10d3 with the derivative's files in the work tree, and its netlist is the one that the layout uses.
The outline in ``derivative/l4/settings.tcl`` was sized from it and is the derivative's frozen base from here on.

Synthesis
---------

From ``build/l4/synth/counts.txt``, beside release 1.0's synthesis (run synth-1, five lanes).

.. list-table::
   :header-rows: 1

   * - Figure
     - l4-trial, four lanes
     - Release 1.0, five lanes
   * - Cells
     - 20,038
     - 25,003
   * - Logic cells (without buffers, ties and macros, as sign-off counts them)
     - 20,027
     - 24,992
   * - Flops, clock gates
     - 5,472, 56
     - 6,764, 70
   * - Inverters, buffers, ties
     - 5,539, 9, 2
     - 6,909, 9, 2
   * - Cell area
     - 2,973.4 um2
     - 3,705.1 um2
   * - Register files
     - 8, 2,247.2 um2
     - 10, 2,809.0 um2
   * - Synthesis's own slack estimate at 1250 ps
     - −19.4 ps
     - −2.0 ps
   * - SLVT share
     - 0%
     - 0%

A lane costs 4,965 logic cells and 732 um2 of cells, and four lanes are 80.1% of five, as expected for the block's almost pure per-lane logic.
The 20,027 logic cells are the plan's "about 20,000", half of the limits' ceiling of 40,000.
Synthesis's estimate of −19.4 ps is its own guess before placement, with no placement or wire model behind it.
The trial placement below met the clock with about 99 ps to spare.

Outline
-------

Cells and macros take 2,973.4 + 2,247.2 = 5,220.6 um2, so 52% utilization at synthesis asks for a core of 10,040 um2, which at 1.5:1 is 122.7 x 81.8 um.
Two grid rules fix the exact box:

- The register files stand flush with the core top, and their M4 pins, 0.060 um above the macro's lower edge at a pitch of 0.144 um, must meet the M4 tracks (offset 0.012 um, pitch 0.048 um). With rows of 0.270 um, the core top must therefore lie on a multiple of 2.16 um.
- Both core edges carry a macro's pin edge (the state macro's at the west, the configuration macro's at the east), and each pin edge must stand at least 0.016 um off the M5 tracks (offset 0.012 um, pitch 0.048 um).

A core of 303 rows (81.810 um) with its top at 84.240 um (39 x 2.16) starts at 2.430 um, nine rows above the die edge.
A core of 2,272 sites (122.688 um) that starts at 1.188 um puts the two pin edges 0.032 and 0.016 um past an M5 track.
The die adds 1.188 um at the west and east and 1.080 um at the north.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - Release 1.0
   * - Die
     - 125.064 x 85.320 um, 10,670.5 um2
     - 139.428 x 93.960 um, 13,100.7 um2
   * - Core
     - 122.688 x 81.810 um at (1.188, 2.430)
     - 137.160 x 91.260 um at (1.080, 1.620)
   * - Utilization at synthesis
     - 52.01%
     - 52.04%
   * - Aspect
     - 1.4997
     - 1.5030
   * - Pins on the south edge, pitch
     - 265, 0.288 um
     - 292, 0.240 um

The floorplan stage reported the derivative's box as ``core 122.688 x 81.810 um at 1.188 2.430, aspect 1.4997, utilization at synthesis 0.5201`` and placed lane 0's macros at x = 1.188 and 23.500 um, lane 3's at 93.204 and 115.516 um, all at y = 50.640 um.
The die is 81.4% of release 1.0's.

Trial placement
---------------

The same netlist went through release 1.0's flow up to placement with repair, with neither the spare cells nor the test-enable tree, in a folder of its own (``make -C build/l4/root place-repair check-floorplan NUM_LANES=4 LAYOUT_DIR=build/l4/trial LAYOUT_NETLIST=build/l4/synth/mtr.v``).
The floorplan check passed, and the grid stage gave M6 straps 21.7% and M7 straps 24.3% of their tracks, against 25%.

.. code-block:: text

   worst setup slack 98.9 ps, total negative slack 0.0 ps, worst hold slack -7.7 ps (ideal clocks)
        98.9    22   993.2     3.0  g_lane[*].u_lane.m1_periods[*] -> g_lane[*].u_lane.m2_peak_refill[*]
   Design area 5756 um^2 57% utilization.
   Total          1172876        224996           19.18%             0 /  0 /  0

The global route of the placed cells had no overflow, and its tightest area was 66% full.
The hold figure has ideal clocks and is repaired after the clock tree.
With the spare cells placed first and the test-enable tree built (run l4-1), the same stage gave 80.8 ps.
