# Welland-TF

Welland-TF is the looper track fitter of one quadrant chip of a drift-chamber
trigger. For every circle seed from the upstream track finder it tests one
turn hypothesis in each of its fit lanes, fits z0 and tan(lambda) to the
stereo hits that match each turn, picks the best turn, refits from it, and
sends one 96-bit track exactly 128 cycles after the seed. Hits are kept in
eight banks of 256 x 32 SRAM, interleaved by azimuth bin. The block is one
flat level, `welland_tf`, in sky130hd at 83.3 MHz, with three fit lanes.

![routed layout](runs/mend-1-layout.png)

The picture is the mend's final database (mend-1), the one that signoff-5
signed off in part: route-10, then the sizing stage with the old global
routes kept on the nets it routes again (resize-4), then the mend. The
SRAMs sit in two rows of four, the north row mirrored so that every read
port faces the central band that holds the fit core. Earlier pictures are
in `runs/` (resize-4, resize-3, repair-7, route-9, place-18).

## Targets

The design is not signed off. The latest whole sign-off run, signoff-6
(`runs/mend-2.rst`, at commit 4502ea8 on the second mend round's final
database, which `make` now builds), is SIGNOFF FAIL: 27 checks pass, and
setup misses by 1.670 ns on 70 endpoints and slew on 3 pins, both on the
repeaters that the round put on one long net on placement estimates. The
table keeps the better database's figures: those of the whole
sign-off run signoff-5 (`signoff run signoff/welland_tf.toml -j 8
--record`, `runs/signoff.csv`), made at commit 24bfd2c on the final
database of the present chain: route-10 (`runs/route-10.rst`), the sizing
stage resize-4 (`runs/resize-4.rst`) and the mend stage mend-1
(`runs/mend-1.rst`). Its verdict is SIGNOFF FAIL: 27 checks pass, `drc`,
`lvs`, `routing`, `antenna`, `clocks`, `rtl`, `gatesim`, `power`, `ir` and
`goals` among them; `electrical` misses; and `slack` fails only because
its row in `signoff/pending` was left in the run: setup and hold are met
at every corner (+0.0022 ns and +0.047 ns). The row is removed since. The
run took about 1,340 s on 8 threads.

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
| CI | about 20 minutes | 20 min 29 s, passed, with an empty HOME, beside the second mend round's route | `.ci/run` on 38c2c80 |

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
(462 of 462 points), and `make test` passes on it.

Closed: the specification, interface and design review, the model and
vectors, the full-size RTL, the testbench with coverage and mutants in CI,
constraints for both modes, scan stitching, the bank output registers at
their dout1 pins, global routing without overflow with capacity kept back
on every layer, detailed routing with no marker that passes sign-off's
`routing`, `drc` and `lvs` (route-7 and repair-3 on older RTL; `routing`
and `lvs` on resize-3 and the mend's database as well), antenna repair to
no antenna net, setup and hold at every corner on the routed and extracted
database, and sign-off's clock checks (signoff-5), the rtl check on the
routed netlist, utilization on the routed database (45.8%), the production ECO's
configuration, constraints, macro check and stage, and the own checks,
each seen to fail on a bad input.

Open:
- a routed base that passes sign-off. On the chain route-10, resize-4 and
  mend-1, signoff-5 misses only `electrical`: 35 slew pins and one
  capacitance pin on nets that the mend's `repair_design` buffered on
  placement estimates. The three attempts at setup
  were the repair stage (repair-7, -1.871 ns), the sizing stage on
  detoured global routes (resize-3, -4.409 ns) and the sizing stage with
  kept global routes (resize-4, -0.0035 ns); the mend closed setup
  (+0.0022 ns). From an empty build the chain takes about 2 h 35 min to
  the route, 2 h 30 min for the sizing stage, 2 h 50 min for the mend and
  2 h 50 min for the second mend round;
- slew: the second mend round (`make mend2`, `runs/mend-2.rst`) adds no
  buffer on placement estimates: it sizes the drivers of the nets over
  1.4 ns on sign-off's parasitics, and gives the one net whose buf_16
  driver has no larger size eight repeaters. On those parasitics it left
  no pin over 1.5 ns, with setup +0.051 ns. Its first try routed with no
  marker after pass 28 and no antenna net after two rounds, and its
  database was then lost: the stage script had been edited during the
  run, openroad read the shifted text after the last command and failed,
  and make deleted the database. Stage scripts are now read whole before
  they run. The second try repeated the first's log pass for pass, and
  signoff-6 on its final database fails: setup -1.670 ns on 70 endpoints
  and 3 slew pins, on the chain of six repeaters that the round put on
  net16344 on placement estimates (the first drives 380 fF), and one pin
  at 1.517 ns. Sizing the drivers on sign-off's parasitics worked; the
  long net needs a topology read on its routed wires;
- trig_clk skew and insertion at ss against 0.5 and 3.0 ns: 0.624 ns and
  up to 3.132 ns on signoff-5's build (own clock report), where sign-off's
  `clocks` passes;
- the production ECO waits for a signed-off base. Looks up to global
  routing on signoff-5's database (eco-5, eco-6, `runs/eco-5.rst`) with
  slew repaired by sizing, repeaters and buffers beside the drivers leave
  no pin over 1.0 ns at any corner on their estimates, with 294 new cells
  (0.21%) and 918 moved (0.65%), within the bounds of 3% and 2%; hold holds
  60 ps. Neither configuration has SIGNOFF PASS, the hand-off views of the
  production stepping are not made, and no release is made.

Open items of the sign-off command stand in `signoff/pending`, with
signoff-6's figures.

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
| `make repair` | repair on sign-off's parasitics of the routed database, routed again (not in the chain to the final database) |
| `make repair2` | a second repair round, routed again along kept global routes (not in the chain to the final database) |
| `make antenna` | diodes on the detailed wires of the last route, and incremental detailed routes (not in the chain to the final database) |
| `make resize` | setup and slew mended by sizing alone on sign-off's parasitics of the route stage, buffers on the nets whose drivers have no larger cell, diodes, the die routed again along kept global routes, antenna rounds |
| `make mend` | the base's last fixes on the sizing stage's routed database: slew, capacitance, hold and setup (by sizing) on sign-off's parasitics of its final database, with the ECO stage and the base's constraints, then the die routed again along kept global routes and antenna rounds |
| `make mend2` | a second round of the base's last fixes on sign-off's parasitics of the mend's final database: the driver of each net over 1.4 ns takes the next larger size, a net over 1.5 ns whose driver has no larger cell gets repeaters at most 300 um apart, hold, setup by sizing; no other buffer; then the die routed again along kept global routes and antenna rounds |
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
