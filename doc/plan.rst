Barrhead-MTR plan
=================

Barrhead-MTR is the two-rate three-color meter array of a 51.2 Tb/s switch.
One copy serves five 400G ports with one lane for each port (``NUM_LANES`` = 5), and the chip holds 26 copies for its 128 ports, with two lanes of the last copy unused.
Each lane owns 128 meters in two 128 x 64 register-file macros, can take a request in each 800 MHz cycle without stalling, and returns the request's color nine cycles later.
An AXI4-Lite slave on a 400 MHz clock writes meter configurations and reads meter state in the lanes' idle cycles.
The block is built flat in ASAP7 on a metal stack cut to M7.
Its ports and registers, and the outcome wherever two operations meet, are specified in the interface note.

Meter function
--------------

Each meter is the marker of RFC 2698, A Two Rate Three Color Marker.
As in section 2 of the RFC, it holds a committed bucket, filled at the committed rate up to the committed burst size, and a peak bucket, filled at the peak rate up to the peak burst size.
Metering follows section 3 of the RFC:

- A packet that would overdraw the peak bucket is red and takes no tokens.
- Otherwise, a packet that would overdraw the committed bucket is yellow and takes its length from the peak bucket.
- Otherwise the packet is green and takes its length from both buckets.

A color-blind meter takes each packet as green on entry.
A color-aware meter uses the input color (``req_color``), so a red input stays red and takes no tokens, and a yellow input is at best yellow and takes tokens from the peak bucket only.
The ``color_aware`` bit of each meter's configuration word selects the mode.

We depart from the RFC in units only.
The RFC fills the buckets continuously, while we add the refill when an operation reaches the meter, counted in whole granularity periods of the chip's time base.
Because refills of whole periods add exactly, a meter holds the same tokens however often it is updated.
Rates and burst sizes are an 8-bit mantissa shifted by a 4-bit exponent, so that a meter's whole configuration fits in one 64-bit word.

Meter arithmetic
----------------

Each meter is a two-rate three-color marker as in RFC 2698, A Two Rate Three Color Marker, section 3 (metering) and section 4 (marking).
The configuration and state fields are defined in the interface note.
All quantities are unsigned integers.

Tokens and time are both counted in granularity units.
A token is 2^g bytes and a granularity period is 2^g ticks of the time base, so a rate of ``mant << exp`` tokens per period is ``mant << exp`` bytes per tick whatever *g* is.
The granularity exponent trades resolution for range: the largest burst is about 2^23 tokens, or 2^(23+g) bytes.

An operation with time stamp *t*, length *L* bytes and input color *c* on a configured meter with state (``tc``, ``tp``, ``last``) is computed as follows.

#. Elapsed periods: ``p = ((t >> g) - (last >> g)) mod 2^(16-g)``.
#. Refill: ``rc = min(p * cir_mant << cir_exp, 2^24 - 1)`` and ``rp = min(p * pir_mant << pir_exp, 2^24 - 1)``.
#. Burst sizes: ``cbs = cbs_mant << cbs_exp`` and ``pbs = pbs_mant << pbs_exp``, both below 2^23.
#. Clamp: ``tc1 = min(tc + rc, cbs)`` and ``tp1 = min(tp + rp, pbs)``.
#. Length in tokens, rounded up: ``n = (L + 2^g - 1) >> g``.
#. Color. An input color of 3 is taken as red. A color-blind meter treats every input as green.

   - If the input is red, or ``tp1 < n``: the result is red, and ``tc2 = tc1``, ``tp2 = tp1``.
   - Otherwise, if the input is yellow, or ``tc1 < n``: the result is yellow, and ``tc2 = tc1``, ``tp2 = tp1 - n``.
   - Otherwise the result is green, and ``tc2 = tc1 - n``, ``tp2 = tp1 - n``.

#. The new state is (``tc2``, ``tp2``, *t*).

A refresh and a state read are this computation with *L* = 0 and no result, so they leave ``tc1``, ``tp1`` and *t*.
A configuration write leaves (``cbs``, ``pbs``, *t*) with the new burst sizes.

Refills of whole periods add exactly, ``p(last, t1) + p(t1, t2) = p(last, t2)`` modulo the wrap, and the clamp of a sum equals the clamp of a clamped partial sum.
A refresh therefore changes no later result, and a meter's results depend only on its requests and configuration writes.

Widths and rounding
~~~~~~~~~~~~~~~~~~~

- The length is normalized to tokens rounded up, so no packet is charged less than its length. The rounding costs at most 2^g - 1 bytes a packet, so software should choose the smallest *g* that gives the burst range it needs.
- The elapsed count is at most 2^(16-g) - 1 periods and a rate at most 255 << 15 tokens a period, so a refill can reach 2^39 tokens. It saturates at 2^24 - 1, which is above the largest burst size, so the clamp that follows gives the same tokens as an exact refill would.
- A bucket holds at most its burst size, which is below 2^23, so 24-bit counts hold any state. The sum ahead of the clamp needs 25 bits.
- The refill of each bucket is one 16 x 8 multiply followed by a shift by the rate exponent.

Lane pipeline
-------------

A lane is a pipeline of ten stages that holds at most one operation in each stage.
An operation is a request from the port or, in a cycle whose edge found ``req_valid`` low, an operation that the lane starts itself (a refresh, a configuration write or a state read).
Operations do not overtake each other, so the lane order of the interface note is the order of the pipeline.

The table gives the edge at which each stage's registers are loaded, counted from the edge that samples the request, and the work whose result they hold.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Edge
     - Stage
     - Work
   * - 0
     - IN
     - Request registered by the pins. In a cycle without a request, the slot picks a refresh or an AXI operation, which enters at AD.
   * - 1
     - AD
     - Operation registered by the macros, with its time stamp (the registered time base) and its meter's configured flag. Memory read addresses driven. The meter is compared with the six older operations.
   * - 2
     - RD
     - Both memories sample the read address. A configuration write writes the configuration memory instead. The nearest older operation on the same meter is chosen.
   * - 3
     - DC
     - Memory words registered. A configuration write puts the word it carries in place of the configuration read.
   * - 4
     - M1
     - Last-update time selected, elapsed periods counted, length normalized to tokens.
   * - 5
     - M2
     - Both refills (16 x 8 multiply, shift by the rate exponent, saturation). Burst sizes decoded.
   * - 6
     - AC
     - Tokens, read or forwarded, plus refill, clamped to the burst sizes. This stage holds the one-cycle loop.
   * - 7
     - UP
     - Compare with the length, conditional subtract, result color, new state word.
   * - 8
     - WB
     - State memory written. A state read's reply leaves from these registers.
   * - 9
     - OUT
     - Result registered by the pins.

A request sampled at edge 0 loads the OUT registers at edge 9, so its result is seen in the cycle after edge 9 and sampled by the port's receiver at edge 10.
The latency is therefore fixed at nine cycles from sampling to the output register, which meets the limit of ten cycles in the statement of work, section 2 (Function).
Throughput is one operation per lane per cycle, so five updates per cycle at the default of five lanes.

Forwarding
~~~~~~~~~~

An operation on a configured meter sampled at edge *n* writes the state memory at edge *n* + 8, and the operation *d* places behind it reads at edge *n* + *d* + 2.
The read sees the write only when *d* is 7 or more.
For *d* from 1 to 6 the state is forwarded, and at *d* = 6 the read and the write share an edge, so the memory's answer for that case is not used.

- Tokens reach AC from the operation one ahead through the AC-to-AC loop, from two and three ahead from the UP and WB registers, and from four to six ahead from three write-history registers behind WB.
- The last-update time reaches M1 from the operation one to six ahead by a plain select of the M1, M2, AC, UP, WB and first history registers. Each stage carries its operation's time stamp, and the stored last-update time is that stamp, so no arithmetic is needed on this path.
- From seven ahead on, both come from the memory.

The hazard unit compares the meter in AD with the six older operations that will write state, picks the nearest match in RD, and the select travels with the operation to M1 and AC.
An operation that writes nothing (a request to an unconfigured meter) is not a forward source.

The loop is needed because back-to-back requests to one meter are legal.
When the operation one ahead is on the same meter, AC takes that operation's clamped tokens from its AC register and, in one cycle, compares them with that operation's length to find its outcome, forms this operation's two candidates (the tokens decremented or not, plus this operation's refill, clamped) and selects by the outcome.
The outcome includes the older operation's input color and mode.
This is two carry chains in series and two selects for each bucket, and it is one of the two longest paths in a lane (see "Timing" under "Sizes and margins").
UP repeats the compare and subtract on the AC registers, feed-forward, for the color and the state word.

Refresh and AXI operations
~~~~~~~~~~~~~~~~~~~~~~~~~~

- A refresh is an operation of zero length with no result. It refills and clamps the meter.
- A state read is a refresh whose refreshed state is returned from the WB registers through the access bridge.
- A configuration write sets its meter's configured flag as it enters AD, and initializes the state through WB like any other operation (both buckets full at the new burst sizes, last update at its time stamp).

A configuration write writes the configuration memory at its own RD edge, with its own read disabled, and carries the new word to its DC stage, where it replaces the memory data.
An older operation read the word at an earlier edge, and a younger one reads it at a later edge, so the write never lands on the edge at which another operation reads the same word.
This matters because the same-edge behaviour of a real macro is undefined.

Time base and refresh
---------------------

The time base is the chip's 16-bit counter.
It advances by zero or one in each ``clk`` cycle, is registered once at the pin, and gives each operation its time stamp.
The refill counts periods modulo 2^(16-g), which is exact while a meter sees some operation at least once in any 2^16 ticks.

The slot fills a lane's idle cycles with a refresh sweep.
The sweep visits meters 0 to 127 in turn, one at each idle cycle that it takes, and issues a refresh only to a configured meter (a turn on an unconfigured meter is spent all the same).
A waiting AXI operation and the sweep share the idle cycles by the rule of the interface note, "Lane idle cycles", under which the sweep takes at least one of any two consecutive idle cycles, and visits each meter again within 256 idle cycles of its lane.
With at least one idle cycle in any 64 cycles that is at most 2^14 cycles, and so at most 2^14 ticks.
We state the guarantee as 2^15 ticks, a factor of two inside the 2^16-tick wrap, whatever the AXI load.

A lane that receives a request in each cycle has no idle cycles, so it neither refreshes nor serves AXI.
A meter that is requested during such a stretch is kept up to date by its requests.
A meter that sees no operation for 2^16 ticks or more loses the refill of whole wraps, so it holds fewer tokens than it should and can mark packets down, never up.
An AXI operation to that lane waits for the port to leave a gap.

