# Second stepping: ECO A, then ECO B, on the routed step1 database

STEP1 := build/step1
STEP2 := build/step2
ECO_FIX_PATCH ?= eco/rtl_fix.patch
ECO_FIX_BENCH_PATCH ?= eco/bench_fix.patch
ECO_A_PATCH ?= eco/rtl_a.patch
ECO_B_PATCH ?= eco/rtl_b.patch
ECO_BENCH_PATCH ?= eco/bench.patch
ECO_FORMAL_PATCH ?= eco/formal.patch
ECO_STAGES := eco_a $(if $(wildcard $(ECO_B_PATCH)),eco_b)
ECO_LAST := $(lastword $(ECO_STAGES))
ECO_THREADS := 6
ECO_LAYOUT = $(LAYOUT_TOOL) -threads $(ECO_THREADS) -no_init -no_splash -exit
ECO_FLOW = flow/eco_functional.tcl flow/eco_edit.tcl flow/eco_netlist.tcl flow/eco_reuse.tcl $(ROUTED_COMMON)
ECO_VIEWS := final.odb final.def final.v final.gds final.spef final.sdc synth.v scan.rpt
ECO_COPIED = design.json $(wildcard rtl/* tb/*) $(shell find tests -type f)

# Sources: build/step1/src holds the frozen RTL and bench with the defect fix, the base of every
# level. build/step2/src adds every patch of the second stepping, bench included, and ECO A
# synthesizes from a copy with the fix and its own patch alone.
STEP1_PATCHES := $(ECO_FIX_PATCH) $(wildcard $(ECO_FIX_BENCH_PATCH))
STEP2_PATCHES := $(ECO_FIX_PATCH) $(ECO_A_PATCH) $(if $(wildcard $(ECO_B_PATCH)),$(ECO_B_PATCH)) $(wildcard $(ECO_BENCH_PATCH)) \
	$(ECO_FORMAL_PATCH) $(wildcard $(ECO_FIX_BENCH_PATCH))
eco_a_SRC := $(STEP2)/eco_a/src
eco_a_PATCHES := $(ECO_FIX_PATCH) $(ECO_A_PATCH)
eco_b_SRC := $(STEP2)/src
eco_b_PATCHES := $(STEP2_PATCHES)
# start database and netlist of each stage
eco_a_START := $(BUILD)/final.odb
eco_a_BASE := $(BUILD)/synth.v
eco_b_START := $(STEP2)/eco_a/final.odb
eco_b_BASE := $(STEP2)/eco_a/synth.v

.PHONY: step1-source step2 step2-source step2-eqcheck

step1-source: $(STEP1)/src/design.json

step2: $(STEP2)/flow/final.gds

step2-source: $(STEP2)/src/design.json

# A copy of the design with patches applied, in order. The stamp holds the checksums of the copied
# files and of the patches, so that a changed patch makes a new copy.
define source_copy
$(1).stamp: FORCE
	@for patch in $(2); do test -f $$$$patch || { echo "no patch $$$$patch"; exit 1; }; done
	$$(call stamp,$$(ECO_COPIED) $(2),$(2))

$(1)/design.json: $(1).stamp
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl tb tests design.json $(1)/
	for patch in $(2); do \
		patch -d $(1) -p1 --no-backup-if-mismatch --batch --quiet < $$$$patch || exit 1; \
	done
	sha256sum $(2) > $(1)/patches.sha256
endef
$(eval $(call source_copy,$(STEP1)/src,$(STEP1_PATCHES)))
$(eval $(call source_copy,$(STEP2)/src,$(STEP2_PATCHES)))
$(eval $(call source_copy,$(STEP2)/eco_a/src,$(eco_a_PATCHES)))

# step1 synthesizes from its copy
$(BUILD)/synth.stamp: $(STEP1)/src/design.json

# Each stage synthesizes its RTL as step1 does, then changes the database of the stage before it.
define eco_stage
$(STEP2)/$(1)/synth.v: THREADS := $(ECO_THREADS)
$(STEP2)/$(1)/synth.v: $($(1)_SRC)/design.json tools/synth.tcl $(SDC)
	mkdir -p $(STEP2)/$(1)
	tclsh flow/design_files.tcl $$< | awk '{print $$$$1, "$($(1)_SRC)/" $$$$2}' > $(STEP2)/$(1)/synth_files.txt
	$$(SYNTHESIZE) $(STEP2)/$(1) $(STEP2)/$(1)/synth_files.txt $(SDC) $$(NUM_LANES) > $(STEP2)/$(1)/synth.log 2>&1 \
		|| { tail -20 $(STEP2)/$(1)/synth.log; exit 1; }

$(STEP2)/$(1)/final.odb: $(STEP2)/$(1)/synth.v $($(1)_START) $($(1)_BASE) $(ECO_FLOW)
	$$(LAYOUT_ENV) FLOW_BUILD=$(STEP2)/$(1) ECO_NAME=$(1) ECO_START=$($(1)_START) ECO_BASE_NETLIST=$($(1)_BASE) \
		ECO_NETLIST=$(STEP2)/$(1)/synth.v ECO_PROVER="$(ECO_PROVER)" ECO_SAT_SWEEP="$(ECO_SAT_SWEEP)" \
		$$(ECO_LAYOUT) -log $(STEP2)/$(1)/eco.log flow/eco_functional.tcl > /dev/null \
		|| { grep -E '^$(1):' $(STEP2)/$(1)/eco.log; tail -20 $(STEP2)/$(1)/eco.log; exit 1; }
	grep -E '^$(1):' $(STEP2)/$(1)/eco.log
endef
$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(stage))))

$(STEP2)/flow/final.gds: $(STEP2)/$(ECO_LAST)/final.odb
	mkdir -p $(STEP2)/flow
	cd $(STEP2)/$(ECO_LAST) && cp $(ECO_VIEWS) $(abspath $(STEP2)/flow)/
	cat $(foreach stage,$(ECO_STAGES),$(STEP2)/$(stage)/$(stage).rpt)

# The netlist after ECO A against its own RTL, and the final netlist against the RTL of every patch
stage_rtl = $(shell tclsh flow/design_files.tcl $(1)/design.json | awk '$$1 == "file" {print "$(1)/" $$2}')

$(STEP2)/eqcheck_a.done: THREADS := $(ECO_THREADS)
$(STEP2)/eqcheck_a.done: $(STEP2)/eco_a/final.odb
	@rm -f $@
	$(call prove_equivalence,$(STEP2)/eco_a/final.v,$(STEP2)/eqcheck_a,$(call stage_rtl,$(eco_a_SRC)),$(STEP2)/eco_a/stages)
	touch $@

$(STEP2)/eqcheck.done: THREADS := $(ECO_THREADS)
$(STEP2)/eqcheck.done: $(STEP2)/flow/final.gds
	@rm -f $@
	$(call prove_equivalence,$(STEP2)/flow/final.v,$(STEP2)/eqcheck,$(call stage_rtl,$(STEP2)/src),$(STEP2)/$(ECO_LAST)/stages)
	touch $@

step2-eqcheck: $(STEP2)/eqcheck_a.done $(STEP2)/eqcheck.done
