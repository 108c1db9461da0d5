cts-1: clock trees on place-5
=============================

``make cts`` on place-5 (RTL 32ce60e): the tree builder with clkbuf_4, 8
and 16 cells, a clkbuf_16 root and leaf clusters of 20 sinks within 50 um,
then the constraints sourced again with the tree built, electrical repair,
four passes of setup repair and hold repair with a 50 ps margin, 198 s on
four threads.

The first try left ``scan_en`` and ``scan_mode`` free so that shift paths
get hold repair, and timed the enable's own paths: 10,910 scan-enable pins
failed setup by up to 17.9 ns, and the run was stopped. Both inputs are
constant in every mode, so the flow now also sets a false path from them;
their shift paths through the flops stay timed.

::

    [INFO RSZ-0046] Found 245 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 270 hold buffers.
    slow: setup wns -0.567 ns, tns -3.551 ns; hold wns 0.223 ns
    fast: setup wns 4.229 ns, tns 0.000 ns; hold wns 0.050 ns

``scripts/clock_report.tcl`` on this database, ss_100C_1v60, placement
parasitics:

::

    PASS ss_100C_1v60 trig_clk sram clock pins: 16 of 16 reached, 3.700 to 4.777 ns
    FAIL ss_100C_1v60 trig_clk insertion: 3.594 to 4.883 ns over 7548 sinks, limit 3.0 ns, placement estimate
    FAIL ss_100C_1v60 trig_clk skew: 1.290 ns, limit 0.5 ns
    PASS ss_100C_1v60 fab_clk insertion: 1.803 to 2.001 ns over 82 sinks, limit 3.0 ns, placement estimate
    PASS ss_100C_1v60 fab_clk skew: 0.198 ns, limit 0.5 ns

Most ``trig_clk`` flops arrive between 4.4 and 5.1 ns; the 319 register-file
flops behind clock gates arrive at 3.6 to 4.0 ns, and the SRAM clock pins
spread over 3.7 to 5.0 ns. The port registers lie within 0.35 ns of their
mean (ingest 4.40 to 5.00 ns, track output 4.56 to 5.07 ns). The root's
port net drives seven tree roots with 0.34 pF and a 1.46 ns slew, which
costs about 1 ns of insertion. The trees miss the specification's 0.5 ns
skew and 3.0 ns insertion budgets; the setup and hold figures above include
that skew.
