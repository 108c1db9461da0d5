eco-4: the production ECO stage on resize-3's final database, to global routing
===============================================================================

The stage (``flow/eco.tcl`` at commit a12672c, which keeps the old guides of
the nets it routes again) was run with ``ECO_STOP=groute`` on resize-3's
final database, in a build folder of its own, on three threads, with
sign-off's parasitics of that database for each corner (the files of the
``--only`` run on it). That base is not signed off: setup at ss misses by
4.409 ns on nets that resize-3's incremental global route detoured. So the
figures say what the production change costs on the present outline and
whether the guide restoration works on its rerouted nets; they are not the
production stepping. Detailed routing, antenna rounds, fill, views and
sign-off of the ECO were not run.

With 60 ps of hold uncertainty and the 1.0 ns slew limit:

::

    eco before, slow: setup wns -4.408 ns, tns -311.913 ns; hold wns 0.219 ns, tns 0.000 ns; 12661 pins over the slew limit
    eco before, typical: setup wns 3.291 ns, tns 0.000 ns; hold wns 0.065 ns, tns 0.000 ns; 35 pins over the slew limit
    eco before, fast: setup wns 3.981 ns, tns 0.000 ns; hold wns 0.018 ns, tns 0.000 ns; 18 pins over the slew limit
    [INFO RSZ-0034] Found 3065 slew violations.
    [INFO RSZ-0036] Found 16 capacitance violations.
    [INFO RSZ-0039] Resized 2729 instances.
    [INFO RSZ-0038] Inserted 589 buffers in 1402 nets.
    eco: slew round 1, 504 pins over the slew or capacitance limit
    eco: slew round 2, 168 pins over the slew or capacitance limit
    eco: slew round 3, 97 pins over the slew or capacitance limit
    [INFO RSZ-0032] Inserted 6 hold buffers.
    eco after, slow: setup wns -1.624 ns, tns -129.383 ns; hold wns 0.275 ns, tns 0.000 ns; 89 pins over the slew limit
    eco after, typical: setup wns 3.305 ns, tns 0.000 ns; hold wns 0.114 ns, tns 0.000 ns; 3 pins over the slew limit
    eco after, fast: setup wns 3.990 ns, tns 0.000 ns; hold wns 0.051 ns, tns 0.000 ns; 3 pins over the slew limit
    eco: 641 cells added, 2732 resized, 1409 moved, 0 removed, of 139786 in the base
    eco: 7336 nets to route again
    eco: old guides put back on 6344 of the 6695 nets routed again
    eco: PASS hold buffer area: 0.10% of cell area (81 buffers, 811 of 792579 um2, limit below 8.0%)

The incremental global route itself, before the old guides went back,
overflowed by 33,194 (met1 12,277, met2 10,534, met3 7,301, met4 3,082), on
the capacity left beside the kept routes of every other net. The old guides
then went back on 6,344 of the 6,695 rerouted nets that had guides before
the change; the 641 new cells' nets and the other 351 keep the new guides.

What it decided:

- 641 new cells (0.46% of 139,786) and 1,409 moved cells (1.01%) stay within
  the 3% and 2% bounds on this outline, as on repair-5 (eco-2, eco-3).
- Setup at ss rose from -4.408 ns to -1.624 ns: the slew repair buffered
  some of the detoured nets. On a base that meets setup the stage repairs
  setup only where the change leaves it below zero and below the base's.
- 89 pins stay over 1.0 ns at ss on placement estimates of the changed nets
  and extracted parasitics of the others, against 7 on repair-5: the
  detoured nets of this base carry most of them.
- Whether the overflow that the restored guides leave resolves in detailed
  routing was not run.
