place-3: shift chain into the solver
====================================

RTL da5b926 (lanes pass their held sums to the solver over a shift chain),
three lanes, 98,002 synthesized cells, core 2580 x 1224 um, setup repair at
placement. Synthesis took 464 s and placement 843 s on four threads.

::

    setup at ss_100C_1v60: wns -0.435 ns, tns -2.423 ns
    u_solver/s1z1_lower_s2[29]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.18   11.62   -0.44 (VIOLATED)
    g_lane[2].u_lane/held_z1[23]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)   11.16   11.32   -0.15 (VIOLATED)
    ok   utilization            44.5% (target 46%, 40% to 50%), cells 722583 um2, free area 1624811 um2
    ok   band density           53.3% (at most 65%), band 368.4 um tall, 942614 um2 free
    ok   scan flops             7578 flops, 0 without scan
    FAIL core                   2579.68 x 1221.28 um (settings 2580 x 1224)

Before repair the worst slack was -1.66 ns with 149 failing endpoints; the
repair left 26, all within 0.44 ns: the determinant's S1 Z1 partial products
in the solver's first stage, and the hold chain's input mux in the last lane.
That is within 4% of the 12.0 ns period. The lane mux of place-2 is gone.

The density map (``place-3-density.png``) shows the band at about 60% with
no hot spot above 80%, the column channels filled with the banks' valid
bits and read logic, and the outer channels holding only taps. The
predictor's misses of place-2 were repaired.

Open: the solver's first stage still needs a split of S1 Z1, or the repair
after the clock tree must absorb it. The core check failed as in place-2 (a
lost row); the outline margin is corrected after this run. Not checked:
hold, clock tree, routing, congestion.
