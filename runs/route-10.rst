route-10: the chain to detailed routing rebuilt from an empty build
==================================================================

``make route`` at commit 4a63d12 in a checkout whose ``build/`` was empty:
synthesis, floorplan, pins, scan replacement, taps, power grid, placement,
clock trees, global routing and detailed routing, on four threads and on 12
for the detailed route. Each stage's elapsed time, from its log:

::

    synthesis            149 s
    floorplan to grid     22 s   (five stages)
    placement          1,044 s
    clock trees          402 s
    global routing     1,248 s   (with its repair and antenna repair)
    detailed routing   6,589 s
                       2 h 35 min from the first step to the routed database

Every figure that earlier records give for these stages came out the same:

::

    stage            this run                               earlier record
    placement        setup +0.023 ns at ss                  place-20: +0.023 ns
    clock trees      setup +0.059 / hold +0.195, +0.116,    cts-14: +0.059 ns
                     +0.062 ns (ss, tt, ff)
    global routing   no overflow, met1 at 63.34% of its     groute-23: no overflow,
                     adjusted capacity; setup -0.413 ns,    -0.413 ns, 925 diodes
                     TNS -2.727 ns; 925 diodes
    detailed route   117,207 / 88,485 / 84,250 / 29,271     route-9: the same, pass
                     markers after passes 0 to 3, none      for pass
                     after pass 21

The wire lengths of each layer equal route-9's to the micron (met1
1,728,564 um, met2 1,388,752, met3 1,195,450, met4 276,290). So the flow
rebuilds route-9 exactly from committed files at a pinned thread count,
and the repair stage that follows reads the same database as repair-6.

Clock arrivals on this database
-------------------------------

A probe listed the latest arrival of the rising edge at each trig_clk leaf
buffer's sinks at ss (derates taken out, as in the own clock report), on
the flow's extraction of route-10's final database:

::

    leaf buffer               sinks  latest   input arrival / slew   tap above
    clkbuf_leaf15360            12   3.077    2.548 / 0.611          clkbuf_tap15679 (clkbuf_4, 13 loads)
    u_cfg/clkbuf_leaf15486      14   3.067    2.538 / 0.665          u_cfg/clkbuf_tap15707 (clkbuf_4, 16 loads)
    clkbuf_leaf15361            18   3.065    2.549 / 0.611          clkbuf_tap15679
    clkbuf_leaf15500            26   3.010    2.446 / 0.680          clkbuf_tap15706 (clkbuf_4, 10 loads)
    ...
    u_cfg/clkbuf_gate15743       2   2.466    2.075 / 0.409          a clock gate in u_cfg

The 581 leaf buffers' latest sinks spread from 2.466 ns (10th percentile
2.657, median 2.794, 90th percentile 2.937) to 3.077 ns. The latest hang
below clkbuf_4 taps whose outputs reach 0.61 to 0.68 ns of slew; the
earliest are the leaf buffers after the configuration's clock gates, with
two to seven registers each. Each of the tree's four levels (root, spine,
tap, leaf) takes 0.5 to 0.9 ns at ss with slews near 0.6 ns.

On sign-off's extraction of the same database at ss the same sinks arrive
at 2.617 to 3.328 ns, 0.711 ns of skew, where the flow's extraction reads
2.466 to 3.077 ns (0.612 ns); the own clock report judges the flow's.

Sign-off's parasitics put the sinks at 2.492 to 3.169 ns at ss (0.677 ns),
against 2.466 to 3.077 ns on the flow's extraction (0.612 ns), which the
own clock report judges.

Trials of sizing the tree's buffers on that database with sign-off's
parasitics (``flow/clock_pins.tcl``, ``balance_clock_tree``), each change
kept only if setup at ss and hold at every corner kept their floors:

- The first version compared the timer's arrivals, which carry the
  constraints' 5% late derate, with targets meant without it, and refused
  any setup loss at all. It resized 152 taps and leaves in 499 s and moved
  neither end of the spread, so it was discarded.
- The second scales the targets by the derate and lets setup at ss lose up
  to 10 ps. A tap above sinks later than 3.05 ns takes the next larger
  clkbuf (else the leaf), then a leaf whose earliest sink is more than
  0.47 ns before the latest takes the cell that brings it nearest that
  bound from above, within the clock pin slew target at tt. It upsized
  five clkbuf_4 and clkbuf_8 taps and gave five clkbuf_4 leaves after the
  configuration's clock gates a clkdlybuf4s18_2, in 40 s:

::

    sinks at ss, sign-off's parasitics, derates out   2.492 to 3.169 ns  ->  2.512 to 3.049 ns
    skew                                              0.677 ns           ->  0.537 ns
    setup at ss (5% OCV, 360 ps)                      -0.903 ns          ->  -0.904 ns
    hold at ss / tt / ff (40 ps)                      0.126 / 0.016 / -0.009  ->  0.308 / 0.116 / 0.051 ns

Three more leaves after clock gates (two clkbuf_8, one clkbuf_16, with four
to seven registers each) found no cell that delays them enough within the
slew target. The sizing stage now runs the second version after its SRAM
clock buffers; its effect on the own clock report, on the flow's
extraction, is known only once a final database of the sizing stage
exists.
