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
        pin-table check-pin-table check-faults signoff handoff worst-paths ir-cases check-push-split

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

checks: check-final-floorplan check-scan check-clock check-vt check-gds equiv-layout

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
# Release 1.3.1 is handed off: the views and reports of the ECO layout and of its whole sign-off run.
handoff: sweep-interval-views sweep-interval-checks
	scripts/handoff --flow $(SI_LAYOUT) --signoff $(BUILD)/signoff/arlb_sweep_interval --release $(RELEASE) \
	  --clock-report $(SI_CHECKS)/clock_report.txt --clock-report-ff $(SI_CHECKS)/clock_report_FF.txt --out $(HANDOFF_DIR)

# SIGN-OFF
# Builds 1.3 from a clean checkout to the GDS and the views, runs its whole sign-off and the own scripts,
# then builds the metal ECO on that layout and signs off 1.3.1 the same way, and writes the hand-off. Any
# failure, or a step that cannot run, stops it. SIGNOFF_ARGS takes --record or --release for both.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
RELEASE      ?= 1.3.1

signoff:
	$(MAKE) check-floorplan final
	signoff run signoff/arlb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	sh tb/x_check.sh
	$(MAKE) checks check-pin-table
	$(MAKE) sweep-interval-views sweep-interval-synth
	signoff run signoff/arlb_sweep_interval.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) sweep-interval-checks
	$(MAKE) handoff

# DRC WINDOWS
# Sign-off's DRC on this kit checks 68 of the die's 336 windows, a sample that its seed draws. Each seed in
# DRC_SEEDS checks another sample of a final layout, in a folder of its own; make -j4 runs four side by side.
# scripts/drc_windows places the checked windows on the die's grid, lists the unchecked ones and fails on a
# run without window files. On the ECO layout it also fails where a changed wire lies in an unchecked window.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 32 33 34 35 36 \
             37 38 39 40
DRC_JOBS  ?= 3
DRC_RUNS     = $(addprefix $(BUILD)/signoff/drc_seed,$(DRC_SEEDS))
SI_DRC_RUNS  = $(addprefix $(BUILD)/signoff/si_drc_seed,$(DRC_SEEDS))
# DRC_MORE names further finished run folders (a whole run's, say) and DRC_PRIOR a map that an earlier
# make drc-windows wrote, for seeds whose folders were not kept; both count into the map.
DRC_MORE  ?=
DRC_PRIOR ?=
SI_DRC_MORE ?=
drc_prior = $(addprefix --prior ,$(1))

drc-windows: $(addsuffix /report.json,$(DRC_RUNS))
	$(PYTHON_EXE) scripts/drc_windows 336 $(DRC_RUNS) $(DRC_MORE) $(call drc_prior,$(DRC_PRIOR)) \
	  --map $(BUILD)/signoff/drc_windows_1_3.txt

# A seed's run is kept while the layout it judged stands, so only missing or older runs are made again.
# The layout must be built first (make final, make sweep_interval).
$(BUILD)/signoff/drc_seed%/report.json: $(FLOW_DIR)/6_final.gds
	signoff run signoff/arlb.toml --only drc --seed $* -j $(DRC_JOBS) --out $(@D)

sweep-interval-drc: $(addsuffix /report.json,$(SI_DRC_RUNS))
	$(PYTHON_EXE) scripts/drc_windows 336 $(SI_DRC_RUNS) $(SI_DRC_MORE) $(call drc_prior,$(DRC_PRIOR)) \
	  --map $(BUILD)/signoff/drc_windows_1_3_1.txt --require $(SI_REPORTS)/eco_changed_wires.txt

# The ECO layout's seed rule stands after the ECO's variables (below), since a pattern rule's
# prerequisites are expanded where it is read.

# BENCH AT OTHER CORE PERIODS
# The bench passes, with every gate complete, at core periods other than the design's. bench-periods runs
# the 1.3 bench and the patched 1.3.1 bench at each of BENCH_PERIODS in both simulators, with the X check. mutant-draws makes the draws of DRAWS
# (seed "signoff" is sign-off's own draw) at the design's period; period-draws makes the same draws in a
# copy of the tree whose design.json has clk_core at PERIOD. make -j3 runs three draws side by side.
BENCH_PERIODS ?= 0.952 0.909 0.870
DRAWS         ?= signoff 2 3
PERIOD        ?= 0.952
DRAW_JOBS     ?= 3
draw_seed = $(if $(filter signoff,$(1)),,--seed $(1))

