# Six-lane derivative frn6: sources, layout and sign-off on a build of its own

FRN6 := build/frn6
FRN6_PATCHES := $(STEP2_PATCHES) frn6/lanes.patch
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
