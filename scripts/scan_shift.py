#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_views

CHAINS = 8
MARGIN = 64
SHIFT_PERIOD_NS = 50

TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [7:0] pattern [0:{cycles}-1];
  integer out_file;
  integer cycle;

  welland_tf dut (
    .trig_clk(clk), .fab_clk(clk), .trig_rst_n(1'b1), .fab_rst_n(1'b1),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .hit_valid(1'b0), .hit_data(32'h0), .seed_valid(1'b0), .seed_data(64'h0),
    .track_valid(), .track_data(),
    .ahb_hsel(1'b0), .ahb_haddr(12'h0), .ahb_htrans(2'b00), .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010), .ahb_hready(1'b1), .ahb_hwdata(32'h0),
    .ahb_hrdata(), .ahb_hreadyout(), .ahb_hresp()
  );

  always #{half} clk = ~clk;

  initial begin
    $readmemb("{pattern}", pattern);
    out_file = $fopen("{output}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $fdisplay(out_file, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(out_file);
    $finish;
  end
endmodule
"""


def result(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    return ok


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise RuntimeError(f"{path}:{number}: cannot parse '{line.strip()}'")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2].replace("\\", "")))
    if sorted(chains) != list(range(CHAINS)):
        raise RuntimeError(f"chain file holds chains {sorted(chains)}, want 0 to {CHAINS - 1}")
    for chain, flops in chains.items():
        if sorted(position for position, name in flops) != list(range(len(flops))):
            raise RuntimeError(f"chain {chain}: positions are not 0 to {len(flops) - 1}")
    return {chain: [name for position, name in sorted(flops)] for chain, flops in chains.items()}


def scan_flops(netlist):
    # instance names of every scan flop, escaped identifiers unescaped
    cell = re.compile(r"^\s*sky130_fd_sc_hd__sdf\w+\s+(\\\S+|\w+)\s*\(")
    names = set()
    for line in open(netlist):
        match = cell.match(line)
        if match:
            names.add(match.group(1).lstrip("\\"))
    return names


def simulate(netlist, cycles, pattern, work):
    pattern_file = os.path.join(work, "pattern.mem")
    output_file = os.path.join(work, "scan_out.txt")
    testbench = os.path.join(work, "scan_shift_tb.sv")
    with open(pattern_file, "w") as out:
        out.writelines(f"{word:08b}\n" for word in pattern)
    with open(testbench, "w") as out:
        out.write(TESTBENCH.format(cycles=cycles, half=SHIFT_PERIOD_NS // 2, pattern=pattern_file, output=output_file))

    # kit models with a unit delay on every flop, so that the zero-delay clock tree does not race the data
    binary = os.path.join(work, "scan_shift.vvp")
    sources = kit_views.cell_models() + [kit_views.sram_model(work), netlist, testbench]
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", binary]
    for command in (compile_command + sources, ["vvp", "-n", binary]):
        run = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=1800)
        if run.returncode != 0:
            raise RuntimeError(f"{command[0]} failed: {(run.stderr or run.stdout).strip()[-2000:]}")
    lines = [line.strip() for line in open(output_file)]
    if len(lines) != cycles:
        raise RuntimeError(f"simulation wrote {len(lines)} of {cycles} cycles")
    return lines


def main():
    parser = argparse.ArgumentParser(description="shift a random pattern through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--work", help="folder for the testbench and simulation files (default: a temporary folder, removed afterwards)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    scratch = tempfile.TemporaryDirectory(prefix="scan_shift_")
    work = args.work or scratch.name
    try:
        started = time.time()
        chains = read_chains(args.chains)
        os.makedirs(work, exist_ok=True)

        # every scan flop of the netlist on exactly one chain
        listed = [name for flops in chains.values() for name in flops]
        present = scan_flops(args.netlist)
        missing = sorted(set(listed) - present)
        unchained = sorted(present - set(listed))
        passed = result(not missing and not unchained and len(listed) == len(set(listed)), "chain membership",
                        f"{len(listed)} flops in the chain file, {len(present)} scan flops in the netlist, "
                        f"{len(missing)} listed but absent {missing[:3]}, {len(unchained)} on no chain {unchained[:3]}")

        cycles = max(len(flops) for flops in chains.values()) + MARGIN
        generator = random.Random(args.seed)
        pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
        outputs = simulate(os.path.abspath(args.netlist), cycles, pattern, work)

        # scan_out[c] in cycle k must equal scan_in[c] of cycle k - length
        for chain in range(CHAINS):
            length = len(chains[chain])
            bad = 0
            first_bad = None
            for cycle in range(length, cycles):
                got = outputs[cycle][CHAINS - 1 - chain]
                want = str((pattern[cycle - length] >> chain) & 1)
                if got != want:
                    bad += 1
                    first_bad = first_bad if first_bad is not None else cycle
            checked = cycles - length
            where = "" if first_bad is None else f", first at cycle {first_bad}"
            passed &= result(bad == 0 and checked > 0, f"chain {chain}",
                             f"length {length}, {checked} bits compared, {bad} mismatches{where}")
        print(f"{cycles} shift cycles in {time.time() - started:.0f} s")
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan shift could not run: {error}")
        return 2
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
