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
OPENROAD = /usr/bin/time -f 'elapsed %e s, peak %M kB' openroad -no_init -no_splash -threads $(NUM_CORES) -exit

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

$(BUILD)/synth.odb: $(VERILOG_FILES) constraints/func.sdc flow/config.mk $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	mkdir -p $(BUILD)/logs
	rm -rf $(ORFS_RESULTS)
	/usr/bin/time -f 'elapsed %e s, peak %M kB' $(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) synth 2>&1 | tee $(BUILD)/logs/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt $(BUILD)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(BUILD)/floorplan.odb: $(BUILD)/synth.odb flow/floorplan.tcl flow/setup.tcl flow/config.mk
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log

$(BUILD)/pins.odb: $(BUILD)/floorplan.odb flow/pins.tcl flow/pin_sides.tcl
	$(OPENROAD) flow/pins.tcl 2>&1 | tee $(BUILD)/logs/pins.log

$(BUILD)/scan.odb: $(BUILD)/pins.odb flow/scan.tcl
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/logs/scan.log

$(BUILD)/taps.odb: $(BUILD)/scan.odb flow/taps.tcl
	$(OPENROAD) flow/taps.tcl 2>&1 | tee $(BUILD)/logs/taps.log

$(BUILD)/pdn.odb: $(BUILD)/taps.odb flow/pdn.tcl
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/pdn.log

$(BUILD)/place.odb: $(BUILD)/pdn.odb flow/place.tcl flow/pin_sides.tcl constraints/func.sdc
	mkdir -p $(BUILD)/reports
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log

$(BUILD)/reports/place_layout.png: $(BUILD)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/picture.tcl 2>&1 | tee $(BUILD)/logs/picture.log

export CHECK_DB ?= $(BUILD)/place.odb
check: $(CHECK_DB)
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check.log

clean:
	rm -rf $(BUILD)

# tests
SIGNOFF_CONFIG = signoff/welland_tf.toml
SIGNOFF_JOBS ?= 4

.PHONY: test model-test bench-check early ci
model-test:
	python3 -m unittest discover -s model -t . -v

bench-check:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff_bench

test: model-test bench-check

early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/place.odb --out $(BUILD)/signoff_early

# continuous integration: tests, the flow through placement, early sign-off and the floorplan check
ci: test place early check

# congestion estimate by global routing of the placed database
.PHONY: groute
groute: $(BUILD)/groute.odb
$(BUILD)/groute.odb: $(BUILD)/place.odb flow/groute.tcl
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(BUILD)/logs/groute.log
