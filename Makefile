# frn: synthesis, floorplan, placement, clock tree, routing and sign-off

include tools/tools.mk

BUILD := build/flow
SIGNOFF_OUT := build/signoff
DESIGN_JSON ?= design_step1.json
NUM_LANES ?=
# settings of a derived level, read after flow/settings.tcl (make frn6-TARGET sets them)
LEVEL_SETTINGS ?=
SIGNOFF_CONFIG ?= frn
SDC := constraints/frn_func.sdc
SHIFT_SDC := constraints/frn_shift.sdc
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
comma := ,

RTL_FILES = $(shell tclsh flow/design_files.tcl $(DESIGN_JSON) | awk '$$1 == "file" {print $$2}')
CHECK_FLOORPLAN = FLOW_LEVEL_SETTINGS=$(LEVEL_SETTINGS) $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl
LAYOUT_ENV = FLOW_BUILD=$(BUILD) FLOW_SDC=$(SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_HOOKS=$(LAYOUT_HOOKS) \
	FLOW_LEVEL_SETTINGS=$(LEVEL_SETTINGS)
FLOW_COMMON = flow/setup.tcl flow/settings.tcl $(LEVEL_SETTINGS) $(LAYOUT_HOOKS) $(SDC)
ROUTED_COMMON = $(FLOW_COMMON) $(SHIFT_SDC) flow/modes.tcl flow/reports.tcl

.PHONY: ci ci-function all synth floorplan place cts route eco finish views early equivalence check-floorplan check-floorplan-faults \
	ci-flow images images-routed clock-figures eco-room feed-points model bench signoff signoff-step1 signoff-step2 signoff-release signoff-slack signoff-scripts clean-flow ci-step2 FORCE
.DELETE_ON_ERROR:

all: finish

# A stage's stamp holds the checksums of its inputs and settings. It is rewritten only when they
# change, so a stage reruns on a change of content and not of time.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# synthesis
$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl flow/design_files.tcl $(SDC),NUM_LANES=$(NUM_LANES))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	tclsh flow/design_files.tcl $(DESIGN_JSON) > $(BUILD)/synth_files.txt
	$(SYNTHESIZE) $(BUILD) $(BUILD)/synth_files.txt $(SDC) $(NUM_LANES) > $(BUILD)/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/synth.log; exit 1; }
	tclsh flow/cell_count.tcl $(BUILD)/synth_cells.rpt > $(BUILD)/cell_count.rpt
	cat $(BUILD)/cell_count.rpt

synth: $(BUILD)/synth.v

# floorplan, scan swap and power grid
$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl,)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(LAYOUT_ENV) $(LAYOUT) -log $(BUILD)/floorplan.log flow/floorplan.tcl > /dev/null \
		|| { tail -20 $(BUILD)/floorplan.log; exit 1; }
	@! grep -E '$(UNMATCHED_CONSTRAINT)' $(BUILD)/floorplan.log || { echo "a constraint matches nothing"; exit 1; }
	grep '^floorplan:' $(BUILD)/floorplan.log

floorplan: $(BUILD)/floorplan.odb

# placement, scan stitching and the placed checks
$(BUILD)/place.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/checks.tcl,)

$(BUILD)/placed.def: $(BUILD)/place.stamp
	$(LAYOUT_ENV) $(LAYOUT) -log $(BUILD)/place.log flow/place.tcl > /dev/null \
		|| { tail -30 $(BUILD)/place.log; exit 1; }
	@! grep -E '$(UNMATCHED_CONSTRAINT)' $(BUILD)/place.log || { echo "a constraint matches nothing"; exit 1; }
	grep -E '^(place|scan|check):' $(BUILD)/place.log

place: $(BUILD)/placed.def

# clock trees, then setup and hold repair at the slow and fast corners
$(BUILD)/cts.stamp: $(BUILD)/placed.def FORCE
	$(call stamp,$(BUILD)/placed.odb $(ROUTED_COMMON) flow/cts.tcl flow/clock_nets.tcl,)

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(LAYOUT_ENV) $(LAYOUT) -log $(BUILD)/cts.log flow/cts.tcl > /dev/null \
		|| { tail -30 $(BUILD)/cts.log; exit 1; }
	grep -E '^(clock|cts):' $(BUILD)/cts.log

