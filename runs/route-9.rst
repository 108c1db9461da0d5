route-9: detailed routing of the outline for 46% and the rebuilt clock tree
===========================================================================

Detailed routing of groute-23 (core 2475 x 1327.36 um, band 444.3 um, met1
at 63% of its capacity at global route) at commit 3c8d23a of the outline's
line of work, 12 threads, which the merge aff510d carries unchanged into
the main line. The route reached no marker after pass 21, in 91 min:

::

    pass  markers  elapsed     route-8 on the previous outline
       0   117207   10.2 min   101950
       1    88485   12.3 min    74604
       2    84250   10.8 min    70225
       3    29271   13.0 min    23683
       4    10815    5.7 min     8015
       5     5172    3.4 min     3800
       6     3018    3.3 min     2000
       7     2246    2.4 min     1227
       8     1736    6.1 min      882
       9     1175    8.6 min      604
      10      390    5.9 min      201
      11      130    3.2 min      114
      12       58    2.0 min       36
      13-20  14 to 2               18 to 0 (pass 16)
      21        0    0.8 min

The band's density costs about 20% more markers in every early pass and
five more passes at the end than route-8 needed, and the route still
converges. The wire is 4,589,058 um (met1 1,728,564, met2 1,388,752, met3
1,195,450, met4 276,290). ``check_antennas`` after the route finds 266
nets over the rule (route-8: 208), which the repair and sizing stages mend
with their own antenna rounds.

Decided: the outline and tree route, so the chain goes on from here (repair
on sign-off's parasitics of this route, then resize and final). No timing
figure exists of this route yet; the sign-off extraction of its final
database was started after the route.

The final stage on route-9 (fill and the flow's extraction, ``build/final_route``)
gave the database for the picture (``runs/route-9-layout.png``), the floorplan
check and the own clock report, before any repair:

::

    ok   utilization            45.4% on the routed database (target 46%, 45% to 47% when routed), cells 798894 um2, free area 1758640 um2
    ok   band density           52.2% (at most 65%), band 444.3 um tall, 1060647 um2 free
    FAIL ss_100C_1v60 trig_clk insertion: 2.465 to 3.077 ns over 8420 sinks, limit 3.0 ns, spef
    FAIL ss_100C_1v60 trig_clk skew: 0.612 ns, limit 0.5 ns
    PASS tt_025C_1v80 trig_clk skew: 0.375 ns, limit 0.5 ns
    FAIL tt_025C_1v80 trig_clk clock pin slew: 0.172 ns at u_bank_5/u_sram/u_macro/clk1, 2 of 8474 pins over 0.15 ns
    PASS ff_n40C_1v95 trig_clk skew: 0.290 ns, limit 0.5 ns

On route-8's final database the same report read 0.687 ns of skew and up to
3.297 ns at ss, so the rebuilt tree gains 0.075 ns of skew and 0.22 ns of
insertion on routed parasitics, and still misses both budgets at ss by
about 0.1 ns; fab_clk passes at every corner. Sign-off's extraction of the
same database (``--only parasitics``, passed in 188 s) is in place for the
repair stage. Utilization is inside its window before the repair and
antenna diodes are added.
