# Sign-off's bench on tops of five and six lanes, outside CI

LANES_COUNTS := 5 6
LANES_CHECKS ?= design,bench
LANES_OUT := build/lanes

# Each top is rtl/frn.sv with another NUM_LANES default, as a derivative of that lane count holds it.
$(LANES_OUT)/%/frn.sv: rtl/frn.sv
	mkdir -p $(@D)
	sed 's/^\(  parameter int NUM_LANES = \)4$$/\1$*/' $< > $@.new
	grep -q '^  parameter int NUM_LANES = $*$$' $@.new || { echo "no NUM_LANES default of 4 in $<"; exit 1; }
	mv $@.new $@

.PHONY: bench-lanes
bench-lanes: $(foreach lanes,$(LANES_COUNTS),$(LANES_OUT)/$(lanes)/frn.sv)
	@mkdir -p $(SIGNOFF_OUT)
	@failed=0; \
	for lanes in $(LANES_COUNTS); do \
		$(SIGNOFF) run tests/lanes/frn_lanes.toml -D lanes=$$lanes --only $(LANES_CHECKS) -j $(THREADS) \
			--out $(SIGNOFF_OUT)/lanes$$lanes > $(SIGNOFF_OUT)/lanes$$lanes.log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL|ERROR|figures:|SIGNOFF)|^ +(fail|note)' $(SIGNOFF_OUT)/lanes$$lanes.log; \
		grep -h 'interaction rate' $(SIGNOFF_OUT)/lanes$$lanes/bench/run.test=workload.log; \
	done; \
	exit $$failed
