Barrhead-MTR interface
======================

Barrhead-MTR meters the packets of ``NUM_LANES`` switch ports (five by default).
Each lane takes one meter request per core cycle and returns one result color a fixed nine cycles later.
An AXI4-Lite slave writes meter configuration and reads meter state.
This note gives what is seen at the ports and registers, and the outcome wherever two requests can meet on one meter or resource.
The arithmetic of a meter is in the plan (section "Meter arithmetic"), and is repeated here only where a port shows it.
The note describes release 1.1. Release 1.0 differs only in the color returned for a request to an unconfigured meter, which is given beside release 1.1's wherever it appears.

Release 1.2 has exactly release 1.1's ports, cycles and behaviour, with ``clk`` at 1 GHz and ``axi_clk`` at 500 MHz.
Its latency is nine cycles, each lane takes one request per cycle, and a request to an unconfigured meter is marked red.
Everything in this note holds for it, with these clock rates in place of those in "Clocks and resets".

Release 1.3, the four-lane derivative, has release 1.1's clocks, cycles and behaviour with ``NUM_LANES`` = 4.
Its lane ports are narrower and its address map has fewer lanes, as given in "Release 1.3: four lanes".

Release 1.4 is release 1.3 with one change: a request with input color 3 is exempt, returns green and takes no tokens, as given in "Release 1.4: exempt requests".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 800 MHz.
   * - ``axi_clk``
     - in
     - 1
     - AXI clock, 400 MHz, divided from ``clk`` outside the block. Every rising edge of ``axi_clk`` coincides with a rising edge of ``clk``.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronous to ``clk``. Must be held low for at least two ``clk`` cycles.
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low, synchronous to ``axi_clk``. Must be held low for at least one ``axi_clk`` cycle.

Both resets are registered once at the pin before use, so the logic is held in reset at each edge after the one that samples the reset low, up to and including the one that samples it high.
Edges are counted in ``clk`` edges, and every ``axi_clk`` edge is also a ``clk`` edge.
For a core reset, E is the first ``clk`` edge that samples ``rst_n`` low and F the first after it that samples ``rst_n`` high. For an AXI reset, A and B are the ``axi_clk`` edges that do the same for ``axi_rst_n``.
Each reset is also registered into the other clock domain.
The block's maximum skew between the ``clk`` and ``axi_clk`` ports is given in the integration notes.

Lane ports
----------

Lane ports are packed vectors with lane 0 in the low bits. ``L`` is ``NUM_LANES``.
Inputs are sampled at the rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``req_valid``
     - in
     - L
     - A request is present on the lane.
   * - ``req_meter``
     - in
     - 7L
     - Meter index, 0 to 127, within the lane.
   * - ``req_length``
     - in
     - 14L
     - Packet length in bytes, 0 to 16383.
   * - ``req_color``
     - in
     - 2L
     - Input color (pre-color), used by color-aware meters.
   * - ``res_valid``
     - out
     - L
     - A result is present on the lane.
   * - ``res_color``
     - out
     - 2L
     - Result color.
   * - ``timebase``
     - in
     - 16
     - The chip's time base. It must advance by zero or one per ``clk`` cycle, and wraps from 65535 to 0.

Color codes are 0 green, 1 yellow and 2 red.
Up to release 1.3 a color-aware meter takes an input color of 3 as red, and a color-blind one meters it as green, as it does every input color.
In release 1.4 an input color of 3 marks an exempt request (see "Release 1.4: exempt requests").
``res_color`` never shows 3, and is 0 whenever ``res_valid`` is low.

A request sampled at edge *n* with ``req_valid`` high gives ``res_valid`` high with its color in the cycle after edge *n* + 9, so it is sampled by the receiver at edge *n* + 10.
Results leave each lane in the order of its requests, one for each request, whatever the meters.
A lane never stalls and has no ready signal.

Each operation carries a time stamp, which is the value of ``timebase`` sampled at the same edge as the request.
For an operation that the block starts itself (a refresh or an AXI operation, below), it is the value of ``timebase`` sampled at the edge that found ``req_valid`` low on that lane.

