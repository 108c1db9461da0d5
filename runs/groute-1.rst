groute-1: congestion estimate on place-3
========================================

Global routing of the place-3 database (``make groute``), met1 to met4,
stock layer adjustments, no clock tree, 7 min 45 s on four threads.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            524701        213229           40.64%             1 /  1 /  4
    met2            455996        167491           36.73%             0 /  3 / 166
    met3            345096         77409           22.43%             1 /  0 /  1
    met4            225855         18805            8.33%             0 /  1 /  7
    Total          1551648        476934           30.74%             2 /  5 / 178
    setup at ss_100C_1v60 on global routes: wns -7.111 ns

Usage is low overall, but 178 gcells overflow. The congestion report places
them along the SRAMs' edges: the south row's read-port edge (y = 441.6 to
448.5 um), where the bank words and solver nets compete for the few vertical
tracks beside the dout1 pins, and the north row's outer edge (y = 1207.5 um),
where configuration and predictor nets cross the north channel.

With global-route parasitics the worst setup slack falls from -0.44 ns to
-7.11 ns. The worst path runs from the predictor's context select
(``u_hyp/pred_ctx``, fanout 24) through the curvature and radius muxes and
the curvature-times-radius product into ``u_hyp/g_lane[0].p0_arc``, with
transitions of 1.1 to 1.4 ns on nets of about 40 fF: the predictor's cells
are spread along the band, and the placement estimate did not see the
detours.

Next: register the selected context's curvature and radii ahead of the
product in the predictor, keep the predictor's cells together, add setup
repair after global routing, and keep logic out of the gcells at the SRAM
pin edges (soft blockages or padding). This comes before the clock tree.
Not checked: the other failing paths in detail, hold, detailed routing.
