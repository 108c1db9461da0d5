repair-6: the repair stage on route-9, and the SRAM clock pins
===============================================================

The repair stage on route-9 (the outline for 46% and the rebuilt trig_clk
tree), with sign-off's parasitics of route-9's final database, 12 threads.

Timing on those parasitics before the repair:

::

    before repair, slow: setup wns -0.903 ns, tns -31.503 ns; hold wns 0.126 ns
    before repair, typical: setup wns 2.964 ns, tns 0.000 ns; hold wns 0.016 ns
    before repair, fast: setup wns 3.662 ns, tns 0.000 ns; hold wns -0.009 ns

and after it, on the same parasitics with estimates for the new wires
(every attempt below read the same):

::

    after repair, slow: setup wns 0.001 ns, tns 0.000 ns; hold wns 0.237 ns
    after repair, typical: setup wns 2.964 ns, tns 0.000 ns; hold wns 0.131 ns
    after repair, fast: setup wns 3.662 ns, tns 0.000 ns; hold wns 0.054 ns

Global route of the whole die again (``REPAIR_REROUTE = all``)
--------------------------------------------------------------

The first two attempts ran the stage as repair-3 to repair-5 had: 340 cells
added or resized, every wire removed, the die routed globally again with its
antenna repair, then the repair on global-route parasitics. The new global
route did not reach route-9's: it kept 88 overflows, where groute-23 had
none, at 49.2% of the adjusted capacity in all against 45.9%:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            378203        252245           66.70%             1 /  0 /  1
    met2            461306        212717           46.11%             0 /  1 / 18
    met3            331248        172781           52.16%             1 /  0 / 49
    met4            210257         41016           19.51%             0 /  2 / 20
    Total          1381014        678759           49.15%             2 /  3 / 88

The antenna repair then placed 2,550 diodes (880 violations before it).
After ``repair_design`` and legalization, the end of the incremental global
route stopped the stage with ``GRT-0232 Routing congestion too high``:
after 2,037 s with ``-allow_congestion`` at the end of each incremental
route only, and after 2,250 s (commit 1bf7a0c) with it at the start as
well. The flag did not keep the router from stopping, so the branch cannot
serve a die whose new global route keeps overflows.

Decision: the stage routes along kept global routes (``REPAIR_REROUTE =
guides``), as the sizing stage already does: the changed nets get new global
routes, every other net keeps route-9's, which have no overflow, and the
whole die is routed in detail again along them. Antennas are then repaired
on the detailed wires (here before the repair, in the sizing stage after its
route) rather than on new global routes.

Route along kept global routes (``REPAIR_REROUTE = guides``)
------------------------------------------------------------

The third attempt (commit c155c24)
found 266 nets and 447 pins over the antenna rule on route-9's wires and
placed 935 diodes on them before the repair; the repair then added or
resized 341 cells. 107,695 nets kept guides, and the wires of 106,419
routed nets were removed before the detailed route.

SRAM clock pins
---------------

The clock slew survey of the stage (``flow/clock_slew.tcl``, tt with
sign-off's parasitics of route-9's final database) found four leaf and
branch buffers with a pin over the 0.13 ns target, all already clkbuf_16,
so the stage's upsizing could not mend them:

::

    repair: clock pin slew 0.163837 ns at tt below clkbuf_leaf15497, already clkbuf_16
    repair: clock pin slew 0.170441 ns at tt below clkbuf_leaf15420, already clkbuf_16
    repair: clock pin slew 0.138271 ns at tt below u_bank_6/clkbuf_leaf15407, already clkbuf_16
    repair: clock pin slew 0.134149 ns at tt below u_cfg/clkbuf_branch15894, already clkbuf_16

The first two are over sign-off's 0.15 ns. Both are SRAM clock pins
(u_bank_2 clk0 and u_bank_5 clk1), about 80 um from their leaf buffers,
whose path resistance (97 ohm to u_bank_2's pin) is like that of the
registers on the same nets. The registers on those nets read 0.123 and
0.128 ns. The SRAM's Liberty measures slew from 10% to 90% and the cell
library's from 20% to 80%, so the timer reports the same edge 4/3 as slow at
the SRAM pin: 0.123 x 4/3 = 0.164 ns. The leaf buffers' own inputs are at
0.32 to 0.41 ns at tt, within the tree's tap slew of 0.6 ns at ss, so the
leaves cannot sharpen the edge further.

Per pin at tt on those parasitics, eight SRAM clock pins read 0.113 to
0.127 ns and three over the 0.13 ns target: u_bank_2 clk0 0.164, u_bank_5
clk1 0.170, u_bank_6 clk0 0.138.

The sizing stage now gives each SRAM clock pin over the target a clock
buffer of its own, beside its leaf buffer and fed from the leaf buffer's
input net (``flow/clock_pins.tcl``). A trial on route-9's final database
(fill removed, sign-off's parasitics, the new net estimated from placement)
tried each cell:

::

    pin                 before          clkbuf_16       clkdlybuf4s15_2 (chosen)
    u_bank_2 clk0       3.179 / 0.164   2.983 / 0.052   3.125 / 0.065
    u_bank_5 clk1       3.179 / 0.170   3.024 / 0.049   3.174 / 0.065
    u_bank_6 clk0       3.032 / 0.138   2.798 / 0.049   2.949 / 0.065
                        (arrival of the rising edge at ss, ns / slew at tt, ns)

A clock buffer alone brings the pin 0.16 to 0.23 ns earlier than its
clkbuf_16 leaf with 0.1 pF did, so delay buffers are among the cells tried,
and the one nearest the arrival before, and not more than 20 ps later,
is taken. Setup at ss and hold at every corner were unchanged by the
trial to the ps. Legalization moved the three buffers by up to 5.4 um, and
the incremental global route of the changed nets ended without error.
