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
The route had not ended when this record was written; its passes and
result are added when it ends.
