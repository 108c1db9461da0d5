# Welland-TF

Welland-TF is the looper track fitter of one quadrant chip of a drift-chamber
trigger. For every circle seed from the upstream track finder it tests one
turn hypothesis in each of its fit lanes, fits z0 and tan(lambda) to the
stereo hits that match each turn, picks the best turn, refits from it, and
sends one 96-bit track exactly 128 cycles after the seed. Hits are kept in
eight banks of 256 x 32 SRAM, interleaved by azimuth bin. The block is one
flat level, `welland_tf`, in sky130hd at 83.3 MHz, with three fit lanes.

![routed layout](runs/mend-4-layout.png)

The picture is the final database of the chain route-11, resize-6, mend-3
and mend-4 on the RTL of commit 801f204 (`runs/mend-4.rst`). The SRAMs sit
in two rows of four, the north row mirrored so that every read port faces
the central band that holds the fit core. Earlier pictures are in `runs/`
(mend-3, resize-6, route-11, mend-2, mend-1, resize-4, resize-3, repair-7,
route-9, place-18).

## Targets

The design is not signed off. The figures below come from signoff-9
(`signoff run signoff/welland_tf.toml -j 8 --record`, `runs/signoff.csv`)
on the build of commit 441b65c: route-11 (`runs/route-11.rst`), the
sizing stage resize-6 (`runs/resize-6.rst`) and the two mend rounds
mend-3 and mend-4 (`runs/mend-3.rst`, `runs/mend-4.rst`), filled into
`build/final`, with the own checks on the same build. Its verdict is
SIGNOFF OPEN: 28 checks pass, `slack` among them, and `electrical` is
open only because one SRAM output pin is 1.1 fF over its capacitance limit
at ss and 0.8 fF at tt, in both modes. Of the own checks, the clock report
misses trig_clk skew and insertion. These misses stand as rows in
`signoff/pending`. Figures
marked "an estimate (SRAM)" rest on the SRAM macro's typical-only Liberty
model (TT, 1.8 V, 25 C), which the flow and sign-off use at every corner
with a 10% derate.

