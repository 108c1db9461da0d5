groute-3: global routing and repair after the clock tree
=========================================================

``make groute`` on cts-1, with no capacity kept back and the clock nets on
the default rule (groute-2): global routing, electrical repair, four passes
of setup repair and hold repair on global-route parasitics, each followed
by an incremental route, then antenna repair with a 30% margin. 928 s on
four threads.

::

    Total          1576160        537464           34.10%             0 /  0 /  0
    repair_design: inserted 109 buffers in 100 nets, resized 60
    repair_timing: -2.104 ns, 640 endpoints before; -1.458 ns, 282 endpoints after
    [INFO RSZ-0032] Inserted 6 hold buffers.
    [INFO GRT-0012] Found 148 antenna violations.      (90 after repair)
    [INFO ANT-0002] Found 7 net violations.
    slow on global routes: setup wns -1.603 ns, tns -116.518 ns; hold wns 0.168 ns
    fast on global routes: setup wns 3.799 ns, tns 0.000 ns; hold wns 0.042 ns

Routing is clean at global route. Setup is not: the worst path runs from
``u_solver/z1_s3`` through the Z1 Nt partial product into
``u_solver/z1nt_upper_s4``, 11.6 ns of some fifty gates, of which wires take
little. The other failing endpoints are the remaining stage-3 products of
C, the stage-1 products of the lane sums and a few predictor and lane
registers. These are the RTL's stages, not placement: at placement the
solver's stages 2 and 4 also sit within 0.1 ns of the period. Seven nets
still break the antenna rule after global routing; detailed routing
repairs again.

Not checked here: detailed routing, extracted parasitics.
