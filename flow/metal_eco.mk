# METAL-ONLY CHANGE
# A patch in eco/ reconnects spare cells on a level's frozen routed
# database. Only the touched nets are routed again, and the new database,
# netlist, parasitics and GDS go to a folder of their own.
# A trial on another database takes LEVEL_METAL_ECO_START, _DIR and _PATCH
# on the command line.
METAL_ECO_THREADS ?= $(ROUTE_THREADS)

define metal_eco_rules
$(1)_METAL_ECO_START ?= build/$(1)/layout/final.odb
$(1)_METAL_ECO_DIR ?= build/$(1)/metal_eco
$(1)_METAL_ECO_PATCH ?= eco/$(1).metal.tcl

$$($(1)_METAL_ECO_DIR)/final.odb: $$($(1)_METAL_ECO_START) $$($(1)_METAL_ECO_PATCH) flow/metal_eco.tcl flow/extraction.tcl flow/extract_def.tcl flow/corners.tcl flow/top_constraints.tcl constraints/$(1).sdc $(LAYOUT_SCRIPTS)
	mkdir -p $$($(1)_METAL_ECO_DIR)
	FLOW_LEVEL=$(1) FLOW_SDC=constraints/$(1).sdc FLOW_PATCH=$$($(1)_METAL_ECO_PATCH) \
	FLOW_IN=$$($(1)_METAL_ECO_START) FLOW_OUT=$$($(1)_METAL_ECO_DIR)/final FLOW_THREADS=$(METAL_ECO_THREADS) \
	$(PNR_RUN) flow/metal_eco.tcl > $$($(1)_METAL_ECO_DIR)/final.log 2>&1 \
	    || { tail -20 $$($(1)_METAL_ECO_DIR)/final.log; exit 1; }

$$($(1)_METAL_ECO_DIR)/final.def $$($(1)_METAL_ECO_DIR)/final.v $(foreach rc,$(RC_CORNERS),$$($(1)_METAL_ECO_DIR)/final.$(rc).spef): $$($(1)_METAL_ECO_DIR)/final.odb
	@test -f $$@ && touch -r $$< $$@

$$($(1)_METAL_ECO_DIR)/final.gds: $$($(1)_METAL_ECO_DIR)/final.def flow/merge_gds.py $$($(1)_GDS_VIEWS)
	FLOW_LEVEL=$(1) FLOW_DEF=$$< FLOW_OUT=$$($(1)_METAL_ECO_DIR)/final \
	python3 flow/merge_gds.py > $$($(1)_METAL_ECO_DIR)/merge_gds.log 2>&1 \
	    || { tail -20 $$($(1)_METAL_ECO_DIR)/merge_gds.log; exit 1; }

.PHONY: metal-eco-$(1)
metal-eco-$(1): $$($(1)_METAL_ECO_DIR)/final.gds $$($(1)_METAL_ECO_DIR)/final.v $(foreach rc,$(RC_CORNERS),$$($(1)_METAL_ECO_DIR)/final.$(rc).spef)
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call metal_eco_rules,$(level))))
