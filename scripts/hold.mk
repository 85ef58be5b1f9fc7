# Hold cells of a routed layout: stages, endpoints and clocks at the fast corner, in both modes

HOLD_FLOW ?= $(BUILD)
HOLD_SIGNOFF ?= $(SIGNOFF_OUT)/frn
HOLD_OUT ?= build/hold_cells
HOLD_THREADS ?= 3

.PHONY: hold-cells
hold-cells:
	@mkdir -p $(HOLD_OUT)
	@for mode in func shift; do \
		HOLD_FLOW=$(HOLD_FLOW) HOLD_SIGNOFF=$(HOLD_SIGNOFF) HOLD_MODE=$$mode HOLD_TABLE=$(HOLD_OUT)/$$mode.tsv \
			$(OPENROAD) -no_init -no_splash -exit -threads $(HOLD_THREADS) -log $(HOLD_OUT)/$$mode.log \
			scripts/hold_cells.tcl > /dev/null; status=$$?; \
		if [ $$status -ne 0 ] || grep -q '^hold: error' $(HOLD_OUT)/$$mode.log || ! grep -q '^hold: .* table of every cell' $(HOLD_OUT)/$$mode.log; then \
			tail -20 $(HOLD_OUT)/$$mode.log; exit 1; \
		fi; \
	done
	@grep '^hold: ' $(HOLD_OUT)/func.log
	@grep '^hold: shift ' $(HOLD_OUT)/shift.log

# The flow's hold at the fast corner, on the extraction that its routed hold repair uses, against
# sign-off's, endpoint by endpoint, for every endpoint within GAP_SLACK_MAX of a hold miss in the flow.
# The level's hold margin must cover the largest positive gap.
GAP_OUT ?= build/hold_gap
GAP_SLACK_MAX ?= 0.25
.PHONY: hold-gap
hold-gap:
	@cmp -s $(HOLD_SIGNOFF)/layout/final.def $(HOLD_FLOW)/final.def \
		|| { echo "hold-gap: the sign-off run in $(HOLD_SIGNOFF) is not of $(HOLD_FLOW)/final.def"; exit 1; }
	@mkdir -p $(GAP_OUT)
	@for mode in func shift; do \
		$(LAYOUT_ENV) FLOW_BUILD=$(HOLD_FLOW) GAP_MODE=$$mode GAP_TABLE=$(GAP_OUT)/$$mode.tsv GAP_SLACK_MAX=$(GAP_SLACK_MAX) \
			$(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(HOLD_THREADS) -log $(GAP_OUT)/$$mode.log \
			scripts/hold_gap.tcl > /dev/null; status=$$?; \
		if [ $$status -ne 0 ] || ! grep -q '^gap: .* table ' $(GAP_OUT)/$$mode.log; then \
			grep -E '^(gap|Error)' $(GAP_OUT)/$$mode.log; tail -5 $(GAP_OUT)/$$mode.log; exit 1; \
		fi; \
		grep '^gap: ' $(GAP_OUT)/$$mode.log; \
		tclsh scripts/hold_gap_compare.tcl $$mode $(GAP_OUT)/$$mode.tsv \
			$(HOLD_SIGNOFF)/timing/$$mode/fast_1p32V_m40C/sta.tsv || exit 1; \
	done
