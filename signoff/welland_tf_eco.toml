include = "signoff/welland_tf.limits.toml"
design = "design.json"
patience = 4

# the routed base and the ECO's own hand-off folder
[vars]
base = "build/final"
eco = "build/eco"

# the ECO changes no logic, so its final netlist is proved against the base's synthesized netlist
[files]
synth = "build/flow/synth.v"
odb = "$eco/welland_tf.odb"
gds = "$eco/welland_tf.gds"

# the layout is made with a run-time copy of the sram's lef that gives each input an antenna gate area
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/eco.sdc"]

# production stepping: hold 60 ps on both clocks, setup unchanged
[[timing.clock]]
name = "trig_clk"
uncertainty_ns = [0.06, 0.36]

[[timing.clock]]
name = "fab_clk"
uncertainty_ns = [0.06, 0.36]

# the 1.0 ns slew limit of the production stepping is set by constraints/eco.sdc, and the electrical
# check holds every pin to the SDC's limit; max_slew_ns stays the locked 1.5 ns, which an including file
# cannot restate
[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/din0*", "*/u_macro/wmask0*", "*/u_macro/csb0", "*/u_macro/csb1", "*/u_macro/web0"]
reason = "the macro's Liberty sets a 0.04 ns transition limit on its inputs that no sky130hd driver meets at the slow corner; the SDC holds these pins to the production stepping's 1.0 ns"

# cells are added and resized on the routed base, and everything else stays
[frozen]
start = "$base/welland_tf.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
except = ["FILLER_*"]
reason = "fill is removed before the new cells are legalized and placed again after routing, so the base's filler cells are removed and new ones added"

# the base's instance count is taken from the final database of the second mend round on route-11 and
# resize-6 (mend-4), which the final database is filled from: 140,511 instances without fill (107,233 logic
# cells, 22,118 taps, 11,152 antenna diodes, 8 SRAMs); 3% of it is 4,215 new instances and 2% is 2,810
# moved cells

[[goal]]
figure = "cells_added"
max = 4215.0

[[goal]]
figure = "cells_moved"
max = 2810.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

# with three lanes res_last always equals res_lane[1], and synthesis keeps one flop for both
[[retimed]]
registers = ["u_solver.res_last"]
reason = "synthesis merges res_last with res_lane[1], which it equals whenever the solver has three lanes"

# ports that the formats leave unused
[[allow]]
what = "constant_output"
names = ["track_data[15]", "track_data[16]", "track_data[17]"]
reason = "the track word's lanes field has a bit for each of up to six lanes, and the bits of lanes 3 to 5 read 0 with three lanes"

[[allow]]
what = "unread_input"
names = ["hit_data[0]", "hit_data[1]"]
reason = "bits 1:0 of the hit word are ignored by the format"

[[allow]]
what = "unread_input"
names = ["seed_data[0]", "seed_data[1]", "seed_data[2]", "seed_data[3]", "seed_data[4]", "seed_data[5]", "seed_data[6]", "seed_data[7]", "seed_data[8]", "seed_data[9]", "seed_data[10]", "seed_data[11]", "seed_data[12]", "seed_data[13]", "seed_data[14]", "seed_data[15]", "seed_data[16]", "seed_data[17]", "seed_data[18]", "seed_data[19]", "seed_data[20]", "seed_data[21]"]
reason = "bits 21:0 of the seed word are ignored by the format"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a sequential transfer is served as a non-sequential one, so only htrans[1] (a transfer, not idle or busy) is read"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["trig_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-stage reset synchronizers, trig_rst_n on each clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req"]
reason = "the configuration request, level-held until the acknowledge, into a two-stage synchronizer on trig_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.ack"]
reason = "the acknowledge, level-held until the request falls, into a two-stage synchronizer on fab_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr", "u_ahb.req_write", "u_ahb.req_wdata"]
reason = "held from before the request rises until the acknowledge is seen, and captured on trig_clk by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.ack_rdata"]
reason = "held from before the acknowledge rises until the next request, and captured on fab_clk by the synchronized acknowledge"
