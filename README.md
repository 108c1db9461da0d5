# Welland-TF

Welland-TF is the looper track fitter of one quadrant chip of a drift-chamber
trigger. For every circle seed from the upstream track finder it tests one
turn hypothesis in each of its fit lanes, fits z0 and tan(lambda) to the
stereo hits that match each turn, picks the best turn, refits from it, and
sends one 96-bit track exactly 128 cycles after the seed. Hits are kept in
eight banks of 256 x 32 SRAM, interleaved by azimuth bin. The block is one
flat level, `welland_tf`, in sky130hd at 83.3 MHz, with three fit lanes.

![routed layout](runs/resize-3-layout.png)

The picture is the final database of signoff-4's layout: route-10, then
the sizing stage resize-3, taken at its routed database before the stage's
antenna rounds. The SRAMs sit in two rows of four, the north row mirrored
so that every read port faces the central band that holds the fit core.
Earlier pictures are in `runs/` (repair-7, route-9, place-18).

## Targets

The design is not signed off. The figures below come from the whole
sign-off run signoff-4 (`signoff run signoff/welland_tf.toml -D
final=build/final_routed --record`, `runs/signoff.csv`), made at commit
6a5a935 on a build of the present RTL (86bd32f) and outline: route-10
(`runs/route-10.rst`), then the sizing stage on it (resize-3,
`runs/resize-3.rst`), whose database after its full detailed route along
kept global routes was filled and judged before the stage's antenna rounds.
Its verdict is SIGNOFF FAIL: `antenna`, `slack`, `electrical` and `clocks`
miss, and the other 25 checks pass, `drc`, `lvs` and `routing` among them.
The run took 1,333 s on 8 threads. `signoff/pending` keeps `slack` and
`electrical`; the `antenna` and `clocks` rows were removed, since both pass
on resize-3's database after its antenna rounds.

resize-3 ended with three antenna rounds (`build/final` of commit 977fbe8's
build). On that final database, `signoff run --only
antenna,routing,slack,electrical,clocks` at 977fbe8 (not a sign-off run,
not recorded) read: `antenna`, `routing` and `clocks` pass, hold +0.038 ns,
setup -4.409 ns (129 endpoints), 31 slew and 4 capacitance pins. The table gives both where they differ. Since 977fbe8 the sizing stage
puts back the old global routes of the nets it routes again
(`flow/guides.tcl`), so `make` now builds a different final database,
which has not been routed or signed off yet.

The sizing had read setup +0.090 ns at ss and hold +0.051 ns or more at
every corner on sign-off's parasitics of route-10. At sign-off the layout
read -4.403 ns: the stage's incremental global route gave the few nets it
routed again (slew buffers' nets, resized cells' nets and two tree taps'
clock nets) guides three to eight times as long as route-10's, and the
detailed route followed them (`runs/resize-3.rst`). The previous whole run,
signoff-3 on an older layout and RTL, read -0.591 ns, 181 antenna nets and
31 slew pins.

