Integration notes
=================

Welland-TF is a hard block with its own power grid, eight SRAMs and two clock
domains. This page gives what the chip around it must provide, and what the
two steppings of the block hand over. Ports, formats and registers are in
``interface.rst``.

Two steppings
-------------

The block is handed over in two steppings, each built from the same RTL and
signed off against its own targets:

- the engineering stepping, the routed base, built by the flow from
  synthesis to GDS (``make gds views``, views in ``build/final``), signed off
  against ``signoff/welland_tf.toml``;
- the production stepping, a hold-and-slew ECO on the routed base database
  (``make eco eco-gds eco-views``, views in ``build/eco``), signed off against
  ``signoff/welland_tf_eco.toml``.

The ECO only adds and resizes cells. The changed nets get new global routes,
and every signal net is then routed again in detail along its global route,
except the nets of the two clock trees. These keep the base's wires and are
not routed again, and the ECO stage stops if any of them differs from the
base. The ports, pins, outline, SRAM placement, clock tree and logic are
those of the base, so the two steppings have the same LEF pins, the same
netlist function and the same clock structure.

Neither stepping is signed off yet. The engineering stepping's latest
whole sign-off run is signoff-9 (``runs/mend-4.rst``), on the final
database of the route (route-11), the sizing stage (resize-6) and the two
mend rounds (mend-3, mend-4) of the present RTL: routing, DRC, LVS,
antenna, setup (+0.102 ns at ss), hold (+0.052 ns at ff), slew, clocks,
IR drop, power and the other checks pass, and one SRAM output pin misses
its capacitance limit by 1.1 fF. The production stepping has been run to global
routing on route-11's final database only (eco-7, ``runs/eco-7.rst``),
with 528 new and 804 moved cells and the clock wires unchanged. The
figures that tell the two steppings apart are not yet measured.
The README's targets table and ``signoff/pending`` give the present state
of each.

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
asynchronously and held low for the minimum length given in the interface's
Resets section. The AHB-Lite master must be held in reset with
``fab_rst_n``. While ``trig_rst_n`` is low the block answers every
AHB-Lite access with ERROR and ignores hits and seeds.

Test
----

``scan_mode`` and ``scan_en`` are 0 in functional operation. In shift mode
both are 1, the clock gates are transparent and the asynchronous resets are
held inactive. Chain 0 is clocked by ``fab_clk`` and chains 1 to 7 by
``trig_clk``, so the tester pulses both clocks while shifting.

Pins
----

The die is 2507.64 x 1360.0 um (the outline was 1387.2 um tall in signoff-3
and in every layout before groute-23). Signal pins sit on met3 on the west and east
edges and on met2 on the north edge; the south edge has no pins. The pin
order along each edge is fixed by ``flow/pin_sides.tcl``, and the LEF of
either stepping gives every pin's place.

