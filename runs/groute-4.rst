groute-4 and groute-5: spreading the placement so that routing keeps margin
============================================================================

route-1 showed that global routing without capacity kept back leaves
detailed routing with far too many met1 shorts. Two variants of place-5's
flow (RTL 32ce60e, seven-stage solver) were run in build folders of their
own, both with global-route adjustments of 0.3, 0.15, 0.1 and 0.1 on met1
to met4:

- groute-4: the core 66 um taller (2580 x 1290 um, band 409.8 um) at a
  target density of 0.50;
- groute-5: the present core at a target density of 0.55.

.. list-table::
   :header-rows: 1

   * - figure
     - groute-3 (core 1224, 0.60, no adjustment)
     - groute-4 (core 1290, 0.50)
     - groute-5 (core 1224, 0.55)
   * - utilization at placement
     - 44.9%
     - 41.5%
     - not measured
   * - band density
     - 55.6%
     - 48.1%
     - not measured
   * - placed WNS, ideal clocks
     - -0.39 ns
     - -0.87 ns
     - -0.91 ns
   * - WNS after the tree
     - -0.57 ns
     - -0.88 ns
     - -0.76 ns
   * - overflow after global routing
     - 0 (no margin)
     - 0
     - 74 after 50 extra iterations
   * - met1 usage of derated capacity
     - 43.0%
     - 54.5%
     - 61.4%
   * - WNS on global routes after repair
     - -1.60 ns
     - -2.72 ns, TNS -258.8 ns
     - -2.25 ns, 429 endpoints (stopped before antenna repair)
   * - hold at ff after antenna repair
     - +0.042 ns
     - -0.065 ns
     -

Only the taller core routes globally with margin. Spreading the placement
costs setup in both variants, though: the solver's products and the lane sums travel
further, and the worst endpoint (``u_solver/zzd_lower_s4``) is 1.1 ns worse
than in groute-3. Antenna repair after hold repair also left hold 65 ps
short at the fast corner, so hold repair has to follow the antenna diodes.

Not run: detailed routing of either variant. The next full pass takes the
eight-stage solver and judges the taller core again at global route.
