PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(PROJECT_DIR)/build/flow
RTL_DIR ?= $(PROJECT_DIR)/rtl

export DESIGN_NAME = welland_tf
export PLATFORM = sky130hd
export NUM_CORES = 4

# kit views
export SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
export SRAM_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# run-time copies of the SRAM views, made under the build folder
export ADDITIONAL_LEFS = $(BUILD)/views/$(SRAM).lef
export ADDITIONAL_LIBS = $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds

# repair corners, every one that sign-off times, since hold at tt missed on sram address pins with only ss
# and ff repaired (signoff-1)
export CORNERS = slow typical fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# the stock adder map builds ripple adders of fa_1 cells at about 1.1 ns a bit at ss, so it is left
# out, with yosys's own abc pass
# -noabc doubled the cell count past the size ceiling for about 10% less delay
export SYNTH_ARGS =
# enable flops become sedfxbp after scan replacement, whose setup is 0.95 ns at ss; a mux ahead of a plain
# flop scans into sdfxtp instead
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
export ABC_AREA = 1
export ADDER_MAP_FILE =
export WORK_HOME = $(BUILD)/orfs

# floorplan, um
# sized for 46% utilization on the routed database: about 0.81 mm2 of cells at the end (805,805 um2 on the
# previous outline's final database, 44.1%) needs 0.81 / 0.46 + 1.527 = 3.29 mm2 of core; the width stays
# for the aspect, so the height gives up ten rows
export CORE_WIDTH = 2475
export CORE_HEIGHT = 1327.36
# six rows, so that the core edges lie on the 2.72 um row grid and no row is lost
export CORE_MARGIN = 16.32
# the outer channels carry the write ports' wires alone; 30 um overflowed at global route (groute-1)
export OUTER_CHANNEL = 44
export COLUMN_CHANNEL = 95
export WEST_STRIP = 135
export MACRO_HALO = 2
# a strip along each read-port edge is kept free of cells for pin access
export MACRO_PIN_KEEPOUT = 10
# a top edge 0.8 um above a multiple of 6.9 um routed clean on this kit
export MACRO_ROW_PITCH = 6.9
export MACRO_ROW_OFFSET = 0.8

# floorplan check, percent
export UTILIZATION_TARGET = 46
export UTILIZATION_MIN = 45
export UTILIZATION_MAX = 47
export BAND_DENSITY_MAX = 65
# bank output registers from their dout1 pins, um (Manhattan)
export BANK_REGISTER_DISTANCE = 100
export ASPECT_MIN = 1.8
export ASPECT_MAX = 2.2

# pins
export PIN_LAYER_HORIZONTAL = met3
export PIN_LAYER_VERTICAL = met2

# taps
export TAP_DISTANCE = 14

# power grid, um
export RAIL_WIDTH = 0.48
export STRAP_WIDTH = 1.6
export MET4_STRAP_PITCH = 27.14
export MET5_STRAP_PITCH = 27.2

# scan flops that may stay plain, as cell name patterns with a reason each
export SCAN_EXEMPT =

