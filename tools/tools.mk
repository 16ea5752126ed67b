# TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# SYNTHESIS
# $(1) RTL files, $(2) SDC, $(3) output folder, $(4) log
synth_run = SYNTH_RTL="$(1)" SYNTH_SPARE_TYPES="$(SYNTH_SPARE_TYPES)" SYNTH_SDC=$(2) SYNTH_OUT=$(3) SYNTH_LIBS="$(LIBS_SS)" SYNTH_THREADS=$(THREADS) \
  $(SYNTH_TOOL) tools/synth.tcl > $(4) 2>&1 || { tail -20 $(4); false; }

# PLACE AND ROUTE
# $(1) script, $(2) log; the stage's settings come in the environment
# A stage that repairs hold on a routed database reads its tool options from the hook, and the
# route stage its setup repair options from SETUP_REPAIR_HOOK where a build sets it.
GRADE_SETUP_REPAIR_HOOK := tools/hooks/setup_repair.tcl
SETUP_REPAIR_HOOK ?=
pnr_run = HOLD_REPAIR_HOOK=tools/hooks/hold_repair.tcl SETUP_REPAIR_HOOK=$(SETUP_REPAIR_HOOK) $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
  || { tail -30 $(2); false; }; tools/pnr_log_check $(2)

# SIMULATION
# $(1) cell models, $(2) sources, $(3) top, $(4) plusargs
sim_run = $(SIM_TOOL) sim --threads $(THREADS) --top $(3) $(addprefix -v ,$(1)) $(2) $(4)

# $(1) NAME=VALUE, a parameter of the top
sim_top_parameter = -G$(1)

# NETLIST SIMULATION
# $(1) top, $(2) cell and macro models, $(3) sources, $(4) plusargs
# Cells run without their delays, in four states from X.
netlist_sim_run = $(SIM_TOOL) sim --threads $(THREADS) --timescale 1ns/1ps -nospecify --top $(1) \
  $(addprefix -v ,$(2)) $(3) $(4)

# EQUIVALENCE
# $(1) work folder, $(2) netlist, $(3) synthesis folder with its word-level reference and hints
equiv_run = EQUIV_LIBS="$(LIBS_SS)" EQUIV_THREADS=$(THREADS) tools/equiv $(1) $(2) $(3)

tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) --version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version
