# Welland-TF

Welland-TF is the looper track fitter of one quadrant chip of a drift-chamber
trigger. For every circle seed from the upstream track finder it tests one
turn hypothesis in each of its fit lanes, fits z0 and tan(lambda) to the
stereo hits that match each turn, picks the best turn, refits from it, and
sends one 96-bit track exactly 128 cycles after the seed. Hits are kept in
eight banks of 256 x 32 SRAM, interleaved by azimuth bin. The block is one
flat level, `welland_tf`, in sky130hd at 83.3 MHz, with three fit lanes.

![routed layout](runs/route-11-layout.png)

The picture is route-11's routed database, on the RTL of commit 801f204.
The final database that signoff-5 signed off in part, of the RTL before
it, is in `runs/mend-1-layout.png`: route-10, then the sizing stage with the old global
routes kept on the nets it routes again (resize-4), then the mend. The
SRAMs sit in two rows of four, the north row mirrored so that every read
port faces the central band that holds the fit core. Earlier pictures are
in `runs/` (resize-4, resize-3, repair-7, route-9, place-18).

## Targets

The design is not signed off. Commit 801f204 changed the RTL: the AHB-Lite
slave's bus state now leaves reset with `fab_rst_n` itself, because an
access in the first cycle after a fabric reset was answered OKAY without
being performed. The layout is therefore being built again from that RTL,
and no sign-off run has been made on it yet. On it the chain has reached
the routed database of route-11 (`runs/route-11.rst`: no router marker
after pass 22, 3 h 50 min from an empty build) and a look at the sizing
stage's repair before its route (resize-5, `runs/resize-5.rst`: setup
+0.200 ns and hold +0.050 ns or more at every corner on sign-off's
parasitics, with 15 hold buffers and 3 slew buffers); the sizing stage's
route and everything after it are not yet run.

