# Welland-TF

Welland-TF is the looper track fitter of one quadrant chip of a drift-chamber
trigger. For every circle seed from the upstream track finder it tests one
turn hypothesis in each of its fit lanes, fits z0 and tan(lambda) to the
stereo hits that match each turn, picks the best turn, refits from it, and
sends one 96-bit track exactly 128 cycles after the seed. Hits are kept in
eight banks of 256 x 32 SRAM, interleaved by azimuth bin. The block is one
flat level, `welland_tf`, in sky130hd at 83.3 MHz, with three fit lanes.

![routed layout](runs/resize-4-layout.png)

The picture is resize-4's final database: route-10, then the sizing stage
with the old global routes kept on the nets it routes again, after its
antenna rounds. The SRAMs sit in two rows of four, the north row mirrored
so that every read port faces the central band that holds the fit core.
Earlier pictures are in `runs/` (resize-3, repair-7, route-9, place-18).

## Targets

The design is not signed off. The last whole sign-off run is signoff-4
(`signoff run signoff/welland_tf.toml -D final=build/final_routed
--record`, `runs/signoff.csv`), made at commit 6a5a935 on resize-3's
routed database, whose verdict was SIGNOFF FAIL with `antenna`, `slack`,
`electrical` and `clocks` missing and 25 checks passing, `drc`, `lvs` and
`routing` among them. Its layout is superseded: resize-3's incremental
global routes detoured the nets they routed again (`runs/resize-3.rst`).

The figures marked resize-4 come from `signoff run --only
slack,electrical,clocks,antenna` on resize-4's final database (`make
resize` at commit bdf15ef, filled in `build/final_resize`; not a whole run,
not recorded) and from the own checks on that database. The mend stage
that follows it (`make mend`, mend-1) had repaired its last setup and slew
misses on sign-off's parasitics, and its detailed route of the die had not
ended when these figures were written, so no whole run was made on the
chain of the present commit.

| target | specification | measured | run |
|---|---|---|---|
| trig_clk setup at ss_100C_1v60, 5% OCV, 360 ps, routed and extracted | slack >= 0 at 12.0 ns | -0.0035 ns, 1 of 17,391 endpoints (u_hyp/radius_next[6] to g_lane[2].p0_arc[10]); -0.008 ns before the antenna rounds; the mend stage reads +0.071 ns on the same parasitics after its sizing | resize-4 (`--only`), mend-1 |
| hold, every corner, 40 ps | slack >= 0 | +0.042 ns | resize-4 (`--only`) |
| detailed routing, DRC, LVS | clean | no router marker (pass 16, and after each antenna round); `drc`, `lvs` and `routing` last run whole on resize-3's database, where they pass | resize-4, signoff-4 |
| antenna | none | none after three rounds (`antenna` passes) | resize-4 (`--only`) |
| slew and capacitance at ss | 1.5 ns, Liberty limits | 27 pins over 1.5 ns (worst 1.938 ns at u_bank_5's SRAM addr1[2]; 20 of them on net13405 below the buf_16 place13405), 2 pins over their capacitance limit (worst 47.51 fF against 45.79 fF); none on the mend stage's parasitics after its repair | resize-4 (`--only`), mend-1 |
| clock pin slew at tt | 0.15 ns | `clocks` passes; the own clock report reads 0.206 ns at u_bank_6's SRAM clk0 on the flow's extraction (3 pins) | resize-4 (`--only`), own clock report |
| port skew | 0.5 ns | `clocks` passes | resize-4 (`--only`) |
| clock skew and insertion at ss | 0.5 ns and 3.0 ns | trig_clk 0.584 ns and 2.531 to 3.115 ns (missed); fab_clk 0.104 ns and up to 0.967 ns | own clock report on resize-4's final database |
| bank output register to its dout1 pin | at most 100 um | 28.7 um | floorplan check on signoff-4's build |
| hold buffers | under 8% of cell area | 0.10% | own check on signoff-4's build; 0.10% in the mend stage's log |
| static IR drop | 2.5% | passes (`ir`) | signoff-4 |
| power | | 112.0 mW | signoff-4 |
| seed-to-track latency, seed interval | 128 cycles, 96 cycles | 128, 96 | `bench` in signoff-4 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | passes (`coverage`, `mutants`) | signoff-4 |
| RTL against the routed netlist | rtl check passes | passes, 25 of 26,042 points on random cycles | signoff-4 |
| scan shift | every chain shifts | 8 chains, 8,486 flops, no mismatch | own check on signoff-4's build |
| four-state reset | no control output unknown after reset | passes: no X or Z on track_valid, ahb_hreadyout or ahb_hresp after reset (simulating Yosys's elaboration of the RTL) | `scripts/four_state.py` on signoff-4's build |
| cell count | at most 200,000 synthesized | 103,888 | signoff-4 |
| utilization, band density | 46% +-1 on the routed database, at most 65% | 45.6%, band 52.4% | floorplan check on signoff-4's build |
| outline | die at most 3.53 mm2, aspect 1.8 to 2.2 | die 2507.64 x 1360.0 um (3.41 mm2, 1.84) | signoff-4 |
| modes | func and shift | both timed at every corner | signoff-4, resize-4 (`--only`) |
| CI | about 20 minutes | 18 min 55 s, passed, with an empty HOME, beside the flow's placement | `.ci/run` on 55e6cfb |

The worst setup path on resize-4's final database (excerpt of the
`--only` run's `timing/func/ss_100C_1v60/setup.rpt`):

```
     7  129.3351    0.5834    1.1696    4.2381 ^ u_hyp/radius_next[6]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_4)
     ... 12 cells in u_hyp ...
     2   15.1399    0.8751    0.7673    8.4071 ^ u_hyp/_23660_/Y (sky130_fd_sc_hd__o21ai_0)
     ... 18 cells in u_hyp ...
     4   88.7163    0.4175    0.5580   13.6639 ^ u_hyp/place9388/X (sky130_fd_sc_hd__clkbuf_4)
     1    2.5772    0.1273    0.2718   13.9357 v u_hyp/_24368_/Y (sky130_fd_sc_hd__o21ai_1)
                                       13.9358   data arrival time
                                       13.9322   data required time
                                       -0.0035   slack (VIOLATED)