bench-periods: sweep-interval-src
	BENCH_PERIODS="$(BENCH_PERIODS)" sh tb/periods.sh $(BUILD)/bench_periods 1.3=. 1.3.1=$(SI_SRC)

mutant-draws: $(foreach d,$(DRAWS),$(BUILD)/draws/$(d)/done)

$(BUILD)/draws/%/done:
	rm -f $@
	signoff run signoff/arlb.toml --only design,bench,mutants -j $(DRAW_JOBS) $(call draw_seed,$*) --out $(@D)
	touch $@

period-draws:
	scripts/period_copy $(PERIOD) $(BUILD)/period/$(PERIOD)
	$(MAKE) -C $(BUILD)/period/$(PERIOD) -j $(words $(DRAWS)) mutant-draws DRAWS="$(DRAWS)" DRAW_JOBS=$(DRAW_JOBS)

.PHONY: drc-windows sweep-interval-drc bench-periods mutant-draws period-draws

# CONTINUOUS INTEGRATION
# The function checks of 1.3 include coverage and mutants, and those of the patched 1.3.1 copy its design
# and bench. The flow runs to the GDS, and check-route fails on router violations, unrouted nets or
# negative slack that tb/pending does not list. The own checks, the equivalence of the final netlist, the
# pin tables and the planted faults run on the final layout, and the early run on the placed design. The
# metal ECO then runs on that layout, with its mask comparison and sign-off's frozen check. Both benches
# also run at each core period of BENCH_PERIODS, in both simulators, with the X check. The four parts run
# side by side once the patched copy is made.
CI_JOBS ?= 8

ci:
	$(MAKE) sweep-interval-src
	$(MAKE) -j4 ci-function ci-function-1.3.1 ci-layout bench-periods

ci-function:
	signoff run signoff/arlb.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/ci_function

ci-function-1.3.1: sweep-interval-src
	signoff run signoff/arlb_sweep_interval.toml --only design,bench -j 4 --out $(BUILD)/signoff/ci_function_1_3_1

ci-layout:
	$(MAKE) check-floorplan final
	$(MAKE) checks check-pin-table check-faults
	signoff run signoff/arlb.toml --early $(FLOW_DIR)/3_place.def --out $(BUILD)/signoff/ci_early
	$(MAKE) sweep_interval sweep-interval-synth
	signoff run signoff/arlb_sweep_interval.toml --only frozen -j 4 --out $(BUILD)/signoff/ci_frozen

.PHONY: ci-function ci-function-1.3.1 ci-layout

# RELEASE 1.3.1: SWEEP INTERVAL METAL ECO
# The 1.3 tree stays as released. The patches in eco/sweep_interval/ are applied to a fresh copy under
# build/, which is synthesized for the equivalence reference. The ECO rewires spare cells of the routed 1.3
# layout on M2 to M4 and V1 to V3 only. The released layout in SI_BASE is an input and is never rebuilt
# here, so it must be the one built at the 1.3 commit.
SI_BASE     ?= $(FLOW_DIR)
SI_DIR      := $(BUILD)/eco/sweep_interval
SI_SRC      := $(SI_DIR)/src
SI_SYNTH    := $(SI_DIR)/synth
SI_LAYOUT   := $(SI_DIR)/layout
SI_CHECKS   := $(SI_DIR)/checks
SI_PATCHES  := eco/sweep_interval/rtl.patch eco/sweep_interval/tb.patch
SI_TREE     := $(RTL_FILES) $(shell find tb tests constraints tools -type f | sort) design.json
SI_RTL      := $(addprefix $(SI_SRC)/,$(RTL_FILES))
SI_RELEASED := $(SI_BASE)/6_final.odb $(SI_BASE)/6_final.def $(SI_BASE)/6_final.spef
SI_LEFS      = $(shell echo 'source $(TECH); puts [join [concat $$tech_lef $$cell_lefs $$macro_lefs]]' | tclsh)
SI_RUN       = env ECO_DIR=$(SI_LAYOUT) BASE_DIR=$(SI_BASE) PNR_CHECKS=$(PNR_CHECKS) $(PNR_RUN)
SI_HELD      = M1 M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 base
SI_REPORTS  := $(SI_LAYOUT)/reports

