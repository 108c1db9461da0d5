place-7: the eight-stage solver
===============================

``make place`` on commit 8bca356 (the eight-stage solver merged), with
place-5's floorplan and settings.

::

    welland_tf 98,278 cells, fit_solver 34,242 (synthesis)
    setup at ss_100C_1v60: wns -0.192 ns, tns -0.583 ns
    ok   utilization            44.7% (target 46%, 40% to 50%), cells 729502 um2, free area 1631828 um2
    ok   band density           54.6% (at most 65%), band 340.8 um tall, 840453 um2 free

.. list-table::
   :header-rows: 1

   * - figure
     - place-5 (seven stages)
     - place-7 (eight stages)
   * - cells after synthesis
     - 98,212
     - 98,278
   * - WNS at ss, ideal clocks
     - -0.39 ns
     - -0.19 ns
   * - TNS
     - -4.02 ns
     - -0.58 ns
   * - failing endpoints
     - 34
     - 9
   * - worst before repair
     - -1.87 ns
     - -1.82 ns

The nine failing endpoints are one of the new stage-3 products
(``u_solver/zzd_12_s4``, -0.19 ns), the lanes' ZZ accumulators and held
sums (-0.13 to -0.03 ns), one stage-1 product of the solver (-0.08 ns), a
lane's z step and one predictor context register. Placement took 1,116 s
on four threads.

CI's flow (``bash .ci/run``) from a fresh clone of commit dbe7a2b, with an
empty build folder and no HOME, reproduced these figures exactly
(``wns -0.192 ns, tns -0.583 ns``) and exited 0 after 29 min 30 s. Its
sign-off part passed lock, design, bench, coverage and mutants (264 s), and
on the placed database placement, constrained, exceptions and sdc; the
floorplan check reported its targets met.