cts: $(BUILD)/cts.odb

# global route, repair on its wires, antennas and detailed route
$(BUILD)/route.stamp: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb $(ROUTED_COMMON) flow/route.tcl,)

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(LAYOUT_ENV) $(LAYOUT) -log $(BUILD)/route.log flow/route.tcl > /dev/null \
		|| { tail -30 $(BUILD)/route.log; exit 1; }
	grep -E '^(route|global_route):' $(BUILD)/route.log

route: $(BUILD)/route.odb

# timing ECO on the routed design
$(BUILD)/eco.stamp: $(BUILD)/route.odb FORCE
	$(call stamp,$(BUILD)/route.odb $(ROUTED_COMMON) flow/eco.tcl,)

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(LAYOUT_ENV) $(LAYOUT) -log $(BUILD)/eco.log flow/eco.tcl > /dev/null \
		|| { tail -30 $(BUILD)/eco.log; exit 1; }
	grep -E '^(routed|eco):' $(BUILD)/eco.log

eco: $(BUILD)/eco.odb

# fill, final checks, DEF, netlist, SPEF and GDS
$(BUILD)/finish.stamp: $(BUILD)/eco.odb FORCE
	$(call stamp,$(BUILD)/eco.odb $(ROUTED_COMMON) flow/finish.tcl,)

$(BUILD)/final.gds: $(BUILD)/finish.stamp
	$(LAYOUT_ENV) $(LAYOUT) -log $(BUILD)/finish.log flow/finish.tcl > /dev/null \
		|| { tail -30 $(BUILD)/finish.log; exit 1; }
	grep -E '^(clock|final|finish):' $(BUILD)/finish.log

finish: $(BUILD)/final.gds

# hand-off views of each revision and their comparison with the layout
include flow/views.mk

# sign-off's early checks on the placed design
early: $(BUILD)/placed.def
	$(SIGNOFF) run signoff/$(SIGNOFF_CONFIG).toml --early $(BUILD)/placed.def --out $(SIGNOFF_OUT)/$(SIGNOFF_CONFIG).early

# placed netlist against the RTL
EQUIVALENCE_DIR = $(BUILD)/equivalence
equivalence: $(BUILD)/placed.def
	$(call prove_equivalence,$(BUILD)/placed.v,$(EQUIVALENCE_DIR))

# floorplan and scan targets, and proof that the check sees a fault
check-floorplan: $(BUILD)/placed.def
	CHECK_DEF=$(BUILD)/floorplan.def CHECK_STAGE=floorplan $(CHECK_FLOORPLAN) > $(BUILD)/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(ok|FAIL|check_floorplan)' $(BUILD)/check_floorplan.log; exit $$status
	CHECK_DEF=$(BUILD)/placed.def CHECK_STAGE=placed $(CHECK_FLOORPLAN) > $(BUILD)/check_placed.log 2>&1; \
		status=$$?; grep -E '^(ok|FAIL|check_floorplan)' $(BUILD)/check_placed.log; exit $$status

# Each case puts one fault into the placed design; the check must end in a FAIL line for it,
# not in a crash.
check-floorplan-faults: $(BUILD)/placed.def
	@for case in tests/cases/floorplan_*.tcl; do \
		FLOORPLAN_FAULT=$$case CHECK_DEF=$(BUILD)/placed.def CHECK_STAGE=placed CHECK_REFERENCE_DEF=$(BUILD)/placed.def \
			$(CHECK_FLOORPLAN) > $(BUILD)/fault.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep -q '^FAIL' $(BUILD)/fault.log; then \
			echo "$$case: detected: $$(grep -m1 '^FAIL' $(BUILD)/fault.log)"; \
		else echo "$$case: not detected (exit $$status)"; exit 1; fi; \
	done

ci-flow: place check-floorplan check-floorplan-faults equivalence early

# pictures of the placed design
images: $(BUILD)/placed.def
	mkdir -p $(BUILD)/images
	FLOW_BUILD=$(BUILD) IMAGE_DIR=$(BUILD)/images QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -log $(BUILD)/images.log flow/images.tcl > /dev/null
	cat $(BUILD)/channels.rpt

