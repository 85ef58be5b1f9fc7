# Hand-off views of one revision and their check against its layout

REVISION ?= step1
VIEW_LAYOUT_step1 := build/flow
VIEW_LAYOUT_step2 := build/step2/flow
VIEW_LAYOUT_frn6 := build/frn6/flow
VIEW_LAYOUT_frn6_eco := build/frn6_eco/flow
VIEW_SIGNOFF_step1 = $(SIGNOFF_OUT)/frn
VIEW_SIGNOFF_step2 = $(SIGNOFF_OUT)/frn_eco
VIEW_SIGNOFF_frn6 = $(SIGNOFF_OUT)/frn6
VIEW_SIGNOFF_frn6_eco = $(SIGNOFF_OUT)/frn6_eco
VIEW_LAYOUT = $(VIEW_LAYOUT_$(REVISION))
VIEW_SIGNOFF = $(VIEW_SIGNOFF_$(REVISION))
VIEW_DIR = build/views/$(REVISION)
VIEW_WORK = $(VIEW_DIR)/work
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_THREADS := 2
VIEW_SESSION = $(LAYOUT_TOOL) -threads $(VIEW_THREADS) -no_init -no_splash -exit
VIEW_CHECK = $(OPENROAD) -threads $(VIEW_THREADS) -no_init -no_splash -exit scripts/check_views.tcl
VIEW_ENV = FLOW_BUILD=$(VIEW_LAYOUT) VIEW_DIR=$(VIEW_DIR)
VIEW_FAULTS = tests/faults/views

.PHONY: views check-views check-views-faults views-revision

views-revision:
	@test -n "$(VIEW_LAYOUT)" || { echo "views: REVISION is step1, step2, frn6 or frn6_eco, not $(REVISION)"; exit 1; }

# The views are rebuilt whole each time, in under half a minute, so that none is left from an older layout.
# Sign-off's parasitics and reports belong to the layout only if its run read the same DEF.
views: views-revision
	@for file in final.odb final.def final.v final.gds; do \
		test -f $(VIEW_LAYOUT)/$$file || { echo "views: $(VIEW_LAYOUT)/$$file is missing"; exit 1; }; \
	done
	@test -d $(VIEW_SIGNOFF) || { echo "views: no sign-off run in $(VIEW_SIGNOFF)"; exit 1; }
	@cmp -s $(VIEW_SIGNOFF)/layout/final.def $(VIEW_LAYOUT)/final.def \
		|| { echo "views: the sign-off run in $(VIEW_SIGNOFF) is not of $(VIEW_LAYOUT)/final.def"; exit 1; }
	rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_WORK) $(VIEW_DIR)/reports

# layout, constraints and parasitics
	cp $(VIEW_LAYOUT)/final.gds $(VIEW_DIR)/frn.gds
	cp $(SDC) $(VIEW_DIR)/frn_func.sdc
	cp $(SHIFT_SDC) $(VIEW_DIR)/frn_shift.sdc
	for corner in $(VIEW_CORNERS); do \
		cp $(VIEW_SIGNOFF)/parasitics/$$corner.spef $(VIEW_DIR)/frn_$$corner.spef || exit 1; \
	done

# abstract, netlist and one timing model a corner
	$(VIEW_ENV) VIEW_KIND=abstract $(VIEW_SESSION) -log $(VIEW_WORK)/abstract.log flow/views.tcl > /dev/null \
		|| { tail -20 $(VIEW_WORK)/abstract.log; exit 1; }
	grep -v '^[[:space:]]*set_driving_cell' $(SDC) > $(VIEW_WORK)/model.sdc
	for corner in $(VIEW_CORNERS); do \
		$(VIEW_ENV) VIEW_KIND=$${corner%%_*} VIEW_SDC=$(VIEW_WORK)/model.sdc VIEW_SPEF=$(VIEW_DIR)/frn_$$corner.spef \
			$(VIEW_SESSION) -log $(VIEW_WORK)/model_$$corner.log flow/views.tcl > /dev/null \
			|| { tail -20 $(VIEW_WORK)/model_$$corner.log; exit 1; }; \
	done

