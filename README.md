# Welland-TF

Welland-TF is the looper track fitter of one quadrant chip of a drift-chamber
trigger. For every circle seed from the upstream track finder it tests one
turn hypothesis in each of its fit lanes, fits z0 and tan(lambda) to the
stereo hits that match each turn, picks the best turn, refits from it, and
sends one 96-bit track exactly 128 cycles after the seed. Hits are kept in
eight banks of 256 x 32 SRAM, interleaved by azimuth bin. The block is one
flat level, `welland_tf`, in sky130hd at 83.3 MHz, with three fit lanes.

![placed layout](runs/place-4-layout.png)

The picture is the placed database of run place-4 (RTL da5b926), made by
CI's flow from a clean checkout. The SRAMs
are the pink blocks; the north row is mirrored so that every read port
faces the central band that holds the fit core.

## Targets

Figures name the run that made them; runs are listed in `runs/README.rst`
with the commit of their RTL. The figures below come from the checkout at
commit a4a467c, whose flow and RTL place-4 ran, and global routing from
place-3, which differs only by one row of outline margin. Nothing below is signed off: the design has
reached placement only, and no whole `signoff run` has been made.

| target | specification | measured | run |
|---|---|---|---|
| trig_clk setup at ss_100C_1v60, 5% OCV, 360 ps | slack >= 0 at 12.0 ns | -0.117 ns, TNS -0.86 ns (placed, ideal clocks); -7.1 ns on global routes of place-3 | place-4, groute-1 |
| fab_clk setup | slack >= 0 at 20.0 ns | met, +8.5 ns (placed, ideal clocks) | place-3 |
| hold at ff_n40C_1v95, 40 ps | slack >= 0 | not run (no clock tree yet) | |
| max transition | 1.5 ns | not judged before the tree | |
| hold buffers | under 8% of cell area | not run | |
| seed-to-track latency | 128 cycles | 128 | bench, workload run |
| seed interval | one seed every 96 cycles | 96 | bench, workload run |
| cell count | about 35,000 planned, at most 105,000 synthesized | 98,002 | place-4 |
| utilization | 46% | 44.3% at placement | place-4 |
| band density | at most 65% | 52.8% | place-4 |
| outline aspect | 1.8 to 2.2 | 2.08 (die 2612.64 x 1256.64 um) | place-4 |
| signal layers | met1 to met4, met5 power only | set in the flow | |
| static IR drop | 2.5% per rail | not run | |
| modes | func and shift, full scan, clock gating | both SDCs; 7,578 scan flops, chains not stitched | place-4 |

## Status

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`),
the design review table (`doc/design_review.rst`), the reference model and
its vectors, the RTL at full size, the self-checking testbench with all
eleven runs passing, constraints for both modes, and the flow from synthesis
through placement with its floorplan check.

Open:
- placed setup slack is 0.12 ns short of 12.0 ns in the predictor and the
  solver (`runs/place-4.rst`);
- global routing of the placed database overflows in 178 gcells at the
  SRAM pin edges, and with its parasitics setup falls to -7.1 ns in the
  layer predictor (`runs/groute-1.rst`);
- six mutant survivors need better tests (`runs/mutants.rst`);
- the cell count is 2.7 times the planned 35,000, mostly in the shared
  solver's exact chi-square products;
- clock trees, scan stitching, routing, GDS, hand-off views and a whole
  sign-off run;
- the production ECO.

Open items of the sign-off command stand in `signoff/pending`.

## Use

The test command, which CI runs with the flow through placement:

    make test

`make test` runs the model's self-test and `signoff run --only
lock,design,bench,mutants` (about six minutes). `make place` runs synthesis, floorplan, pins,
scan replacement, taps, power grid and placement, each saving a database
under `build/flow`, and `make check` holds the placed database to the
floorplan and scan targets. `make ci` does all of this and `signoff run
--early` on the placed database; from a clean checkout it took 31 minutes
on four threads (place-4), more than the 20 minutes aimed at, mostly in
placement and setup repair.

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
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and the Tcl stages |
| `scripts/` | the floorplan check |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
