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

The design is not signed off. The RTL changed after the figures below were
made: 86bd32f rewrote the banks' allocation logic, the cause of every
failing setup path of signoff-3, and that RTL is routed in detail without a
marker (route-8, `runs/groute-18.rst`) and repaired on sign-off's
parasitics and routed again without a marker (repair-5,
`runs/repair-5.rst`). Only partial sign-off probes exist on it (repair-5:
setup -0.337 ns on 24 endpoints, one pin at 1.525 ns of slew, clocks and
capacitance passing, 166 antenna nets), so the table is still that of the
older layout. The sizing stage that mends the last setup and antenna misses
(resize-1) was stopped in its first antenna round, before it wrote a
database, and no whole sign-off run of the new layout exists.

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
| CI | about 20 minutes | 22 min 43 s, passed, beside a detailed route | `.ci/run` on ab3f739 |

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
constraints for both modes, scan stitching, the outline for 46% on the
routed database within the die-area limit, the bank output registers at
their dout1 pins, clock trees designed from the floorplan with clock pin
slew at tt within sign-off's limit, global routing
without overflow with capacity kept back on every layer, detailed routing
with no marker that passes sign-off's `routing`, `drc` and `lvs` (route-7
and repair-3), capacitance limits, hold at every corner, the rtl check on the routed netlist, the
production ECO's configuration, constraints, macro check and stage, and
the own checks, each seen to fail on a bad input.

Open:
- the layout of RTL 86bd32f: routed in detail with no marker (route-8),
  repaired on sign-off's parasitics of route-8 and routed again from global
  routing with no marker after pass 14 (repair-5, `runs/repair-5.rst`). A
  sign-off probe of repair-5's final database (not recorded: parasitics,
  slack, electrical and clocks) reads setup -0.337 ns on 24 endpoints with
  -2.64 ns in all (inc_seed_accept to the kappa context, and the write base
  to bank 3's csb0), one pin at 1.525 ns of slew, hold +0.051 ns, and
  passes `clocks` and capacitance; 166 nets break the antenna rule. The
  post-route antenna stage stalled on this layout (antenna-2, antenna-3:
  pins without access points among kept wires, 5,941 markers), so it is
  out of the chain. The new sizing stage (`make resize`) sizes cells alone
  on sign-off's parasitics, which took the probe's -0.337 ns to +0.013 ns on
  the same parasitics with 26 cells, places diodes, routes the die again
  along kept global routes (no marker after pass 21 in resize-1), and
  repairs antennas in the same session. resize-1 was stopped in its first
  antenna round (109 nets over the rule after its full route), before it
  wrote a database. The chain to the final database is route, repair, resize
  (`FINAL_FROM = resize`); the whole sign-off run of it is to come;
- setup at ss on the older layout: -0.591 ns on 209 endpoints (signoff-3).
  The repairs of that layout were repair-1 and repair-2 (incremental routes
  that stalled near 18,000 and 32,000 markers), repair-3 (the die routed
  again: -0.591 ns) and repair-4 (routed again along kept global routes:
  -0.810 ns, 575 endpoints); all four moved the same write-base paths, whose
  logic 86bd32f removes;
- antennas: 181 nets in signoff-3. The post-route antenna stage (`make
  antenna`, diodes on the detailed wires with every cell locked, then an
  incremental route read from the saved database) took repair-4's 133 nets
  to 7 and then 2 (antenna-1), but stalled on repair-5 (antenna-2,
  antenna-3); the sizing stage now repairs antennas after its own full
  route, in the same session;
- slew on diode-loaded nets: 31 pins at up to 1.583 ns (signoff-3), 45 at
  up to 1.734 ns on repair-4;
- trig_clk skew (0.519 ns) and insertion (3.253 ns) against the
  specification's 0.5 and 3.0 ns (own clock report on signoff-3's build).
  On route-8's final database with its own extraction the report reads
  0.687 ns of skew and 2.610 to 3.297 ns of insertion at ss: the latest
  sinks are mostly configuration registers below clock gates (up to
  3.297 ns), and about 1,550 of 8,420 sinks arrive at 2.95 ns or later, so
  the tree as a whole is slow by about 0.3 ns on routed parasitics, which a
  trim of leaf sizes alone cannot recover; skew and insertion at tt and ff
  pass
- utilization on the routed database is 44.8% (signoff-3), below the 45% to
  47% window; groute-18 reads 43.6% before routing;
- the production ECO waits for a signed-off base: its stage has run to
  global routing on an older base only (eco-1), and now routes the whole
  die in detail along kept global routes (`ECO_REROUTE = guides`); neither
  configuration has SIGNOFF PASS, the hand-off views of the production
  stepping are not made, and no release is made.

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