Scan ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional mode. It also opens every clock gate.
   * - ``scan_in``
     - in
     - 8
     - Serial input of chains 0 to 7.
   * - ``scan_out``
     - out
     - 8
     - Serial output of chains 0 to 7. Driven low in the RTL, and by the chains once they are stitched.

In shift mode both clocks run at 100 MHz.

Meter operations
----------------

A lane applies its operations to its 128 meters one at a time, in a single order (the lane order).
A request enters the lane order at its sampling edge.
The lane fills every cycle in which ``req_valid`` is low with at most one operation of its own, so these take places in the same order.
Every operation sees the result of every operation before it in the lane order, whatever the distance between them.
In particular, requests to one meter on consecutive cycles are metered exactly as if they were far apart.

.. list-table::
   :header-rows: 1

   * - Operation
     - Source
     - Effect on a configured meter
     - Effect on an unconfigured meter
   * - Request
     - lane port
     - Refill, clamp, compare, decrement, result color
     - Result color red (2), whatever the input color and the color-aware bit left in the configuration memory; the meter is unchanged. Release 1.0 returned the input color (3 as red)
   * - Refresh
     - refresh sweep
     - Refill and clamp, as a request of zero length with no result
     - Not issued
   * - Configuration write
     - AXI
     - New configuration; both buckets full at the new burst sizes; last update time set to the time stamp
     - The same, and the meter becomes configured
   * - State read
     - AXI
     - Refill and clamp as a refresh; returns the refreshed state
     - Returns zero; the meter is unchanged

Each lane keeps a configured flag for each meter.
A core reset clears every flag, and a configuration write sets its meter's flag.
Neither reset changes the memories, so software must write every configuration again after a core reset.

Lane idle cycles
~~~~~~~~~~~~~~~~

An idle cycle of a lane is one whose edge samples ``req_valid`` low.
A waiting AXI operation and the refresh sweep share the idle cycles.
A waiting AXI operation takes an idle cycle if the sweep took the lane's previous one, or if none has been taken since the core reset. Otherwise the sweep takes it.
The sweep visits meters 0 to 127 in turn, one at each idle cycle that it takes, and issues a refresh only to a configured meter.
A core reset returns it to meter 0: the first idle cycle that the sweep takes from F on visits meter 0, an idle cycle at F included, and the *k*-th visits meter *k* mod 128.
Its place is therefore the lane's idle cycles from F on, less those that AXI operations took, modulo 128.

The sweep takes at least every second idle cycle, so every configured meter is refreshed at least once in any 256 idle cycles of its lane, whatever the AXI load.
With at least one idle cycle in every 64 cycles, that is within 2^14 cycles. The time base advances at most once per cycle, so every configured meter is refreshed within 2^15 ticks, well inside the time-base wrap of 2^16 ticks.
A meter that goes 2^16 ticks or more without any operation (no idle cycles on its lane and no requests to it) loses the refill of whole wraps, because elapsed time is counted modulo the wrap.
It then holds fewer tokens than it should, so it can mark packets down, never up.

An AXI operation waits for an idle cycle of its lane.
On a lane that receives a request in every cycle, an AXI operation waits until the port leaves a gap.

AXI4-Lite slave
---------------

The slave is clocked by ``axi_clk``. It has one outstanding write and one outstanding read.
It takes AW and W together: ``s_axi_awready`` and ``s_axi_wready`` rise together, in the cycle after the first ``axi_clk`` edge that sees both valids high with no write owed.
That edge is at the earliest the one after the previous write's B handshake.
``s_axi_arready`` rises in the same way for a read.
A transfer of one direction is taken while one of the other direction waits.
A response that needs no lane operation (a lower-half configuration write, an upper-half state read, and every SLVERR and DECERR) is raised at the handshake edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
   * - ``s_axi_awaddr``
     - in
     - 16
   * - ``s_axi_awprot``
     - in
     - 3
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
   * - ``s_axi_wdata``
     - in
     - 32
   * - ``s_axi_wstrb``
     - in
     - 4
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
   * - ``s_axi_bresp``
     - out
     - 2
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
   * - ``s_axi_araddr``
     - in
     - 16
   * - ``s_axi_arprot``
     - in
     - 3
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
   * - ``s_axi_rdata``
     - out
     - 32
   * - ``s_axi_rresp``
     - out
     - 2

