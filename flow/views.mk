# HAND-OFF VIEWS
# Every view of both levels and of the PHY goes into one folder. GDS,
# netlist and parasitics at max, nominal and min RC are the layout's own
# files, and the partition's abstract is the one that the top was built on.
# The top's abstract and the stand-alone SDC of each level, mode and corner
# are written here from the routed databases, each corner on its own RC.
VIEWS_DIR = build/views$(G)
VIEW_LEVELS = prach_antenna bluetail_prach

# With GRADE set, the grade's views go to a folder of their own, under the
# same file names.
VIEW_LAYOUT_prach_antenna = build/prach_antenna$(G)/layout
VIEW_LAYOUT_bluetail_prach = build/bluetail_prach$(G)/layout
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEW_THREADS ?= 4

PHY_FILES = sample_link_phy.lef sample_link_phy_model.v \
	sample_link_phy_slow_1p08V_125C.lib sample_link_phy_typ_1p20V_25C.lib sample_link_phy_fast_1p32V_m40C.lib
PHY_LIBRARIES = $(filter %.lib,$(addprefix views/,$(PHY_FILES)))

level_views = $(addprefix $(VIEWS_DIR)/$(1),.gds .v .lef $(foreach rc,$(RC_CORNERS),.$(rc).spef)) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1).$(mode).$(corner).sdc))

VIEW_FILES = $(foreach level,$(VIEW_LEVELS),$(call level_views,$(level))) \
	$(addprefix $(VIEWS_DIR)/,$(PHY_FILES)) $(VIEWS_DIR)/sample_link_stimulus.sv

.PHONY: views views-check
views: $(VIEWS_DIR)/manifest.txt

# LAYOUT FILES
define level_copies
$(VIEWS_DIR)/$(1).gds: $(VIEW_LAYOUT_$(1))/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $$< $$@

$(VIEWS_DIR)/$(1).v: $(VIEW_LAYOUT_$(1))/final.v
	@mkdir -p $(VIEWS_DIR)
	cp $$< $$@

$(VIEWS_DIR)/$(1).%.spef: $(VIEW_LAYOUT_$(1))/final.%.spef
	@mkdir -p $(VIEWS_DIR)
	cp $$< $$@
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call level_copies,$(level))))

# PARTITION ABSTRACT
$(VIEWS_DIR)/prach_antenna.lef: build/prach_antenna$(G)/layout/prach_antenna.lef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/prach_antenna_%.lib: build/prach_antenna$(G)/layout/prach_antenna_%.lib
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# TOP ABSTRACT
# Written like the partition's, one session a corner, on the partition's
# and the PHY's views and the top's own RC of the same corner.
$(VIEWS_DIR)/bluetail_prach_%.lib: $(VIEW_LAYOUT_bluetail_prach)/final.odb build/prach_antenna$(G)/layout/prach_antenna_%.lib \
	    $(foreach rc,$(RC_CORNERS),$(VIEW_LAYOUT_bluetail_prach)/final.$(rc).spef) \
	    flow/abstract.tcl flow/top_constraints.tcl constraints/bluetail_prach$(G).sdc $(PHY_LIBRARIES) $(LAYOUT_SCRIPTS)
	@mkdir -p $(VIEWS_DIR)
	FLOW_LEVEL=bluetail_prach $(GRADE_FLOW_ENV) FLOW_SDC=constraints/bluetail_prach$(G).sdc FLOW_CORNER=$* \
	FLOW_IN=$< FLOW_SPEF=$(VIEW_LAYOUT_bluetail_prach)/final.$(RC_OF_$*).spef \
	FLOW_OUT=$(VIEWS_DIR)/bluetail_prach FLOW_THREADS=$(VIEW_THREADS) \
	$(PNR_RUN) flow/abstract.tcl > $(VIEWS_DIR)/abstract_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/abstract_$*.log; exit 1; }

$(VIEWS_DIR)/bluetail_prach.lef: $(VIEWS_DIR)/bluetail_prach_slow.lib
	@test -f $@

