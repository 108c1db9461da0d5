place-20 to groute-23: outline for 46% and the trig_clk tree on global routes
=============================================================================

Commits 28d89b2 (outline), c291b08 (tree) and 4e81700 (trim in the global
routing stage), RTL 86bd32f, synthesized netlist of route-8 (103,896 cells).
Placement ran on two threads, the clock tree and global routing stages on
one to three. No detailed routing was run.

Outline
-------

The final database of the previous outline held 805,805 um2 of cells, 44.1%
of its free area. The core gives up ten rows (2475 x 1327.36 um, die
2507.64 x 1360.0 um, aspect 1.844), and the band is 444.3 um tall
(place-20, 1,258 s):

::

    ok   utilization            42.8% on the unrouted database (target 46%, 45% to 47% when routed), cells 752442 um2, free area 1758640 um2
    ok   band density           49.5% (at most 65%), band 444.3 um tall, 1060647 um2 free
    floorplan and scan targets met
    setup at ss_100C_1v60: wns 0.023 ns, tns 0.000 ns

The floorplan check passes on place-20 in full. At global route (groute-23)
it reads 45.4% (798,894 um2) and 52.2% in the band.

Clock tree
----------

cts-13 and groute-19 are the previous tree on place-20. On global routes it
read 2.601 to 3.484 ns at ss (0.883 ns of skew). The single root carried
0.49 pF at 0.74 ns of slew, and each of the four spines ran along a whole
half of the band with 0.38 to 0.40 pF. On groute-18's routes, gates with far
leaves had taken up to 0.8 ns with 0.7 ns of slew at their outputs, and the
trim, fitted to placement parasitics, had left the gated registers latest.

The new tree (cts-14, 435 s) has eight spines over two distance segments
per half, two root buffers, and a clkbuf_16 beside every far gate, and its
trim never passes the latest arrival. The global routing stage trims again
on its own parasitics. Its first version, on an earlier build of the tree
with one root, routed the changed nets incrementally and stopped in
repair_design (groute-20):

::

    [ERROR EST-0104] inconsistent parasitics state

groute-21 estimated the placement parasitics again and routed the whole die
again. The new route took one tap net, whose leaves lie in the column
channel east of bank 1 and in the north channel above it, to 0.76 pF at
1.5 ns of slew, and the root of the spines to 0.59 pF, which the offsets
did not hold:

::

    FAIL ss_100C_1v60 trig_clk insertion: 2.583 to 4.057 ns over 8420 sinks, limit 3.0 ns, global routes
    FAIL ss_100C_1v60 trig_clk skew: 1.474 ns, limit 0.5 ns

groute-23 routes only the changed nets after the trim, with the placement
estimate made again first. groute-22 is the same tree without the second
trim. Figures of ``scripts/clock_report.tcl`` without derates; on global
routes the parasitics are the stage's own estimate from its routes (a copy
of the script that calls ``estimate_parasitics -global_routing``):

.. list-table::
   :header-rows: 1

   * - figure
     - cts-13 / groute-19 (previous tree)
     - cts-14 / groute-22 (new tree)
     - groute-23 (new tree, second trim)
   * - ``trig_clk`` at ss, placement
     - 2.526 to 2.952 ns, 0.426 ns
     - 2.300 to 2.759 ns, 0.459 ns
     -
   * - ``trig_clk`` at ss, global routes
     - 2.601 to 3.484 ns, 0.883 ns
     - 2.286 to 2.965 ns, 0.679 ns
     - 2.338 to 2.879 ns, 0.541 ns
   * - ``trig_clk`` at tt, global routes
     - 1.513 to 1.981 ns, 0.468 ns
     - 1.325 to 1.682 ns, 0.356 ns
     - 1.327 to 1.697 ns, 0.370 ns
   * - ``trig_clk`` at ff, global routes
     - 1.023 to 1.355 ns, 0.332 ns
     - 0.905 to 1.177 ns, 0.272 ns
     - 0.906 to 1.189 ns, 0.283 ns
   * - SRAM clock pins at ss, global routes
     - 2.676 to 2.979 ns
     - 2.483 to 2.818 ns
     - 2.542 to 2.807 ns
   * - clock pins over 0.15 ns at tt, global routes
     - 15 (0.172 ns)
     - 24 (0.169 ns)
     - 2 (0.170 ns)
   * - ``fab_clk`` at ss, global routes
     - 0.825 to 0.930 ns, 0.104 ns
     - 0.819 to 0.925 ns, 0.106 ns
     - 0.823 to 0.929 ns, 0.106 ns
   * - setup at ss, global routes (flow, 5% OCV)
     - -0.576 ns, TNS -4.7 ns
     - -0.399 ns, TNS -4.0 ns
     - -0.413 ns, TNS -2.7 ns
   * - hold at ss, tt and ff, global routes
     - +0.105, +0.062, +0.028 ns
     - +0.290, +0.126, +0.042 ns
     - +0.264, +0.103, +0.021 ns

At the clock tree stage cts-14 read setup +0.059 ns at ss and hold
+0.062 ns at ff (cts-13: +0.050 and +0.054 ns). The worst clock pin slew at
tt is on the clk1 pin of bank 5's SRAM in every run.

Global routing of groute-23 ended without overflow; its first route used
63.34% of met1, 42.15% of met2, 49.81% of met3 and 16.78% of met4, and
groute-19 63.09%, 42.12%, 50.09% and 16.77%, against 58.94%, 39.63%, 45.80%
and 15.48% for groute-18 on the previous outline. Wire at the end of
groute-23: met1 1,693,046 um, met2 1,364,717 um, met3 1,111,845 um, met4
238,581 um.

Open
----

On global routes the tree misses the skew budget at ss by 0.041 ns and has
none of the 0.1 ns margin asked for detailed routing. The eleven earliest
leaf groups (2.338 to 2.427 ns) are all below the far gates' drivers, which
the trim cannot slow within its slew limits, and the latest (2.85 to
2.88 ns) are main-path registers below clkbuf_4 and clkbuf_8 taps. A delay
element ahead of each far gate would give the trim a knob there.

met1 carries 63% at global route, where the earlier band routes converged
near 60%, because the band is 27.6 um lower. Detailed routing of this
outline has not been run, so it is not known whether it converges. Hold at
ff is +0.021 ns at global route, below the stage's 0.05 ns margin after the
last electrical repair. Not run: detailed routing, the repair and sizing
stages, sign-off, and the clock report on extracted parasitics.
