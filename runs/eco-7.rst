eco-7: the production ECO with the clock wires kept, on route-11's final database, to global routing
=====================================================================================================

The stage (``flow/eco.tcl``, commit fc57385, ``ECO_REROUTE = keep_clock``)
was run with ``ECO_STOP=groute`` in a build folder of its own, on three
threads, on route-11's final database (``build/final_route``) with the
parasitics that sign-off extracted from it (``signoff run --only
parasitics``), 60 ps of hold uncertainty and the 1.0 ns slew limit
(``constraints/eco.sdc``). route-11 is not a signed-off base: it has not
been through the sizing stage, and it misses setup at ss by 1.052 ns on
those parasitics. The run shows what the production change does on this
die with the clock wires kept; it is not the production stepping. The
stage took 536 s.

::

    eco: 774 clock tree nets keep their wires (774 marked CLOCK)
    eco before, slow: setup wns -1.052 ns, tns -28.514 ns; hold wns -0.022 ns, tns -0.038 ns; 12526 pins over the slew limit
    eco before, typical: setup wns 3.321 ns, tns 0.000 ns; hold wns -0.055 ns, tns -0.093 ns; 5 pins over the slew limit
    eco before, fast: setup wns 4.008 ns, tns 0.000 ns; hold wns -0.054 ns, tns -0.181 ns; 0 pins over the slew limit
    eco: slew round 1, 1756 drivers upsized
    eco: 286 cells on clock nets set back to their base size after the slew repair
    eco: 142 nets buffered again
    eco: 202 slew buffers added
    eco after, slow: setup wns -0.809 ns, tns -28.653 ns; hold wns 0.241 ns, tns 0.000 ns; 2895 pins over the slew limit
    eco after, typical: setup wns 3.335 ns, tns 0.000 ns; hold wns 0.113 ns, tns 0.000 ns; 0 pins over the slew limit
    eco after, fast: setup wns 4.016 ns, tns 0.000 ns; hold wns 0.050 ns, tns 0.000 ns; 0 pins over the slew limit
    eco: 528 cells added, 1536 resized, 804 moved, 0 removed, of 138039 in the base
    eco: 4404 nets to route again (0 of them only for wires over changed cells)
    eco: old guides put back on 3766 of the 3876 nets routed again
    eco: 774 clock nets, wires unchanged after global routing
    eco: 191 clock nets with li1 or met1 wires or vias within 0.2 um of a changed cell: ...
    eco: PASS hold buffer area: 0.17% of cell area (136 buffers, 1361 of 786792 um2, limit below 8.0%)

The cells on clock nets that the slew repair upsized are the flops that
drive the slowest nets: with the clock wires kept, each goes back to its
base size, since a flop of another size puts its clock pin elsewhere, and
its net gets a buf_16 beside it instead (202 slew buffers). "Pins over the
slew limit" after the repair count against the 0.9 ns target; the worst
reads 1.00 ns in the two-decimal report (211 pins), so whether any is
over 1.0 ns is not known from this run. The 528 new cells are 0.38% of
the 138,039 instances and the 804 moved cells 0.58%, within the 3% and 2%
bounds. Setup at ss reads -0.809 ns against the base's -1.052 ns: the stage
mends setup only where the change makes it worse (``ECO_SETUP =
worse``), and a signed-off base meets it. The clock wires compared equal to the
record after the incremental global route, whose final congestion report
read 1,303 overflow before the old guides went back.

Pin access among the kept clock wires
-------------------------------------

A probe script outside the flow read the stage's ``eco_groute.odb``, set
the 774 clock nets' wires FIXED, removed every other net's wires (as the
stage's detailed route does) and ran ``detailed_route -droute_end_iter 0``
on three threads. Pin access completed with no DRT-1231, where an earlier
probe that routed only 90 nets among every other kept wire had stopped on
it. The first pass (0th iteration) ended with 121,607 markers in 62
minutes, against 118,552 in the first pass of the sizing stage's route of
the same die; the later passes were not run.
