# RELEASE 1.1 SOURCES
# Release 1.1's change to the RTL, model, testbench and unit benches is a set
# of patches, applied to a copy of the sources in build/eco/source. The
# release top, the grade, the revision and the derivative are built from
# that copy. The metal-only change of the routed release 1.0 top
# (eco/bluetail_prach.metal.tcl, flow/metal_eco.mk, flow/metal_eco.tcl and
# signoff/bluetail_prach_metal_eco.toml) is no longer part of the build.
ECO_DIR = build/eco
ECO_SOURCE_DIR = $(ECO_DIR)/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = $(ECO_SOURCE_DIR)/design.json

.PHONY: eco-sources

eco-sources: $(ECO_DESIGN)

ifeq ($(SOURCES_FROZEN),1)
$(ECO_DESIGN):
	@echo "$@ is missing while the chains run"; exit 1
else
$(ECO_DESIGN): design.json eco/design.py $(ECO_PATCHES) $(wildcard rtl/*.v tb/*.sv model/*.py tests/unit/*)
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)/tests
	cp -r rtl tb model design.json $(ECO_SOURCE_DIR)/
	cp -r tests/unit $(ECO_SOURCE_DIR)/tests/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --forward --no-backup-if-mismatch -r - -d $(ECO_SOURCE_DIR) < $$patch || exit 1; \
	done
	python3 eco/design.py $(ECO_SOURCE_DIR)
endif
