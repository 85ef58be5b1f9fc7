# Each reset alone during a core register access, on a netlist whose reset tree has skew

RESET_CROSS_NETLIST ?= $(BUILD)/synth.v
RESET_CROSS_DIR ?= $(CHECKS)/reset_cross
# plusargs of the bench, for example +delivery_seeds=24 +waiting_step=0.125
RESET_CROSS_OPTIONS ?=
RESET_CROSS_SHARDS ?= 4
RESET_CROSS_TIMEOUT ?= 1500

# reset flops that tests/reset/frn_reset_skew.sv models in place of the kit's
RESET_CROSS_CELLS = sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2 \
	sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2

.PHONY: check-reset-cross

# The kit's models go in as libraries, so the skew models of the same names stand. A cell of the
# kit with an asynchronous reset or set that has no skew model fails the check. The cases are
# shared among single-threaded simulations, since one simulation gains nothing from more threads.
check-reset-cross:
	@rm -rf $(RESET_CROSS_DIR) && mkdir -p $(RESET_CROSS_DIR)
	@dir=$(RESET_CROSS_DIR); start=$$(date +%s); \
	if [ ! -f $(RESET_CROSS_NETLIST) ]; then \
		echo "FAIL reset-cross: no netlist $(RESET_CROSS_NETLIST)"; exit 1; fi; \
	$(if $(value four_state_sim),,echo "FAIL reset-cross: tools/tools.mk defines no four_state_sim"; exit 1;) \
	unmodeled=""; \
	for cell in $$(grep -E '^module sg13g2_[a-z0-9_]+ \(.*\b(RESET_B|SET_B)\b' $(CELL_VIEWS)/verilog/sg13g2_stdcell.v \
			| awk '{print $$2}'); do \
		case " $(RESET_CROSS_CELLS) " in *" $$cell "*) continue;; esac; \
		grep -qE "^ *$$cell " $(RESET_CROSS_NETLIST) && unmodeled="$$unmodeled $$cell"; \
	done; \
	if [ -n "$$unmodeled" ]; then echo "FAIL reset-cross: no skew model for$$unmodeled"; exit 1; fi; \
	flops=$$(awk -v cells="$(RESET_CROSS_CELLS)" 'BEGIN { split(cells, list, " "); for (i in list) modeled[list[i]] = 1 } \
		$$1 in modeled { count++ } END { print count + 0 }' $(RESET_CROSS_NETLIST)); \
	{ echo tests/reset/frn_reset_skew.sv; echo $(RESET_CROSS_NETLIST); \
		printf -- '-v %s\n' $(RESET_MODELS); echo tests/reset/frn_reset_cross_tb.sv; } > $$dir/files.f; \
	for shard in $$(seq 0 $$(( $(RESET_CROSS_SHARDS) - 1 ))); do \
		{ timeout $(RESET_CROSS_TIMEOUT) $(call four_state_sim,frn_reset_cross_tb,$$dir/files.f,1) +flops=$$flops \
			+shard=$$shard +shards=$(RESET_CROSS_SHARDS) $(RESET_CROSS_OPTIONS) > $$dir/shard$$shard.log 2>&1; \
			echo $$? > $$dir/shard$$shard.status; } & \
	done; \
	wait; \
	status=0; \
	for shard in $$(seq 0 $$(( $(RESET_CROSS_SHARDS) - 1 ))); do \
		log=$$dir/shard$$shard.log; code=$$(cat $$dir/shard$$shard.status); \
		if [ "$$code" = 124 ]; then echo "FAIL reset-cross: shard $$shard timed out after $(RESET_CROSS_TIMEOUT) s"; status=1; \
		elif ! grep -qE '^shard [0-9]+ of [0-9]+: [0-9]+ cases, [0-9]+ failures$$' $$log; then \
			grep -q '^FAIL' $$log || echo "FAIL reset-cross: shard $$shard did not run, see $$log"; status=1; \
		elif [ "$$code" != 0 ]; then status=1; fi; \
	done; \
	awk -f tests/reset/reset_cross_summary.awk $$dir/shard*.log | tee $$dir/summary.txt; \
	grep -qE '^reset-cross: [1-9][0-9]* cases, 0 failures$$' $$dir/summary.txt || status=1; \
	echo "reset-cross ran on $(RESET_CROSS_NETLIST), $$flops flops, in $(RESET_CROSS_SHARDS) shards, $$(( $$(date +%s) - start )) s"; \
	exit $$status
