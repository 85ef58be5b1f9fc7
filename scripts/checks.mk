# Sign-off scripts for what the signoff command does not check, run on the final layout

# revision: step1 (base), step2 (second stepping, make signoff-scripts REVISION=step2) or frn6 (the
# six-lane derivative on its own build, make frn6-signoff-scripts)
REVISION ?= step1
ifeq ($(REVISION),step1)
REVISION_BUILD = $(BUILD)
SCAN_REPORT = $(REVISION_BUILD)/place.log
SIGNOFF_RUN = $(SIGNOFF_OUT)/frn
CHECKS = build/checks
CHECK_RTL_FILES = $(RTL_FILES)
REFERENCE_DEF =
else ifeq ($(REVISION),step2)
REVISION_BUILD = build/step2/flow
SCAN_REPORT = $(REVISION_BUILD)/scan.rpt
SIGNOFF_RUN = $(SIGNOFF_OUT)/frn_eco
CHECKS = build/checks/step2
CHECK_RTL_FILES = $(shell tclsh flow/design_files.tcl design_eco.json | awk '$$1 == "file" {print $$2}')
# the SRAMs stay where step1 put them
REFERENCE_DEF = $(BUILD)/final.def
else ifeq ($(REVISION),frn6)
REVISION_BUILD = $(BUILD)
SCAN_REPORT = $(REVISION_BUILD)/place.log
SIGNOFF_RUN = $(SIGNOFF_OUT)/frn6
CHECKS = build/checks/frn6
CHECK_RTL_FILES = $(RTL_FILES)
REFERENCE_DEF =
else ifeq ($(REVISION),frn6_eco)
# run with BUILD at frn6's build (make frn6_eco-TARGET), whose floorplan and chains it keeps
REVISION_BUILD = build/frn6_eco/flow
SCAN_REPORT = $(BUILD)/place.log
SIGNOFF_RUN = $(SIGNOFF_OUT)/frn6_eco
CHECKS = build/checks/frn6_eco
CHECK_RTL_FILES = $(RTL_FILES)
# every cell, the SRAMs among them, stays where frn6 put it
REFERENCE_DEF = $(BUILD)/final.def
else
$(error REVISION is step1, step2, frn6 or frn6_eco, not $(REVISION))
endif

