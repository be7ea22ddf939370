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
               flow/lib/vt.tcl flow/lib/eco.tcl flow/lib/spares.tcl $(TECH) $(FUNC_SDC)

.PHONY: ci all tech synth floorplan place picture check-floorplan cts route check-route vt eco final gds \
        routed-picture views checks check-final-floorplan check-scan check-clock check-vt check-gds equiv-synth equiv-layout clean \
        pin-table check-pin-table check-faults signoff handoff worst-paths ir-cases check-push-split \
        check-reset-window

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
# Each timing view takes a session of its own. Each written SDC is then read back at the same mode and
# corner, and that check fails on a source line or on a name that matches nothing.
VIEW_DIR     := $(FLOW_DIR)/views
VIEW_INPUTS  := $(FLOW_COMMON) constraints/arlb_shift.sdc /opt/signoff/sdc.tcl $(FLOW_DIR)/6_final.odb
TIMING_VIEWS := func_SS func_TT func_FF shift_SS shift_FF

views: gds
	@$(STAGE) $(FLOW_DIR)/views_layout.stamp $(FLOW_DIR)/views_layout.log \
	  -i flow/arlb/layout_views.tcl $(FLOW_COMMON) $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef \
	  -o $(VIEW_DIR)/arlb.lef $(VIEW_DIR)/arlb_SS.spef $(VIEW_DIR)/arlb_TT.spef $(VIEW_DIR)/arlb_FF.spef \
	  -- $(PNR_RUN) flow/arlb/layout_views.tcl
	@for view in $(TIMING_VIEWS); do \
	  $(STAGE) $(FLOW_DIR)/views_$$view.stamp $(FLOW_DIR)/views_$$view.log \
	    -i flow/arlb/views.tcl $(VIEW_INPUTS) $(VIEW_DIR)/arlb_$${view#*_}.spef -o $(VIEW_DIR)/arlb_$$view.lib \
	    -- env VIEW_MODE=$${view%_*} VIEW_CORNER=$${view#*_} $(PNR_RUN) flow/arlb/views.tcl || exit 1; \
	done
	@for mode in func shift; do \
	  $(STAGE) $(FLOW_DIR)/views_$${mode}_sdc.stamp $(FLOW_DIR)/views_$${mode}_sdc.log \
	    -i flow/arlb/view_sdc.tcl $(VIEW_INPUTS) $(VIEW_DIR)/arlb_SS.spef \
	    -o $(VIEW_DIR)/arlb_$$mode.sdc $(FLOW_DIR)/reports/views_sdc_$$mode.rpt \
	    -- env VIEW_MODE=$$mode $(PNR_RUN) flow/arlb/view_sdc.tcl || exit 1; \
	done
	@for view in $(TIMING_VIEWS); do \
	  $(STAGE) $(FLOW_DIR)/views_sdc_check_$$view.stamp $(FLOW_DIR)/views_sdc_check_$$view.log \
	    -i flow/arlb/view_sdc_check.tcl $(FLOW_COMMON) $(FLOW_DIR)/6_final.odb $(VIEW_DIR)/arlb_$${view%_*}.sdc \
	       $(VIEW_DIR)/arlb_$${view#*_}.spef \
	    -o $(FLOW_DIR)/reports/views_sdc_$$view.rpt \
	    -- env VIEW_MODE=$${view%_*} VIEW_CORNER=$${view#*_} $(PNR_RUN) flow/arlb/view_sdc_check.tcl || exit 1; \
	done

HANDOFF_DIR := $(BUILD)/handoff/arlb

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
	  -i flow/arlb/picture.tcl $(TECH) $(FLOW_DIR)/3_place.def -o $(FLOW_DIR)/placed.png $(FLOW_DIR)/spares.png \
	  -- env QT_QPA_PLATFORM=offscreen PICTURE_STAGE=3_place openroad -no_init -no_splash -gui -exit flow/arlb/picture.tcl

routed-picture: gds
	@$(STAGE) $(FLOW_DIR)/routed_picture.stamp $(FLOW_DIR)/routed_picture.log \
	  -i flow/arlb/picture.tcl $(TECH) $(FLOW_DIR)/6_final.def -o $(FLOW_DIR)/routed.png $(FLOW_DIR)/routed_small.png \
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

checks: check-final-floorplan check-scan check-clock check-vt check-gds equiv-layout check-reset-window

$(LAYOUT_NET): $(LAYOUT)
	mkdir -p $(CHECKS)/netlist
	LAYOUT=$(LAYOUT) NETLIST=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(CHECKS)/write_netlist.log 2>&1 \
	  || { tail -n 5 $(CHECKS)/write_netlist.log; exit 1; }

check-scan: $(LAYOUT_NET)
	scripts/scan_shift $(LAYOUT_NET)

# The limits hold at SS. The FF report gives the chip's tree its fast-corner insertion.
check-clock: $(LAYOUT)
	mkdir -p $(CHECKS)
	LAYOUT=$(LAYOUT) REPORT=$(CHECKS)/clock_report.txt $(PNR_RUN) scripts/clock_report.tcl > $(CHECKS)/clock_report.log 2>&1; \
	  status=$$?; cat $(CHECKS)/clock_report.txt; [ $$status -eq 0 ]
	CORNER=FF LAYOUT=$(LAYOUT) REPORT=$(CHECKS)/clock_report_FF.txt $(PNR_RUN) scripts/clock_report.tcl \
	  > $(CHECKS)/clock_report_FF.log 2>&1; status=$$?; cat $(CHECKS)/clock_report_FF.txt; [ $$status -eq 0 ]

# The pin of a link reset must close the pushes and the readies within the window of the Interface.
check-reset-window: $(LAYOUT)
	mkdir -p $(CHECKS)
	LAYOUT=$(LAYOUT) REPORT=$(CHECKS)/reset_window.txt $(PNR_RUN) scripts/reset_window.tcl > $(CHECKS)/reset_window.log 2>&1; \
	  status=$$?; cat $(CHECKS)/reset_window.txt; [ $$status -eq 0 ]

check-vt: $(LAYOUT)
	scripts/vt_mix $(LAYOUT_DEF)

# The floorplan and scan check again, on the final layout, where the spares must stand as placed.
check-final-floorplan: $(LAYOUT)
	python3 flow/check_floorplan.py $(FLOW_DIR)/2_floorplan.def $(LAYOUT_DEF) $(FLOW_DIR)/3_place.def \
	  $(if $(SPARES_USED),--used $(SPARES_USED))

check-gds: $(GDS)
	$(PYTHON_EXE) scripts/gds_slvt $(GDS)

equiv-synth: synth
	$(EQUIV_RUN) $(SYNTH_DIR)/arlb.v synth

equiv-layout: $(LAYOUT_NET)
	$(EQUIV_RUN) $(LAYOUT_NET) layout --scan

# PIN ORDER
# The tables in the integration notes and the pin list are generated from the final DEF.
PIN_FILES := doc/pin_order.inc.rst doc/pin_list.txt

pin-table: gds
	scripts/pin_table $(FLOW_DIR)/6_final.def

check-pin-table: pin-table
	git diff --exit-code -- $(PIN_FILES)

# PUSH SPLIT
# A push that the write-side flops of a crossing FIFO see differently at one link edge must leave one of the
# two next states. PUSH_SPLIT_RTL names another copy of the FIFO to prove.
PUSH_SPLIT_RTL ?= rtl/arlb_cdc_fifo.sv

check-push-split:
	scripts/push_split $(PUSH_SPLIT_RTL)

# FAULTS IN THE OWN CHECKS
# Each own check is run once on a damaged copy of its input and must fail.
check-faults: final $(LAYOUT_NET)
	PNR_RUN="$(PNR_RUN)" PYTHON_EXE=$(PYTHON_EXE) sh tests/check_faults.sh

# WORST PATHS AND IR CASES
# Both read a whole sign-off run of the final layout: its parasitics, and its workload power.
SIGNOFF_DIR := $(BUILD)/signoff/arlb

worst-paths: $(LAYOUT)
	mkdir -p $(CHECKS)/paths
	for corner in SS FF; do \
	  CORNER=$$corner MODE=func LAYOUT=$(LAYOUT) SPEF=$(SIGNOFF_DIR)/parasitics/$$corner.spef \
	    REPORT=$(CHECKS)/paths/func_$$corner.txt $(PNR_RUN) scripts/worst_paths.tcl > $(CHECKS)/paths/func_$$corner.log 2>&1 \
	    || { tail -n 5 $(CHECKS)/paths/func_$$corner.log; exit 1; }; \
	  cat $(CHECKS)/paths/func_$$corner.txt; \
	done

# The sequence banks at full rate, with bump sites at the requested 32 um and at the 50 um of the measured
# case. The requested pitch must pass. The 50 um case is a comparison, so its verdict is printed and only a
# run that cannot finish (exit above 1) stops make. SEQ_BANK_LOWEST_MW is the lowest sequence bank power of
# the whole sign-off run of this layout (power/instances.tsv).
SEQ_BANK_LOWEST_MW ?= 1.534

ir-cases: gds
	python3 signoff/ir_cases.py $(FLOW_DIR)/6_final.def --lowest-mw $(SEQ_BANK_LOWEST_MW) --out $(BUILD)/signoff_cases
	signoff run $(BUILD)/signoff_cases/arlb_full32.toml --only ir -j 3 --out $(BUILD)/signoff/ir_full32
	signoff run $(BUILD)/signoff_cases/arlb_full50.toml --only ir -j 3 --out $(BUILD)/signoff/ir_full50; \
	  status=$$?; [ $$status -le 1 ]

clean:
	rm -rf $(BUILD)/tech $(SYNTH_DIR) $(FLOW_DIR) $(CHECKS)

# HAND-OFF
# The views and reports of the final layout and of its whole sign-off run, which must have passed.
handoff: views checks
	scripts/handoff --flow $(FLOW_DIR) --signoff $(SIGNOFF_DIR) --release $(RELEASE) \
	  --clock-report $(CHECKS)/clock_report.txt --clock-report-ff $(CHECKS)/clock_report_FF.txt --out $(HANDOFF_DIR)

# SIGN-OFF
# Builds the layout from a clean checkout to the GDS and the views, runs the whole sign-off and the own
# scripts, and writes the hand-off. Any failure, or a step that cannot run, stops it. SIGNOFF_ARGS takes
# --record or --release.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
RELEASE      ?= 1.4

signoff:
	$(MAKE) check-floorplan final
	signoff run signoff/arlb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	sh tb/x_check.sh
	$(MAKE) checks check-pin-table
	$(MAKE) handoff

# DRC WINDOWS
# Sign-off's DRC on this kit checks 68 of the die's 336 windows, a sample that its seed draws. Each seed in
# DRC_SEEDS checks another sample of a final layout, in a folder of its own; make -j4 runs four side by side.
# scripts/drc_windows places the checked windows on the die's grid, lists the unchecked ones and fails on a
# run without window files.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 32 33 34 35 36 \
             37 38 39 40
DRC_JOBS  ?= 3
DRC_RUNS     = $(addprefix $(BUILD)/signoff/drc_seed,$(DRC_SEEDS))
# DRC_MORE names further finished run folders (a whole run's, say) and DRC_PRIOR a map that an earlier
# make drc-windows wrote, for seeds whose folders were not kept; both count into the map.
DRC_MORE  ?=
DRC_PRIOR ?=
drc_prior = $(addprefix --prior ,$(1))

drc-windows: $(addsuffix /report.json,$(DRC_RUNS))
	$(PYTHON_EXE) scripts/drc_windows 336 $(DRC_RUNS) $(DRC_MORE) $(call drc_prior,$(DRC_PRIOR)) \
	  --map $(BUILD)/signoff/drc_windows.txt

# A seed's run is kept while the layout it judged stands, so only missing or older runs are made again.
# The layout must be built first (make final).
$(BUILD)/signoff/drc_seed%/report.json: $(FLOW_DIR)/6_final.gds
	signoff run signoff/arlb.toml --only drc --seed $* -j $(DRC_JOBS) --out $(@D)

# BENCH AT OTHER CORE PERIODS
# The bench passes, with every gate complete, at core periods other than the design's. bench-periods runs
# the bench at each of BENCH_PERIODS in both simulators, with the X check. mutant-draws makes the draws of DRAWS
# (seed "signoff" is sign-off's own draw) at the design's period; period-draws makes the same draws in a
# copy of the tree whose design.json has clk_core at PERIOD. make -j3 runs three draws side by side.
BENCH_PERIODS ?= 0.952 0.909 0.870
DRAWS         ?= signoff 2 3
PERIOD        ?= 0.952
DRAW_JOBS     ?= 3
draw_seed = $(if $(filter signoff,$(1)),,--seed $(1))

bench-periods:
	BENCH_PERIODS="$(BENCH_PERIODS)" sh tb/periods.sh $(BUILD)/bench_periods 1.4=.

mutant-draws: $(foreach d,$(DRAWS),$(BUILD)/draws/$(d)/done)

$(BUILD)/draws/%/done:
	rm -f $@
	signoff run signoff/arlb.toml --only design,bench,mutants -j $(DRAW_JOBS) $(call draw_seed,$*) --out $(@D)
	touch $@

period-draws:
	scripts/period_copy $(PERIOD) $(BUILD)/period/$(PERIOD)
	$(MAKE) -C $(BUILD)/period/$(PERIOD) -j $(words $(DRAWS)) mutant-draws DRAWS="$(DRAWS)" DRAW_JOBS=$(DRAW_JOBS)

.PHONY: drc-windows bench-periods mutant-draws period-draws

# CONTINUOUS INTEGRATION
# The function checks include coverage and mutants, and the push split proof. The flow runs to the GDS, and check-route fails on
# router violations, unrouted nets or negative slack that tb/pending does not list. The own checks, the
# equivalence of the final netlist, the pin tables and the planted faults run on the final layout, and the
# early run on the placed design. The bench also runs at each core period of BENCH_PERIODS, in both
# simulators, with the X check. The three parts run side by side.
CI_JOBS ?= 8

ci:
	$(MAKE) -j3 ci-function ci-layout bench-periods

ci-function:
	signoff run signoff/arlb.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/ci_function
	$(MAKE) check-push-split

ci-layout:
	$(MAKE) check-floorplan final
	$(MAKE) checks check-pin-table check-faults
	signoff run signoff/arlb.toml --early $(FLOW_DIR)/3_place.def --out $(BUILD)/signoff/ci_early

.PHONY: ci-function ci-layout

# PROTOCOL MODELS
# The two Murphi models run outside CI (make model).
include model/model.mk
