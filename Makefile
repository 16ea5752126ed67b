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

.PHONY: all sim bench bench-ci synth check-cells floorplan place cts route final equiv early check-floorplan check-floorplan-case ci signoff \
  validate clean FORCE
all: place

# SIMULATION
# The platform ships RVT cell models only, so the LVT clock gate that the RTL instantiates takes a
# renamed copy made at run time.
$(BUILD)/sim/cells_lvt.v: $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')

sim: $(BUILD)/sim/cells_lvt.v
	$(call sim_run,$<,$(MODELS) $(RTL) $(BENCH),$(BENCH_TOP),+test=$(TEST) $(PLUSARGS))

bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_bench

bench-ci:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_ci

# SYNTHESIS
$(STAMPS)/synth: FORCE
	@scripts/stamp $@ $(RTL) $(FUNC_SDC) tools/synth.tcl -- $(LIBS_SS)

$(SYNTH)/$(DESIGN).v: $(STAMPS)/synth
	rm -rf $(SYNTH) && mkdir -p $(SYNTH)
	$(call synth_run,$(RTL),$(FUNC_SDC),$(SYNTH),$(SYNTH)/synth.log)
	scripts/cell_report $(SYNTH)/$(DESIGN).v | tee $(SYNTH)/cells.txt

synth: $(SYNTH)/$(DESIGN).v

check-cells: $(SYNTH)/$(DESIGN).v
	scripts/cell_report --check $<

# LAYOUT
# The layout is built against the functional constraints with scan_en left free, so the shift paths
# get their hold repair too. The sign-off modes hold scan_en by case analysis.
$(FLOW)/flow.sdc: $(FUNC_SDC)
	mkdir -p $(FLOW)
	grep -v '^set_case_analysis .* scan_en' $< > $@

FLOW_ENV = DESIGN=$(DESIGN) NETLIST=$(SYNTH)/$(DESIGN).v SDC=$(FLOW)/flow.sdc BUILD=$(FLOW)

# $(1) stage, $(2) script, $(3) stage read, $(4) more settings
# The stamp waits for the stage before it, so it hashes that stage's new database.
define flow_stage
$(STAMPS)/$(1): FORCE $(if $(3),$(FLOW)/$(3).odb,$(SYNTH)/$(DESIGN).v $(FLOW)/flow.sdc)
	@scripts/stamp $$@ $(FLOW_DIR)/$(2).tcl $(FLOW_DIR)/config.tcl $$(filter-out FORCE,$$^)

$(FLOW)/$(1).odb: $(STAMPS)/$(1)
	mkdir -p $(FLOW)/logs
	rm -f $(FLOW)/$(1).odb $(FLOW)/$(1).def
	$(FLOW_ENV) IN_DB=$(if $(3),$(FLOW)/$(3).odb) OUT_DB=$(FLOW)/$(1).odb OUT_DEF=$(FLOW)/$(1).def $(4) \
	  $$(call pnr_run,$(FLOW_DIR)/$(2).tcl,$(FLOW)/logs/$(1).log)
endef

$(eval $(call flow_stage,1_floorplan,floorplan,))
$(eval $(call flow_stage,1_scan_swap,scan_swap,1_floorplan))
$(eval $(call flow_stage,2_pdn,pdn,1_scan_swap))
$(eval $(call flow_stage,3_place,place,2_pdn))
$(eval $(call flow_stage,3_scan_stitch,scan_stitch,3_place))

# Chains are stitched by their own stage once its script exists, and the placed design is then that
# stage's output.
PLACED := $(if $(wildcard $(FLOW_DIR)/scan_stitch.tcl),3_scan_stitch,3_place)

# The timing repair on the routed design runs once its script exists.
ROUTED := $(if $(wildcard $(FLOW_DIR)/eco.tcl),5_eco,5_route)

$(eval $(call flow_stage,4_cts,cts,$(PLACED)))
$(eval $(call flow_stage,5_route,route,4_cts))
$(eval $(call flow_stage,5_eco,eco,5_route))
$(eval $(call flow_stage,6_final,finish,$(ROUTED),OUT_GDS=$(FLOW)/6_final.gds))

floorplan: $(FLOW)/1_floorplan.odb
place: $(FLOW)/$(PLACED).odb
cts: $(FLOW)/4_cts.odb
route: $(FLOW)/$(ROUTED).odb
final: $(FLOW)/6_final.odb

$(FLOW)/$(PLACED).v: $(FLOW)/$(PLACED).odb
	IN_DB=$< OUT_VERILOG=$@ $(call pnr_run,scripts/write_netlist.tcl,$(FLOW)/logs/$(PLACED)_netlist.log)

# CHECKS
equiv: $(FLOW)/$(PLACED).v
	$(call equiv_run,$(BUILD)/equiv,$<,$(SYNTH))

early: $(FLOW)/$(PLACED).odb
	signoff run $(CONFIG) -j $(THREADS) --early $(FLOW)/$(PLACED).def --out $(BUILD)/signoff_early

check-floorplan: $(FLOW)/$(PLACED).odb
	START_DEF=$(FLOW)/1_floorplan.def PLACED_DEF=$(FLOW)/$(PLACED).def SETTINGS=$(FLOW_DIR)/config.tcl \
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

CI_STEPS := bench-ci synth check-cells floorplan place check-floorplan check-floorplan-case equiv early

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

signoff: final
	signoff run $(CONFIG) -j $(THREADS)

clean:
	rm -rf $(BUILD)/stamps $(SYNTH) $(FLOW) $(BUILD)/equiv $(BUILD)/sim

FORCE:
