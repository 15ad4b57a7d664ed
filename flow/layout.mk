# LAYOUT
# Each stage reads the database of the one before and writes its own, with
# the netlist and constraints of its level. The top also needs the
# partition's abstract and the PHY views. With GRADE set, every folder and
# constraint file takes the grade's suffix $(G) (grade/grade.mk).
LAYOUT_LEVELS = prach_antenna bluetail_prach
LAYOUT_THREADS ?= 4
LAYOUT_SCRIPTS = flow/settings.tcl $(if $(filter compact,$(GRADE)),flow/compact.tcl)
PARTITION_VIEWS = build/prach_antenna$(G)/layout/prach_antenna.lef \
	build/prach_antenna$(G)/layout/prach_antenna_slow.lib \
	build/prach_antenna$(G)/layout/prach_antenna_typ.lib \
	build/prach_antenna$(G)/layout/prach_antenna_fast.lib
PHY_VIEWS = views/sample_link_phy.lef views/sample_link_phy_slow_1p08V_125C.lib
prach_antenna_LAYOUT_VIEWS =
bluetail_prach_LAYOUT_VIEWS = $(PARTITION_VIEWS) $(PHY_VIEWS)
prach_antenna_GDS_VIEWS =
bluetail_prach_GDS_VIEWS = build/prach_antenna$(G)/layout/final.gds

# RC CORNERS
# The finish stage writes the routed layout's parasitics at max, nominal and
# min RC, and each timing corner is read with the RC that sign-off pairs
# with it.
RC_CORNERS = max nom min
RC_OF_slow = max
RC_OF_typ = nom
RC_OF_fast = min

# One stage: level, stage, input stage
define layout_stage
build/$(1)$(G)/layout/$(2).odb: $(if $(3),build/$(1)$(G)/layout/$(3).odb,build/$(1)$(G)/synth/$(1).v constraints/$(1)$(G).func.sdc $($(1)_LAYOUT_VIEWS)) flow/$(2).tcl $(LAYOUT_SCRIPTS)
	mkdir -p build/$(1)$(G)/layout
	FLOW_LEVEL=$(1) $(GRADE_FLOW_ENV) FLOW_NETLIST=build/$(1)$(G)/synth/$(1).v FLOW_SDC=constraints/$(1)$(G).func.sdc \
	FLOW_IN=build/$(1)$(G)/layout/$(3).odb FLOW_OUT=build/$(1)$(G)/layout/$(2) FLOW_THREADS=$(LAYOUT_THREADS) \
	$(PNR_RUN) flow/$(2).tcl > build/$(1)$(G)/layout/$(2).log 2>&1 || { tail -20 build/$(1)$(G)/layout/$(2).log; exit 1; }
endef

# The stages behind the clock tree time the slow and fast corners together,
# and read the SDC without the case analysis of the test controls, so that
# the scan shift paths get hold repair and the test nets get buffers. Only
# the router takes more threads.
ROUTE_THREADS ?= 8

# One stage behind the tree: level, stage, input, output, threads
define routed_stage
build/$(1)$(G)/layout/$(4).odb: build/$(1)$(G)/layout/$(3).odb flow/$(2).tcl flow/corners.tcl flow/top_constraints.tcl flow/clock_sinks.tcl constraints/$(1)$(G).sdc $(LAYOUT_SCRIPTS)
	FLOW_LEVEL=$(1) $(GRADE_FLOW_ENV) FLOW_SDC=constraints/$(1)$(G).sdc \
	FLOW_IN=build/$(1)$(G)/layout/$(3).odb FLOW_OUT=build/$(1)$(G)/layout/$(4) FLOW_THREADS=$(5) \
	$(PNR_RUN) flow/$(2).tcl > build/$(1)$(G)/layout/$(4).log 2>&1 || { tail -20 build/$(1)$(G)/layout/$(4).log; exit 1; }
endef

define layout_rules
$(call layout_stage,$(1),floorplan,)
$(call layout_stage,$(1),scan_replace,floorplan)
$(call layout_stage,$(1),pdn,scan_replace)
$(call layout_stage,$(1),global_place,pdn)
$(call layout_stage,$(1),scan_stitch,global_place)
$(call layout_stage,$(1),spares,scan_stitch)
$(call layout_stage,$(1),detail_place,spares)

build/$(1)$(G)/layout/detail_place.def build/$(1)$(G)/layout/detail_place.v: build/$(1)$(G)/layout/detail_place.odb
	@test -f $$@

build/$(1)$(G)/layout/placed.png: build/$(1)$(G)/layout/detail_place.def flow/picture.tcl $(LAYOUT_SCRIPTS)
	FLOW_LEVEL=$(1) $(GRADE_FLOW_ENV) FLOW_DEF=$$< FLOW_OUT=build/$(1)$(G)/layout/placed \
	$(OPENROAD_PICTURE) flow/picture.tcl > build/$(1)$(G)/layout/picture.log 2>&1 \
	    || { tail -20 build/$(1)$(G)/layout/picture.log; exit 1; }

$(call routed_stage,$(1),clock_tree,detail_place,clock_tree,$(LAYOUT_THREADS))
$(call routed_stage,$(1),global_route,clock_tree,global_route,$(LAYOUT_THREADS))
$(call routed_stage,$(1),detail_route,global_route,detail_route,$(ROUTE_THREADS))
$(call routed_stage,$(1),eco,detail_route,eco,$(ROUTE_THREADS))
$(call routed_stage,$(1),finish,eco,final,$(LAYOUT_THREADS))
build/$(1)$(G)/layout/final.odb: flow/extraction.tcl flow/extract_def.tcl