| target | specification | measured | run |
|---|---|---|---|
| trig_clk setup at ss_100C_1v60, 5% OCV, 360 ps, routed and extracted | slack >= 0 at 12.0 ns | +0.102 ns (g_lane[2] single_r6 to held_s1[12]) | signoff-9 |
| hold, every corner, 40 ps | slack >= 0 | +0.052 ns (ff), +0.103 (tt), +0.202 (ss), an estimate (SRAM) | signoff-9 |
| detailed routing, DRC, LVS | clean | no router marker (pass 17, and after each antenna round); `routing`, `drc` and `lvs` pass | mend-4, signoff-9 |
| antenna | none | none (`antenna` passes) | signoff-9 |
| slew and capacitance at ss | 1.5 ns, Liberty limits | no pin over 1.5 ns (worst 1.453 ns); u_bank_6's SRAM dout1[28] at 28.65 fF against its 27.56 fF limit (28.32 fF at tt); missed | signoff-9 |
| clock pin slew at tt | 0.15 ns | 140.1 ps (`clocks` passes); the own clock report reads 0.176 ns at u_bank_2's SRAM clk0 on the flow's extraction (1 pin) | signoff-9, own clock report |
| port skew | 0.5 ns | 0.138 ns (`clocks` passes) | signoff-9 |
| clock skew and insertion at ss | 0.5 ns and 3.0 ns | trig_clk 0.893 ns and 2.459 to 3.352 ns (missed); fab_clk 0.084 ns and up to 0.943 ns | own clock report on signoff-9's build |
| bank output register to its dout1 pin | at most 100 um | 53.4 um | floorplan check on signoff-9's build |
| hold buffers | under 8% of cell area | 0.12% | own check on signoff-9's build |
| static IR drop | 2.5% | 0.030% on VSS, 0.027% on VDD (`ir` passes) | signoff-9 |
| power | | 111.3 mW on the workload at tt | signoff-9 |
| seed-to-track latency, seed interval | 128 cycles, 96 cycles | 128, 96 | `bench` in signoff-9 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | passes (`coverage`, `mutants`); one survivor in the draw over all modules, proved to change no output where the master leaves reset with `fab_rst_n` (`make mutant-proof`, `runs/mutants.rst`) | signoff-9 |
| RTL against the routed netlist | rtl check passes | passes; 25 of 8,595 registers' next states rest on 64 random runs of 20,000 cycles | signoff-9 |
| scan shift | every chain shifts | 8 chains, 8,486 flops, no mismatch | own check on signoff-9's build |
| four-state reset | no control output unknown after reset | passes: no X or Z on track_valid, ahb_hreadyout or ahb_hresp after reset (simulating Yosys's elaboration of the RTL) | `scripts/four_state.py` on signoff-9's build |
| cell count | at most 200,000 synthesized | 103,897 | route-11 |
| utilization, band density | 46% +-1 on the routed database, at most 65% | 45.8%, band 52.6% | floorplan check on signoff-9's build |
| outline | die at most 3.53 mm2, aspect 1.8 to 2.2 | die 2507.64 x 1360.0 um (3.41 mm2, 1.84) | floorplan check on signoff-9's build |
| modes | func and shift | both timed at every corner | signoff-9 |
| CI | about 20 minutes | 22 min 20 s, passed, with an empty HOME, beside a fill and extraction of the layout (36 min 8 s on 2dddc83 beside the second mend round and a three-thread stage) | `.ci/run` on 441b65c |

The worst setup path of signoff-9 (excerpt of the run's
`timing/func/ss_100C_1v60/setup.rpt`):

```
Startpoint: g_lane[2].u_lane/single_r6$_DFF_PN0_
Endpoint: g_lane[2].u_lane/held_s1[12]$_DFFE_PP_
    17   55.8112    0.1683    0.3876    3.1019 ^ g_lane[2].u_lane/clkbuf_leaf15103/X (sky130_fd_sc_hd__clkbuf_8)
     2   14.3559    0.2009    0.9746    4.0775 v g_lane[2].u_lane/single_r6$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrbp_1)
     ... 20 cells in g_lane[2].u_lane, five of them maj3_1 ...
                    0.2100    0.0001   14.0838 ^ g_lane[2].u_lane/held_s1[12]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)
    26   91.3926    0.1660    0.4099   14.7534 ^ clkbuf_leaf15055/X (sky130_fd_sc_hd__clkbuf_16)
                                       14.1856   data required time
                                        0.1018   slack (MET)
```

The launch leaf is reached 0.35 ns later than the capture leaf, part of
the trig_clk skew that the own clock report misses. The second mend round
sized 28 cells for setup to +0.167 ns on sign-off's parasitics of mend-3's
final database, and its route of the die moved the worst endpoint by 0.065
ns. The earlier layouts are recorded in `runs/`: signoff-8 (mend-3) missed
setup by 0.026 ns and the same capacitance pin, signoff-7 (route-11 and
resize-6, the present RTL) missed setup by 0.059 ns, slew on 69 pins and
capacitance on 2 pins; on the RTL before 801f204, signoff-5 (route-10,
resize-4 and mend-1) missed only `electrical`, with setup met by +0.0022
ns, and signoff-6 (the second mend round there) missed setup by 1.670 ns
and slew on 3 pins.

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
`routing`, `drc` and `lvs`, antenna repair to no antenna net, hold at every
corner on the routed and extracted database, setup at ss, slew on every
pin, sign-off's clock checks, the rtl check on the routed netlist and
utilization on the routed database (45.8%), all in signoff-9 on the present
RTL; the production ECO's
configuration, constraints, macro check and stage, the own checks, each
seen to fail on a bad input, the CI check of the placed design's scan
chains (count, clocks, balance, chain ends and order against the netlist),
and the proof that the survivor of the mutant draws of signoff-7 to
signoff-9 (mutant 6, the
fabric reset synchronizer's input stuck at 1) changes no output of the
AHB-Lite slave where the master leaves reset with `fab_rst_n`
(`make mutant-proof`, `runs/mutants.rst`).

Open:
- a routed base of the present RTL that passes sign-off. signoff-9 on
  mend-4's final database misses only the capacitance limit of one SRAM
  output pin (u_bank_6 dout1[28], 28.65 fF against 27.56 fF at ss, 28.32
  fF at tt, both modes). The pin's only gate, a clkbuf_2, and a diode stand
  83 um east of it, and the mend rounds size drivers, of which an SRAM has
  no larger cell. The stage for it (`make pin_mend`, a buf_4 beside the pin
  and the die routed again along kept global routes) has not been run; its
  one try with only the changed nets routed among the kept wires
  (`runs/pin-mend-1.rst`) cleared the pin on estimates and left 103 router
  markers. From an empty build the chain takes 2 h 35 min (route-10) to
  3 h 50 min (route-11) to the route, 4 h 17 min for the sizing stage
  (resize-6), 3 h 45 min and 4 h 6 min for the two mend rounds (mend-3,
  mend-4); pin_mend routes the die as a mend round does, and has not been
  timed;
- trig_clk skew and insertion at ss against 0.5 and 3.0 ns: 0.893 ns and
  up to 3.352 ns on signoff-9's build (own clock report), where sign-off's
  `clocks` passes; the sizing stage's clock balance found no cell that
  brings the latest leaf buffers within its target. One SRAM clock pin
  reads 0.176 ns of slew at tt on the flow's extraction against 0.15 ns;
- the production ECO waits for a signed-off base; its bounds in
  `signoff/welland_tf_eco.toml` are 3% and 2% of mend-4's 140,511
  instances without fill. It keeps the base's
  clock wires (`ECO_REROUTE = keep_clock`): it records every clock tree
  net's wire, routes the other nets again around them, and stops if any
  clock net differs. On route-11's final database (eco-7,
  `runs/eco-7.rst`) it reached global routing with 528 new cells (0.38%)
  and 804 moved (0.58%), within the bounds of 3% and 2%, and the 774
  clock nets' wires unchanged; its detailed route among the kept clock
  wires passed pin access, and its later passes were not run. The
  configuration has no SIGNOFF PASS, the hand-off views of the production
  stepping are not made, and no release is made.

Open items of the sign-off command stand in `signoff/pending`, one row for
each failing item of signoff-9, with its figures; the `clock_report` row
is the own clock report's.

## Use

The test command, which CI runs beside the flow through placement:

    make test

`make test` runs the model's self-test, `signoff run --only
lock,design,bench,coverage,mutants` (about five minutes on four threads)
and `make mutant-proof`, the proof that mutant 6 of signoff-7's to signoff-9's draws
changes no output (`runs/mutants.rst`; a few seconds).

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
| `make mend` | the base's last fixes on the sizing stage's routed database, on sign-off's parasitics of its final database, with the ECO stage and the base's constraints: the driver of each net over 1.4 ns or over its capacitance limit takes the next larger size, a net over 1.5 ns whose driver has no larger cell gets buffers on its detailed wires, hold, setup by sizing to 0.1 ns; then the die routed again along kept global routes and antenna rounds |
| `make mend2` | a second round of the mend, with setup sized to 0.2 ns, on sign-off's parasitics of the mend's final database; the final database is filled from it (`FINAL_FROM`) |
| `make pin_mend` | each SRAM output pin over its capacitance limit on sign-off's parasitics of the second mend round's final database gets a buf_4 beside it that drives the pin's loads; the die routed again along kept global routes, antenna rounds; stops on any router marker left (tried once among kept wires on mend-3, `runs/pin-mend-1.rst`; not in the chain to the final database) |
| `make eco`, `make signoff-eco` | the production ECO on the routed base, its hand-off set in `build/eco`, its own checks and sign-off |
| `make gds views` | fill, final database, netlist, SPEF, GDS, LEF, SDC of each mode and a Liberty view per corner in `build/final` |
| `make check` | the floorplan and scan targets on a database (`CHECK_DB`), with its scan chains against the stitching's report (`SCAN_CHAINS`) |
| `make check-bad-chains` | the floorplan check on bad chain reports that `tests/cases/bad_chains.py` makes from the good one, each of which must fail its own item (about 3 minutes, outside CI) |
| `make own-checks` | the own checks on the final layout |
| `make signoff` | all of the above from a clean checkout, then `signoff run` |
| `make ci` | the tests beside the flow through placement, `signoff run --early` and `make check` |
| `make congestion` | a global-routing estimate of the placed database |

Tools: OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang),
Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3, GNU make, the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros, and the `signoff` command, which is
the project's sign-off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, and the equivalence proof of mutant 6 (`mutant6_equiv.sv`, `.sby`) |
| `model/` | the Python reference model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_vectors.py` and `tb/rounding_case.py`, and the own checks' bad inputs |
| `constraints/` | `func.sdc`, `shift.sdc` and the ECO's `eco.sdc` |
| `flow/` | flow settings and the Tcl stages |
| `scripts/` | the own checks |
| `signoff/` | sign-off configurations of the base and the ECO, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