# A seed's DRC run on the ECO layout (see DRC WINDOWS).
$(BUILD)/signoff/si_drc_seed%/report.json: $(SI_LAYOUT)/6_final.gds $(SI_SYNTH)/arlb.v
	signoff run signoff/arlb_sweep_interval.toml --only drc --seed $* -j $(DRC_JOBS) --out $(@D)

.PHONY: sweep_interval sweep-interval-src sweep-interval-synth sweep-interval-picture sweep-interval-views \
        sweep-interval-checks sweep-interval-signoff

sweep-interval-src:
	@$(STAGE) $(SI_DIR)/src.stamp $(SI_DIR)/src.log \
	  -i eco/sweep_interval/prepare.sh $(SI_PATCHES) $(SI_TREE) -o $(SI_SRC)/design.json \
	  -- eco/sweep_interval/prepare.sh $(SI_SRC)

sweep-interval-synth: sweep-interval-src tech
	@$(STAGE) $(SI_SYNTH)/synth.stamp $(SI_SYNTH)/synth.log \
	  -i tools/synth.tcl $(TECH) $(FUNC_SDC) $(SI_SRC)/design.json $(SI_RTL) -o $(SI_SYNTH)/arlb.v \
	  -- $(SYNTH_RUN) $(TECH) constraints/arlb_func.sdc $(SI_SYNTH) $(TOP) $(SI_RTL)

