Integration notes
=================

Welland-TF is a hard block with its own power grid, eight SRAMs and two clock
domains. This page gives what the chip around it must provide. Ports,
formats and registers are in ``interface.rst``.

Upstream order of hits and seeds
--------------------------------

The segment finder sends, for each event, a header word, then the event's
hits, then the event's seeds. Events alternate in parity, so one half of the
hit memory fills while the other is fitted. Two rules keep every hit and every
seed:

- The last hit of an event must come no later than the cycle of its first
  seed. A hit after that cycle finds its half busy and is dropped.
- The header of the next event of the same parity must come at least 107
  cycles after the last seed of the previous event of that parity. An earlier
  header waits, its event's hits are dropped, and seeds of its parity are
  rejected until it has cleared the half.

Seeds must be at least 96 cycles apart. A seed inside that interval is
rejected and gets no track. Every accepted seed gives exactly one track 128
cycles later, so the global-trigger link can count on a fixed slot.

Configuration
-------------

The block works from its reset values. Software changes the configuration
only while no seed is in flight, for example between runs, because a fit in
progress may use either value at each stage. The counters saturate at 65535
and clear on a write.

Clocks and resets
-----------------

``trig_clk`` (83.3 MHz) and ``fab_clk`` (50 MHz) are asynchronous to each
other. In shift mode both run at 20 MHz. Each reset is asserted
asynchronously and must be held low for at least 100 ns. The AHB-Lite master
must be held in reset with ``fab_rst_n``. While ``trig_rst_n`` is low the
block answers every AHB-Lite access with ERROR and ignores hits and seeds.

Test
----

``scan_mode`` and ``scan_en`` are 0 in functional operation. In shift mode
both are 1, the clock gates are transparent and the asynchronous resets are
held inactive. Chain 0 is clocked by ``fab_clk`` and chains 1 to 7 by
``trig_clk``, so the tester pulses both clocks while shifting.

Physical
--------

Hits, seeds, ``trig_clk`` and ``trig_rst_n`` enter on the west edge, tracks
leave on the east edge, and the AHB-Lite bus, ``fab_clk``, ``fab_rst_n`` and
the scan ports are on the north edge. The south edge has no pins. Signals use
met1 to met4. The block's supply pins are its met5 straps (``VDD``, ``VSS``),
which the chip's grid joins from above. The static drop inside the block is
held within 2.5% of the supply, which is the block's share of the chip's
budget.

Hand-off views
--------------

``make gds views`` writes the block's views into ``build/final``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``welland_tf.gds``
     - layout with the standard cells and SRAMs merged in
   * - ``welland_tf.lef``
     - abstract, with pins on met2 and met3 and obstructions on met1 to met4
   * - ``welland_tf.v``
     - final netlist, without fill and tap cells
   * - ``welland_tf.def``, ``welland_tf.spef``
     - routed database and its parasitics, extracted with the kit's rules
   * - ``welland_tf_func.sdc``, ``welland_tf_shift.sdc``
     - the constraints of each mode, with propagated clocks
   * - ``welland_tf_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``, ``_ff_n40C_1v95.lib``
     - timing models, each written in a session with that corner alone

The timing models are written from the functional constraints, which
include the driving cell on every input; a chip that times the block with
its own drivers counts that cell twice.

The scan chains hold 82 flops (chain 0) and 1,076 flops (chains 1 to 7).