The table keeps the figures of the last whole sign-off runs, which were
made on the layout of the RTL before that change. signoff-5 (`signoff run
signoff/welland_tf.toml -j 8 --record`, `runs/signoff.csv`) ran at commit
24bfd2c on the final database of route-10 (`runs/route-10.rst`), the
sizing stage resize-4 (`runs/resize-4.rst`) and the mend stage mend-1
(`runs/mend-1.rst`). Its verdict is SIGNOFF FAIL: 27 checks pass, `drc`,
`lvs`, `routing`, `antenna`, `clocks`, `rtl`, `gatesim`, `power`, `ir` and
`goals` among them, and `electrical` misses. Setup and hold are met at
every corner (+0.0022 ns and +0.047 ns). signoff-6 (`runs/mend-2.rst`, at
commit 4502ea8 on the second mend round's final database) is SIGNOFF FAIL
as well: 27 checks pass, and setup misses by 1.670 ns on 70 endpoints and
slew on 3 pins, on the repeaters that the round put on one long net on
placement estimates. Figures marked "an estimate (SRAM)" rest on the SRAM
macro's typical-only Liberty model (TT, 1.8 V, 25 C), which the flow and
sign-off use at every corner with a 10% derate.

| target | specification | measured | run |
|---|---|---|---|
| trig_clk setup at ss_100C_1v60, 5% OCV, 360 ps, routed and extracted | slack >= 0 at 12.0 ns | +0.0022 ns (g_lane[0] z_hi_r5[3] to kept_zz[18]), an estimate (SRAM) | signoff-5 |
| hold, every corner, 40 ps | slack >= 0 | +0.047 ns, an estimate (SRAM) | signoff-5 |
| detailed routing, DRC, LVS | clean | no router marker (pass 27, and after each antenna round); `routing`, `drc` and `lvs` pass | mend-1, signoff-5 |
| antenna | none | none (`antenna` passes) | signoff-5 |
| slew and capacitance at ss | 1.5 ns, Liberty limits | 35 pins over 1.5 ns (worst 2.359 ns), 1 pin over its capacitance limit (129.5 fF against 81.49 fF), all on nets that the mend's repair buffered on placement estimates or that span banks 0, 1 and 5 (missed; signoff-6: 3 pins, worst 1.983 ns, and 1 capacitance pin) | signoff-5, signoff-6 |
| clock pin slew at tt | 0.15 ns | `clocks` passes; the own clock report reads 0.208 ns at u_bank_6's SRAM clk0 on the flow's extraction (3 pins) | signoff-5, own clock report |
| port skew | 0.5 ns | 0.205 ns (`clocks` passes) | signoff-5 |
| clock skew and insertion at ss | 0.5 ns and 3.0 ns | trig_clk 0.624 ns and 2.508 to 3.132 ns (missed); fab_clk 0.101 ns and up to 0.954 ns | own clock report on signoff-5's build |
| bank output register to its dout1 pin | at most 100 um | 45.8 um | floorplan check on signoff-5's build |
| hold buffers | under 8% of cell area | 0.10% | own check on signoff-5's build |
| static IR drop | 2.5% | 0.03% (`ir` passes) | signoff-5 |
| power | | 111.8 mW | signoff-5 |
| seed-to-track latency, seed interval | 128 cycles, 96 cycles | 128, 96 | `bench` in signoff-5 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | passes (`coverage`, `mutants`) | signoff-5 |
| RTL against the routed netlist | rtl check passes | passes, 131 of 131 outputs proved equal | signoff-5 |
| scan shift | every chain shifts | 8 chains, 8,486 flops, no mismatch | own check on signoff-5's build |
| four-state reset | no control output unknown after reset | passes: no X or Z on track_valid, ahb_hreadyout or ahb_hresp after reset (simulating Yosys's elaboration of the RTL) | `scripts/four_state.py` on signoff-5's build |
| cell count | at most 200,000 synthesized | 103,888 | signoff-5 |
| utilization, band density | 46% +-1 on the routed database, at most 65% | 45.8%, band 52.6% | floorplan check on signoff-5's build |
| outline | die at most 3.53 mm2, aspect 1.8 to 2.2 | die 2507.64 x 1360.0 um (3.41 mm2, 1.84) | signoff-5 |
| modes | func and shift | both timed at every corner | signoff-5 |
| CI | about 20 minutes | 25 min 42 s, passed, with an empty HOME, beside a two-thread probe (33 min 30 s on d63adad beside route-11's detailed route) | `.ci/run` on bc58f71 |

The worst setup path of signoff-5 (excerpt of the run's
`timing/func/ss_100C_1v60/setup.rpt`):

```
Startpoint: g_lane[0].u_lane/z_hi_r5[3]$_SDFF_PN1_
Endpoint: g_lane[0].u_lane/kept_zz[18]$_DFFE_PP_
     2   13.2492    0.1304    0.6944    3.8435 v g_lane[0].u_lane/z_hi_r5[3]$_SDFF_PN1_/Q (sky130_fd_sc_hd__sdfxtp_1)
     ... 44 cells in g_lane[0].u_lane ...
                    0.2398    0.0001   14.0070 ^ g_lane[0].u_lane/kept_zz[18]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)
                                       14.0070   data arrival time
                                       14.0092   data required time
                                        0.0022   slack (MET)
```

Setup went from -4.403 ns (signoff-4, resize-3) to -0.0035 ns with the
sizing stage's global routes kept (resize-4), and to +0.0022 ns after the
mend. The slew misses that are left sit on two nets that the mend's
`repair_design` buffered with placement estimates: a clkbuf_1 in u_xbar
that drives two pins 350 um away (129.5 fF, 2.359 ns), and the buffer
after place13405 (from u_ingest/wr_base[0]) whose net still spans banks
0, 1 and 5 (20 pins at up to 1.84 ns).

## Status

RTL freeze was declared at commit caf4040. Four changes followed, each for
a reason from a report: 990fe49 forms the layer z prediction as a
carry-save tree (groute-10's worst paths), 33c085e stores once each register
that always equals another (signoff-1's rtl check), bd3fba7 keeps one of
those registers after all, because without it synthesis took 1,081 s
instead of 174 s (`runs/place-16.rst`), and 2e75caf keeps the solver's
partial products of C as carry-save rows (groute-14's worst paths, -0.96
ns, inside the same stages). 86bd32f sets each pair of the banks' valid
bits from its own bits and a decode of the write base, without the selects
that every failing setup path of signoff-3 and repair-4 ran through; the
two forms of the module were proved equal by a Yosys equivalence check
(462 of 462 points), and `make test` passes on it. 801f204 lets the
AHB-Lite slave's three bus-state flops take `fab_rst_n` without the reset
synchronizer, so that an address phase at the second `fab_clk` edge after
the release, the first that a master released with it can make, is
performed with its wait states; the bench's `fab_first_access` test failed
on the RTL before it (16 errors) and passes on it.

Closed: the specification, interface and design review, the model and
vectors, the full-size RTL, the testbench with coverage and mutants in CI,
constraints for both modes, scan stitching, the bank output registers at
their dout1 pins, global routing without overflow with capacity kept back
on every layer, detailed routing with no marker that passes sign-off's
`routing`, `drc` and `lvs` (route-7 and repair-3 on older RTL; `routing`
and `lvs` on resize-3 and the mend's database as well), antenna repair to
no antenna net, setup and hold at every corner on the routed and extracted
database, and sign-off's clock checks (signoff-5, on the previous RTL),
the rtl check on the routed netlist, utilization on the routed database
(45.8%), the production ECO's configuration, constraints, macro check and
stage, the own checks, each seen to fail on a bad input, and the CI check
of the placed design's scan chains (count, clocks, balance, chain ends and
order against the netlist).

Open:
- a routed base of the present RTL that passes sign-off. The chain is
  built to route-11, and the sizing stage's repair on it (resize-5) meets
  setup and hold on sign-off's parasitics before its route; `make resize`
  to its end, sign-off's slack, electrical and clock checks on its final
  database, and then either the mend rounds or the final database from the
  sizing stage, are the next runs.
  From an empty build the chain takes 2 h 35 min (route-10) to 3 h 50 min
  (route-11) to the route, 2 h 30 min for the sizing stage,
  and 2 h 50 min for each mend round, each of which routes the whole die in
  detail again;
- on the previous RTL's layout, signoff-5 on the chain route-10, resize-4
  and mend-1 missed only `electrical`: 35 slew pins and one capacitance
  pin on nets that the mend's `repair_design` buffered on placement
  estimates. The second mend round (`runs/mend-2.rst`) sized the drivers
  of those nets and gave the one net whose buf_16 driver has no larger size
  repeaters on a Steiner estimate, and signoff-6 then read setup -1.670 ns
  through them. The sizing stage and the mend rounds now put buffers on
  such a net's detailed wires (`flow/tree_buffers.tcl`), which has run only
  on a small routed test design outside the project;
- trig_clk skew and insertion at ss against 0.5 and 3.0 ns: 0.624 ns and
  up to 3.132 ns on signoff-5's build (own clock report), where sign-off's
  `clocks` passes. On route-11 the sizing stage's timer reads the sinks at
  2.605 to 3.586 ns at ss with the 5% derate (about 3.42 ns at the latest
  without it), and its balance found no cell that brings the latest leaf
  buffers within its target;
- the production ECO waits for a signed-off base. It now keeps the base's
  clock wires (`ECO_REROUTE = keep_clock`): it records every clock tree
  net's wire, routes the other nets again around them, and stops if any
  clock net differs; this has run on a small routed test design only.
  Looks up to global routing on signoff-5's database (eco-5, eco-6,
  `runs/eco-5.rst`) with slew repaired by sizing, repeaters and buffers
  beside the drivers left no pin over 1.0 ns at any corner on their
  estimates, with 294 new cells (0.21%) and 918 moved (0.65%), within the
  bounds of 3% and 2%; hold holds 60 ps. Neither configuration has
  SIGNOFF PASS, the hand-off views of the production stepping are not
  made, and no release is made.

Open items of the sign-off command stand in `signoff/pending`, one row for
each failing item of signoff-6, with its figures.

## Use

The test command, which CI runs beside the flow through placement:

    make test

`make test` runs the model's self-test and `signoff run --only
lock,design,bench,coverage,mutants` (about five minutes on four threads).

The flow's stages each save a database under `build/flow`, and each stage
is rebuilt when the content of its scripts or settings changes:

| target | stages |
|---|---|
| `make place` | synthesis, floorplan, pins, scan replacement, taps, power grid, placement with scan stitching |
| `make cts`, `make groute`, `make route` | clock trees, global routing with repair and antenna repair, detailed routing |
| `make repair` | repair on sign-off's parasitics of the routed database, routed again (not in the chain to the final database; last run as repair-7 at commit 4a63d12) |
| `make repair2` | a second repair round, routed again along kept global routes (not in the chain to the final database; last run as repair-4 at commit 4afb144) |
| `make antenna` | diodes on the detailed wires of the last route, and incremental detailed routes (not in the chain to the final database; last run as antenna-3 at commit 8fcedf0) |
| `make resize` | setup mended by sizing alone and hold by buffers on sign-off's parasitics of the route stage, slew and capacitance by sizing the drivers, a buffer beside a driver that has no larger cell, buffers on the detailed wires of a net that the largest buffer drives already, diodes, the die routed again along kept global routes, antenna rounds |
| `make mend` | the base's last fixes on the sizing stage's routed database: slew, capacitance, hold and setup (by sizing) on sign-off's parasitics of its final database, with the ECO stage and the base's constraints, then the die routed again along kept global routes and antenna rounds |
| `make mend2` | a second round of the base's last fixes on sign-off's parasitics of the mend's final database: the driver of each net over 1.4 ns takes the next larger size, a net over 1.5 ns whose driver has no larger cell gets buffers on its detailed wires where the tree beyond a point carries more than 200 fF, hold, setup by sizing; no other buffer; then the die routed again along kept global routes and antenna rounds |
| `make eco`, `make signoff-eco` | the production ECO on the routed base, its hand-off set in `build/eco`, its own checks and sign-off |
| `make gds views` | fill, final database, netlist, SPEF, GDS, LEF, SDC of each mode and a Liberty view per corner in `build/final` |
| `make check` | the floorplan and scan targets on a database (`CHECK_DB`), with its scan chains against the stitching's report (`SCAN_CHAINS`) |
| `make check-bad-chains` | the floorplan check on bad chain reports that `tests/cases/bad_chains.py` makes from the good one, each of which must fail its own item (about 3 minutes, outside CI) |
| `make own-checks` | the own checks on the final layout |
| `make signoff` | all of the above from a clean checkout, then `signoff run` |
| `make ci` | the tests beside the flow through placement, `signoff run --early` and `make check` |
| `make congestion` | a global-routing estimate of the placed database |

Tools: OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang),
Verilator, Icarus Verilog, KLayout, Python 3, GNU make, the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros, and the `signoff` command, which is
the project's sign-off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_vectors.py` and `tb/rounding_case.py`, and the own checks' bad inputs |
| `constraints/` | `func.sdc`, `shift.sdc` and the ECO's `eco.sdc` |
| `flow/` | flow settings and the Tcl stages |
| `scripts/` | the own checks |
| `signoff/` | sign-off configurations of the base and the ECO, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
