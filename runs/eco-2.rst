eco-2: the production ECO stage on repair-5, up to global routing
=================================================================

The stage (``flow/eco.tcl`` at commit ffc20d2) was run on repair-5's final
database, the latest routed layout of RTL 86bd32f with fill, in a build
folder of its own, with ``ECO_STOP=groute``, three threads, and sign-off's
extracted parasitics of that database for each corner (the files of the
repair-5 probe). repair-5 is not signed off: setup at ss misses by 0.337 ns
and 166 nets break the antenna rule, which the sizing stage mends. So the
figures show what the production change costs on this layout, not the
production stepping itself. Detailed routing, antenna rounds, fill, views
and sign-off of the ECO were not run.

With 60 ps of hold uncertainty and the 1.0 ns slew limit:

::

    eco before, slow: setup wns -0.337 ns, tns -2.639 ns; hold wns 0.144 ns, tns 0.000 ns; 10057 pins over the slew limit
    eco before, typical: setup wns 3.846 ns, tns 0.000 ns; hold wns 0.071 ns, tns 0.000 ns; 27 pins over the slew limit
    eco before, fast: setup wns 4.321 ns, tns 0.000 ns; hold wns 0.031 ns, tns 0.000 ns; 0 pins over the slew limit
    [INFO RSZ-0034] Found 2747 slew violations.
    [INFO RSZ-0039] Resized 2472 instances.
    [INFO RSZ-0038] Inserted 467 buffers in 1058 nets.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    eco after, slow: setup wns -0.100 ns, tns -0.100 ns; hold wns 0.195 ns, tns 0.000 ns; 272 pins over the slew limit
    eco after, typical: setup wns 3.862 ns, tns 0.000 ns; hold wns 0.117 ns, tns 0.000 ns; 0 pins over the slew limit
    eco after, fast: setup wns 4.321 ns, tns 0.000 ns; hold wns 0.051 ns, tns 0.000 ns; 0 pins over the slew limit
    eco: 478 cells added, 2472 resized, 1206 moved, 0 removed, of 142090 in the base
    eco: 6659 nets to route again
    eco: PASS hold buffer area: 0.08% of cell area (65 buffers, 651 of 790493 um2, limit below 8.0%)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after repair
     - bound
   * - hold WNS at ff_n40C_1v95, 60 ps (ns)
     - +0.031
     - +0.051
     - 0
   * - hold WNS at tt_025C_1v80, 60 ps (ns)
     - +0.071
     - +0.117
     - 0
   * - pins over 1.0 ns at ss_100C_1v60
     - 10,057
     - 272
     - 0
   * - cells added
     -
     - 478 (0.34%)
     - 3%
   * - existing cells moved
     -
     - 1,206 (0.85%)
     - 2%

Hold already holds 60 ps of uncertainty on this layout, so the change is
mostly a slew repair. The 272 pins left over 1.0 ns (worst 1.36 ns at
``u_ingest/seed_word_q[52]$_DFFE_PP_/Q`` and ``u_hyp/wire16132/A``) lie on
nets that the repair had just buffered: the net that keeps the driver's name
still carries the extracted parasitics of the whole original net, so its
slew is read on wire that now leads to one buffer. Only sign-off's
extraction of the routed result decides them, and the stage does not yet
mend such pins in a second round. Setup at ss rose from -0.337 ns to
-0.100 ns because the stage repairs setup when the change leaves it below
zero. Both counts stay far within their bounds.

eco-3: slew rounds on nets estimated again
------------------------------------------

The stage now estimates the nets of every new and resized cell again from
placement after the repair, counts the pins over the slew or capacitance
limit at every corner, and repairs again, in up to three rounds. The same
look as eco-2 (same base, parasitics and threads), run with five rounds:

::

    eco: slew round 1, 331 pins over the slew or capacitance limit
    eco: slew round 2, 53 pins over the slew or capacitance limit
    eco: slew round 3, 10 pins over the slew or capacitance limit
    eco: slew round 4, 7 pins over the slew or capacitance limit
    eco: slew round 5, 7 pins over the slew or capacitance limit
    eco after, slow: setup wns -0.096 ns, tns -0.096 ns; hold wns 0.120 ns, tns 0.000 ns; 7 pins over the slew limit
    eco after, typical: setup wns 3.864 ns, tns 0.000 ns; hold wns 0.082 ns, tns 0.000 ns; 0 pins over the slew limit
    eco after, fast: setup wns 4.316 ns, tns 0.000 ns; hold wns 0.051 ns, tns 0.000 ns; 0 pins over the slew limit
    eco: 498 cells added, 2474 resized, 1208 moved, 0 removed, of 142090 in the base

Rounds 4 and 5 changed nothing, so the stage keeps three. The 331 pins of
the first count were read on the buffered nets, which eco-2's single repair
never saw again. Of the seven pins left at ss, four are on a clock net
(``u_cfg/u_limit_gate/u_cell/GCLK`` at 1.15 ns into three leaf buffers),
which the production change must not touch, since the clock tree is frozen.
That net is the base's to mend: the clock gate drives leaves more than 400
um away. The other three are an SRAM address and data input (1.10 and 1.03
ns) and one logic pin (1.01 ns), on nets that the change did not touch and
that still carry their extracted parasitics. ``repair_design`` leaves them,
so the ECO does not yet meet 1.0 ns everywhere on this base.
