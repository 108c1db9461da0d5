groute-2: global routing after the clock tree does not converge with capacity kept back
========================================================================================

Global routing of the cts-1 database (place-5 with its clock trees and
repair) was started with three settings, each on four threads:

.. list-table::
   :header-rows: 1

   * - layer adjustments, met1 to met4
     - clock nets
     - result
   * - 0.45, 0.35, 0.10, 0.10
     - tree's non-default rules
     - 50 overflow iterations, then non-default rules dropped net by net and
       50 more; stopped after 40 minutes
   * - 0.2 on every layer
     - tree's non-default rules
     - the same pattern; stopped
   * - 0.2 on every layer, 5 iterations
     - default rule
     - 3,336 overflowing gcells, 58 s
   * - none, 30 iterations
     - default rule
     - no overflow, 142 s

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            535031        229988           42.99%             0 /  0 /  0
    met2            463542        182570           39.39%             0 /  0 /  0
    met3            347403         93093           26.80%             0 /  0 /  0
    met4            230184         31813           13.82%             0 /  0 /  0
    Total          1576160        537464           34.10%             0 /  0 /  0

With capacity kept back, 83% of the overflow lay in the band under the
north row's western banks and over those banks' edges (x = 500 to 1450 um,
y = 700 to 1150 um), on nets of the hypothesis generator, the register file
and the AHB-Lite slave, which sit together at the band's north edge. The
router spilled them onto the SRAMs, where capacity is zero. The ideal-clock
estimate on place-5 stopped with GRT-0229 (edge usage 65,535) near bank 7's
clk1 pin, where the unbuffered clock net of 7,500 sinks ran.

The flow now routes with no adjustment and takes the non-default rules off
the clock nets before global routing. Detailed routing then has no margin
kept back, which may cost it time; the run after this one measures that.
