groute-6: global routing of the eight-stage solver
===================================================

``make groute`` on cts-2 (commit 8bca356), with groute-3's settings: no
capacity kept back, the clock nets on the default rule, repair on
global-route parasitics, antenna repair with a 30% margin. 1,053 s on four
threads.

::

    Total          1574693        538538           34.20%             0 /  0 /  0
    repair_timing: -1.034 ns, 260 endpoints after repair
    [INFO RSZ-0032] Inserted 8 hold buffers.
    [INFO ANT-0002] Found 5 net violations.
    slow on global routes: setup wns -1.028 ns, tns -97.334 ns; hold wns 0.139 ns
    fast on global routes: setup wns 3.884 ns, tns 0.000 ns; hold wns 0.019 ns

.. list-table::
   :header-rows: 1

   * - figure
     - groute-3 (seven stages)
     - groute-6 (eight stages)
   * - WNS on global routes, ss
     - -1.60 ns
     - -1.03 ns
   * - TNS
     - -116.5 ns
     - -97.3 ns
   * - hold at ff
     - +0.042 ns
     - +0.019 ns
   * - worst endpoint
     - ``u_solver/z1nt_upper_s4``
     - ``g_lane[0].u_lane/held_zz``

The solver's C products have left the top of the list. The ten worst paths
are now the lanes' sums (``held_zz``, ``acc_zz``, ``held_z1``, ``acc_z1``,
-0.84 to -1.03 ns), where the square or product of a hit's z and a 23- to
24-bit add feed both the accumulator and the held sums in one cycle, and
the solver's stage-1 products of the lane sums (``s1z1``, -0.91 to -0.97 ns),
whose inputs come from lane 0 across the band. Both call for RTL changes,
so RTL freeze waits.

The antenna diodes broke the slew limit: 752 pins over 1.5 ns after antenna
repair, 678 of them the diodes' own pins on long nets, so electrical repair
must run again after the diodes. Five nets still break the antenna rule.

Not run: detailed routing, whose settings route-1 and groute-4 showed to be
the open problem.
