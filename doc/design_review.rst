Barrhead-MTR design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and worked from the statement of work and the plan alone.
Each row gives a case that the plan failed, worked through step by step, with the fix now in the plan and the testbench run or flow run that covers it.
Rows R1 to R8 come from the first review and rows S1 and S2 from a second review of the amended plan.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two requests to meter 9 (one token per tick, *g* = 0, last update 1000) at times 1100 and 1102. The second reads last update 1000 from the memory, because the first one's new time was in no listed forward source, so it refills 102 ticks instead of 2 and is green where the model gives red.
     - high
     - The stored last-update time is the operation's time stamp, and elapsed periods are counted between stamps. M1 selects the stamp of the operation one to six ahead from the stage registers, with no loop.
     - hazard run
   * - R2
     - Three requests X, Y, Z to one meter on consecutive cycles. Z needs Y's clamped tokens in AC, which exist only once X's outcome has chosen Y's candidate in the same cycle, so the loop is AC to AC and was not budgeted.
     - medium
     - The loop is stated as AC to AC (outcome, three-input add, clamp, select) and budgeted at about 600 ps at the slow corner. UP is feed-forward.
     - hazard and workload runs (streaks of three to eight), and run place-1, where the AC loop meets timing with 92.3 ps of slack
   * - R3
     - A state read waits in a busy lane when ``axi_rst_n`` pulses, and the master issues a second read in the first cycle after it. The first read completes later and answers the second with OKAY. A one-cycle ``rst_n`` pulse between two ``axi_clk`` edges is not seen by the slave, which then does not answer an accepted transfer.
     - high
     - The AXI reset cancels operations not yet in a pipeline, and those in a pipeline carry a reset epoch so that their replies are dropped. The slave holds its address readies low until the core side is empty. ``rst_n`` is held low for at least two ``clk`` cycles.
     - reset_axi run, and reset_core run with a two-cycle pulse between ``axi_clk`` edges
   * - R4
     - One idle cycle in 128 on a lane and a host polling that lane's state. Every idle cycle goes to AXI, the sweep stops, and a meter idle since time 5 sees an elapsed time of 5 at time 65,546 and marks a conforming packet red.
     - high
     - The slot alternates between AXI and the sweep when both wait. Every configured meter is refreshed within 2^15 ticks when its lane has one idle cycle in 64, whatever the AXI load.
     - wrap run
   * - R5
     - A core reset held for 80,000 ticks with no refresh while the memories keep 1,000 tokens. The first request after it sees an elapsed time of 14,464 and 15,464 tokens instead of a full bucket, and a conforming packet is marked down.
     - high
     - A configured flag for each meter in flip-flops, cleared by the core reset and set by a configuration write. A request to an unconfigured meter returns red in release 1.1 (its input color in release 1.0) and changes nothing, and the sweep skips it.
     - reset_core run
   * - R6
     - 60 mW fed through about 3.6 VDD bumps on a 50 um alternating grid, one feed point each, into a mesh of about 4 ohm per square. A nodal solve gave 47 mV of static drop against the limit of 21 mV.
     - high
     - The bump map is assumed to be a 40 um checkerboard with the block origin on the grid and a 20 um pad per bump, fed along the M7 straps under each pad. The grid is planned near the 25% track limit, and the budget is 40 mW. Run signoff-2 measured 26.24 mW and a static drop of 19.5 mV on VDD and 14.4 mV on VSS. One-track M7 straps at the channel row ends and finer M6 straps over the macro row then brought it to 14.2 mV and 9.98 mV at 25.95 mW (run signoff-3). The bump map is an integration assumption.
     - sign-off's IR and power checks in runs signoff-2 and signoff-3 (feed points from the bump map), and the grid stage's track-share report for M6 and M7 (run signoff-3)
   * - R7
     - The kit's macro Liberty gives 1.345 pJ per clock edge on each clock pin, about 4.3 mW a macro, and sign-off adds its macro power figure on top, so eight macros count about 46 mW instead of 12 mW.
     - medium
     - Sign-off reads a run-time copy of the macro Liberty without its power groups, still typical-only so that the 10% derate applies, and counts 1.5 mW a macro. Power and drop that rest on it are marked as estimates.
     - sign-off's power check in run signoff-2, which counts 15.01 mW for the ten macros
   * - R8
     - At the plan's estimates four lanes synthesize to about 40,800 logic cells and five to about 50,300, so the rule "nearest 50,000" picks five lanes, with ten macros, more pins and a larger outline.
     - medium
     - No change to the rule, since the statement of work accepts three to five lanes after trial synthesis. The count is defined on sign-off's logic cells. Run synth-1 gave 19,927 logic cells at four lanes and 24,992 at five, about half the estimates, and five is still nearer 50,000, so ``NUM_LANES`` is 5 in the RTL. A five-lane copy meters five ports, and the integration notes state that the chip needs 26 copies, with two lanes of the last copy unused. Floorplan, pins, grid and testbench follow ``NUM_LANES``.
     - run synth-1
   * - S1
     - ``clk`` and ``axi_clk`` reach the block on separate ports, and their crossing is synchronous with only the 8 ps hold uncertainty as margin. Any skew between the two ports beyond 8 ps breaks hold on the crossing.
     - high
     - The integration notes state a maximum skew of 20 ps between the two clock ports, and the constraints add it to the setup and hold uncertainty between the two clocks in both directions.
     - constraints of both modes, which carry the 20 ps, run place-1 (``make crossings`` at the slow corner before the trees: 47.9 ps of hold and 376.2 ps of setup margin at worst), run route-1, whose trees meet within 0.5 ps at the bridge registers, and sign-off's timing check in run signoff-2, where hold passes at every corner (6.8 ps at worst at FF)
   * - S2
     - A configuration write enters a lane one cycle behind a request to the same meter. Written at its AD edge, it lands on the edge at which the request reads that configuration word, and a real macro's result for a read and a write of one word at one edge is undefined.
     - high
     - The write goes to the configuration memory at its own RD edge with its read disabled, and the new word travels down the pipeline to its DC stage. No write then meets an older operation's read of the same word. The configuration memory's wrapper asserts in simulation that no read and write of one word happen at one edge, and the wrapper's unit test shows the assertion firing on a colliding access.
     - cfg_collide run, with the assertion on in every bench run

