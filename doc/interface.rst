Welland-TF interface
====================

This document gives everything that can be seen at the ports of ``welland_tf``
and in its registers. The arithmetic that turns seeds and hits into tracks is
in the specification (``specification.rst``), and the Python reference model
in ``model/`` follows both documents bit for bit.

Cycle numbers count rising edges of ``trig_clk``. A word "in cycle c" is
driven on the port during cycle c and sampled by the block at the rising edge
that ends cycle c.

Ports
-----

Every input is driven by sky130_fd_sc_hd__buf_4 and every output drives 20 fF.
Hit, seed and track ports are registered next to their pins with no logic
between pin and register. The AHB-Lite outputs come straight from registers.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - ``trig_clk``
     - in
     - 1
     -
     - west
     - trigger clock, 83.3 MHz
   * - ``trig_rst_n``
     - in
     - 1
     - async
     - west
     - trigger-domain reset, active low
   * - ``hit_valid``
     - in
     - 1
     - trig_clk
     - west
     - qualifies ``hit_data``
   * - ``hit_data``
     - in
     - 32
     - trig_clk
     - west
     - hit or event header word
   * - ``seed_valid``
     - in
     - 1
     - trig_clk
     - west
     - qualifies ``seed_data``
   * - ``seed_data``
     - in
     - 64
     - trig_clk
     - west
     - circle seed
   * - ``track_valid``
     - out
     - 1
     - trig_clk
     - east
     - qualifies ``track_data``
   * - ``track_data``
     - out
     - 96
     - trig_clk
     - east
     - fitted track
   * - ``fab_clk``
     - in
     - 1
     -
     - north
     - fabric clock, 50 MHz, asynchronous to ``trig_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - north
     - fabric-domain reset, active low
   * - ``ahb_hsel``
     - in
     - 1
     - fab_clk
     - north
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - fab_clk
     - north
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fab_clk
     - north
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fab_clk
     - north
     - write when 1
   * - ``ahb_hsize``
     - in
     - 3
     - fab_clk
     - north
     - transfer size, only 3'b010 is accepted
   * - ``ahb_hready``
     - in
     - 1
     - fab_clk
     - north
     - bus ready
   * - ``ahb_hwdata``
     - in
     - 32
     - fab_clk
     - north
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - fab_clk
     - north
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab_clk
     - north
     - transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - fab_clk
     - north
     - 1 for ERROR
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - both
     - north
     - test mode, holds resets inactive and clock gates transparent
   * - ``scan_in``
     - in
     - 8
     - both
     - north
     - chain inputs, chain 0 on fab_clk, chains 1 to 7 on trig_clk
   * - ``scan_out``
     - out
     - 8
     - both
     - north
     - chain outputs, tied low until the chains are stitched

In functional operation ``scan_en`` and ``scan_mode`` must be held at 0.

Hit word
--------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31
     - parity
     - event parity
   * - 30:25
     - layer
     - chamber layer code, 63 marks an event header
   * - 24:15
     - wire
     - wire number within the quadrant
   * - 14:3
     - drift
     - drift time, in azimuth units times 16
   * - 2
     - side
     - 1 when the track passed on the side of increasing azimuth
   * - 1:0
     -
     - ignored

A header word has layer 63 and the parity of the event that it opens. Its
other bits are ignored. The segment finder sends a header for every event,
also for an event without hits, ahead of the event's hits.

Seed word
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63
     - parity
     - event parity
   * - 62
     - charge
     - 1 when the azimuth decreases along the track
   * - 61:50
     - curvature
     - unsigned curvature at the first turn
   * - 49:34
     - phi0
     - azimuth at the origin, 65536 units to the quadrant
   * - 33:22
     - tag
     - seed tag, returned with the track
   * - 21:0
     -
     - ignored