# placement and routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
# 0.60 packed bins of the band to 75% at placement (place-10)
export PLACE_DENSITY = 0.50
# sites kept free on the right of every cell, and routability-driven global placement
export PLACE_PADDING = 0
export PLACE_ROUTABILITY = 0
# four passes left -0.878 ns at placement and ten -0.389 ns, in about the same time (place-15, place-16)
export SETUP_REPAIR_PASSES = 10
# scan stitching: height of the serpentine strips, um
export STITCH_STRIP = 40
# global-route capacity kept back per layer, met1 to met4, read by global routing alone
# with 0.3 on met1 and none above, global routing was clean but the first detailed pass left 138,000 to
# 143,000 markers, most of them met1 shorts (route-3, route-4), so every layer keeps some back for the
# detailed router's pin access and via landings; 0.45, 0.35, 0.1 and 0.1 overflowed on the smaller outline
# (groute-12), and on this outline 0.35, 0.15, 0.15 and 0.1 left 222 overflow after 50 extra iterations
# (groute-15) and 0.3, 0.1, 0.1 and 0.1 left 127, most of it on met2 to met4, and its antenna repair then
# rerouted in congestion mode for over half an hour (groute-16)
export GRT_ADJUST_MET1 = 0.3
export GRT_ADJUST_MET2 = 0.05
export GRT_ADJUST_MET3 = 0.05
export GRT_ADJUST_MET4 = 0.05
# clock tree
export CTS_BUFFER = sky130_fd_sc_hd__clkbuf_16
# clock pin capacitance (pF) and half perimeter (um) of a leaf cluster at most
export CTS_LEAF_CAP = 0.045
export CTS_LEAF_SPAN = 200
# leaf buffers under one tap of the spine, and the group's half perimeter (um) at most; a leaf counts
# once more for every CTS_TAP_REACH um between it and the spine
export CTS_TAP_LEAVES = 16
export CTS_TAP_SPAN = 1000
export CTS_TAP_REACH = 300
# distance segments on each half of the band, each with two interleaved spines
export CTS_SPINE_SEGMENTS = 2
# the delay element ahead of each clock gate, the input capacitance (pF) of elements or gates on one branch
# buffer, and the distance (um) from a gate to its farthest leaf above which the gate drives its leaves
# through a buffer and takes its clock from a branch of its own without an element
export CTS_GATE_ELEMENT = sky130_fd_sc_hd__clkbuf_4
export CTS_GATE_REACH = 400
export CTS_BRANCH_CAP = 0.07
# skew trim: the percentile of register arrivals aimed at, the sizes tried, and the clock pin slew at the
# slow corner that a leaf may reach (0.20 ns at ss is about 0.13 ns at tt for these buffers)
export CTS_TRIM_PERCENTILE = 90
export CTS_TRIM_SPINE_CELLS = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_TRIM_TAP_CELLS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_TRIM_LEAF_CELLS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_TRIM_ELEMENT_CELLS = sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 \
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2 \
  sky130_fd_sc_hd__clkdlybuf4s50_2