# pictures of the routed design
images-routed: $(BUILD)/final.gds
	mkdir -p $(BUILD)/images
	FLOW_BUILD=$(BUILD) IMAGE_DIR=$(BUILD)/images IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -log $(BUILD)/images_routed.log flow/images.tcl > /dev/null
	ls $(BUILD)/images/routed*.png

# clock tree and hold-cell figures of the plan, with the spare sinks of the leaves that the ECOs use
CLOCK_GROUPS := {^u_regs\.} {^u_merge\.} {u_acc\.sum} {^u_fifo_child} {^u_retry\.}
clock-figures: $(BUILD)/final.gds
	FIGURES_DB=$(BUILD)/final.odb FIGURES_GROUPS='$(CLOCK_GROUPS)' $(LAYOUT) -log $(BUILD)/clock_figures.log \
		scripts/clock_tree_figures.tcl > /dev/null
	grep -E '^(tree|hold):' $(BUILD)/clock_figures.log

# free row area around the registers that the ECOs change
eco-room: $(BUILD)/final.gds
	FIGURES_DB=$(BUILD)/final.odb $(LAYOUT) -log $(BUILD)/eco_room.log scripts/eco_room.tcl > /dev/null
	grep '^free:' $(BUILD)/eco_room.log

# [power] feed points for signoff/frn.toml
feed-points: $(BUILD)/placed.def
	@CHECK_DEF=$(BUILD)/placed.def FEED_POINTS=$(BUILD)/feed_points.toml \
		$(OPENROAD) -no_init -no_splash -exit -threads 1 flow/feed_points.tcl > /dev/null
	@cat $(BUILD)/feed_points.toml

# protocol models, outside CI
model:
	$(MAKE) -C model

bench: step1-source
	$(SIGNOFF) run signoff/frn.toml --only lock,design,bench
include tests/lanes/lanes.mk

# Whole sign-off of every level from a clean build: step1 to GDS, the second stepping's ECO stages on
# the routed step1 database, frn6 to GDS and ECO C on the routed frn6 database, the four sign-off runs,
# then the project's own scripts and the hand-off views with their check on the four layouts.
# Three runs side by side take the machine's 15 cores and about 42 GB, so frn6_eco starts when frn
# ends (each run about 100 minutes, most of them in DRC). RECORD=1 writes the figures to
# runs/signoff.csv.
SIGNOFF_CORES ?= 5
SIGNOFF_FLAGS = $(if $(RECORD),--record)
SIGNOFF_NAMES := frn frn_eco frn6 frn6_eco
# $(call signoff_run,CONFIGURATION,SUFFIX,FLAGS) runs into build/signoff/CONFIGURATION+SUFFIX and
# leaves the verdict's exit status in its .status file
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(1)$(2) $(3) \
	> $(SIGNOFF_OUT)/$(1)$(2).log 2>&1; echo $$? > $(SIGNOFF_OUT)/$(1)$(2).status; tail -40 $(SIGNOFF_OUT)/$(1)$(2).log
# $(call signoff_all,SUFFIX,FLAGS): four runs, at most three at once
signoff_all = { $(call signoff_run,frn,$(1),$(2)); $(call signoff_run,frn6_eco,$(1),$(2)); } & \
	{ $(call signoff_run,frn_eco,$(1),$(2)); } & { $(call signoff_run,frn6,$(1),$(2)); } & wait

signoff:
	rm -rf $(BUILD) $(STEP2) $(FRN6) $(FRN6_ECO) $(foreach name,$(SIGNOFF_NAMES),$(SIGNOFF_OUT)/$(name))
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) finish
	$(MAKE) step2
	$(MAKE) frn6_eco-finish
	$(call signoff_all,,$(SIGNOFF_FLAGS))
	failed=0; \
	for revision in step1 step2; do \
		$(MAKE) signoff-scripts REVISION=$$revision || failed=1; \
		$(MAKE) views REVISION=$$revision && $(MAKE) check-views REVISION=$$revision || failed=1; \
	done; \
	for level in frn6 frn6_eco; do \
		$(MAKE) $$level-signoff-scripts || failed=1; \
		$(MAKE) $$level-views && $(MAKE) $$level-check-views || failed=1; \
	done; \
	for name in $(SIGNOFF_NAMES); do \
		echo "$$name: $$(tail -1 $(SIGNOFF_OUT)/$$name.log)"; test "$$(cat $(SIGNOFF_OUT)/$$name.status)" = 0 || failed=1; \
	done; \
	exit $$failed

