# Proofs that the surviving mutants change no port of the block

FORMAL_PROOFS := merge_taken local_idle
FORMAL_READERS := idle-readers

# The second stepping's proofs run on its patched copy of the sources, where their own patch has
# fitted the miters to the new ports and registers. frn6's run on its own copy, which holds the same
# patches and six lanes; the job files, whose patch names the second stepping's folders, are copied
# into its formal folder with those names changed. frn6_eco's merge is frn6's, so its copy takes
# the proof of the reset crossings and the reader check (make proofs-frn6_eco).
ifneq ($(filter $(REVISION),step2 frn6 frn6_eco),)
FORMAL := build/$(REVISION)/formal
FORMAL_SOURCE := build/$(REVISION)/src/
FORMAL_COPY := build/$(REVISION)/src/design.json

build/$(REVISION)/src/rtl/%.sv: build/$(REVISION)/src/design.json ;
build/$(REVISION)/src/tests/formal/%.patch: build/$(REVISION)/src/design.json ;
build/$(REVISION)/src/tests/formal/%.ys: build/$(REVISION)/src/design.json ;
build/$(REVISION)/src/tests/formal/running_sync.sby: build/$(REVISION)/src/design.json ;
else
FORMAL := build/formal
FORMAL_SOURCE :=
FORMAL_COPY := build/step1/src/design.json
endif
ifeq ($(REVISION),frn6_eco)
FORMAL_PROOFS :=
endif
# The merge's miters read the frozen RTL, which step1's defect fix leaves as it is. The reader check
# takes the whole block, so step1's runs on its copy with the fix.
FORMAL_RTL_SOURCE := $(or $(FORMAL_SOURCE),build/step1/src/)
$(FORMAL_RTL_SOURCE)rtl/%.sv: $(FORMAL_RTL_SOURCE)design.json ;
ifeq ($(REVISION),frn6)
FORMAL_JOBS := $(FORMAL)/jobs
FORMAL_COPY += $(patsubst %,$(FORMAL)/jobs/%.sby,$(FORMAL_PROOFS))

$(FORMAL)/jobs/%.sby: $(FORMAL_SOURCE)tests/formal/%.sby
	mkdir -p $(@D)
	sed 's|build/step2/|build/frn6/|g' $< > $@.new
	! grep -q 'build/step2' $@.new
	mv $@.new $@
build/frn6/src/tests/formal/%.sby: build/frn6/src/design.json ;
else
FORMAL_JOBS := $(FORMAL_SOURCE)tests/formal
endif

.PHONY: proofs proofs-faults

# mutant copies of the merge, renamed so that both copies can stand in one miter
$(FORMAL)/%/frn_merge_mutant.sv: $(FORMAL_SOURCE)rtl/frn_merge.sv $(FORMAL_SOURCE)tests/formal/%.patch
	mkdir -p $(@D)
	sed 's/^module frn_merge (/module frn_merge_mutant (/' $(FORMAL_SOURCE)rtl/frn_merge.sv > $@.new
	patch --quiet --no-backup-if-mismatch $@.new $(FORMAL_SOURCE)tests/formal/$*.patch
	mv $@.new $@

FORMAL_MUTANTS := $(if $(FORMAL_PROOFS),$(FORMAL)/mutant_taken/frn_merge_mutant.sv $(FORMAL)/mutant_idle/frn_merge_mutant.sv)
FORMAL_FAULTS := $(if $(FORMAL_PROOFS),$(FORMAL)/fault_flit/frn_merge_mutant.sv $(FORMAL)/fault_pid_count/frn_merge_mutant.sv)

# u_apb_running_sync.stage1 without its reset. Its miter holds two copies of the block's own reset
# crossings and registers, cut by yosys from the flattened block, so it is made per level.
FORMAL_JOB_FILES := $(FORMAL_PROOFS:%=$(FORMAL_JOBS)/%.sby) $(FORMAL)/jobs/running_sync.sby
FORMAL_MUTANTS += $(FORMAL)/jobs/running_sync.sby $(FORMAL)/mutant_running/running_pair.v
FORMAL_FAULTS += $(FORMAL)/jobs/running_sync.sby $(FORMAL)/fault_running/running_pair.v

