# Each reset alone during a core register access, on a netlist whose reset tree has skew and whose
# first stages may resolve late, at several phases of apb_pclk against clk

RESET_CROSS_NETLIST ?= $(BUILD)/synth.v
RESET_CROSS_DIR ?= $(CHECKS)/reset_cross
# Plusargs of the bench. The default runs 16 phases of apb_pclk against clk, with 2 seeds a phase
# over the clk cycle in which an APB reset meets a write (by 0.125 ns) and 1 seed a phase over the
# whole access (by 1 ns), in about 4 minutes at 4 shards. +late_window=NS sets the window in which
# a first stage resolves late (2 ns), and +late_window=0 turns it off. +sweeps=DIGITS runs those
# sweeps alone, numbered from 0 in the order of the summary (6 is the read that rst_n meets).
# Longer runs:
#   every sweep, four times as many cases: '+phases=32 +delivery_seeds=4 +waiting_seeds=2'
#   a status snapshot that rst_n clears while it crosses, seen by a read two APB edges later,
#   about 15 minutes of simulation: '+sweeps=6 +phases=64 +waiting_seeds=2 +waiting_step=0.5 +skew=1'
RESET_CROSS_OPTIONS ?=
# Shards take every n-th phase, so more shards than phases leaves some idle.
RESET_CROSS_SHARDS ?= 4
RESET_CROSS_TIMEOUT ?= 1500

# reset flops that tests/reset/frn_reset_skew.sv models in place of the kit's
RESET_CROSS_CELLS = sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2 \
	sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2

# First stages: the reset synchronizers' (at release), the level synchronizers', the handshakes'
# request and acknowledge synchronizers', and the registers that capture a handshake's word. Each
# must be in the netlist, and tests/reset/late_flops.tcl fails on any other register whose D comes
# from the other clock or a reset input. The netlist without the defect fix has no level
# synchronizers, so its run needs RESET_CROSS_LATE_FLOPS without them.
RESET_CROSS_LATE_FLOPS ?= u_core_reset.stage1 u_apb_reset.stage1 u_core_link_reset.stage1 u_apb_link_reset.stage1 \
	u_apb_running_sync.stage1 u_core_reset_seen.stage1 \
	u_regs.u_control_cdc.u_request_sync.stage1 u_regs.u_control_cdc.u_acknowledge_sync.stage1 \
	u_regs.u_status_cdc.u_request_sync.stage1 u_regs.u_status_cdc.u_acknowledge_sync.stage1 \
	u_regs.u_control_cdc.destination_data u_regs.u_status_cdc.destination_data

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
	tclsh tests/reset/late_flops.tcl $(RESET_CROSS_NETLIST) "$(strip $(RESET_CROSS_LATE_FLOPS))" \
		$(filter-out %_udp.v,$(RESET_MODELS)) > $$dir/first_stages.txt || exit 1; \
	first_stages=$$(wc -l < $$dir/first_stages.txt); \
	{ echo tests/reset/frn_reset_skew.sv; echo $(RESET_CROSS_NETLIST); \
		printf -- '-v %s\n' $(RESET_MODELS); echo tests/reset/frn_reset_cross_tb.sv; } > $$dir/files.f; \
	for shard in $$(seq 0 $$(( $(RESET_CROSS_SHARDS) - 1 ))); do \
		{ timeout $(RESET_CROSS_TIMEOUT) $(call four_state_sim,frn_reset_cross_tb,$$dir/files.f,1) +flops=$$flops \
			+late_flops=$$dir/first_stages.txt +first_stages=$$first_stages \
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
	echo "reset-cross ran on $(RESET_CROSS_NETLIST), $$flops flops ($$first_stages first stages), in $(RESET_CROSS_SHARDS) shards, $$(( $$(date +%s) - start )) s"; \
	exit $$status
