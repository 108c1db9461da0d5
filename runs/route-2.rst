route-2 and signoff-1: the first routed base and the first whole sign-off run
==============================================================================

route-2 is ``make route`` on groute-8 (RTL 8bca356, scripts of commit
0aefd55), two passes of detailed routing on four threads, 10,662 s. The
first pass left 115,567 markers (route-1: 161,530), the second 85,505:

::

    Viol/Layer        mcon   met1    via   met2   via2   met3   met4
    Cut Spacing        196      0      7      0     11      0      0
    Metal Spacing        0  13153      0   4481      0   2286      2
    Short                0  52328     13  10226      1   2661    131
    [INFO ANT-0002] Found 189 net violations.

The second pass removed about a sixth of the markers where it worked, so 64
passes were not run (a run with 64 on eight threads was stopped in its
second pass). The layout is dirty; ``runs/route-2-layout.png`` is its
picture. Extracted timing from the flow: setup -1.26 ns (TNS -108.8 ns) at
ss, hold +0.030 ns at ss and -0.024 ns at ff.

signoff-1 is ``make signoff SIGNOFF_ARGS=--record`` on that base (commit
d423cca with RTL 8bca356), both modes at every corner, -j 8. It wrote
``runs/signoff.csv``. Verdict FAIL; every real miss is listed in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage, mutants
     - pass (mutants 29 of 30, 20 of 20)
   * - gatesim, equiv, placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions
     - every item passes; failed only on stale pending rows, now removed
   * - rtl
     - 505 registers not matched (open)
   * - structure, crossings
     - missing [[allow]] reasons and a stale shift entry (open)
   * - routing, antenna, drc, lvs
     - 35,032 markers, 189 antenna nets, 18,281 DRC, 3,025 shorts (open)
   * - slack
     - setup -1.88 ns at ss, hold -0.017 ns at tt (open)
   * - clocks, electrical
     - port skew 0.507 ns, clock slew 539 ps at tt; 186 slew pins, SRAM dout1 load (open)

Figures: 98,270 synthesized cells, 783,145 um2 of cells, 73.9% utilization
with the macros, 4.02 m of wire, 119.8 mW (49.8 mW in the SRAMs), static IR
drop 0.03% fed at the met5 pins, trig_clk skew 1.39 ns. The own checks on
the same base: scan shift through all eight chains, four-state reset and
hold-buffer area (0.13%) pass; the clock report fails on trig_clk skew and
insertion at ss.

Covered by this run: R-8 (grid, macros pass; drc and lvs open from the
routing), R-9 (the SRAM inputs held to the SDC's 1.5 ns pass electrical;
the SRAM dout1 loads do not).
