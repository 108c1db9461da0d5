eco-5 and eco-6: the production ECO with slew repaired by sizing, on the mend's final database, to global routing
==================================================================================================================

The stage (``flow/eco.tcl``) was run with ``ECO_STOP=groute`` on the
mend's final database (``build/final`` of signoff-5), in a build folder of
its own, on three threads, with signoff-5's parasitics of that database for
each corner, 60 ps of hold uncertainty and the 1.0 ns slew limit
(``constraints/eco.sdc``). That base misses sign-off's ``electrical`` check
(35 pins over 1.5 ns), so the figures say what the production change costs
and how far the repair gets on estimates; they are not the production
stepping. Detailed routing, antenna rounds, fill, views and sign-off of the
ECO were not run.

Both runs repair slew without ``repair_design`` (``ECO_SLEW_REPAIR =
upsize``): the driver of each net over 0.9 ns takes the next larger size,
judged on the extracted wires that the net keeps, and a net over 1.0 ns
whose driver has no larger cell gets repeaters at most 300 um apart
(``rsz::repair_net_cmd``, without buf_1, buf_2, clkbuf_1, clkbuf_2 or delay
cells). Setup is repaired only where the change leaves it below the base's
(``ECO_SETUP = worse``).

eco-5 (stage code of commit 091f37d)
------------------------------------

::

    ecoprobe before, slow: setup wns 0.002 ns, tns 0.000 ns; hold wns 0.288 ns, tns 0.000 ns; 12809 pins over the slew limit
    ecoprobe before, typical: setup wns 3.371 ns, tns 0.000 ns; hold wns 0.091 ns, tns 0.000 ns; 24 pins over the slew limit
    ecoprobe before, fast: setup wns 4.029 ns, tns 0.000 ns; hold wns 0.027 ns, tns 0.000 ns; 0 pins over the slew limit
    ecoprobe: slew round 1, 1680 drivers upsized
    ecoprobe: slew round 2, 88 drivers upsized
    ecoprobe: slew round 3, 9 drivers upsized
    ecoprobe: slew round 4, 0 drivers upsized
    ecoprobe: 133 nets buffered again
    [INFO RSZ-0032] Inserted 4 hold buffers.
    ecoprobe after, slow: setup wns 0.002 ns, tns 0.000 ns; hold wns 0.288 ns, tns 0.000 ns; 2211 pins over the slew limit
    ecoprobe after, typical: setup wns 3.385 ns, tns 0.000 ns; hold wns 0.119 ns, tns 0.000 ns; 0 pins over the slew limit
    ecoprobe after, fast: setup wns 4.036 ns, tns 0.000 ns; hold wns 0.053 ns, tns 0.000 ns; 0 pins over the slew limit
    ecoprobe: 252 cells added, 1748 resized, 915 moved, 0 removed, of 140410 in the base

"Pins over the slew limit" after the repair count against the 0.9 ns
target: 306 of the 2,211 are over 1.0 ns. They lie on 42 nets, read with
the run's database: 24 driven by an sdfxtp_4 (``rd_word`` registers beside
the SRAMs and crossbar registers, with up to 36 pins over the limit), 7 by
a nor2_8, 4 by an o21ai_4 and 3 by an sdfrbp_2, none with a larger cell.
The repeaters had taken the far branches, and the loads beside the driver
stayed on it.

eco-6 (commit e339310)
----------------------

The same, with each net still over 1.0 ns after its repeaters given a
buf_16 beside its driver that drives all of its loads, as the sizing stage
does (``buffer_slew_nets``, flow/sizes.tcl):

::

    eco: 42 slew buffers added
    eco after, slow: setup wns 0.002 ns, tns 0.000 ns; hold wns 0.288 ns, tns 0.000 ns; 1905 pins over the slew limit
    eco after, typical: setup wns 3.385 ns, tns 0.000 ns; hold wns 0.119 ns, tns 0.000 ns; 0 pins over the slew limit
    eco after, fast: setup wns 4.036 ns, tns 0.000 ns; hold wns 0.053 ns, tns 0.000 ns; 0 pins over the slew limit
    eco: 294 cells added, 1748 resized, 918 moved, 0 removed, of 140410 in the base
    eco: 4646 nets to route again (0 of them only for wires over changed cells)
    eco: old guides put back on 4165 of the 4352 nets routed again
    eco: PASS hold buffer area: 0.10% of cell area (81 buffers, 811 of 788860 um2, limit below 8.0%)

No pin is left over 1.0 ns at any corner on these parasitics; 1,905 pins
lie between 0.9 and 1.0 ns at ss, on nets whose drivers have no larger
cell (the last sizing round found none to upsize). The 294 new cells (248 repeaters, 42
slew buffers, 4 hold buffers) are 0.21% of the 140,410 instances and the
918 moved cells 0.65%, within the 3% and 2% bounds. The incremental global
route of the changed nets overflowed by 11,838 before the old guides went
back on 4,165 of the 4,352 rerouted nets that had them.

What it decided
---------------

- The production ECO repairs slew by sizing, repeaters and buffers beside
  the drivers (``ECO_SLEW_REPAIR = upsize``, target 0.9 ns, split at
  1.0 ns) instead of ``repair_design`` (eco-4: 641 cells added, 1,409
  moved, 89 pins over 1.0 ns left on placement estimates).
- Whether the nets of the new cells, judged on placement estimates, stay
  under 1.0 ns after detailed routing is not known until the stage is run
  to the end and signed off; it waits for a signed-off base.
