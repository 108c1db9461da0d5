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

$(BUILD)/place.odb: $(BUILD)/pdn.odb flow/place.tcl flow/stitch.tcl flow/pin_sides.tcl constraints/func.sdc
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
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

test: model-test bench-check

early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/place.odb --out $(BUILD)/signoff_early

# continuous integration: tests beside the flow through placement, then early sign-off and the floorplan check
ci:
	$(MAKE) -j2 test place
	$(MAKE) early check

# clock trees, routing, fill and the hand-off set
export FINAL ?= $(PROJECT_DIR)/build/final
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
.PHONY: cts groute route final views gds congestion
# congestion and timing estimate on the placed database, kept apart from the stages
congestion: $(BUILD)/place.odb flow/congestion.tcl flow/grt_common.tcl
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(BUILD)/logs/congestion.log

cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
final: $(FINAL)/$(DESIGN_NAME).odb
gds: $(FINAL)/$(DESIGN_NAME).gds
views: $(FINAL)/$(DESIGN_NAME).lef $(foreach c,$(VIEW_CORNERS),$(FINAL)/$(DESIGN_NAME)_$(c).lib)

$(BUILD)/cts.odb: $(BUILD)/place.odb flow/cts.tcl constraints/func.sdc
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log

$(BUILD)/groute.odb: $(BUILD)/cts.odb flow/groute.tcl flow/grt_common.tcl
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(BUILD)/logs/groute.log

$(BUILD)/route.odb: $(BUILD)/groute.odb flow/route.tcl flow/grt_common.tcl
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/route.log

$(FINAL)/$(DESIGN_NAME).odb: $(BUILD)/route.odb flow/final.tcl
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/logs/final.log

# gds: the def with the kit's cell and sram layouts, through a technology file whose lef paths are absolute
$(FINAL)/klayout.lyt: $(PLATFORM_DIR)/$(PLATFORM).lyt $(ADDITIONAL_LEFS)
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(FINAL) \
	  --map-files $(wildcard $(PLATFORM_DIR)/*map)

$(FINAL)/$(DESIGN_NAME).gds: $(FINAL)/$(DESIGN_NAME).odb $(FINAL)/klayout.lyt
	cd $(FINAL) && QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(FINAL)/$(DESIGN_NAME).def -rd in_files="$(GDS_FILES) $(ADDITIONAL_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FINAL)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/gds.log

$(FINAL)/$(DESIGN_NAME).lef: $(FINAL)/$(DESIGN_NAME).odb flow/views.tcl
	VIEW=lef $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_lef.log

$(FINAL)/$(DESIGN_NAME)_%.lib: $(FINAL)/$(DESIGN_NAME).odb flow/views.tcl
	VIEW=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_$*.log

# whole sign-off from a clean checkout: layout to gds, hand-off views, the sign-off run and the own checks
.PHONY: signoff own-checks
signoff: gds views own-checks
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
