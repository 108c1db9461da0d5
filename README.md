# Welland-TF

Welland-TF is the looper track fitter of one quadrant chip of a drift-chamber
trigger. For every circle seed from the upstream track finder it tests one
turn hypothesis in each of its fit lanes, fits z0 and tan(lambda) to the
stereo hits that match each turn, picks the best turn, refits from it, and
sends one 96-bit track exactly 128 cycles after the seed. Hits are kept in
eight banks of 256 x 32 SRAM, interleaved by azimuth bin. The block is one
flat level, `welland_tf`, in sky130hd at 83.3 MHz, with three fit lanes.

![routed layout](runs/route-2-layout.png)

The picture is the routed database of run route-2 (RTL 8bca356). The SRAMs
sit in two rows of four, the north row mirrored so that every read port
faces the central band that holds the fit core. The routing is not clean.

## Targets

Figures come from the whole sign-off run signoff-1 (`runs/route-2.rst`,
`runs/signoff.csv`) on the routed base route-2, made at commit d423cca with
RTL 8bca356, unless a row names another run. The design is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| trig_clk setup at ss_100C_1v60, 5% OCV, 360 ps | slack >= 0 at 12.0 ns | -1.88 ns, 1,325 endpoints | signoff-1 |
| trig_clk setup, frozen RTL | slack >= 0 | -1.85 ns on global-route parasitics | groute-10 |
| hold, every corner, 40 ps | slack >= 0 | -0.017 ns at tt (two SRAM addr1 pins); +0.008 ss, +0.011 ff | signoff-1 |
| detailed routing, DRC, LVS | clean | 35,032 router markers, 18,281 DRC, 3,025 shorts | signoff-1 |
| antenna | none | 189 nets | signoff-1 |
| clock skew and insertion at ss | 0.5 ns and 3.0 ns | trig_clk 1.40 ns and 3.06 to 4.46 ns | own clock report on route-2 |
| hold buffers | under 8% of cell area | 0.13% | own check on route-2 |
| static IR drop | 2.5% | 0.03% | signoff-1 |
| power | | 119.8 mW (49.8 mW SRAM) | signoff-1 |
| seed-to-track latency, seed interval | 128 cycles, 96 cycles | 128, 96 | signoff-1 bench |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches, 30 of 30, 20 of 20 on the frozen RTL | `make test` on caf4040 |
| cell count | at most 105,000 synthesized | 98,270 | signoff-1 |
| utilization, band density | 46%, at most 65% | 44.7%, 54.6% at placement | place-7 |
| outline | aspect 1.8 to 2.2 | die 2612.64 x 1256.64 um, core 2579.68 x 1224.0 um (2.08) | signoff-1 |
| modes | func and shift | both timed at every corner; 7,874 scan flops in 8 chains, all shifted | signoff-1, own scan shift |

## Status

RTL freeze is declared at commit caf4040. From here on an RTL change needs
a reason from a report, a review or a failing test. The first such reason
is known: groute-10 puts the hypothesis generator's z prediction
(`u_hyp/g_lane[2].p1_z`, -1.85 ns) and its turn setup (`ctx_kappa`, -1.88 ns
in signoff-1) at the top.

Closed: the specification, interface and design review, the model and
vectors, the full-size RTL, the testbench with coverage and mutants in CI,
constraints for both modes, scan stitching, clock trees with a root buffer
at the pin, global routing without overflow, a routed base taken through
fill, GDS and the hand-off views (LEF, Liberty at three corners in separate
sessions, netlist, SPEF, SDC of each mode), a whole `signoff run` in both
modes with `runs/signoff.csv`, and the own checks, each seen to fail on a
bad input.

Open:
- detailed routing does not converge: the band's local density rises from
  at most 68% at placement to 92% after repair, and two passes leave 85,505
  markers (`runs/route-2.rst`, `runs/place-8.rst`);
- setup at ss (-1.88 ns) in the hypothesis generator; hold at tt on two
  SRAM address pins;
- trig_clk skew and insertion, clock slew at tt, the SRAM dout1 loads and
  the slew of diode-loaded nets;
- the rtl check's unmatched registers, [[allow]] reasons for constant and
  unread bits, and the stale shift crossing entry;
- the ECO stage (`flow/eco.tcl`) has not been run; the production ECO;
- CI takes about 30 minutes, not 20;
- the cell count is 2.8 times the planned 35,000.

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
| `tests/cases/` | vectors written by `model/gen_vectors.py` and `tb/rounding_case.py`, and the own checks' bad inputs |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and the Tcl stages |
| `scripts/` | the own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
