SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules
.DEFAULT_GOAL := all

DESIGN := cbp_packer
CONFIG ?= signoff/$(DESIGN).toml
DESIGN_JSON ?= design.json
FLOW_DIR ?= flow
THREADS ?= 4
TEST ?= workload
PLUSARGS ?=

BUILD ?= build
STAMPS := $(BUILD)/stamps
SYNTH := $(BUILD)/synth
FLOW := $(BUILD)/flow

include tools/tools.mk

# KIT
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIBS_SS := $(foreach vt,LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram7_64x28,$(LIB_DIR)/$(macro).lib)

# SOURCES
RTL := $(shell scripts/design_files $(DESIGN_JSON) rtl)
MODELS := $(wildcard rtl/models/*.sv)
BENCH := $(shell scripts/design_files $(DESIGN_JSON) bench)
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

.PHONY: all sim bench bench-ci synth check-cells floorplan place cts route final views image layout-picture clock-report equiv early check-floorplan \
  check-floorplan-case ci signoff validate clean FORCE
all: place

# SIMULATION
# The platform ships RVT cell models only, so the LVT clock gate that the RTL instantiates takes a
# renamed copy made at run time.
$(BUILD)/sim/cells_lvt.v: $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')

# The simulator exits 0 after a bench that printed BENCH FAIL, so the log decides as well. A run
# passes on exit 0 with a BENCH PASS line and no BENCH FAIL line.
SIM_LOG ?= $(BUILD)/sim/$(TEST).log

sim: $(BUILD)/sim/cells_lvt.v
	@mkdir -p $(dir $(SIM_LOG))
	status=0; $(call sim_run,$<,$(MODELS) $(RTL) $(BENCH),$(BENCH_TOP),+test=$(TEST) $(PLUSARGS)) 2>&1 \
	  | tee $(SIM_LOG) || status=$$?; \
	if [ $$status -eq 0 ] && { ! grep -qx 'BENCH PASS' $(SIM_LOG) || grep -q 'BENCH FAIL' $(SIM_LOG); }; then status=1; fi; \
	echo "sim exit $$status"; exit $$status

# The errors run must fail on a copy of the RTL whose guard error counter never counts, and make sim
# must return that failure.
SIM_CASE := $(BUILD)/sim_case

.PHONY: check-sim-case
check-sim-case:
	scripts/eco_sources --design $(DESIGN_JSON) --patches tests/cases/sim_bad/guard_count.patch \
	  --out $(SIM_CASE)/src --json $(SIM_CASE)/design.json
	if $(MAKE) --no-print-directory sim DESIGN_JSON=$(SIM_CASE)/design.json TEST=errors PLUSARGS= \
	  SIM_LOG=$(SIM_CASE)/sim.log > $(SIM_CASE)/make.log 2>&1; \
	then tail -5 $(SIM_CASE)/make.log; echo "the broken RTL passed"; false; fi
	sed -n 's/^ERROR /rejected as expected: /p' $(SIM_CASE)/make.log
	diff <(grep -E '^(ERROR|BENCH|sim exit) ' $(SIM_CASE)/make.log | sed -E 's/ cycle [0-9]+:/:/') tests/cases/sim_bad/expected.txt

bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_bench


# SYNTHESIS
$(STAMPS)/synth: FORCE
	@scripts/stamp $@ $(RTL) $(FUNC_SDC) tools/synth.tcl -- $(LIBS_SS) $(SYNTH_SPARE_TYPES)

$(SYNTH)/$(DESIGN).v: $(STAMPS)/synth
	rm -rf $(SYNTH) && mkdir -p $(SYNTH)
	$(call synth_run,$(RTL),$(FUNC_SDC),$(SYNTH),$(SYNTH)/synth.log)
	scripts/cell_report $(SYNTH)/$(DESIGN).v | tee $(SYNTH)/cells.txt

synth: $(SYNTH)/$(DESIGN).v

check-cells: $(SYNTH)/$(DESIGN).v
	scripts/cell_report --check $<

# LAYOUT
# Placement and repair time the functional mode, in which scan_en is held low. From the clock
# tree on, the stages time the shift mode beside it, so that the scan paths get their hold repair.
FLOW_ENV = DESIGN=$(DESIGN) NETLIST=$(SYNTH)/$(DESIGN).v SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) BUILD=$(FLOW) PIN_FILE=$(PIN_FILE)

# PIN_FILE may give the floorplan every signal pin's place, in place of the pin placer.
PIN_FILE ?=
FLOW_FILES := $(FLOW_DIR)/config.tcl $(FUNC_SDC) $(SHIFT_SDC)
TIMED_FILES := $(FLOW_DIR)/modes.tcl $(FLOW_DIR)/timing_summary.tcl

# $(1) stage, $(2) script, $(3) stage read, $(4) other files the script reads, $(5) more settings
# The stamp waits for the stage before it, so it hashes that stage's new database.
define flow_stage
$(STAMPS)/$(1): FORCE $(if $(3),$(FLOW)/$(3).odb,$(SYNTH)/$(DESIGN).v)
	@scripts/stamp $$@ $(FLOW_DIR)/$(2).tcl $(FLOW_FILES) $(4) $$(filter-out FORCE,$$^)

$(FLOW)/$(1).odb: $(STAMPS)/$(1)
	mkdir -p $(FLOW)/logs
	rm -f $(FLOW)/$(1).odb $(FLOW)/$(1).def
	$(FLOW_ENV) IN_DB=$(if $(3),$(FLOW)/$(3).odb) OUT_DB=$(FLOW)/$(1).odb OUT_DEF=$(FLOW)/$(1).def $(5) \
	  $$(call pnr_run,$(FLOW_DIR)/$(2).tcl,$(FLOW)/logs/$(1).log)
endef

$(eval $(call flow_stage,1_floorplan,floorplan,,$(PIN_FILE)))
$(eval $(call flow_stage,1_scan_swap,scan_swap,1_floorplan))
$(eval $(call flow_stage,2_pdn,pdn,1_scan_swap))
$(eval $(call flow_stage,3_place,place,2_pdn))
$(eval $(call flow_stage,3_scan_stitch,scan_stitch,3_place,$(FLOW_DIR)/scan.tcl))

# Chains are stitched by their own stage once its script exists, and the placed design is then that
# stage's output.
PLACED := $(if $(wildcard $(FLOW_DIR)/scan_stitch.tcl),3_scan_stitch,3_place)

# The timing repair on the routed design runs once its script exists.
ROUTED := $(if $(wildcard $(FLOW_DIR)/eco.tcl),5_eco,5_route)

$(eval $(call flow_stage,4_cts,cts,$(PLACED),$(TIMED_FILES) $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/scan_links.tcl))
$(eval $(call flow_stage,5_route,route,4_cts,$(TIMED_FILES) $(SETUP_REPAIR_HOOK)))
$(eval $(call flow_stage,5_eco,eco,5_route,$(TIMED_FILES)))
$(eval $(call flow_stage,6_final,finish,$(ROUTED),$(FLOW_DIR)/stream_gds.py,OUT_GDS=$(FLOW)/6_final.gds))

# BUS PLAN
# Location, layers and slack of every stage from the west pins to the east pins on the final
# wires at the slow corner. One run writes the plain list, the tables and the picture.
BUS_PLAN := $(FLOW)/bus_plan.txt $(FLOW)/bus_plan.rst $(FLOW)/bus_plan.svg

$(STAMPS)/bus_plan: FORCE $(FLOW)/6_final.odb
	@scripts/stamp $@ $(FLOW_DIR)/bus_plan.tcl $(FLOW_FILES) $(FLOW)/6_final.odb

$(BUS_PLAN) &: $(STAMPS)/bus_plan
	$(FLOW_ENV) IN_DB=$(FLOW)/6_final.odb $(call pnr_run,$(FLOW_DIR)/bus_plan.tcl,$(FLOW)/logs/bus_plan.log)

# The committed document keeps its hand-written part down to the marker line, and the
# tables and picture below it are replaced by those of the final layout.
BUS_PLAN_MARKER := .. Generated part: make bus-plan-doc replaces everything below this line.

BUS_PLAN_DOC ?= doc/bus_plan.rst
BUS_PLAN_SVG ?= doc/bus_plan.svg

.PHONY: bus-plan-doc

bus-plan-doc: $(BUS_PLAN)
	grep -qxF '$(BUS_PLAN_MARKER)' $(BUS_PLAN_DOC) || { echo "$(BUS_PLAN_DOC) has no marker line"; false; }
	{ sed '/^$(BUS_PLAN_MARKER)$$/q' $(BUS_PLAN_DOC); echo; cat $(FLOW)/bus_plan.rst; } > $(FLOW)/bus_plan_doc.rst
	mv $(FLOW)/bus_plan_doc.rst $(BUS_PLAN_DOC)
	cp $(FLOW)/bus_plan.svg $(BUS_PLAN_SVG)

# HAND-OFF VIEWS
# Abstract, timing models, netlist, SPEF and constraints of the final layout. Each corner's timing
# model is written in a session of its own, because a session with both corners loaded gives the
# fast model the slow clock-to-output delays.
VIEWS := $(FLOW)/views
VIEW_MODES := func shift
VIEW_CORNERS := ss ff
VIEW_SCRIPTS := $(FLOW_DIR)/views.tcl $(FLOW_DIR)/view_constraints.tcl scripts/view_slacks.tcl scripts/compare_view_slacks

$(STAMPS)/views: FORCE $(FLOW)/6_final.odb
	@scripts/stamp $@ $(VIEW_SCRIPTS) $(FLOW_FILES) $(FLOW)/6_final.odb

# The constraint views resolve every port budget to plain delays, one session for each mode and
# corner, and the first session extracts the SPEF that all the others read. The timing models
# are then written from the functional views without input drivers.
$(VIEWS)/$(DESIGN)_ff.lib: $(STAMPS)/views $(BUS_PLAN)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	  $(FLOW_ENV) IN_DB=$(FLOW)/6_final.odb VIEWS=$(VIEWS) VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	    $(call pnr_run,$(FLOW_DIR)/view_constraints.tcl,$(FLOW)/logs/view_$${mode}_$$corner.log); \
	done; done
	for corner in $(VIEW_CORNERS); do \
	  $(FLOW_ENV) IN_DB=$(FLOW)/6_final.odb VIEWS=$(VIEWS) VIEW_CORNER=$$corner \
	    $(call pnr_run,$(FLOW_DIR)/views.tcl,$(FLOW)/logs/views_$$corner.log); \
	done
	cp $(FLOW)/6_final.gds $(FLOW)/6_final.odb $(BUS_PLAN) $(VIEWS)/
	$(call view_check,$(VIEWS),$(VIEW_MODES),$(VIEW_CORNERS),$(FLOW)/view_check)
	cp $(FLOW)/view_check/table.txt $(VIEWS)/$(DESIGN)_view_check.txt

views: $(VIEWS)/$(DESIGN)_ff.lib
	ls $(VIEWS)

# The standalone views must give the project's worst setup and hold slack of every port group in
# every mode and corner, each constraint set read in a session of its own on the final layout
# and the views' SPEF.
# $(1) folder of the views and SPEF, $(2) modes, $(3) corners, $(4) work folder
view_check = mkdir -p $(4); rm -f $(4)/*.txt; \
  for mode in $(2); do for corner in $(3); do \
    sdc=$(FUNC_SDC); [ $$mode = func ] || sdc=$(SHIFT_SDC); \
    for side in project view; do \
      constraints=$$sdc; [ $$side = project ] || constraints=$(1)/$(DESIGN)_$${mode}_$$corner.sdc; \
      IN_DB=$(FLOW)/6_final.odb SPEF=$(1)/$(DESIGN).spef VIEW_CORNER=$$corner CONSTRAINTS=$$constraints \
        SLACKS=$(4)/$${side}_$${mode}_$$corner.txt \
        $(call pnr_run,scripts/view_slacks.tcl,$(4)/$${side}_$${mode}_$$corner.log); \
    done; \
  done; done; \
  status=0; scripts/compare_view_slacks $(4) --modes $(2) --corners $(3) > $(4)/table.txt || status=$$?; \
  cat $(4)/table.txt; [ $$status -eq 0 ]

# INTEGRATION NOTES
# The tables of doc/integration.rst and its pin list come from the final layout, the views, the
# clock, crossing and port credit reports and a whole sign-off's report, which SIGNOFF_REPORT may name.
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(DESIGN)/report.json

INTEGRATION_DOC ?= doc/integration.rst
INTEGRATION_PINS ?= doc/integration_pins.csv

.PHONY: integration-doc
integration-doc: $(VIEWS)/$(DESIGN)_ff.lib
	scripts/integration_figures --def $(FLOW)/6_final.def \
	  --lef $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --config $(FLOW_DIR)/config.tcl --clock-report $(FLOW)/clock_report/clock_report.txt \
	  --crossing-report $(CROSSING_DIR)/crossing.txt --credit-report $(CREDIT_DIR)/credit.txt \
	  --database $(FLOW)/6_final.odb \
	  --signoff-report $(SIGNOFF_REPORT) --scan-chains $(SCAN_CHAINS) --views $(VIEWS) \
	  --pins $(INTEGRATION_PINS) --doc $(INTEGRATION_DOC)

floorplan: $(FLOW)/1_floorplan.odb
place: $(FLOW)/$(PLACED).odb
cts: $(FLOW)/4_cts.odb
route: $(FLOW)/$(ROUTED).odb
final: $(FLOW)/6_final.odb $(FLOW)/bus_plan.txt

$(FLOW)/$(PLACED).v: $(FLOW)/$(PLACED).odb
	IN_DB=$< OUT_VERILOG=$@ $(call pnr_run,scripts/write_netlist.tcl,$(FLOW)/logs/$(PLACED)_netlist.log)

# PICTURES
# OpenROAD cannot read the router's database, so the pictures are drawn from the DEF.
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_DIR)/image.tcl

$(FLOW)/place.png: $(FLOW)/$(PLACED).odb $(FLOW_DIR)/image.tcl
	IN_DEF=$(FLOW)/$(PLACED).def IMAGE=$@ $(IMAGE_RUN) > $(FLOW)/logs/place_image.log 2>&1 \
	  || { tail -20 $(FLOW)/logs/place_image.log; false; }

$(FLOW)/final.png: $(FLOW)/6_final.odb $(FLOW_DIR)/image.tcl
	IN_DEF=$(FLOW)/6_final.def IMAGE=$@ $(IMAGE_RUN) > $(FLOW)/logs/final_image.log 2>&1 \
	  || { tail -20 $(FLOW)/logs/final_image.log; false; }

image: $(FLOW)/place.png $(FLOW)/final.png

# The README's picture is committed; this target remakes it from the final layout.
LAYOUT_PICTURE ?= doc/layout.png

layout-picture: $(FLOW)/6_final.odb $(FLOW_DIR)/image.tcl
	IN_DEF=$(FLOW)/6_final.def IMAGE=$(LAYOUT_PICTURE) IMAGE_RESOLUTION=0.42 $(IMAGE_RUN) \
	  > $(FLOW)/logs/layout_picture.log 2>&1 || { tail -20 $(FLOW)/logs/layout_picture.log; false; }

# The overview colours the cells by unit with the viewer's highlight groups, which exist only while
# the GUI runs, so this picture runs the GUI on the offscreen platform.
LAYOUT_OVERVIEW ?= doc/layout_overview.png
OVERVIEW_LOG ?= $(FLOW)/logs/layout_overview.log

.PHONY: layout-overview eco2-layout-overview
layout-overview: $(FLOW)/6_final.odb $(FLOW_DIR)/overview.tcl
	mkdir -p $(dir $(OVERVIEW_LOG))
	IN_DEF=$(FLOW)/6_final.def IMAGE=$(LAYOUT_OVERVIEW) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -threads 1 -exit $(FLOW_DIR)/overview.tcl > $(OVERVIEW_LOG) 2>&1 \
	  || { tail -20 $(OVERVIEW_LOG); false; }
	grep '^overview:' $(OVERVIEW_LOG)

# CLOCK TREES
clock-report: $(FLOW)/6_final.odb
	DEF=$(FLOW)/6_final.def REPORT_DIR=$(FLOW)/clock_report \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/clock_report.tcl > $(FLOW)/logs/clock_report.log 2>&1 \
	  || { tail -30 $(FLOW)/logs/clock_report.log; false; }
	cat $(FLOW)/clock_report/clock_report.txt

# Setup and hold between clk and lite_clk on FINAL_DB, each corner in a session of its own, and the
# skew between the two clock pins that they leave. CROSSING_SIGNOFF may name the folder of a sign-off
# run that read the DEF beside FINAL_DB, and each corner then reads that run's SPEF of its own.
# Without it the slow session extracts the SPEF that the fast one reads. CROSSING_SDC lists the
# constraint files and CROSSING_DIR takes a second layout's report.
CROSSING_SDC ?= $(FUNC_SDC)
CROSSING_DIR ?= $(FLOW)/crossing
CROSSING_SIGNOFF ?=
CROSSING_ENV = IN_DB=$(FINAL_DB) CROSSING_SDC="$(CROSSING_SDC)" CROSSING_DIR=$(CROSSING_DIR) \
  CROSSING_SIGNOFF=$(CROSSING_SIGNOFF)

.PHONY: crossing-report
crossing-report:
	mkdir -p $(CROSSING_DIR)
	rm -f $(CROSSING_DIR)/crossing*.txt $(CROSSING_DIR)/crossing.spef
	$(CROSSING_ENV) CROSSING_CORNER=ss \
	  $(call pnr_run,scripts/crossing_report.tcl,$(CROSSING_DIR)/crossing_ss.log)
	$(CROSSING_ENV) CROSSING_CORNER=ff $(if $(CROSSING_SIGNOFF),,SPEF=$(CROSSING_DIR)/crossing.spef) \
	  $(call pnr_run,scripts/crossing_report.tcl,$(CROSSING_DIR)/crossing_ff.log)
	scripts/crossing_summary combine --layout $(FINAL_DB) --out $(CROSSING_DIR)/crossing.txt \
	  $(CROSSING_DIR)/crossing_ss.txt $(CROSSING_DIR)/crossing_ff.txt

# PORT CREDIT
# The worst setup and hold slack of every port group on FINAL_DB, with the timer's credit for the
# clock path that the launching register shares with the budget's reference register, and without
# it as a receiver outside the block sees it. One session for each mode and corner, all on
# CREDIT_SPEF. CREDIT_DIR takes a second layout's report.
CREDIT_SPEF ?= $(VIEWS)/$(DESIGN).spef
CREDIT_FUNC_SDC ?= $(FUNC_SDC)
CREDIT_SHIFT_SDC ?= $(SHIFT_SDC)
CREDIT_DIR ?= $(FLOW)/credit

.PHONY: output-credit check-output-credit-case
output-credit:
	mkdir -p $(CREDIT_DIR)
	rm -f $(CREDIT_DIR)/credit*.txt
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  sdc="$(CREDIT_FUNC_SDC)"; [ $$mode = func ] || sdc="$(CREDIT_SHIFT_SDC)"; \
	  IN_DB=$(FINAL_DB) SPEF=$(CREDIT_SPEF) CREDIT_MODE=$$mode CREDIT_CORNER=$$corner CREDIT_SDC="$$sdc" \
	    CREDIT_REPORT=$(CREDIT_DIR)/credit_$${mode}_$$corner.txt \
	    $(call pnr_run,scripts/output_credit.tcl,$(CREDIT_DIR)/credit_$${mode}_$$corner.log); \
	done; done
	scripts/credit_table $(CREDIT_DIR) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) --layout $(FINAL_DB) \
	  --out $(CREDIT_DIR)/credit.txt

# The full path to one port, with its clock paths expanded, at one corner of the functional mode.
PATH_PORT ?= m_axis_tdata[186]
PATH_CHECK ?= min
PATH_CORNER ?= ff
PATH_REPORT ?= $(CREDIT_DIR)/path_$(PATH_CHECK)_$(PATH_CORNER).txt

.PHONY: port-path
port-path:
	mkdir -p $(CREDIT_DIR)
	IN_DB=$(FINAL_DB) SPEF=$(CREDIT_SPEF) PATH_SDC="$(CREDIT_FUNC_SDC)" PATH_CORNER=$(PATH_CORNER) \
	  PATH_CHECK=$(PATH_CHECK) PATH_PORT='$(PATH_PORT)' \
	  $(call pnr_run,scripts/port_path.tcl,$(PATH_REPORT))
	grep -q "slack" $(PATH_REPORT) || { echo "no path in $(PATH_REPORT)"; false; }

# Session reports of the release 1.1 layout, edited so that one lacks the scan_out rows, one has a
# hold path without slack, one an unparsed figure and one a credit that the rerun does not confirm.
check-output-credit-case:
	mkdir -p $(BUILD)
	if scripts/credit_table tests/cases/credit_bad --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
	  --out $(BUILD)/credit_case/credit.txt > $(BUILD)/credit_case.log 2>&1; \
	then cat $(BUILD)/credit_case.log; echo "the bad credit reports passed"; false; fi
	sed -n 's/^FAIL /rejected as expected: /p' $(BUILD)/credit_case.log
	diff <(grep '^FAIL ' $(BUILD)/credit_case.log) tests/cases/credit_bad/expected.txt

# CHECKS
equiv: $(FLOW)/$(PLACED).v
	$(call equiv_run,$(BUILD)/equiv,$<,$(SYNTH))

early: $(FLOW)/$(PLACED).odb
	signoff run $(CONFIG) -j $(THREADS) --early $(FLOW)/$(PLACED).def --out $(BUILD)/signoff_early

check-floorplan: $(FLOW)/$(PLACED).odb
	START_DEF=$(FLOW)/1_scan_swap.def PLACED_DEF=$(FLOW)/$(PLACED).def SETTINGS=$(FLOW_DIR)/config.tcl \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The checker must reject this layout, which breaks every target once.
check-floorplan-case:
	mkdir -p $(BUILD)
	if START_DEF=tests/cases/floorplan_bad/layout.def PLACED_DEF=tests/cases/floorplan_bad/layout.def \
	  SETTINGS=tests/cases/floorplan_bad/settings.tcl \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_case.log 2>&1; \
	then cat $(BUILD)/check_floorplan_case.log; echo "the bad floorplan passed"; false; fi
	sed -n 's/^FAIL /rejected as expected: /p' $(BUILD)/check_floorplan_case.log
	diff <(grep -o '^FAIL [a-z_]*' $(BUILD)/check_floorplan_case.log | sort -u) tests/cases/floorplan_bad/expected.txt

# The check must reject a functional SS view whose egress output delay is 5 ps larger. The bad view
# is made at run time from the good one by the committed edit, because its figures follow the final
# layout, and only that mode and corner are timed.
.PHONY: check-views-case
check-views-case:
	rm -rf $(BUILD)/view_case && mkdir -p $(BUILD)/view_case/views
	awk -f tests/cases/views_bad/raise_egress_budget.awk $(VIEWS)/$(DESIGN)_func_ss.sdc \
	  > $(BUILD)/view_case/views/$(DESIGN)_func_ss.sdc
	ln -s $(abspath $(VIEWS)/$(DESIGN).spef) $(BUILD)/view_case/views/$(DESIGN).spef
	if { $(call view_check,$(BUILD)/view_case/views,func,ss,$(BUILD)/view_case/check); } > /dev/null; \
	then cat $(BUILD)/view_case/check/table.txt; echo "the bad view passed"; false; fi
	sed -n 's/^FAIL /rejected as expected: /p' $(BUILD)/view_case/check/table.txt
	diff <(grep '^FAIL ' $(BUILD)/view_case/check/table.txt) tests/cases/views_bad/expected.txt

# A sign-off run must be refused when it read another DEF or lacks a corner's SPEF, and accepted
# with the corner that it has.
SIGNOFF_RUN_CASE := tests/cases/signoff_run_bad

.PHONY: check-signoff-run-case check-crossing-spef-case

check-signoff-run-case:
	mkdir -p $(BUILD)
	scripts/signoff_run_layout --run $(SIGNOFF_RUN_CASE)/run --layout $(SIGNOFF_RUN_CASE)/layout.odb --corner SS
	rm -f $(BUILD)/signoff_run_case.log
	for layout in other layout; do \
	  if scripts/signoff_run_layout --run $(SIGNOFF_RUN_CASE)/run --layout $(SIGNOFF_RUN_CASE)/$$layout.odb \
	    --corner SS FF 2>> $(BUILD)/signoff_run_case.log; then echo "the bad run passed with $$layout.def"; false; fi; \
	done
	sed 's/^signoff_run_layout: /rejected as expected: /' $(BUILD)/signoff_run_case.log
	diff $(BUILD)/signoff_run_case.log $(SIGNOFF_RUN_CASE)/expected.txt

# The crossing session must refuse a SPEF of FINAL_DB with one routed net left out. It needs a routed
# FINAL_DB, and the first session extracts the SPEF that the case cuts.
CROSSING_CASE := $(BUILD)/crossing_case

check-crossing-spef-case:
	rm -rf $(CROSSING_CASE) && mkdir -p $(CROSSING_CASE)
	IN_DB=$(FINAL_DB) CROSSING_DIR=$(CROSSING_CASE) CROSSING_CORNER=ss CROSSING_SIGNOFF= \
	  $(call pnr_run,scripts/crossing_report.tcl,$(CROSSING_CASE)/extract.log) > /dev/null
	awk -f tests/cases/crossing_spef_bad/drop_first_net.awk $(CROSSING_CASE)/crossing.spef > $(CROSSING_CASE)/cut.spef
	rm $(CROSSING_CASE)/crossing_ss.txt
	if { IN_DB=$(FINAL_DB) CROSSING_DIR=$(CROSSING_CASE) CROSSING_CORNER=ss CROSSING_SIGNOFF= SPEF=$(CROSSING_CASE)/cut.spef \
	  $(call pnr_run,scripts/crossing_report.tcl,$(CROSSING_CASE)/cut.log); [ -e $(CROSSING_CASE)/crossing_ss.txt ]; } \
	  > /dev/null 2>&1; then echo "the SPEF without a net passed"; false; fi
	sed -n 's/^FAIL /rejected as expected: /p' $(CROSSING_CASE)/cut.log
	diff <(grep '^FAIL ' $(CROSSING_CASE)/cut.log) tests/cases/crossing_spef_bad/expected.txt

# Reads the crossing report and never remakes it. The report must have measured FINAL_DB.
SKEW_TOLERANCE_PS ?= 30

.PHONY: check-skew-tolerance check-skew-tolerance-case

check-skew-tolerance:
	scripts/crossing_summary check --min $(SKEW_TOLERANCE_PS) --layout $(FINAL_DB) $(CROSSING_DIR)/crossing.txt

# The release layout's own report, whose tolerances are under 30 ps at SS late and at FF both ways.
check-skew-tolerance-case:
	mkdir -p $(BUILD)
	if scripts/crossing_summary check --min 30 tests/cases/skew_bad/crossing.txt > $(BUILD)/check_skew_case.log 2>&1; \
	then cat $(BUILD)/check_skew_case.log; echo "the bad crossing report passed"; false; fi
	sed -n 's/^FAIL /rejected as expected: /p' $(BUILD)/check_skew_case.log
	diff <(grep -o '^FAIL [A-Z]* [a-z]*' $(BUILD)/check_skew_case.log) tests/cases/skew_bad/expected.txt

# DIGESTS
# The random run with seed 1, seed 2 and seed 1 again on the simulator. The two seeds must print
# different stimulus digests and the repeated seed its first digest. The three runs go side by side
# on one thread each.
DIGEST_DIR := $(BUILD)/digests
DIGEST_SEEDS := 1 2 1
DIGEST_CASE := tests/cases/digest_bad

.PHONY: check-digests check-digests-case

check-digests: $(BUILD)/sim/cells_lvt.v
	rm -rf $(DIGEST_DIR) && mkdir -p $(DIGEST_DIR)
	run=0; for seed in $(DIGEST_SEEDS); do run=$$((run + 1)); \
	  { $(MAKE) --no-print-directory sim THREADS=1 TEST=random PLUSARGS=+seed=$$seed \
	      SIM_LOG=$(DIGEST_DIR)/random_$${run}_seed$$seed.log > $(DIGEST_DIR)/make_$$run.log 2>&1 \
	    || touch $(DIGEST_DIR)/failed_$$run; } & \
	done; wait
	status=0; for flag in $(DIGEST_DIR)/failed_*; do [ -e $$flag ] || continue; status=1; \
	  tail -n 3 $(DIGEST_DIR)/make_$${flag##*_}.log; done; \
	scripts/check_digests $(DIGEST_DIR)/random_*.log || status=1; \
	exit $$status

# Two logs of seeds 1 and 2 that print one digest.
check-digests-case:
	mkdir -p $(BUILD)
	if scripts/check_digests $(DIGEST_CASE)/*.log > $(BUILD)/digest_case.log 2>&1; \
	then cat $(BUILD)/digest_case.log; echo "the bad logs passed"; false; fi
	sed -n 's/^FAIL /rejected as expected: /p' $(BUILD)/digest_case.log
	diff <(grep '^FAIL ' $(BUILD)/digest_case.log) $(DIGEST_CASE)/expected.txt

# CI judges coverage and mutants on the configuration that ships, ECO 4, on THREADS. The release,
# ECO 1, the grade, ECO 2 and ECO 3 run their bench alone beside it, on CI_SIDE_THREADS each, since
# their latency run fails on the guard latency fault and their coverage and mutant checks could not
# fail. The design files are made first, one at a time, because they share the patched sources.
CI_SIDE_THREADS ?= 2
CI_BENCH_STEPS := bench-ci bench eco1-bench grade-bench eco2-bench eco3-bench

bench-ci:
	$(MAKE) --no-print-directory $(ECO4_DESIGN_JSON)
	signoff run $(ECO4_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci
CI_BENCH_LOGS := $(BUILD)/ci_benches

.PHONY: benches-ci
benches-ci:
	$(MAKE) --no-print-directory $(ECO1_DESIGN_JSON)
	$(MAKE) --no-print-directory $(ECO2_DESIGN_JSON)
	$(MAKE) --no-print-directory $(ECO3_DESIGN_JSON)
	$(MAKE) --no-print-directory $(ECO4_DESIGN_JSON)
	$(MAKE) --no-print-directory grade-design
	rm -rf $(CI_BENCH_LOGS) && mkdir -p $(CI_BENCH_LOGS)
	@status=0; pids=""; \
	for step in $(CI_BENCH_STEPS); do \
	  threads=$(CI_SIDE_THREADS); [ $$step = bench-ci ] && threads=$(THREADS); \
	  $(MAKE) --no-print-directory $$step THREADS=$$threads > $(CI_BENCH_LOGS)/$$step.log 2>&1 & pids="$$pids $$!"; \
	done; \
	set -- $$pids; \
	for step in $(CI_BENCH_STEPS); do \
	  if wait $$1; then result=passed; else result=failed; status=1; fi; shift; \
	  echo "=== $$step $$result"; tail -n 30 $(CI_BENCH_LOGS)/$$step.log; \
	done; \
	exit $$status

CI_STEPS := benches-ci eco4-sizes check-sim-case check-digests check-digests-case env-checks-case synth check-cells floorplan place \
  check-floorplan check-floorplan-case check-spare-plan check-spare-plan-case check-skew-tolerance-case \
  check-signoff-run-case check-output-credit-case equiv early grade-place grade-place-checks

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; result=failed; fi; \
	  echo "=== $$step $$result in $$((SECONDS - start)) s"; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SIGN-OFF
validate:
	signoff validate $(CONFIG)
	signoff lock

# The sign-off command first, then the project's own checks of the targets it does not measure, for
# the release, then for ECO 1, the grade, the spare layout and ECO 2, each on its own database.
SIGNOFF_OWN := check-cells check-floorplan clock-report check-scan check-xprop gate-latency env-checks formal

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which the record check compares against.
SIGNOFF_FLAGS ?=

# Each configuration's own checks run beside the next configuration's sign-off, on CHECK_THREADS, and
# their logs are printed at the end in order. The sign-off runs themselves stay one at a time.
CHECK_THREADS ?= 4
SIGNOFF_CHECK_LOGS := $(BUILD)/signoff_checks

signoff: final views
	@status=0; rm -rf $(SIGNOFF_CHECK_LOGS); mkdir -p $(SIGNOFF_CHECK_LOGS); \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN) || status=1; \
	( failed=0; for step in $(SIGNOFF_OWN); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step THREADS=$(CHECK_THREADS) || { echo "=== $$step failed"; failed=1; }; \
	done; exit $$failed ) > $(SIGNOFF_CHECK_LOGS)/1_release.log 2>&1 & checks=$$!; \
	echo "=== eco1"; \
	$(MAKE) --no-print-directory eco1-signoff || status=1; \
	wait $$checks || status=1; \
	$(MAKE) --no-print-directory eco1-checks CROSSING_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_eco1 THREADS=$(CHECK_THREADS) \
	  > $(SIGNOFF_CHECK_LOGS)/2_eco1.log 2>&1 & checks=$$!; \
	echo "=== grade 1200"; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	wait $$checks || status=1; \
	$(MAKE) --no-print-directory grade-checks CROSSING_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_1200 THREADS=$(CHECK_THREADS) \
	  > $(SIGNOFF_CHECK_LOGS)/3_grade.log 2>&1 & checks=$$!; \
	echo "=== spare"; \
	$(MAKE) --no-print-directory spare-signoff || status=1; \
	wait $$checks || status=1; \
	$(MAKE) --no-print-directory spare-checks CROSSING_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_spare THREADS=$(CHECK_THREADS) \
	  > $(SIGNOFF_CHECK_LOGS)/4_spare.log 2>&1 & checks=$$!; \
	echo "=== eco2"; \
	$(MAKE) --no-print-directory eco2-signoff || status=1; \
	wait $$checks || status=1; \
	$(MAKE) --no-print-directory eco2-checks CROSSING_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_eco2 THREADS=$(CHECK_THREADS) \
	  > $(SIGNOFF_CHECK_LOGS)/5_eco2.log 2>&1 & checks=$$!; \
	echo "=== eco3"; \
	$(MAKE) --no-print-directory eco3-signoff || status=1; \
	wait $$checks || status=1; \
	$(MAKE) --no-print-directory eco3-checks CROSSING_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_eco3 THREADS=$(CHECK_THREADS) \
	  > $(SIGNOFF_CHECK_LOGS)/6_eco3.log 2>&1 & checks=$$!; \
	echo "=== eco4"; \
	$(MAKE) --no-print-directory eco4-signoff || status=1; \
	wait $$checks || status=1; \
	$(MAKE) --no-print-directory eco4-checks CROSSING_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_eco4 THREADS=$(CHECK_THREADS) \
	  > $(SIGNOFF_CHECK_LOGS)/7_eco4.log 2>&1 || status=1; \
	for log in $(SIGNOFF_CHECK_LOGS)/*.log; do echo "=== own checks: $$(basename $$log .log)"; cat $$log; done; \
	exit $$status

clean:
	rm -rf $(BUILD)/stamps $(SYNTH) $(FLOW) $(BUILD)/equiv $(BUILD)/sim

FORCE:

# NETLIST CHECKS
# The checks read the final layout and its chain list where the flow leaves them, and never ask
# make to rebuild them, so that a check cannot start the flow. FINAL_DB and SCAN_CHAINS may name
# another layout.
CHECK_DIR := $(BUILD)/own
FINAL_DB ?= $(FLOW)/6_final.odb
SCAN_CHAINS ?= $(FLOW)/scan_chains.txt
FINAL_NETLIST := $(CHECK_DIR)/final/$(DESIGN).v
CELL_MODELS := $(CHECK_DIR)/cells/asap7_cells.v
NETLIST_MODELS := $(CELL_MODELS) tb/cells/ICGx1_ASAP7_75t_L.sv $(MODELS)

# The testbench's runs without egress backpressure, with spaces as commas, each at the design file's
# clock period as the sign-off command runs them.
LATENCY_RUNS ?= $(shell python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); \
  period = design["clocks"][0]["period_ns"]; \
  print(" ".join(run.replace(" ", ",") + f",+period_ns={period}" for run in design["bench"]["plusargs"] \
  if "backpressure" not in run))')

.PHONY: final-netlist check-scan check-scan-case check-xprop check-xprop-case gate-latency gate-latency-case

$(CHECK_DIR)/stamps/final_netlist: FORCE
	@scripts/stamp $@ $(FINAL_DB) scripts/write_netlist.tcl

$(FINAL_NETLIST): $(CHECK_DIR)/stamps/final_netlist
	mkdir -p $(@D)
	IN_DB=$(FINAL_DB) OUT_VERILOG=$@ $(call pnr_run,scripts/write_netlist.tcl,$(@D)/write_netlist.log)

final-netlist: $(FINAL_NETLIST)

# The SLVT share of the final layout, which timing repair has grown beyond synthesis.
.PHONY: check-cells-final
check-cells-final: $(FINAL_NETLIST)
	scripts/cell_report --check $<

# The kit ships RVT models only. The clock gate that the RTL instantiates keeps its own model.
$(CELL_MODELS): scripts/netlist_cells
	mkdir -p $(@D)
	scripts/netlist_cells --suffix L --suffix SL --skip ICGx1_ASAP7_75t_L \
	  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v > $@

# $(1) netlist, $(2) chain list, $(3) work folder
# $(4) may give name patterns of spare flops, which stay off the chains.
SCAN_SPARES ?=
scan_shift = mkdir -p $(3) && scripts/scan_bench $(1) $(2) --models $(CELL_MODELS) --out $(3)/scan_shift_tb.sv $(addprefix --spare ,$(4)) \
  && { status=0; $(call netlist_sim_run,scan_shift_tb,$(NETLIST_MODELS),$(1) $(3)/scan_shift_tb.sv,) \
  > $(3)/shift.log 2>&1 || status=$$?; grep -E '^(chain|FAIL|SCAN)' $(3)/shift.log; \
  [ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(3)/shift.log; }

check-scan: $(FINAL_NETLIST) $(CELL_MODELS)
	$(call scan_shift,$(FINAL_NETLIST),$(SCAN_CHAINS),$(CHECK_DIR)/scan,$(SCAN_SPARES))

# A chain that skips a flop, one with an inverter in it and one behind a clock gate whose test
# enable is tied low must fail, and the good chain must pass.
check-scan-case: $(CELL_MODELS)
	if $(call scan_shift,tests/cases/scan_bad/netlist.v,tests/cases/scan_bad/scan_chains.txt,$(CHECK_DIR)/scan_case); \
	then echo "the bad chains passed"; false; fi
	diff <(grep '^FAIL ' $(CHECK_DIR)/scan_case/shift.log) tests/cases/scan_bad/expected.txt

# $(1) netlist, $(2) work folder
xprop_check = mkdir -p $(2) && { status=0; $(call netlist_sim_run,xprop_tb,$(NETLIST_MODELS),$(1) scripts/xprop_tb.sv,) \
  > $(2)/xprop.log 2>&1 || status=$$?; cat $(2)/xprop.log; [ $$status -eq 0 ] && grep -qx 'XPROP PASS' $(2)/xprop.log; }

check-xprop: $(FINAL_NETLIST) $(CELL_MODELS)
	$(call xprop_check,$(FINAL_NETLIST),$(CHECK_DIR)/xprop)

check-xprop-case: $(CELL_MODELS)
	if $(call xprop_check,tests/cases/xprop_bad/netlist.v,$(CHECK_DIR)/xprop_case); \
	then echo "the bad netlist passed"; false; fi
	diff <(grep '^FAIL ' $(CHECK_DIR)/xprop_case/xprop.log) tests/cases/xprop_bad/expected.txt

comma := ,

# $(1) netlist, $(2) work folder
gate_bench = mkdir -p $(2) && for run in $(LATENCY_RUNS); do \
    log=$(2)/$$(tr -d + <<< $${run//[=$(comma)]/_}).log; start=$$SECONDS; status=0; \
    $(call netlist_sim_run,$(BENCH_TOP),$(NETLIST_MODELS),$(1) $(BENCH),$${run//$(comma)/ }) \
      > $$log 2>&1 || status=$$?; \
    echo "exit $$status seconds $$((SECONDS - start))" >> $$log; \
  done && scripts/bench_summary --figure guard_latency_cycles $(2)/test_*.log

gate-latency: $(FINAL_NETLIST) $(CELL_MODELS)
	rm -rf $(CHECK_DIR)/gate
	$(call gate_bench,$(FINAL_NETLIST),$(CHECK_DIR)/gate)

# The latency run alone, on a netlist whose ports are tied off.
gate-latency-case: LATENCY_RUNS := +test=latency
gate-latency-case: $(CELL_MODELS)
	rm -rf $(CHECK_DIR)/gate_case
	if $(call gate_bench,tests/cases/latency_bad/netlist.v,$(CHECK_DIR)/gate_case); \
	then echo "the bad netlist passed"; false; fi

# ECO 1
# The release's RTL, bench, constraints and scripts stay as they are, so that its database still
# rebuilds exactly. ECO 1 applies its patches to copies under build/eco1/src, synthesizes the
# patched copy, and edits the release's routed database by flow/eco1.tcl.
ECO1 := $(BUILD)/eco1
ECO1_FLOW := $(ECO1)/flow
ECO1_CONFIG := signoff/$(DESIGN)_eco1.toml
ECO1_DESIGN_JSON := $(ECO1)/design.json
ECO1_PATCHES := eco/bench.patch eco/rtl.patch
ECO1_FUNC_SDC := $(ECO1)/func.sdc
ECO1_SYNTH := $(ECO1)/synth/$(DESIGN).v
ECO1_FLOW_ENV = DESIGN=$(DESIGN) NETLIST=$(ECO1_SYNTH) SDC=$(ECO1_FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) BUILD=$(ECO1_FLOW)

# The ECO's targets below name the ECO's own folders, so that the release's rules serve both.
ECO1_MAKE = $(MAKE) --no-print-directory FLOW=$(ECO1_FLOW) STAMPS=$(ECO1)/stamps FUNC_SDC=$(ECO1_FUNC_SDC) \
  DESIGN_JSON=$(ECO1_DESIGN_JSON) CHECK_DIR=$(ECO1)/own FINAL_DB=$(ECO1_FLOW)/6_final.odb \
  SCAN_CHAINS=$(FLOW)/scan_chains.txt SIGNOFF_REPORT=$(BUILD)/signoff/$(DESIGN)_eco1/report.json \
  -o $(ECO1_FLOW)/6_final.odb

.PHONY: check-eco-patch-case eco1-crossing-report eco1-output-credit eco1-docs eco1-picture eco1 eco1-sources eco1-synth eco1-sim eco1-bench eco1-views eco1-clock-report eco1-checks eco1-signoff

$(STAMPS)/eco1_sources: FORCE
	@scripts/stamp $@ scripts/eco_sources $(DESIGN_JSON) $(RTL) $(BENCH) $(ECO1_PATCHES)

$(ECO1_DESIGN_JSON): $(STAMPS)/eco1_sources
	scripts/eco_sources --design $(DESIGN_JSON) --patches $(ECO1_PATCHES) --out $(ECO1)/src --json $@

eco1-sources: $(ECO1_DESIGN_JSON)

$(STAMPS)/eco1_sdc: FORCE
	@scripts/stamp $@ $(FUNC_SDC) eco/crossing_hold.sdc

$(ECO1_FUNC_SDC): $(STAMPS)/eco1_sdc
	mkdir -p $(@D)
	cat $(FUNC_SDC) eco/crossing_hold.sdc > $@

# Synthesis of the patched copy keeps its own stamps, so it reruns only on a change of content.
eco1-synth: $(ECO1_DESIGN_JSON)
	$(MAKE) --no-print-directory synth BUILD=$(ECO1) DESIGN_JSON=$(ECO1_DESIGN_JSON)

eco1-sim: $(ECO1_DESIGN_JSON) $(BUILD)/sim/cells_lvt.v
	$(MAKE) --no-print-directory sim DESIGN_JSON=$(ECO1_DESIGN_JSON)

eco1-bench: $(ECO1_DESIGN_JSON)
	signoff run $(ECO1_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_eco1_bench

# The patch is derived from the routed database's own netlist, so that it names the nets as they
# are there, and the new cells are placed and routed on that database.
$(STAMPS)/eco1: FORCE eco1-synth $(ECO1_FUNC_SDC) $(FLOW)/$(ROUTED).odb
	@scripts/stamp $@ $(FLOW_DIR)/eco1.tcl scripts/eco_patch scripts/write_netlist.tcl $(FLOW_FILES) $(TIMED_FILES) \
	  $(ECO1_SYNTH) $(ECO1_FUNC_SDC) $(FLOW)/$(ROUTED).odb

$(ECO1_FLOW)/5_eco1.odb: $(STAMPS)/eco1
	mkdir -p $(ECO1_FLOW)/logs
	rm -f $@ $(ECO1_FLOW)/5_eco1.def
	IN_DB=$(FLOW)/$(ROUTED).odb OUT_VERILOG=$(ECO1_FLOW)/start.v \
	  $(call pnr_run,scripts/write_netlist.tcl,$(ECO1_FLOW)/logs/start_netlist.log)
	scripts/eco_patch --start $(ECO1_FLOW)/start.v --new $(ECO1_SYNTH) --liberty $(LIBS_SS) \
	  --inserted-ports 'scan_out*' --patch $(ECO1_FLOW)/patch.txt --report $(ECO1_FLOW)/patch_report.txt
	$(ECO1_FLOW_ENV) IN_DB=$(FLOW)/$(ROUTED).odb OUT_DB=$@ OUT_DEF=$(ECO1_FLOW)/5_eco1.def PATCH=$(ECO1_FLOW)/patch.txt \
	  $(call pnr_run,$(FLOW_DIR)/eco1.tcl,$(ECO1_FLOW)/logs/5_eco1.log)

# The patch check must reject this patch, which removes a start cell that the new logic still reads.
# It needs the ECO's start netlist and synthesis.
check-eco-patch-case: $(ECO1_FLOW)/5_eco1.odb
	if scripts/eco_patch --start $(ECO1_FLOW)/start.v --new $(ECO1_SYNTH) --liberty $(LIBS_SS) \
	  --inserted-ports 'scan_out*' --patch tests/cases/eco_patch_bad/patch.txt --report $(ECO1)/eco_patch_case.txt \
	  --verify-only > $(ECO1)/eco_patch_case.log; then cat $(ECO1)/eco_patch_case.log; echo "the bad patch passed"; false; fi
	diff $(ECO1)/eco_patch_case.log tests/cases/eco_patch_bad/expected.txt
	sed 's/^FAIL /rejected as expected: /' $(ECO1)/eco_patch_case.log

# A make that the ECO's targets below call for its folders sees the release's rule for the final
# database there, and not this one.
ifneq ($(FLOW),$(ECO1_FLOW))
$(STAMPS)/eco1_final: FORCE $(ECO1_FLOW)/5_eco1.odb
	@scripts/stamp $@ $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/stream_gds.py $(FLOW_DIR)/config.tcl $(ECO1_FLOW)/5_eco1.odb

$(ECO1_FLOW)/6_final.odb: $(STAMPS)/eco1_final
	rm -f $@ $(ECO1_FLOW)/6_final.def
	$(ECO1_FLOW_ENV) IN_DB=$(ECO1_FLOW)/5_eco1.odb OUT_DB=$@ OUT_DEF=$(ECO1_FLOW)/6_final.def \
	  OUT_GDS=$(ECO1_FLOW)/6_final.gds $(call pnr_run,$(FLOW_DIR)/finish.tcl,$(ECO1_FLOW)/logs/6_final.log)
endif

eco1-views: $(ECO1_FLOW)/6_final.odb
	$(ECO1_MAKE) views

eco1: eco1-views

# The picture of the changed region in the ECO's record, with the added cells marked.
eco1-picture: $(ECO1_FLOW)/6_final.odb
	scripts/eco_picture --def $(ECO1_FLOW)/6_final.def --summary $(ECO1_FLOW)/eco1_summary.txt --out runs/eco1_region.svg \
	  --lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*L_1x_*.lef) \
	  $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(macro).lef)

eco1-clock-report: $(ECO1_FLOW)/6_final.odb
	$(ECO1_MAKE) clock-report

# The documents of release 1.1 come from the ECO's layout: the integration notes read its clock
# and crossing reports and its whole sign-off's report.
eco1-docs: $(ECO1_FLOW)/6_final.odb
	$(ECO1_MAKE) integration-doc bus-plan-doc layout-picture

# The project's own checks of the ECO's layout. The floorplan check is left out, because the
# sign-off configuration's frozen table holds the placement, pins and outline to the release's.
ECO1_OWN := check-scan check-xprop gate-latency

# The skew tolerance is measured against the release's constraints, without the ECO's wider
# crossing hold uncertainty, so it is the skew that the chip top may really leave. In make signoff
# the report reads the parasitics of the ECO's own sign-off run.
eco1-crossing-report: $(ECO1_FLOW)/6_final.odb
	$(ECO1_MAKE) crossing-report CROSSING_SDC=$(FUNC_SDC)

# The ECO's layout on its views' SPEF, with the ECO's constraints as sign-off read them.
eco1-output-credit: eco1-views $(ECO1_FUNC_SDC)
	$(ECO1_MAKE) output-credit

eco1-checks: $(ECO1_FLOW)/6_final.odb
	scripts/cell_report --check $(ECO1_SYNTH)
	$(MAKE) --no-print-directory eco1-clock-report
	$(MAKE) --no-print-directory eco1-crossing-report
	$(ECO1_MAKE) check-skew-tolerance
	$(MAKE) --no-print-directory eco1-output-credit
	@status=0; for step in $(ECO1_OWN); do \
	  echo "=== eco1 $$step"; \
	  $(ECO1_MAKE) $$step || { echo "=== eco1 $$step failed"; status=1; }; \
	done; exit $$status

eco1-signoff: eco1
	signoff run $(ECO1_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)_eco1

# GRADE 1200
# The 1,200 MHz grade lays out the RTL of release 1.1 (the release's RTL with ECO 1's patch) afresh,
# on the release's outline and pins, with clk at 833.3 ps and lite_clk at half that rate. Its design
# file gives the bench the grade's periods, and its constraints are the release's with the shorter
# period and the ECO's crossing hold uncertainty.
GRADE := $(BUILD)/g1200
GRADE_FLOW := $(GRADE)/flow
GRADE_CONFIG := signoff/$(DESIGN)_1200.toml
GRADE_DESIGN_JSON := $(GRADE)/design.json
GRADE_SDC := constraints/func_1200.sdc
GRADE_FUNC_SDC := $(GRADE)/func.sdc
GRADE_CLOCKS := clk=0.8333 lite_clk=1.6666

# The grade's pins are those of release 1.1, taken from its final DEF by make grade-pin-file.
GRADE_PINS := flow/pins_release_1.1.txt

.PHONY: grade-pin-file
grade-pin-file: $(ECO1_FLOW)/6_final.odb
	scripts/pin_file --def $(ECO1_FLOW)/6_final.def --out $(GRADE_PINS) \
	  --note "Generated by scripts/pin_file from the final DEF of release 1.1 (make grade-pin-file); do not edit."

# The grade's targets below run this make on the grade's folders, so that the release's rules
# serve both.
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) DESIGN_JSON=$(GRADE_DESIGN_JSON) FUNC_SDC=$(GRADE_FUNC_SDC) \
  CONFIG=$(GRADE_CONFIG) SIGNOFF_REPORT=$(BUILD)/signoff/$(DESIGN)_1200/report.json PIN_FILE=$(GRADE_PINS) \
  SETUP_REPAIR_HOOK=$(GRADE_SETUP_REPAIR_HOOK)

.PHONY: grade grade-design grade-synth grade-place grade-place-checks grade-final grade-views grade-bench grade-sim grade-checks grade-signoff grade-docs grade-views-case

$(STAMPS)/grade_design: FORCE $(ECO1_DESIGN_JSON)
	@scripts/stamp $@ scripts/grade_design $(ECO1_DESIGN_JSON) -- $(GRADE_CLOCKS) $(GRADE_SDC)

$(GRADE_DESIGN_JSON): $(STAMPS)/grade_design
	mkdir -p $(@D)
	scripts/grade_design --design $(ECO1_DESIGN_JSON) $(addprefix --clock ,$(GRADE_CLOCKS)) \
	  --sdc $(GRADE_SDC) --sdc eco/crossing_hold.sdc --out $@

$(STAMPS)/grade_sdc: FORCE
	@scripts/stamp $@ $(GRADE_SDC) eco/crossing_hold.sdc

$(GRADE_FUNC_SDC): $(STAMPS)/grade_sdc
	mkdir -p $(@D)
	cat $(GRADE_SDC) eco/crossing_hold.sdc > $@

grade-design: $(GRADE_DESIGN_JSON) $(GRADE_FUNC_SDC)

grade-synth: grade-design
	$(GRADE_MAKE) synth

grade-place: grade-design
	$(GRADE_MAKE) place

# The grade's placed layout against the floorplan and scan targets, and the early sign-off on it.
grade-place-checks: grade-place
	$(GRADE_MAKE) check-cells check-floorplan early

grade-final: grade-design
	$(GRADE_MAKE) final

grade-views: grade-design
	$(GRADE_MAKE) views

grade: grade-views

# The view check must reject the grade's functional SS view with its egress budgets 5 ps larger.
grade-views-case: grade-design
	$(GRADE_MAKE) check-views-case

grade-bench: grade-design
	signoff run $(GRADE_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_1200_bench

grade-sim: grade-design $(BUILD)/sim/cells_lvt.v
	$(MAKE) --no-print-directory sim DESIGN_JSON=$(GRADE_DESIGN_JSON) PLUSARGS="+period_ns=0.8333 $(PLUSARGS)"

grade-signoff: grade
	signoff run $(GRADE_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)_1200

# The project's own checks of the grade's layout. Besides the release's, the SLVT share is counted on
# the final netlist, where timing repair has added cells, and the crossing report reads the grade's
# own sign-off run when make signoff gives it. The skew tolerance is measured against the grade's
# constraints without the wider crossing hold uncertainty.
GRADE_OWN := check-cells check-floorplan check-cells-final clock-report check-scan check-xprop gate-latency

grade-checks: grade-design
	@status=0; for step in $(GRADE_OWN); do \
	  echo "=== grade $$step"; \
	  $(GRADE_MAKE) $$step || { echo "=== grade $$step failed"; status=1; }; \
	done; \
	$(GRADE_MAKE) crossing-report CROSSING_SDC=$(GRADE_SDC) || status=1; \
	$(GRADE_MAKE) check-skew-tolerance || status=1; \
	$(GRADE_MAKE) output-credit || status=1; \
	exit $$status

# The grade's integration notes, bus plan and layout picture.
grade-docs: grade-design
	$(GRADE_MAKE) integration-doc INTEGRATION_DOC=doc/integration_1200.rst INTEGRATION_PINS=doc/integration_pins_1200.csv
	$(GRADE_MAKE) bus-plan-doc BUS_PLAN_DOC=doc/bus_plan_1200.rst BUS_PLAN_SVG=doc/bus_plan_1200.svg
	$(GRADE_MAKE) layout-picture LAYOUT_PICTURE=doc/layout_1200.png

# TIMING PROFILE
# The endpoints under PROFILE_MARGIN of setup slack at SS and of hold slack at FF, grouped by the
# stages at their ends, with what the worst path of each group is made of. PROFILE_SIGNOFF may name
# a sign-off run whose SPEF of each corner is read; a placed layout is timed with ideal clocks.
PROFILE_DB ?= $(FINAL_DB)
PROFILE_SDC ?= $(FUNC_SDC)
PROFILE_DIR ?= $(FLOW)/profile
PROFILE_MARGIN ?= 0
PROFILE_SIGNOFF ?=
PROFILE_IDEAL ?= 0

.PHONY: timing-profile grade-profile
timing-profile:
	mkdir -p $(PROFILE_DIR)
	for run in ss,setup,SS ff,hold,FF; do IFS=, read corner check spef <<< $$run; \
	  IN_DB=$(PROFILE_DB) CONSTRAINTS="$(PROFILE_SDC)" PROFILE_CORNER=$$corner PROFILE_CHECK=$$check \
	    PROFILE_MARGIN=$(PROFILE_MARGIN) PROFILE_IDEAL=$(PROFILE_IDEAL) \
	    SPEF=$(if $(PROFILE_SIGNOFF),$(PROFILE_SIGNOFF)/parasitics/$$spef.spef) \
	    PROFILE_OUT=$(PROFILE_DIR)/$${check}_$$corner.txt \
	    $(call pnr_run,scripts/timing_profile.tcl,$(PROFILE_DIR)/$${check}_$$corner.log) > /dev/null; \
	  sed -n '1,/^endpoints$$/p' $(PROFILE_DIR)/$${check}_$$corner.txt; \
	done

# The grade's profile at placement, after the clock tree and on the final layout, ends within 30 ps
# of failing.
grade-profile:
	for stage in 3_scan_stitch 4_cts 6_final; do \
	  $(MAKE) --no-print-directory timing-profile PROFILE_DB=$(GRADE_FLOW)/$$stage.odb PROFILE_SDC="$(GRADE_SDC) eco/crossing_hold.sdc" \
	    PROFILE_DIR=$(GRADE)/profile/$$stage PROFILE_MARGIN=30 PROFILE_IDEAL=$$([ $$stage = 3_scan_stitch ] && echo 1 || echo 0); \
	done

# SPARE CELLS
# Release 1.3 lays spare cell islands into release 1.1's final layout. The plan comes from that
# layout and from ECO 2's logic mapped onto the spare types, and the stage places the islands on
# free sites, ties their inputs, hangs the spare flops on ungated clock leaves and routes only the
# tie nets and those leaves.
SPARE := $(BUILD)/spare
SPARE_FLOW := $(SPARE)/flow
SPARE_CONFIG := signoff/$(DESIGN)_spare.toml
SPARE_PLAN := flow/spare_plan.txt
SPARE_DEMAND := flow/spare_demand.txt
SPARE_TYPES := INVx1 INVx2 BUFx2 BUFx4 NAND2x1 NOR2x1 AND4x1 OR4x1 AOI21x1 OAI21x1 XOR2x1 AO22x1
SPARE_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(macro).lef)
SPARE_FLOW_ENV = DESIGN=$(DESIGN) NETLIST=$(ECO1_SYNTH) SDC=$(ECO1_FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) BUILD=$(SPARE_FLOW)

SPARE_MAKE = $(MAKE) --no-print-directory FLOW=$(SPARE_FLOW) STAMPS=$(SPARE)/stamps FUNC_SDC=$(ECO1_FUNC_SDC) \
  DESIGN_JSON=$(ECO1_DESIGN_JSON) CHECK_DIR=$(SPARE)/own FINAL_DB=$(SPARE_FLOW)/6_final.odb \
  SCAN_CHAINS=$(FLOW)/scan_chains.txt SCAN_SPARES='spare_*' SIGNOFF_REPORT=$(BUILD)/signoff/$(DESIGN)_spare/report.json \
  -o $(SPARE_FLOW)/6_final.odb

.PHONY: spare-plan check-spare-plan check-spare-plan-case spare spare-views spare-checks spare-signoff spare-picture spare-docs

# The plan is committed. make spare-plan writes it again from release 1.1's layout and the demand.
spare-plan: $(ECO1_FLOW)/6_final.odb
	scripts/spare_plan --def $(ECO1_FLOW)/6_final.def --lef $(SPARE_LEFS) --demand $(SPARE_DEMAND) --out $(SPARE_PLAN)

# The plan against the rows of the floorplan with its power grid, and the placed islands against the
# spare layout.
check-spare-plan: $(FLOW)/2_pdn.odb
	scripts/check_spare_plan --def $(FLOW)/2_pdn.def --lef $(SPARE_LEFS) --plan $(SPARE_PLAN)

check-spare-plan-case: $(FLOW)/2_pdn.odb
	if scripts/check_spare_plan --def $(FLOW)/2_pdn.def --lef $(SPARE_LEFS) --plan tests/cases/spare_plan_bad/plan.txt \
	  > $(BUILD)/spare_plan_case.log 2>&1; then cat $(BUILD)/spare_plan_case.log; echo "the bad plan passed"; false; fi
	diff <(grep '^FAIL ' $(BUILD)/spare_plan_case.log) tests/cases/spare_plan_bad/expected.txt
	sed -n 's/^FAIL /rejected as expected: /p' $(BUILD)/spare_plan_case.log

# The router's result depends on its thread count, so the stage keeps the count that its records
# and bounds come from.
SPARE_THREADS := 8
$(SPARE_FLOW)/5_spare.odb: override THREADS := $(SPARE_THREADS)

$(STAMPS)/spare: FORCE $(ECO1_FLOW)/6_final.odb $(ECO1_FUNC_SDC)
	@scripts/stamp $@ $(FLOW_DIR)/spare.tcl $(SPARE_PLAN) $(FLOW_FILES) $(TIMED_FILES) $(ECO1_FUNC_SDC) $(ECO1_FLOW)/6_final.odb

$(SPARE_FLOW)/5_spare.odb: $(STAMPS)/spare
	mkdir -p $(SPARE_FLOW)/logs
	rm -f $@ $(SPARE_FLOW)/5_spare.def
	$(SPARE_FLOW_ENV) IN_DB=$(ECO1_FLOW)/6_final.odb OUT_DB=$@ OUT_DEF=$(SPARE_FLOW)/5_spare.def SPARE_PLAN=$(SPARE_PLAN) \
	  $(call pnr_run,$(FLOW_DIR)/spare.tcl,$(SPARE_FLOW)/logs/5_spare.log)

ifneq ($(FLOW),$(SPARE_FLOW))
$(STAMPS)/spare_final: FORCE $(SPARE_FLOW)/5_spare.odb
	@scripts/stamp $@ $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/stream_gds.py $(FLOW_DIR)/config.tcl $(SPARE_FLOW)/5_spare.odb

$(SPARE_FLOW)/6_final.odb: $(STAMPS)/spare_final
	rm -f $@ $(SPARE_FLOW)/6_final.def
	$(SPARE_FLOW_ENV) IN_DB=$(SPARE_FLOW)/5_spare.odb OUT_DB=$@ OUT_DEF=$(SPARE_FLOW)/6_final.def \
	  OUT_GDS=$(SPARE_FLOW)/6_final.gds $(call pnr_run,$(FLOW_DIR)/finish.tcl,$(SPARE_FLOW)/logs/6_final.log)
	scripts/check_spare_plan --def $(SPARE_FLOW)/6_final.def --lef $(SPARE_LEFS) --plan $(SPARE_PLAN) --placed
endif

spare-views: $(SPARE_FLOW)/6_final.odb
	$(SPARE_MAKE) views

spare: spare-views

# The project's own checks of the spare layout, as for ECO 1.
spare-checks: $(SPARE_FLOW)/6_final.odb
	$(SPARE_MAKE) clock-report
	$(SPARE_MAKE) crossing-report CROSSING_SDC=$(FUNC_SDC)
	$(SPARE_MAKE) check-skew-tolerance
	@status=0; for step in $(ECO1_OWN); do \
	  echo "=== spare $$step"; \
	  $(SPARE_MAKE) $$step || { echo "=== spare $$step failed"; status=1; }; \
	done; exit $$status

spare-signoff: spare
	signoff run $(SPARE_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)_spare

# The picture of the islands over the layout in the run record.
spare-picture: $(SPARE_FLOW)/6_final.odb
	scripts/spare_picture --def $(SPARE_FLOW)/6_final.def --lef $(SPARE_LEFS) --plan $(SPARE_PLAN) --out runs/spare_islands.svg

# ECO 2
# ECO 2 applies its patches after ECO 1's to copies under build/eco2/src and changes the spare
# layout by metal alone. Its new logic comes from a synthesis of the patched RTL on the spare types,
# and flow/eco2.tcl gives each new gate the nearest free spare of its type.
ECO2 := $(BUILD)/eco2
ECO2_FLOW := $(ECO2)/flow
ECO2_CONFIG := signoff/$(DESIGN)_eco2.toml
ECO2_DESIGN_JSON := $(ECO2)/design.json
ECO2_PATCHES := eco/bench.patch eco/rtl.patch eco/rtl2.patch eco/bench2.patch
ECO2_SYNTH := $(ECO2)/synth/$(DESIGN).v
ECO2_SPARE_SYNTH := $(ECO2)/spare_types/synth/$(DESIGN).v
ECO2_FLOW_ENV = DESIGN=$(DESIGN) NETLIST=$(ECO2_SYNTH) SDC=$(ECO1_FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) BUILD=$(ECO2_FLOW)

ECO2_MAKE = $(MAKE) --no-print-directory FLOW=$(ECO2_FLOW) STAMPS=$(ECO2)/stamps FUNC_SDC=$(ECO1_FUNC_SDC) \
  DESIGN_JSON=$(ECO2_DESIGN_JSON) CHECK_DIR=$(ECO2)/own FINAL_DB=$(ECO2_FLOW)/6_final.odb \
  SCAN_CHAINS=$(FLOW)/scan_chains.txt SCAN_SPARES='spare_*' SIGNOFF_REPORT=$(BUILD)/signoff/$(DESIGN)_eco2/report.json \
  -o $(ECO2_FLOW)/6_final.odb

.PHONY: eco2 eco2-sources eco2-synth eco2-spare-synth spare-demand eco2-sim eco2-bench eco2-views eco2-checks eco2-signoff eco2-docs

$(STAMPS)/eco2_sources: FORCE
	@scripts/stamp $@ scripts/eco_sources $(DESIGN_JSON) $(RTL) $(BENCH) $(ECO2_PATCHES)

$(ECO2_DESIGN_JSON): $(STAMPS)/eco2_sources
	scripts/eco_sources --design $(DESIGN_JSON) --patches $(ECO2_PATCHES) --out $(ECO2)/src --json $@

eco2-sources: $(ECO2_DESIGN_JSON)

eco2-synth: $(ECO2_DESIGN_JSON)
	$(MAKE) --no-print-directory synth BUILD=$(ECO2) DESIGN_JSON=$(ECO2_DESIGN_JSON)

eco2-spare-synth: $(ECO2_DESIGN_JSON)
	$(MAKE) --no-print-directory synth BUILD=$(ECO2)/spare_types DESIGN_JSON=$(ECO2_DESIGN_JSON) SYNTH_SPARE_TYPES="$(SPARE_TYPES)"

eco2-sim: $(ECO2_DESIGN_JSON) $(BUILD)/sim/cells_lvt.v
	$(MAKE) --no-print-directory sim DESIGN_JSON=$(ECO2_DESIGN_JSON)

eco2-bench: $(ECO2_DESIGN_JSON)
	signoff run $(ECO2_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_eco2_bench

# The demand that sizes the islands near the counters: ECO 2's patch against release 1.1's final
# netlist, counted by type, with the same refusal of start nets of another support as the ECO stage.
# The file is committed, and the plan reads it.
$(ECO2)/demand/start.v: $(ECO1_FLOW)/6_final.odb
	mkdir -p $(@D)
	IN_DB=$(ECO1_FLOW)/6_final.odb OUT_VERILOG=$@ $(call pnr_run,scripts/write_netlist.tcl,$(@D)/start_netlist.log)

spare-demand: eco2-spare-synth $(ECO2)/demand/start.v
	scripts/eco_patch --start $(ECO2)/demand/start.v --new $(ECO2_SPARE_SYNTH) --liberty $(LIBS_SS) \
	  --inserted-ports 'scan_out*' --same-support --prefix eco2 --patch $(ECO2)/demand/patch.txt \
	  --report $(ECO2)/demand/patch_report.txt
	{ echo "# Generated by make spare-demand: ECO 2's new cells by type, from its synthesis on the spare types; do not edit."; \
	  sed -n 's/^cell [^ ]* \([A-Za-z0-9]*\)_ASAP7_75t_.*/\1/p' $(ECO2)/demand/patch.txt | sort | uniq -c | awk '{print $$2, $$1}'; \
	} > $(SPARE_DEMAND)

# As for the spare stage, the ECO stage keeps the router's thread count of its records.
ECO2_THREADS := 4
$(ECO2_FLOW)/5_eco2.odb: override THREADS := $(ECO2_THREADS)

$(STAMPS)/eco2: FORCE eco2-spare-synth $(ECO1_FUNC_SDC) $(SPARE_FLOW)/6_final.odb
	@scripts/stamp $@ $(FLOW_DIR)/eco2.tcl scripts/eco_patch scripts/write_netlist.tcl $(FLOW_FILES) $(TIMED_FILES) \
	  $(ECO2_SPARE_SYNTH) $(ECO1_FUNC_SDC) $(SPARE_FLOW)/6_final.odb

$(ECO2_FLOW)/5_eco2.odb: $(STAMPS)/eco2
	mkdir -p $(ECO2_FLOW)/logs
	rm -f $@ $(ECO2_FLOW)/5_eco2.def
	IN_DB=$(SPARE_FLOW)/6_final.odb OUT_VERILOG=$(ECO2_FLOW)/start.v \
	  $(call pnr_run,scripts/write_netlist.tcl,$(ECO2_FLOW)/logs/start_netlist.log)
	scripts/eco_patch --start $(ECO2_FLOW)/start.v --new $(ECO2_SPARE_SYNTH) --liberty $(LIBS_SS) \
	  --inserted-ports 'scan_out*' --spare 'spare_*' --same-support --prefix eco2 --patch $(ECO2_FLOW)/patch.txt \
	  --report $(ECO2_FLOW)/patch_report.txt
	$(ECO2_FLOW_ENV) IN_DB=$(SPARE_FLOW)/6_final.odb OUT_DB=$@ OUT_DEF=$(ECO2_FLOW)/5_eco2.def PATCH=$(ECO2_FLOW)/patch.txt \
	  $(call pnr_run,$(FLOW_DIR)/eco2.tcl,$(ECO2_FLOW)/logs/5_eco2.log)

# The ECO changes no cell, so the final stage finds every row filled and only streams the GDS.
ifneq ($(FLOW),$(ECO2_FLOW))
$(STAMPS)/eco2_final: FORCE $(ECO2_FLOW)/5_eco2.odb
	@scripts/stamp $@ $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/stream_gds.py $(FLOW_DIR)/config.tcl $(ECO2_FLOW)/5_eco2.odb

$(ECO2_FLOW)/6_final.odb: $(STAMPS)/eco2_final
	rm -f $@ $(ECO2_FLOW)/6_final.def
	$(ECO2_FLOW_ENV) IN_DB=$(ECO2_FLOW)/5_eco2.odb OUT_DB=$@ OUT_DEF=$(ECO2_FLOW)/6_final.def \
	  OUT_GDS=$(ECO2_FLOW)/6_final.gds $(call pnr_run,$(FLOW_DIR)/finish.tcl,$(ECO2_FLOW)/logs/6_final.log)
endif

eco2-views: $(ECO2_FLOW)/6_final.odb
	$(ECO2_MAKE) views

eco2: eco2-views

eco2-checks: $(ECO2_FLOW)/6_final.odb
	$(ECO2_MAKE) clock-report
	$(ECO2_MAKE) crossing-report CROSSING_SDC=$(FUNC_SDC)
	$(ECO2_MAKE) check-skew-tolerance
	$(ECO2_MAKE) output-credit
	@status=0; for step in $(ECO1_OWN); do \
	  echo "=== eco2 $$step"; \
	  $(ECO2_MAKE) $$step || { echo "=== eco2 $$step failed"; status=1; }; \
	done; exit $$status

eco2-signoff: eco2 eco2-synth
	signoff run $(ECO2_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)_eco2

# The picture of the changed region in the ECO's record, with the spares that it used marked.
eco2-picture: $(ECO2_FLOW)/6_final.odb
	scripts/eco_picture --def $(ECO2_FLOW)/6_final.def --summary $(ECO2_FLOW)/eco2_summary.txt --keyword used \
	  --logic-prefix spare_ --logic-label "spares that ECO 2 uses for s_axil_rdata[3], [8] and [9]" \
	  --out runs/eco2_region.svg --scale 5 --lef $(SPARE_LEFS)

# The documents of release 1.3 come from ECO 2's layout, its checks and its whole sign-off.
eco2-docs: $(ECO2_FLOW)/6_final.odb
	$(ECO2_MAKE) integration-doc bus-plan-doc layout-picture layout-overview

eco2-layout-overview: $(ECO2_FLOW)/6_final.odb
	$(ECO2_MAKE) layout-overview

# ECO 3
# ECO 3 applies its patches after ECO 2's and changes ECO 2's layout by metal alone. Its patch
# lines are written by hand in eco/eco3_lines.txt against ECO 2's routed netlist, since the
# block start's conditions are rare on random patterns, and scripts/eco_patch builds the new
# terms of the kept nets from start nets and checks the start nets that the lines name.
ECO3 := $(BUILD)/eco3
ECO3_FLOW := $(ECO3)/flow
ECO3_CONFIG := signoff/$(DESIGN)_eco3.toml
ECO3_DESIGN_JSON := $(ECO3)/design.json
ECO3_PATCHES := $(ECO2_PATCHES) eco/rtl3.patch eco/bench3.patch
ECO3_SYNTH := $(ECO3)/synth/$(DESIGN).v
ECO3_SPARE_SYNTH := $(ECO3)/spare_types/synth/$(DESIGN).v
ECO3_LINES := eco/eco3_lines.txt
ECO3_FLOW_ENV = DESIGN=$(DESIGN) NETLIST=$(ECO3_SYNTH) SDC=$(ECO1_FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) BUILD=$(ECO3_FLOW)

ECO3_MAKE = $(MAKE) --no-print-directory FLOW=$(ECO3_FLOW) STAMPS=$(ECO3)/stamps FUNC_SDC=$(ECO1_FUNC_SDC) \
  DESIGN_JSON=$(ECO3_DESIGN_JSON) CHECK_DIR=$(ECO3)/own FINAL_DB=$(ECO3_FLOW)/6_final.odb \
  SCAN_CHAINS=$(FLOW)/scan_chains.txt SCAN_SPARES='spare_*' SIGNOFF_REPORT=$(BUILD)/signoff/$(DESIGN)_eco3/report.json \
  -o $(ECO3_FLOW)/6_final.odb

.PHONY: eco3 eco3-sources eco3-synth eco3-spare-synth eco3-sim eco3-bench eco3-patch eco3-global eco3-views eco3-checks eco3-equiv \
  eco3-signoff eco3-picture eco3-docs eco3-layout-overview

$(STAMPS)/eco3_sources: FORCE
	@scripts/stamp $@ scripts/eco_sources $(DESIGN_JSON) $(RTL) $(BENCH) $(ECO3_PATCHES)

$(ECO3_DESIGN_JSON): $(STAMPS)/eco3_sources
	scripts/eco_sources --design $(DESIGN_JSON) --patches $(ECO3_PATCHES) --out $(ECO3)/src --json $@

eco3-sources: $(ECO3_DESIGN_JSON)

eco3-synth: $(ECO3_DESIGN_JSON)
	$(MAKE) --no-print-directory synth BUILD=$(ECO3) DESIGN_JSON=$(ECO3_DESIGN_JSON)

eco3-spare-synth: $(ECO3_DESIGN_JSON)
	$(MAKE) --no-print-directory synth BUILD=$(ECO3)/spare_types DESIGN_JSON=$(ECO3_DESIGN_JSON) SYNTH_SPARE_TYPES="$(SPARE_TYPES)"

eco3-sim: $(ECO3_DESIGN_JSON) $(BUILD)/sim/cells_lvt.v
	$(MAKE) --no-print-directory sim DESIGN_JSON=$(ECO3_DESIGN_JSON)

eco3-bench: $(ECO3_DESIGN_JSON)
	signoff run $(ECO3_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_eco3_bench

# The patch is taken against ECO 2's routed netlist, with the spares left out.
ECO3_THREADS := 4
$(ECO3_FLOW)/5_eco3.odb: override THREADS := $(ECO3_THREADS)

$(STAMPS)/eco3_patch: FORCE eco3-spare-synth $(ECO2_FLOW)/6_final.odb
	@scripts/stamp $@ scripts/eco_patch scripts/write_netlist.tcl $(ECO3_LINES) $(ECO3_SPARE_SYNTH) $(ECO2_FLOW)/6_final.odb

$(ECO3)/patch/patch.txt: $(STAMPS)/eco3_patch
	mkdir -p $(@D)
	IN_DB=$(ECO2_FLOW)/6_final.odb OUT_VERILOG=$(@D)/start.v \
	  $(call pnr_run,scripts/write_netlist.tcl,$(@D)/start_netlist.log)
	scripts/eco_patch --start $(@D)/start.v --new $(ECO3_SPARE_SYNTH) --liberty $(LIBS_SS) \
	  --inserted-ports 'scan_out*' --spare 'spare_*' --same-support --prefix eco3 --lines $(ECO3_LINES) \
	  --patch $@.new --report $(@D)/patch_report.txt
	mv $@.new $@

eco3-patch: $(ECO3)/patch/patch.txt

$(STAMPS)/eco3: FORCE $(ECO3)/patch/patch.txt eco3-synth $(ECO1_FUNC_SDC)
	@scripts/stamp $@ $(FLOW_DIR)/eco3.tcl $(FLOW_FILES) $(TIMED_FILES) $(ECO3)/patch/patch.txt $(ECO1_FUNC_SDC) \
	  $(ECO2_FLOW)/6_final.odb

$(ECO3_FLOW)/5_eco3.odb: $(STAMPS)/eco3
	mkdir -p $(ECO3_FLOW)/logs
	rm -f $@ $(ECO3_FLOW)/5_eco3.def
	$(ECO3_FLOW_ENV) IN_DB=$(ECO2_FLOW)/6_final.odb OUT_DB=$@ OUT_DEF=$(ECO3_FLOW)/5_eco3.def PATCH=$(ECO3)/patch/patch.txt \
	  $(call pnr_run,$(FLOW_DIR)/eco3.tcl,$(ECO3_FLOW)/logs/5_eco3.log)

# The stage up to global route alone, with the changed paths' timing in global/eco3_global.txt.
eco3-global: $(ECO3)/patch/patch.txt eco3-synth $(ECO1_FUNC_SDC)
	mkdir -p $(ECO3)/global/logs
	DESIGN=$(DESIGN) NETLIST=$(ECO3_SYNTH) SDC=$(ECO1_FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) BUILD=$(ECO3)/global ECO_STOP=global \
	  IN_DB=$(ECO2_FLOW)/6_final.odb OUT_DB=$(ECO3)/global/5_eco3.odb OUT_DEF=$(ECO3)/global/5_eco3.def \
	  PATCH=$(ECO3)/patch/patch.txt THREADS=$(ECO3_THREADS) $(call pnr_run,$(FLOW_DIR)/eco3.tcl,$(ECO3)/global/logs/5_eco3.log)
	cat $(ECO3)/global/eco3_global.txt

ifneq ($(FLOW),$(ECO3_FLOW))
$(STAMPS)/eco3_final: FORCE $(ECO3_FLOW)/5_eco3.odb
	@scripts/stamp $@ $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/stream_gds.py $(FLOW_DIR)/config.tcl $(ECO3_FLOW)/5_eco3.odb

$(ECO3_FLOW)/6_final.odb: $(STAMPS)/eco3_final
	rm -f $@ $(ECO3_FLOW)/6_final.def
	$(ECO3_FLOW_ENV) IN_DB=$(ECO3_FLOW)/5_eco3.odb OUT_DB=$@ OUT_DEF=$(ECO3_FLOW)/6_final.def \
	  OUT_GDS=$(ECO3_FLOW)/6_final.gds $(call pnr_run,$(FLOW_DIR)/finish.tcl,$(ECO3_FLOW)/logs/6_final.log)
endif

eco3-views: $(ECO3_FLOW)/6_final.odb
	$(ECO3_MAKE) views

eco3: eco3-views

# Sign-off's equivalence check leaves the sector guard's CRC registers undecided on ECO 3 (see
# signoff/pending), so the paired proof of the final netlist against the resynthesized RTL stands in.
eco3-equiv: $(ECO3_FLOW)/6_final.odb eco3-synth
	$(ECO3_MAKE) final-netlist
	$(call equiv_run,$(ECO3)/own/equiv,$(ECO3)/own/final/$(DESIGN).v,$(ECO3)/synth)

eco3-checks: $(ECO3_FLOW)/6_final.odb
	$(MAKE) --no-print-directory eco3-equiv
	$(ECO3_MAKE) clock-report
	$(ECO3_MAKE) crossing-report CROSSING_SDC=$(FUNC_SDC)
	$(ECO3_MAKE) check-skew-tolerance
	$(ECO3_MAKE) output-credit
	@status=0; for step in $(ECO1_OWN); do \
	  echo "=== eco3 $$step"; \
	  $(ECO3_MAKE) $$step || { echo "=== eco3 $$step failed"; status=1; }; \
	done; exit $$status

eco3-signoff: eco3 eco3-synth
	signoff run $(ECO3_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)_eco3

# The picture of the changed region in the ECO's record, with the spares that it used marked.
eco3-picture: $(ECO3_FLOW)/6_final.odb
	scripts/eco_picture --def $(ECO3_FLOW)/6_final.def --summary $(ECO3_FLOW)/eco3_summary.txt --keyword used \
	  --logic-prefix spare_ --logic-label "spares that ECO 3 uses" \
	  --out runs/eco3_region.svg --scale 5 --lef $(SPARE_LEFS)

# The documents of release 1.4 come from ECO 3's layout, its checks and its whole sign-off.
eco3-docs: $(ECO3_FLOW)/6_final.odb
	$(ECO3_MAKE) integration-doc bus-plan-doc layout-picture layout-overview

eco3-layout-overview: $(ECO3_FLOW)/6_final.odb
	$(ECO3_MAKE) layout-overview

# ECO 4
# ECO 4 applies its patches after ECO 3's and changes ECO 3's layout by metal alone. Its patch
# lines are written by hand in eco/eco4_lines.txt against ECO 3's routed netlist, since the
# new terms of the CORE_RESET bit rewire start cells to nets that already exist, and
# scripts/eco_patch checks the result against the new synthesis.
ECO4 := $(BUILD)/eco4
ECO4_FLOW := $(ECO4)/flow
ECO4_CONFIG := signoff/$(DESIGN)_eco4.toml
ECO4_DESIGN_JSON := $(ECO4)/design.json
ECO4_PATCHES := $(ECO3_PATCHES) eco/rtl4.patch eco/bench4.patch
ECO4_SYNTH := $(ECO4)/synth/$(DESIGN).v
ECO4_SPARE_SYNTH := $(ECO4)/spare_types/synth/$(DESIGN).v
ECO4_LINES := eco/eco4_lines.txt
ECO4_FLOW_ENV = DESIGN=$(DESIGN) NETLIST=$(ECO4_SYNTH) SDC=$(ECO1_FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) BUILD=$(ECO4_FLOW)

ECO4_MAKE = $(MAKE) --no-print-directory FLOW=$(ECO4_FLOW) STAMPS=$(ECO4)/stamps FUNC_SDC=$(ECO1_FUNC_SDC) \
  DESIGN_JSON=$(ECO4_DESIGN_JSON) CHECK_DIR=$(ECO4)/own FINAL_DB=$(ECO4_FLOW)/6_final.odb \
  SCAN_CHAINS=$(FLOW)/scan_chains.txt SCAN_SPARES='spare_*' SIGNOFF_REPORT=$(BUILD)/signoff/$(DESIGN)_eco4/report.json \
  -o $(ECO4_FLOW)/6_final.odb

.PHONY: eco4 eco4-sources eco4-synth eco4-spare-synth eco4-sim eco4-bench eco4-patch eco4-global eco4-views eco4-checks eco4-equiv \
  eco4-signoff eco4-picture eco4-docs eco4-layout-overview

$(STAMPS)/eco4_sources: FORCE
	@scripts/stamp $@ scripts/eco_sources $(DESIGN_JSON) $(RTL) $(BENCH) $(ECO4_PATCHES)

$(ECO4_DESIGN_JSON): $(STAMPS)/eco4_sources
	scripts/eco_sources --design $(DESIGN_JSON) --patches $(ECO4_PATCHES) --out $(ECO4)/src --json $@

eco4-sources: $(ECO4_DESIGN_JSON)

eco4-synth: $(ECO4_DESIGN_JSON)
	$(MAKE) --no-print-directory synth BUILD=$(ECO4) DESIGN_JSON=$(ECO4_DESIGN_JSON)

eco4-spare-synth: $(ECO4_DESIGN_JSON)
	$(MAKE) --no-print-directory synth BUILD=$(ECO4)/spare_types DESIGN_JSON=$(ECO4_DESIGN_JSON) SYNTH_SPARE_TYPES="$(SPARE_TYPES)"

eco4-sim: $(ECO4_DESIGN_JSON) $(BUILD)/sim/cells_lvt.v
	$(MAKE) --no-print-directory sim DESIGN_JSON=$(ECO4_DESIGN_JSON)

eco4-bench: $(ECO4_DESIGN_JSON)
	signoff run $(ECO4_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_eco4_bench

# Runs at the other legal sizes. The sized bench top gives the packer the bench's NUM_STREAMS
# through a configuration, which the sign-off's simulator cannot elaborate, so these runs stand
# beside the sign-off bench. Each size runs the appends behind a close, the latency run and the two
# throughput runs; the throughput limits hold at every size.
ECO4_SIZES := 32 48
ECO4_SIZE_TESTS := latency_banks latency workload small_blocks
ECO4_SIZE_LOGS := $(ECO4)/sizes

.PHONY: eco4-sizes
eco4-sizes: $(ECO4_DESIGN_JSON) $(BUILD)/sim/cells_lvt.v
	@mkdir -p $(ECO4_SIZE_LOGS); pids=""; \
	for streams in $(ECO4_SIZES); do for test in $(ECO4_SIZE_TESTS); do \
	  $(MAKE) --no-print-directory sim DESIGN_JSON=$(ECO4_DESIGN_JSON) TEST=$$test THREADS=1 BENCH_TOP=cbp_packer_tb_sized \
	    PLUSARGS="$(ECO4)/src/tb/cbp_packer_tb_sized.sv $(call sim_top_parameter,NUM_STREAMS=$$streams)" \
	    SIM_LOG=$(ECO4_SIZE_LOGS)/$${test}_$$streams.log > $(ECO4_SIZE_LOGS)/$${test}_$$streams.make.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; done; \
	status=0; set -- $$pids; \
	for streams in $(ECO4_SIZES); do for test in $(ECO4_SIZE_TESTS); do \
	  if wait $$1; then result=passed; else result=failed; status=1; fi; shift; \
	  printf '%s streams %-14s %-6s %s\n' $$streams $$test $$result \
	    "$$(grep -E '^FIGURE|^ERROR|worst guard' $(ECO4_SIZE_LOGS)/$${test}_$$streams.log | head -5 | tr '\n' ' ')"; \
	done; done; exit $$status

# The patch is taken against ECO 3's routed netlist, with the spares left out.
ECO4_THREADS := 4
$(ECO4_FLOW)/5_eco4.odb: override THREADS := $(ECO4_THREADS)

$(STAMPS)/eco4_patch: FORCE eco4-spare-synth $(ECO3_FLOW)/6_final.odb
	@scripts/stamp $@ scripts/eco_patch scripts/write_netlist.tcl $(ECO4_LINES) $(ECO4_SPARE_SYNTH) $(ECO3_FLOW)/6_final.odb

$(ECO4)/patch/patch.txt: $(STAMPS)/eco4_patch
	mkdir -p $(@D)
	IN_DB=$(ECO3_FLOW)/6_final.odb OUT_VERILOG=$(@D)/start.v \
	  $(call pnr_run,scripts/write_netlist.tcl,$(@D)/start_netlist.log)
	scripts/eco_patch --start $(@D)/start.v --new $(ECO4_SPARE_SYNTH) --liberty $(LIBS_SS) \
	  --inserted-ports 'scan_out*' --spare 'spare_*' --same-support --prefix eco4 --lines $(ECO4_LINES) \
	  --patch $@.new --report $(@D)/patch_report.txt
	mv $@.new $@

eco4-patch: $(ECO4)/patch/patch.txt

$(STAMPS)/eco4: FORCE $(ECO4)/patch/patch.txt eco4-synth $(ECO1_FUNC_SDC)
	@scripts/stamp $@ $(FLOW_DIR)/eco4.tcl $(FLOW_FILES) $(TIMED_FILES) $(ECO4)/patch/patch.txt $(ECO1_FUNC_SDC) \
	  $(ECO3_FLOW)/6_final.odb

$(ECO4_FLOW)/5_eco4.odb: $(STAMPS)/eco4
	mkdir -p $(ECO4_FLOW)/logs
	rm -f $@ $(ECO4_FLOW)/5_eco4.def
	$(ECO4_FLOW_ENV) IN_DB=$(ECO3_FLOW)/6_final.odb OUT_DB=$@ OUT_DEF=$(ECO4_FLOW)/5_eco4.def PATCH=$(ECO4)/patch/patch.txt \
	  $(call pnr_run,$(FLOW_DIR)/eco4.tcl,$(ECO4_FLOW)/logs/5_eco4.log)

# The stage up to global route alone, with the changed paths' timing in global/eco4_global.txt.
eco4-global: $(ECO4)/patch/patch.txt eco4-synth $(ECO1_FUNC_SDC)
	mkdir -p $(ECO4)/global/logs
	DESIGN=$(DESIGN) NETLIST=$(ECO4_SYNTH) SDC=$(ECO1_FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) BUILD=$(ECO4)/global ECO_STOP=global \
	  IN_DB=$(ECO3_FLOW)/6_final.odb OUT_DB=$(ECO4)/global/5_eco4.odb OUT_DEF=$(ECO4)/global/5_eco4.def \
	  PATCH=$(ECO4)/patch/patch.txt THREADS=$(ECO4_THREADS) $(call pnr_run,$(FLOW_DIR)/eco4.tcl,$(ECO4)/global/logs/5_eco4.log)
	cat $(ECO4)/global/eco4_global.txt

ifneq ($(FLOW),$(ECO4_FLOW))
$(STAMPS)/eco4_final: FORCE $(ECO4_FLOW)/5_eco4.odb
	@scripts/stamp $@ $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/stream_gds.py $(FLOW_DIR)/config.tcl $(ECO4_FLOW)/5_eco4.odb

$(ECO4_FLOW)/6_final.odb: $(STAMPS)/eco4_final
	rm -f $@ $(ECO4_FLOW)/6_final.def
	$(ECO4_FLOW_ENV) IN_DB=$(ECO4_FLOW)/5_eco4.odb OUT_DB=$@ OUT_DEF=$(ECO4_FLOW)/6_final.def \
	  OUT_GDS=$(ECO4_FLOW)/6_final.gds $(call pnr_run,$(FLOW_DIR)/finish.tcl,$(ECO4_FLOW)/logs/6_final.log)
endif

eco4-views: $(ECO4_FLOW)/6_final.odb
	$(ECO4_MAKE) views

eco4: eco4-views

# Sign-off's equivalence check leaves the sector guard's CRC registers undecided on ECO 4 (see
# signoff/pending), so the paired proof of the final netlist against the resynthesized RTL stands in.
eco4-equiv: $(ECO4_FLOW)/6_final.odb eco4-synth
	$(ECO4_MAKE) final-netlist
	$(call equiv_run,$(ECO4)/own/equiv,$(ECO4)/own/final/$(DESIGN).v,$(ECO4)/synth)

eco4-checks: $(ECO4_FLOW)/6_final.odb
	$(MAKE) --no-print-directory eco4-equiv
	$(ECO4_MAKE) clock-report
	$(ECO4_MAKE) crossing-report CROSSING_SDC=$(FUNC_SDC)
	$(ECO4_MAKE) check-skew-tolerance
	$(ECO4_MAKE) output-credit
	@status=0; for step in $(ECO1_OWN); do \
	  echo "=== eco4 $$step"; \
	  $(ECO4_MAKE) $$step || { echo "=== eco4 $$step failed"; status=1; }; \
	done; exit $$status

eco4-signoff: eco4 eco4-synth
	signoff run $(ECO4_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)_eco4

# The picture of the changed region in the ECO's record, with the spares that it used marked.
eco4-picture: $(ECO4_FLOW)/6_final.odb
	scripts/eco_picture --def $(ECO4_FLOW)/6_final.def --summary $(ECO4_FLOW)/eco4_summary.txt --keyword used \
	  --logic-prefix spare_ --logic-label "spares that ECO 4 uses" \
	  --out runs/eco4_region.svg --scale 5 --lef $(SPARE_LEFS)

# The documents of release 1.5 come from ECO 4's layout, its checks and its whole sign-off.
eco4-docs: $(ECO4_FLOW)/6_final.odb
	$(ECO4_MAKE) integration-doc bus-plan-doc layout-picture layout-overview

eco4-layout-overview: $(ECO4_FLOW)/6_final.odb
	$(ECO4_MAKE) layout-overview

# FORMAL
# Each target builds its mutated copy from rtl/ and runs its sby tasks one at a time on one thread.
# A task passes only when its status file names the expected status, so a task that ends UNKNOWN or
# ERROR, or that the timeout stops, fails the target.
FORMAL := $(BUILD)/formal
FORMAL_TIMEOUT ?= 1800

# $(1) work folder, $(2) sby file in $(1)/src, $(3) task:status pairs
formal_tasks = for pair in $(3); do \
    task=$${pair%%:*}; want=$${pair\#\#*:}; \
    rm -rf $(1)/$$task; start=$$(date +%s); \
    (cd $(1)/src && timeout $(FORMAL_TIMEOUT) sby -j 1 -d ../$$task $(2) $$task) > $(1)/$$task.log 2>&1 || true; \
    got=$$(cut -d' ' -f1 $(1)/$$task/status 2>/dev/null || true); \
    echo "$(notdir $(1)) $$task: $${got:-none} (expected $$want) $$(( $$(date +%s) - start )) s"; \
    [ "$$got" = "$$want" ] || { tail -5 $(1)/$$task.log; exit 1; }; \
  done

FORMAL_TARGETS := formal-scheduler-1 formal-scheduler-25 formal-scheduler-34 formal-trailer-2 formal-trailer-29 formal-lane-19

.PHONY: formal $(FORMAL_TARGETS)
formal: $(FORMAL_TARGETS)

# Scheduler
# The pdr and prove tasks of scheduler.sby compare the whole miter and stay undecided, so they are
# run by hand only. For 34 the cover shows that the case bounded by gap_bmc is reachable.
SCHEDULER_TASKS_1 := free:FAIL leftover:PASS leftover_free:FAIL
SCHEDULER_TASKS_25 := free:FAIL env:FAIL
SCHEDULER_TASKS_34 := gap_bmc:PASS gap_cover:PASS

formal-scheduler-1 formal-scheduler-25 formal-scheduler-34: formal-scheduler-%:
	rm -rf $(FORMAL)/scheduler-$* && mkdir -p $(FORMAL)/scheduler-$*/src
	cp rtl/cbp_pkg.sv formal/scheduler/clock_gate_model.sv formal/scheduler/miter.sv \
	  formal/scheduler/scheduler_env_check.sv formal/scheduler/scheduler.sby $(FORMAL)/scheduler-$*/src/
	sed -f formal/scheduler/gates.sed -f formal/scheduler/left_start.sed rtl/cbp_scheduler.sv \
	  > $(FORMAL)/scheduler-$*/src/cbp_scheduler.sv
	patch -s -o - rtl/cbp_scheduler.sv formal/scheduler/mutant_$*.patch > $(FORMAL)/scheduler-$*/src/mutated.sv
	sed -f formal/scheduler/gates.sed -f formal/scheduler/left_start.sed \
	  -e 's/^module cbp_scheduler #/module cbp_scheduler_mutant #/' \
	  $(FORMAL)/scheduler-$*/src/mutated.sv > $(FORMAL)/scheduler-$*/src/cbp_scheduler_mutant.sv
	grep -q '^module cbp_scheduler_mutant #' $(FORMAL)/scheduler-$*/src/cbp_scheduler_mutant.sv
	$(call formal_tasks,$(FORMAL)/scheduler-$*,scheduler.sby,$(SCHEDULER_TASKS_$*))

# Trailer builder
# The memories start at zero in both copies, as in the sign-off's start state. The pdr tasks on the
# outputs (pdr_2_env_few, pdr_29_env_few) and prove_29_env stay undecided and are run by hand only.
TRAILER_TASKS_2 := bmc_2_few:FAIL pdr_2_queue:PASS
TRAILER_TASKS_29 := bmc_29:FAIL bmc_29_env_few:PASS

formal-trailer-2 formal-trailer-29: formal-trailer-%:
	rm -rf $(FORMAL)/trailer-$* && mkdir -p $(FORMAL)/trailer-$*/src/src
	cp rtl/cbp_clock_gate.sv rtl/cbp_sram_64x256.sv rtl/cbp_sram_64x28.sv rtl/cbp_trailer_builder.sv \
	  $(FORMAL)/trailer-$*/src/src/
	for ram in fakeram7_64x256 fakeram7_64x28; do \
	  sed 's/\$$urandom/32'"'"'d0/' rtl/models/$$ram.sv > $(FORMAL)/trailer-$*/src/src/$$ram.sv; \
	  ! grep -q urandom $(FORMAL)/trailer-$*/src/src/$$ram.sv; done
	for number in 2 29; do \
	  patch -s -o - rtl/cbp_trailer_builder.sv formal/trailer_builder/mutant_$$number.patch \
	    > $(FORMAL)/trailer-$*/src/src/mutant_$$number.sv; done
	cp formal/trailer_builder/trailer_builder.sby formal/trailer_builder/icg_model.v \
	  formal/trailer_builder/trailer_builder_miter.sv $(FORMAL)/trailer-$*/src/
	$(call formal_tasks,$(FORMAL)/trailer-$*,trailer_builder.sby,$(TRAILER_TASKS_$*))

# Readout lane
# The three tasks are covers, so PASS means that the outputs were seen to differ. The prove task
# has never been run.
LANE_TASKS_19 := free:PASS environment:PASS pacing:PASS

formal-lane-19:
	rm -rf $(FORMAL)/lane-19 && mkdir -p $(FORMAL)/lane-19/src/mutant/rtl
	cp rtl/cbp_readout_lane.sv $(FORMAL)/lane-19/src/mutant/rtl/
	patch -s -p1 -d $(FORMAL)/lane-19/src/mutant < formal/readout_lane/mutant_19.patch
	sed 's/^module cbp_readout_lane /module cbp_readout_lane_mutant /' $(FORMAL)/lane-19/src/mutant/rtl/cbp_readout_lane.sv \
	  > $(FORMAL)/lane-19/src/cbp_readout_lane_mutant.sv
	grep -q '^module cbp_readout_lane_mutant ' $(FORMAL)/lane-19/src/cbp_readout_lane_mutant.sv
	cp rtl/cbp_pkg.sv rtl/cbp_clock_gate.sv rtl/cbp_readout_lane.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
	  formal/readout_lane/lane_19.sby formal/readout_lane/lane_miter.sv formal/readout_lane/lane_environment.svh \
	  formal/readout_lane/icg_stub.sv $(FORMAL)/lane-19/src/
	$(call formal_tasks,$(FORMAL)/lane-19,lane_19.sby,$(LANE_TASKS_19))

# Guard latency
# A model of the write path and the readout lane at 64 streams (formal/latency). On the release RTL
# the cover of X = 12 and of a third bank 0 use in a row are reached, a fourth is not, and
# never_run4_pdr proves that none can occur. On ECO 3's RTL the cover of the new hold is reached and
# fixed_deadline checks every row's deadline to the model's depth, which is a bounded result. The
# replays run the solver's three traces that broke a deadline on earlier forms of the fix: all must
# meet their deadlines on ECO 3's RTL, and the two drop traces must fail on the release RTL.
FORMAL_LATENCY := $(abspath $(FORMAL)/latency)
LATENCY_TASKS := x12 run3 run4 never_run4_pdr
LATENCY_FIXED_TASKS := fixed_hold fixed_deadline
LATENCY_TRACES := tests/cases/latency_traces

.PHONY: formal-latency formal-latency-fixed formal-latency-replay
formal-latency:
	status=0; for task in $(LATENCY_TASKS); do \
	  FORMAL_LATENCY_WORK=$(FORMAL_LATENCY) FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) formal/latency/run $$task || status=1; \
	done; exit $$status

formal-latency-fixed:
	status=0; for task in $(LATENCY_FIXED_TASKS); do \
	  FORMAL_LATENCY_WORK=$(FORMAL_LATENCY) FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) formal/latency/run $$task || status=1; \
	done; exit $$status

formal-latency-replay:
	for trace in gap drop drop_early; do \
	  FORMAL_LATENCY_WORK=$(FORMAL_LATENCY) formal/latency/replay $(LATENCY_TRACES)/$$trace.yw fixed || exit 1; \
	done
	for trace in drop drop_early; do \
	  if FORMAL_LATENCY_WORK=$(FORMAL_LATENCY) formal/latency/replay $(LATENCY_TRACES)/$$trace.yw release; then \
	    echo "the release RTL met the deadlines of $$trace"; exit 1; fi; \
	done

# Environment checks
# The input rules assumed by the proofs are bound into the release RTL and checked on every run of
# the bench. Only the checkers decide: the bench verdict is printed but does not count, because the
# bench can fail a run on its own. A run still fails when it exits nonzero or ends without a verdict.
ENV_CHECKS := $(BUILD)/env_checks
ENV_CHECK_FILES := formal/scheduler/scheduler_env_check.sv formal/trailer_builder/trailer_builder_env_check.sv \
  formal/readout_lane/readout_lane_env_check.sv formal/latency/latency_env_check.sv
ENV_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')

# checker lines of a log, warnings left out
env_check_lines = { grep -E 'env_check' $(1) | grep -vi 'warning' || true; }

.PHONY: env-checks env-checks-case
env-checks env-checks-case: override THREADS := 1

env-checks: $(BUILD)/sim/cells_lvt.v
	rm -rf $(ENV_CHECKS) && mkdir -p $(ENV_CHECKS)
	@failed=0; for run in $(ENV_RUNS); do \
	  plusargs="$${run//,/ }"; log=$(ENV_CHECKS)/$$(echo $$run | tr -d '+' | tr ',=' '__').log; \
	  status=0; $(call sim_run,$<,$(MODELS) $(RTL) $(BENCH) $(ENV_CHECK_FILES),$(BENCH_TOP),$$plusargs) > $$log 2>&1 || status=$$?; \
	  checks=$$($(call env_check_lines,$$log) | grep -c . || true); \
	  verdict=$$(grep -oE '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
	  echo "$$plusargs: $$checks checker lines, exit $$status, $${verdict:-no verdict}"; \
	  if [ $$checks -ne 0 ] || [ $$status -ne 0 ] || [ -z "$$verdict" ]; then \
	    $(call env_check_lines,$$log) | head -5; failed=1; fi; \
	done; exit $$failed

# Each checker's own testbench breaks one rule per case, and each case must print that rule's
# message. The clean cases must print none.
ENV_CASES := $(ENV_CHECKS)/cases
TRAILER_CASES := space:event_space kind:kind.3 pop:pop.without owed:two.trailers.owed slot_order:reads.slot.1 \
  spacing:right.after.a.slot.event idle:within.two.cycles.of.a.flush setup_beat:in.the.cycle.after.a.SETUP flush_setup:SETUP.right.after.a.flush odd_after_close:odd.slot close_pair:adjacent.cycles \
  setups:SETUPs.less flush:within.five.cycles setup_flush:right.after.a.SETUP slot_flush:events.just.before
LANE_CASES := token:without.a.write.token lead:before.the.lane.read.it
LATENCY_CASES := hold:L1 command:L2 withdraw:L2 space:L3 trailer:L4 sent:L5

# $(1) log, $(2) message pattern, empty for a clean case
env_case_check = lines=$$($(call env_check_lines,$(1))); \
  if [ -z "$(2)" ]; then [ -z "$$lines" ] || { echo "$$lines" | head -3; echo "clean case fired: $(1)"; false; }; \
  else echo "$$lines" | grep -q "$(2)" || { echo "$$lines" | head -3; echo "case did not fire: $(1)"; false; }; fi; \
  grep -qE '^(BENCH PASS|END OF FAULT RUN)' $(1) || { tail -3 $(1); echo "no end of run: $(1)"; false; }

env-checks-case: $(BUILD)/sim/cells_lvt.v
	rm -rf $(ENV_CASES) && mkdir -p $(ENV_CASES)
	$(call sim_run,,formal/scheduler/scheduler_env_check.sv formal/scheduler/env_check_fault_tb.sv,env_check_fault_tb,) \
	  > $(ENV_CASES)/scheduler.log 2>&1 || true
	$(call env_case_check,$(ENV_CASES)/scheduler.log,head_stream_hot.does.not.match)
	test "$$($(call env_check_lines,$(ENV_CASES)/scheduler.log) | grep -c 'head_stream_hot')" = 1

	$(call sim_run,,formal/trailer_builder/trailer_builder_env_check.sv formal/trailer_builder/trailer_builder_env_check_tb.sv,trailer_builder_env_check_tb,+violation=none) \
	  > $(ENV_CASES)/trailer_none.log 2>&1 || true
	$(call env_case_check,$(ENV_CASES)/trailer_none.log,)
	for pair in $(TRAILER_CASES); do \
	  case=$${pair%%:*}; log=$(ENV_CASES)/trailer_$$case.log; \
	  $(call sim_run,,formal/trailer_builder/trailer_builder_env_check.sv formal/trailer_builder/trailer_builder_env_check_tb.sv,trailer_builder_env_check_tb,+violation=$$case) \
	    > $$log 2>&1 || true; \
	  $(call env_case_check,$$log,$${pair##*:}); echo "trailer case $$case fired"; \
	done

	$(call sim_run,$<,rtl/cbp_pkg.sv rtl/cbp_clock_gate.sv rtl/cbp_readout_lane.sv formal/readout_lane/readout_lane_env_check.sv formal/readout_lane/check_fires_tb.sv,check_fires_tb,+clean) \
	  > $(ENV_CASES)/lane_clean.log 2>&1 || true
	$(call env_case_check,$(ENV_CASES)/lane_clean.log,)
	for pair in $(LANE_CASES); do \
	  case=$${pair%%:*}; log=$(ENV_CASES)/lane_$$case.log; \
	  $(call sim_run,$<,rtl/cbp_pkg.sv rtl/cbp_clock_gate.sv rtl/cbp_readout_lane.sv formal/readout_lane/readout_lane_env_check.sv formal/readout_lane/check_fires_tb.sv,check_fires_tb,+$$case) \
	    > $$log 2>&1 || true; \
	  $(call env_case_check,$$log,$${pair##*:}); echo "lane case $$case fired"; \
	done

	$(call sim_run,,formal/latency/latency_env_check.sv formal/latency/latency_env_check_tb.sv,latency_env_check_tb,+violation=none) \
	  > $(ENV_CASES)/latency_none.log 2>&1 || true
	$(call env_case_check,$(ENV_CASES)/latency_none.log,)
	for pair in $(LATENCY_CASES); do \
	  case=$${pair%%:*}; log=$(ENV_CASES)/latency_$$case.log; \
	  $(call sim_run,,formal/latency/latency_env_check.sv formal/latency/latency_env_check_tb.sv,latency_env_check_tb,+violation=$$case) \
	    > $$log 2>&1 || true; \
	  $(call env_case_check,$$log,latency.rule.$${pair##*:}); echo "latency case $$case fired"; \
	done
