place-5: wider outer channels, pin keep-outs and stitched chains
================================================================

``make place`` on RTL 32ce60e, where the predictor's curvatures are
registered ahead of the curvature-times-radius product (groute-1's worst
path). The floorplan widens the outer channels from 30 to 44 um under soft
placement blockages and stops the rows 10 um short of each SRAM's upper and
lower edges, with a hard blockage on the read-port side. Eight scan chains
are stitched after global placement.

Two tries failed before this one. With hard blockages over the outer
channels, the legalizer could not place the north ports' buffers
(DPL-0036), and with the pin keep-out as a blockage only, the taps already
placed inside it failed the row check (DPL-0004). The blockages over the
outer channels are soft now, and the tap stage cuts the rows at the
keep-out.

::

    scan flops: 82 on fab_clk, 7532 on trig_clk
    chain 0: 82 flops
    chain 1: 1076 flops            (chains 2 to 7 alike)
    setup at ss_100C_1v60: wns -0.393 ns, tns -4.020 ns
    ok   utilization            44.9% (target 46%, 40% to 50%), cells 733342 um2, free area 1631828 um2
    ok   band density           55.6% (at most 65%), band 340.8 um tall, 840453 um2 free
    floorplan and scan targets met

.. list-table::
   :header-rows: 1

   * - figure
     - place-4
     - place-5
   * - WNS at ss, ideal clocks
     - -0.12 ns
     - -0.39 ns
   * - TNS
     - -0.86 ns
     - -4.02 ns
   * - band height
     - 368.4 um
     - 340.8 um
   * - band density
     - 52.8%
     - 55.6%

The 34 failing endpoints are the solver's stage-3 partial products of C
(``zzd``, ``z0nz``, ``z1nt``, 12 by 30 to 40 bits in one cycle), its stage-1
products of the lane sums, two predictor stage-1 z values and two lane
registers. The band is 28 um lower than in place-4, which pulls the solver
and the lanes closer together and leaves the wider multipliers as the
limit. Placement took 923 s on four threads.

Not checked here: congestion, which the post-tree global route measures
(groute-2).

CI's flow (``bash .ci/run``) from a fresh clone of commit e4f2938, with an
empty build folder and no HOME, reproduced these figures to the last digit
(``wns -0.393 ns, tns -4.020 ns``, the same floorplan check) and exited 0
after 29 min 57 s, with the tests beside synthesis and placement. Its
sign-off part passed lock, design, bench (16 items, 53 s), coverage (57 s),
mutants (225 s), and on the placed database placement, constrained,
exceptions and sdc.