Configured flags
~~~~~~~~~~~~~~~~

Each lane keeps a configured flag for each of its 128 meters in flip-flops.
A core reset clears all flags, and a configuration write sets its meter's flag.
A request to an unconfigured meter returns red (2), whatever its input color and the color-aware bit that the configuration memory may still hold, and writes nothing.
Release 1.0 returned the input color (3 as red) instead (see "Release 1.1: unconfigured meters mark red").
A state read of an unconfigured meter returns zero, and the sweep issues no refresh to it.
The flags exist because a core reset may be held for longer than a wrap while the memories keep their words.
Software writes all configurations again after a core reset, which also initializes the state.

Memories
--------

Each lane has two ``fakeregfile_128x64`` macros (128 words of 64 bits, one read and one write port, 8.36 x 33.6 um, pins on one edge on M4), ten at five lanes.

- The state memory holds ``tc``, ``tp`` and ``last`` (see the interface note, "State word").
- The configuration memory holds rates, burst sizes, granularity and mode (see the interface note, "Configuration word").

Each macro stands behind the wrapper ``mtr_sram_1r1w``.
The kit ships no usable model of it, so the project writes one.
It reads synchronously (address sampled at the rising edge, data 218 ps later in the typical Liberty, held until the next read), writes at the rising edge, and returns the old word for a read and a write of one word at one edge.
The design does not depend on that last case.
The state memory meets it when an operation reads six places behind a write of its meter, and that answer is replaced by forwarding.
The configuration memory never meets it, and its wrapper asserts so in simulation (parameter ``SAME_WORD_FREE``), so every bench run reports an error if a read and a write of one word meet at one edge.
The macro has a typical view only, so timing derates it by 10%, and any figure that rests on it is an estimate.
Neither reset clears the memories, and at power-up they hold unknown values.

Clocks, resets and modes
------------------------

- ``clk`` runs at 800 MHz (1.25 ns). Setup is closed at SS, 0.63 V, 100 C, and hold at the fast corner as well.
- ``axi_clk`` runs at 400 MHz. It is divided from ``clk`` at the chip's clock generator and arrives on a separate port, with each rising edge aligned to a rising edge of ``clk``.
- The two clocks are timed together as related clocks. Each path between them gets one ``clk`` period, and the crossing has no synchronizer. The access bridge passes commands and answers by a four-phase handshake on levels, so that each value is held until the other side has seen it.
- The two trees are balanced against each other at the access bridge. The flow measures both insertion delays and pads the shorter root, which keeps hold buffering on the crossing small. The memories' clock pins hang on the register tree.

The clocks reach the block on separate ports, so their skew at the ports eats into the 8 ps hold uncertainty of the crossing.
The integration notes therefore set a maximum skew of 20 ps between ``clk`` and ``axi_clk`` at the ports, and the constraints add it to the setup and hold uncertainty between the two clocks in both directions.

Both resets are synchronous and active low.
Each is registered once at its pin and once into the other domain, which needs no synchronizer because the clocks are related.
``rst_n`` must stay low for at least two ``clk`` cycles, so that an ``axi_clk`` edge always sees it.
The effect of each reset alone, and of both, is specified in the interface note, "Resets".
In short, a core reset flushes the lanes, clears the configured flags and closes the AXI slave, while an AXI reset cancels waiting AXI operations, drops the replies of those in flight and leaves the lanes metering.

The block has two modes:

- ``func`` with ``scan_en`` held at 0.
- ``shift`` with ``scan_en`` at 1 and both clocks at 100 MHz (10 ns), with 75 ps of setup and 8 ps of hold uncertainty. All ports get a budget of 4 ns, 40% of the period.

Scan and clock gating
---------------------

The design has full scan with eight chains, balanced to within one flip-flop, from ``scan_in[i]`` to ``scan_out[i]``.
The RTL holds no scan logic and ties ``scan_out`` low.
The flow swaps each flip-flop for its scan version after the floorplan, and stitches the chains by location after a first global placement.
A chain that passes from the ``clk`` tree to the ``axi_clk`` tree, or back, does so through a lockup latch.
In run place-1 the 6,764 flip-flops form chains of 845 and 846, with four lockup latches.
ASAP7's scan flip-flop has only an inverted output, so the chains invert, and the scan shift simulation must allow for that.
That simulation shifts a pattern through each chain.

Clock gates are instantiated in the RTL through the wrapper ``mtr_clock_gate``, around the kit's integrated clock gate.
They gate the data registers of each pipeline stage, enabled when the stage before holds an operation, and control registers stay ungated.
The test enable of all gates is ``scan_en``, so they are open during shift.
Synthesis keeps the gates, and the clock-gate latches are not scan cells.

Floorplan and clocking
----------------------

The core is a rectangle of about 1.5:1 with the long side south, in which the synthesized cells and the macros fill 52%.
The outline was fixed at RTL freeze and is given as numbers in the flow's settings (see "Area and outline" under "Sizes and margins"). The floorplan stage reports the utilization that results and stops if the macros or the rows no longer fit.

- Lanes are vertical columns of about equal width, lane 0 at the west, in pin order. Each boundary between columns moves by whole sites from the even split until the pin edges of both macros beside it lie at least 16 nm from every M5 track. A via on an M5 track just inside a pin edge would bring M4 within spacing of the macro's supply bars, 24 nm behind its pins.
- Each lane's two macros stand at the north edge of its column, flush with the core edge. The state macro is at the west side facing east (MY) and the configuration macro at the east side facing west (R0), so both pin edges face the channel between them. Macros of neighbouring lanes stand back to back.
- Each macro has a halo of 2.16 um on its pin side and 1.08 um below, which leaves room for the pins' escape and for hold buffers on the macro inputs.
- A lane's logic fills the channel between its macros and the column below them. Requests are registered by the pins (IN) and again by the macros (AD), and results come back south through UP and OUT. No lane signal crosses another lane's column.
- The shared logic (time base, reset registers, AXI slave and access bridge) sits in the middle of the south side, under the shared pins.
- Signals route on M2 to M7, clocks on M4 to M7.
- Both clock pins are in the shared group at the middle of the south edge, so both trees start beside the access bridge, where they are balanced against each other.
- All pins are on the south edge, on M5 and M7 alternately, west to east in the match stage's lane-major order: lane 0, lane 1, the shared group (``clk``, ``rst_n``, ``timebase``, ``axi_clk``, ``axi_rst_n``, the AXI bus, the scan ports), lane 2, lane 3 and lane 4 if present. Within a lane the order is ``req_valid``, ``req_meter``, ``req_length``, ``req_color``, ``res_valid``, ``res_color``.

Power grid
----------

- M1 rails carry the cells' supply along the rows.
- Vertical M7 straps are centred on M7 tracks, and via stacks join them to the rails of their net.
- Horizontal M6 straps are centred on a rail of their net. A strap over a rail of the other net would cut that rail off from its via stacks. Over the macro row the pair pitch is 3.78 um (14 rows) instead of 4.86 um, because the macros draw most of the block's current from these straps.
- A row that stops at a macro is fed from one side only, and the 18 nm M1 rail is about 70 ohm per um. Where no M7 strap of a net lies within 1 um inside such a row end, the grid stage adds a one-track M7 strap (0.032 um) of that net just inside it, clear of the other straps by 0.132 um. The frozen floorplan gets 18 of them.
- M5 straps stand over the macros only, where they join the macros' M4 supply bars to the M6 straps. They are 0.12 um wide, VDD and VSS alternating 1.008 um apart, four of each net over a macro. Signals do not cross the macros, so these straps cost no routing that the lanes need.
- The feed points are the chip's power bumps on M7. We assume VDD and VSS bumps alternating in a checkerboard on a 40 um grid, with the block's origin on that grid and a 20 um pad over each bump. Sign-off gets a feed point at each M6 crossing of each M7 strap of the bump's net under its pad, which is how the pad contacts those straps. Chip integration must confirm this bump map.

Sizes and margins
-----------------

The estimates in this section were made before the first synthesis.
Where a run has since measured a figure, the figure is given beside the estimate with the run's name, and the estimate is kept so that the difference shows.

Timing
~~~~~~

At the slow corner the period is 1250 ps.
Less 38 ps of setup uncertainty, and with a 5% late derate on cells and wires, a register-to-register path has about 1212 / 1.05 = 1150 ps for clock-to-Q, logic, wire and setup.

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - Path
     - Content
     - Estimate
     - Slack at placement, run place-1
   * - AC to AC
     - 24-bit compare, three-input add, clamp compare, two selects, for both buckets
     - about 600 ps, 550 ps to spare
     - 92.3 ps, about 1,010 ps of cell delay
   * - RD to DC
     - macro read, 218 ps plus 10% derate, then the wire to the DC registers
     - 240 ps plus wire
     - more than 96 ps
   * - M1 to M2
     - 16 x 8 multiply, 4-bit shift of 24 bits, saturation
     - longest feed-forward logic
     - 86.7 ps, the worst path
   * - DC to M1
     - select of seven time stamps, masking by *g*, 16-bit subtract, length round-up
     - short
     - more than 96 ps
   * - IN to AD
     - wire from the pins to the macros, about 100 um on M6 and M7
     - wire only
     - more than 96 ps
   * - Crossing
     - one ``clk`` period less 95 ps (into ``axi_clk``) or 58 ps (into ``clk``) of setup uncertainty, 28 ps of hold uncertainty
     - set by the access bridge
     - more than 96 ps

The placed slacks are at SS in ``func`` with ideal clocks, against a bar of -62 ps at that stage.
The AC loop took far more cell delay than the estimate, and it still meets the period.
Hold was -9.0 ps with ideal clocks and is left to the clock tree stage.

Port budgets, which give the share of the period taken outside the block, are listed in the integration notes.
A request input has 1250 - 500 = 750 ps inside the block to reach its IN register, and a result leaves its OUT register with 690 ps to reach the pin.
The macros' inputs need about 50 ps of hold at each corner, which the halo leaves room for.

Area and outline
~~~~~~~~~~~~~~~~