export CTS_TRIM_SLEW = 0.20
# slew that a spine or tap may leave at its own loads, ns at ss; in a trial of the trim on global routes,
# clkbuf_4 taps at 1.0 ns read about 0.2 ns later than their offsets from the placement estimate foretold
export CTS_TRIM_TAP_SLEW = 0.6
export HOLD_MARGIN = 0.05
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# detailed routing, on a thread count of its own, since results follow the count
export ROUTE_THREADS = 12
export DROUTE_END_ITERATION = 64
# antenna ratio margin, in percent, for diodes placed on detailed wires in the repair stage; the routes are
# known there, so the margin covers only the small detours that joining the diodes adds
export ANTENNA_MARGIN_ROUTED = 20
# the antenna diode, padded by a site on each side while diodes are placed on detailed wires (flow/lock.tcl)
export DIODE_CELL = sky130_fd_sc_hd__diode_2
# repair on the routed database: setup margin in ns, since sign-off extracts with the kit's rules at maximum RC
# and the flow with its nominal rules; clock pin slew target at tt in ns, against sign-off's 0.15
export REPAIR_SETUP_MARGIN = 0.15
export CLOCK_SLEW_TARGET = 0.13
# SRAM clock pins over that target get a buffer of their own (flow/clock_pins.tcl): the cells tried, and
# the latest that the pin may arrive after its arrival before, in ns
export CLOCK_SRAM_CELLS = sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 \
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 \
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
export CLOCK_SRAM_LATER = 0.02
# trig_clk's balance in the sizing stage (flow/clock_pins.tcl), on sign-off's parasitics at ss with the
# derates taken out: the latest sink's target and the skew target in ns, within the specification's 3.0
# and 0.5 ns, since route-10's sinks arrived at 2.492 to 3.169 ns on sign-off's parasitics and at 2.466
# to 3.077 ns on the flow's extraction, which the own clock report reads; the constraints' late derate,
# by which the timer's arrivals are scaled; and the setup loss at ss that a change may cost, in ns
export CLOCK_INSERTION_TARGET = 3.05
export CLOCK_SKEW_TARGET = 0.47
export CLOCK_LATE_DERATE = 1.05
export CLOCK_BALANCE_SETUP_LOSS = 0.01
# parasitics that the repair stage reads: sign-off's extraction of the route stage's final database
export REPAIR_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/welland_tf_route/parasitics
# what the repair stage routes again: changed (the changed nets and those over changed cells, in detail
# only), guides (the changed nets from global routing, then the whole die in detail along kept global
# routes) or all (every net, from global routing). all served repair-3 to repair-5; on the new outline its
# new global route kept 88 overflows and an incremental route after it stopped on GRT-0232 twice (repair-6),
# while route-9's global routes have none
export REPAIR_REROUTE = guides
# second repair round, on sign-off's parasitics of the first round's final database: antenna diodes on the
# detailed wires (181 nets over the rule in signoff-3) with a margin for the wires' small moves when they are
# routed again along their kept guides; setup margin in ns, since the first round's +0.150 asked reached
# +0.050 and the new route then read -0.591 at sign-off
export REPAIR2_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/welland_tf_repair/parasitics
export REPAIR2_REROUTE = guides
export REPAIR2_ANTENNA_MARGIN = 40
export REPAIR2_SETUP_MARGIN = 0.3
# post-route antenna stage: the stage it reads, and the rounds of diodes on the detailed wires, each followed
# by an incremental detailed route, with every placed cell locked; on repair-4's route two rounds took the
# count from 133 nets to 7 and then 2, each route without a marker (antenna-1)
export ANTENNA_INPUT = repair
export ANTENNA_ROUNDS = 3
# the stage that the final database is filled from: mend2, the second round of the base's last fixes
# (below) on the sizing stage's routed database. On route-11 the sizing stage's final database (resize-6)
# read setup -0.059 ns on one endpoint at ss and 69 pins over 1.5 ns at sign-off (signoff-7); the first
# mend round's (mend-3) read no slew pin, setup -0.026 ns on one endpoint and one SRAM output 1.6 fF over
# its capacitance limit (signoff-8).
# The repair stage (timing, electrical and clock slew repair on sign-off's parasitics of the routed
# database, then its route of the whole die) is kept as a stage but left out since repair-7; so is the
# second repair round (repair2), since on repair-3's layout it read -0.810 ns at sign-off against
# repair-3's -0.591 (repair-4), and so is the antenna stage, whose incremental routes stalled on repair-5
# (antenna-2, antenna-3)
export FINAL_FROM = mend2
# sizing stage on the routed database: the stage it reads, sign-off's parasitics of that stage's final
# database, the setup margin in ns, the slew that drivers are sized for in ns, the buffer put beside a
# driver that has no larger cell and still misses that slew, and the route after it (changed: the resized
# cells' nets among kept wires; guides: diodes, then the whole die along kept global routes, then rounds of
# diodes and routes in the same session). It reads the route stage: on route-10, the repair stage's
# repeaters read setup -1.871 ns and slews up to 4.18 ns at sign-off against +0.001 ns on its estimates
# (repair-7), while sizing alone on the route with sign-off's parasitics read setup +0.090 ns and hold
# +0.051 ns or more at every corner, with five pins over 1.5 ns whose drivers had no larger cell. The
# stage repairs antennas itself.
export RESIZE_INPUT = route
export RESIZE_SPEF_DIR ?= $(REPAIR_SPEF_DIR)
export RESIZE_REROUTE = guides
# resize-4 read +0.090 ns before its route and -0.008 ns at sign-off after it, so the margin is 0.2 ns
export RESIZE_SETUP_MARGIN = 0.2
export RESIZE_SLEW_TARGET = 1.4
export RESIZE_SLEW_BUFFER = sky130_fd_sc_hd__buf_16
# a net that a buffer of RESIZE_SLEW_BUFFER drives already is split on its detailed wires where the tree
# beyond a point carries more than this (fF); a buf_16 drives 232 fF at 0.37 ns and 1,077 fF at 1.61 ns
# at ss, and resize-4's net13405 carried 734 fF to banks 0, 1 and 5
export RESIZE_SPLIT_CAP = 200
# how far, in um, a pin may lie from the old guides of its net for them to be put back after an incremental
# global route or a diode (flow/guides.tcl): one gcell. On resize-3's database it put back the guides of
# 263 of 268 rerouted nets and 314 of 376 nets with diodes, where the incremental routes had made them
# three to eight times as long
export RESIZE_GUIDE_REACH = 6.9
export RESIZE_STOP ?=
# the base's last fixes on the sizing stage's routed database (flow/eco.tcl with ECO_OUTPUT = mend): slew,
# capacitance, hold and setup at every corner on sign-off's parasitics of that stage's final database, with
# the base's constraints. MEND_SLEW_REPAIR is upsize: the driver of each net over MEND_SLEW_TARGET (ns) or
# over its capacitance limit takes the next larger size and no buffer is added, so that every net keeps
# its extracted wires; a net whose driver has no larger cell is split on its detailed wires, as in the
# second round below. On resize-6's final database signoff-7 read 69 pins over 1.5 ns and 2 pins over
# their capacitance limit on four nets, whose drivers (sdfxtp_2, buf_2, buf_2 and buf_6) all have a
# larger cell. With design, repair_design buffers to MEND_SLEW_MARGIN and MEND_CAP_MARGIN (%) below the
# limits: on mend-1 its buffers, sized on placement estimates, left 35 pins over 1.5 ns at sign-off
# (signoff-5). Setup is repaired by sizing alone to MEND_SETUP_MARGIN (ns), 0.1 ns, since mend-1's route
# moved the worst endpoint by 0.07 ns. The die is then routed again in detail along
# its kept global routes (guides): routed among the kept wires of all others (changed), the 123 nets of
# mend-1's first try left 1,353 markers that did not fall from pass 12 to pass 64, as the incremental
# routes of the antenna stage did (antenna-2, antenna-3)
export MEND_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/welland_tf_resize/parasitics
# the mend routes the clock nets again too (guides), as the sizing stage does after its clock buffers;
# keep_clock, the production ECO's, has not been run on this die
export MEND_REROUTE = guides
export MEND_SLEW_REPAIR = upsize
export MEND_SETUP_MARGIN = 0.1
export MEND_SLEW_TARGET = $(MEND2_SLEW_TARGET)
export MEND_SPLIT_SLEW = $(MEND2_SPLIT_SLEW)
export MEND_SPLIT_LENGTH = $(MEND2_SPLIT_LENGTH)
export MEND_SPLIT = $(MEND2_SPLIT)
export MEND_SPLIT_CAP = $(MEND2_SPLIT_CAP)
export MEND_SLEW_MARGIN = 5
export MEND_CAP_MARGIN = 5
# second round on sign-off's parasitics of the mend's final database (flow/eco.tcl with ECO_OUTPUT = mend2).
# signoff-5 read setup +0.0022 ns there, where the mend had read +0.071 ns before its route, and 35 pins
# over 1.5 ns, nearly all on nets of buffers that the mend's repair_design had added on placement
# estimates. This round adds no buffer: the driver of each net over MEND2_SLEW_TARGET (ns) takes the next
# larger size, judged on the extracted wires that the net keeps, and setup is repaired by sizing alone to
# MEND2_SETUP_MARGIN (ns): 0.2, since mend-3's route moved the worst endpoint from +0.107 to -0.026 ns
export MEND2_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/welland_tf_mend/parasitics
export MEND2_SETUP_MARGIN = 0.2
export MEND2_SLEW_TARGET = 1.4
# a net over MEND2_SPLIT_SLEW (ns), the block's limit, whose driver has no larger cell, gets repeaters at most
# MEND2_SPLIT_LENGTH um apart. signoff-5's net16344 carries about 0.3 fF of wire a micron, so 300 um
# is about 90 fF, which a buf_4 drives well inside the limit. A pin just under the target on such a net
# is left as it is: the net of u_ingest/seed_word_q[54] reads 1.40 ns, on a path that once limited setup
export MEND2_SPLIT_SLEW = 1.5
export MEND2_SPLIT_LENGTH = 300
# such nets are split on their detailed wires (routed) rather than on a Steiner estimate (steiner), where the
# tree beyond a point carries more than MEND2_SPLIT_CAP fF; a buf_16 drives 232 fF at 0.37 ns and 1,077 fF at
# 1.61 ns at ss, and 200 fF is about 650 um of signoff-5's net16344
export MEND2_SPLIT = routed
export MEND2_SPLIT_CAP = 200
# macro output pins over their capacitance limit on sign-off's parasitics of PIN_MEND_FROM's final database
# get a buffer beside the pin (flow/pin_mend.tcl); a buf_4's input adds 2.4 fF to the pin
export PIN_MEND_FROM = mend2
export PIN_MEND_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/welland_tf_$(PIN_MEND_FROM)/parasitics
export PIN_MEND_BUFFER = sky130_fd_sc_hd__buf_4
export PIN_MEND_REROUTE = guides
export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
export DECAP_CELLS = sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12