| target | specification | measured | run |
|---|---|---|---|
| trig_clk setup at ss_100C_1v60, 5% OCV, 360 ps, routed and extracted | slack >= 0 at 12.0 ns | -4.403 ns, 130 of 17,391 endpoints, by 310.1 ns in all (seed_word_q[60] to u_hyp's ctx_kappa, through a detoured net); -4.409 ns after the antenna rounds | signoff-4; resize-3 final, `--only` run |
| hold, every corner, 40 ps | slack >= 0 | -0.150 ns at tt on u_cfg/cap_wdata[9] to cap_wdata[0]/SCD before the antenna rounds; +0.038 ns after them | signoff-4; resize-3 final, `--only` run |
| detailed routing, DRC, LVS | clean | no router marker (pass 18); `routing`, `drc` and `lvs` pass | resize-3, signoff-4 |
| antenna | none | 158 nets over the rule before the stage's antenna rounds; none after them (`antenna` passes) | signoff-4; resize-3 final, `--only` run |
| slew and capacitance at ss | 1.5 ns, Liberty limits | 29 pins over 1.5 ns (worst 5.279 ns), 4 pins over their capacitance limit (worst 481.6 fF); after the rounds 31 and 4 (worst 5.238 ns, 487.3 fF) | signoff-4; resize-3 final, `--only` run |
| clock pin slew at tt | 0.15 ns | `clocks` passes it; the own clock report reads 0.208 ns at u_bank_6's SRAM clk0 on the flow's extraction | signoff-4 |
| port skew | 0.5 ns | 0.8375 ns on trig_clk at ss before the antenna rounds (`clocks` fails); `clocks` passes after them | signoff-4; resize-3 final, `--only` run |
| clock skew and insertion at ss | 0.5 ns and 3.0 ns | trig_clk 1.172 ns and 2.599 to 3.771 ns before the antenna rounds, 0.632 ns and 2.606 to 3.238 ns after them (missed); fab_clk 0.102 ns and up to 0.958 ns | own clock report on signoff-4's build and on resize-3's final database |
| bank output register to its dout1 pin | at most 100 um | 28.7 um | floorplan check on signoff-4's build |
| hold buffers | under 8% of cell area | 0.10% | own check on signoff-4's build |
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
| modes | func and shift | both timed at every corner | signoff-4 |
| CI | about 20 minutes | 19 min 42 s, passed, with an empty HOME, beside the flow's placement | `.ci/run` on 4708192 |

The worst setup path of signoff-4 (excerpt of the run's
`timing/func/ss_100C_1v60/setup.rpt`):

```
     1   16.1652    0.0785    0.7714    3.9790 v u_ingest/seed_word_q[60]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_4)
     3  758.2362    0.1813    0.3541    4.3331 v u_ingest/slew_buffer_1116348/X (sky130_fd_sc_hd__buf_16)
     3   15.2881    0.6207    2.5984    6.9315 ^ u_hyp/_12712_/Y (sky130_fd_sc_hd__inv_2)
     ... 5 cells in u_hyp ...
     4  460.8554    4.0113    2.9833   12.1431 v u_hyp/_13038_/Y (sky130_fd_sc_hd__nand4_4)
     2    8.2492    0.5911    1.6956   13.8388 ^ u_hyp/_13044_/Y (sky130_fd_sc_hd__nand3b_4)
     ... 19 cells in u_hyp ...
                                       18.4604   data arrival time
                                       14.0577   data required time
                                       -4.4027   slack (VIOLATED)
```

The slew buffer beside seed_word_q[60] drives 758 fF where route-10's net
held 332 fF, and nand4_4 _13038_ drives 461 fF on a net whose guides grew
from 476 um to 4,092 um: both nets were routed again by the stage's
incremental global route. Together they take 5.6 ns of this path.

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
and `lvs` on resize-3 as well), the rtl check on the routed netlist,
utilization on the routed database (45.6%), the production ECO's
configuration, constraints, macro check and stage, and the own checks,
each seen to fail on a bad input. Capacitance limits and hold at every
corner passed on signoff-3's older layout and miss on signoff-4's (below).

Open:
- a routed base of the present outline that passes sign-off. route-10
  rebuilds the layout from an empty build (global routing without overflow
  with met1 at 63% of its capacity, detailed routing to no marker after
  pass 21, `runs/route-10.rst`). The repair stage on it (repair-7) read
  -1.871 ns and 65 slew misses at sign-off, and the sizing stage on it
  (resize-3) -4.403 ns, 29 slew and 4 capacitance misses, hold misses of
  up to -0.150 ns and 0.8375 ns of port skew (signoff-4). Both lost their
  figures on the nets that their incremental global routes routed again:
  the guides of those nets came out three to eight times as long as
  route-10's (`runs/resize-3.rst`). The next run of the sizing stage keeps
  the global routes of resized cells' nets and routes only new nets again.
  From an empty build the chain takes about 2 h 35 min to the route and
  about 2 h for the sizing stage with its antenna rounds;
- setup at ss: -4.403 ns at sign-off on resize-3 (signoff-4), against
  +0.090 ns that sizing alone read on sign-off's parasitics of route-10;
- hold: -0.150 ns at tt on a scan path in u_cfg, below a detoured tree tap,
  before the antenna rounds (signoff-4); +0.038 ns after them;
- antennas: 158 nets on resize-3's database before its antenna rounds
  (signoff-4), none after its three rounds (`--only` run on the final
  database); a whole run on that database is still to come;
- slew and capacitance: 29 pins over 1.5 ns (worst 5.279 ns) and 4 pins
  over their capacitance limit on the detoured nets (signoff-4);
- trig_clk skew and insertion at ss against 0.5 and 3.0 ns: 1.172 ns and
  up to 3.771 ns on signoff-4's build (own clock report), and 0.8375 ns of
  port skew in `clocks`; 0.632 ns and up to 3.238 ns on resize-3's final
  database, where `clocks` passes. On route-10 with sign-off's parasitics, the sizing
  stage's tree balance drew the sinks from 2.492-3.169 ns to 2.512-3.049 ns
  before its route;
- utilization on the routed database is 45.6% on signoff-4's build, inside
  the 45% to 47% window, but that layout is not signed off;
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
| `make repair` | repair on sign-off's parasitics of the routed database, routed again (not in the chain to the final database) |
| `make repair2` | a second repair round, routed again along kept global routes (not in the chain to the final database) |
| `make antenna` | diodes on the detailed wires of the last route, and incremental detailed routes (not in the chain to the final database) |
| `make resize` | setup and slew mended by sizing alone on sign-off's parasitics of the route stage, buffers on the nets whose drivers have no larger cell, diodes, the die routed again along kept global routes, antenna rounds |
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