At four lanes we expected about 50,000 cells: 9,500 for each lane, 2,500 for the AXI slave and bridge, 300 for the time base and resets, and about 9,200 tree and hold buffers.
At an average of 0.14 um2 a cell that is about 7,000 um2.
The eight macros take 8 x 8.36 x 33.6 = 2,250 um2.
At 52% the core is (7,000 + 2,250) / 0.52 = 17,800 um2, which at 1.5:1 is about 163 x 109 um, so a core near 165 x 110 um.
Each lane column is then about 41 um wide, with a channel of 24.5 um between its macros and 76 um of full column below them.

The design came out at about half that size.
A lane synthesized to about 5,000 logic cells where we estimated 9,500, and the average cell is close to the estimate (0.148 um2), so the difference is in the count of cells.
The planned size is therefore about 5,000 logic cells a lane and about 25,000 at five lanes, as measured in run synth-1 (24,992 logic cells).
We neither pad the design nor cut function to reach a size.

The outline follows from the same 52% rule: (3,705.1 + 2,809.0) / 0.52 = 12,527 um2 of core, 137.268 x 91.260 um at 1.5:1, and four rows (1.08 um) of margin on the west, north and east sides.
On the south side the margin grew by whole rows until the macros, flush with the north edge of the core, had their pins on the M4 tracks, which took six rows (1.62 um).
That gave the die of run place-1, 139.428 x 93.960 um, which is now frozen.
Within it, the core ends two sites (0.108 um) short of the place-1 core on the east side, so that lane 4's configuration macro, flush with that edge, has its pin edge clear of the M5 tracks.
The frozen core is 137.160 x 91.260 um from (1.080, 1.620) to (138.240, 92.880), and the synthesized cells and macros of run synth-1 fill 52.04% of it.

.. list-table::
   :header-rows: 1
   :widths: 34 26 26 14

   * - Figure
     - Estimate
     - Measured
     - Run
   * - Logic cells, four lanes
     - 40,800
     - 19,927
     - synth-1
   * - Logic cells, five lanes
     - 50,300
     - 24,992
     - synth-1
   * - Cell area
     - 7,000 um2 at four lanes, with tree and hold buffers
     - 3,705.1 um2 at five lanes, before clock trees
     - synth-1
   * - Macros
     - 2,250 um2 (eight)
     - 2,809.0 um2 (ten)
     - synth-1
   * - Core
     - 165 x 110 um
     - 137.268 x 91.260 um (aspect 1.504) in place-1, frozen at 137.160 x 91.260 um (aspect 1.503)
     - place-1
   * - Die
     - 167 x 112 um (core plus 1.08 um a side)
     - 139.428 x 93.960 um, frozen
     - place-1
   * - Lane column, channel between macros, column below them
     - 41, 24.5 and 76 um
     - about 27.4, 10.7 and 57.7 um
     - place-1
   * - Utilization of the core
     - 52% at synthesis
     - 52.0% at synthesis, 57% after placement with repair (place-1); 52.04% at synthesis in the frozen core
     - place-1

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60 10

   * - Group
     - Ports
     - Pins
   * - Each lane
     - ``req_valid`` 1, ``req_meter`` 7, ``req_length`` 14, ``req_color`` 2, ``res_valid`` 1, ``res_color`` 2
     - 27
   * - Clocks, resets, time base
     - ``clk``, ``rst_n``, ``timebase`` 16, ``axi_clk``, ``axi_rst_n``
     - 20
   * - AXI write address
     - valid, ready, address 16, PROT 3
     - 21
   * - AXI write data
     - valid, ready, data 32, STRB 4
     - 38
   * - AXI write response
     - valid, ready, RESP 2
     - 4
   * - AXI read address
     - valid, ready, address 16, PROT 3
     - 21
   * - AXI read data
     - valid, ready, data 32, RESP 2
     - 36
   * - Scan
     - ``scan_en``, ``scan_in`` 8, ``scan_out`` 8
     - 17

The shared group has 157 pins, so four lanes give 4 x 27 + 157 = 265 pins, and five lanes 292.
The floorplan centres the shared group on the boundary between lanes 1 and 2 and takes the widest pitch, in steps of 0.048 um, that leaves each lane's pins below its own column.
In run place-1 the 292 pins stand 0.240 um apart.
The shared group then spans 37.4 um, 18.7 um into each middle column, and a lane's pins span 6.2 um of its 27.4 um column.
Alternating M5 and M7, pins on one layer stand 0.48 um apart, which is 10 M5 tracks (0.048 um pitch) or 7.5 M7 tracks (0.064 um pitch).
The straps stop at the core edge, 1.62 um north of the pins, so an M7 pin below a strap must change layer within that margin, which the routing stage has yet to show.

Grid track share
~~~~~~~~~~~~~~~~

The statement of work, section 3, allows the grid at most a quarter of the tracks on each of M6 and M7.
In the ASAP7 technology LEF both layers have a track pitch of 0.064 um, a least width and spacing of 0.032 um, legal widths of 0.032, 0.16, 0.288, 0.416 and 0.544 um, and a spacing of 0.072 um to any wire wider than 0.032 um.
We count a track as taken where a least-width wire on it would overlap a strap or come closer than that spacing, which is within *W* / 2 + 0.088 um of the strap's centre for a strap *W* wide.

- M7: straps 0.544 um wide on a track, so each covers 9 tracks and takes 11. Each net has straps 6.016 um apart (94 tracks), and VDD and VSS are half a pitch apart. The grid takes 22 of 94 tracks, 23.4%, and covers 19.1%. Each one-track strap at a row end takes about three tracks more over the height of the macro row.
- M6: straps 0.288 um wide, the widest that keeps 0.072 um from the M6 landing of the other net's via stacks on the neighbouring rails, 0.27 um away (0.416 um would leave 0.046 um). Each strap takes 7 or 8 tracks, as the rail falls against the tracks. Each net has straps 4.86 um apart (18 rows, 75.9 tracks). Half that pitch is nine rows, an odd number, so the VDD and VSS straps each lie over a rail of their own net, which 4.32 um (16 rows) would not allow. The grid takes 14 to 16 of 75.9 tracks, 18.4% to 21.1%. Over the macro row the pitch is 3.78 um (14 rows, 59 tracks), so the share there rises to about a quarter, over 34 of the core's 91 um.

The grid stage measures the share on the built grid by the same rule and stops when either layer passes 25%.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - Taken, run place-1
     - Covered, run place-1
     - Taken, run signoff-3
     - Covered, run signoff-3
   * - M6
     - 18.7% (266 of 1,426 tracks)
     - 11.9%
     - 20.8% (297 of 1,426 tracks)
     - 13.1%
   * - M7
     - 23.6% (506 of 2,145 tracks)
     - 19.3%
     - 24.4% (523 of 2,143 tracks)
     - 20.2%

Power and IR drop
~~~~~~~~~~~~~~~~~

We budget 40 mW for the block at the typical corner, which is 57 mA on each rail at 0.7 V.
The limit is 3% of 0.7 V, 21 mV on each rail.

- The macros count at the statement of work's 1.5 mW each, 15 mW for ten. The kit's Liberty gives 1.345 pJ for each rising and each falling edge on each of its two clock pins, about 4.3 mW a macro at 800 MHz, and sign-off adds its macro power figure on top, so ten macros would count about 58 mW. The flow therefore gives sign-off a run-time copy of that Liberty without its power groups, still as a typical-only view so that the 10% derate applies. Power and drop that rest on it are estimates.
- A checkerboard on a 40 um grid puts one VDD bump on each 3,200 um2. The core of run place-1 holds about 3.9 of them, so each feeds about 15 mA.
- The platform gives M6 0.38 and M7 0.40 ohm per square. A net has 0.544 / 6.016 = 9.0% of M7 and 0.288 / 4.86 = 5.9% of M6, so its mesh is about 4.4 ohm per square north to south and 6.4 east to west. A mesh of 3.2 ohm per square would need 12.5% of each layer for each net, which the track limit does not allow once the spacing of wide straps is counted.
- Spreading 15 mA from a 20 um pad over 3,200 um2 of this mesh drops about 8.5 mV for an even load.

Before the layout we solved a resistor model of one net for the planned block: a 165 x 110 um core with about 5.7 VDD bumps, eight macros putting 12 mW into the top 34 um of the core, M6 straps 4.32 um apart and M5 over half of each macro.
The model had a node at each crossing of M6 and M7 straps, V6 arrays of 14 cuts at 8.2 ohm, and feed points along the M7 straps under each pad.
With the M1 rails and the single-cut via stacks it gave about 16 mV against 21 mV, and about 18 mV with M6 straps 4.86 um apart and thin M5 straps over the macros, which is close to the grid as built.

The block as built differs from that model in its outline, bumps, macro count and grid, and the model has not been solved again for it.
Sign-off measured the routed block instead.
In run signoff-2 the static drop was 19.5 mV on VDD and 14.4 mV on VSS, worst in the top rows of the channels between the macros, whose rails had one via stack per net.
With the straps at the row ends and the finer M6 over the macro row, run signoff-3 measured 14.2 mV on VDD and 9.98 mV on VSS against 21 mV, for a workload of 25.95 mW at TT, of which 15.01 mW are the ten macros.
About 11 mV of the VDD drop is the macros' current carried north from the bumps, so the margin of 6.8 mV rests on the assumed bump map and the macros' stated power.

Lane count
~~~~~~~~~~

``NUM_LANES`` is 4 or 5.
Three lanes cannot carry four updates per cycle.
At the first synthesis we chose the count whose synthesized logic cells (buffers and ties aside, as sign-off counts them) come nearest 50,000.
Run synth-1 measured both counts (see "Area and outline"). Five lanes fall 25,008 short of 50,000 and four lanes 30,073 short, so ``NUM_LANES`` is 5, which is the default of the RTL and of the flow.
A five-lane copy meters five ports, with ten macros and 292 pins, and the chip needs 26 copies for its 128 ports, with two lanes of the last copy unused.
The floorplan, pin order, grid and testbench follow ``NUM_LANES``, so the choice needed no new plan.

Layout stages
-------------

The flow runs in stages, each saving its database: floorplan, power grid, scan swap, placement, scan stitch, placement repair, clock trees, routing, finishing and the ECO stage.
The ECO stage times the finished layout in both modes at SS and FF, one corner in a session of its own as sign-off does.
Where a margin of the flow, a slew or a capacitance limit is missed, it repairs only those endpoints on the routed database, with unchanged cells locked, and routes again only the nets whose pins changed.
With nothing to repair it copies the finished layout unchanged. Its output is the final layout, which the GDS, the views and sign-off read.

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

Once the design is signed off, its RTL, scripts and routed layout are frozen, and a later change does not edit them, so that make still rebuilds the signed-off database.

