mend-1: the base's last fixes on resize-4's routed database
==========================================================

``make mend``: the ECO stage (``flow/eco.tcl``, ``ECO_OUTPUT = mend``) on
resize-4's routed database with the base's constraints and sign-off's
parasitics of its final database (``--only parasitics`` on
``build/final_resize``), 12 threads. Slew and capacitance are repaired to
5% below their limits, hold to 0.05 ns at every corner, and setup by sizing
alone to 0.05 ns.

First try: the changed nets among kept wires (commit 8eb84bc)
--------------------------------------------------------------

::

    mend before, slow: setup wns -0.004 ns, tns -0.004 ns; hold wns 0.307 ns, tns 0.000 ns; 27 pins over the slew limit
    mend before, typical: setup wns 3.372 ns, tns 0.000 ns; hold wns 0.119 ns, tns 0.000 ns; 0 pins over the slew limit
    mend before, fast: setup wns 4.026 ns, tns 0.000 ns; hold wns 0.042 ns, tns 0.000 ns; 0 pins over the slew limit
    [INFO RSZ-0039] Resized 10 instances.
    [INFO RSZ-0038] Inserted 4 buffers in 8 nets.
    mend: slew round 1, 2 pins over the slew or capacitance limit
    mend: slew round 2, 1 pins over the slew or capacitance limit
    mend: slew round 3, 1 pins over the slew or capacitance limit
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    mend after, slow: setup wns 0.071 ns, tns 0.000 ns; hold wns 0.307 ns, tns 0.000 ns; 1 pins over the slew limit
    mend after, fast: setup wns 4.026 ns, tns 0.000 ns; hold wns 0.051 ns, tns 0.000 ns; 0 pins over the slew limit
    mend: 7 cells added, 12 resized, 7 moved, 0 removed, of 139817 in the base
    mend: 123 nets to route again (61 of them only for wires over changed cells)
    mend: old guides put back on 113 of the 116 nets routed again

The 123 nets were routed in detail among the kept wires of all others
(``MEND_REROUTE = changed``). Two pins without access points (DRT-1231,
``u_bank_2/valid_q[126]`` and ``u_bank_1/valid_q[56]``) cleared the wires
over their cells and routed again. The markers then fell from 1,819 to
1,353 by pass 12 and stayed there to pass 64:

::

    1819 3304 1838 1746 1459 1380 1372 1368 1368 1368 1368 1368 1353 ... 1353

Shorts and spacing on met1 and met2, spread over the whole die and between
nets that the change did not touch, as in the antenna stage's incremental
routes (antenna-2, antenna-3). The try was stopped; the stage now routes
the die again along its kept global routes, as the sizing stage does.

The one pin that repair_design left, ``u_bank_5/u_sram/u_macro/addr1[2]``
at 1.94 ns, ends a net of about 500 um from ``u_bank_5/place13917``, a
buf_4 whose own output slew (1.425 ns) is within the repair's 5% margin,
and carries 23 diodes from resize-4's antenna rounds beside the SRAM pin.
The stage now gives the driver of each pin still over the limit the next
larger size (``upsize_slew_drivers``, flow/sizes.tcl).

Second try: the die routed again along kept global routes (commit 11a13aa)
-------------------------------------------------------------------------

The same repair, with the drivers of pins still over the limit upsized:

::

    mend: slew round 3, 1 pins over the slew or capacitance limit
    mend: slew round 1, 1 drivers upsized
    mend: slew round 2, 0 drivers upsized
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    mend after, slow: setup wns 0.071 ns, tns 0.000 ns; hold wns 0.307 ns, tns 0.000 ns; 0 pins over the slew limit
    mend after, typical: setup wns 3.372 ns, tns 0.000 ns; hold wns 0.119 ns, tns 0.000 ns; 0 pins over the slew limit
    mend after, fast: setup wns 4.026 ns, tns 0.000 ns; hold wns 0.051 ns, tns 0.000 ns; 0 pins over the slew limit
    mend: 7 cells added, 13 resized, 8 moved, 0 removed, of 139817 in the base
    mend: 64 nets to route again (0 of them only for wires over changed cells)
    mend: old guides put back on 54 of the 57 nets routed again
    mend: 107664 nets with guides, the wires of 107600 routed nets removed

