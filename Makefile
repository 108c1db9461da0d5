SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PROJECT_DIR := $(CURDIR)
FLOW_CONFIG ?= flow/config.mk
include $(FLOW_CONFIG)
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk
export BUILD PROJECT_DIR RTL_DIR

ORFS_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
# stage scripts run through flow/openroad.sh and flow/run.tcl, which read each script whole before it starts
OPENROAD = /usr/bin/time -f 'elapsed %e s, peak %M kB' flow/openroad.sh -no_init -no_splash -threads $(NUM_CORES) -exit
OPENROAD_ROUTE = /usr/bin/time -f 'elapsed %e s, peak %M kB' flow/openroad.sh -no_init -no_splash -threads $(ROUTE_THREADS) -exit

.PHONY: synth floorplan pins scan taps pdn place check clean
synth: $(BUILD)/synth.odb
floorplan: $(BUILD)/floorplan.odb
pins: $(BUILD)/pins.odb
scan: $(BUILD)/scan.odb
taps: $(BUILD)/taps.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb $(BUILD)/reports/place_layout.png

# run-time SRAM views
$(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib: $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

$(BUILD)/views/$(SRAM).lef: $(SRAM_VIEWS)/lef/$(SRAM).lef
	mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# stage inputs by content: a stamp holds the hash of a stage's files and the values of its settings, and
# is rewritten only when they change, so that a fresh checkout with new dates rebuilds nothing
SYNTH_VARS = PLATFORM DESIGN_NAME SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_ARGS \
  DONT_USE_CELLS ABC_AREA ADDER_MAP_FILE
FLOORPLAN_VARS = CORE_WIDTH CORE_HEIGHT CORE_MARGIN OUTER_CHANNEL COLUMN_CHANNEL WEST_STRIP MACRO_HALO \
  MACRO_PIN_KEEPOUT MACRO_ROW_PITCH MACRO_ROW_OFFSET
PINS_VARS = PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
TAPS_VARS = TAP_DISTANCE MACRO_HALO MACRO_PIN_KEEPOUT
PDN_VARS = RAIL_WIDTH STRAP_WIDTH MET4_STRAP_PITCH MET5_STRAP_PITCH MACRO_HALO
PLACE_VARS = CORNERS PLACE_DENSITY MACRO_PIN_KEEPOUT PLACE_PADDING PLACE_ROUTABILITY SETUP_REPAIR_PASSES STITCH_STRIP DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MIN_CLK_ROUTING_LAYER PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
CTS_VARS = CORNERS PLACE_PADDING CTS_BUFFER CTS_LEAF_CAP CTS_LEAF_SPAN CTS_TAP_LEAVES CTS_TAP_SPAN CTS_TAP_REACH CTS_SPINE_SEGMENTS CTS_GATE_ELEMENT CTS_GATE_REACH CTS_BRANCH_CAP \
  CTS_TRIM_PERCENTILE CTS_TRIM_SPINE_CELLS CTS_TRIM_TAP_CELLS CTS_TRIM_LEAF_CELLS CTS_TRIM_ELEMENT_CELLS CTS_TRIM_SLEW CTS_TRIM_TAP_SLEW \
  MACRO_HALO MACRO_PIN_KEEPOUT HOLD_MARGIN SLEW_MARGIN CAP_MARGIN \
  SETUP_REPAIR_PASSES DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
GROUTE_VARS = CORNERS PLACE_PADDING CTS_TRIM_PERCENTILE CTS_TRIM_SPINE_CELLS CTS_TRIM_TAP_CELLS CTS_TRIM_LEAF_CELLS CTS_TRIM_ELEMENT_CELLS CTS_TRIM_SLEW CTS_TRIM_TAP_SLEW \
  GRT_ADJUST_MET1 GRT_ADJUST_MET2 GRT_ADJUST_MET3 GRT_ADJUST_MET4 HOLD_MARGIN SLEW_MARGIN CAP_MARGIN \
  SETUP_REPAIR_PASSES DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
ROUTE_VARS = $(GROUTE_VARS) DROUTE_END_ITERATION ROUTE_THREADS
REPAIR_VARS = $(ROUTE_VARS) RCX_RULES ANTENNA_MARGIN_ROUTED REPAIR_SETUP_MARGIN CLOCK_SLEW_TARGET REPAIR_SPEF_DIR \
  REPAIR_REROUTE
REPAIR2_VARS = $(ROUTE_VARS) RCX_RULES REPAIR2_ANTENNA_MARGIN REPAIR2_SETUP_MARGIN CLOCK_SLEW_TARGET REPAIR2_SPEF_DIR \
  REPAIR2_REROUTE
FINAL_VARS = FILL_CELLS DECAP_CELLS RCX_RULES CORNERS FINAL_FROM

.PHONY: FORCE
FORCE:
define stamp
$$(BUILD)/stamps/$(1): FORCE
	@mkdir -p $$(@D)
	@{ cat $(2) | sha256sum; printf '%s\n' $(foreach v,$(3),'$(v)=$($(v))'); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stage $(1): inputs changed"; fi
endef
$(eval $(call stamp,synth,$(VERILOG_FILES) constraints/func.sdc,$(SYNTH_VARS)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/setup.tcl,$(FLOORPLAN_VARS)))
$(eval $(call stamp,pins,flow/pins.tcl flow/pin_sides.tcl,$(PINS_VARS)))
$(eval $(call stamp,scan,flow/scan.tcl,))
$(eval $(call stamp,taps,flow/taps.tcl,$(TAPS_VARS)))
$(eval $(call stamp,pdn,flow/pdn.tcl,$(PDN_VARS)))
$(eval $(call stamp,place,flow/place.tcl flow/bank_registers.tcl flow/stitch.tcl flow/pin_sides.tcl constraints/func.sdc,$(PLACE_VARS)))
$(eval $(call stamp,cts,flow/cts.tcl flow/clock_tree.tcl constraints/func.sdc,$(CTS_VARS)))
$(eval $(call stamp,groute,flow/groute.tcl flow/grt_common.tcl flow/clock_tree.tcl,$(GROUTE_VARS)))
$(eval $(call stamp,route,flow/route.tcl flow/grt_common.tcl,$(ROUTE_VARS)))
$(eval $(call stamp,repair,flow/repair.tcl flow/droute.tcl flow/extract.tcl flow/clock_slew.tcl flow/rename_nets.tcl flow/grt_common.tcl constraints/func.sdc,$(REPAIR_VARS)))
$(eval $(call stamp,repair2,flow/repair.tcl flow/droute.tcl flow/extract.tcl flow/clock_slew.tcl flow/rename_nets.tcl flow/grt_common.tcl constraints/func.sdc,$(REPAIR2_VARS)))
$(eval $(call stamp,antenna,flow/antenna.tcl flow/lock.tcl flow/droute.tcl flow/grt_common.tcl,$(ROUTE_VARS) DIODE_CELL ANTENNA_INPUT ANTENNA_MARGIN_ROUTED ANTENNA_ROUNDS))
$(eval $(call stamp,resize,flow/resize.tcl flow/clock_pins.tcl flow/rename_nets.tcl flow/lock.tcl flow/guides.tcl flow/sizes.tcl flow/tree_buffers.tcl flow/droute.tcl flow/grt_common.tcl constraints/func.sdc,$(ROUTE_VARS) RESIZE_INPUT RESIZE_SPEF_DIR RESIZE_SETUP_MARGIN RESIZE_SLEW_TARGET RESIZE_SLEW_BUFFER RESIZE_SPLIT_CAP RESIZE_GUIDE_REACH RESIZE_STOP DIODE_CELL RESIZE_REROUTE ANTENNA_MARGIN_ROUTED SETUP_REPAIR_PASSES DONT_USE_CELLS CLOCK_SLEW_TARGET CLOCK_SRAM_CELLS CLOCK_SRAM_LATER \
  CLOCK_INSERTION_TARGET CLOCK_SKEW_TARGET CLOCK_LATE_DERATE CLOCK_BALANCE_SETUP_LOSS))
$(eval $(call stamp,final,flow/final.tcl flow/rename_nets.tcl constraints/func.sdc,$(FINAL_VARS)))

$(BUILD)/synth.odb: $(BUILD)/stamps/synth $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	mkdir -p $(BUILD)/logs
	rm -rf $(ORFS_RESULTS)
	/usr/bin/time -f 'elapsed %e s, peak %M kB' $(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) synth 2>&1 | tee $(BUILD)/logs/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt $(BUILD)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(BUILD)/floorplan.odb: $(BUILD)/synth.odb $(BUILD)/stamps/floorplan
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log

$(BUILD)/pins.odb: $(BUILD)/floorplan.odb $(BUILD)/stamps/pins
	$(OPENROAD) flow/pins.tcl 2>&1 | tee $(BUILD)/logs/pins.log

$(BUILD)/scan.odb: $(BUILD)/pins.odb $(BUILD)/stamps/scan
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/logs/scan.log

$(BUILD)/taps.odb: $(BUILD)/scan.odb $(BUILD)/stamps/taps
	$(OPENROAD) flow/taps.tcl 2>&1 | tee $(BUILD)/logs/taps.log

$(BUILD)/pdn.odb: $(BUILD)/taps.odb $(BUILD)/stamps/pdn
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/pdn.log

$(BUILD)/place.odb: $(BUILD)/pdn.odb $(BUILD)/stamps/place
	mkdir -p $(BUILD)/reports
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log

$(BUILD)/reports/place_layout.png: $(BUILD)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/picture.tcl 2>&1 | tee $(BUILD)/logs/picture.log

export CHECK_DB ?= $(BUILD)/place.odb
export SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt
check: $(CHECK_DB)
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check.log

# the floorplan check on bad chain reports made from the good one: each must fail on its own item
BAD_CHAINS = $(BUILD)/bad_chains
.PHONY: check-bad-chains
check-bad-chains: $(CHECK_DB)
	rm -rf $(BAD_CHAINS)
	python3 tests/cases/bad_chains.py $(SCAN_CHAINS) $(BAD_CHAINS)
	status=0; while read -r name item; do \
	  code=0; SCAN_CHAINS=$(BAD_CHAINS)/$$name.txt openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	    > $(BAD_CHAINS)/$$name.log 2>&1 || code=$$?; \
	  if [ $$code -eq 1 ] && grep -q "^FAIL $$item " $(BAD_CHAINS)/$$name.log; then \
	    echo "$$name: $$item failed, exit 1"; \
	  else \
	    echo "$$name: exit $$code, $$item did not fail"; status=1; \
	  fi; \
	done < $(BAD_CHAINS)/cases; exit $$status

clean:
	rm -rf $(BUILD)

# tests
SIGNOFF_CONFIG = signoff/welland_tf.toml
SIGNOFF_JOBS ?= 4

.PHONY: test model-test bench-check mutant-proof early ci
model-test:
	python3 -m unittest discover -s model -t . -v

bench-check:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

# proof that signoff-7's surviving mutant 6 changes no output of the AHB-Lite slave (tb/mutant6_equiv.sv): the
# proof and its cover must pass, and the same proof without the master's reset must fail
MUTANT_PROOF = $(BUILD)/mutant6_equiv
mutant-proof:
	rm -rf $(MUTANT_PROOF) && mkdir -p $(MUTANT_PROOF)
	cd tb && for task in prove cover free_master; do \
	  sby -f -d $(MUTANT_PROOF)/$$task mutant6_equiv.sby $$task > $(MUTANT_PROOF)/$$task.log 2>&1; \
	  echo $$? > $(MUTANT_PROOF)/$$task.rc; done
	@echo "mutant 6 proof: prove rc $$(cat $(MUTANT_PROOF)/prove.rc) (0 is a proof), cover rc" \
	  "$$(cat $(MUTANT_PROOF)/cover.rc) (0 is reached), free_master rc $$(cat $(MUTANT_PROOF)/free_master.rc)" \
	  "(2 is a counterexample)"
	test "$$(cat $(MUTANT_PROOF)/prove.rc $(MUTANT_PROOF)/cover.rc $(MUTANT_PROOF)/free_master.rc)" = "$$(printf '0\n0\n2')"

test: model-test bench-check mutant-proof

early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/place.odb --out $(BUILD)/signoff_early

# continuous integration: tests beside the flow through placement, then early sign-off and the floorplan check
ci:
	$(MAKE) -j2 test place
	$(MAKE) early check

# clock trees, routing, fill and the hand-off set
export FINAL ?= $(PROJECT_DIR)/build/final
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
.PHONY: cts groute route repair repair2 antenna resize final views gds congestion
# congestion and timing estimate on the placed database, kept apart from the stages
congestion: $(BUILD)/place.odb flow/congestion.tcl flow/grt_common.tcl
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(BUILD)/logs/congestion.log

cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
repair: $(BUILD)/repair.odb
repair2: $(BUILD)/repair2.odb
antenna: $(BUILD)/antenna.odb
resize: $(BUILD)/resize.odb
final: $(FINAL)/$(DESIGN_NAME).odb
gds: $(FINAL)/$(DESIGN_NAME).gds $(BUILD)/reports/final_layout.png
views: $(FINAL)/$(DESIGN_NAME).lef $(foreach c,$(VIEW_CORNERS),$(FINAL)/$(DESIGN_NAME)_$(c).lib)

$(BUILD)/cts.odb: $(BUILD)/place.odb $(BUILD)/stamps/cts
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log

$(BUILD)/groute.odb: $(BUILD)/cts.odb $(BUILD)/stamps/groute
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(BUILD)/logs/groute.log

$(BUILD)/route.odb: $(BUILD)/groute.odb $(BUILD)/stamps/route
	NUM_CORES=$(ROUTE_THREADS) $(OPENROAD_ROUTE) flow/route.tcl 2>&1 | tee $(BUILD)/logs/route.log

# a routed stage's database filled as a final database in a folder of its own, and sign-off's extraction of
# it, one SPEF a corner, for the next repair round: $(1) the folder, $(2) the stage, $(3) the SPEF folder
define extracted_stage
$$(eval $$(call stamp,final_$(2),flow/final.tcl flow/rename_nets.tcl constraints/func.sdc,FILL_CELLS DECAP_CELLS RCX_RULES CORNERS))
$(1)/$$(DESIGN_NAME).odb: $$(BUILD)/$(2).odb $$(BUILD)/stamps/final_$(2)
	mkdir -p $$(@D)
	FINAL=$(1) FINAL_FROM=$(2) $$(OPENROAD) flow/final.tcl 2>&1 | tee $$(BUILD)/logs/final_$(2).log

$(3)/ss_100C_1v60.spef: $(1)/$$(DESIGN_NAME).odb
	signoff run $$(SIGNOFF_CONFIG) -D final=$(1) --only parasitics --out $$(dir $(3)) -j $$(SIGNOFF_JOBS)
	test -f $$@
endef
ROUTE_FINAL = $(PROJECT_DIR)/build/final_route
$(eval $(call extracted_stage,$(ROUTE_FINAL),route,$(REPAIR_SPEF_DIR)))

# setup, hold, slew and capacitance repaired on the routed database's extracted parasitics
$(BUILD)/repair.odb: $(BUILD)/route.odb $(BUILD)/stamps/repair $(if $(REPAIR_SPEF_DIR),$(REPAIR_SPEF_DIR)/ss_100C_1v60.spef)
	REPAIR_INPUT=route REPAIR_OUTPUT=repair NUM_CORES=$(ROUTE_THREADS) $(OPENROAD_ROUTE) flow/repair.tcl 2>&1 \
	  | tee $(BUILD)/logs/repair.log

# second round: sign-off's extraction of the repair stage's final database, and the same repair on those
# parasitics with its own settings
REPAIR_FINAL = $(PROJECT_DIR)/build/final_repair
$(eval $(call extracted_stage,$(REPAIR_FINAL),repair,$(REPAIR2_SPEF_DIR)))

$(BUILD)/repair2.odb: $(BUILD)/repair.odb $(BUILD)/stamps/repair2 $(REPAIR2_SPEF_DIR)/ss_100C_1v60.spef
	REPAIR_INPUT=repair REPAIR_OUTPUT=repair2 REPAIR_SPEF_DIR=$(REPAIR2_SPEF_DIR) REPAIR_REROUTE=$(REPAIR2_REROUTE) \
	  REPAIR_SETUP_MARGIN=$(REPAIR2_SETUP_MARGIN) ANTENNA_MARGIN_ROUTED=$(REPAIR2_ANTENNA_MARGIN) \
	  NUM_CORES=$(ROUTE_THREADS) $(OPENROAD_ROUTE) flow/repair.tcl 2>&1 | tee $(BUILD)/logs/repair2.log

# antennas that the last repair round's route leaves, repaired with diodes on its detailed wires
$(BUILD)/antenna.odb: $(BUILD)/$(ANTENNA_INPUT).odb $(BUILD)/stamps/antenna
	NUM_CORES=$(ROUTE_THREADS) $(OPENROAD_ROUTE) flow/antenna.tcl 2>&1 | tee $(BUILD)/logs/antenna.log

# sizing alone on sign-off's parasitics of the final database of the stage it reads (RESIZE_INPUT), then a
# route; the parasitics' rule is the repair stage's above
$(BUILD)/resize.odb: $(BUILD)/$(RESIZE_INPUT).odb $(BUILD)/stamps/resize $(RESIZE_SPEF_DIR)/ss_100C_1v60.spef
	NUM_CORES=$(ROUTE_THREADS) $(OPENROAD_ROUTE) flow/resize.tcl 2>&1 | tee $(BUILD)/logs/resize.log

$(FINAL)/$(DESIGN_NAME).odb: $(BUILD)/$(FINAL_FROM).odb $(BUILD)/stamps/final
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/logs/final.log

$(BUILD)/reports/final_layout.png: $(FINAL)/$(DESIGN_NAME).odb flow/picture_final.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/picture_final.tcl 2>&1 | tee $(BUILD)/logs/picture_final.log

# gds: the def with the kit's cell and sram layouts, through a technology file whose lef paths are absolute;
# hand-off views, the constraints of every mode with those of EXTRA_SDC; the same rules serve the base and
# the eco folder
define handoff_rules
$(1)/klayout.lyt: $$(PLATFORM_DIR)/$$(PLATFORM).lyt $$(ADDITIONAL_LEFS)
	mkdir -p $$(@D)
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $$(TECH_LEF) $$(SC_LEF) $$(ADDITIONAL_LEFS) --reference-dir $(1) \
	  --map-files $$(wildcard $$(PLATFORM_DIR)/*map)

$(1)/$$(DESIGN_NAME).gds: $(1)/$$(DESIGN_NAME).odb $(1)/klayout.lyt
	cd $(1) && QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$$(DESIGN_NAME) \
	  -rd in_def=$(1)/$$(DESIGN_NAME).def -rd in_files="$$(GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$$@ -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $$(FLOW_HOME)/util/def2stream.py 2>&1 | tee $$(BUILD)/logs/$(2)gds.log

$(1)/$$(DESIGN_NAME).lef: $(1)/$$(DESIGN_NAME).odb flow/views.tcl $(3)
	FINAL=$(1) EXTRA_SDC="$(3)" VIEW=lef $$(OPENROAD) flow/views.tcl 2>&1 | tee $$(BUILD)/logs/$(2)views_lef.log

$(1)/$$(DESIGN_NAME)_%.lib: $(1)/$$(DESIGN_NAME).odb flow/views.tcl $(3)
	FINAL=$(1) EXTRA_SDC="$(3)" VIEW=$$* $$(OPENROAD) flow/views.tcl 2>&1 | tee $$(BUILD)/logs/$(2)views_$$*.log
endef
$(eval $(call handoff_rules,$(FINAL),,))

# the base's last fixes: the sizing stage's routed database, filled and extracted by sign-off in a folder of
# its own, mended by the ECO stage with the base's constraints (MEND_* in flow/config.mk)
RESIZE_FINAL = $(PROJECT_DIR)/build/final_resize
# settings that the mend and the production ECO (below) share
ECO_COMMON_VARS = $(ROUTE_VARS) RCX_RULES ECO_CORNERS ECO_BUFFER_PERCENT ECO_DELAY_CELL ECO_MEND_SETUP_SLACK \
  ECO_STOP DIODE_CELL ANTENNA_MARGIN_ROUTED ECO_GUIDE_REACH
$(eval $(call extracted_stage,$(RESIZE_FINAL),resize,$(MEND_SPEF_DIR)))
# a round of the base's last fixes by the ECO stage, with setup repaired by sizing alone: $(1) its name, $(2)
# the routed stage that it reads, $(3) the folder of sign-off's parasitics of that stage's final database,
# $(4) the names of its settings, $(5) its settings for flow/eco.tcl
MEND_SCRIPTS = flow/eco.tcl flow/lock.tcl flow/guides.tcl flow/sizes.tcl flow/tree_buffers.tcl flow/droute.tcl flow/grt_common.tcl \
  constraints/func.sdc
define mend_stage
$$(eval $$(call stamp,$(1),$$(MEND_SCRIPTS),$(4)))
.PHONY: $(1)
$(1): $$(BUILD)/$(1).odb
$$(BUILD)/$(1).odb: $$(BUILD)/$(2).odb $$(BUILD)/stamps/$(1) $(3)/ss_100C_1v60.spef
	mkdir -p $$(BUILD)/logs $$(BUILD)/reports
	ECO_OUTPUT=$(1) ECO_BASE=$$(BUILD)/$(2).odb ECO_SDC= ECO_SPEF_DIR=$(3) ECO_REROUTE=$$(MEND_REROUTE) \
	  ECO_SETUP=sizing $(5) \
	  CORNERS="$$(ECO_CORNERS)" NUM_CORES=$$(ROUTE_THREADS) $$(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $$(BUILD)/logs/$(1).log
endef
MEND_VARS = $(ECO_COMMON_VARS) MEND_SPEF_DIR MEND_REROUTE MEND_SLEW_REPAIR MEND_SETUP_MARGIN MEND_SLEW_TARGET \
  MEND_SPLIT_SLEW MEND_SPLIT_LENGTH MEND_SPLIT MEND_SPLIT_CAP MEND_SLEW_MARGIN MEND_CAP_MARGIN ECO_SPLIT_WEAK \
  ECO_SLEW_BUFFER
$(eval $(call mend_stage,mend,resize,$(MEND_SPEF_DIR),$(MEND_VARS),ECO_SETUP_MARGIN=$(MEND_SETUP_MARGIN) \
  ECO_SLEW_REPAIR=$(MEND_SLEW_REPAIR) ECO_SLEW_MARGIN=$(MEND_SLEW_MARGIN) ECO_CAP_MARGIN=$(MEND_CAP_MARGIN) \
  ECO_SLEW_TARGET=$(MEND_SLEW_TARGET) ECO_SPLIT_SLEW=$(MEND_SPLIT_SLEW) ECO_SPLIT_LENGTH=$(MEND_SPLIT_LENGTH) \
  ECO_SPLIT=$(MEND_SPLIT) ECO_SPLIT_CAP=$(MEND_SPLIT_CAP)))

# second round: the mend's routed database, filled and extracted by sign-off in a folder of its own, mended
# again with drivers upsized and no buffer added (MEND2_* in flow/config.mk)
MEND_FINAL = $(PROJECT_DIR)/build/final_mend
$(eval $(call extracted_stage,$(MEND_FINAL),mend,$(MEND2_SPEF_DIR)))
MEND2_VARS = $(ECO_COMMON_VARS) MEND2_SPEF_DIR MEND_REROUTE MEND2_SETUP_MARGIN MEND2_SLEW_TARGET MEND2_SPLIT_SLEW \
  MEND2_SPLIT_LENGTH MEND2_SPLIT MEND2_SPLIT_CAP ECO_SPLIT_WEAK ECO_SLEW_BUFFER
$(eval $(call mend_stage,mend2,mend,$(MEND2_SPEF_DIR),$(MEND2_VARS),ECO_SETUP_MARGIN=$(MEND2_SETUP_MARGIN) \
  ECO_SLEW_REPAIR=upsize ECO_SLEW_TARGET=$(MEND2_SLEW_TARGET) ECO_SPLIT_SLEW=$(MEND2_SPLIT_SLEW) \
  ECO_SPLIT_LENGTH=$(MEND2_SPLIT_LENGTH) ECO_SPLIT=$(MEND2_SPLIT) ECO_SPLIT_CAP=$(MEND2_SPLIT_CAP)))

# macro output pins over their capacitance limit buffered beside the pin on the routed database of
# PIN_MEND_FROM, judged on sign-off's parasitics of its final database (flow/pin_mend.tcl)
MEND2_FINAL = $(PROJECT_DIR)/build/final_mend2
$(eval $(call extracted_stage,$(MEND2_FINAL),mend2,$(PROJECT_DIR)/build/signoff/welland_tf_mend2/parasitics))
PIN_MEND_SCRIPTS = flow/pin_mend.tcl flow/grt_common.tcl flow/droute.tcl flow/lock.tcl flow/guides.tcl flow/sizes.tcl \
  constraints/func.sdc
PIN_MEND_VARS = $(ROUTE_VARS) PIN_MEND_FROM PIN_MEND_SPEF_DIR PIN_MEND_BUFFER PIN_MEND_REROUTE ECO_CORNERS ECO_GUIDE_REACH \
  ANTENNA_MARGIN_ROUTED DIODE_CELL
$(eval $(call stamp,pin_mend,$(PIN_MEND_SCRIPTS),$(PIN_MEND_VARS)))
.PHONY: pin_mend
pin_mend: $(BUILD)/pin_mend.odb
$(BUILD)/pin_mend.odb: $(BUILD)/$(PIN_MEND_FROM).odb $(BUILD)/stamps/pin_mend $(PIN_MEND_SPEF_DIR)/ss_100C_1v60.spef
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	PIN_MEND_BASE=$(BUILD)/$(PIN_MEND_FROM).odb PIN_MEND_OUTPUT=pin_mend CORNERS="$(ECO_CORNERS)" \
	  NUM_CORES=$(ROUTE_THREADS) $(OPENROAD_ROUTE) flow/pin_mend.tcl 2>&1 | tee $(BUILD)/logs/pin_mend.log

# whole sign-off from a clean checkout: layout to gds, hand-off views, the sign-off run and the own checks
.PHONY: signoff own-checks
# a failed own check does not stop the sign-off run; make fails at the end if either failed
# the production ECO follows, since it reads the parasitics of the base's sign-off run
signoff: gds views
	status=0; $(MAKE) own-checks || status=1; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) signoff-eco || status=1; exit $$status

# own checks on the final layout: scan shift, four-state reset, hold-buffer area, clock skew and insertion,
# and the floorplan targets; every one runs, and the target fails if any of them failed. The floorplan check
# is called here itself: a nested make would not inherit the caller's -o options
own-checks: $(FINAL)/$(DESIGN_NAME).odb
	status=0; \
	python3 scripts/scan_shift.py $(FINAL)/$(DESIGN_NAME).v $(BUILD)/reports/scan_chains.txt \
	  --work $(BUILD)/scan_shift || status=1; \
	python3 scripts/four_state.py || status=1; \
	CHECK_DB=$(FINAL)/$(DESIGN_NAME).odb openroad -no_init -no_splash -exit scripts/hold_area.tcl || status=1; \
	CHECK_DB=$(FINAL)/$(DESIGN_NAME).odb CLOCK_SPEF=$(FINAL)/$(DESIGN_NAME).spef \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl || status=1; \
	CHECK_DB=$(FINAL)/$(DESIGN_NAME).odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(BUILD)/logs/check.log || status=1; \
	exit $$status

# production ECO: repair, legalization and routing of the changed nets on the routed base, then fill and
# the hand-off set in its own folder; ECO_STOP=groute ends the stage after global routing and writes
# eco_groute.odb instead
export ECO ?= $(PROJECT_DIR)/build/eco
export ECO_BASE ?= $(FINAL)/$(DESIGN_NAME).odb
ECO_VARS = $(ECO_COMMON_VARS) ECO_SDC ECO_BASE ECO_SPEF_DIR ECO_REROUTE ECO_OUTPUT ECO_SLEW_MARGIN ECO_CAP_MARGIN \
  ECO_SETUP ECO_SETUP_MARGIN ECO_SLEW_REPAIR ECO_SLEW_TARGET ECO_SPLIT_SLEW ECO_SPLIT_LENGTH ECO_SPLIT_WEAK \
  ECO_SLEW_BUFFER ECO_SPLIT ECO_SPLIT_CAP
$(eval $(call stamp,eco,flow/eco.tcl flow/lock.tcl flow/guides.tcl flow/sizes.tcl flow/tree_buffers.tcl flow/droute.tcl flow/extract.tcl flow/grt_common.tcl constraints/func.sdc $(ECO_SDC),$(ECO_VARS)))
$(eval $(call stamp,eco_final,flow/final.tcl constraints/func.sdc $(ECO_SDC),$(FINAL_VARS) ECO_CORNERS ECO_SDC))
.PHONY: eco eco-gds eco-views eco-checks signoff-eco
eco: $(ECO)/$(DESIGN_NAME).odb
eco-gds: $(ECO)/$(DESIGN_NAME).gds
eco-views: $(ECO)/$(DESIGN_NAME).lef $(foreach c,$(VIEW_CORNERS),$(ECO)/$(DESIGN_NAME)_$(c).lib)

$(BUILD)/eco.odb: $(ECO_BASE) $(BUILD)/stamps/eco
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	CORNERS="$(ECO_CORNERS)" NUM_CORES=$(ROUTE_THREADS) $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco.log

$(ECO)/$(DESIGN_NAME).odb: $(BUILD)/eco.odb $(BUILD)/stamps/eco_final
	FINAL=$(ECO) FINAL_FROM=eco CORNERS="$(ECO_CORNERS)" EXTRA_SDC="$(ECO_SDC)" \
	  $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/logs/eco_final.log

$(eval $(call handoff_rules,$(ECO),eco_,$(ECO_SDC)))

# own checks of the ECO: its macros against the base, and its hold-buffer area
eco-checks: $(ECO)/$(DESIGN_NAME).odb
	status=0; \
	MACRO_BASE_DB=$(ECO_BASE) CHECK_DB=$(ECO)/$(DESIGN_NAME).odb \
	  openroad -no_init -no_splash -exit scripts/check_macros.tcl || status=1; \
	CHECK_DB=$(ECO)/$(DESIGN_NAME).odb openroad -no_init -no_splash -exit scripts/hold_area.tcl || status=1; \
	exit $$status

signoff-eco: eco-gds eco-views
	status=0; $(MAKE) eco-checks || status=1; \
	  signoff run signoff/welland_tf_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; exit $$status