# The finish stage writes these before its database, so each takes the
# database's date, or every later make would take them for stale.
build/$(1)$(G)/layout/final.def build/$(1)$(G)/layout/final.v $(foreach rc,$(RC_CORNERS),build/$(1)$(G)/layout/final.$(rc).spef): build/$(1)$(G)/layout/final.odb
	@test -f $$@ && touch -r $$< $$@

build/$(1)$(G)/layout/final.gds: build/$(1)$(G)/layout/final.def flow/merge_gds.py $($(1)_GDS_VIEWS)
	FLOW_LEVEL=$(1) $(GRADE_FLOW_ENV) FLOW_DEF=$$< FLOW_OUT=build/$(1)$(G)/layout/final \
	python3 flow/merge_gds.py > build/$(1)$(G)/layout/merge_gds.log 2>&1 \
	    || { tail -20 build/$(1)$(G)/layout/merge_gds.log; exit 1; }

# The congestion map needs a GUI session, drawn offscreen, whose script
# ends with exit.
build/$(1)$(G)/layout/congestion.northwest.png: build/$(1)$(G)/layout/global_route.odb flow/congestion_picture.tcl $(LAYOUT_SCRIPTS)
	FLOW_LEVEL=$(1) $(GRADE_FLOW_ENV) FLOW_DEF=build/$(1)$(G)/layout/global_route.def FLOW_OUT=build/$(1)$(G)/layout/congestion \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash -threads $(LAYOUT_THREADS) flow/congestion_picture.tcl \
	    > build/$(1)$(G)/layout/congestion_picture.log 2>&1 || { tail -20 build/$(1)$(G)/layout/congestion_picture.log; exit 1; }

build/$(1)$(G)/layout/routed.png: build/$(1)$(G)/layout/final.def flow/picture.tcl $(LAYOUT_SCRIPTS)
	FLOW_LEVEL=$(1) $(GRADE_FLOW_ENV) FLOW_DEF=$$< FLOW_OUT=build/$(1)$(G)/layout/routed \
	$(OPENROAD_PICTURE) flow/picture.tcl > build/$(1)$(G)/layout/routed_picture.log 2>&1 \
	    || { tail -20 build/$(1)$(G)/layout/routed_picture.log; exit 1; }

.PHONY: global-place-$(1) place-$(1) floorplan-check-$(1) route-$(1) gds-$(1) congestion-$(1)
global-place-$(1): build/$(1)$(G)/layout/global_place.odb

route-$(1): build/$(1)$(G)/layout/final.def

gds-$(1): build/$(1)$(G)/layout/final.gds build/$(1)$(G)/layout/routed.png

congestion-$(1): build/$(1)$(G)/layout/congestion.northwest.png

place-$(1): build/$(1)$(G)/layout/detail_place.def build/$(1)$(G)/layout/placed.png

floorplan-check-$(1): build/$(1)$(G)/layout/detail_place.def
	FLOW_LEVEL=$(1) $(GRADE_FLOW_ENV) FLOW_DEF=$$< $(OPENROAD) -no_init -exit -threads $(LAYOUT_THREADS) flow/check_floorplan.tcl
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))

# KEEP-OUTS AS DELIVERED
# Port buffers, the tree, the repairs, diodes and fill are added after
# detail placement, so the PHY's halo is checked again on the routed top.
KEEP_OUT_DEF ?= build/bluetail_prach$(G)/layout/final.def

.PHONY: keep-out-bluetail_prach
keep-out-bluetail_prach: $(KEEP_OUT_DEF)
	FLOW_LEVEL=bluetail_prach FLOW_CHECKS=keep_out $(GRADE_FLOW_ENV) FLOW_DEF=$< \
	$(OPENROAD) -no_init -exit -threads $(LAYOUT_THREADS) flow/check_floorplan.tcl

# PARTITION ABSTRACT
# One session for each corner, on the routed partition and the corner's
# own RC, with every test arc kept for the top's shift mode.
build/prach_antenna$(G)/layout/prach_antenna_%.lib: build/prach_antenna$(G)/layout/final.odb \
	    $(foreach rc,$(RC_CORNERS),build/prach_antenna$(G)/layout/final.$(rc).spef) flow/abstract.tcl constraints/prach_antenna$(G).sdc $(LAYOUT_SCRIPTS)
	FLOW_LEVEL=prach_antenna $(GRADE_FLOW_ENV) FLOW_SDC=constraints/prach_antenna$(G).sdc FLOW_CORNER=$* \
	FLOW_IN=$< FLOW_SPEF=build/prach_antenna$(G)/layout/final.$(RC_OF_$*).spef \
	FLOW_OUT=build/prach_antenna$(G)/layout/prach_antenna FLOW_THREADS=$(LAYOUT_THREADS) \
	$(PNR_RUN) flow/abstract.tcl > build/prach_antenna$(G)/layout/abstract_$*.log 2>&1 \
	    || { tail -20 build/prach_antenna$(G)/layout/abstract_$*.log; exit 1; }

build/prach_antenna$(G)/layout/prach_antenna.lef: build/prach_antenna$(G)/layout/prach_antenna_slow.lib
	@test -f $@

.PHONY: abstract
abstract: $(PARTITION_VIEWS)
