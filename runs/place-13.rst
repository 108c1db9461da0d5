place-11 to groute-12: a taller band, small buffers under the clock gates
=========================================================================

All runs here are at RTL 990fe49 (102,053 cells after synthesis) on four
threads. place-11 and cts-5 are ``make place`` and ``make cts`` of commit
e4b2f7b on a new machine: they gave place-10's and cts-4's figures to the
last digit (-0.231 / -0.774 ns placed, -0.430 / -1.261 ns after the tree), in
735 s of placement instead of 1,266 s.

Density after the tree
----------------------

``scripts/density_bins.tcl`` on cts-5 found 78 bins of 40 um over 65% and
12 over 75%, up to 95.5%, against 10 and none at placement. All of the
densest bins lie in the column channels that hold the register file
(``u_cfg``). The tree builder had given each of the 54 clock gates' nets its
own root buffer and two leaf buffers, all clkbuf_16, for eight to 26
registers. In the channel between banks 1 and 2 they were 99 clkbuf_16 cells
(2,478 um2) next to 9,000 um2 of the register file's flops:

::

    sky130_fd_sc_hd__clkbuf_16 clkbuf_0_u_cfg\          33    825.8
    sky130_fd_sc_hd__clkbuf_16 clkbuf_1_0__f_u_cfg\     33    825.8
    sky130_fd_sc_hd__clkbuf_16 clkbuf_1_1__f_u_cfg\     33    825.8

``flow/cts.tcl`` now takes every clock buffer that drives at most eight sinks
within 80 um (half perimeter) down to clkbuf_4. In cts-7 that resized 111
buffers.

The outline
-----------

The SRAMs block met1 to met4, so the fit core's wires all run in the band
between the two rows. place-13 keeps the area and turns the outline to a
die aspect of 1.83: core 2420 x 1305.6 um, band 423.6 um tall instead of
340.8, strips of 115 um and column channels of 90 um. place-12 is the old
outline at the same density.

.. list-table::
   :header-rows: 1

   * - run
     - outline, density, tree
     - placed WNS / TNS (ns)
     - after the tree WNS / TNS (ns), ff hold
     - bins over 65% / 75%, densest
   * - place-11, cts-5
     - 2580 x 1224, 0.60, clusters 20 / 50 um
     - -0.231 / -0.774
     - -0.430 / -1.261, +0.051
     - 78 / 12, 95.5% (after the tree)
   * - place-12
     - 2580 x 1224, 0.50
     - -0.334 / -0.398
     - not run
     -
   * - place-13, cts-6
     - 2420 x 1305.6, 0.50, clusters 40 / 100 um
     - -0.306 / -2.454
     - -0.204 / -0.445, +0.046
     - 48 / 14, 86.1% (after the tree)
   * - cts-7
     - as cts-6, small buffers under the gates
     -
     - -0.145 / -0.492, +0.049
     - 45 / 7, 81.4% (after the tree)

place-13's floorplan check: utilization 46.8%, band density 53.8%, aspect
1.833, 8,307 scan flops, all targets met.

Global routing
--------------

groute-11 is ``make groute`` on cts-7 with the adjustments of the time (0.3
on met1, none above). It converged with no overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            352287        223875           63.55%             0 /  0 /  0
    met2            460366        187155           40.65%             0 /  0 /  0
    met3            345252        171758           49.75%             0 /  0 /  0
    met4            228263         33633           14.73%             0 /  0 /  0
    slow on global routes: setup wns -1.187 ns, tns -54.117 ns; hold wns 0.304 ns
    fast on global routes: setup wns 3.368 ns, tns 0.000 ns; hold wns 0.053 ns

13 nets kept antenna violations after repair; the stage took 774 s. The
worst paths are the solver's stage-4 partial products (``z1_s3`` to
``z1nt_15_s4``, 40 gates and 11.2 ns of data path), with the launching leaf
0.62 ns later than the capturing one. groute-12 tried 0.45, 0.35, 0.1 and
0.1 on met1 to met4: 7,874 overflow after 50 extra iterations and 20
minutes, so it was stopped.

CI
--

A clean clone's ``.ci/run`` (commit e4b2f7b) with placement that was not
timing-driven and had no setup repair took 38 min 7 s, since electrical
repair of the untimed placement alone ran for about 17 minutes (1,819 s of
placement), so that change was taken back. The same at commit 3b81885, with
the stage as ``make place`` runs it, took 23 min 25 s on the shared machine
(synthesis 441 s beside the tests, placement 846 s) and reproduced place-11's
figures.