.PRECIOUS: $(FORMAL)/%_running/frn.sv $(FORMAL)/%_running/frn_sync_mutant.sv

$(FORMAL)/jobs/running_sync.sby: $(FORMAL_SOURCE)tests/formal/running_sync.sby
	mkdir -p $(@D)
	sed 's|build/formal/|$(FORMAL)/|g' $< > $@.new
	mv $@.new $@

# the synchronizer renamed, with the mutant's or the fault's patch, and the top that takes that one
# instance from it
$(FORMAL)/%_running/frn_sync_mutant.sv: $(FORMAL_RTL_SOURCE)rtl/frn_sync.sv $(FORMAL_SOURCE)tests/formal/%_running.patch
	mkdir -p $(@D)
	sed 's/^module frn_sync (/module frn_sync_mutant (/' $< > $@.new
	patch --quiet --no-backup-if-mismatch $@.new $(FORMAL_SOURCE)tests/formal/$*_running.patch
	mv $@.new $@

$(FORMAL)/%_running/frn.sv: $(FORMAL_RTL_SOURCE)rtl/frn.sv
	mkdir -p $(@D)
	sed 's/^  frn_sync u_apb_running_sync (/  frn_sync_mutant u_apb_running_sync (/' $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" = 1
	mv $@.new $@

RUNNING_RTL = $(FORMAL_RTL) $(FORMAL_SOURCE)tests/scan/sg13g2_slgcp_1.v $(FORMAL_SOURCE)tests/formal/sg13g2_tiehi.v \
	$(FORMAL_SOURCE)tests/formal/sg13g2_tielo.v

# $(call running_cone,FILES,MODULE)
define running_cone
read_verilog -formal -sv $(FORMAL_SOURCE)tests/formal/macros_free.sv; \
read_slang $(1) --top frn --ignore-assertions --ignore-timing --keep-hierarchy; \
script $(FORMAL_SOURCE)tests/formal/running_cone.ys; rename frn $(2)
endef

# Both cones from one yosys run, each cut and checked by running_cone.ys, and the miter of their
# outputs. cone_outputs.txt lists the outputs of the reference's cone, all of which are compared.
$(FORMAL)/%_running/running_pair.v: $(FORMAL)/%_running/frn.sv $(FORMAL)/%_running/frn_sync_mutant.sv \
		$(FORMAL_SOURCE)tests/formal/running_cone.ys $(FORMAL_COPY)
	$(YOSYS) -q -l $(@D)/running_pair.log -p "$(call running_cone,$(RUNNING_RTL),running_reference); \
		tee -q -o $(@D)/cone_outputs.txt select -list running_reference/o:*; \
		design -stash reference; \
		$(call running_cone,$(patsubst $(FORMAL_RTL_SOURCE)rtl/frn.sv,$(@D)/frn.sv,$(RUNNING_RTL)) $(@D)/frn_sync_mutant.sv,running_mutant); \
		design -copy-from reference running_reference; \
		miter -equiv running_reference running_mutant running_pair; \
		hierarchy -top running_pair; write_verilog -noattr $@.new" > /dev/null \
		|| { echo "FAIL running_sync cone, see $(@D)/running_pair.log"; rm -f $@.new; exit 1; }
	mv $@.new $@

# $(call sby_task,JOB,TASK) runs one task of a job file, with the proof's name in $proof, and leaves
# sby's exit status in $status
define sby_task
proof=$$(basename $(1) .sby); start=$$(date +%s); \
$(SBY) -f $(1) -d $(FORMAL)/$${proof}_$(2) $(2) > $(FORMAL)/$${proof}_$(2).log 2>&1; status=$$?; \
seconds=$$(( $$(date +%s) - start ))
endef

