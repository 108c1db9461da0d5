Own checks seen to fail
=======================

Each of the project's own checks was run once on a deliberately bad input,
in a scratch copy, and failed as it should.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - model self-test (``python3 -m unittest``)
     - one bit of an expected track flipped in ``handover.vec``
     - ``AssertionError``: the file differs from ``model/gen_vectors.py``
   * - model self-test
     - RECIP's offset changed from 8 to 7 in the model
     - a solver figure and four vector files reported wrong
   * - model self-test
     - the first-pass limit compared with ``>=`` instead of ``>``
     - three failures, among them ``lanes.vec`` out of date
   * - testbench
     - RTL copies with the incomplete flag forced to 0, a wrong LAYER_GEOM
       reset value, an unaligned address accepted, the seed spacing off by
       one, port valid flops without reset, the track one cycle late, and a
       bus slave that never answers
     - each failed the run that covers it
   * - testbench
     - a flipped bit in an expected track, and an empty vector file
     - both runs failed
   * - floorplan check (``make check``)
     - a placed database with bank 2 turned to R0
     - orientation, top edge and halo of bank 2 failed, exit 1
   * - floorplan check
     - a settings file with ``MAX_ROUTING_LAYER = met5``
     - routing layers failed, exit 1
   * - floorplan check
     - a database with ``hit_valid`` moved to the east edge, and one with a
       die 2000 um taller
     - pin sides (1 misplaced) and aspect (0.802) failed
   * - floorplan check, scan chains (``make check-bad-chains``)
     - seven chain reports that ``tests/cases/bad_chains.py`` made from the
       stitching's report of a placed database of 801f204: the first flops
       of chains 0 and 3 exchanged, a first stage moved to the end of
       chain 0, chain 7 appended to chain 6, the first flop of chain 1 moved
       to the head of chain 2, a flop of chain 5 left out, two neighbours in
       chain 4 exchanged, and a line with a fourth field
     - each failed its own item (clocks, ends, numbering, balance,
       membership, order, report), exit 1; chain order failed with every
       one
   * - clock wire record of the production ECO (``check_wire_records``,
       ``flow/droute.tcl``)
     - a copy of route-11's routed database (774 clock tree nets, every one
       marked CLOCK and routed) with the wire of ``u_cfg/clkbuf_branch15668``
       altered in turn: one point moved by 5 nm, the wire detached, one via
       dropped, a diode connected; and every clock wire written FIXED and
       compared exactly
     - each failed, naming that net (wire changed, wire removed, wire
       changed, pins 23 before and 24 now) or all 774 nets; the untouched
       database and each restored wire passed
   * - scan shift (``scripts/scan_shift.py``)
     - a stitched netlist with one SCD input of chain 3 cut at position 500
     - chain 3 failed with 64 mismatches from cycle 1071, exit 1
   * - four-state reset (``scripts/four_state.py``), simulating the RTL
       as Icarus Verilog read it
     - an RTL copy without the reset of ``oldest`` in ``hyp_gen``
       (``tests/cases/hyp_gen_oldest_no_reset.patch``)
     - ``track_valid`` X or Z in 396 of 400 cycles, exit 1
   * - four-state reset, simulating Yosys's elaboration of the RTL (since
       Icarus Verilog stopped reading the solver's RTL at 2e75caf)
     - the same copy without the reset of ``oldest``
     - ``track_valid`` X or Z in 373 of 400 cycles, exit 1
   * - four-state reset, on Yosys's elaboration
     - an RTL copy without the reset of ``alive`` in ``hyp_gen``
       (``tests/cases/hyp_gen_alive_no_reset.patch``)
     - ``track_valid`` X or Z in 394 of 400 cycles, exit 1
   * - four-state reset, on Yosys's elaboration
     - an RTL copy without the resets of ``ahb_slave``'s ``ahb_hresp`` and
       ``ahb_hreadyout`` (``tests/cases/ahb_slave_response_no_reset.patch``)
     - all three control outputs X or Z, ``ahb_hreadyout`` and ``ahb_hresp``
       in all 239 cycles, exit 1
   * - hold-buffer area (``scripts/hold_area.tcl``)
     - a small database whose only cells are six hold buffers and six others
     - 50.00% of cell area against the 8% limit, exit 1
   * - clock skew and insertion (``scripts/clock_report.tcl``)
     - a placed database without clock trees
     - tree, insertion and skew failed for both clocks at all three
       corners, exit 1
   * - hold-buffer area, with names at any level
     - a small database with three ``u_lane/holdN`` and three
       ``u_lane/hold_mendN`` delay cells and six inverters
     - 72.73% of cell area (6 buffers), exit 1; the check's earlier
       version read 0 buffers there and passed
   * - macro check (``scripts/check_macros.tcl``)
     - a copy of route-4's routed database with bank 2 moved 6.9 um east,
       against the database itself
     - ``FAIL u_bank_2/u_sram/u_macro (1277.880, 1277.300) MX, base
       (1270.980, 1277.300) MX``, the seven other banks passed, exit 1
   * - macro check
     - a database path that does not exist
     - ``FAIL macros could not be compared: no database at ...``, exit 2

The macro check passed on route-4's database against itself, and on the ECO
stage's database after global routing (eco-1) against route-4's.

The same probe of the clock wire record then removed the wires of 90
signal nets around (741.75, 564.06) um and routed them again in detail
among every other kept wire, with the clock wires FIXED. The router stopped
with DRT-1231 (``u_cfg/count_q[37]$_DFFE_PN0P_/RESET_B`` has no access
point), as incremental routes among kept wires have before on this die, so
a detailed route beside FIXED clock wires is not yet seen on it. The ECO
stage routes every other net again, not a few among kept wires.

The chain items passed on that placed database of 801f204 with its own
report (8,486 flops, 8,494 links), on the clock tree stage's database made
from it, and on a scratch copy of the latter with fill, 52 added delay cells
on 42 scan inputs, 112 diodes on scan and clock nets and the nets renamed as in
the final stage. No final database was checked.

The mutant run of ``signoff`` (``make test``) passes its bars; its
survivors are listed in ``runs/mutants.rst`` as weaknesses of the tests.

Not caught by the four-state check while it simulated the RTL as Icarus
Verilog read it: the resets of ``ahb_slave``'s response flops removed,
because Icarus takes an unknown ``if`` condition as false, so the outputs
stayed known (the bench catches the wrong response instead), and the
``alive`` reset of ``hyp_gen`` removed, masked the same way. Simulating
Yosys's elaboration, whose ``if`` statements are multiplexers, catches both
(rows above); the price is that an unknown select never takes one branch,
so the check can fail where the RTL would not. The scan
shift check measures each chain's length and correctness, not the order of
the flops inside a chain. The hold-buffer check counts the cells named
``holdN`` by hold repair and ``hold_mendN`` by the ECO stage, at any level of
the hierarchy. It counted only top-level names before, which were 71 of the
155 hold buffers in route-4's database. The macro check compares origin and
orientation, not a macro's master or placement status.
