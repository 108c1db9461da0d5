# Welland-TF

Welland-TF is the looper track fitter of one quadrant chip of a drift-chamber
trigger. For every circle seed from the upstream track finder it tests one
turn hypothesis in each of its fit lanes, fits z0 and tan(lambda) to the
stereo hits that match each turn, picks the best turn, refits from it, and
sends one 96-bit track exactly 128 cycles after the seed. Hits are kept in
eight banks of 256 x 32 SRAM, interleaved by azimuth bin. The block is one
flat level, `welland_tf`, in sky130hd at 83.3 MHz, with three fit lanes.

![placed layout](runs/place-5-layout.png)

The picture is the placed database of run place-5 (RTL 32ce60e). The SRAMs
are the pink blocks; the north row is mirrored so that every read port
faces the central band that holds the fit core, and the outer channels are
left to the SRAMs' write-port wires. No routed layout exists yet.

## Targets

Figures name the run that made them; runs are listed in `runs/README.rst`
with the commit of their RTL. The figures below come from the flow at
commit 8bca356 (the eight-stage solver: place-7, cts-2, groute-6), except
where a row names an earlier run. CI's flow from a clean checkout of
dbe7a2b reproduced place-7 exactly and passed in 29.5 minutes. Nothing below is signed off: detailed
routing has not finished, and no whole `signoff run` has been made.

| target | specification | measured | run |
|---|---|---|---|
| trig_clk setup at ss_100C_1v60, 5% OCV, 360 ps | slack >= 0 at 12.0 ns | -0.19 ns placed (ideal clocks); -0.07 ns after the tree; -1.03 ns on global-route parasitics, 260 endpoints | place-7, cts-2, groute-6 |
| fab_clk setup | slack >= 0 at 20.0 ns | met on global routes | groute-3 |
| hold at ff_n40C_1v95, 40 ps | slack >= 0 | +0.050 ns after the tree; +0.019 ns on global routes after antenna repair | cts-2, groute-6 |
| global routing | no overflow | 0 overflowing gcells, with no capacity kept back | groute-6 |
| detailed routing | no violation | not finished: 161,530 markers after the first pass of groute-3's database | route-1 |
| clock skew and insertion at ss | 0.5 ns and 3.0 ns | trig_clk 1.27 ns and 3.62 to 4.88 ns; fab_clk 0.23 ns and 1.04 to 1.27 ns | cts-2 |
| hold buffers | under 8% of cell area | 159 buffers from hold repair; not yet measured on a final layout | cts-2, groute-6 |
| seed-to-track latency | 128 cycles | 128 | bench, workload run |
| seed interval | one seed every 96 cycles | 96 | bench, workload run |
| coverage | 90% of lines and branches | 100% of both (973 lines, 339 branches) | `make test` on cb3589b |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `make test` on cb3589b |
| cell count | about 35,000 planned, at most 105,000 synthesized | 98,278 synthesized | place-7 |
| utilization | 46% | 44.7% at placement | place-7 |
| band density | at most 65% | 54.6% | place-7 |
| outline aspect | 1.8 to 2.2 | 2.08 (die 2612.64 x 1256.64 um) | place-5 |
| signal layers | met1 to met4, met5 power only | set in the flow | |
| static IR drop | 2.5% per rail | not run | |
| modes | func and shift, full scan, clock gating | both SDCs; 7,614 scan flops in 8 chains (82 and 7 x 1,076) at place-5 | place-5 |

## Status

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`),
the design review table (`doc/design_review.rst`), the reference model and
its vectors, the RTL at full size with an eight-stage solver, the
self-checking testbench with twelve runs passing at 100% line and branch
coverage, constraints for both modes, scan stitching by location, clock
trees, global routing without overflow, the flow's stages from detailed
routing to GDS and the hand-off views, and the own checks (scan shift,
four-state reset, hold-buffer area, clock skew and insertion, floorplan
targets), each seen to fail on a bad input (`runs/checks.rst`).

Open:
- RTL freeze is not declared. On global routes the worst paths are now the
  lanes' ZZ sum, where a square and a 23-bit add feed both the accumulator
  and the held sums in one cycle (`g_lane[0].u_lane/held_zz`), then the
  solver's new stage-3 products and its stage-1 products (`runs/groute-6.rst`);
- detailed routing: with no capacity kept back in global routing it left
  161,530 markers, mostly met1 shorts (`runs/route-1.rst`); with capacity
  kept back only a 66 um taller core at a lower density routed globally,
  at 1.1 ns of setup (`runs/groute-4.rst`);
- the clock trees miss their skew and insertion budgets, and the root's
  port net drives seven tree roots with a 1.46 ns slew (`runs/cts-1.rst`);
- antenna repair on global routes leaves 752 pins over the 1.5 ns slew
  limit, most of them the diodes' own, so electrical repair must follow it
  (`runs/groute-6.rst`);
- no final layout, GDS, hand-off views or whole `signoff run` yet, so no
  `runs/signoff.csv`; the ECO stage (`flow/eco.tcl`) has not been run;
- the cell count is 2.8 times the planned 35,000, a third of it the
  solver's exact chi-square products;
- CI (`make ci`) took 29.5 minutes from a clean checkout, not 20;
- the production ECO.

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
| `make eco` | repair on the routed database's extracted parasitics, routed again |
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
| `tests/cases/` | vectors written by `model/gen_vectors.py`, and the own checks' bad inputs |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and the Tcl stages |
| `scripts/` | the own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