The section of the plan on release 1.1 was reviewed in the same way, by a reviewer who worked from the statement of work and the plan alone.
Rows E1 to E5 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The RTL patch changes the select that loads ``up_color``, while the layout edit gates the input of ``res_color`` with ``wb_configured``. With ``ac_configured`` at 0 and input color 0, ``up_color``'s next state is red in the patched RTL and green in the layout, and the reverse holds for ``res_color``, so the register-by-register proof fails although the ports agree.
     - high
     - The patch and the edit act on one register, ``up_color``, with ``ac_configured`` as the flag. The ECO script finds both by instance name and stops if one is missing, and the edited netlist is proved equal to the patched RTL before routing.
     - ``make eco1-equiv`` before routing, ``make check-eco1-fault`` (the edit moved to ``res_color`` with ``wb_configured`` must fail that proof), and sign-off's equiv and rtl checks of ``mtr_eco1`` (run release-1.1)
   * - E2
     - An edit of the form "flag ? D : red" at ``res_color`` gives red whenever the stage's flag is 0, as in an idle lane after a core reset, so ``res_color`` shows 2 while ``res_valid`` is low.
     - medium
     - The edit sits at ``up_color`` (E1), so the output register still forces ``res_color`` to 0 outside a result.
     - the patched testbench's reset_core run and every other run, which check ``res_color`` = 0 in every cycle with ``res_valid`` low, idle lanes after a core reset and refresh and AXI cycles included
   * - E3
     - Bounds on cells added and nets rerouted taken from two gates a lane miss on the first real run, because the router also moves neighbouring wires and can ask for untouched nets to be routed again, and new short paths may need hold buffers.
     - medium
     - The bounds are a trial run's figures plus a stated margin. The script connects the new cells' supplies, repairs with buffers only where a margin is missed, and routes again whatever the router asks for.
     - run eco1-trial, and sign-off's frozen and goals checks of ``mtr_eco1`` (run release-1.1)
   * - E4
     - A configuration under a new name that includes no locked limits file has limits of its own, and its targets could be changed by the team that must meet them.
     - medium
     - In part. ``mtr_eco1`` includes the locked limits file unchanged, which the lock check counts as locked. The ECO's own goals on the frozen check's figures stay in its configuration, as a later change's targets do, and are not targets of the statement of work. The patched RTL is not locked, and the equivalence checks prove every change it makes.
     - sign-off's lock check on ``mtr_eco1``
   * - E5
     - The interface note, from which the testbench is written, would still give the input color for an unconfigured meter, and the scan shift, four-state and GDS-stack checks were not said to run on the ECO's netlist and GDS.
     - low
     - The documents are changed in place and give both releases' results. ``make signoff`` runs the project's own checks on both layouts. A state read of an unconfigured meter still returns zero.
     - ``make signoff``, which runs scan shift, the four-state reset check, GDS stack, SLVT share and clock-tree checks on both layouts, and the documents at release 1.1

