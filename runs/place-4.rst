place-4: the CI flow from a clean checkout
==========================================

``bash .ci/run`` in a fresh clone of commit a4a467c (RTL da5b926, core
margin 16.32 um), with an empty build folder and no HOME. It ran the model's
self-test, ``signoff run --only lock,design,bench,mutants``, synthesis,
the flow through placement, ``signoff run --early`` on the placed database
and the floorplan check, and exited 0 after 31 minutes.

::

    PASS  bench        15 of 15 items passed, 28 s
    PASS  mutants      2 of 2 items passed, 279 s
    setup at ss_100C_1v60: wns -0.117 ns, tns -0.863 ns
    PASS  constrained  19 of 19 items passed, 89 s
    PASS  exceptions   3 of 3 items passed, 89 s
    PASS  sdc          23 of 23 items passed, 89 s
    ok   core                   2579.68 x 1224.00 um (settings 2580 x 1224)
    ok   utilization            44.3% (target 46%, 40% to 50%), cells 722136 um2, free area 1631828 um2
    ok   band density           52.8% (at most 65%), band 368.4 um tall, 942614 um2 free

The netlist is the same as place-3 (98,002 cells); the one-row change of the
outline moved the placement, and 21 endpoints remain within 0.12 ns, in the
predictor and the solver. Synthesis took 459 s and placement 976 s. Global
routing was not run on this database; groute-1 on place-3 stands for it.