``s_axi_awprot`` and ``s_axi_arprot`` are not used.

Address map
~~~~~~~~~~~

Every address is a byte address of a 32-bit register, and bits 1 and 0 are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:14
     - Must be 0
   * - 13:11
     - Lane, 0 to ``NUM_LANES`` - 1
   * - 10
     - Word: 0 state, 1 configuration
   * - 9:3
     - Meter
   * - 2
     - Half: 0 lower (word bits 31:0), 1 upper (word bits 63:32)

An address with bits 15:14 not zero, or with a lane of ``NUM_LANES`` or more, gets DECERR and has no effect.

Configuration word
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``cir_mant``
     - Committed rate mantissa
   * - 11:8
     - ``cir_exp``
     - Committed rate exponent
   * - 19:12
     - ``pir_mant``
     - Peak rate mantissa
   * - 23:20
     - ``pir_exp``
     - Peak rate exponent
   * - 31:24
     - ``cbs_mant``
     - Committed burst mantissa
   * - 35:32
     - ``cbs_exp``
     - Committed burst exponent
   * - 43:36
     - ``pbs_mant``
     - Peak burst mantissa
   * - 47:44
     - ``pbs_exp``
     - Peak burst exponent
   * - 51:48
     - ``gran``
     - Granularity exponent *g*
   * - 52
     - ``color_aware``
     - 1 for a color-aware meter, 0 for color-blind
   * - 63:53
     - reserved
     - Written as 0, ignored by the block

A rate is ``mant << exp`` tokens per granularity period of 2^g ticks. A burst size is ``mant << exp`` tokens.
A token is 2^g bytes.

State word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``tc``
     - Committed bucket, in tokens
   * - 47:24
     - ``tp``
     - Peak bucket, in tokens
   * - 63:48
     - ``last``
     - Time stamp of the last operation on the meter

Writes
~~~~~~

A configuration word is written as two halves.
A write of the lower half stores its data in a holding register of the slave and answers OKAY at once.
A write of the upper half sends the word, made of its own data and the holding register, to the lane as a configuration write of the addressed meter, and answers when the lane has taken it into its pipeline.
The holding register is shared by all addresses, so software writes the lower half and then the upper half of one word, with no other write between.

.. list-table::
   :header-rows: 1

   * - Write
     - Response
     - Effect
   * - Configuration, lower half, ``wstrb`` = 1111
     - OKAY
     - Holding register takes the data
   * - Configuration, upper half, ``wstrb`` = 1111
     - OKAY, after the lane takes the operation
     - Configuration write of the 64-bit word
   * - Configuration, ``wstrb`` not 1111
     - SLVERR
     - None
   * - State word, either half
     - SLVERR
     - None
   * - Outside the map
     - DECERR
     - None

Reads
~~~~~

A read of the lower half of a state word starts a state read in the lane, returns word bits 31:0, and stores word bits 63:32 in a read holding register.
A read of the upper half of a state word returns the read holding register without a lane operation.
The register holds the upper half from the most recent lower-half state read answered OKAY, of any lane and meter. No other read changes it.
The read holding register is 0 after either reset.

``s_axi_rdata`` is 0 after an AXI reset and takes a new value only when a response is raised on ``s_axi_rvalid``.
While ``s_axi_rvalid`` is low it holds the data of the last response, which is 0 after an error response.
A core reset does not change it, other than by the SLVERR response to a read that it cuts.

