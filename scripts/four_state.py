#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_views

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# control outputs: a known value is needed on these whenever the block is out of reset
CONTROL_OUTPUTS = [
    ("track_valid", "trig_clk", "qualifies track_data"),
    ("ahb_hreadyout", "fab_clk", "ends every AHB-Lite data phase"),
    ("ahb_hresp", "fab_clk", "response type of the transfer"),
]
# left out: track_data and ahb_hrdata are data held without reset and only read when qualified, and
# scan_out is a test output

RESET_NS = 100.0
CHECK_CYCLES = 400

TESTBENCH = """`timescale 1ns/1ps
module four_state_tb;
  logic trig_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic trig_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic hit_valid = 1'b0;
  logic [31:0] hit_data = '0;
  logic seed_valid = 1'b0;
  logic [63:0] seed_data = '0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic checking = 1'b0;
  wire track_valid;
  wire [95:0] track_data;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [7:0] scan_out;

  welland_tf dut (
    .trig_clk(trig_clk), .trig_rst_n(trig_rst_n), .fab_clk(fab_clk), .fab_rst_n(fab_rst_n),
    .hit_valid(hit_valid), .hit_data(hit_data), .seed_valid(seed_valid), .seed_data(seed_data),
    .track_valid(track_valid), .track_data(track_data),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'b010), .ahb_hready(1'b1), .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  always #6.0 trig_clk = ~trig_clk;
  initial #7.3 forever #10.0 fab_clk = ~fab_clk;

  integer trig_checked = 0;
  always @(negedge trig_clk)
    if (checking)
      trig_checked = trig_checked + 1;
{monitors}
  integer waited;

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge fab_clk);
    #1.0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge fab_clk);
    #1.0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waited = 0;
    @(posedge fab_clk);
    while (ahb_hreadyout !== 1'b1 && waited < 100) begin
      waited = waited + 1;
      @(posedge fab_clk);
    end
  endtask

  initial begin
    #53.0;
    trig_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #{reset_ns};
    trig_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    checking = 1'b1;

    // a read, a write, an event header and a seed, so that the pipeline and the handshake run once
    ahb_access(1'b0, 12'h000, 32'h0);
    ahb_access(1'b1, 12'h004, 32'h3);
    @(negedge trig_clk);
    hit_valid = 1'b1;
    hit_data = {{1'b0, 6'd63, 25'd0}};
    @(negedge trig_clk);
    hit_valid = 1'b0;
    repeat (4) @(negedge trig_clk);
    seed_valid = 1'b1;
    seed_data = {{1'b0, 1'b0, 12'd300, 16'd20000, 12'd5, 22'd0}};
    @(negedge trig_clk);
    seed_valid = 1'b0;

    wait (trig_checked == {cycles});
    $finish;
  end
endmodule
"""

MONITOR = """
  integer {name}_checked = 0;
  integer {name}_unknown = 0;
  integer {name}_high = 0;
  real {name}_first = -1.0;
  always @(negedge {clock}) begin
    if (checking) begin
      {name}_checked = {name}_checked + 1;
      if ({name} !== 1'b0 && {name} !== 1'b1) begin
        {name}_unknown = {name}_unknown + 1;
        if ({name}_first < 0.0)
          {name}_first = $realtime;
      end
      if ({name} === 1'b1)
        {name}_high = {name}_high + 1;
    end
  end
  final $display("SAMPLED {name} %0d %0d %0d %0.1f", {name}_checked, {name}_unknown, {name}_high, {name}_first);
"""


def main():
    parser = argparse.ArgumentParser(description="four-state simulation: no control output unknown after reset")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL files (default: rtl/)")
    parser.add_argument("--work", help="folder for the testbench and simulation files (default: a temporary folder, removed afterwards)")
    args = parser.parse_args()

    scratch = tempfile.TemporaryDirectory(prefix="four_state_")
    work = args.work or scratch.name
    try:
        os.makedirs(work, exist_ok=True)
        sources = sorted(glob.glob(os.path.join(args.rtl, "*.sv")))
        if not sources:
            raise RuntimeError(f"no RTL in {args.rtl}")

        monitors = "".join(MONITOR.format(name=name, clock=clock) for name, clock, reason in CONTROL_OUTPUTS)
        testbench = os.path.join(work, "four_state_tb.sv")
        with open(testbench, "w") as out:
            out.write(TESTBENCH.format(monitors=monitors, reset_ns=RESET_NS, cycles=CHECK_CYCLES))

        # Icarus Verilog does not read every SystemVerilog form of the RTL (an initialized automatic variable
        # and variable indexes into packed two-dimensional arrays in the solver), so Yosys elaborates the
        # RTL first, with the kit cells and the SRAM as black boxes, and Icarus simulates Yosys's Verilog
        # of the elaborated processes, whose if and case statements become multiplexers: an unknown select
        # then gives an unknown result where the RTL would take one branch, so the check is the stricter
        sram = kit_views.sram_model(work)
        elaborated = os.path.join(work, "welland_tf_elaborated.v")
        script = os.path.join(work, "elaborate.ys")
        with open(script, "w") as out:
            out.write(f"read_liberty -lib {kit_views.pdk_path('sky130_fd_sc_hd', 'lib', 'sky130_fd_sc_hd__tt_025C_1v80.lib')}\n")
            out.write(f"read_verilog -lib {sram}\n")
            out.write(f"read_slang --top welland_tf {' '.join(sources)}\n")
            out.write("hierarchy -top welland_tf\nproc\nopt_clean\n")
            out.write(f"write_verilog -noattr {elaborated}\n")
        binary = os.path.join(work, "four_state.vvp")
        compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "four_state_tb", "-o", binary]
        compile_command += kit_views.cell_models() + [sram, elaborated, testbench]
        output = ""
        for command in (["yosys", "-q", "-s", script], compile_command, ["vvp", "-n", binary]):
            run = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=600)
            if run.returncode != 0:
                raise RuntimeError(f"{command[0]} failed: {(run.stderr or run.stdout).strip()[-2000:]}")
            output = run.stdout

        sampled = {}
        for match in re.finditer(r"^SAMPLED (\w+) (\d+) (\d+) (\d+) (\S+)$", output, re.M):
            sampled[match.group(1)] = [int(match.group(n)) for n in (2, 3, 4)] + [float(match.group(5))]
        passed = True
        for name, clock, reason in CONTROL_OUTPUTS:
            if name not in sampled:
                raise RuntimeError(f"the simulation reported nothing for {name}")
            checked, unknown, high, first = sampled[name]
            where = f", first at {first:.1f} ns" if unknown else ""
            ok = checked > 0 and unknown == 0
            passed &= ok
            print(f"{'PASS' if ok else 'FAIL'} {name}: X or Z in {unknown} of {checked} {clock} cycles after "
                  f"{RESET_NS:.0f} ns resets{where}, high in {high}")
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL four-state simulation could not run: {error}")
        return 2
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
