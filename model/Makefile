# Protocol models, run outside CI

BUILD := $(abspath $(CURDIR)/../build/model)
THREADS := 2
LIMIT := 300

# name:model:expected outcome:constants, with ~ for a space in the expected error message
RUNS := \
  messages:messages:pass: \
  messages_mask:messages:pass:CHILD_MASK=true \
  messages_reset_alone:messages:credit~beyond~the~FIFO~depth:FAULT=1 \
  messages_mask_flit0:messages:heads~not~positionally~aligned:FAULT=2,CHILD_MASK=true \
  messages_carry:messages:overflow~flag~differs:FAULT=3 \
  drain:child_drain:pass: \
  drain_deep:child_drain:pass:CHILDREN=1,DEPTH=6,PARTICLES=3 \
  drain_clear_early:child_drain:flit~of~a~masked~child:FAULT=1 \
  drain_clear_credits:child_drain:heads~not~positionally~aligned:FAULT=2 \
  drain_lost_credit:child_drain:credits~not~conserved:FAULT=3 \
  drain_clear_start:child_drain:heads~not~positionally~aligned:FAULT=4 \
  drain_return_slack:child_drain:gets~its~credits~back:RETURN_SLACK=1 \
  expo_words:expo_pipeline:pass: \
  expo_retry:expo_pipeline:pass:HOST_WRITES=false,FLAGS=true \
  expo_swap_early:expo_pipeline:bank~of~another~step:FAULT=1,HOST_WRITES=false,FLAGS=true \
  expo_no_reserve:expo_pipeline:retry~lost:FAULT=2,HOST_WRITES=false,FLAGS=true \
  expo_capture:expo_pipeline:stale~exponent~word:FAULT=3 \
  expo_header_pending:expo_pipeline:opened~in~the~wrong~step:FAULT=4 \
  expo_host_in_flight:expo_pipeline:merge~read~differs:FAULT=5 \
  expo_no_rewrite:expo_pipeline:stale~exponent~word:FAULT=6 \
  expo_open_waiting:expo_pipeline:merge~read~differs:FAULT=7

empty :=
space := $(empty) $(empty)
comma := ,
field = $(word $(2),$(subst :, ,$(1)) $(empty))
NAMES := $(foreach run,$(RUNS),$(call field,$(run),1))

.PHONY: all clean
all: $(NAMES:%=$(BUILD)/%.result)
	@echo
	@cat $^

define run_rule
$(BUILD)/$(call field,$(1),1).result: $(call field,$(1),2).m run_model.sh Makefile
	@bash run_model.sh $(call field,$(1),1) $(call field,$(1),2).m "$(subst ~,$(space),$(call field,$(1),3))" \
	  $(BUILD) $(THREADS) $(LIMIT) $(subst $(comma),$(space),$(call field,$(1),4))
endef
$(foreach run,$(RUNS),$(eval $(call run_rule,$(run))))

clean:
	rm -rf $(BUILD)