# sign-off reports of the revision
	cd $(VIEW_SIGNOFF) && find timing -name '*.rpt' -exec cp --parents {} $(CURDIR)/$(VIEW_DIR)/reports \;
	cd $(VIEW_SIGNOFF) && find ir -name '*.log' -exec cp --parents {} $(CURDIR)/$(VIEW_DIR)/reports \;
	cp $(VIEW_SIGNOFF)/report.json $(VIEW_DIR)/reports/signoff.json
	ls $(VIEW_DIR)

# Each view against the layout: the abstract's pins and obstructions against the DEF, the names in
# the netlist, SPEF and GDS, then each corner's model against flat timing of the layout.
check-views: views-revision
	@test -d $(VIEW_DIR) || { echo "FAIL no views in $(VIEW_DIR): make views REVISION=$(REVISION)"; exit 1; }
	@mkdir -p $(VIEW_WORK); failed=0; \
	$(VIEW_ENV) VIEW_CHECK=layout $(VIEW_CHECK) > $(VIEW_WORK)/check_layout.log 2>&1 || failed=1; \
	grep -E '^(ok|FAIL|check_views)' $(VIEW_WORK)/check_layout.log || failed=1; \
	for corner in $(VIEW_CORNERS); do \
		$(VIEW_ENV) VIEW_CHECK=model VIEW_CORNER=$$corner $(VIEW_CHECK) > $(VIEW_WORK)/check_model_$$corner.log 2>&1 \
			&& $(VIEW_ENV) VIEW_CHECK=timing VIEW_CORNER=$$corner $(VIEW_CHECK) > $(VIEW_WORK)/check_timing_$$corner.log 2>&1 \
			|| failed=1; \
		grep -E '^(ok|FAIL|check_views)' $(VIEW_WORK)/check_model_$$corner.log $(VIEW_WORK)/check_timing_$$corner.log \
			| sed 's/^[^:]*://' || failed=1; \
	done; \
	exit $$failed

# Each fault case damages one view in a copy of the views (the rest are links). The check must end in
# the FAIL line that the case expects, not in a crash or a failure for another reason.
check-views-faults: views-revision
	@test -d $(VIEW_DIR) || { echo "no views in $(VIEW_DIR): make views REVISION=$(REVISION)"; exit 1; }
	@for case in $(VIEW_FAULTS)/*.tcl; do \
		fault=build/views/fault/$$(basename $$case .tcl); \
		rm -rf $$fault && mkdir -p $$fault/work || exit 1; \
		for file in $(VIEW_DIR)/frn* $(VIEW_DIR)/reports; do ln -s $(CURDIR)/$$file $$fault/; done; \
		VIEW_DIR=$$fault tclsh $$case || { echo "$$case: could not be applied"; exit 1; }; \
		check=$$(sed -n 's/^# check: //p' $$case); corner=$$(sed -n 's/^# corner: //p' $$case); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		if [ "$$check" = timing ]; then \
			FLOW_BUILD=$(VIEW_LAYOUT) VIEW_DIR=$$fault VIEW_CHECK=model VIEW_CORNER=$$corner $(VIEW_CHECK) \
				> $$fault/work/model.log 2>&1 || { echo "$$case: model side failed"; tail -5 $$fault/work/model.log; exit 1; }; \
		fi; \
		FLOW_BUILD=$(VIEW_LAYOUT) VIEW_DIR=$$fault VIEW_CHECK=$$check VIEW_CORNER=$$corner $(VIEW_CHECK) \
			> $$fault/work/check.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep -qE "^FAIL $$expect" $$fault/work/check.log; then \
			echo "$$case: detected: $$(grep -m1 -E "^FAIL $$expect" $$fault/work/check.log)"; \
		else echo "$$case: not detected (exit $$status)"; exit 1; fi; \
	done
