place-8 to groute-10: padding and the frozen RTL
================================================

Local density was read in 40 um bins: at placement (place-7) 6 bins were
over 65% and none over 75%, but after the tree and repair at global route
(groute-8) 124 were over 65% and 33 over 75%, up to 92%, in the band in
front of bank 5's read port and in the column channel between banks 0 and
1. Repair of the missed paths adds the area, 11% from placement to global
route.

place-8 kept one site free on the right of every cell (PLACE_PADDING = 1):
setup -0.61 ns at placement and -2.37 ns at global route (groute-9), 55
antenna nets, with as many dense bins as before. A routability-driven
placement gave -0.81 ns at placement and stopped at its last line, because
its script was edited while it ran. Both settings stay off.

groute-10 is ``make groute`` at commit caf4040, the frozen RTL with the
lanes' products in the choice cycle and carry-save sums: setup -1.85 ns at ss
on global-route parasitics, hold +0.020 ns at ff, no overflow. The lanes and
the solver have left the list; every worst endpoint is now
``u_hyp/g_lane[2].p1_z`` (the hypothesis generator's z prediction, -1.85
ns), a path of about 45 gates that the RTL has to split. Placement of the
same RTL gave -1.22 ns (place-9), after the tree -1.20 ns.
