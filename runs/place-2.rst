place-2: setup repair at placement
==================================

The netlist of place-1 (RTL 5d66b0b) placed again in the 2580 x 1224 um
core, now with ``repair_timing -setup`` (margin 0.1 ns, four passes) ahead
of detailed placement. The run isolates the repair from the RTL change that
followed.

::

    setup at ss_100C_1v60: wns -0.888 ns, tns -19.143 ns
    u_solver/s2z0_lower_s2[29]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.15   12.04   -0.89 (VIOLATED)
    ok   utilization            45.5% (target 46%, 40% to 50%), cells 738770 um2, free area 1624811 um2
    ok   band density           53.6% (at most 65%), band 368.4 um tall, 942614 um2 free
    FAIL core                   2579.68 x 1221.28 um (settings 2580 x 1224)

The repair took WNS from -2.18 to -0.89 ns and the failing endpoints from
253 to 88 (65 in the solver, 19 in the predictor, 4 in the lanes), for 0.7%
more cell area, in 932 s. The remaining worst paths are still the solver's
lane mux in front of the determinant products, which the shift chain removes.

The core check failed because a core edge 15 um from the die is not on the
2.72 um row grid, so one row was lost; the margin becomes 16.32 um (six
rows) for the next outline.
