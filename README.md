# Welland-TF

Welland-TF is the looper track fitter of one quadrant chip of a drift-chamber
trigger. For every circle seed from the upstream track finder it tests one
turn hypothesis in each of its fit lanes, fits z0 and tan(lambda) to the
stereo hits that match each turn, picks the best turn, refits from it, and
sends one 96-bit track exactly 128 cycles after the seed. Hits are kept in
eight banks of 256 x 32 SRAM, interleaved by azimuth bin. The block is one
flat level, `welland_tf`, in sky130hd at 83.3 MHz, with three fit lanes.

![routed layout](runs/repair-3-layout.png)

The picture is the routed final database of run repair-3. The SRAMs sit in
two rows of four, the north row mirrored so that every read port faces the
central band that holds the fit core. The route stage's picture is
`runs/route-7-layout.png`, the placed one `runs/place-18-layout.png`.

## Targets

The design is not signed off, and no whole sign-off run exists of the
present RTL (86bd32f) or outline. The figures below are those of an older
layout. RTL 86bd32f rewrote the banks' allocation logic, the cause of every
failing setup path of signoff-3. On the previous outline (core 2475 x
1354.56 um) that RTL was routed in detail without a marker (route-8,
`runs/groute-18.rst`), repaired on sign-off's parasitics and routed again
(repair-5), and then sized and routed again with three antenna rounds to no
marker and no antenna net (resize-2, `runs/repair-5.rst`). resize-2's script
failed on its last line after writing its database, and make deleted the
file, so that layout was never timed after its last route. Its final database
also read 44.1% utilization and 0.687 ns of trig_clk skew at ss, both
outside their targets. The outline has since been made ten rows shorter for
46% at the end, and the trig_clk tree rebuilt (groute-23,
`runs/groute-23.rst`); that layout routes in detail without a marker
(route-9). route-10 rebuilt that layout from an empty build at 4a63d12,
every stage's figures equal to the earlier runs' (`runs/route-10.rst`). The
repair stage's route on it (repair-7) reached no marker after pass 36, with
181 antenna nets, and sign-off's slack and electrical checks on its final
database read setup -1.871 ns at ss (8 endpoints) and 65 pins over the slew
limit, worst 4.18 ns on repeaters that the repair added in the crossbar;
hold passed at +0.068 ns. A look at the sizing stage alone on route-10 read setup
+0.090 ns at ss and hold +0.051 ns or more at every corner on sign-off's
parasitics, with 44 pins left over 1.4 ns of slew (`runs/repair-7.rst`).

The figures below come from the whole
sign-off run signoff-3 (`signoff run signoff/welland_tf.toml --record`,
`runs/signoff.csv`), made at commit 558884e on a build of that commit: RTL
3ed818a, place-18, cts-11, groute-17, route-7, and the repair stage
repair-3, which repaired on sign-off's parasitics of route-7 and routed the
die again (`runs/route-7.rst`). Its verdict is SIGNOFF FAIL: `antenna`,
`slack` and `electrical` miss (open in `signoff/pending`), and `clocks`
passes but failed because `signoff/pending` still held its row, which is
now removed. The other 25 checks pass. signoff-2, on route-7 without the
repair, is in the same record.

