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
left to the SRAMs' write-port wires.

## Targets

Figures name the run that made them; runs are listed in `runs/README.rst`
with the commit of their RTL. The figures below come from the flow of
commit 8c72787 on RTL 32ce60e (place-5, cts-1, groute-3), and CI's flow
from a clean checkout of e4f2938 reproduced place-5 exactly. Nothing below is
signed off: detailed routing has not finished, and no whole `signoff run`
has been made.

| target | specification | measured | run |
|---|---|---|---|
| trig_clk setup at ss_100C_1v60, 5% OCV, 360 ps | slack >= 0 at 12.0 ns | -0.39 ns placed (ideal clocks); -0.57 ns after the tree; -1.60 ns, TNS -116.5 ns on global-route parasitics | place-5, cts-1, groute-3 |
| fab_clk setup | slack >= 0 at 20.0 ns | met on global routes | groute-3 |
| hold at ff_n40C_1v95, 40 ps | slack >= 0 | +0.042 ns on global routes | groute-3 |
| global routing | no overflow | 0 overflowing gcells | groute-3 |
| detailed routing | no violation | not finished (161,530 markers after the first pass) | route-1 |
| clock skew and insertion at ss | 0.5 ns and 3.0 ns | trig_clk 1.29 ns and 3.59 to 4.88 ns; fab_clk 0.20 ns and 1.80 to 2.00 ns | cts-1 |
| hold buffers | under 8% of cell area | 276 buffers from hold repair, not yet measured on a final layout | cts-1, groute-3 |
| seed-to-track latency | 128 cycles | 128 | bench, workload run |
| seed interval | one seed every 96 cycles | 96 | bench, workload run |
| coverage | 90% of lines and branches | 100% of both | bench, `make test` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `make test` |
| cell count | about 35,000 planned, at most 105,000 synthesized | 98,212 synthesized, 118,024 placed after repair | place-5, groute-3 |
| utilization | 46% | 44.9% at placement | place-5 |
| band density | at most 65% | 55.6% | place-5 |
| outline aspect | 1.8 to 2.2 | 2.08 (die 2612.64 x 1256.64 um) | place-5 |
| signal layers | met1 to met4, met5 power only | set in the flow | |
| static IR drop | 2.5% per rail | not run | |
| modes | func and shift, full scan, clock gating | both SDCs; 7,614 scan flops in 8 chains (82 and 7 x 1,076) | place-5 |

## Status

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`),
the design review table (`doc/design_review.rst`), the reference model and
its vectors, the RTL at full size, the self-checking testbench with twelve
runs passing at 100% line and branch coverage, constraints for both modes,
scan stitching by location, clock trees, global routing without overflow,
the flow's stages from detailed routing to GDS and the hand-off views, and
the own checks (scan shift, four-state reset, hold-buffer area, clock skew
and insertion, floorplan targets), each seen to fail on a bad input
(`runs/checks.rst`).

Open:
- setup at the slow corner: the solver's stage-3 partial products of C
  (12 by 30 to 40 bits in one cycle) are 1.6 ns too slow on global routes,
  and its other stages sit within 0.1 ns of the period at placement. The
  solver needs another pipeline stage, which changes the specification's
  schedule and the model, so RTL freeze is not yet declared
  (`runs/groute-3.rst`, `runs/place-6.rst`);
- detailed routing of groute-3 left 161,530 markers after its first pass,
  most of them met1 shorts, with no capacity kept back in global routing
  (`runs/route-1.rst`); a taller core that lowers the band's density is
  being tried;
- the clock tree misses its skew and insertion budgets; its root net drives
  seven tree roots with a 1.46 ns slew (`runs/cts-1.rst`);
- no final layout, GDS, hand-off views or whole `signoff run` yet, so no
  `runs/signoff.csv`; the ECO stage (`flow/eco.tcl`) has not been run;
- the cell count is 2.8 times the planned 35,000, a third of it the
  solver's exact chi-square products;
- CI (`make ci`) took 30 minutes from a clean checkout, not 20;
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