# ECO LAYOUT
# Edit by query, prune the cut branches, route the new connections with every other wire held, splice the
# new wire into the released DEF, then check, extract and stream.
sweep_interval: tech
	@$(STAGE) $(SI_LAYOUT)/eco_1_edit.stamp $(SI_LAYOUT)/eco_1_edit.log \
	  -i eco/sweep_interval/eco.tcl $(FLOW_COMMON) $(SI_RELEASED) \
	  -o $(SI_LAYOUT)/eco_1_edit.def $(SI_REPORTS)/eco_changes.tsv \
	  -- $(SI_RUN) eco/sweep_interval/eco.tcl
	@$(STAGE) $(SI_LAYOUT)/eco_2_pruned.stamp $(SI_LAYOUT)/eco_2_pruned.log \
	  -i eco/sweep_interval/splice.py $(SI_LAYOUT)/eco_1_edit.def $(SI_REPORTS)/eco_changes.tsv \
	  -o $(SI_LAYOUT)/eco_2_pruned.def $(SI_REPORTS)/eco_pruned.tsv \
	  -- python3 eco/sweep_interval/splice.py prune $(SI_LAYOUT)/eco_1_edit.def $(SI_REPORTS)/eco_changes.tsv \
	     --lef $(SI_LEFS) --out $(SI_LAYOUT)/eco_2_pruned.def --report $(SI_REPORTS)/eco_pruned.tsv
	@$(STAGE) $(SI_LAYOUT)/eco_3_route.stamp $(SI_LAYOUT)/eco_3_route.log \
	  -i eco/sweep_interval/route.tcl $(TECH) $(SI_LAYOUT)/eco_2_pruned.def $(SI_REPORTS)/eco_changes.tsv \
	     $(SI_REPORTS)/eco_pruned.tsv \
	  -o $(SI_LAYOUT)/eco_3_route.def $(SI_REPORTS)/eco_routed_nets.txt \
	  -- $(SI_RUN) eco/sweep_interval/route.tcl
	@$(STAGE) $(SI_LAYOUT)/eco_4_splice.stamp $(SI_LAYOUT)/eco_4_splice.log \
	  -i eco/sweep_interval/splice.py $(SI_BASE)/6_final.def $(SI_LAYOUT)/eco_2_pruned.def \
	     $(SI_LAYOUT)/eco_3_route.def $(SI_REPORTS)/eco_changes.tsv $(SI_REPORTS)/eco_routed_nets.txt \
	     $(SI_REPORTS)/eco_pruned.tsv \
	  -o $(SI_LAYOUT)/eco_4_splice.def \
	  -- python3 eco/sweep_interval/splice.py splice $(SI_BASE)/6_final.def $(SI_LAYOUT)/eco_2_pruned.def \
	     $(SI_LAYOUT)/eco_3_route.def $(SI_REPORTS)/eco_changes.tsv $(SI_REPORTS)/eco_routed_nets.txt \
	     --lef $(SI_LEFS) --stubs $(SI_REPORTS)/eco_pruned.tsv --out $(SI_LAYOUT)/eco_4_splice.def
	@$(STAGE) $(SI_LAYOUT)/6_final.stamp $(SI_LAYOUT)/6_final.log \
	  -i eco/sweep_interval/final.tcl $(PNR_CHECKS) $(FLOW_COMMON) \
	     $(SI_LAYOUT)/eco_4_splice.def $(SI_REPORTS)/eco_changes.tsv \
	  -o $(SI_LAYOUT)/6_final.odb $(SI_LAYOUT)/6_final.def $(SI_LAYOUT)/6_final.v $(SI_LAYOUT)/6_final.spef \
	  -- $(SI_RUN) eco/sweep_interval/final.tcl
	python3 eco/sweep_interval/splice.py compare $(SI_BASE)/6_final.def $(SI_LAYOUT)/6_final.def --lef $(SI_LEFS) \
	  --boxes $(SI_REPORTS)/eco_changed_wires.txt
	@$(STAGE) $(SI_LAYOUT)/6_final_gds.stamp $(SI_LAYOUT)/6_final_gds.log \
	  -i flow/stream_gds.sh flow/pin_metal.py $(TECH) $(SI_LAYOUT)/6_final.def -o $(SI_LAYOUT)/6_final.gds \
	  -- flow/stream_gds.sh $(SI_LAYOUT)/6_final.def $(SI_LAYOUT)/6_final.gds
	$(PYTHON_EXE) scripts/mask_compare $(SI_BASE)/6_final.gds $(SI_LAYOUT)/6_final.gds $(SI_HELD) \
	  --tech $(SI_LAYOUT)/objects/klayout.lyt

# The changed wires, drawn from the ECO's DEF. The boxes of the changed nets are the input of
# scripts/drc_windows --require.
sweep-interval-picture: sweep_interval
	@$(STAGE) $(SI_LAYOUT)/picture.stamp $(SI_LAYOUT)/picture.log \
	  -i eco/sweep_interval/picture.tcl $(TECH) $(SI_LAYOUT)/6_final.def $(SI_REPORTS)/eco_changes.tsv \
	     $(SI_REPORTS)/eco_changed_wires.txt -o $(SI_LAYOUT)/eco_wires.png $(SI_LAYOUT)/routed_1_3_1.png \
	  -- env QT_QPA_PLATFORM=offscreen ECO_DIR=$(SI_LAYOUT) openroad -no_init -no_splash -gui -exit \
	     eco/sweep_interval/picture.tcl

# ECO VIEWS AND OWN CHECKS
# The 1.3 view scripts and own checks run on the ECO's layout folder and the patched copy. The view
# scripts' setup names the 1.3 folder, so each runs through in_eco_dir.tcl, which switches it.
SI_VIEW_DIR   := $(SI_LAYOUT)/views
SI_VIEW_RUN    = env ECO_DIR=$(SI_LAYOUT) FLOW_SCRIPT=$(1) $(PNR_RUN) eco/sweep_interval/in_eco_dir.tcl
SI_VIEW_IN    := eco/sweep_interval/in_eco_dir.tcl $(FLOW_COMMON) constraints/arlb_shift.sdc /opt/signoff/sdc.tcl \
                 $(SI_LAYOUT)/6_final.odb
