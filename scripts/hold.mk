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
