place-10, cts-4, E2 and E3: the carry-save z prediction
=======================================================

place-10 is ``make place`` at commit 990fe49, whose hypothesis generator
forms the layer z prediction as a carry-save tree of eleven rows ahead of
one add (groute-10 had its old form, ``u_hyp/g_lane[2].p1_z``, at -1.85 ns).
An exhaustive simulation of all 2^32 inputs of the new function against the
old one in Verilator found no mismatch. Settings as place-9 (density 0.60,
no padding), four threads.

::

    synthesis: 102,053 cells, chip area 2,163,676 um2 (synth_stat)
    setup at ss_100C_1v60: wns -0.231 ns, tns -0.774 ns
    ok   utilization    46.4%, cells 757,588 um2
    ok   band density   55.0% (at most 65%)
    8,307 scan flops in eight chains
    placement: 1,266 s on four threads

``u_hyp/g_lane[*].p1_z`` has left the endpoint list; the worst endpoints are
the solver's ``z1nt_*_s4`` products and ``kept_z1``. This meets the placed
target of about -0.6 ns. In 40 um bins of cell area over free area, 12 bins
are over 65% and the densest is 74.9%.

cts-4 is ``make cts`` on place-10: setup -0.430 ns (TNS -1.261 ns) at ss
with propagated clocks on placement parasitics, hold +0.138 ns at ss and
+0.051 ns at ff, 211 s.

Two variants from the same netlist, judged after the tree:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS / TNS (ns)
     - dense bins (over 65%, densest)
     - after the tree WNS / TNS (ns), ff hold
   * - place-10, cts-4
     - none
     - -0.231 / -0.774
     - 12, 74.9%
     - -0.430 / -1.261, +0.051
   * - E3
     - PLACE_DENSITY = 0.50
     - -0.334 / -0.398
     - 3, 70.5%
     - -0.336 / -0.511, +0.051
   * - E2
     - tree of place-10 with CTS_CLUSTER_SIZE = 40, CTS_CLUSTER_DIAMETER = 100
     -
     -
     - -0.357 / -1.130, +0.054

The lower density spreads the band's hot spots with little cost in slack;
larger leaf clusters left setup 0.07 ns better than the default tree did. A fourth
variant, E4 (placement without timing-driven global placement, to time CI),
and global routing of all three were cut off when the machine stopped; no
figure of theirs exists, and the build folders were lost with the machine.