Release 1.0 (commit 2349b28, run release-1.0) is the frozen base for such changes.

- A functional change, or a change to a test, is a patch in ``eco/`` that make applies to a copy of the frozen files in the build folder.
- The layout is not made again. A script works on the routed database. For a functional change, the script adds the smallest logic that gives the patched function at the changed registers, because no tool computes the patch, and the patched RTL is synthesized as the reference of the equivalence check. A metal-only change keeps every cell where it stands and changes wires and vias only.
- Timing is repaired only where the change misses a margin, and only the changed nets, with any that the router asks for, are routed again.
- The change has its own sign-off configuration with the same limits. Its ``[frozen]`` table names the signed-off database and what must stay as it was (at least ports, pins and outline, and the base layers for a metal-only change). It also has its own make targets and build folder, so the frozen results are never overwritten.

Release 1.1: unconfigured meters mark red
-----------------------------------------

Release 1.1 changes one behaviour of release 1.0 by a functional ECO.
A request to an unconfigured meter returns red (2), whatever its input color and whether the meter would be color-aware if it were configured.
Release 1.0 returned the input color, with 3 taken as red.
The configuration memory keeps its old word through a core reset, so the color-aware bit read for such a meter is stale and must not count.

We make the change so that no traffic passes unpoliced while its meter holds no configuration.
That happens between a core reset and the moment software has written the tables again, and at any meter index that software never configured.
Everything else that the interface note gives stays as it was, the latency of nine cycles and the zero on ``res_color`` outside a result included.

Where it acts
~~~~~~~~~~~~~

- The update unit forms the result color in AC by a select on the operation's configured flag, ``ac_configured``, which gives the meter's color when the flag is set and the input color when it is clear. That select loads ``up_color`` at the UP edge. Release 1.1 puts red in place of the input color.
- In gates, bit 1 of ``up_color``'s input becomes release 1.0's input OR NOT ``ac_configured``, and bit 0 becomes release 1.0's input AND ``ac_configured``. On the routed netlist that is about two gates a lane in front of ``up_color``'s two flops.
- The RTL patch and the layout edit act on this one register with this one flag. Sign-off proves the netlist against the RTL register by register, so an edit elsewhere (at ``res_color`` with ``wb_configured``, say) fails the proof although the ports agree.
- The OUT stage still forces ``res_color`` to 0 outside a result, so bubbles, refreshes and AXI operations keep 0. An edit at the output register would have shown red in idle cycles after a core reset.
- No register is added. The scan chains, clock gates and clock trees do not change.

How it is made
~~~~~~~~~~~~~~

Release 1.0's RTL, scripts and sign-off configuration stay as they are, make still rebuilds its database, and ``signoff/mtr.toml`` still judges it.

- ``eco/eco1/rtl.patch`` holds the RTL change, and ``eco/eco1/bench.patch`` the changes to the reference model, the testbench and the unit benches. Make applies both to a copy in ``build/eco1/``.
- The patched copy is synthesized with the frozen synthesis script. That netlist serves only as the reference of the equivalence check and is never placed.
- The ECO script starts from release 1.0's routed database (``build/layout/10_eco``). Its results go to build folders of its own, so the frozen results are never overwritten.

The script takes these steps:

#. Find ``up_color``'s two flops and ``ac_configured`` in each lane by instance name, and stop if any of them is missing.
#. Add the gates in front of ``up_color``, place them in free sites with every other cell locked, and connect their supplies.
#. Prove the edited netlist equal to the patched RTL with the equivalence checker, before any routing, so that a wrong edit shows within minutes. The proof goes through the patched synthesis: the RTL against that netlist, then that netlist against the edited one, because the edited layout keeps the structure of release 1.0's synthesis.
#. Route the nets that the edit touched, and any others that the router asks to route again, and fill the gaps that the new cells left.
#. Time the layout at each corner in release 1.0's ECO stage, which repairs only where a margin is missed. Its hold repair adds buffers. Its setup repair could also resize cells, so the ECO's sign-off holds resized cells at 0.
#. Write the GDS.

The layout has no spare cells, so a metal-only change is not possible. This is a placement ECO, in which cells are added and none is moved or removed.

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration, ``signoff/mtr_eco1.toml`` (name ``mtr_eco1``).
It includes the locked ``signoff/mtr.limits.toml`` unchanged, reads the patched RTL and the ECO's layout, and has a ``[frozen]`` table whose start is release 1.0's routed DEF.
That table keeps ports, pins, pin order, outline, placement and clock tree. Logic is not kept, because the change is functional.
The ECO's own targets are goals on the frozen check's figures:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Goal
   * - Cells moved
     - 0
   * - Cells removed
     - 0
   * - Cells resized
     - 0
   * - Cells added
     - at most 20, the 10 of run eco1-trial plus one hold buffer for each new gate
   * - Nets rerouted
     - at most 60, the 30 of run eco1-trial plus 30 for the nets of such buffers and the neighbours that the router may move

The last two come from a trial run and not from the two gates a lane, because the router also moves neighbouring wires and can ask for untouched nets to be routed again, and new short paths can need hold buffers.

``make signoff`` runs both configurations, and our own checks (scan shift through every chain, the four-state reset check, GDS stack, SLVT share and clock trees) on both layouts.
Release 1.1 is the ECO's layout once ``mtr_eco1`` gives SIGNOFF PASS, also with ``--release``, from a clean checkout, and its hand-off views are built from that layout.

Tests
~~~~~

- The patched testbench expects red from an unconfigured meter in every run where one is requested: in the first cycle after a core reset ends, with the old configuration word color-aware and color-blind and input colors 0 to 3, and at a meter whose configuration write is in flight, on either side of the order-free window that the interface note gives.
- Every run checks ``res_color`` = 0 in every cycle with ``res_valid`` low, idle lanes after a core reset and the cycles of refreshes and AXI operations included.
- A state read of an unconfigured meter still returns zero.
- ``make eco1-equiv`` is the proof of the edited netlist against the patched RTL before routing. ``make check-eco1-fault`` moves the edit to ``res_color`` with ``wb_configured``, and that proof must then fail.
- Mutants and coverage run on the patched RTL.

Release 1.2: speed grade at 1 GHz
---------------------------------

A faster product clocks its core at 1 GHz.
Release 1.2 is Barrhead-MTR closed for that clock, with release 1.1's function, latency, ports, pins and outline, so that it drops into the same place in the chip floorplan.
Its configuration and level are named ``mtr_1g``.
Releases 1.0 and 1.1 stay as they are, and are rebuilt from the same commit with the same databases.