| target | specification | measured | run |
|---|---|---|---|
| trig_clk setup at ss_100C_1v60, 5% OCV, 360 ps, routed and extracted | slack >= 0 at 12.0 ns | -0.591 ns, 209 of 17,391 endpoints (ingest write base to the banks' valid bits); -1.613 ns before repair | signoff-3; signoff-2 |
| hold, every corner, 40 ps | slack >= 0 | +0.046 ns | signoff-3 |
| detailed routing, DRC, LVS | clean | no router marker (22 passes); `routing`, `drc` and `lvs` pass | repair-3, signoff-3 |
| antenna | none | 181 nets over the rule | signoff-3 |
| slew and capacitance at ss | 1.5 ns, Liberty limits | 31 pins over 1.5 ns (worst 1.583 ns), capacitance passes | signoff-3 |
| clock pin slew at tt | 0.15 ns | passes (`clocks`) | signoff-3 |
| clock skew and insertion at ss | 0.5 ns and 3.0 ns | trig_clk 0.519 ns and 2.734 to 3.253 ns (missed) | own clock report on signoff-3's build |
| bank output register to its dout1 pin | at most 100 um | 26.7 um | floorplan check on place-18 |
| hold buffers | under 8% of cell area | 0.09% | own check on signoff-3's build |
| static IR drop | 2.5% | passes (`ir`) | signoff-3 |
| power | | 111 mW | signoff-3 |
| seed-to-track latency, seed interval | 128 cycles, 96 cycles | 128, 96 | `make test` on 3ed818a; `bench` in signoff-3 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% of 1,091 lines and 357 branches, 30 of 30, 20 of 20 | `make test` on 3ed818a; signoff-3 |
| RTL against the routed netlist | rtl check passes | passes, 25 of 26,042 points on random cycles | signoff-3 |
| scan shift | every chain shifts | 8 chains, 8,486 flops, no mismatch | own check on signoff-3's build |
| four-state reset | no control output unknown after reset | passes: no X or Z on track_valid, ahb_hreadyout or ahb_hresp after reset (simulating Yosys's elaboration of the RTL) | `scripts/four_state.py` on RTL 86bd32f |
| cell count | at most 200,000 synthesized | 103,880 | signoff-3 |
| utilization, band density | 46% +-1 on the routed database, at most 65% | 44.8% (missed) on the routed database | floorplan check on signoff-3's build |
| outline | die at most 3.53 mm2, aspect 1.8 to 2.2 | die 2507.64 x 1387.2 um (3.48 mm2, 1.81) | signoff-3 |
| modes | func and shift | both timed at every corner | signoff-3 |
| CI | about 20 minutes | 25 min 25 s, passed, with an empty HOME, beside the flow's placement to global routing | `.ci/run` on 4a63d12 |

The worst setup path of signoff-2, before the repair (excerpt of the
run's `timing/func/ss_100C_1v60/setup.rpt`); signoff-3's worst path has
the same start and end, wr_base[2] to bank 5's valid_q[125]:

```
Startpoint: u_ingest/wr_base[3]$_SDFF_PP0_
Endpoint: u_bank_2/valid_q[72]$_DFF_PN0_
     15  212.1423    0.9410    1.4276    4.5017 ^ u_ingest/wr_base[3]$_SDFF_PP0_/Q (sky130_fd_sc_hd__sdfxtp_4)
      1  219.3590    0.9496    1.1713    5.6730 ^ place13463/X (sky130_fd_sc_hd__buf_4)
      2  232.4426    1.0063    1.3377    7.0107 ^ place13462/X (sky130_fd_sc_hd__buf_4)
      5  144.3337    0.6270    1.1601    8.1708 ^ place13461/X (sky130_fd_sc_hd__buf_4)
     ... 14 cells in u_bank_2 ...
                                       15.3518   data arrival time
                                       13.7392   data required time
                                       -1.6126   slack (VIOLATED)
```

The write base crosses from the ingest at the west edge to bank 2 through
three buf_4 repeaters, each loaded with over 200 fF, which take 3.7 ns
together; the capture clock arrives 0.3 ns before the launch clock. In the
bank, the path then ran through two 128-way selects of the valid bits and a
256-way decode. A second repair round on signoff-3's parasitics (repair-4,
`runs/repair-4.rst`) read +0.303 ns on them but -0.810 ns at sign-off on its
own route, since the nets that took diodes and new pins were timed on
wire-load estimates. The new allocation logic (86bd32f) sets each pair of
valid bits from its own bits and a decode of the base; at global routing
none of the worst paths starts at the write base, and setup there reads
-0.286 ns with -1.0 ns of total negative slack (groute-18).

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
`routing`, `drc` and `lvs` (route-7 and repair-3, on older RTL),
capacitance limits, hold at every corner, the rtl check on the routed
netlist, the production ECO's configuration, constraints, macro check and
stage, and the own checks, each seen to fail on a bad input.

Open:
- the layout of the present outline and tree: global routing without
  overflow with met1 at 63% of its capacity (groute-23), then detailed
  routing to no marker after pass 21 with 266 antenna nets (route-9,
  `runs/route-9.rst`, picture `runs/route-9-layout.png`). Before any
  repair its final database reads 45.4% utilization with the band at
  52.2%. route-10 rebuilt it from an empty build, figure for figure. The
  repair stage's full route along kept global routes on it (repair-7)
  reached no marker after pass 36 (route-10: 21), with 181 antenna nets,
  and read -1.871 ns of setup and 65 slew misses at sign-off (slack and
  electrical only), so the next chain drops the repair stage for the sizing
  stage on the route (`runs/repair-7.rst`); the final database and the
  whole sign-off run are still to come. From an empty build the chain takes about 2 h 35 min to
  the route, 2 h 43 min for the repair stage and about 3 h 15 min for the
  sizing stage (resize-2), more than one working session;
- setup at ss. On the previous outline, the sizing stage took repair-5's
  -0.337 ns to +0.013 ns on the same parasitics, but the route that followed
  was never timed (resize-2). The repairs so far are repair-1 to repair-5
  (buffering and sizing, then a route) and resize-1 and resize-2 (sizing
  alone on sign-off's parasitics, then a route along kept global routes).
  signoff-3's -0.591 ns on the older RTL is the last signed figure. On
  route-10, sizing alone with the clock tree's balance read +0.090 ns on
  sign-off's parasitics (from -0.903 ns), not yet routed or signed off;
- antennas: resize-2 reached no antenna net and no marker on the previous
  outline with three antenna rounds in the same session as its full
  route, but no sign-off run has read such a layout; signoff-3 read 181
  nets;
- slew on diode-loaded nets: 31 pins at up to 1.583 ns (signoff-3);
- trig_clk skew and insertion at ss against 0.5 and 3.0 ns: 0.687 ns and up
  to 3.297 ns on route-8's final database with the previous tree, and
  0.612 ns and up to 3.077 ns on route-9's with the rebuilt one (own clock
  report on the flow's extraction); two SRAM clock pins read 0.172 ns of
  slew at tt against 0.15 ns. The sizing stage now gives those pins a clock
  buffer of their own and sizes tree buffers toward the budgets: on
  route-10 with sign-off's parasitics the sinks went from 2.492-3.169 ns
  to 2.512-3.049 ns at ss (skew 0.677 to 0.537 ns), and the SRAM pins to
  0.065 ns at tt (`runs/route-10.rst`); the own clock report has not read
  a database of that stage yet;
- utilization on the routed database: 44.1% on repair-5's final database,
  below the 45% to 47% window; the present outline reads 45.4% on route-9's
  final database before repair and diodes, and is not yet measured on a
  final database of the whole chain;
- the production ECO waits for a signed-off base. Looks up to global
  routing on repair-5's final database (eco-2, eco-3, `runs/eco-2.rst`)
  show that hold already holds 60 ps there and that the 1.0 ns slew limit
  costs about 500 new cells (0.35%) and 1,200 moved cells (0.85%), far
  within their bounds; seven pins stay over 1.0 ns, four of them on a clock
  gate's output that only the base can mend. Neither configuration has
  SIGNOFF PASS, the hand-off views of the production stepping are not made,
  and no release is made.

Open items of the sign-off command stand in `signoff/pending`.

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
| `make repair` | repair on sign-off's parasitics of the routed database, routed again |
| `make repair2` | a second repair round, routed again along kept global routes (not in the chain to the final database) |
| `make antenna` | diodes on the detailed wires of the last route, and incremental detailed routes (not in the chain to the final database) |
| `make resize` | setup and slew mended by sizing alone on sign-off's parasitics of the repair stage, diodes, the die routed again along kept global routes, antenna rounds |
| `make eco`, `make signoff-eco` | the production ECO on the routed base, its hand-off set in `build/eco`, its own checks and sign-off |
| `make gds views` | fill, final database, netlist, SPEF, GDS, LEF, SDC of each mode and a Liberty view per corner in `build/final` |
| `make check` | the floorplan and scan targets on a database (`CHECK_DB`) |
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