.. list-table::
   :header-rows: 1

   * - Read
     - Response
     - Data
   * - State, lower half
     - OKAY
     - Word bits 31:0 of the refreshed state
   * - State, upper half
     - OKAY
     - Read holding register
   * - Configuration, either half
     - SLVERR
     - 0
   * - Outside the map
     - DECERR
     - 0

The ``last`` field of a state word is the time stamp of the state read itself.
Because the time base advances at most one per cycle, a reader that also drives the time base can place the read exactly in the lane order.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Requests to one meter on consecutive cycles, or at any distance
     - Exactly as in lane order; each sees all tokens taken by those before it
   * - Two lanes, same meter index
     - Independent: each lane has its own meters
   * - Refresh and a request to one meter
     - The refresh changes no later result, because refills of whole granularity periods add exactly and the clamp is applied to a sum
   * - Configuration write and requests to its meter
     - Requests sampled before the operation entered the lane use the old configuration and state; those after it use the new configuration, starting from full buckets. A request sampled between the write's acceptance on AW and W and its response may be on either side, so the order is free. Every request sampled after the response has been seen uses the new configuration
   * - Configuration write to an unconfigured meter and requests to it
     - A request sampled before the write entered the lane sees the meter unconfigured, so it returns red (release 1.0: its input color) and leaves the meter unchanged. A request sampled after the write's response has been seen is metered with the new configuration, starting from full buckets. A request sampled between the write's acceptance on AW and W and its response may see either, so the order is free
   * - Configuration write and a request that read the same configuration word one cycle earlier
     - The request uses the old configuration. The write never reaches the memory at the edge where an older request reads the word
   * - State read and requests to its meter
     - The read returns the state after every request with an earlier time stamp and before every later one. Requests with the same time stamp may be on either side, as their order against the read is given by the cycle in which the read entered the lane
   * - State read and a configuration write of one meter
     - The write's response comes when it has entered the lane, so a read issued after that response returns the new state. A read issued while the write is outstanding may return the old or the new state
   * - AXI write and AXI read to different lanes
     - Independent, and either may complete first
   * - AXI operations and the refresh sweep on one lane
     - They share the idle cycles as given in "Lane idle cycles"

Resets
------

Core reset (``rst_n`` low)
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The result loaded at E is still given. Every later result of a request sampled before F is dropped, so ``res_valid`` is low from edge E + 1 until the result of the first request sampled at F or later.
- Every configured flag is cleared. The memories keep their contents.
- The AXI slave sees the core reset at every ``axi_clk`` edge after E, up to and including F.
  Every response that it raises at those edges is SLVERR (with zero data for a read), or DECERR for an address outside the map.
  This includes an operation that was waiting or in flight. Its configuration write may or may not have reached the lane, and if it did, the core reset cleared its configured flag.
  The slave takes a transfer at the first of those edges only if its readies were already high, and it takes none at a later one.
  The readies are first sampled high again at the second ``axi_clk`` edge after F.
- The write holding register keeps its data.
- A request sampled at F is taken normally. Its meter is unconfigured unless a configuration write of that meter has entered the lane since, so the request returns red and changes nothing. Release 1.0 returned the input color (3 as red). The color-aware bit that the configuration memory still holds from before the reset has no effect on this result.

AXI reset (``axi_rst_n`` low)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The slave returns to idle. Any response that is owed is dropped, ``s_axi_bvalid`` and ``s_axi_rvalid`` fall, and both holding registers are cleared.
- An AXI operation that has not taken an idle cycle of its lane at or before A is cancelled.
- An operation already in a pipeline completes there, changing its meter as usual, but its reply is dropped.
- The slave holds ``s_axi_awready`` and ``s_axi_arready`` low until no operation remains on the core side, and then accepts transfers normally.
  It leaves this drain at the first ``axi_clk`` edge after B that finds no operation waiting or in flight on the core side.
  At the next ``axi_clk`` edge it raises the readies of a transfer whose valids are high, and it takes the transfer at the ``axi_clk`` edge after that.
  With the core side empty, the readies are first sampled high at the third ``axi_clk`` edge after B.
  When the last operation is a state read that took the idle cycle of edge *n*, and *n* + 9 is an ``axi_clk`` edge, the readies are low at every ``axi_clk`` edge up to *n* + 13.
  They are first sampled high at *n* + 15, or at the third ``axi_clk`` edge after B if that is later.