# The second stepping keeps step1's outline and rows, so both take the utilization from step1's
# floorplan.
FLOORPLAN_DEF = $(BUILD)/floorplan.def
FINAL_DEF = $(REVISION_BUILD)/final.def
FINAL_NETLIST = $(REVISION_BUILD)/final.v
IR_DIR = $(SIGNOFF_RUN)/ir
CURRENT_DEF = $(FINAL_DEF)
CURRENT_TABLES = $(wildcard $(IR_DIR)/*.current.csv)
CLOCK_NETLIST = $(SIGNOFF_RUN)/layout/final.v
CLOCK_SPEF_DIR = $(SIGNOFF_RUN)/parasitics
CLOCK_MODES = func shift
CLOCK_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CHECK_THREADS = 4

CELL_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
KIT_TECH_LEF = $(CELL_VIEWS)/lef/sg13g2_tech.lef

SIGNOFF_SCRIPTS = check-scan check-reset-x check-current check-clocks check-floorplan-final check-density
SIGNOFF_SCRIPT_FAULTS = check-scan-faults check-reset-x-faults check-current-faults check-clocks-faults check-density-faults
ifneq ($(filter step2 frn6_eco,$(REVISION)),)
SIGNOFF_SCRIPTS += check-clock-wires
endif

.PHONY: signoff-scripts signoff-script-faults $(SIGNOFF_SCRIPTS) $(SIGNOFF_SCRIPT_FAULTS) check-clock-wires

# Every script runs, so one failure does not hide another.
signoff-scripts:
	@failed=""; for check in $(SIGNOFF_SCRIPTS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: FAIL$$failed"; exit 1; fi; \
	echo "signoff-scripts: all passed"

signoff-script-faults:
	@failed=""; for check in $(SIGNOFF_SCRIPT_FAULTS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-script-faults: not caught by$$failed"; exit 1; fi; \
	echo "signoff-script-faults: every fault caught"

# A fault case passes when its check exits non-zero with a FAIL line, and not by a crash.
define expect_failure
if [ $$status -ne 0 ] && grep -q '^FAIL' $(1); then \
	echo "$(2): caught: $$(grep -m1 '^FAIL' $(1))"; \
else echo "$(2): NOT caught (exit $$status)"; tail -5 $(1); exit 1; fi
endef

# scan shift: cells from the kit's Liberty, the clock gate from tests/scan, SRAMs as empty boxes
MODELS = build/checks/models
$(MODELS)/cells.v: $(CELL_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	mkdir -p $(@D)
	$(call liberty_models,$<,$@)

$(MODELS)/macros.v: $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)
	mkdir -p $(@D)
	$(call liberty_boxes,$^,$@)

SCAN_MODELS = $(MODELS)/cells.v $(MODELS)/macros.v

# $(call scan_shift,NETLIST,FOLDER) leaves the exit status in $status and the result in shift.log.
# Filler cells are dropped, since they have no ports.
define scan_shift
rm -rf $(2) && mkdir -p $(2) \
	&& grep -vE '^ *sg13g2_(fill|decap)_[0-9]+ [^ ]+ \(\);$$' $(1) > $(2)/netlist.v \
	&& tclsh scripts/scan_lengths.tcl $(SCAN_REPORT) $(2)/netlist.v 8 > $(2)/plusargs 2> $(2)/shift.log \
	&& $(call two_state_build,frn_scan_tb,$(2)/obj,$(CHECK_THREADS)) \
		$(SCAN_MODELS) tests/scan/sg13g2_slgcp_1.v $(2)/netlist.v tests/scan/frn_scan_tb.sv > $(2)/build.log 2>&1 \
	&& $(2)/obj/frn_scan_tb $(TWO_STATE_RUN_OPTIONS) $$(cat $(2)/plusargs) >> $(2)/shift.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(2)/shift.log; then echo "FAIL scan: no simulation, see $(2)" >> $(2)/shift.log; fi
endef

check-scan: $(SCAN_MODELS)
	@$(call scan_shift,$(FINAL_NETLIST),$(CHECKS)/scan); grep -E '^(ok|FAIL|scan:)' $(CHECKS)/scan/shift.log; exit $$status

check-scan-faults: $(SCAN_MODELS)
	@for fault in cut swap; do \
		mkdir -p $(CHECKS) && tclsh tests/faults/scan_fault.tcl $$fault $(FINAL_NETLIST) $(CHECKS)/scan_$$fault.v || exit 1; \
		$(call scan_shift,$(CHECKS)/scan_$$fault.v,$(CHECKS)/scan_$$fault); \
		$(call expect_failure,$(CHECKS)/scan_$$fault/shift.log,scan $$fault); \
	done

# four-state simulation of the RTL after reset, with the kit's cell and SRAM models
RESET_MODELS = $(CELL_VIEWS)/verilog/sg13g2_udp.v $(CELL_VIEWS)/verilog/sg13g2_stdcell.v \
	$(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(call reset_x,RTL_FILES,FOLDER) leaves the exit status in $status and the result in sim.log
define reset_x
rm -rf $(2) && mkdir -p $(2) \
	&& printf '%s\n' $(1) $(RESET_MODELS) tests/reset/frn_reset_x_tb.sv > $(2)/files.f \
	&& $(if $(value four_state_sim),$(call four_state_sim,frn_reset_x_tb,$(2)/files.f) > $(2)/sim.log 2>&1, \
		{ echo "FAIL reset: tools/tools.mk defines no four_state_sim" > $(2)/sim.log; false; }); \
	status=$$?; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(2)/sim.log; then echo "FAIL reset: no simulation, see $(2)/sim.log" >> $(2)/sim.log; fi
endef

check-reset-x:
	@$(call reset_x,$(CHECK_RTL_FILES),$(CHECKS)/reset); grep -E '^(FAIL|reset:)' $(CHECKS)/reset/sim.log; exit $$status

# The credit count of a child FIFO loses its reset, so the credit outputs stay unknown.
RESET_FAULT_FILE = $(filter %/frn_fifo.sv,$(CHECK_RTL_FILES))
RESET_FAULT_REGISTER = issued
check-reset-x-faults:
	@rm -rf $(CHECKS)/reset_fault_rtl && mkdir -p $(CHECKS)/reset_fault_rtl
	@tclsh tests/faults/reset_lost.tcl $(RESET_FAULT_FILE) $(RESET_FAULT_REGISTER) \
		$(CHECKS)/reset_fault_rtl/$(notdir $(RESET_FAULT_FILE))
	@$(call reset_x,$(patsubst $(RESET_FAULT_FILE),$(CHECKS)/reset_fault_rtl/$(notdir $(RESET_FAULT_FILE)),$(CHECK_RTL_FILES)),$(CHECKS)/reset_fault); \
		$(call expect_failure,$(CHECKS)/reset_fault/sim.log,reset lost)

# current density of the supply grid, from signoff's ir tables
CHECK_CURRENT = LIMIT_LEF=$(KIT_TECH_LEF) $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/check_current.tcl

check-current:
	@mkdir -p $(CHECKS)
	@CURRENT_DEF=$(CURRENT_DEF) CURRENT_FILES="$(CURRENT_TABLES)" $(CHECK_CURRENT) \
		> $(CHECKS)/current.log 2>&1; status=$$?; grep -E '^(ok|FAIL|current:|check_current)' $(CHECKS)/current.log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CHECKS)/current.log; then \
		echo "FAIL current: the check stopped: $$(grep -m1 -i error $(CHECKS)/current.log)"; fi; \
	exit $$status

check-current-faults:
	@mkdir -p $(CHECKS)
	@for case in pass over garbled; do \
		CURRENT_DEF=tests/faults/current/grid.def CURRENT_FILES=tests/faults/current/$$case/VDD.current.csv \
			$(CHECK_CURRENT) > $(CHECKS)/current_$$case.log 2>&1; status=$$?; \
		if [ $$case = pass ]; then \
			if [ $$status -eq 0 ]; then echo "current pass: passes"; else echo "current pass: FAILS"; exit 1; fi; \
		else $(call expect_failure,$(CHECKS)/current_$$case.log,current $$case); fi; \
	done

# clock insertion delay, skew and clock-path slew, every mode at every corner
# $(call clock_check,MODE,CORNER,SDC_FILES,LOG)
CLOCK_SPEF = $(CLOCK_SPEF_DIR)/$(2).spef
clock_check = CLOCK_NETLIST=$(CLOCK_NETLIST) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC="$(3)" \
	CLOCK_MODE=$(1) CLOCK_CORNER=$(2) $(STA) scripts/check_clocks.tcl > $(4) 2>&1

check-clocks:
	@mkdir -p $(CHECKS)/clocks
	@failed=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
		log=$(CHECKS)/clocks/$$mode.$$corner.log; \
		$(call clock_check,$$mode,$$corner,constraints/frn_$$mode.sdc,$$log); status=$$?; \
		grep -E '^(ok|FAIL|clocks:)' $$log; \
		if [ $$status -ne 0 ]; then \
			failed=1; grep -q '^FAIL' $$log || echo "FAIL clocks: $$mode $$corner stopped: $$(grep -m1 -i error $$log)"; \
		fi; \
	done; done; exit $$failed

check-clocks-faults:
	@mkdir -p $(CHECKS)/clocks
	@$(call clock_check,func,typ_1p20V_25C,constraints/frn_func.sdc tests/faults/clock_slew_limit.sdc,$(CHECKS)/clocks/fault.log); \
		status=$$?; $(call expect_failure,$(CHECKS)/clocks/fault.log,clock slew limit)

# floorplan targets: utilization on the floorplan, the rest on the final layout
# $(call floorplan_check,DEF,STAGE,LOG[,REFERENCE_DEF])
floorplan_check = CHECK_DEF=$(1) CHECK_STAGE=$(2) CHECK_REFERENCE_DEF=$(4) $(CHECK_FLOORPLAN) > $(3) 2>&1; status=$$?; \
	grep -E '^(ok|FAIL|check_floorplan)' $(3); \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(3); then echo "FAIL floorplan: the check stopped: $$(grep -m1 -i error $(3))"; fi

check-floorplan-final:
	@mkdir -p $(CHECKS)
	@$(call floorplan_check,$(FLOORPLAN_DEF),floorplan,$(CHECKS)/floorplan.log); first=$$status; \
	$(call floorplan_check,$(FINAL_DEF),placed,$(CHECKS)/floorplan_final.log,$(REFERENCE_DEF)); \
	exit $$(( first || status ))

# step2's clock wires against step1's, and the clock arrival at every clock pin that both hold, by
# sign-off's netlists and parasitics. A run on the flow's own views names one SPEF and one corner,
# for example CLOCK_WIRES_STEP1_SPEF=build/flow/final.spef CLOCK_WIRES_CORNERS=slow_1p08V_125C.
CLOCK_WIRES = $(CHECKS)/clock_wires
CLOCK_WIRES_STEP1_DB = $(BUILD)/final.odb
CLOCK_WIRES_STEP2_DB = $(REVISION_BUILD)/final.odb
CLOCK_WIRES_START_RUN = $(SIGNOFF_OUT)/$(if $(filter frn6_eco,$(REVISION)),frn6,frn)
CLOCK_WIRES_NAMES = $(if $(filter frn6_eco,$(REVISION)),frn6 frn6_eco,step1 step2)
CLOCK_WIRES_STEP1_NETLIST = $(CLOCK_WIRES_START_RUN)/layout/final.v
CLOCK_WIRES_STEP2_NETLIST = $(CLOCK_NETLIST)
CLOCK_WIRES_STEP1_SPEF = $(CLOCK_WIRES_START_RUN)/parasitics/$(1).spef
CLOCK_WIRES_STEP2_SPEF = $(CLOCK_SPEF_DIR)/$(1).spef
CLOCK_WIRES_CORNERS = $(CLOCK_CORNERS)
# Percent of step1's arrival at a pin, beyond what a new load explains. Rerouted neighbours moved
# arrivals below unchanged clock wires by up to 3.2 % in release 1.0; with the tracks beside the
# held clock wires blocked during the ECO route, what is left (wires that cross them) was 1.2 % on
# the flow's views (verification, Clock wires of the second stepping).
CLOCK_SHIFT_LIMIT = 2
CLOCK_WIRES_DUMP = $(LAYOUT_TOOL) -threads 1 -no_init -no_splash -exit scripts/clock_wires.tcl
CHECK_CLOCK_WIRES = CLOCK_WIRES_NAMES="$(CLOCK_WIRES_NAMES)" tclsh scripts/check_clock_wires.tcl

# $(call clock_arrivals,NETLIST,SPEF,CORNER,OUT[,STEP2_SPEF]) leaves the log in OUT.log
clock_arrivals = ARRIVAL_NETLIST=$(1) ARRIVAL_SPEF=$(2) ARRIVAL_CORNER=$(3) ARRIVAL_OUT=$(4) \
	ARRIVAL_SDC=constraints/frn_func.sdc $(if $(5),ARRIVAL_CLASSES=$(CLOCK_WIRES)/classes.txt ARRIVAL_STEP2_SPEF=$(5)) \
	$(STA) scripts/clock_arrivals.tcl > $(4).log 2>&1

check-clock-wires:
	@rm -rf $(CLOCK_WIRES) && mkdir -p $(CLOCK_WIRES)
	@for side in step1 step2; do \
		database=$$([ $$side = step1 ] && echo $(CLOCK_WIRES_STEP1_DB) || echo $(CLOCK_WIRES_STEP2_DB)); \
		test -f $$database || { echo "FAIL clock wires: no database $$database"; exit 1; }; \
		CLOCK_WIRES_DB=$$database CLOCK_WIRES_OUT=$(CLOCK_WIRES)/$$side.txt $(CLOCK_WIRES_DUMP) > $(CLOCK_WIRES)/$$side.log 2>&1 \
			|| { echo "FAIL clock wires: $$database could not be read: $$(grep -m1 -i error $(CLOCK_WIRES)/$$side.log)"; exit 1; }; \
	done
	@$(CHECK_CLOCK_WIRES) wires $(CLOCK_WIRES)/step1.txt $(CLOCK_WIRES)/step2.txt $(CLOCK_WIRES)/classes.txt \
		> $(CLOCK_WIRES)/wires.log 2>&1; failed=$$?; \
	grep -E '^(FAIL|clock wires:)' $(CLOCK_WIRES)/wires.log; \
	if [ $$failed -ne 0 ] && ! grep -q '^FAIL' $(CLOCK_WIRES)/wires.log; then \
		echo "FAIL clock wires: the comparison stopped: $$(tail -1 $(CLOCK_WIRES)/wires.log)"; fi; \
	test -s $(CLOCK_WIRES)/classes.txt || exit 1; \
	[ -n "$(strip $(CLOCK_WIRES_CORNERS))" ] || echo "clock arrivals: no corner named, wires compared alone"; \
	for corner in $(CLOCK_WIRES_CORNERS); do \
		arrivals=$(CLOCK_WIRES)/$$corner; \
		{ $(call clock_arrivals,$(CLOCK_WIRES_STEP2_NETLIST),$(call CLOCK_WIRES_STEP2_SPEF,$$corner),$$corner,$$arrivals.step2.txt); } & \
		$(call clock_arrivals,$(CLOCK_WIRES_STEP1_NETLIST),$(call CLOCK_WIRES_STEP1_SPEF,$$corner),$$corner,$$arrivals.step1.txt,$(call CLOCK_WIRES_STEP2_SPEF,$$corner)); \
		wait; \
		for side in step1 step2; do \
			grep -q '^clock_arrivals:' $$arrivals.$$side.txt.log || { failed=1; \
				grep '^FAIL' $$arrivals.$$side.txt.log || echo "FAIL clock wires: $$corner $$side arrivals stopped: $$(grep -m1 -i error $$arrivals.$$side.txt.log)"; }; \
		done; \
		[ -f $$arrivals.step1.txt ] && [ -f $$arrivals.step2.txt ] || continue; \
		$(CHECK_CLOCK_WIRES) arrivals $(CLOCK_WIRES)/classes.txt $$corner $$arrivals.step1.txt $$arrivals.step2.txt \
			$(CLOCK_SHIFT_LIMIT) > $$arrivals.log 2>&1 || failed=1; \
		grep -E '^(FAIL|clock arrivals)' $$arrivals.log; \
	done; \
	exit $$failed
