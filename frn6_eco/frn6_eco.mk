# Metal revision frn6_eco: ECO C on the routed frn6 database

FRN6_ECO := build/frn6_eco
FRN6_ECO_BENCH_PATCH := frn6_eco/bench.patch
FRN6_ECO_RTL_PATCH := frn6_eco/rtl_c.patch
FRN6_ECO_PATCHES := $(FRN6_PATCHES) $(wildcard $(FRN6_ECO_BENCH_PATCH)) $(wildcard $(FRN6_ECO_RTL_PATCH))

.PHONY: frn6_eco-source frn6_eco-before-source ci-frn6_eco-function bench-frn6_eco-before

# frn6's sources with ECO C's bench and RTL patches
$(eval $(call source_copy,$(FRN6_ECO)/src,$(FRN6_ECO_PATCHES)))
frn6_eco-source: $(FRN6_ECO)/src/design.json

# frn6's sources with ECO C's bench alone, on which that bench must fail
$(eval $(call source_copy,$(FRN6_ECO)/before/src,$(FRN6_PATCHES) $(FRN6_ECO_BENCH_PATCH)))
$(FRN6_ECO)/before/design.json: design_frn6_eco.json $(FRN6_ECO)/before/src/design.json
	sed 's#build/frn6_eco/src#build/frn6_eco/before/src#g' $< > $@
frn6_eco-before-source: $(FRN6_ECO)/before/design.json

ci-frn6_eco-function: frn6_eco-source
	$(SIGNOFF) run signoff/frn6_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci.frn6_eco

# ECO C's bench on frn6's RTL: a pass here would mean the bench misses the change
bench-frn6_eco-before: frn6_eco-before-source
	$(SIGNOFF) run signoff/frn6_eco.toml -D design=$(FRN6_ECO)/before/design.json --only design,bench -j $(THREADS) \
		--out $(SIGNOFF_OUT)/frn6_eco.before

# ECO C's RTL, synthesized as frn6's is, for sign-off's equivalence check against the layout
FRN6_ECO_FLOW := $(FRN6_ECO)/flow
FRN6_ECO_SETTINGS := frn6_eco/settings.tcl
FRN6_ECO_PATCH_LIST := frn6_eco/eco_c.tcl
FRN6_ECO_RTL = $(shell tclsh flow/design_files.tcl design_frn6_eco.json | awk '$$1 == "file" {print $$2}')

$(FRN6_ECO_FLOW)/synth.v: THREADS := $(ECO_THREADS)
$(FRN6_ECO_FLOW)/synth.v: $(FRN6_ECO)/src/design.json design_frn6_eco.json tools/synth.tcl $(SDC)
	mkdir -p $(@D)
	tclsh flow/design_files.tcl design_frn6_eco.json > $(@D)/synth_files.txt
	$(SYNTHESIZE) $(@D) $(@D)/synth_files.txt $(SDC) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# the metal-only stage on frn6's routed database, by the planned patch
$(FRN6_ECO_FLOW)/final.gds: $(FRN6)/flow/final.odb $(FRN6_ECO_PATCH_LIST) flow/eco_metal.tcl $(FRN6_ECO_SETTINGS) \
		$(FRN6_SETTINGS) $(ROUTED_COMMON)
	mkdir -p $(@D)
	$(LAYOUT_ENV) FLOW_BUILD=$(FRN6_ECO_FLOW) FLOW_LEVEL_SETTINGS=$(FRN6_ECO_SETTINGS) ECO_NAME=eco_c \
		ECO_START=$(FRN6)/flow/final.odb ECO_PATCH=$(FRN6_ECO_PATCH_LIST) \
		$(ECO_LAYOUT) -log $(@D)/eco.log flow/eco_metal.tcl > /dev/null \
		|| { grep -E '^eco_c:' $(@D)/eco.log; tail -20 $(@D)/eco.log; exit 1; }
	grep -E '^(eco_c|final):' $(@D)/eco.log

.PHONY: frn6_eco frn6_eco-finish frn6_eco-equivalence
frn6_eco: frn6_eco-finish

frn6_eco-finish: frn6-finish frn6_eco-source
	$(MAKE) --no-print-directory $(FRN6_ECO_FLOW)/final.gds $(FRN6_ECO_FLOW)/synth.v

# the final netlist against frn6's RTL with ECO C's patch
frn6_eco-equivalence: THREADS := $(ECO_THREADS)
frn6_eco-equivalence: frn6_eco-finish
	$(call prove_equivalence,$(FRN6_ECO_FLOW)/final.v,$(FRN6_ECO)/equivalence,$(FRN6_ECO_RTL),$(FRN6)/flow/stages)

# any check or view target on frn6_eco's layout, for example make frn6_eco-check-scan; the checks take
# frn6's build for what the ECO keeps (floorplan, chains, start layout)
FRN6_ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(FRN6)/flow DESIGN_JSON=design_frn6_eco.json \
	LEVEL_SETTINGS=$(FRN6_SETTINGS) SIGNOFF_CONFIG=frn6_eco REVISION=frn6_eco
frn6_eco-%: frn6_eco-source
	$(FRN6_ECO_MAKE) $*

# a picture of the nets that ECO C changed
.PHONY: frn6_eco-images
frn6_eco-images: $(FRN6_ECO_FLOW)/final.gds
	mkdir -p $(FRN6_ECO_FLOW)/images
	FLOW_BUILD=$(FRN6_ECO_FLOW) IMAGE_DIR=$(FRN6_ECO_FLOW)/images IMAGE_NETS=$(FRN6_ECO_FLOW)/eco_c.nets \
		IMAGE_AREA="900 1990 1120 2140" \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash -threads 2 \
		-log $(FRN6_ECO_FLOW)/images.log flow/images.tcl > /dev/null
	ls $(FRN6_ECO_FLOW)/images/eco_nets.png

# the counters' clear tree of frn6's routed netlist, from which frn6_eco/eco_c.tcl is written
.PHONY: frn6_eco-clear-tree
frn6_eco-clear-tree: $(FRN6)/flow/final.odb
	CLEAR_TREE_DB=$< $(LAYOUT) -log $(FRN6_ECO)/clear_tree.log frn6_eco/clear_tree.tcl > /dev/null
	grep -v -e '^\[' -e 'generated-by' $(FRN6_ECO)/clear_tree.log
