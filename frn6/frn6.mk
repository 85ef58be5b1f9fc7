# Six-lane derivative frn6: sources, layout and sign-off on a build of its own

FRN6 := build/frn6
FRN6_PATCHES := $(STEP2_PATCHES) frn6/lanes.patch frn6/version.patch
FRN6_SETTINGS := frn6/settings.tcl
FRN6_MAKE = $(MAKE) --no-print-directory BUILD=$(FRN6)/flow DESIGN_JSON=design_frn6.json \
	LEVEL_SETTINGS=$(FRN6_SETTINGS) SIGNOFF_CONFIG=frn6 REVISION=frn6

.PHONY: frn6 frn6-source

# the second stepping's sources with six lanes as the top's default
$(eval $(call source_copy,$(FRN6)/src,$(FRN6_PATCHES)))
frn6-source: $(FRN6)/src/design.json

frn6: frn6-finish

# any flow or check target on frn6's build, for example make frn6-place
frn6-%: frn6-source
	$(FRN6_MAKE) $*

# continuous integration of frn6: sign-off's function checks, the mutant proofs on its sources, then
# the flow through placement, the floorplan and scan targets with their fault cases, equivalence of
# the placed netlist and sign-off's early checks
FRN6_CI_STEPS := ci-frn6-function proofs-frn6 frn6-place frn6-check-floorplan frn6-check-floorplan-faults \
	frn6-equivalence frn6-early
.PHONY: ci-frn6-function proofs-frn6 signoff-frn6

# the mutant proofs and their planted faults on frn6's sources
proofs-frn6: frn6-source
	$(FRN6_MAKE) proofs; proofs=$$?; $(FRN6_MAKE) proofs-faults; faults=$$?; exit $$(( proofs || faults ))

ci-frn6-function: frn6-source
	$(SIGNOFF) run signoff/frn6.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci.frn6

# frn6 from a clean build of its own: layout, sign-off run, own scripts and hand-off views
signoff-frn6:
	rm -rf $(FRN6) $(SIGNOFF_OUT)/frn6
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) frn6-finish
	$(call signoff_run,frn6,,$(SIGNOFF_FLAGS))
	failed=0; \
	$(MAKE) frn6-signoff-scripts || failed=1; \
	$(MAKE) frn6-views && $(MAKE) frn6-check-views || failed=1; \
	exit $$(( $$(cat $(SIGNOFF_OUT)/frn6.status) || failed ))

# spare islands, scan chains, clock sinks and version tie pairs of the routed layout, and a picture of
# the islands (make frn6-spare-figures)
.PHONY: spare-figures
spare-figures: $(BUILD)/final.gds
	FIGURES_DB=$(BUILD)/final.odb FLOW_LEVEL_SETTINGS=$(LEVEL_SETTINGS) $(LAYOUT) -log $(BUILD)/spare_figures.log \
		scripts/spare_figures.tcl > /dev/null
	grep -E '^(spares|version):' $(BUILD)/spare_figures.log
	mkdir -p $(BUILD)/images
	FLOW_BUILD=$(BUILD) IMAGE_DIR=$(BUILD)/images IMAGE_SPARES=1 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_init -no_splash -threads $(THREADS) -log $(BUILD)/images_spares.log flow/images.tcl > /dev/null
	ls $(BUILD)/images/spares.png