# the base revision from a clean build: layout, sign-off run and own scripts
signoff-step1:
	rm -rf $(BUILD) $(STEP2)
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) finish
	$(call signoff_run,frn,,$(SIGNOFF_FLAGS))
	$(MAKE) signoff-scripts; scripts=$$?; exit $$(( $$(cat $(SIGNOFF_OUT)/frn.status) || scripts ))

# the second stepping on the step1 layout: ECO stages, sign-off run and own scripts
signoff-step2: step2
	mkdir -p $(SIGNOFF_OUT)
	$(call signoff_run,frn_eco,,$(SIGNOFF_FLAGS))
	$(MAKE) signoff-scripts REVISION=step2; scripts=$$?; exit $$(( $$(cat $(SIGNOFF_OUT)/frn_eco.status) || scripts ))

# Release runs of every level on the layouts as they stand, into build/signoff/NAME.release. They
# rebuild nothing, so they may start once make signoff has written the four layouts.
signoff-release:
	@for file in $(BUILD)/final.gds $(STEP2)/flow/final.gds $(FRN6)/flow/final.gds $(FRN6_ECO)/flow/final.gds; do \
		test -f $$file || { echo "no layout $$file"; exit 1; }; \
	done
	$(call signoff_all,.release,--release)
	@failed=0; for name in $(SIGNOFF_NAMES); do \
		echo "$$name release: $$(tail -1 $(SIGNOFF_OUT)/$$name.release.log)"; \
		test "$$(cat $(SIGNOFF_OUT)/$$name.release.status)" = 0 || failed=1; \
	done; exit $$failed

# timing and electrical checks alone, between layouts
signoff-slack: $(BUILD)/final.gds
	$(SIGNOFF) run signoff/frn.toml --only slack,electrical --out $(SIGNOFF_OUT)/frn.slack

# the project's own sign-off scripts: signoff-scripts and one target per check
include scripts/checks.mk
include tests/reset/reset.mk
include scripts/density.mk
include scripts/hold.mk

# bounded and inductive proofs that the surviving mutants are invisible at the ports
include tests/formal/formal.mk

# the second stepping: patched sources, ECO A and ECO B on the routed step1 database
include eco/eco.mk

# the six-lane derivative frn6: make frn6-TARGET runs a flow target on its own build
include frn6/frn6.mk

# the metal revision frn6_eco: ECO C on the routed frn6 database
include frn6_eco/frn6_eco.mk

clean-flow:
	rm -rf $(BUILD)

# continuous integration: the README's test command. Function checks by sign-off (bench, coverage,
# mutants), then the flow through placement with its stop checks, the reset-crossing simulation of
# the synthesized netlist, the floorplan and scan targets and
# their fault cases, equivalence of the placed netlist and sign-off's early checks; the same for frn6,
# and sign-off's function checks on frn6_eco's sources.
CI_STEPS := ci-function ci-step2 proofs-step2 proofs place check-reset-cross check-floorplan check-floorplan-faults equivalence early \
	$(FRN6_CI_STEPS) ci-frn6_eco-function proofs-frn6_eco
ci:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); echo "ci: $$step passed"; \
		else fail=$$((fail + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$pass passed, $$fail failed"; test $$fail -eq 0

ci-function: step1-source
	$(SIGNOFF) run signoff/frn.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci.function

# the second stepping's bench on its patched sources, with coverage and mutants
ci-step2: step2-source
	$(SIGNOFF) run signoff/frn_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci.step2

# the mutant proofs and their planted faults on the second stepping's sources
.PHONY: proofs-step2
proofs-step2:
	$(MAKE) --no-print-directory proofs REVISION=step2; proofs=$$?; \
	$(MAKE) --no-print-directory proofs-faults REVISION=step2; faults=$$?; exit $$(( proofs || faults ))