No pin is left over its capacitance limit (``reports/mend_capacitance.rpt``
is empty). The detailed route of the die, markers after each pass:

::

    117047 87012 83514 30033 10838 5420 3521 2490 1882 1470 638 317 297 251 220 186 113 113 45 27 18 18 4 4 4 4 4 0

No marker after pass 27. From pass 11 on, the markers lay in the crossbar,
between x 500 and 800 um and y 500 and 700 um, met1 shorts and spacing
among ``u_xbar`` nets; the same passes of resize-4 fell faster (448, 236,
115, 31, 17, 17, 0). Antenna rounds:

::

    round  nets over the rule  diodes  guides put back  markers, pass 0 to the last pass
      1          139             493      173 of 199       5817 1608 1387 516 244 151 99 69 69 1 1 0
      2           10              62       13 of 15        589 96 51 28 28 0
      3            4              31        6 of 8          220 57 22 15 15 0

No antenna net is left (``Found 0 net violations``). The stage took
10,304 s on 12 threads; hold buffers are 0.10% of the cell area (77
buffers). ``make final gds views`` then made the final database and the
hand-off set in ``build/final``.

signoff-5: the whole sign-off run on the mend's final database
--------------------------------------------------------------

``signoff run signoff/welland_tf.toml -j 8 --record`` at commit 24bfd2c
on ``build/final`` (``make final gds views`` from mend.odb), about
1,340 s. SIGNOFF FAIL: 27 checks pass, among them ``drc``, ``lvs``,
``routing``, ``antenna``, ``clocks``, ``rtl``, ``gatesim``, ``power``,
``ir`` and ``goals``; ``electrical`` misses; ``slack`` fails only on its
row in ``signoff/pending``, which no longer held (setup +0.0022 ns at
ss_100C_1v60, g_lane[0] z_hi_r5[3] to kept_zz[18]; hold +0.047 ns) and is
removed since.

::

    figures: ... die_area_um2=3.4104e+06 cell_area_um2=7.7785e+05 wire_length_um=4.5994e+06 power_mw=111.83 period_ns=12 setup_slack_ns=0.0022 hold_slack_ns=0.047193
    fail slew/func/ss_100C_1v60: 35 pins over; worst u_xbar/_4944_/B1 2.359 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_xbar/load_slew16350/X 129.5 fF (at most 81.49)

The slew pins, read again with the run's parasitics:

- ``u_xbar/load_slew16350``, a clkbuf_1 that the stage's ``repair_design``
  added, sits at x 839 um and drives two pins at x 1,160 to 1,190 um
  (2.359 ns, 129.5 fF): its net was judged on a placement estimate.
- 20 pins at up to 1.84 ns on ``net16344``, the net of the buffer that the
  repair put after ``place13405``; it still reaches loads in banks 0, 1
  and 5.
- ``u_bank_3/u_sram/u_macro/din0[29]`` at 1.92 ns, ``u_bank_5``'s SRAM
  ``addr1[2]`` at 1.69 ns (its driver upsized), and 11 pins in ``u_bank_1``
  at 1.50 to 1.51 ns.

Own checks on the same build: floorplan and scan targets met (utilization
45.8%, band 52.6%, bank registers at most 45.8 um from dout1), scan shift
and four-state reset pass, hold buffers 0.10%; the clock report misses
trig_clk skew (0.624 ns) and insertion (3.132 ns) at ss and three SRAM
clock pins at 0.208 ns at tt. The floorplan check was run by itself with
the flow's settings after ``make own-checks``, whose nested ``make
check`` does not inherit ``-o`` and began to rebuild the sizing stage; that
rebuild was stopped before it wrote anything but its log.

What it decided
---------------

- Setup and hold are closed on the routed base; the mend's sizing is kept.
- Buffers that the mend adds must not be judged on placement estimates
  alone: their nets decide the electrical check after the route. Next:
  no buffer below a drive strength that reaches the far pins (or buffers
  placed at the load clusters), and a second mend round on sign-off's
  parasitics of the mend's own final database.
