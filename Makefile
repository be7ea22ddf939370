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
               flow/lib/vt.tcl flow/lib/eco.tcl $(TECH) $(FUNC_SDC)

.PHONY: ci all tech synth floorplan place picture check-floorplan cts route check-route vt eco final gds \
        routed-picture views checks check-scan check-clock check-vt check-gds equiv-synth equiv-layout clean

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
	  -o $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.def $(FLOW_DIR)/5_route.v $(FLOW_DIR)/reports/5_route.summary.rpt \
	  -- $(PNR_RUN) flow/arlb/route.tcl

# THRESHOLD VOLTAGE, ECO AND FINAL
vt: check-route
	@$(STAGE) $(FLOW_DIR)/6_1_vt.stamp $(FLOW_DIR)/6_1_vt.log \
	  -i flow/arlb/vt.tcl $(FLOW_COMMON) $(FLOW_DIR)/5_route.odb \
	  -o $(FLOW_DIR)/6_1_vt.odb $(FLOW_DIR)/6_1_vt.def \
	  -- $(PNR_RUN) flow/arlb/vt.tcl

eco: vt
	@$(STAGE) $(FLOW_DIR)/6_2_eco.stamp $(FLOW_DIR)/6_2_eco.log \
	  -i flow/arlb/eco.tcl $(FLOW_COMMON) $(FLOW_DIR)/6_1_vt.odb \
	  -o $(FLOW_DIR)/6_2_eco.odb $(FLOW_DIR)/6_2_eco.def $(FLOW_DIR)/reports/6_2_eco.summary.rpt \
	  -- $(PNR_RUN) flow/arlb/eco.tcl
	python3 flow/check_route.py $(FLOW_DIR)/reports/6_2_eco.summary.rpt tb/pending

final: gds routed-picture views

# HAND-OFF VIEWS
# One session for each corner's timing view.
views: gds
	@for corner in SS TT FF; do \
	  $(STAGE) $(FLOW_DIR)/views_$$corner.stamp $(FLOW_DIR)/views_$$corner.log \
	    -i flow/arlb/views.tcl $(FLOW_COMMON) $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef \
	    -o $(FLOW_DIR)/views/arlb_$$corner.lib \
	    -- env VIEW_CORNER=$$corner $(PNR_RUN) flow/arlb/views.tcl || exit 1; \
	done

gds: eco
	@$(STAGE) $(FLOW_DIR)/6_final.stamp $(FLOW_DIR)/6_final.log \
	  -i flow/arlb/final.tcl $(FLOW_COMMON) $(FLOW_DIR)/6_2_eco.odb \
	  -o $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v \
	  -- $(PNR_RUN) flow/arlb/final.tcl
	@$(STAGE) $(FLOW_DIR)/6_final_gds.stamp $(FLOW_DIR)/6_final_gds.log \
	  -i flow/stream_gds.sh flow/pin_metal.py $(TECH) $(FLOW_DIR)/6_final.def -o $(FLOW_DIR)/6_final.gds \
	  -- flow/stream_gds.sh $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds

# PICTURE AND CHECKS
picture: place
	@$(STAGE) $(FLOW_DIR)/picture.stamp $(FLOW_DIR)/picture.log \
	  -i flow/arlb/picture.tcl $(TECH) $(FLOW_DIR)/3_place.def -o $(FLOW_DIR)/placed.png \
	  -- env QT_QPA_PLATFORM=offscreen PICTURE_STAGE=3_place openroad -no_init -no_splash -gui -exit flow/arlb/picture.tcl

routed-picture: gds
	@$(STAGE) $(FLOW_DIR)/routed_picture.stamp $(FLOW_DIR)/routed_picture.log \
	  -i flow/arlb/picture.tcl $(TECH) $(FLOW_DIR)/6_final.def -o $(FLOW_DIR)/routed.png \
	  -- env QT_QPA_PLATFORM=offscreen PICTURE_STAGE=6_final openroad -no_init -no_splash -gui -exit flow/arlb/picture.tcl

check-floorplan: place
	python3 flow/check_floorplan.py $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/3_place.def

check-route: route
	python3 flow/check_route.py $(FLOW_DIR)/reports/5_route.summary.rpt tb/pending

# OWN CHECKS ON THE FINAL LAYOUT
CHECKS     := $(BUILD)/checks
LAYOUT     ?= $(FLOW_DIR)/6_final.odb
LAYOUT_DEF ?= $(basename $(LAYOUT)).def
LAYOUT_NET := $(CHECKS)/netlist/$(notdir $(basename $(LAYOUT))).v
GDS        ?= $(FLOW_DIR)/6_final.gds

checks: check-scan check-clock check-vt check-gds equiv-layout

$(LAYOUT_NET): $(LAYOUT)
	mkdir -p $(CHECKS)/netlist
	LAYOUT=$(LAYOUT) NETLIST=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(CHECKS)/write_netlist.log 2>&1 \
	  || { tail -n 5 $(CHECKS)/write_netlist.log; exit 1; }

check-scan: $(LAYOUT_NET)
	scripts/scan_shift $(LAYOUT_NET)

check-clock: $(LAYOUT)
	mkdir -p $(CHECKS)
	LAYOUT=$(LAYOUT) REPORT=$(CHECKS)/clock_report.txt $(PNR_RUN) scripts/clock_report.tcl > $(CHECKS)/clock_report.log 2>&1; \
	  status=$$?; cat $(CHECKS)/clock_report.txt; exit $$status

check-vt: $(LAYOUT)
	scripts/vt_mix $(LAYOUT_DEF)

check-gds: $(GDS)
	$(PYTHON_EXE) scripts/gds_slvt $(GDS)

equiv-synth: synth
	$(EQUIV_RUN) $(SYNTH_DIR)/arlb.v synth

equiv-layout: $(LAYOUT_NET)
	$(EQUIV_RUN) $(LAYOUT_NET) layout --scan

clean:
	rm -rf $(BUILD)/tech $(SYNTH_DIR) $(FLOW_DIR) $(CHECKS)

# CONTINUOUS INTEGRATION
# The function checks include coverage and mutants. The flow runs to the GDS, and check-route fails on
# router violations, unrouted nets or negative slack that tb/pending does not list. The own checks
# and the equivalence of the final netlist run on the final layout.
ci:
	signoff run signoff/arlb.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_function
	sh tb/x_check.sh
	sh tb/sim_runs.sh
	$(MAKE) check-floorplan final
	$(MAKE) checks
	signoff run signoff/arlb.toml --early $(FLOW_DIR)/3_place.def --out $(BUILD)/signoff/ci_early
