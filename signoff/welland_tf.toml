include = "signoff/welland_tf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/final/welland_tf.odb"
gds = "build/final/welland_tf.gds"

# the layout is made with a run-time copy of the sram's lef that gives each input an antenna gate area
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the sram's liberty holds its address, data and mask inputs to 0.04 ns, which no cell meets at ss
[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/din0*", "*/u_macro/wmask0*", "*/u_macro/csb0", "*/u_macro/csb1", "*/u_macro/web0"]
reason = "the macro's Liberty sets a 0.04 ns transition limit on its inputs that no sky130hd driver meets at the slow corner; the SDC holds these pins to the block's 1.5 ns"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["trig_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-stage reset synchronizers, trig_rst_n on each clock"

[[crossing]]
scheme = "other"
from = ["trig_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "scan_mode holds every reset synchronizer and its output inactive while shifting, so the reset ports reach no register"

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