Track word
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 95
     - no_fit
     - no pass gave a valid lane, the track carries the seed's circle
   * - 94
     - abandoned
     - a pass was abandoned at the read deadline
   * - 93
     - incomplete
     - hits of the seed's event were dropped because its half was busy
   * - 92:91
     - passes
     - number of the pass whose result the track carries, 0 with no_fit
   * - 90:88
     - turn
     - winning turn number, 0 with no_fit
   * - 87:84
     - hits
     - hits in the winning lane, 0 with no_fit
   * - 83:72
     - curvature
     - curvature of the winning turn, the seed's with no_fit
   * - 71:56
     - phi0
     - the seed's phi0
   * - 55:46
     - z0
     - signed, z units, 0 with no_fit
   * - 45:34
     - tan_lambda
     - signed, 1024 units to 1, 0 with no_fit
   * - 33:18
     - chi2
     - chi-square per degree of freedom, z units squared, 0 with no_fit
   * - 17:12
     - lanes
     - valid lanes of the reported pass, lane n at bit 12 + n, 0 with no_fit
   * - 11:0
     - tag
     - the seed's tag

A track leaves in cycle c + 128 for every seed accepted in cycle c, and for no
other seed.

Register map
------------

Registers are 32 bits wide and live in the ``trig_clk`` domain. Every access
must be a word access (``ahb_hsize`` 3'b010) to a word address. Bits not named
read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5746_01NN
     - NN is the lane count
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_0003
     - [0] ingest enable, [1] fit enable
   * - 0x008
     - WINDOW
     - RW
     - 0x0020_0100
     - [9:0] z gate of the first pass, [25:16] z gate of a refit
   * - 0x00C
     - PRIOR
     - RW
     - 0x0004_0000
     - [9:0] prior z0 (signed), [19:16] prior weight
   * - 0x010
     - SLOPE
     - RW
     - 0x0000_0000
     - [11:0] tan(lambda) assumed by the first pass (signed, 1024 to 1)
   * - 0x014
     - DRIFT
     - RW
     - 0x0000_0040
     - [11:0] drift time below which a hit has weight 1, else 2
   * - 0x018
     - PASS1_LIMIT
     - RW
     - 0x0000_0040
     - [15:0] largest chi2 with which a lane other than lane 0 wins the first pass
   * - 0x040 + 4k
     - LAYER_MAP k (k = 0 to 7)
     - RW
     - 0x0040_0108 + k
     - [5:0] layer code of stereo layer k, [8] enable, [23:16] wire pitch
   * - 0x060 + 4k
     - LAYER_GEOM k (k = 0 to 7)
     - RW
     - see below
     - [9:0] radius, [23:16] stereo factor (signed), [31:24] azimuth shift per z (signed)
   * - 0x080 + 4i
     - ELOSS i (i = 0 to 31)
     - RW
     - see below
     - [7:0] curvature increase per turn
   * - 0x100
     - DROP_LAYER
     - RO, write clears
     - 0
     - [15:0] hits dropped for a layer that is not an enabled stereo layer
   * - 0x104
     - DROP_FULL
     - RO, write clears
     - 0
     - [15:0] hits dropped as the third in one bin and layer
   * - 0x108
     - DROP_BUSY
     - RO, write clears
     - 0
     - [15:0] hits dropped because their half was busy
   * - 0x10C
     - SEED_REJECT
     - RO, write clears
     - 0
     - [15:0] seeds rejected
   * - 0x110
     - SEED_ACCEPT
     - RO, write clears
     - 0
     - [15:0] seeds accepted
   * - 0x114
     - TRACKS
     - RO, write clears
     - 0
     - [15:0] tracks sent
   * - 0x118
     - ABANDONED
     - RO, write clears
     - 0
     - [15:0] passes abandoned at the read deadline

LAYER_GEOM k resets to radius 120 + 40k, stereo factor 32 for even k and -32
for odd k, and azimuth shift 32 for even k and -32 for odd k. ELOSS i resets
to 2 + i/4 (integer division). Counters saturate at 0xFFFF.

Any other address, a size other than a word, or an address that is not a
multiple of four gives an ERROR response. A write to ID gives ERROR. Writes to
RO counters clear them and respond OKAY.

AHB-Lite transfers
------------------

A NONSEQ or SEQ transfer with ``ahb_hsel`` and ``ahb_hready`` high is taken
in its address phase. Its data phase holds ``ahb_hreadyout`` low while the
access crosses into the ``trig_clk`` domain and back, so every access to a
register inserts wait states. IDLE and BUSY transfers get a zero-wait OKAY.
An ERROR response is two cycles long: ``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high. Read data is valid in the cycle that
``ahb_hreadyout`` rises with OKAY.

A register write takes effect in the ``trig_clk`` cycle in which the trigger
side performs it. A read returns the value of that cycle.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two hits in one bin and stereo layer of one event
     - both are stored, the first at hit index 0, the second at index 1
   * - a third hit in one bin and stereo layer
     - dropped, DROP_FULL counts
   * - a hit whose layer is no enabled stereo layer
     - dropped, DROP_LAYER counts; header words are never counted
   * - a hit while ingest is disabled
     - ignored and not counted
   * - a seed less than 96 cycles after the last accepted seed
     - rejected, SEED_REJECT counts, no track
   * - a seed while fit is disabled, or while a clear of its half waits
     - rejected, SEED_REJECT counts, no track
   * - lanes that need bins more than one window apart (bank conflict)
     - the slot takes one more read cycle for each further window
   * - a pass whose reads would run past the read deadline
     - abandoned, ABANDONED counts, the track carries the last pass that gave a valid lane and the abandoned flag
   * - a header while its half is busy
     - the clear waits until the half is not busy; hits of that parity are dropped and counted meanwhile
   * - a hit of a busy half
     - dropped, DROP_BUSY counts, and the hit sets the incomplete flag of its event (the event in the half, or the next one when its header waits), which a track carries when it is set at the end of the track's cycle A + 106
   * - a hit in the cycle in which a waiting clear of its half takes effect
     - the clear takes effect first, so the hit is stored in the cleared half
   * - a counter increment in the cycle of a write that clears it
     - the clear wins, the increment is lost
   * - a counter read while it counts
     - returns the value before that cycle's increment
   * - a configuration write while a seed is in flight
     - the fit of that seed may use either value at each stage; program the block while no seed is in flight
   * - a configuration write while hits arrive
     - each hit uses either the old or the new values throughout
   * - an AHB-Lite access while ``trig_rst_n`` is low, or within its release
     - ERROR
   * - ``trig_rst_n`` falls during an access
     - the access ends with ERROR, or with OKAY when the trigger side had already performed it; a write is then done exactly once
   * - ``fab_rst_n`` falls during an access
     - the response is lost with the bus; a write that reached the trigger side is done exactly once
   * - the first access after either reset and its release (Resets)
     - performed normally, with its wait states
   * - hits and seeds while ``trig_rst_n`` is low or within its release
     - ignored and not counted

Resets
------

``trig_rst_n`` and ``fab_rst_n`` are asserted asynchronously and may rise at
any phase of either clock. Each must be held low for at least 100 ns, which
is 8.3 periods of ``trig_clk`` and 5 of ``fab_clk``. A reset of one domain
returns that domain to idle and leaves the other running.

``trig_rst_n`` is released through two flip-flop stages on each clock. Hits
and seeds sampled at the first two ``trig_clk`` edges after it rises are
ignored, and an access whose address phase is sampled at the first two
``fab_clk`` edges after it rises is answered with ERROR. In each case one
edge more is possible when the rise comes close to an edge. A trigger reset
drops every seed in flight without a track, clears the valid bits of both
halves, and returns every register and counter to its reset value.

The AHB-Lite master must be held in reset by ``fab_rst_n``, so that it is
idle at the first ``fab_clk`` edge after the rise. The slave's bus state
leaves reset with ``fab_rst_n`` itself, so an access whose address phase is
sampled at the second edge, the first that the master can make, is
performed with its wait states. A fabric reset leaves the configuration
registers and counters as they were.
