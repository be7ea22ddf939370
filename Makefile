include tools/tools.mk

DESIGN_JSON ?= design.json
BUILD       := build
TECH        := $(BUILD)/tech/tech.tcl
SYNTH_DIR   := $(BUILD)/synth
FLOW_DIR    := $(BUILD)/flow/arlb
STAGE       := flow/run_stage.sh

TOP       = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

FUNC_SDC    := constraints/arlb_func.sdc constraints/arlb_crossings.sdc
FLOW_COMMON := flow/arlb/setup.tcl flow/lib/common.tcl flow/lib/scan.tcl flow/lib/floorplan.tcl flow/lib/clock.tcl \
               $(TECH) $(FUNC_SDC)

.PHONY: ci all tech synth floorplan place picture check-floorplan cts route gds clean

all: place picture check-floorplan

# TECHNOLOGY
tech:
	@$(STAGE) $(BUILD)/tech/tech.stamp $(BUILD)/tech/setup_tech.log \
	  -i flow/setup_tech.sh -o $(TECH) -- flow/setup_tech.sh $(BUILD)/tech

# SYNTHESIS
synth: tech
	@$(STAGE) $(SYNTH_DIR)/synth.stamp $(SYNTH_DIR)/synth.log \
	  -i tools/synth.tcl $(TECH) $(FUNC_SDC) $(DESIGN_JSON) $(RTL_FILES) -o $(SYNTH_DIR)/arlb.v \
	  -- $(SYNTH_RUN) $(TECH) constraints/arlb_func.sdc $(SYNTH_DIR) $(TOP) $(RTL_FILES)

# PLACE AND ROUTE
floorplan: synth
	@$(STAGE) $(FLOW_DIR)/2_floorplan.stamp $(FLOW_DIR)/2_floorplan.log \
	  -i flow/arlb/floorplan.tcl flow/arlb/power_grid.tcl flow/arlb/pin_order.tcl $(FLOW_COMMON) $(SYNTH_DIR)/arlb.v \
	  -o $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/2_floorplan.def \
	  -- $(PNR_RUN) flow/arlb/floorplan.tcl

place: floorplan
	@$(STAGE) $(FLOW_DIR)/3_place.stamp $(FLOW_DIR)/3_place.log \
	  -i flow/arlb/place.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_floorplan.odb \
	  -o $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def \
	  -- $(PNR_RUN) flow/arlb/place.tcl

cts: place
	@$(STAGE) $(FLOW_DIR)/4_cts.stamp $(FLOW_DIR)/4_cts.log \
	  -i flow/arlb/clock.tcl $(FLOW_COMMON) $(FLOW_DIR)/3_place.odb \
	  -o $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_cts.def \
	  -- $(PNR_RUN) flow/arlb/clock.tcl

route: cts
	@$(STAGE) $(FLOW_DIR)/5_route.stamp $(FLOW_DIR)/5_route.log \
	  -i flow/arlb/route.tcl $(FLOW_COMMON) $(FLOW_DIR)/4_cts.odb \
	  -o $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.def \
	  -- $(PNR_RUN) flow/arlb/route.tcl

gds:
	@echo "$@: not written yet" >&2; exit 1

# PICTURE AND CHECKS
picture: place
	@$(STAGE) $(FLOW_DIR)/picture.stamp $(FLOW_DIR)/picture.log \
	  -i flow/arlb/picture.tcl $(TECH) $(FLOW_DIR)/3_place.def -o $(FLOW_DIR)/placed.png \
	  -- env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/arlb/picture.tcl

check-floorplan: place
	python3 flow/check_floorplan.py $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/3_place.def

clean:
	rm -rf $(BUILD)/tech $(SYNTH_DIR) $(FLOW_DIR)

# CONTINUOUS INTEGRATION
# Detailed routing still ends in router violations at the register-file pins, so CI stops after placement.
ci:
	signoff run signoff/arlb.toml --only lock,design,bench --out $(BUILD)/signoff/ci_bench
	$(MAKE) place check-floorplan
	signoff run signoff/arlb.toml --early $(FLOW_DIR)/3_place.def --out $(BUILD)/signoff/ci_early
