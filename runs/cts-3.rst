cts-3: a root buffer at the trig_clk pin
========================================

``make cts`` on place-7 (commit 8bca356) with commit 0301c6e, 249 s on four
threads. In cts-2 the trig_clk port drove the roots of the register tree,
the SRAM tree and the clock gates across the band, 0.34 pF, which the port's
assumed driver took to a 1.46 ns slew and 1.12 ns of delay. A clkbuf_16 at
the pin now takes that net over:

::

    1    0.01    0.08    0.05    0.05 ^ trig_clk (in)
    2    0.34    0.52    0.58    0.63 ^ trig_clk_port_buffer19342/X (sky130_fd_sc_hd__clkbuf_16)
    [INFO RSZ-0032] Inserted 106 hold buffers.
    slow: setup wns -0.072 ns, tns -0.131 ns; hold wns 0.266 ns
    fast: setup wns 4.037 ns, tns 0.000 ns; hold wns 0.050 ns

``scripts/clock_report.tcl`` on placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure at ss_100C_1v60
     - cts-2
     - cts-3
   * - trig_clk insertion
     - 3.62 to 4.88 ns
     - 2.90 to 4.18 ns
   * - trig_clk SRAM clock pins
     - 3.87 to 4.68 ns
     - 3.15 to 3.96 ns
   * - trig_clk skew
     - 1.27 ns
     - 1.28 ns
   * - hold buffers
     - 151
     - 106

Insertion fell by 0.7 ns and still misses the 3.0 ns budget at ss; it meets
it at tt (1.66 to 2.44 ns). Skew is unchanged: the registers behind the
clock gates sit on short trees of their own and arrive up to 1.3 ns before
the main tree's leaves, which the tree builder does not balance.
