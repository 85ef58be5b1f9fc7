# Tools of the frn flow and their options

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy
SIGNOFF := signoff
OPENROAD := openroad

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

# Messages of the layout tool that mean a constraint named nothing: a port, pin, cell, net or clock
# that was not found.
UNMATCHED_CONSTRAINT := STA-0(138|349|350|351|361|363|366)

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(EQUIV_TOOL) --version

# four-state simulation of a bench, compiled and run at once: $(call four_state_sim,TOP,FILE_LIST)
four_state_sim = $(SIM_TOOL) sim --timescale 1ns/1ps -nospecify --seed 1 --threads 4 --top $(1) -f $(2)
