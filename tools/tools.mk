# Tools of the frn flow and their options

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy
SIGNOFF := signoff
OPENROAD := openroad
STA_TOOL := sta
YOSYS := yosys
VERILATOR := verilator
SBY := sby

THREADS ?= 8

# synthesis: tools/synth.tcl OUT_DIR FILE_LIST SDC [NUM_LANES]
SYNTHESIZE = SYNTH_THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl
SYNTH_REFERENCE = $(SYNTH_TOOL) ref --top frn --threads $(THREADS)

# layout: one session a stage, a Tcl script of OpenROAD commands
LAYOUT = $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit
# procs of the flow that use the layout tool's own commands
LAYOUT_HOOKS := tools/layout_hooks.tcl

# equivalence
EQUIVALENCE = $(EQUIV_TOOL) --config
EQUIVALENCE_JOB := tools/eqcheck.yaml
# functional ECO: Yosys writes the layout's logic and the netlists side by side as one AIGER file,
# and ABC's fraig proves which of their nets are equal
ECO_PROVER = $(YOSYS)
ECO_SAT_SWEEP = yosys-abc

# $(call prove_equivalence,NETLIST,FOLDER[,RTL_FILES[,HINTS]]) proves NETLIST equal to the RTL, by
# default that of RTL_FILES with the synthesis stages of BUILD as hints.
# Where the reference has values that the RTL leaves open (a read past the end of an array, an
# undriven net), the job lets such an x take any value, and the log names those places. The tool
# refuses a path through a link, so it runs in the real folder.
define prove_equivalence
rm -rf $(2) && mkdir -p $(2)/in
$(SYNTH_REFERENCE) $(foreach f,$(or $(3),$(RTL_FILES)),$(abspath $(f))) $(if $(NUM_LANES),-G NUM_LANES=$(NUM_LANES)) \
	$(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port test_so --findings $(2)/findings.txt \
	-o $(2)/in/reference.v > $(2)/reference.log 2>&1
tclsh flow/drop_port.tcl $(1) test_so > $(2)/in/placed.v
cp -r $(or $(4),$(BUILD)/stages) $(2)/in/stages
if grep -E '^(x|undriven|full_case|parallel_case) ' $(2)/findings.txt; then x=dont_care; else x=free; fi; \
sed -e "s|'@LIB@'|$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" -e "s|@GOLDEN_X@|$$x|" \
	-e "s|^threads: .*|threads: $(THREADS)|" $(EQUIVALENCE_JOB) > $(2)/job.yaml
cd $$(readlink -f $(2)) && $(EQUIVALENCE) job.yaml > equivalence.log 2>&1; status=$$?; \
	tail -1 equivalence.log; exit $$status
endef

# Messages of the layout tool that mean a constraint named nothing: a port, pin, cell, net or clock
# that was not found.
UNMATCHED_CONSTRAINT := STA-0(138|349|350|351|361|363|366)

# static timing: a Tcl script in the timing analyser
STA = $(STA_TOOL) -no_init -no_splash -exit

# Verilog models of the kit's cells from Liberty: $(call liberty_models,LIBERTY,OUT)
# and empty boxes of the macros: $(call liberty_boxes,LIBERTY_FILES,OUT)
liberty_models = $(YOSYS) -q -p "read_liberty -ignore_miss_func $(1); write_verilog -noattr $(2)"
liberty_boxes = $(YOSYS) -q -p "read_liberty -lib $(1); write_verilog -blackboxes -noattr $(2)"

# two-state netlist simulation, built into FOLDER/TOP: $(call two_state_build,TOP,FOLDER,THREADS)
# Every register starts from its own random value, the same in each run.
two_state_build = $(VERILATOR) --binary --timing -j $(3) --timescale 1ns/1ps --top-module $(1) \
	-Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -Mdir $(2) -o $(1)
TWO_STATE_RUN_OPTIONS = +verilator+rand+reset+2 +verilator+seed+1

# four-state simulation of a bench, compiled and run at once: $(call four_state_sim,TOP,FILE_LIST[,THREADS])
four_state_sim = $(SIM_TOOL) sim --timescale 1ns/1ps -nospecify --seed 1 --threads $(or $(3),4) --top $(1) -f $(2)

# every tool that the flow and the checks call, with its version
FLOW_TOOLS = $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) $(SIM_TOOL) $(OPENROAD) $(STA_TOOL) $(YOSYS) $(VERILATOR) $(SBY) $(SIGNOFF)
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(EQUIV_TOOL) --version; $(SIM_TOOL) --version; \
	echo "$(OPENROAD) $$($(OPENROAD) -version)"; echo "$(STA_TOOL) $$($(STA_TOOL) -version)"; $(YOSYS) -V; \
	$(VERILATOR) --version; $(SIGNOFF) --version

.PHONY: tools
tools:
	@missing=""; for tool in $(FLOW_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "tools: not installed:$$missing"; exit 1; fi
	@$(TOOL_VERSIONS)

# This file is included first, so the target above must not become the Makefile's default.
ifeq ($(.DEFAULT_GOAL),tools)
.DEFAULT_GOAL :=
endif
