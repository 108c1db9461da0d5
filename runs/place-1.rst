place-1: three lanes in the derived outline
===========================================

RTL 5d66b0b, three lanes, synthesized with ABC (95,577 cells), enable flops
barred, core 2580 x 1228 um with 100 um column channels. Placement with
repair_design and no setup repair.

::

    setup at ss_100C_1v60: wns -1.838 ns, tns -105.042 ns
    ok   utilization            44.9% (target 46%, 40% to 50%), cells 733330 um2, free area 1631828 um2
    ok   band density           53.1% (at most 65%), band 368.4 um tall, 942614 um2 free
    ok   scan flops             7483 flops, 0 without scan
    FAIL core                   2579.68 x 1224.00 um (settings 2580 x 1228)

Of the 190 failing endpoints, 131 were in the solver, 33 in the layer
predictor and 26 in the lanes. The worst ran from the solver's lane-select
register through the lane mux into the determinant's partial products::

    Startpoint: u_solver/lane_s2[0]$_DFF_PN0_
    Endpoint: u_solver/s1z1_upper_s2[29]$_DFF_P_
    13.01   data arrival time
    11.17   data required time

The select fanned out to about 115 bits of every lane's held sums and was
buffered with buf_12 cells ahead of the multipliers. The predictor's misses
were 0.4 to 0.8 ns in the curvature-times-radius product and the z
prediction, and the lanes' 0.4 ns in the stereo z.

Fixes for the next run: the lanes pass their sums to the solver over a shift
chain, so the solver reads one fixed register set (commit after d86b40c);
placement gains a setup repair pass; the core height is set to 1224 um, a
whole number of rows, which the floorplan check had flagged.

Not checked: hold, clock tree, routing.