SI_MAKE_CHECKS = EQUIV_DESIGN=$(SI_SRC)/design.json EQUIV_HINTS=$(SI_SYNTH)/hints EQUIV_WORK=$(SI_CHECKS)/equiv \
                 SPARES_USED=$(SI_REPORTS)/eco_changes.tsv $(MAKE) LAYOUT=$(SI_LAYOUT)/6_final.odb GDS=$(SI_LAYOUT)/6_final.gds CHECKS=$(SI_CHECKS)

sweep-interval-views: sweep_interval
	@$(STAGE) $(SI_LAYOUT)/views_layout.stamp $(SI_LAYOUT)/views_layout.log \
	  -i flow/arlb/layout_views.tcl $(SI_VIEW_IN) $(SI_LAYOUT)/6_final.spef \
	  -o $(SI_VIEW_DIR)/arlb.lef $(SI_VIEW_DIR)/arlb_SS.spef $(SI_VIEW_DIR)/arlb_TT.spef $(SI_VIEW_DIR)/arlb_FF.spef \
	  -- $(call SI_VIEW_RUN,flow/arlb/layout_views.tcl)
	@for view in $(TIMING_VIEWS); do \
	  $(STAGE) $(SI_LAYOUT)/views_$$view.stamp $(SI_LAYOUT)/views_$$view.log \
	    -i flow/arlb/views.tcl $(SI_VIEW_IN) $(SI_VIEW_DIR)/arlb_$${view#*_}.spef -o $(SI_VIEW_DIR)/arlb_$$view.lib \
	    -- env VIEW_MODE=$${view%_*} VIEW_CORNER=$${view#*_} $(call SI_VIEW_RUN,flow/arlb/views.tcl) || exit 1; \
	done
	@for mode in func shift; do \
	  $(STAGE) $(SI_LAYOUT)/views_$${mode}_sdc.stamp $(SI_LAYOUT)/views_$${mode}_sdc.log \
	    -i flow/arlb/view_sdc.tcl $(SI_VIEW_IN) $(SI_VIEW_DIR)/arlb_SS.spef \
	    -o $(SI_VIEW_DIR)/arlb_$$mode.sdc $(SI_REPORTS)/views_sdc_$$mode.rpt \
	    -- env VIEW_MODE=$$mode $(call SI_VIEW_RUN,flow/arlb/view_sdc.tcl) || exit 1; \
	done
	@for view in $(TIMING_VIEWS); do \
	  $(STAGE) $(SI_LAYOUT)/views_sdc_check_$$view.stamp $(SI_LAYOUT)/views_sdc_check_$$view.log \
	    -i flow/arlb/view_sdc_check.tcl $(SI_VIEW_IN) $(SI_VIEW_DIR)/arlb_$${view%_*}.sdc \
	       $(SI_VIEW_DIR)/arlb_$${view#*_}.spef \
	    -o $(SI_REPORTS)/views_sdc_$$view.rpt \
	    -- env VIEW_MODE=$${view%_*} VIEW_CORNER=$${view#*_} $(call SI_VIEW_RUN,flow/arlb/view_sdc_check.tcl) || exit 1; \
	done

sweep-interval-checks: sweep_interval sweep-interval-synth
	python3 flow/check_floorplan.py $(FLOW_DIR)/2_floorplan.def $(SI_LAYOUT)/6_final.def --used $(SI_REPORTS)/eco_changes.tsv
	ARLB_TB_OUT=$(abspath $(SI_CHECKS))/tb sh $(SI_SRC)/tb/x_check.sh
	$(SI_MAKE_CHECKS) checks
	mkdir -p $(SI_CHECKS)/pins
	scripts/pin_table $(SI_LAYOUT)/6_final.def $(SI_CHECKS)/pins
	diff -u doc/pin_order.inc.rst $(SI_CHECKS)/pins/pin_order.inc.rst
	diff -u doc/pin_list.txt $(SI_CHECKS)/pins/pin_list.txt

sweep-interval-signoff: sweep-interval-views sweep-interval-synth
	signoff run signoff/arlb_sweep_interval.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) sweep-interval-checks

# PROTOCOL MODELS
# The two Murphi models run outside CI (make model).
include model/model.mk
