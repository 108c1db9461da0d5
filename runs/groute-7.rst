groute-7 and groute-8: global routing with and without met1 kept back
=====================================================================

``make groute`` on cts-3 (commit 0301c6e's scripts, RTL 8bca356), twice on
four threads side by side: groute-7 with no capacity kept back, as in
groute-6, and groute-8 with 30% of met1 kept back. Both now repeat electrical
repair after the antenna diodes. A third run, 0.2 on met1 and 0.1 on met2,
ended with 83 overflowing gcells and was dropped.

.. list-table::
   :header-rows: 1

   * - figure
     - groute-7 (none kept back)
     - groute-8 (0.3 on met1)
   * - overflow
     - 0
     - 0
   * - met1 / met2 / met3 / met4 wire
     - 1.64 / 1.30 / 0.61 / 0.20 m
     - 1.33 / 1.35 / 0.92 / 0.24 m
   * - WNS at ss, global-route parasitics
     - -1.01 ns
     - -1.38 ns
   * - TNS
     - -83.1 ns
     - -132.1 ns
   * - hold at ff
     - +0.033 ns
     - -0.001 ns
   * - nets over the antenna rule
     - 12
     - 25
   * - slew and capacitance misses
     - 7
     - 25
   * - run time
     - 1,187 s
     - 1,389 s

The worst paths are those of groute-6 in both runs: the solver's stage-1
products (``s1z1_upper_s2``, -1.38 ns in groute-8) and the lanes' sums
(``acc_zz``, ``held_zz``). The slew misses of the diodes are gone. Seven
SRAM ``dout1`` pins (0.04 to 0.10 pF against the macro's 0.03 pF limit) stand
in both, because the pin keep-out leaves no room for a buffer at the pin,
and groute-8 adds slew misses on the clock gates' SCE pins.

groute-8 goes to detailed routing, since route-1 failed on met1 shorts and
groute-8 moves 0.31 m of wire off met1. Its extra 0.37 ns of setup miss
lies on the same RTL paths, which need RTL changes in any case.
