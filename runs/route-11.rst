route-11: the chain to detailed routing rebuilt on the RTL of 801f204
====================================================================

``make route`` at commit 801f204 in a checkout whose ``build/`` was empty:
synthesis, floorplan, pins, scan replacement, taps, power grid, placement,
clock trees, global routing and detailed routing, on four threads and on 12
for the detailed route. 801f204 changed the AHB-Lite slave so that its
three bus-state flops take ``fab_rst_n`` without the reset synchronizer, so
every stage was built again. CI and three other runs of up to four threads
shared the machine during placement, the clock trees and the first hour of
the detailed route. Each stage's elapsed time, from its log:

::

    stage              route-11      route-10
    synthesis             169 s         149 s
    floorplan to grid      23 s          22 s   (five stages)
    placement           1,217 s       1,044 s
    clock trees           453 s         402 s
    global routing      1,286 s       1,248 s   (with its repair and antenna repair)
    detailed routing   10,526 s       6,589 s
                       3 h 50 min    2 h 35 min from the first step to the routed database

The figures of each stage, from the flow's own timer (setup at ss with 5%
OCV and 0.36 ns, hold at 40 ps):

::

    stage            route-11                                 route-10
    placement        setup -0.020 ns at ss                    +0.023 ns
    clock trees      setup -0.030 ns; hold +0.319, +0.156,    +0.059 ns; +0.195, +0.116,
                     +0.055 ns (ss, tt, ff)                   +0.062 ns
    global routing   no overflow, met1 at 63.07%; setup       no overflow, met1 at 63.34%;
                     -0.609 ns, TNS -4.195 ns; hold -0.082,   setup -0.413 ns, TNS -2.727 ns
                     -0.120, -0.142 ns on its estimates
    detailed route   118,516 / 89,207 / 85,670 / 31,106       117,207 / 88,485 / 84,250 /
                     markers after passes 0 to 3; 54 after    29,271; none after pass 21
                     pass 16, 138 after pass 17, none after
                     pass 22

Wire lengths: met1 1,718,215 um, met2 1,384,965, met3 1,217,116, met4
266,954 (4,587,251 um in all, 830,534 vias), within 1% of route-10's on
each layer. The scan chains hold 82 flops (chain 0) and 1,200 or 1,201
(chains 1 to 7), as before.

Passes 8 to 16 of the detailed route took about ten minutes each, and the
machine's load was about 1.2 during pass 12, with nothing else running: the
router spent most of those passes on one thread. The route's extra length
against route-10 lies in those passes, not in the runs beside it.

What it decided
---------------

- The chain of the new RTL reaches a routed database without a marker, so
  the sizing stage reads it next.
- Hold misses on the global routes' estimates at every corner, by up to
  0.142 ns at ff, and the sizing stage had no hold repair. It now repairs
  hold with buffers at every corner on sign-off's parasitics
  (commit 9bd5573), so that a miss on the routed database does not wait
  for the mend.

Not run: sign-off on this database, beyond the extraction that the sizing
stage reads.
