cts-2: clock trees on place-7
=============================

``make cts`` on place-7 (the eight-stage solver), with cts-1's settings,
240 s on four threads.

::

    [INFO RSZ-0046] Found 290 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 151 hold buffers.
    slow: setup wns -0.072 ns, tns -0.131 ns; hold wns 0.202 ns
    fast: setup wns 4.169 ns, tns 0.000 ns; hold wns 0.050 ns

``scripts/clock_report.tcl`` at ss_100C_1v60 on placement parasitics:

::

    PASS ss_100C_1v60 trig_clk sram clock pins: 16 of 16 reached, 3.865 to 4.678 ns
    FAIL ss_100C_1v60 trig_clk insertion: 3.615 to 4.883 ns over 7808 sinks, limit 3.0 ns, placement estimate
    FAIL ss_100C_1v60 trig_clk skew: 1.268 ns, limit 0.5 ns
    PASS ss_100C_1v60 fab_clk insertion: 1.044 to 1.269 ns over 82 sinks, limit 3.0 ns, placement estimate
    PASS ss_100C_1v60 fab_clk skew: 0.225 ns, limit 0.5 ns

Setup after the tree is 0.07 ns short, against 0.57 ns with the
seven-stage solver (cts-1). The trees still miss the skew and insertion
budgets as in cts-1.
