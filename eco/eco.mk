# FUNCTIONAL CHANGE AFTER RELEASE
# The change to the RTL, model, testbench and unit benches is a set of patches, applied to
# a copy of the frozen sources in build/eco/source. The copy is synthesized
# for the equivalence check, and the routed top is changed by metal only
# (flow/metal_eco.mk, with eco/bluetail_prach.metal.tcl).
ECO_DIR = build/eco
ECO_SOURCE_DIR = $(ECO_DIR)/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = $(ECO_SOURCE_DIR)/design.json
ECO_NETLIST = $(ECO_DIR)/synth/bluetail_prach.v

.PHONY: eco-sources eco-synth signoff-eco bench-eco scan-shift-eco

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

# SYNTHESIS OF THE CHANGED RTL
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_DESIGN) constraints/bluetail_prach.sdc tools/synth.tcl tools/tools.mk $(bluetail_prach_LIBS) $(bluetail_prach_LEFS)
	rm -rf $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth
	SYNTH_TOP=bluetail_prach SYNTH_OUT=$(ECO_DIR)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')" \
	SYNTH_SDC=constraints/bluetail_prach.sdc \
	SYNTH_LIBS="$(bluetail_prach_LIBS)" SYNTH_LEFS="$(bluetail_prach_LEFS)" SYNTH_BLACKBOXES="$(bluetail_prach_BLACKBOXES)" \
	$(SYNTH_RUN) > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }

# SIGN-OFF
# The changed top's whole run follows the release top's. The bench runs of
# the changed RTL also run in CI.
signoff-eco: metal-eco-bluetail_prach $(ECO_NETLIST)
	signoff run signoff/bluetail_prach_metal_eco.toml -j $(SIGNOFF_JOBS)

bench-eco: $(ECO_DESIGN)
	signoff run signoff/bluetail_prach_metal_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/bluetail_prach_metal_eco

# SCAN
# The new register stays off the chains, so the changed netlist must still
# shift every chain as the stitched one does.
scan-shift-eco: $(bluetail_prach_METAL_ECO_DIR)/final.v $(call placed_netlist,prach_antenna)
	SIM_RUN="$(SIM_RUN)" python3 scripts/scan_shift/scan_shift.py --level bluetail_prach \
	    --netlist $< --work build/checks/scan_shift_eco --threads $(CHECK_THREADS)
