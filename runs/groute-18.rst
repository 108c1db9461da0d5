place-19, cts-12, groute-18 and route-8: the new allocation logic laid out
========================================================================

``make groute`` and then ``make route`` at commit 86bd32f, whose stages up
to detailed routing are those of route-7, on RTL 86bd32f, four threads up to
global routing: ``hit_bank`` sets each pair of valid bits from its own bits
and a decode of the write base (``runs/repair-4.rst`` gives the reason).

Synthesis: 103,896 cells (103,880 before), 148 s. Placement (1,067 s) read
setup +0.088 ns at ss on its estimates; after the clock trees (464 s)
the stage read:

::

    slow: setup wns 0.061 ns, tns 0.000 ns; hold wns 0.167 ns
    typical: setup wns 3.895 ns, tns 0.000 ns; hold wns 0.143 ns
    fast: setup wns 4.292 ns, tns 0.000 ns; hold wns 0.064 ns

Global routing (608 s), without overflow; usage of the adjusted capacity
against groute-17's, as repair-3's global route read it:

::

    layer   groute-18   groute-17 (repair-3's route)
    met1      58.94%      60.92%
    met2      39.63%      41.24%
    met3      45.80%      46.47%
    met4      15.48%      16.89%

Setup repair on global-route parasitics started from -1.512 ns (560
endpoints, worst g_lane[2].u_lane/kept_z[0]) and ended at -0.263 ns; after
antenna repair and the second electrical repair the stage read:

::

    slow on global routes: setup wns -0.286 ns, tns -1.013 ns; hold wns 0.127 ns
    typical on global routes: setup wns 3.799 ns, tns 0.000 ns; hold wns 0.122 ns
    fast on global routes: setup wns 4.154 ns, tns 0.000 ns; hold wns 0.065 ns

groute-17 read -0.180 ns at the same point, but with the write-base paths
among its worst; signoff-2 found 1,617 endpoints failing on route-7, and
the total negative slack at global routing is now -1.0 ns. None of the ten
worst paths of ``groute_paths.rpt`` starts at the write base any more. The
worst is local logic in the hypothesis generator, 35 cells deep with no
net over 0.06 pF:

::

    Startpoint: u_hyp/radius_next[2]$_DFFE_PP_
    Endpoint: u_hyp/g_lane[2].p0_arc[11]$_DFFE_PP_
         4    0.04    0.18    0.88    3.76 ^ u_hyp/radius_next[2]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_4)
         ... 33 nand, nor, inverter and o21ai cells in u_hyp ...
                                     -0.29   slack (VIOLATED)

followed by u_hyp's p0_s to p1_z (-0.16), a lane's z_hi_r5 to kept_z1
(-0.15), and the ingest's inc_seed_accept to u_hyp's ctx_kappa and
ctx_path (-0.07 to -0.03).

The floorplan check on the global-route database: utilization 43.6%
(796,080 um2 of cells; groute-17 read 44.2%) and band density 50.1%.

Decided: route this global route in detail (route-8). The write-base paths,
which every repair of route-7 moved by 0.6 to 1.1 ns, are gone from the
worst paths, and what is left is short-wired logic whose delay routing
moves little.

route-8
-------

``make route``, twelve threads, started on groute-18's database.
No marker after pass 16; the stage took 4,491 s with the antenna check,
which found 208 nets over the rule. Markers after each pass:

::

    pass  markers  elapsed
       0   101950      9.2 min
       1    74604      9.1 min
       2    70225      9.7 min
       3    23683     12.0 min
       4     8015      5.0 min
       5     3800      2.6 min
       6     2000      2.3 min
       7     1227      3.9 min
       8      882      4.2 min
       9      604      5.5 min
      10      201      3.1 min
      11      114      2.4 min
      12       36      0.5 min
      13       18      0.0 min
      14       18      0.0 min
      15       18      0.0 min
      16        0      1.6 min

Sign-off probe of route-8: ``signoff run signoff/welland_tf.toml -D
final=build/final_route --only parasitics,slack,electrical,antenna,clocks
--out build/signoff/probe_route8 -j 8`` on the route stage's final database
(commit c62f8e4, not recorded):

::

    OPEN  slack        setup/func/ss_100C_1v60: -0.83339 ns (at least 0), u_bank_6/read_addr[2]$_DFF_P_/Q to u_bank_6/read_valid$_DFF_PN0_/D; 77 of 17391 endpoints miss, by 19.69 ns in all
    OPEN  antenna      208 nets break an antenna rule: cfg_prior_w[0] on met3 at g_lane[0].u_lane/_09584_/A (ratio 540.58, at most 400.00), ...
    OPEN  electrical   slew/func/ss_100C_1v60: 19 pins over; worst u_bank_6/_2427_/B 1.581 ns; capacitance: 3 pins over; worst u_bank_7/u_sram/u_macro/dout1[10] 79.36 fF (at most 27.56)
    FAIL  clocks       slew/func/tt_025C_1v80: 153.77 ps (at most 150), u_cfg/g_eloss[15].eloss_q[3]$_DFF_PN0_/CLK; 4 of 8486 pins over

Against route-7 at the same point (signoff-2: -1.613 ns, 1,617 endpoints,
-811 ns of total negative slack before repair), 77 endpoints miss by 19.7 ns
in all. 66 of them run from the ingest's inc_seed_accept to the hypothesis
generator's context registers (ctx_kappa, ctx_path); the others are the
write base to an SRAM's csb0 and to drop_full, through the selects that the
write port still uses (-0.82 and -0.68 ns), a lane's own logic, and one
bank's read_addr to read_valid (-0.83 ns). Hold, the other clock checks and
parasitics pass, hold by +0.066 ns; clock pin slew at tt misses on 4 pins, as route-7's did
before the repair stage upsized their drivers.

Decided: the repair stage on sign-off's parasitics of route-8 (extracted
into ``build/signoff/welland_tf_route``), then the post-route antenna stage,
then a whole sign-off run.