.. list-table::
   :header-rows: 1

   * - edge, layer
     - ports
   * - west, met3
     - ``trig_clk``, ``trig_rst_n``, ``hit_data[31:0]``, ``hit_valid``,
       ``seed_data[63:0]``, ``seed_valid`` (99 inputs)
   * - east, met3
     - ``track_data[95:0]``, ``track_valid`` (97 outputs)
   * - north, met2
     - ``fab_clk``, ``fab_rst_n``, ``ahb_haddr[11:0]``, ``ahb_hsel``,
       ``ahb_hready``, ``ahb_hsize[2:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hwdata[31:0]`` (55 inputs), ``ahb_hrdata[31:0]``,
       ``ahb_hreadyout``, ``ahb_hresp`` (34 outputs), ``scan_en``,
       ``scan_mode``, ``scan_in[7:0]`` (10 inputs), ``scan_out[7:0]`` (8
       outputs)
   * - met5 straps over the core
     - ``VDD``, ``VSS``

Timing views
------------

Each stepping hands over a Liberty model for each of ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, each written by ``write_timing_model`` in a
session with that corner's cell library alone, since with several corners
loaded the fast model takes the slow clock-to-output. The SRAM macro has a
typical Liberty model only (TT, 1.8 V, 25 C), which the flow and sign-off use
at every corner with a 10% derate, so every arc of the ss and ff models that
passes through an SRAM is an estimate, as are the block's setup and hold
figures that rest on them. Use them so:

- The models are of the functional mode (``func``), with both clocks
  propagated through the block's own trees. Shift mode is timed on the flat
  layout only, by sign-off, with the SDC ``welland_tf_shift.sdc``.
- Time the block at the chip's ss corner for setup and at every corner for
  hold, with the chip's own uncertainty and derates, since the models carry
  the block's insertion delay but no uncertainty.
- The clock arcs include each tree's insertion delay from the port: the
  chip's tree should arrive at ``trig_clk`` and ``fab_clk`` early by about
  the block's mean register latency. On the flow's extraction of signoff-9's
  build (the second mend round's final database), without derates, the
  ``trig_clk`` registers are reached 2.46 to 3.35 ns after the port at ss,
  1.42 to 1.91 ns at tt and 0.98 to 1.34 ns at ff, and the ``fab_clk``
  registers 0.86 to 0.94, 0.50 to 0.55 and 0.34 to 0.38 ns (own clock
  report).
- The models are written without the inputs' driving cell, so the chip's
  own drivers are counted once.
- The production stepping's models differ from the base's where the ECO
  added or resized cells, on paths that hold and slew repair touched, and
  by the small parasitic changes of the signal wires that it routed again.
  The clock trees keep the base's cells and wires, so their insertion
  delays change only through the coupling to those wires.

Power
-----

The supply nets are ``VDD`` and ``VSS``, joined from above on the block's
met5 straps. On the functional workload of the testbench at tt_025C_1v80,
sign-off (signoff-9) reads 111.3 mW; the breakdown by group (signoff-5,
on the previous RTL's layout, 111.8 mW in all) was 49.7 mW in the SRAMs,
19.9 mW in the clock network, 29.3 mW in the registers, 12.9 mW in the
other logic, and 0.08 mW of leakage. The static drop is 0.027% on ``VDD``
(0.486 mV) and 0.030% on ``VSS`` (0.544 mV) with ideal supplies on all
met5 straps, against the
block's budget of 2.5%; the chip's own grid and bumps come on top.

Rules for the integrator
------------------------

- Hold each reset low for its minimum length (interface, Resets), and the
  AHB-Lite master in reset with ``fab_rst_n``.
- Send no hit, header or seed in the first three ``trig_clk`` cycles after
  ``trig_rst_n`` rises, and expect ERROR for an access made in the first
  three ``fab_clk`` cycles after it, since the trigger side is still leaving
  reset then (interface, Resets).
- Send hits before the seeds of their event, headers of one parity at least
  107 cycles after that parity's last seed, and seeds at least 96 cycles
  apart.
- Write the configuration only while no seed is in flight; a write during a
  fit may take effect at any stage of that fit.
- Keep ``scan_mode`` and ``scan_en`` at 0 outside test.
- Route nothing over the block on met1 to met4; join the met5 straps from
  above.

Hand-off views
--------------

``make gds views`` writes the engineering stepping's views into
``build/final`` and ``make eco-gds eco-views`` the production stepping's
into ``build/eco``, with the same names:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``welland_tf.odb``, ``welland_tf.gds``
     - routed database, and the layout with the standard cells and SRAMs
       merged in
   * - ``welland_tf.lef``
     - abstract, with pins on met2 and met3 and obstructions on met1 to met4
   * - ``welland_tf.v``
     - final netlist, without fill and tap cells
   * - ``welland_tf.def``, ``welland_tf.spef``
     - routed DEF and its parasitics, extracted with the flow's rules
   * - ``welland_tf_func.sdc``, ``welland_tf_shift.sdc``
     - the constraints of each mode, with propagated clocks
   * - ``welland_tf_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``, ``_ff_n40C_1v95.lib``
     - timing models, each written in a session with that corner alone

The parasitics for each corner, extracted by the sign-off run with the kit's
rules (maximum RC at ss, minimum at ff, typical at tt), are written by
``signoff run`` into ``build/signoff/welland_tf/parasitics`` and
``build/signoff/welland_tf_eco/parasitics``.

Known limits and open items
---------------------------

Every row of ``signoff/pending`` is an open item of the block. The rows
hold the figures of signoff-9, on the second mend round's final database
of the present RTL:

- u_bank_6's SRAM output dout1[28] drives 28.65 fF against its 27.56 fF
  limit at ss (28.32 fF at tt), in both modes;
- the ``trig_clk`` tree reads 0.893 ns of skew and 2.459 to 3.352 ns of
  insertion at ss (own clock report), against the specification's 0.5 and
  3.0 ns, and one SRAM clock pin 0.176 ns of slew at tt on the flow's
  extraction, against 0.15 ns; sign-off's own clock checks pass on it;
- the production stepping is not built on a signed-off base, and neither
  stepping is released.
