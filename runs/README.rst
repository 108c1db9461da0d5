Runs
====

One row per run that decided something. Placement runs report setup at
ss_100C_1v60 with ideal clocks, 5% OCV and 0.36 ns uncertainty, from the
flow's own timer on placement parasitics; later stages report it with the
clock trees propagated, on the parasitics named in the row. Hold is at
ff_n40C_1v95. Cells are those of the synthesized netlist unless the row
says otherwise; utilization is the floorplan check's.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells / utilization
     - record
   * - synth-1
     - before 5d66b0b (determinant in the lanes)
     - synthesis
     -
     -
     -
     -
     -
     - 59,191 (stock), 129,820 (-noabc)
     - synthesis-lane-count.rst
   * - place-0
     - before 5d66b0b
     - placement, 2380 x 1115 core
     - -1.47
     - -51.4
     - not run
     - not run
     - not run
     - 120,844 / 73.3%
     - place-0.rst
   * - synth-2
     - 5d66b0b, 3 and 4 lanes
     - synthesis
     -
     -
     -
     -
     -
     - 95,577 (3 lanes), 107,363 (4 lanes)
     - synthesis-lane-count.rst
   * - place-1
     - 5d66b0b
     - placement, 2580 x 1228 core
     - -1.84
     - -105.0
     - not run
     - not run
     - not run
     - 95,577 / 44.9%
     - place-1.rst
   * - place-2
     - 5d66b0b
     - placement with setup repair, 2580 x 1224 core
     - -0.89
     - -19.1
     - not run
     - not run
     - not run
     - 95,577 / see record
     - place-2.rst
   * - place-3
     - da5b926
     - placement with setup repair, 2580 x 1224 core
     - -0.44
     - -2.4
     - not run
     - not run
     - not run
     - 98,002 / 44.5%
     - place-3.rst
   * - groute-1
     - da5b926
     - global routing of place-3
     - -7.11
     - not read
     - not run
     - 178
     - not run
     - 98,002 / 44.5%
     - groute-1.rst
   * - place-4
     - da5b926 (checkout a4a467c)
     - placement, CI from a clean checkout, 2580 x 1224 core in a 16.32 um margin
     - -0.12
     - -0.86
     - not run
     - not run
     - not run
     - 98,002 / 44.3%
     - place-4.rst
   * - place-5
     - 32ce60e
     - placement, outer channels 44 um, pin keep-outs, chains stitched
     - -0.39
     - -4.02
     - not run
     - not run
     - not run
     - 98,212 / 44.9%
     - place-5.rst
   * - cts-1
     - 32ce60e
     - clock trees and repair on place-5
     - -0.57
     - -3.55
     - +0.050
     - not run
     - not run
     - 98,212 / see record
     - cts-1.rst
   * - groute-2
     - 32ce60e
     - global routing of cts-1 with capacity kept back (stopped)
     -
     -
     -
     - did not converge; 0 without adjustments
     -
     -
     - groute-2.rst
   * - groute-3
     - 32ce60e
     - global routing and repair of cts-1
     - -1.60 (global-route parasitics)
     - -116.5
     - +0.042
     - 0
     - not run
     - 118,024 placed cells
     - groute-3.rst
   * - place-6
     - 32ce60e, Booth multipliers
     - synthesis, placement stopped before repair
     - -4.92 (before repair)
     -
     -
     -
     -
     - 91,967
     - place-6.rst
   * - route-1
     - 32ce60e
     - detailed routing of groute-3 (stopped in the second pass)
     -
     -
     -
     - 0 at global route
     - 161,530 after the first pass
     - 118,024 placed cells
     - route-1.rst
   * - groute-4
     - 32ce60e, core 2580 x 1290, density 0.50, adjustments 0.3/0.15/0.1/0.1
     - global routing and repair
     - -2.72 (global-route parasitics)
     - -258.8
     - -0.065
     - 0
     - not run
     - 41.5% at placement
     - groute-4.rst
   * - groute-5
     - 32ce60e, density 0.55, adjustments 0.3/0.15/0.1/0.1
     - global routing and repair (stopped before antenna repair)
     - -2.25 (global-route parasitics)
     - -180.7
     -
     - 74
     - not run
     -
     - groute-4.rst
   * - place-7
     - 8bca356 (eight-stage solver)
     - placement, place-5's floorplan
     - -0.19
     - -0.58
     - not run
     - not run
     - not run
     - 98,278 / 44.7%
     - place-7.rst
   * - cts-2
     - 8bca356
     - clock trees and repair on place-7
     - -0.07
     - -0.13
     - +0.050
     - not run
     - not run
     - see record
     - cts-2.rst
   * - groute-6
     - 8bca356
     - global routing and repair of cts-2
     - -1.03 (global-route parasitics)
     - -97.3
     - +0.019
     - 0
     - not run
     - see record
     - groute-6.rst
   * - cts-3
     - 8bca356
     - clock trees on place-7, root buffer at the trig_clk pin
     - -0.07
     - -0.13
     - +0.050
     - not run
     - not run
     - see record
     - cts-3.rst
   * - groute-7
     - 8bca356
     - global routing and repair of cts-3, nothing kept back
     - -1.01 (global-route parasitics)
     - -83.1
     - +0.033
     - 0
     - not run
     - see record
     - groute-7.rst
   * - groute-8
     - 8bca356
     - global routing and repair of cts-3, 0.3 of met1 kept back
     - -1.38 (global-route parasitics)
     - -132.1
     - -0.001
     - 0
     - not run
     - see record
     - groute-7.rst
   * - route-2
     - 8bca356
     - two passes of detailed routing of groute-8
     - -1.26 (extracted, flow)
     - -108.8
     - -0.024
     - 0 at global route
     - 85,505 after the second pass
     - 783,145 um2 of cells
     - route-2.rst
   * - signoff-1
     - 8bca356
     - whole sign-off run on route-2, both modes, every corner
     - -1.88
     - see signoff.csv
     - -0.017 (tt)
     -
     - 35,032 router, 18,281 DRC
     - 98,270 synthesized
     - route-2.rst
   * - place-8, groute-9
     - 8bca356, one site of padding
     - placement and global routing
     - -0.61 placed, -2.37 global route
     -
     - -0.069
     - 0
     - not run
     -
     - place-8.rst
   * - place-9, groute-10
     - caf4040 (frozen RTL)
     - placement, tree, global routing
     - -1.22 placed, -1.85 global route
     - -65.4
     - +0.020
     - 0
     - not run
     -
     - place-8.rst
   * - place-10, cts-4, E2, E3
     - 990fe49
     - placement, tree, two variants
     - -0.231 placed, -0.430 after the tree
     - -0.774, -1.261
     - +0.051
     - not run
     - not run
     - 102,053 / 46.4%
     - place-10.rst
   * - place-11, cts-5
     - 990fe49 (checkout e4b2f7b)
     - placement and tree on a new machine, same figures as place-10 and cts-4
     - -0.231 placed, -0.430 after the tree
     - -0.774, -1.261
     - +0.051
     - not run
     - not run
     - 102,053 / 46.4%
     - place-13.rst
   * - place-12
     - 990fe49
     - placement at density 0.50
     - -0.334
     - -0.398
     - not run
     - not run
     - not run
     - 102,053
     - place-13.rst
   * - place-13, cts-6, cts-7
     - 990fe49, core 2420 x 1305.6 um
     - placement, tree without and with small buffers under the gates
     - -0.306 placed, -0.145 after the tree (cts-7)
     - -2.454, -0.492
     - +0.049
     - not run
     - not run
     - 102,053 / 46.8%
     - place-13.rst
   * - groute-11
     - 990fe49, core 2420 x 1305.6 um
     - global routing and repair of cts-7
     - -1.187 (global-route parasitics)
     - -54.1
     - +0.053
     - 0
     - not run
     -
     - place-13.rst
   * - groute-12
     - 990fe49, adjustments 0.45/0.35/0.1/0.1
     - global routing of cts-7 (stopped)
     -
     -
     -
     - 7,874 after 50 extra iterations
     -
     -
     - place-13.rst
   * - route-3
     - 990fe49
     - detailed routing of groute-11 (stopped in the second pass)
     -
     -
     -
     - 0 at global route
     - 138,266 after the first pass
     -
     - route-3.rst
   * - place-14, cts-8, groute-13
     - 33c085e
     - placement, tree, global routing
     - -0.761 placed, -1.529 global route
     - -4.708, -35.46
     - +0.013
     - 0
     - not run
     - 103,347
     - place-16.rst
   * - place-15
     - bd3fba7, four repair passes
     - placement
     - -0.878
     - -2.548
     - not run
     - not run
     - not run
     - 103,312 / 46.8%
     - place-16.rst
   * - place-16, cts-9, groute-14
     - bd3fba7, ten repair passes (checkout 035e7e1)
     - placement, tree, global routing
     - -0.389 placed, -0.476 after the tree, -0.961 global route
     - -0.724, -0.719, -18.93
     - +0.041
     - 0
     - not run
     - 103,312 / 46.9%
     - place-16.rst
   * - route-4
     - bd3fba7 (checkout 035e7e1)
     - first pass of detailed routing alone on groute-14
     -
     -
     -
     - 0 at global route
     - 143,196 after the first pass
     -
     - route-3.rst
   * - eco-1
     - bd3fba7 (route-4's database)
     - ECO stage through incremental global routing, on route-4
     - -1.368 (flow's extraction, ss, after repair)
     - -318.1
     - 0.050 at ff, 60 ps uncertainty
     - 0
     - not run
     - 544 added, 1,483 moved, of 140,181 instances
     - eco-1.rst
   * - eco-2
     - 86bd32f (checkout ffc20d2)
     - production ECO stage on repair-5's final database, to global routing
     - -0.337 before, -0.100 after, sign-off's parasitics
     - -0.1
     - +0.051 at ff with 60 ps
     - 0
     - not routed in detail
     - 478 cells added, 2,472 resized, 1,206 moved
     - eco-2.rst
   * - eco-3
     - 86bd32f (checkout 44841ed and the slew rounds)
     - eco-2 with nets of changed cells estimated again and repaired in rounds, to global routing
     - -0.096 after, sign-off's parasitics
     - -0.1
     - +0.051 at ff with 60 ps
     - 0
     - not routed in detail
     - 498 cells added, 2,474 resized, 1,208 moved; 7 pins over 1.0 ns at ss
     - eco-2.rst
   * - eco-4
     - 86bd32f (checkout a12672c)
     - production ECO stage on resize-3's final database with the old guides put back, to global routing
     - -4.408 before, -1.624 after, sign-off's parasitics
     - -311.9 before, -129.4 after
     - +0.051 at ff with 60 ps
     - 33,194 in the incremental global route before the old guides went back on 6,344 of 6,695 nets
     - not routed in detail
     - 641 cells added, 2,732 resized, 1,409 moved; 89 pins over 1.0 ns at ss
     - eco-4.rst
   * - cts-10
     - bd3fba7 (checkout 6723e88)
     - tree designed from the floorplan on place-16, global routing
       stopped in antenna repair (EST-0005)
     - -0.469 after the tree, -1.095 global route (antenna step fixed in a
       scratch copy)
     - -0.691, -20.26
     - +0.058, +0.012 global route
     - 0
     - not run
     - 103,312
     - cts-10.rst
   * - route-5
     - bd3fba7 (checkout 035e7e1)
     - detailed routing of groute-14 to its seventh pass, stopped
     -
     -
     -
     - 0 at global route
     - 143,196 after pass 0, 53,215 after pass 3, 13,967 after pass 7
     - 103,312 / 50.6% at global route
     - route-5.rst
   * - place-17, groute-15
     - bd3fba7 (checkout 4b611ea)
     - placement on the 2475 x 1354.56 um outline, global routing stopped
     - -1.650 placed
     - -9.166
     - not run
     - 222 after 50 extra iterations
     - not run
     - 103,312 / 41.9%
     - place-18.rst
   * - place-18, groute-16
     - 3ed818a (checkout 5389110)
     - placement, stock tree, global routing stopped in antenna repair
     - -0.068 placed, +0.034 after the tree
     - -0.075, 0
     - +0.052 at ff after the tree
     - 127 after 50 extra iterations
     - not run
     - 103,888 / 41.8%
     - place-18.rst
   * - cts-11, groute-17, route-6
     - 3ed818a (checkout fa6b9e4)
     - designed tree, global routing, detailed routing
     - +0.047 after the tree, -0.180 global route
     - 0, -1.646
     - +0.057 after the tree, +0.061 global route
     - 0
     - see record
     - 103,888 / 44.2% at global route
     - route-6.rst
   * - route-7, signoff-2
     - 3ed818a (checkout 6ffec4e, sign-off at 4b44870)
     - detailed routing of groute-17, final database from the route stage, whole sign-off run
     - -0.984 flow extraction, -1.613 sign-off
     - -256.0 flow extraction
     - +0.043 flow extraction, +0.055 sign-off
     - 0
     - 0 markers after pass 21; sign-off's drc, lvs and routing pass
     - 103,880 synthesized
     - route-7.rst
   * - repair-1, repair-2
     - 3ed818a (checkouts 1e86093, 9f4ce46)
     - repair on route-7's extracted parasitics, then incremental detailed routing
     - +0.070 after repair on estimates for new wires
     - 0
     - +0.056
     - 0
     - repair-1 stalled near 18,000 markers; repair-2 see record
     - 288 cells changed, 883 diodes
     - route-7.rst
   * - repair-3, signoff-3
     - 3ed818a (checkout 558884e)
     - repair on sign-off's parasitics of route-7, die routed again, whole sign-off run
     - +0.050 after repair, -0.591 sign-off
     - -40.2 sign-off
     - +0.046 sign-off
     - 0
     - 0 markers after pass 21; sign-off's drc, lvs and routing pass
     - 44.8% routed
     - route-7.rst
   * - repair-4, its sign-off probe
     - 3ed818a (checkout 4afb144)
     - second repair round on signoff-3's parasitics, die routed in detail again along kept global routes; sign-off run not recorded
     - +0.303 after repair, -0.810 sign-off
     - -121.6 sign-off
     - +0.046 after repair
     - 0
     - 0 markers after pass 27; sign-off's drc, lvs and routing pass; 133 antenna nets
     - 156 cells changed, 2,497 diodes
     - repair-4.rst
   * - antenna-1
     - 3ed818a (checkout 4afb144)
     - post-route antenna stage on repair-4, two rounds
     - not timed
     -
     -
     - 0
     - 0 markers after each round; 133, 7, then 2 antenna nets
     - 630 diodes
     - repair-4.rst
   * - place-19, cts-12, groute-18
     - 86bd32f (checkout 86bd32f)
     - new allocation logic in hit_bank, to global routing
     - +0.088 placed, +0.061 after the tree, -0.286 global route
     - -1.0 global route
     - +0.065 global route
     - 0
     -
     - 103,896 / 43.6% at global route
     - groute-18.rst
   * - route-8, its sign-off probe
     - 86bd32f (checkout c62f8e4)
     - detailed routing of groute-18; sign-off of the route stage's final database, parasitics, slack, electrical, antenna and clocks only, not recorded
     - -0.833 sign-off, 77 endpoints
     - -19.7 sign-off
     - +0.066 sign-off
     - 0
     - 0 markers after pass 16; 208 antenna nets
     - 103,896 synthesized
     - groute-18.rst
   * - repair-5, its sign-off probe
     - 86bd32f (checkout 9256569)
     - repair on sign-off's parasitics of route-8, die routed again from global routing; sign-off of its final database, parasitics, slack, electrical and clocks only, not recorded
     - +0.113 after repair, -0.290 global route, -0.337 sign-off, 24 endpoints
     - -2.6 sign-off
     - +0.051 sign-off
     - 0
     - 0 markers after pass 14; 166 antenna nets
     - 316 cells added or resized
     - repair-5.rst
   * - antenna-2, antenna-3
     - 86bd32f (checkout 8fcedf0 and before)
     - post-route antenna stage on repair-5; stopped
     - not timed
     -
     -
     -
     - DRT-1231 on reset pins, then 5,941 markers in every pass from 16 to 63 (antenna-2)
     - 631 diodes
     - repair-5.rst
   * - resize-1
     - 86bd32f (checkout 8fcedf0)
     - sizing on sign-off's parasitics of repair-5, diodes, die routed again along kept global routes, antenna rounds; stopped in the first antenna round
     - -0.337 before, +0.013 after sizing, on sign-off's parasitics
     - 0.0 after sizing
     - +0.051 after sizing
     -
     - 0 markers after pass 21 of the full route; 109 antenna nets; 360 markers after pass 10 of the first antenna round
     - 26 cells resized, 633 + 450 diodes
     - repair-5.rst
   * - resize-2
     - 86bd32f (checkout b0cb804)
     - the same stage run to its end; failed at its last line, and make deleted the database written
     - +0.013 after sizing, on sign-off's parasitics; not timed after the route
     - 0.0 after sizing
     - +0.051 after sizing
     -
     - 0 markers after pass 21 of the full route and after each of three antenna rounds; 0 antenna nets
     - 26 cells resized, 633 + 450 + 80 + 25 diodes
     - repair-5.rst
   * - place-20
     - 86bd32f (checkout 28d89b2)
     - placement, 2475 x 1327.36 core
     - +0.023
     - 0.0
     - not run
     - not run
     -
     - 103,896 / 42.8%, band 49.5%
     - groute-23.rst
   * - cts-13, groute-19
     - 86bd32f (checkout 28d89b2)
     - previous clock tree on place-20, to global routing
     - +0.050 after the tree, -0.576 global route
     - -4.7 global route
     - +0.028 global route
     - 0
     -
     - 103,896 synthesized
     - groute-23.rst
   * - cts-14, groute-20 to groute-23
     - 86bd32f (checkout c291b08 and 4e81700)
     - new clock tree on place-20, to global routing; groute-20 stopped (EST-0104), groute-21 routed the whole die again after the trim, groute-22 without the trim on global routes
     - +0.059 after the tree; -0.511 (groute-21), -0.399 (groute-22), -0.413 (groute-23) global route
     - -2.4, -4.0, -2.7 global route
     - -0.018, +0.042, +0.021 global route
     - 0
     -
     - 103,896 / 45.4% and band 52.2% at global route (groute-23)
     - groute-23.rst
   * - route-9
     - 86bd32f (checkout 3c8d23a, merged as aff510d)
     - detailed routing of groute-23, 12 threads
     - not timed
     -
     -
     - 0
     - 0 markers after pass 21 (117,207 after pass 0); 266 antenna nets
     - 103,896 synthesized
     - route-9.rst
   * - route-10
     - 86bd32f (checkout 4a63d12)
     - synthesis to detailed routing from an empty build, 4 threads and 12 for the detailed route; 2 h 35 min
     - +0.023 placement, +0.059 after the tree, -0.413 global route
     - -2.7 global route
     - +0.021 global route
     - 0
     - 0 markers after pass 21, every pass as route-9's
     - 103,896 synthesized
     - route-10.rst
   * - repair-7
     - 86bd32f (checkout 4a63d12)
     - repair stage on route-10 with sign-off's parasitics, die routed again along kept global routes; 9,806 s
     - -0.903 before, +0.001 after repair, on sign-off's parasitics and estimates for new wires; -1.871 at sign-off on the routed final database (slack check only)
     - -31.5 before, 0.0 after repair; 8 endpoints miss at sign-off
     - -0.009 before, +0.054 after repair; +0.068 at sign-off
     -
     - 0 markers after pass 36 (738 after pass 17); 181 antenna nets after the route
     - 341 cells added or resized, 935 diodes
     - repair-7.rst
   * - resize look on route-10
     - 86bd32f (checkout 38ce10d with the slew round's fix)
     - sizing stage with RESIZE_STOP=repair on route-10 and sign-off's parasitics of its final database; nothing written
     - -0.903 before, +0.090 after, on sign-off's parasitics
     - 0.0 after
     - +0.051 after
     -
     - not routed; 44 pins over 1.4 ns of slew left
     - 3 SRAM clock buffers, 10 tree buffers, 42 + 59 cells resized
     - repair-7.rst
   * - resize-3, signoff-4
     - 86bd32f (checkout 9cc7879)
     - sizing stage on route-10 with sign-off's parasitics of its final database, 12 slew buffers, die routed in detail again along kept global routes, then antenna rounds; signoff-4 (whole run, recorded) on the routed database before the rounds
     - -0.903 before, +0.090 after sizing, on sign-off's parasitics; -4.403 at sign-off
     - 0.0 after sizing; -310.1 at sign-off, 130 endpoints
     - +0.051 after sizing; -0.150 at sign-off (tt), on detoured clock nets
     - 57 in the incremental global route
     - 0 markers after pass 18, and after pass 19 in the first antenna round; routing and lvs pass; 158 antenna nets before the rounds, 11 after the first, none after the third (--only run on the final database: antenna, routing and clocks pass, setup -4.409, hold +0.038)
     - 107 cells resized, 3 SRAM clock and 12 slew buffers, 1,004 + 584 + 73 diodes; 45.6% utilization
     - resize-3.rst
   * - resize-4
     - 86bd32f (checkout bdf15ef)
     - sizing stage on route-10 as resize-3, with the old guides put back on the rerouted nets and the diodes' nets; die routed in detail again along kept global routes, three antenna rounds; 9,061 s
     - -0.903 before, +0.090 after sizing, on sign-off's parasitics; -0.008 at sign-off before the antenna rounds, -0.0035 after them (--only runs, 1 endpoint)
     - 0.0 after sizing; -0.008 and -0.0035 at sign-off
     - +0.038 at sign-off before the rounds, +0.042 after them
     - old guides back on 263 of 268 rerouted nets and 314 of 376 diode nets
     - 0 markers after pass 16; antenna rounds 160, 14 and 3 nets, none after the third (antenna passes); 21 slew and 1 capacitance pin before the rounds, 27 and 2 after them; clocks passes
     - 107 cells resized, 3 SRAM clock and 12 slew buffers, 992 + 591 + 87 + 37 diodes
     - resize-4.rst
   * - mend-1, signoff-5
     - 86bd32f (checkouts 8eb84bc and 11a13aa; signoff-5 at 24bfd2c)
     - mend stage on resize-4's routed database with sign-off's parasitics of its final database: first try routed the changed nets among kept wires (stopped), second try routed the die again along kept global routes, three antenna rounds, 10,304 s; signoff-5 (whole run, recorded) on its final database
     - -0.004 before, +0.071 after, on sign-off's parasitics; +0.0022 at sign-off
     - 0.0
     - +0.042 before, +0.051 after (ff); +0.047 at sign-off
     -
     - first try: 1,353 markers from pass 12 to pass 64; second try: 0 after pass 27, antenna rounds 139, 10 and 4 nets, none left; drc, lvs, routing, antenna and clocks pass; electrical misses (35 slew pins, 1 capacitance pin)
     - 7 cells added, 13 resized, 8 moved, 493 + 62 + 31 diodes; 45.8% utilization
     - mend-1.rst
   * - eco-5, eco-6
     - 86bd32f (checkouts 091f37d and e339310)
     - production ECO stage on the mend's final database with slew repaired by sizing, repeaters and (eco-6) buffers beside the drivers, to global routing
     - +0.002 before and after, sign-off's parasitics and estimates for new wires
     - 0.0
     - +0.053 at ff with 60 ps
     - 11,838 in the incremental global route before the old guides went back on 4,165 of 4,352 nets
     - not routed in detail
     - eco-6: 294 cells added, 1,748 resized, 918 moved; no pin over 1.0 ns at any corner (eco-5: 306 on 42 nets)
     - eco-5.rst
   * - mend-2, signoff-6
     - 86bd32f (checkout 091f37d; second try e339310's stage code; signoff-6 at 4502ea8)
     - second mend round on the mend's routed database with sign-off's parasitics of its final database: drivers sized, one net given repeaters, die routed again along kept global routes, two antenna rounds; first try's database lost to a failure after its route, second try 10,345 s; signoff-6 (whole run, recorded) on its final database
     - +0.002 before, +0.051 after, on sign-off's parasitics and estimates for the repeaters; -1.670 at sign-off
     - -29.97 at sign-off, 70 endpoints
     - +0.047 before, +0.056 after (ff); +0.057 at sign-off
     -
     - 0 markers after pass 28; antenna rounds 98 and 7 nets, none left; drc, lvs, routing, antenna and clocks pass; electrical misses (3 slew pins, 1 capacitance pin)
     - 10 cells added, 28 resized, 14 moved, 310 + 61 diodes; 140,791 instances without fill
     - mend-2.rst
   * - route-11
     - 801f204 (checkout 801f204)
     - synthesis to detailed routing from an empty build, 4 threads and 12 for the detailed route; 3 h 50 min
     - -0.020 placement, -0.030 after the tree, -0.609 global route
     - -4.2 global route
     - -0.142 global route (ff)
     - 0
     - 0 markers after pass 22
     - 103,897 synthesized
     - route-11.rst
   * - resize-5
     - 801f204 (checkout a66bfc2)
     - the sizing stage's repair on route-11 with sign-off's parasitics of its final database, stopped before its route (RESIZE_STOP=repair)
     - -1.052 before, +0.200 after, on sign-off's parasitics
     - -28.5 before, 0 after
     - -0.034 before, +0.050 after (ff)
     - not routed
     - not routed
     - 117 resized, 2 SRAM clock buffers, 15 hold buffers, 3 slew buffers
     - resize-5.rst
   * - resize-6, signoff-7
     - 801f204 (checkout fc57385; signoff-7 at 9d1acb1)
     - the sizing stage on route-11 to its end (repair as resize-5, the die routed again along kept global routes, two antenna rounds), 15,403 s; filled into the final database; signoff-7 (whole run, recorded) on it
     - +0.200 before the stage's route, on the route's parasitics; -0.059 at sign-off, 1 endpoint
     - -0.059 at sign-off
     - +0.050 before the route (ff); +0.040 at sign-off
     -
     - 0 markers after pass 32; antenna rounds 169 and 10 nets, none left; drc, lvs, routing, antenna and clocks pass; electrical misses (69 slew pins, 2 capacitance pins)
     - 139,791 instances without fill; 45.7% utilization
     - resize-6.rst
   * - eco-7
     - 801f204 (checkout fc57385)
     - production ECO stage with the clock wires kept (keep_clock) on route-11's final database, which is not signed off, to global routing; then a probe of the detailed route's pin access and first pass among the kept clock wires
     - -1.052 before, -0.809 after, sign-off's parasitics and estimates for new wires
     - -28.5 before and after
     - +0.050 at ff with 60 ps
     - 1,303 in the incremental global route before the old guides went back on 3,766 of 3,876 nets
     - pin access without DRT-1231; 121,607 markers after the first pass, later passes not run
     - 528 cells added, 1,536 resized, 804 moved; 286 upsized flops set back to their base size; 774 clock nets' wires unchanged after global routing
     - eco-7.rst
   * - mend-3, signoff-8
     - 801f204 (checkout 9131639; signoff-8 at 7614745)
     - mend stage on resize-6's routed database with sign-off's parasitics of its final database: 13 drivers upsized, 6 cells sized for setup, 3 hold buffers, no other buffer; die routed again along kept global routes, two antenna rounds, 12,936 s; signoff-8 (whole run, recorded) on its final database
     - -0.059 before, +0.107 after, on sign-off's parasitics; -0.026 at sign-off, 1 endpoint
     - -0.026 at sign-off
     - +0.040 before, +0.053 after (ff); +0.059 at sign-off
     -
     - 0 markers after pass 22; antenna rounds 129 and 1 nets, none left; drc, lvs, routing, antenna and clocks pass; no slew pin; electrical misses on 1 capacitance pin (an SRAM dout1, 29.18 fF against 27.56)
     - 140,223 instances without fill; 45.8% utilization
     - mend-3.rst
   * - pin-mend-1
     - 801f204
     - one buffer beside an SRAM output pin over its capacitance limit, on mend-3's routed database with sign-off's parasitics of its final database; only the changed nets routed again among the kept wires, 3 threads, 4,063 s
     - -0.026 before and after (estimated new nets)
     -
     - +0.059 (ff), unchanged
     -
     - 103 markers left after 64 passes, around reset nets that DRT-1231 made the route remove; database not used
     - 140,224 instances
     - pin-mend-1.rst
   * - mend-4, signoff-9
     - 801f204 (checkout 2dddc83; signoff-9 at 441b65c)
     - second mend round on mend-3's routed database with sign-off's parasitics of its final database: 6 drivers upsized, 28 cells sized for setup, no buffer; die routed again along kept global routes, three antenna rounds, 14,748 s; signoff-9 (whole run, recorded) on its final database
     - -0.026 before, +0.167 after, on sign-off's parasitics; +0.102 at sign-off
     - 0 at sign-off
     - +0.059 before and after (ff); +0.052 at sign-off
     -
     - 0 markers after pass 17; antenna rounds 91, 3 and 1 nets, none left; drc, lvs, routing, antenna, slack and clocks pass; no slew pin; electrical misses on 1 capacitance pin (the same SRAM dout1, 28.65 fF against 27.56)
     - 140,511 instances without fill; 45.8% utilization
     - mend-4.rst