- Lanes keep metering throughout, and no result is changed or lost.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Both effects apply. When both resets end, the slave waits for the core side to be empty and the core reset to be released in the AXI domain before it raises its ready signals.

Power-up
~~~~~~~~

Both resets must be applied together at power-up. The memories then hold unknown values, which no output shows until a configuration write has initialized the meter.

Release 1.3: four lanes
-----------------------

Release 1.3 is built with ``NUM_LANES`` = 4.
The lane ports take the widths below, and every other port keeps the width given in the tables above.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width, five lanes (releases 1.0 to 1.2)
     - Width, four lanes (release 1.3)
   * - ``req_valid``
     - in
     - 5
     - 4
   * - ``req_meter``
     - in
     - 35
     - 28
   * - ``req_length``
     - in
     - 70
     - 56
   * - ``req_color``
     - in
     - 10
     - 8
   * - ``res_valid``
     - out
     - 5
     - 4
   * - ``res_color``
     - out
     - 10
     - 8

The address map keeps its three-bit lane field.
By the rule in "Address map", an access with a lane of 4 to 7 gets DECERR and has no effect.
This holds for reads and writes of either word and either half, and for a write with ``wstrb`` not 1111, which gets DECERR and not SLVERR.
A read answered with DECERR returns zero data.
In releases 1.0 to 1.2 the same holds for lanes 5 to 7.

Release 1.4: exempt requests
----------------------------

The chip's match stage marks in-band control and management packets with input color 3.
In release 1.4 such a request is exempt: it returns green (0) and takes no tokens from either bucket, whatever its meter's configuration.
Its latency, its slot and the meter's time stamp are those of any request, and the buckets are refilled and clamped as for a request that takes nothing.
Every other request is metered as in release 1.3, an unconfigured meter still returns red to it, and ``res_color`` is still 0 while ``res_valid`` is low.
Control traffic is so never marked down or dropped by the policer of user traffic, and never uses up the user's tokens.
Releases 1.0 to 1.2, the five-lane releases, keep release 1.1's rule (release 1.0's for an unconfigured meter).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Request with input color 3
     - Release 1.0
     - Releases 1.1 to 1.3
     - Release 1.4
   * - Color-aware meter
     - Metered as a red input: red, no tokens taken
     - Metered as a red input: red, no tokens taken
     - Exempt: green, no tokens taken
   * - Color-blind meter
     - Metered as green: green, yellow or red by the buckets, tokens taken as for a green input
     - Metered as green: green, yellow or red by the buckets, tokens taken as for a green input
     - Exempt: green, no tokens taken
   * - Unconfigured meter
     - Red, meter unchanged
     - Red, meter unchanged
     - Green, meter unchanged
   * - At a meter whose configuration write is in flight
     - By the rows above, for the meter as it was before the write (unconfigured, or its old word) or as the write leaves it, either of which a request sampled between the write's acceptance and its response may see
     - As for release 1.0
     - Green on either side of the write, with nothing taken from the old buckets or from the new full ones
   * - In the first cycle after a core reset ends
     - Red (the meter is unconfigured)
     - Red (the meter is unconfigured)
     - Green, meter unchanged
   * - Followed on the next cycle by a request to the same meter
     - The next request sees the buckets that the first one left
     - The next request sees the buckets that the first one left
     - The next request sees the buckets as the exempt one found them, refilled and clamped to its time stamp, with nothing taken

The rules of "Requests that meet" hold for exempt requests unchanged.
In particular, a configuration write's order against a request sampled between its acceptance and its response stays free, but an exempt request gives green and takes nothing on either side, so its result does not show that order.
A state read after exempt requests returns the buckets with no token taken by them.

