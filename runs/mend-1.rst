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
is empty). The detailed route of the die, markers after each pass so far:

::

    117047 87012 83514 30033 10838 5420 3521 2490 1882 1470 638 317 297 251 220 186 113

From pass 11 on, the markers lie in the crossbar, between x 500 and 800 um
and y 500 and 700 um, met1 shorts and spacing among ``u_xbar`` nets; the
same passes of resize-4 fell faster (448, 236, 115, 31, 17, 17, 0). The
route, its antenna rounds, the final database and a whole sign-off run of
the mend had not ended when this record was written.