Release 1.2 returns red for an unconfigured meter, as release 1.1 does, and still loads a result into OUT at edge 9 with one request per lane per cycle.
The bench that checks it (the testbench, the reference model and ECO 1's bench patch) is locked, and it fixes the latency at nine cycles.
A change that adds a stage therefore fails the bench and cannot be released.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

``clk`` has a period of 1.00 ns at SS (0.63 V, 100 C), and hold is checked at FF.
``axi_clk`` stays at half the rate of ``clk`` and synchronous to it, with a period of 2.00 ns.
Scan shift stays at 10 ns on both clocks, because the tester does not change.

The clock uncertainties are release 1.0's, because they stand for time outside the block's clock edge and wires:

- 38 ps of setup uncertainty on ``clk``, 75 ps on ``axi_clk`` and 8 ps of hold on both.
- Between the clocks, 95 ps of setup into ``axi_clk``, 58 ps into ``clk`` and 28 ps of hold in both directions, which include the 20 ps of port skew as in release 1.0.

The outside shares of the port budgets do not change either, and the block keeps what the shorter period leaves.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Ports
     - Outside (ps)
     - Inside, release 1.2 (ps)
     - Inside, release 1.0 (ps)
   * - ``req_*`` (and ``rst_n``, ``scan_en``, ``scan_in``)
     - 500
     - 1000 - 500 = 500
     - 750
   * - ``res_*`` (and ``scan_out``)
     - 560
     - 1000 - 560 = 440
     - 690
   * - ``timebase``
     - 625
     - 1000 - 625 = 375
     - 625
   * - ``s_axi_*`` and ``axi_rst_n``
     - 1375
     - 2000 - 1375 = 625
     - 1125

A register-to-register path at SS has the period less the setup uncertainty, 1000 - 38 = 962 ps.
With the 5% late derate on cells and wires, the delay of the path must fit in 962 / 1.05 = 916 ps, which we round down to 915 ps for clock-to-Q, logic and setup.
By the same count release 1.0 had 1150 ps.
In run place-1 the worst paths took 974 to 1,023 ps of cell delay (the refill multiply from M1 to M2, the token count into AC, and the AC loop), more than the whole budget.

Closing timing
~~~~~~~~~~~~~~

We use the levers in order of cost:

#. Adder and comparator structure. The AC loop was planned at about 600 ps and took about 1,010 ps, which points to ripple-carry adders. Parallel-prefix adders and comparators in M1, M2 and AC come from the grade's synthesis options (high effort, which builds wider carry networks where the clock needs them), or else from the grade's RTL patch.
#. SLVT on setup-critical cells. ASAP7's SLVT cells are about 15% faster than LVT at SS (INVx2, 28 against 33 ps at a mid load) and have the same footprint, so a swap moves no cell. The swap is a scripted step after placement and again after the clock tree. It takes setup-critical cells only, and leaves clock-tree cells and hold-critical paths on LVT. The SLVT share check counts the result on the layout, at most 32% of cells.
#. Sizing, buffering and timing-driven placement in each lane's column, with release 1.0's floorplan, macro places, pins and power grid.
#. Moving logic between M1, M2, AC and UP in the RTL, keeping every stage and the nine-cycle latency.

The first lever was enough. Synthesized against the grade's constraints at high effort, the three classes took 777 to 791 ps of cell delay at placement, and placed timing was met by 63.6 ps (run 1g-1). The grade therefore has no SLVT cells and no RTL patch of its own.

An RTL change for timing is one more patch in ``grade/1g/`` (``rtl_*.patch``), applied after ECO 1's patch, and it names the path that a timing report showed.
A change that keeps every register is proven equivalent to release 1.1's RTL by the equivalence checker.
A change that moves logic across a register is held by the locked bench, and by mutants and coverage on the changed RTL.

Utilization
~~~~~~~~~~~

The outline stays release 1.0's, a die of 139.428 x 93.960 um with the same core.
52% at synthesis stays the rule that sized that outline at RTL freeze.
Faster adders and sizing for 1 GHz add cells inside the same core, and the grade's utilization at synthesis is therefore a measured figure.
It is held to the ceiling given in ``grade/1g/settings.tcl`` (``utilization_ceiling`` 0.54, that is 54%), which the floorplan check applies to the grade in place of the 52% rule.
The ceiling is two points above the rule, which keeps the routed density near release 1.0's 62%.

How it is made
~~~~~~~~~~~~~~

- The grade's settings, design description, make rules and any RTL patches are in ``grade/1g/``, and its results go to ``build/1g/``. Its targets are ``1g-*`` (``1g-synth``, ``1g-layout``, ``1g-checks``, ``1g-crossings``, ``1g-views`` and others) and ``signoff-1g``.
- Its sources are ECO 1's patched copy of the RTL, with the grade's patches applied after ECO 1's.
- Its functional constraints are ``constraints/mtr_1g_func.sdc``.
- Release 1.0's flow scripts run unchanged in a shadow root (``build/1g/root``). There the flow settings are release 1.0's followed by the grade's, and the functional constraints are the grade's.
- The frozen files do not change: the RTL, the synthesis script, the constraints, the design description, the flow scripts and their defaults, and ECO 1's scripts and patches. Release 1.0's DEF is therefore rebuilt byte for byte, and ``make signoff`` compares its checksum and both releases' recorded figures at every run.

Risks
~~~~~

- Hold at FF. Release 1.0 left 6.8 ps, and SLVT cells and a shorter clock tree make short paths faster. The kit's delay cells (HB1xp67 to HB4xp67) match the platform's barred pattern ``*xp*``, so hold is repaired with LVT buffers as in release 1.0. Their area counts in the grade's routed utilization.
- Static drop. The workload's power of about 26 mW at 800 MHz becomes about 33 mW at 1 GHz, with the register files at 1.875 mW each (1.5 mW scaled to the clock), and SLVT cells leak more. Scaling release 1.0's 14.2 mV by 33 / 26 gives about 18 mV on VDD against 21 mV. Above about 37 mW the grid would have to change, within its share of 25% of the tracks.
- The crossing at the access bridge. A ``clk`` edge to the next ``axi_clk`` edge is now 1 ns. A full-period crossing path loses 250 ps against release 1.0, and a lockup-latch path in the scan chains, timed over half a period, loses 125 ps. The starting margins for setup are release 1.0's routed crossing slacks in each direction, less 250 ps for a full-period path and 125 ps for a lockup-latch path. A lockup latch opens at the falling ``clk`` edge, so its hold slack also loses 125 ps. The starting margins for other hold checks are release 1.0's hold slacks, because their hold does not depend on the period. The trees stay balanced at the bridge.
- Scan-enable slew. Release 1.0's worst functional slew was 312.4 ps against 320 ps, at a clock gate's test enable behind the ``scan_en`` tree, and the clock gates' enables have less time at the faster clock.

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

The grade's sign-off configuration, ``signoff/mtr_1g.toml`` (name ``mtr_1g``), includes the locked ``signoff/mtr_1g.limits.toml``, which gives the periods above and 1.875 mW for each register file.
It uses release 1.0's feed points, since the grade keeps release 1.0's power grid.
Its ``[frozen]`` table starts from release 1.0's routed layout and keeps ports, pins, pin order and outline, which shows that the grade drops into the same floorplan. The rest of the layout is new.
A goal holds the die area to 13,090 to 13,101 um2.
The shift mode uses release 1.0's shift constraints.

``make signoff`` signs off all three configurations.
Releases 1.0 and 1.1 keep SIGNOFF PASS with no pending row.
Release 1.2 is the grade's layout once ``mtr_1g`` gives SIGNOFF PASS with ``--release`` from a clean checkout, which allows nothing open.
Our checks (scan shift, four-state reset, GDS stack, SLVT share, clock trees and crossings) run on its layout, and its hand-off views are built from that layout.

Release 1.3: the four-lane derivative
-------------------------------------

Release 1.3 is release 1.1's function with four lanes and eight register files, at release 1.0's clocks, in an outline of its own.
Its level and configuration are named ``mtr_l4`` (``signoff/mtr_l4.toml``, which includes the locked ``signoff/mtr_l4.limits.toml``).
The top module, modes, clocks, port names and bench figures are those of the earlier releases.
Releases 1.0 to 1.2 stay as they are and keep SIGNOFF PASS.

Why four lanes
~~~~~~~~~~~~~~

The chip's floorplan places 32 copies of the block, each beside the match stage of four 400G ports.
A five-lane copy in that floorplan has a lane that nothing feeds, and the alternative is to split the match stages again for 26 copies, the last of which meters three ports (see "Lane count").
The silicon is about the same either way, 32 x 10,670.5 = 341,456 um2 of four-lane copies against 26 x 13,101 = 340,626 um2 of five-lane ones.
What the derivative gains is the chip's own partition, with no idle lane and no uneven last copy.
Each copy is about a fifth smaller than release 1.0 (81% of its die), and drops the idle lane's leakage and clock load.

Function and bench
~~~~~~~~~~~~~~~~~~

The derivative has release 1.1's function, latency and register map, at 800 and 400 MHz with release 1.0's uncertainties, derates, port budgets and constraint files.
Its sources are ECO 1's patched copy with three patches of ``derivative/l4/`` applied after ECO 1's, in a copy in ``build/l4/src``.
Each patch changes one line, and no other source changes for four lanes.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 46

   * - File
     - Line
     - Change
     - Reason
   * - ``rtl/mtr.sv``
     - 3
     - default of ``NUM_LANES`` from 5 to 4
     - Sign-off reads the top's parameter defaults, and a bench may not override a parameter.
   * - ``tb/mtr_tb.sv``
     - 6
     - ``LANES`` from 5 to 4
     - The bench's lane count follows the top's default. It sizes the lane ports and the AXI run's accesses to missing lanes (lanes 4 to 7).
   * - ``tests/reset/reset_x_tb.sv``
     - 6
     - ``NUM_LANES`` from 5 to 4
     - The project's gate-level reset check drives the netlist's lane ports, which have the width of four lanes.

At four lanes sign-off's bench group passes all 15 checks, with 4.000 updates per cycle and a latency of nine cycles (``make l4-bench``).
The register map keeps its three-bit lane field, and an access to lane 4 to 7 gets DECERR, as the interface note gives for a lane that is not built. The AXI run checks that response at every missing lane.

Outline
~~~~~~~

The outline follows release 1.0's rules, applied to the derivative's first synthesis (run l4-trial), which ran release 1.0's synthesis script, constraints and effort on release 1.1's RTL at four lanes.
That run gave 20,038 cells, of which 20,027 logic cells (5,539 inverters, 5,472 flops and 56 clock gates among them), 2,973.4 um2 of cell area, no SLVT cell and eight macros of 8.36 x 33.6 um (2,247.2 um2).

At 52% the core is (2,973.4 + 2,247.2) / 0.52 = 10,040 um2, which at 1.5:1 is about 122.7 x 81.8 um.
In whole sites and rows that is 2,272 sites of 0.054 um by 303 rows of 0.27 um, a core of 122.688 x 81.810 um.
Two rules from release 1.0 place the core in the die:

- The macros stand flush with the core top and have their pins on M4, so the core top must lie on both the row grid (0.27 um) and the M4 tracks (0.048 um), that is on a multiple of 2.16 um. With 303 rows the south margin must be a number of rows *n* for which *n* + 303 is a multiple of eight. The first such *n* of at least four rows is nine (2.430 um), which puts the core top at 84.240 um, 39 x 2.16 um.
- The macros' pin edges must lie at least 0.016 um from every M5 track (pitch 0.048 um, offset 0.012 um). A west margin of four rows' width (1.080 um, 20 sites), or one site more, fails this at lane 3's configuration memory. With 22 sites (1.188 um) lane 0's state memory has its pin edge at 9.548 um and lane 3's configuration memory at 115.516 um, and both clear the tracks by at least 0.016 um.

The north margin is four rows (1.080 um) and the east margin equals the west one.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.3 (run l4-trial)
     - Release 1.0
   * - Logic cells at synthesis
     - 20,027
     - 24,992 (run synth-1)
   * - Cells and macros at synthesis
     - 2,973.4 + 2,247.2 um2
     - 3,705.1 + 2,809.0 um2 (run synth-1)
   * - Core
     - 122.688 x 81.810 um at (1.188, 2.430), aspect 1.4997
     - 137.160 x 91.260 um at (1.080, 1.620)
   * - Die
     - 125.064 x 85.320 um, 10,670.5 um2
     - 139.428 x 93.960 um, 13,101 um2
   * - Utilization at synthesis
     - 52.01%
     - 52.04%
   * - Lane column, channel between macros, column below them
     - 30.672, 13.952 and 48.210 um
     - about 27.4, 10.7 and 57.7 um (run place-1)

The core, die and utilization are from the floorplan stage of run l4-trial.
The outline stands in ``derivative/l4/settings.tcl``, and the floorplan check holds the layout to it, to 52% within half a point and to 1.5:1 within 1%.

Pins
~~~~

Four lanes have 4 x 27 + 157 = 265 pins (see "Pins" under "Sizes and margins").
They stand on the south edge, M5 and M7 alternately, in lane-major order: lanes 0 and 1, the shared group, lanes 2 and 3.
Release 1.0's floorplan stage places them at a pitch of 0.288 um (run l4-trial), so pins on one layer stand 0.576 um apart, which is 12 M5 tracks or 9 M7 tracks.
The straps stop at the core edge, 2.430 um north of the pins, which leaves an M7 pin under a strap more room to change layer than release 1.0's 1.62 um.

Power grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is release 1.0's design on the new outline, built by the frozen grid stage: M1 rails, M6 and M7 straps, the one-track M7 straps at the channel row ends, the finer M6 pitch over the macro row and M5 straps over the macros.
In run l4-trial the grid stage measured 21.7% of the M6 tracks (277 of 1,279) and 24.3% of the M7 tracks (466 of 1,917) taken, against 25%.

The feed points come from the same assumed bump map as release 1.0 (a VDD and VSS checkerboard on a 40 um grid, the block's origin on the grid, a 20 um pad over each bump), laid over the new die.
They are generated from the derivative's grid into its own sources file, ``signoff/mtr_l4.sources.toml``.
The limits are release 1.0's, 21 mV (3% of 0.7 V) of static drop on each rail with each register file at 1.5 mW.

We expect about 21 mW for the workload.
Release 1.0's workload took 25.95 mW, of which 15.01 mW in the ten register files, which leaves 10.94 mW for five lanes and the shared logic. Four fifths of that is 8.75 mW, and the eight register files add 12 mW.
That is 30 mA on each rail. The checkerboard puts one VDD bump on each 3,200 um2, about 3.1 over the core, so each feeds about 10 mA, as release 1.0's workload did (37 mA over about 3.9 bumps).
We therefore expect a drop near release 1.0's 14.2 mV on VDD, inside 21 mV. Run l4-1 measured 21.25 mW, 7.98 mV on VDD and 9.48 mV on VSS (integration notes), and like release 1.0's these rest on the register files' stated power and the assumed bumps.

Spare cells
~~~~~~~~~~~

The derivative is the first layout that a metal-only ECO can follow.

- About 1% of the logic cells are spare (``spare_share``, of the logic cells as sign-off counts them), so about 200 at 20,027.
- They are combinational LVT cells only: inverters, buffers, NAND, NOR, AOI and OAI gates, taken in the order of ``spare_mix`` in the derivative's settings.
- They stand in groups, four up each lane column and four across a shared area at the middle of the south edge, so that every part of the logic has spares nearby.
- Their inputs are on tie cells (at most eight inputs to a tie) and their outputs are open. Cells and tie nets are named ``spare_*``.
- The derivative's own stage inserts them after the scan swap and fixes them on free sites before global placement, with ``dont_touch`` so that repair neither rebuffers the tie nets nor resizes or removes the spares.
- They count in the utilization of the placed and routed layout, not in the 52% at synthesis that sized the outline.

A metal-only ECO takes a spare near the change, moves its inputs from the tie net to the nets that the change needs and connects its output, changing wires and vias only.
There is no spare flip-flop.
Inserted before the scan swap, it would be swapped and stitched into a chain. With a tied clock it fails the constraints check, and a plain flop on ``clk`` outside the chains breaks full scan.
An ECO that needs a register is therefore a placement ECO on the base layers, as release 1.1's was.

Sign-off's structure check may report the spares, whose outputs drive nothing. They would be listed under ``[[allow]]`` in ``signoff/mtr_l4.toml`` only for what it reports, because an entry that matches nothing fails. In run l4-1 it reported nothing on them, so the configuration has no entry for them.
``make check-l4-spares`` checks the kinds, count, groups, ties, open outputs, names and fixed places on the layout, and ``make check-l4-spares-fault`` shows it failing with one spare output joined to a logic net and with lane 3's spares removed.

Test enable and hold
~~~~~~~~~~~~~~~~~~~~

In release 1.0 the flow's repair buffered ``scan_en`` as an ordinary net, and one INVx1 drove 14 loads spread across a lane.
The worst functional slew was 312.4 ps against 320 ps, at ``g_lane[0].u_lane.ad_config_gate.gate/SE`` (run release-1.0).

The derivative builds a tree for ``scan_en`` in a stage of its own after the scan stitch, when the loads have their places.
It removes the placer's buffers on the net, groups the SE pins of the scan flops and clock gates by location, and drives each group from a leaf buffer (at most 24 pins within 20 um of half perimeter), with branch buffers and a root buffer by the pin.
The tree is marked ``dont_touch``, so that repair leaves it alone, and the stage stops if the estimated slew at any of its pins passes 150 ps (the ``test_enable_*`` settings).
In run l4-1 the stage's estimate on the placed layout gave at worst 67.7 ps at an SE pin, and the routed layout 87.1 ps at SS (``g_lane[3].u_lane.ad_config_gate.gate/SE``, from OpenSTA with sign-off's SS parasitics), against release 1.0's 312.4 ps. Sign-off's worst functional slew is now 207.6 ps at SS, at a clock gate's ENA pin.

Hold is repaired to 10 ps at every corner, as in release 1.2, where release 1.0 repaired it to 5 ps and left 6.8 ps at FF in sign-off.
The extra hold buffers count in the routed utilization.

How it is made
~~~~~~~~~~~~~~

- Release 1.0's flow runs unchanged from a shadow root, ``build/l4/root``, whose ``flow/settings.tcl`` is release 1.0's settings followed by ``derivative/l4/settings.tcl``. No frozen file is edited.
- The spare cells and the test-enable tree cannot be set by settings, so they are stages of the derivative's own (``derivative/l4/spares.tcl`` and ``derivative/l4/test_enable.tcl``) between the frozen stages.
- Each own stage reads the last database of one layout folder and saves the first of the next. ``build/l4/base`` holds the floorplan, grid and scan swap, ``build/l4/place`` the spares, placement and scan stitch, and ``build/l4/layout`` the test-enable tree and everything from placement repair to the GDS.
- The make targets are ``l4-*`` (``l4-synth``, ``l4-place``, ``l4-layout``, ``l4-checks`` and others), with ``signoff-l4`` and ``check-l4-spares``, and every result goes to ``build/l4``.

Run time and CI
~~~~~~~~~~~~~~~

CI took about 24 minutes before this release.
It now builds every level through placement, with its bench, early sign-off and equivalence there, and ``make signoff`` rebuilds the whole layouts of the releases already signed off, with the checks that need them.
For the derivative CI runs its lock, design and bench groups, its synthesis and layout through placement repair with the floorplan check and its fault, the early sign-off on the placed DEF, the equivalence of the placed netlist with its RTL, and the spare-cell check and its fault on the placed layout.
Both of the derivative's own stages therefore run in CI.
The aim is to stay near 30 minutes. On a clean clone of commit cacb7e3 CI took 15 minutes (897 s), with a sign-off running beside it on the same machine, and on one of commit 2c26ef2 16 minutes (943 s); the README gives both.

Risks
~~~~~

- Setup. Synthesis estimated -19.4 ps of setup slack in run l4-trial (-2.0 ps for release 1.0 in run synth-1), with no placement behind the estimate. The trial placement of run l4-trial met the clock by 98.9 ps, and with the spare cells placed first and the test-enable tree built the same stage gave 80.8 ps (run l4-1). Routed, sign-off gave +63.2 ps at SS (run l4-1), so no further lever was needed in the first pass. If a later change makes it fall short, a higher synthesis effort, as an option of the derivative's targets, comes first, as it did for the speed grade.
- M7 track share. The grid takes 24.3% of the M7 tracks, 0.7 points under the limit, and the grid stage stops above 25%.
- Bump map. The bumps fall differently over the smaller die than over release 1.0's, and the drop depends on where they land. Chip integration must confirm the map for the derivative's die.
- Spares in the structure check. The first full sign-off (run l4-1) reported nothing on the spares, so ``[[allow]]`` has no entry for them; a later change to the spares must keep it that way or add the entry that the check asks for.

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/mtr_l4.toml`` includes the locked limits (release 1.0's clocks and port budgets, 1.5 mW for each register file, a ceiling of 40,000 cells, at least four updates per cycle and at most ten cycles of latency) and the derivative's sources file.
It has no ``[frozen]`` table, because the whole layout is new.

Before closure started, the outline was added to the locked limits as a goal on ``die_area_um2`` (10,660 to 10,671 um2), as release 1.0's was at RTL freeze, and the bench patch was locked beside the bench, unchanged.
``make signoff`` signs off all four configurations, and for the derivative also runs our checks on its layout: floorplan at 52%, clock trees, GDS stack, feed points, scan shift, four-state reset, SLVT share, the spare cells, and the crossings at the bridge with no negative slack.
It also builds the derivative's hand-off views (``make l4-views``: release 1.0's set with the routed DEF and a list of the spare and tie cells) and checks them (``make check-l4-views``: release 1.0's view checks, hold timed from the views alone, and the spare list against the DEF, each check failing once on a faulty view).
Release 1.3 is the derivative's layout once ``mtr_l4`` gives SIGNOFF PASS with ``--release`` from a clean checkout, with its hand-off views built from that layout (run release-1.3).

Sign-off's DRC deck reads 36 of the derivative's 117 windows in each draw, and favours windows with more signal wires.
The derivative goes into the chip 32 times, so further draws with other seeds are run on the final layout until the draws together have read every window, or the windows that none reached are written down with the reason (run l4-drc-cover, ``make l4-drc-cover``).

The rows of the design review on this section are covered as follows: D1 by the spare-cell checks, the structure, equivalence and scan-shift results and the spare list's check in run release-1.3; D2 by the die-area goal, 3 of 3 goals in run release-1.3; D3 by the lock check of all four configurations in CI and in run release-1.3; D4 by the CI time on a clean clone of the release commit, given in run release-1.3 and the README; D5 by the locked limits, which the lock check holds in run release-1.3.

Release 1.4: exempt requests, metal-only ECO 2
----------------------------------------------

Release 1.4 changes one behaviour of release 1.3 by a metal-only ECO on its routed layout (commit 93bc0c8), made from its spare cells alone.
A request with input color 3 is exempt: it returns green and takes no tokens from either bucket, whatever the meter's configuration, configured or not, color-aware or color-blind.
Everything else that the interface note gives stays as in release 1.3, and the note's section "Release 1.4: exempt requests" gives the outcome of color 3 in every release.
Releases 1.0 to 1.3 stay as they are, and the five-lane releases keep 3 as red.

Why the change
~~~~~~~~~~~~~~

The chip's match stage marks in-band control and management packets with input color 3.
Such traffic must never be marked down or dropped by the policer of user traffic, and must not use up the user's tokens.
Release 1.3 takes 3 as red in a color-aware meter, which drops control traffic under a red-drop policy, and meters it as green in a color-blind one, which spends the user's tokens on it.
The chip's 32 copies of the derivative take the change without new base masks, so the change is made in wires and vias only.

Where it acts
~~~~~~~~~~~~~

In AC the update unit forms ``red_input = aware & color[1]`` and ``yellow_input = aware & ~color[1] & color[0]``, and a red input takes nothing.
The change acts on two registers of each lane:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Register
     - New input
     - Effect
   * - ``ac_aware``
     - ``m2_aware | (m2_color == 3)``
     - An exempt request looks red to the take logic and takes nothing, so the AC loop, UP, WB and the write history forward the buckets untouched. ``yellow_input`` is unchanged for every other code.
   * - ``up_color``
     - ``{result[1] & (ac_color != 3), result[0]}``
     - Bit 1 is cleared for an exempt request. Its meter color is red (10), and an unconfigured meter's result is red too, so bit 0 is already 0 and the result becomes green.

``eco/eco2/rtl.patch`` is written in exactly this register form in the lane, and changes nothing else.
Sign-off's equivalence checks start from any state in which the paired registers agree, scan-loaded states included.
A patch written as ``result = exempt ? green : ...`` in the update unit differs from the edit in a state with ``ac_color`` = 3 and ``ac_aware`` = 0, where the edit loads yellow, and fails the proof (row X1 of the design review).
Refreshes and AXI operations enter the lane with color 0, so they are left alone.
The netlist and timing called for no other register.

Bench
~~~~~

``eco/eco2/bench.patch`` changes the reference model, the testbench and the copy's unit benches, and landed before the edit in a commit of its own.
The model returns green for input color 3 and refreshes the meter as for a request that takes nothing, so every run that sends color 3 checks each exempt result, and each run prints how many it checked and how many of them were on unconfigured meters.
Test ``exempt`` adds directed checks:

- every input color at lengths 0, 1, 100 and 16,383 on color-aware, color-blind and unconfigured meters;
- same-meter pairs at distances 1 to 8 (exempt then metered, metered then exempt, exempt then exempt), whose later colors show that the exempt request took nothing from the forwarded buckets;
- state reads after exempt requests, which return the buckets untouched, and zero for an unconfigured meter;
- exempt requests at the first edge after a core reset and before, during and after an in-flight configuration write, on both sides of the order-free window, with the new buckets left full.

The check that ``res_color`` is 0 while ``res_valid`` is low also counts the cycles right after an exempt result.
Coverage and mutants run on the patched RTL (``make eco2-bench``), and the unit benches in the copy (``make eco2-unit``).
``make check-eco2-bench-fault`` runs test ``exempt`` on a copy with every ECO 2 patch but the RTL's, where it must fail.
The bench patch is locked beside the bench before closure, and a later change to it needs the specification's reason.

What a metal-only change may touch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Only spares of release 1.3's spare list (``spare_*``, fixed, inputs on ``TIELOx1`` nets, outputs open). Their inputs move from the tie nets to the logic's nets, their outputs join the logic, and the nets they touch are routed again, with any neighbour that the router asks to route again.
- No cell is added, removed, moved or resized, and the fillers stay. The frozen flow's ECO stage and placement repair, which add or size cells, are not run.
- Release 1.3's spare stage leaves ``dont_touch`` on every spare and tie net. The edit clears it on the chosen spares and the tie nets that they leave, and nowhere else.
- A tie cell whose last load leaves stays in place. In run eco2-trial every tie net kept at least three spare inputs, and the structure check reported nothing, so the configuration lists no tie cell under ``[[allow]]``.
- Hold at the edited endpoints is repaired only with spare buffers or inverter pairs, from a second group if the first has none left.

Spares
~~~~~~

Each lane needs five cells from one group, on the flops' QN nets (every flop of the design has QN alone):

- ``ac_aware``: an inverter on the flop's old data net, and an OAI21 whose A inputs take ``m2_color[1]`` and ``m2_color[0]`` low-active and whose B input takes the inverted data, so that its output is ``m2_aware | (m2_color[1] & m2_color[0])``.
- ``up_color[1]``: a NOR2 of the two low-active ``ac_color`` bits (``ac_color == 3``), an inverter on the flop's old data net, and a NOR2 of the two, which gives ``result[1] & (ac_color != 3)``.

The edit takes, for each lane, the group of its own column whose centre lies nearest the middle of the six registers that it joins, among the groups that still hold two INVx2, an OAI21x1 and two NOR2x1 free.
A register's value is taken from its QN net or from a buffer behind it, whichever lies nearest the group with no wire above M4, so that no net with wire above M4 gains a load where another net carries the same value.
The buffers behind a QN are the hold buffers on the scan path to the next flop's scan input, so in six of the 16 taps of run eco2-trial a functional path now runs through scan-path buffers.
The proof and the scan shift cover both uses, but a later change to those buffers changes the function too.
The route stage therefore traces each spare input back to its driver, sets ``dont_touch`` on the seven buffers that it passes on the way from a register (the tap of lane 0's ``m2_color[1]`` runs through two), and lists them. The ECO's spare list carries them as rows of group ``-``, and the spare check holds them to their places and nets.
The flag lives in the saved database only, since the DEF has none, so the routed DEF is unchanged by it.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Lane
     - Group
     - Distance from the middle of the registers (run eco2-trial)
   * - 0
     - ``l0g0``
     - 10.2 um
   * - 1
     - ``l1g0``
     - 10.7 um
   * - 2
     - ``l2g1``
     - 12.0 um
   * - 3
     - ``l3g0``
     - 13.3 um

That is 20 spares of the 200 (eight INVx2, four OAI21x1 and eight NOR2x1), and 56 spare pins moved: 12 tie nets lose inputs, 24 logic nets gain or change a load, and 20 nets are new.
The ECO's spare list (``make eco2-spare-list``) is release 1.3's with a column of connections for the used spares, and the spare check and the views' warning count read it.

Layers routed and kept
~~~~~~~~~~~~~~~~~~~~~~

Every net that the edit touched loses its wire and is routed again, whole, on M2 to M4 (``set_net_routing -layers M2-M4``), so the layers above can only lose wire.
A net that keeps its wire is mended and not planned again, and its new branch then goes on any layer: in a trial that kept the wires of the logic nets, the router took M5 to M7 for branches of about 10 um.
Five of the touched nets had wire above M4 in release 1.3: the data nets of ``up_color[1]`` in all four lanes, which reach their flops on M5 and must leave them, and ``ac_color[1]``'s QN net in lane 3, which has no buffer below M4.
Their M5 wire (and a jog on M6 in lanes 0 and 1) is taken up, so M5, M6, V4 and V5 change by removed shapes only, and M7 and V6 keep every shape.
Sign-off's ``[frozen]`` table therefore keeps ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` against release 1.3's routed DEF, and ``layers`` M7 and V6.
The per-layer XOR of the GDS against release 1.3's gives the layers to re-cut for the integration notes (``make eco2-mask-xor``).

Hold at the edited endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new paths run one or two gates from a flop, and the frozen ECO stage that repaired hold to 10 ps is not run.
``make eco2-endpoints`` times ``ac_aware`` and ``up_color[1]`` of every lane on release 1.3's layout and on the ECO's, in both modes at SS, TT and FF, each in a session of its own, and fails if hold after the edit is under 10 ps at any of them.
In run eco2-trial the worst was 13.3 ps at FF in both modes, at lane 2's ``ac_aware`` (24.0 ps before the edit), where ``m2_color[1]`` reaches the OAI21 straight from its QN.
Setup at the edited endpoints fell by at most 70.6 ps (lane 3's ``ac_aware`` at SS), and its worst is 722.5 ps, at lane 3's ``up_color[1]``.
No repair was needed.

Masks, views and DRC
~~~~~~~~~~~~~~~~~~~~

The per-layer XOR compares the text labels of every layer as well as its shapes, and fails on any label that differs, since the ECO keeps every port and pin.
The hand-off views (``make eco2-views``) are release 1.3's set written from the ECO's layout by the same stages, with timing models of the shift mode beside the functional ones, so that the models can be compared with flat timing in both modes, and with the XOR's table of layers.
Their checks (``make check-eco2-views``) are release 1.3's, with the comparison of models and flat timing at SS, TT and FF in both modes, hold timed from the views alone with the edited endpoints' own figures, the spare list against the DEF, and the views compared file by file with release 1.3's, where the LEF must come out equal.
The SPEF reads warn once for each output pin on no net and once for inputs on no net. The warning count holds the first to the spare outputs that the ECO's list leaves open, 180, and the second to none, so a pin that the edit left floating fails it.
Each check fails once on a faulty input: release 1.3's nine faults on the ECO's views, a shift model with a late setup arc, a netlist with a used spare's input left open, a list with a functional hold buffer moved, and a LEF with a pin moved.
``make eco2-drc-cover`` runs the seeded draws 3 to 5 side by side on the ECO's final layout, each in a folder of its own, and takes sign-off's own draw from the whole sign-off run. It finds the windows that each draw read, and fails unless every window of the changed-window list is read by a draw that passed with no marker in a judged rule. Each draw must have read the ECO's own GDS and DEF, by the checksums in its report.
``make check-eco2-drc-cover-fault`` shows it failing on a list with one window that no draw reads.

How it is made
~~~~~~~~~~~~~~

- ``eco/eco2/rtl.patch`` and ``eco/eco2/bench.patch`` are applied after ECO 1's and the derivative's patches to a copy in ``build/l4_eco2/src``. The patched copy is synthesized with the frozen script, only as the equivalence reference.
- ``eco/eco2/edit.tcl`` works on release 1.3's routed database, finds the registers by name and the spares by the release's spare list, and stops if one is missing. It saves ``eco2_edit``, the edit's record of every spare pin and its net, and the list of nets that it touched.
- The equivalence checker proves the edited netlist against the patched RTL through its synthesis before anything is routed (``make eco2-equiv``). ``make check-eco2-proof-fault`` shows the proof failing on an edit that takes ``m2_color`` for ``ac_color``, and ``make check-eco2-edit-fault`` shows the edit stopping on a missing register and on a spare that the layout lacks.
- ``eco/eco2/route.tcl`` routes the touched nets again on M2 to M4 and writes the final layout (``10_eco``) with its parasitics. The frozen GDS stage streams it.
- The configuration is ``signoff/mtr_l4_eco2.toml`` (name ``mtr_l4_eco2``), which includes the locked ``signoff/mtr_l4.limits.toml`` unchanged, with its die-area goal, and the derivative's sources file. Its goals hold cells added, removed, moved and resized at 0, and nets rerouted at 70, the trial's 57 and a fifth more.
- The make targets are ``eco2-*``, and every result goes to ``build/l4_eco2``.

Run time
~~~~~~~~

The edit takes about 2 s, the proof 34 s, the route 20 s (0.9 s of it in the detailed router) and the endpoint report about 40 s for both layouts, on four threads.
A full sign-off of ``mtr_l4_eco2`` takes 17 to 23 minutes at four threads, and ``make signoff`` with all five configurations and their checks took 129 minutes from a clean clone (run eco2-2). CI, with ECO 2's bench, unit benches and the faults that need no routed layout, took 21 minutes.

Release 1.5: power recovery on the derivative
---------------------------------------------

The chip places 32 copies of the derivative, so each milliwatt of one copy is 32 mW of the chip.
Release 1.5 is the chip's next base-layer revision of the meter: release 1.4's function (ECO 1 and ECO 2 in the RTL), four lanes and nine cycles, in release 1.3's outline, pins, grid, spares and clock insertion, laid out again for power.
Its level and configuration are named ``mtr_l4_lp`` (``signoff/mtr_l4_lp.toml``, which includes the locked ``signoff/mtr_l4_lp.limits.toml``), its files are in ``derivative/l4_lp``, its results in ``build/l4_lp`` and its make targets are ``lp-*``.
Releases 1.0 to 1.4 stay as they are and keep SIGNOFF PASS with their DEFs unchanged.

What it keeps
~~~~~~~~~~~~~

- Release 1.4's function and every port's behaviour, with nine cycles of latency and four updates a cycle. The bench is the locked bench with its three locked patches, and changes in nothing.
- Release 1.3's die, pin places and order, macro places, power grid and feed points (``signoff/mtr_l4.sources.toml``). The configuration's ``[frozen]`` table starts from release 1.4's routed DEF and keeps ports, pins, pin order and outline, so sign-off shows the drop-in.
- The 200 spare cells and 60 ties of release 1.3, all open, for a later metal-only ECO.
- The clock insertion of release 1.4 (``clock_latency_ns`` 0.1868 ns), to which the chip's tree is balanced. A shorter tree is padded at its root back to it.
- At least 11 ps of hold in sign-off at every corner in both modes, what releases 1.3 and 1.4 leave the top. The margin to the top is not spent on power.

How power is measured
~~~~~~~~~~~~~~~~~~~~~

Power is sign-off's ``power_mw``: the final netlist with extracted parasitics, on the bench's whole ``workload`` run at the TT corner, with the register files at the assumed 1.5 mW each.
The locked limits fix the workload and the corner, and no window is set, so every figure compares with release 1.4's 21.25 mW (``workload_ns`` 5,960).
Of release 1.4's 21.25 mW, 12.01 mW is the eight register files and 9.24 mW is ours.

``make lp-breakdown`` splits sign-off's per-instance power by classes found by query on the routed database: register files, clock buffers and clock gates, flip-flops, hold buffers by the path that they serve (register-file input, scan hop, functional, port), spare and tie cells, and other logic.
The script fails unless the groups sum to sign-off's ``power_mw`` within 1%. The register files' stated 1.5 mW is not in sign-off's table, so it is added as a row of its own.
Release 1.4's breakdown (run lp-breakdown) is:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14

   * - Group
     - Cells
     - mW
     - Share
   * - Register files
     - 8
     - 12.012
     - 56.5%
   * - Flip-flops
     - 5,474
     - 5.072
     - 23.9%
   * - Clock buffers and clock gates
     - 389
     - 2.848
     - 13.4%
   * - Hold buffers (register-file input, scan hop, functional, port)
     - 5,415 (115, 2,868, 2,072, 360)
     - 0.381
     - 1.8%
   * - Spare and tie cells
     - 260
     - 0.003
     - 0.0%
   * - Other logic
     - 15,917 with no fill or taps
     - 0.933
     - 4.4%

The flip-flops and the clock network are 7.9 mW of our 9.24 mW, while the hold buffers are 0.38 mW and those at the register files' inputs 0.01 mW.
The derivative's tree already clocks each register file 5 to 24 ps before the register mean at SS, so their 50 ps of hold costs few buffers.
The 512 configured flags (128 a lane) are the largest group of flops on the free-running clock, 0.51 mW, although they change only at a reset or a configuration write.

Goals
~~~~~

After run lp-1 the specification's limits of the release add three goals:

- ``power_mw`` at most 20.0 mW. Run lp-1 measured 19.965 mW. Its DEF repeats byte for byte at a fixed thread count, so the figure does not drift between runs of one layout, and one lever (the access unit's banks) was still untried. The goal keeps 35 µW over lp-1 for a closure change that adds hold buffers, and holds the release to at least 1.25 mW (5.9%) under release 1.4.
- ``clock_latency_ns`` from 0.182 to 0.192 ns, release 1.4's 0.1868 ns within 5 ps, since the chip's tree is balanced to the block's insertion.
- ``workload_ns`` from 5,959 to 5,961 ns, release 1.4's 5,960 ns within less than a cycle, so that the power comes from the bench's whole ``workload`` run and no shorter run or window.

Sources
~~~~~~~

The sources are the frozen RTL with ECO 1's, the derivative's and ECO 2's patches, in that order, then the release's own ``derivative/l4_lp/rtl.patch``, applied to a copy in ``build/l4_lp/src``.
The patch puts the configured flags of each lane behind a clock gate of their own (``configured_gate``), opened by the core reset or a configuration write, the two events that can change them.
It keeps every register and its value at every edge, so the release's synthesis is proved equal to release 1.4's RTL, through release 1.4's synthesis (``make lp-equiv-release``).
``make check-lp-equiv-release-fault`` shows the proof failing on a copy whose gate leaves out the reset, where a reset no longer clears the flags.

Levers
~~~~~~

Each lever was tried alone on a trial layout from release 1.4's sources, and the RTL lever on the release's, and judged by the hold buffers by class, tree cells, insertion, setup and hold, and by sign-off's power on the routed trial (run lp-trial, ``make lp-trial``).
The levers kept are taken together in the release's settings (``derivative/l4_lp/settings.tcl``), and ``derivative/l4_lp/trials/off.tcl`` turns them all off for a trial.

1. Register files clocked earlier. The tree stage can take each macro clock pin up the tree one buffer level at a time while it stays 5 ps inside the clock check's window of 30 ps around the register mean. Six of the 16 pins could move a level. The hold buffers at the register files' inputs did not fall (131 against 132), and the 0.035 mW saved came from the six clock buffers removed. Not kept in this pass.
2. Scan chains by clock leaf. The flops of each chain's first clock are dealt out again leaf by leaf before the hold repair, the leaves in strips west to east, each chain keeping its length, its lockup latch and its second clock's flops, so the stitch's report and the scan checks still hold. Hops between leaves fall from about 3,600 to about 360, the hold buffers on scan hops from 3,218 to 229, and the block's power by 0.137 mW. Kept.
3. Clock tree. The tree is built from BUFx2 to BUFx8 with its leaves aiming at 60 ps of slew at SS, in place of BUFx4 to BUFx12f at the tree builder's own aim of 32.6 ps. Larger leaves and smaller buffers take the clock network from 2.89 to about 2.45 mW, for twice the skew and more hold buffers, which lever 2 then removes: the two together saved 0.576 mW. Clock gates placed among their registers saved 0.011 mW and lengthened the tree by 12 ps. Kept without the gate placement.
4. Sizing. The router's power recovery after the setup repair took itself back ("it saved no area, or it cost slack"), and the layout came out unchanged. Dropped.
5. RTL. The clock gate on the configured flags saved 0.752 mW, 0.516 mW of it in the flops' clock pins, for 9 ps more insertion. Kept.
6. RTL, the access unit's banks. ``derivative/l4_lp/access.patch`` puts the write command registers and the read data behind clock gates of their own, keeping every register (``make lp-access-proof``). Alone it saved 0.129 mW (``rtl_access`` against ``rtl``). On the release's settings (trial ``access``) the flops saved 0.139 mW but the tree came out one level deeper, the clock network took 0.158 mW more, and the insertion rose to 0.1925 ns, over the goal. Not kept.

Against the trial with every lever off and the release's hold settings (21.335 mW), the kept levers together gave 1.370 mW in run lp-1 (19.965 mW), 1.283 mW under release 1.4.
Run lp-1's layout is therefore the release's.
The release's hold settings cost 0.068 mW of that.

Hold
~~~~

The release repairs hold to 13 ps at every corner (10 ps in releases 1.3 and 1.4), and input ports to 4 ps more at the tree stage.
On the trials sign-off read hold up to 1.4 ps below the flow's own last timing, between flops under different clock gates and on input ports, and the flow's sessions with both corners read the input ports up to 3 ps better still, since the port budgets take one reference register for both corners.
With 10 ps and no allowance a trial left 10.4 ps in sign-off, and with 12 ps one left 10.6 ps (runs lp-trial and lp-1).
Run lp-hold reported the three worst such paths of run lp-1's layout in the flow's session and in sign-off's: clock arrivals, pessimism removal, derates, uncertainty and the library's hold times agree, and the difference is the extraction. Sign-off's extraction gives the wires about a fifth less capacitance than the router's (18.7 against 22.0 pF in all), so data arrive sooner; read with sign-off's SPEF, the flow's session gives all three paths within 0.1 ps of sign-off. No setting of the flow reaches the router's extraction, so the margin carries the difference: register paths near the margin lose up to 1.3 ps and input ports up to 2.2 ps, which the 13 ps and the 4 ps port allowance cover on this layout. The 13 ps stays.

How it is made
~~~~~~~~~~~~~~

- Release 1.3's flow runs from a shadow root in ``build/l4_lp/root``, with the release's settings after release 1.0's and the derivative's, and the derivative's own stages (spares, test-enable tree) in their places.
- The release's own tree stage, ``derivative/l4_lp/tree.tcl``, is linked into the shadow root as ``flow/7_cts.tcl``, so the frozen rules run it and stamp its content. It repeats the frozen stage's steps in the same order (port buffers, tree, macro report, crossing balance, constraints, setup and hold repair, reports), and adds the chain order before the crossing balance, the insertion padding, the port allowance and the switches of the levers. Its crossing balance also tries one more pad when the pad sizes leave the gap more than a quarter of the limit from its target.
- The frozen route, finish, ECO and GDS stages follow unchanged.
- A trial (``LP_TRIAL=NAME``) builds in ``build/l4_lp/trial/NAME`` with ``derivative/l4_lp/trials/NAME.tcl`` after ``off.tcl``.
- CI takes the release through placement with the lock, design and bench groups, ``signoff run --early`` on the placed DEF, the proof of the placed netlist and the fault of the proof against release 1.4's RTL.

Risks
~~~~~

- Hold with fewer buffers, in shift mode most of all. The scan-shift simulation runs through every chain of the final netlist with the clocks together and apart.
- A new chain order changes the chains' wiring and the scan output timing. The lengths, clocks and lockup latches stay as stitched.
- A tree of larger leaves has more skew. The clock-tree check and sign-off's clock checks hold it, and the port skew is read against release 1.4's.
- The power goal and the goals on ``clock_latency_ns`` and ``workload_ns`` joined the limits after the first pass, from its figures (see Goals).
