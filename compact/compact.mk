# COMPACT DERIVATIVE
# The derivative is the low-power revision's RTL in a smaller outline. Its
# sources are made as the revision's are, from release 1.1's copy and
# low_power/rtl/, into a folder of its own, so that its design descriptions
# name its own constraint files. Its levels build with GRADE=compact, and
# its floorplan settings are in flow/compact.tcl.
COMPACT_SOURCE_DIR = build/compact/source

.PHONY: compact-sources

compact-sources: $(COMPACT_SOURCE_DIR)/design.json

ifeq ($(SOURCES_FROZEN),1)
$(COMPACT_SOURCE_DIR)/design.json:
	@echo "$@ is missing while the chains run"; exit 1
else
$(COMPACT_SOURCE_DIR)/design.json: $(ECO_DESIGN) designs/prach_antenna.json grade/sources.py compact/compact.mk $(LOW_POWER_UNITS)
	python3 grade/sources.py $(ECO_SOURCE_DIR) $(COMPACT_SOURCE_DIR) compact $(LOW_POWER_PERIOD) $(LOW_POWER_PERIOD) low_power/rtl
endif

$(COMPACT_SOURCE_DIR)/designs/prach_antenna.json: $(COMPACT_SOURCE_DIR)/design.json
	@test -f $@