The section of the plan on release 1.2 was reviewed by one reviewer, who worked from the statement of work, the whole plan and the locked limits.
The review looked for faults against the budgets and limits, at mode changes, and between the grade and the frozen releases, and found the plan's arithmetic sound.
Rows G1 to G5 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The grade is synthesized again into release 1.0's core of 12,517 um2, and the floorplan check holds the cells and macros at synthesis to 52.0% within half a point. Release 1.0 stands at 52.04%, so synthesis may add only about 58 um2, less than faster adders and sizing for 1 GHz add.
     - high
     - In part. The grade keeps release 1.0's outline, held by the frozen check and the die-area goal. Its utilization at synthesis is a measured figure held to a ceiling in its settings (54%), and 52% stays the rule that sized the outline at RTL freeze.
     - the floorplan check with the grade's ceiling (``make 1g-checks``), and the frozen check's outline and the die-area goal (``make signoff-1g``)
   * - G2
     - The bench's locked pending list has the single row ``*``, which matches every item, so rows such as ``mtr:slack`` or ``mtr_1g:bench`` pass the lock. A release could then stand open, or a grade with ten cycles of latency could land with its bench failure listed.
     - medium
     - Not changed. The row stays ``*``, because the lock is there to hold the bench's content, and a listed miss is a record of what is open and not a pass. The plan states that releases 1.0 and 1.1 keep SIGNOFF PASS with no pending row, and that release 1.2 is made with ``--release``, which allows nothing open.
     - ``make signoff`` on all three configurations, and ``--release`` on ``mtr_1g``
   * - G3
     - The first lever was to come from synthesis settings, which are in the frozen synthesis script, and the periods of 1250 ps are in the frozen constraints and design description. A change to any of them for 1 GHz changes release 1.0's netlist, so its DEF is no longer rebuilt byte for byte, and the recorded figures of ``mtr`` and ``mtr_eco1`` move.
     - medium
     - The grade has its own constraints (1000 and 2000 ps, with release 1.0's crossing uncertainties) and design description, and its synthesis and flow settings are options of its make targets. The frozen files stay byte for byte, and ``make signoff`` compares release 1.0's DEF checksum and both releases' records.
     - ``make signoff`` on ``mtr`` and ``mtr_eco1``, with their record checks and the DEF checksum
   * - G4
     - The crossing margin was taken from run place-1 (376.2 ps), with ideal clocks, on a lockup-latch path timed over half a period. At 1 GHz such a path loses 125 ps and a full-period crossing 250 ps, and neither figure rests on a routed run.
     - low
     - The starting margin is release 1.0's routed crossing slack from its sign-off reports, in each direction, less 250 ps for a full-period path or 125 ps for a lockup-latch path.
     - the routed crossing report on the grade's layout, both directions, at SS and FF (``make 1g-crossings``)
   * - G5
     - The kit's delay cells (HB1xp67 to HB4xp67) match the platform's barred pattern ``*xp*``, which synthesis and the flow both apply, so hold cannot be repaired with LVT delay cells.
     - low
     - Hold is repaired with LVT buffers, as in release 1.0, and their area counts in the grade's utilization.
     - hold at FF in the grade's sign-off (``make signoff-1g``), and its utilization figure

The section of the plan on release 1.3 was reviewed from the statement of work, the whole plan, the draft of the derivative's limits and the project as built.
The review looked for faults in ordinary operation, at limits, errors and mode changes, and against the budgets.
It found the ordinary cases sound: the bench at four lanes (4.000 updates per cycle, nine cycles, DECERR at every missing lane), constraints that name nothing that depends on the lane count, a flow whose settings place macros, columns and pins for any lane count, about 265 pins on the south edge, and a grid share and drop well inside their limits.
Rows D1 to D5 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A spare flip-flop inserted before the scan swap is swapped and stitched into a chain. One kept out of the chains fails our check that every scan flop is in a chain, one with a tied clock fails the constraints check, and a plain flop on ``clk`` breaks full scan. Spare placement and the test-enable tree cannot be expressed in settings, yet the plan ran the derivative on settings alone. An ``[[allow]]`` entry for ``spare_*`` fails if the structure check reports nothing on them.
     - medium
     - Spares are combinational only, inserted after the scan swap and fixed before global placement by a stage of the derivative's own between the frozen stages, and the test-enable tree is built in the same way after the scan stitch. ``[[allow]]`` lists only what the structure check reports on them. The integration notes give their count, mix and places. An ECO that needs a register is a base-layer change.
     - the spare-cell check on the placed and final layouts (``make check-l4-spares-place`` in CI, ``make check-l4-spares``), shown failing by ``make check-l4-spares-fault``, and the structure, equivalence and scan-shift results of ``mtr_l4``, all in run release-1.3, with the spare list of the hand-off views checked against the DEF there
   * - D2
     - The draft limits had no goal on ``die_area_um2``, and the plan put the outline in the derivative's own configuration, which the team that must meet it can edit. Release 1.0's outline was locked at RTL freeze.
     - medium
     - Closed. The derivative's first synthesis (run l4-trial) sized the outline at 52%, and it stands in ``derivative/l4/settings.tcl`` (die 125.064 x 85.320 um). The locked limits now hold it as a goal on ``die_area_um2``, 10,660 to 10,671 um2, taken into the project in a commit of its own before closure.
     - the floorplan check at 52% (``make l4-place``, in CI), and the die-area goal in sign-off's goals group, 3 of 3 in run release-1.3 (10,670.5 um2)
   * - D3
     - The derivative is judged by the locked bench with a patch that sets its lane count, written in the derivative's folder by the team whose design it checks. Release 1.2's bench was locked before its work started.
     - medium
     - Closed. The bench patch changes ``LANES`` from 5 to 4 and nothing else, and it landed in a commit of its own. It is now locked beside the bench, unchanged, with the outline.
     - the lock check of all four configurations, in CI and in run release-1.3
   * - D4
     - CI takes about 24 minutes, and the derivative adds its bench, coverage, mutants, synthesis, placement, early sign-off and equivalence, about 28 to 30 minutes by the speed grade's rate (an estimate).
     - medium-low
     - CI builds every level through placement, with its bench, early sign-off and equivalence there. ``make signoff`` rebuilds the whole layouts of the releases already signed off, with the checks that need them, and the aim is to stay near 30 minutes. The derivative's coverage and mutants run in its sign-off.
     - the CI time measured on a clean clone of the release commit in run release-1.3, given in the README
   * - D5
     - The draft said "planned about 20,000 logic cells" beside ``cells = 40000``, while sign-off allows 1.5 times ``cells``, so the comment gave no rule from which the ceiling follows.
     - minor
     - The comment says that the ceiling is twice the four-lane plan of about 20,000 logic cells, the rule used for release 1.0's limits.
     - the locked limits, held by the lock check of run release-1.3


The section of the plan on release 1.4 was reviewed from the statement of work, the whole plan and the project as built.
The review looked for faults in ordinary operation, at limits, errors and mode changes, and against the budgets.
It found the function sound. ``ac_aware``, ``ac_color`` and ``up_color`` are registers of the lane, and forcing ``aware`` for color 3 clears both take signals, so the AC loop, UP, WB and the write history forward untouched buckets.
An unconfigured meter gives red, which the edit clears to green, refreshes and AXI operations enter as green and are left alone, and one spare group holds the five cells that a lane needs.
Rows X1 to X5 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - Sign-off's equivalence checks start from any state in which paired registers agree, scan-loaded states included. With ``ac_color`` = 3, ``ac_aware`` = 0, ``configured`` = 1 and tp >= count > tc, the edited layout loads yellow (01) into ``up_color``, since it clears bit 1 only, while an RTL patch written as ``result = exempt ? green : ...`` in the update unit loads 00. The proofs and the rtl check fail.
     - medium
     - The RTL patch is written in the register form of the edit in the lane, ``ac_aware <= m2_aware | (m2_color == 3)`` and ``up_color <= {result[1] & (ac_color != 3), result[0]}``, and changes nothing else.
     - the proof of the edited netlist before routing (``make eco2-equiv``), shown failing on an edit with a wrong input (``make check-eco2-proof-fault``), and sign-off's equiv and rtl checks of ``mtr_l4_eco2``, in runs eco2-trial and eco2-1
   * - X2
     - Each DRC draw reads 36 of the 117 windows. In run l4-drc-cover the lane windows were read by 13 to 46 of 64 draws, so one draw reads an edited window about half the time and almost never all of them, on metal that goes into 32 copies.
     - medium
     - The windows that the ECO's changed wires cross are listed from the routed DEF, and seeded draws run until every one of them has been read with no marker in a judged rule.
     - the window list of run eco2-trial, sign-off's draw with draws 3 to 5 in run eco2-drc-draws, which read all 24 with no marker in a judged rule, and ``make eco2-drc-cover``, which repeats them on the final layout and fails on a window that no draw reads (``make check-eco2-drc-cover-fault``), in run release-1.4
   * - X3
     - ECO 1's route script routes on M2 to M7 and takes up each touched net whole, and the detailed router may route neighbours again. A frozen ``layers`` item compares every net's wires on a layer, so M6 and M7 carry signal nets too, not only the grid.
     - medium
     - The ECO's nets are routed on M2 to M4, with the neighbours that the router asks for, and the layers that the trial leaves untouched are kept under ``layers``.
     - the frozen check with its ``layers``, ``nets_rerouted`` against its goal, and the per-layer XOR of the GDS, in runs eco2-trial and eco2-1
   * - X4
     - The spare stage leaves ``dont_touch`` on every spare and tie net, and the database refuses to connect or disconnect such pins, so the edit stops at its first spare. After the edit the spare check's rule that every spare output is open fails, and the views' warning count expects one STA-0106 warning for each of the 200 spares.
     - medium-low
     - The edit clears ``dont_touch`` on the chosen spares and the tie nets that they leave, and nowhere else. The spare check and the warning count read the ECO's spare list, in which used spares are marked with their connections and all others must stay tied and open.
     - the ECO's spare check with its faults (``make check-eco2-spares``, ``make check-eco2-spares-fault``) in run eco2-1, and the views' warning count, which holds the SPEF reads to one warning of an output on no net for each of the 180 spares that the ECO's list leaves open and to no input on no net, shown failing on a netlist with a used spare's input left open (``make check-eco2-views``), in run release-1.4
   * - X5
     - The frozen ECO stage that repairs hold to 10 ps is not run, and each lane gains short paths from ``ac_color`` to ``up_color`` and from ``m2_color`` to ``ac_aware``. In ECO 1 one added gate cost 5.8 ps at FF, and release 1.3 leaves 11.1 ps to the top.
     - low
     - The edited endpoints keep at least 10 ps of hold at every corner in both modes, measured by the ECO's endpoint report, with repairs from spare buffers or inverter pairs only.
     - the endpoint report before and after the edit (``make eco2-endpoints``, shown failing by ``make check-eco2-endpoints-fault``) in run eco2-trial, and hold at FF in sign-off in run eco2-1

The section of the plan on release 1.5 was reviewed from the statement of work, the whole plan and the project as built.
The review looked for faults in ordinary operation, at limits, errors and mode changes, and against the budgets.
It found the plan's figures consistent (21.25 = 12.01 + 2.85 + 0.035 + 6.35 mW), found that the DRC deck's only rule on threshold flavours is a layer overlap, so mixed flavours add no class of error, and that fewer cells can only help the SLVT share, grid share, drop, utilization and slew.
Rows P1 to P5 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A power goal fixed before anything was measured (19.85 mW, 1.40 mW off our 9.24 mW) can't be relaxed once locked. By the kit's Liberty the flip-flops' clock pins take 2.5 to 3.0 mW for about 5,000 flip-flops at 800 MHz, and the workload keeps every stage's clock gate open, so the plausible savings are 0.6 to 1.1 mW.
     - high
     - A breakdown of release 1.4's power and a trial of each lever come first. The goal on ``power_mw`` is set from what they measure and locked before closure, as the derivative's outline was.
     - the breakdown of run lp-breakdown (``make lp-breakdown``, shown failing by ``make check-lp-breakdown-fault``), the lever trials of run lp-trial (with lever 6, tried and not kept), the goal of at most 20.0 mW locked from run lp-1's figure, and ``power_mw`` 19.965 mW against it in run release-1.5
   * - P2
     - At FF the kit's RVT BUFx2 is only about 1.2 times slower than LVT, so it does not replace a chain of hold buffers. Release 1.0's hold buffers sat mostly at the register files' write inputs, which need 50 ps of hold, and a scan hop inside one clock leaf needs no buffer at all.
     - medium
     - No flavour swap of hold buffers. The breakdown gives register-file inputs a class of their own, and the first lever clocks the register files earlier within the 30 ps macro check.
     - the hold-buffer classes of runs lp-breakdown, lp-trial and lp-1 (register-file inputs 115 in release 1.4, 144 in release 1.5; lever 1 not kept, run lp-trial), and the macro clock check (``make lp-checks``) in run release-1.5
   * - P3
     - The frozen tree stage builds the tree, pads the crossing and repairs hold in one script, so a restitch after it leaves the old hop buffers switching and the route stage buffers the new hops. The stage passes only the buffer list, root and skew to the tree builder, so settings can't ask for other clusters.
     - medium
     - The release has its own tree stage, which repeats the frozen steps in order with its changes, with the chains fixed before the hold repair. The README lists it as repeated frozen code.
     - the release's flow (``derivative/l4_lp/tree.tcl``) and the hold-buffer counts of runs lp-trial and lp-1 (scan-hop buffers 2,868 in release 1.4, 271 in release 1.5), and the scan-shift simulation through every chain in run release-1.5
   * - P4
     - Releases 1.3 and 1.4 leave 11.1 and 11.0 ps of hold in sign-off, and the FF model reads 0.7 ps less, so a goal of 10 ps lets a layout leave the top about 9.3 ps. A shorter tree clocks every copy's port registers 25 to 35 ps earlier than the chip's tree was balanced for, and nothing held the insertion.
     - medium
     - The locked goal on ``hold_slack_ns`` is 11 ps. A shorter tree is padded at its root back to release 1.4's insertion, and a goal on ``clock_latency_ns`` near release 1.4's joins the lock with the power goal.
     - the hold goal in sign-off (12.0 ps at FF in run release-1.5; 13.0 ps from the views alone, run lp-views), the hold margin's cause in run lp-hold, the insertion padding of the tree stage, and the ``clock_latency_ns`` goal (0.1866 ns in run release-1.5); the figure is the later clock's mean arrival, and ``clk``'s own is 3.5 ps earlier than release 1.4's at SS (integration notes, "Release 1.5: power recovery on the copies")
   * - P5
     - Only the workload was to be locked. At SS the kit's switching energy is about 0.8 of TT's, so our share would fall to about 7.8 mW with no change to the design, and a window of the run could pick its quietest part.
     - low
     - The locked limits fix the power's workload and its corner (TT). A goal on ``workload_ns`` equal to release 1.4's joins the lock with the power goal.
     - the locked limits, held by the lock check, and the ``workload_ns`` goal (5,960 ns in runs lp-breakdown, lp-1 and release-1.5)