# STAND-ALONE SDC
# The committed SDC of each mode, read on the routed database with the
# corner's parasitics and written back with every value resolved. A
# delivered SDC that still sources a file or calls the mean-arrival helper
# fails.
SDC_SOURCES_NOTHING = ! grep -nE '^[[:space:]]*source[[:space:]]|at_mean_arrival|mean_clock_arrival|/opt/'

define delivered_sdc
$(VIEWS_DIR)/$(1).$(2).$(3).sdc: $(VIEW_LAYOUT_$(1))/final.odb $(VIEW_LAYOUT_$(1))/final.$(RC_OF_$(3)).spef \
	    constraints/$(1)$(G).$(2).sdc constraints/$(1)$(G).sdc flow/deliver_sdc.tcl flow/port_slacks.tcl $(LAYOUT_SCRIPTS) $$($(1)_LAYOUT_VIEWS) $(PHY_LIBRARIES)
	@mkdir -p $(VIEWS_DIR)
	FLOW_LEVEL=$(1) $(GRADE_FLOW_ENV) FLOW_CORNER=$(3) FLOW_SDC=constraints/$(1)$(G).$(2).sdc \
	FLOW_IN=$(VIEW_LAYOUT_$(1))/final.odb FLOW_SPEF=$(VIEW_LAYOUT_$(1))/final.$(RC_OF_$(3)).spef \
	FLOW_OUT=$(VIEWS_DIR)/$(1).$(2) FLOW_THREADS=$(VIEW_THREADS) \
	$(PNR_RUN) flow/deliver_sdc.tcl > $(VIEWS_DIR)/$(1).$(2).$(3).log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/$(1).$(2).$(3).log; exit 1; }
	$(SDC_SOURCES_NOTHING) $$@
endef
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call delivered_sdc,$(level),$(mode),$(corner))))))

# PHY VIEWS
# The PHY's simulation model imports the lane stimulus package, which goes
# with it.
$(addprefix $(VIEWS_DIR)/,$(PHY_FILES)): $(VIEWS_DIR)/%: views/%
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/sample_link_stimulus.sv: tb/sample_link_stimulus.sv
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# CHECK
# Each level and mode at each corner in a session of its own: every LEF and
# Liberty view is read, and the delivered netlist, the corner's parasitics
# and the SDC must give the slack that the source constraints gave on the
# routed database. The manifest is written only when every session passes.
VIEW_CHECKS = $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(level).$(mode).$(corner).$(RC_OF_$(corner)))))

define check_views
failed=""; \
	for check in $(VIEW_CHECKS); do \
	    rc=$${check##*.}; check=$${check%.*}; \
	    level=$${check%%.*}; rest=$${check#*.}; mode=$${rest%%.*}; corner=$${rest#*.}; \
	    log=$(VIEWS_DIR)/check.$$check.log; \
	    FLOW_LEVEL=$$level $(GRADE_FLOW_ENV) FLOW_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_DIR=$(VIEWS_DIR) \
	    FLOW_SPEF=$(VIEWS_DIR)/$$level.$$rc.spef \
	    $(PNR) -no_init -no_splash -exit -threads $(VIEW_THREADS) flow/check_views.tcl > $$log 2>&1 \
	        && grep -qE '^[0-9]+ passed, 0 failed$$' $$log \
	        || failed="$$failed $$check"; \
	    echo "=== views, $$level, $$mode mode, $$corner corner ($$log)"; \
	    grep -E '^(PASS|FAIL) |passed, .* failed$$|^Error' $$log; \
	done; \
	[ -z "$$failed" ] || { echo "view checks failed at:$$failed"; exit 1; }
endef

views-check: $(VIEW_FILES)
	@$(check_views)

$(VIEWS_DIR)/manifest.txt: $(VIEW_FILES) flow/check_views.tcl flow/port_slacks.tcl
	@$(check_views)
	cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEW_FILES)) > manifest.txt