# Each proof is run twice: prove is k-induction from any state after a reset, and reach shows
# that the states which matter are reachable under the same assumptions.
proofs: $(FORMAL_COPY) $(FORMAL_MUTANTS)
	@failed=""; for job in $(FORMAL_JOB_FILES); do for task in prove reach; do \
		$(call sby_task,$${job},$${task}); \
		if [ $$status -eq 0 ]; then echo "ok $$proof $$task ($$seconds s)"; \
		else echo "FAIL $$proof $$task (exit $$status, $$seconds s), see $(FORMAL)/$${proof}_$$task.log"; \
			failed="$$failed $${proof}_$$task"; fi; \
	done; done; \
	echo "running_sync compares: $$(sed 's|^running_reference/||' $(FORMAL)/mutant_running/cone_outputs.txt | sort | tr '\n' ' ')"; \
	for target in $(FORMAL_READERS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "proofs: FAIL$$failed"; exit 1; fi; \
	echo "proofs: all passed"

# A fault passes when the proof's port comparison fails in bounded checking, with the lemmas
# left out so that only the ports can catch it.
proofs-faults: $(FORMAL_COPY) $(FORMAL_FAULTS)
	@failed=""; for job in $(FORMAL_JOB_FILES); do \
		$(call sby_task,$${job},fault); \
		if [ $$status -eq 2 ] && grep -q 'failed assertion' $(FORMAL)/$${proof}_fault.log; then \
			echo "$$proof fault: caught ($$seconds s): $$(grep -m1 -o 'failed assertion.*' $(FORMAL)/$${proof}_fault.log)"; \
		else echo "$$proof fault: NOT caught (exit $$status)"; failed="$$failed $$proof"; fi; \
	done; \
	for target in $(FORMAL_READERS:%=%-fault); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "proofs-faults: not caught by$$failed"; exit 1; fi; \
	echo "proofs-faults: every fault caught"

# The taken proof leaves idle unchecked while the reset is low. This check shows that every
# register reading it is cleared then, on the block as built and on a copy whose status snapshot
# is wrongly cleared by the APB reset.
FORMAL_RTL = $(shell tclsh flow/design_files.tcl $(FORMAL_RTL_SOURCE)design.json | awk '$$1 == "file" {print "$(FORMAL_RTL_SOURCE)" $$2}')

# $(call idle_readers,FILES,LOG)
define idle_readers
$(YOSYS) -q -l $(2) -p "read_verilog -formal -sv $(FORMAL_SOURCE)tests/formal/macros_free.sv; \
	read_slang $(1) $(FORMAL_SOURCE)tests/scan/sg13g2_slgcp_1.v $(FORMAL_SOURCE)tests/formal/sg13g2_tiehi.v \
		$(FORMAL_SOURCE)tests/formal/sg13g2_tielo.v --top frn --ignore-assertions --ignore-timing; \
	script $(FORMAL_SOURCE)tests/formal/idle_readers.ys" > /dev/null 2>&1
endef

.PHONY: idle-readers idle-readers-fault

idle-readers: $(FORMAL_COPY)
	@mkdir -p $(FORMAL)
	@if $(call idle_readers,$(FORMAL_RTL),$(FORMAL)/idle_readers.log); then \
		echo "ok idle-readers: $$(grep -c '^frn/' $(FORMAL)/idle_readers.log) registers, all cleared by the core resets"; \
	else echo "FAIL idle-readers, see $(FORMAL)/idle_readers.log"; exit 1; fi

$(FORMAL)/fault_readers/frn.sv: $(FORMAL_RTL_SOURCE)rtl/frn.sv
	mkdir -p $(@D)
	sed 's/^\(    \.core_link_rst_n   \)(core_link_rst_n)/\1(apb_rst_n)/' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

idle-readers-fault: $(FORMAL)/fault_readers/frn.sv $(FORMAL_COPY)
	@if $(call idle_readers,$(patsubst $(FORMAL_RTL_SOURCE)rtl/frn.sv,$<,$(FORMAL_RTL)),$(FORMAL)/idle_readers_fault.log); then \
		echo "idle-readers fault: NOT caught"; exit 1; \
	elif grep -q 'Assertion failed' $(FORMAL)/idle_readers_fault.log; then \
		echo "idle-readers fault: caught: $$(grep -m1 'Assertion failed' $(FORMAL)/idle_readers_fault.log)"; \
	else echo "idle-readers fault: NOT caught (the check did not run), see $(FORMAL)/idle_readers_fault.log"; exit 1; fi

# the proof of the reset crossings and its fault on frn6_eco's sources, whose registers ECO C changed
.PHONY: proofs-frn6_eco
proofs-frn6_eco: frn6_eco-source
	$(FRN6_ECO_MAKE) proofs; proofs=$$?; $(FRN6_ECO_MAKE) proofs-faults; faults=$$?; exit $$(( proofs || faults ))