# production ECO on the routed base, timed and repaired at every corner that sign-off times
export ECO_CORNERS = slow typical fast
export ECO_SDC = constraints/eco.sdc
# parasitics that the base's sign-off run extracted, one file for each corner; left empty, the stage
# extracts them with the flow's rules
export ECO_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/$(DESIGN_NAME)/parasitics
# hold buffers at most 2.5% of the instances, within the 3% of new cells
export ECO_BUFFER_PERCENT = 2.5
# delay cell for the hold endpoints that repair leaves, and the setup slack an endpoint needs to take one
export ECO_DELAY_CELL = sky130_fd_sc_hd__dlygate4sd1_1
export ECO_MEND_SETUP_SLACK = 1.0
export ECO_STOP ?=
# detailed routing after the change: changed (the touched nets among the kept wires of all others), guides
# (every net again, clock nets included, along kept global routes) or keep_clock (as guides, but the clock
# tree's nets keep the base's wires and are routed neither globally nor in detail, since the production
# stepping keeps the base's clock tree; the stage log gives their count with "wires unchanged" and stops
# on any difference). On this die incremental routes among kept wires stalled near 18,000 markers after
# 288 changed cells (repair-1), and eco-1 changed 3,166
export ECO_REROUTE = keep_clock
# old guides are put back on a rerouted net where they reach each of its pins within this distance (um), as
# in the sizing stage
export ECO_GUIDE_REACH = $(RESIZE_GUIDE_REACH)
# the stage's name in its log, reports and database; the slew and capacitance margins of its repair (%); and
# its setup repair:
# worse (only where the change left ss setup negative and worse than the base's) or sizing (sizing alone,
# to ECO_SETUP_MARGIN in ns, at every endpoint)
export ECO_OUTPUT = eco
export ECO_SLEW_MARGIN = $(SLEW_MARGIN)
export ECO_CAP_MARGIN = $(CAP_MARGIN)
export ECO_SETUP = worse
export ECO_SETUP_MARGIN = 0
# slew repair: design (repair_design to ECO_SLEW_MARGIN and ECO_CAP_MARGIN) or upsize (drivers sized to
# ECO_SLEW_TARGET in ns, repeaters and buffers beside the drivers on nets over ECO_SPLIT_SLEW; see
# flow/eco.tcl). On the mend's final database upsize left no pin over 1.0 ns at any corner with 294 new
# and 918 moved cells (eco-6), where repair_design on resize-3's had left 89 with 641 new and 1,409 moved
# (eco-4); repair_design's buffers on placement estimates gave signoff-5's slew misses
export ECO_SLEW_REPAIR = upsize
export ECO_SLEW_TARGET = 0.9
export ECO_SPLIT_SLEW = 1.0
export ECO_SPLIT_LENGTH = 300
export ECO_SPLIT = steiner
export ECO_SPLIT_CAP = 200
export ECO_SLEW_BUFFER = $(RESIZE_SLEW_BUFFER)
# buffers that the repeaters of a split net may not be: the weakest, which repair_design chose on
# placement estimates for a 350 um net that then carried 129.5 fF (signoff-5), and the delay cells
export ECO_SPLIT_WEAK = */sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__buf_2 */sky130_fd_sc_hd__clkbuf_1 \
  */sky130_fd_sc_hd__clkbuf_2 */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal* */sky130_fd_sc_hd__clkdlybuf*