```

Against resize-3's -4.403 ns, keeping the old global routes of the nets
that the sizing stage routes again brought the routed database to within
0.1 ns of what the sizing had read before its route (+0.090 ns). The last
3.5 ps and the slew on net13405, whose buf_16 driver reaches loads 650 um
apart in banks 0, 1 and 5, are the mend stage's (`runs/mend-1.rst`).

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
and `lvs` on resize-3 as well), antenna repair to no antenna net (resize-3
and resize-4, `--only` runs), the rtl check on the routed netlist,
utilization on the routed database (45.6%), the production ECO's
configuration, constraints, macro check and stage, and the own checks,
each seen to fail on a bad input.

Open:
- a routed base of the present outline that passes sign-off. The chain is
  route-10 (`runs/route-10.rst`), the sizing stage (resize-4, 9,061 s,
  `runs/resize-4.rst`) and the mend stage (mend-1, `runs/mend-1.rst`).
  resize-4 misses setup by 3.5 ps on one endpoint and slew on 27 pins
  (`--only` run on its final database). The mend stage sizes and buffers
  those to setup +0.071 ns and no pin over the slew or capacitance limit
  on sign-off's parasitics of resize-4's final database; its first try
  routed the changed nets among the kept wires of all others and stalled
  at 1,353 markers, and its second try, which routes the die again along
  the kept global routes, had not ended its detailed route (186 markers
  after pass 15) when these figures were written. Neither the mend's
  final database nor a whole sign-off run of the present chain exists
  yet. From an empty build the chain takes about 2 h 35 min to the route,
  2 h 30 min for the sizing stage and about 2 h for the mend;
- setup at ss: -0.0035 ns on resize-4's final database (`--only`); the
  three attempts so far are the repair stage (repair-7, -1.871 ns), the
  sizing stage on detoured global routes (resize-3, -4.409 ns) and the
  sizing stage with kept global routes (resize-4, -0.0035 ns), followed by
  the mend stage, not yet finished;
- slew and capacitance: 27 pins over 1.5 ns and 2 pins over their
  capacitance limit on resize-4's final database (`--only`);
- trig_clk skew and insertion at ss against 0.5 and 3.0 ns: 0.584 ns and
  up to 3.115 ns on resize-4's final database (own clock report), where
  sign-off's `clocks` passes;
- the production ECO waits for a signed-off base. Looks up to global
  routing on repair-5's final database (eco-2, eco-3, `runs/eco-2.rst`)
  and on resize-3's (eco-4, `runs/eco-4.rst`) show that the 1.0 ns slew
  limit costs 500 to 650 new cells (up to 0.46%) and 1,200 to 1,400 moved
  cells (up to 1.01%), within their bounds of 3% and 2%, and that hold
  holds 60 ps. The ECO stage now keeps the old global routes of the nets
  it routes again, as the sizing stage does. Neither configuration has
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
| `make repair` | repair on sign-off's parasitics of the routed database, routed again (not in the chain to the final database) |
| `make repair2` | a second repair round, routed again along kept global routes (not in the chain to the final database) |
| `make antenna` | diodes on the detailed wires of the last route, and incremental detailed routes (not in the chain to the final database) |
| `make resize` | setup and slew mended by sizing alone on sign-off's parasitics of the route stage, buffers on the nets whose drivers have no larger cell, diodes, the die routed again along kept global routes, antenna rounds |
| `make mend` | the base's last fixes on the sizing stage's routed database: slew, capacitance, hold and setup (by sizing) on sign-off's parasitics of its final database, with the ECO stage and the base's constraints, then the die routed again along kept global routes and antenna rounds |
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
