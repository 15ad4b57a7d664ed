include tools/tools.mk

# SOURCE DATES
# A fresh checkout dates every file now. Unmodified tracked files take the
# date of the commit that last changed them, so a stage is redone when its
# inputs' content changes and a restored build folder is reused.
SOURCE_DATES := $(shell python3 scripts/restore_mtimes.py)

LEVELS = prach_antenna bluetail_prach
LEVEL ?= prach_antenna

# GRADE
# A make with GRADE=122 builds the 122.88 MHz grade from its own copy of the
# sources (grade/grade.mk), one with GRADE=low_power the low-power revision
# (low_power/low_power.mk), and one with GRADE=compact the compact
# derivative of that revision (compact/compact.mk). Every level's build
# folder, constraint files and sign-off configuration then take the suffix
# $(G).
GRADE ?=
G = $(if $(GRADE),_$(GRADE))
GRADE_SOURCE_FOLDER_122 = grade
GRADE_SOURCE_FOLDER_low_power = low_power
GRADE_SOURCE_FOLDER_compact = compact
GRADE_SOURCE_DIR = build/$(GRADE_SOURCE_FOLDER_$(GRADE))/source
GRADE_FLOW_ENV = $(if $(GRADE),FLOW_ABSTRACT=build/prach_antenna$(G)/layout FLOW_REVISION=$(GRADE))

# KIT VIEWS
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MASTERS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_SLOW_LIBS = $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
SRAM_LEFS = $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/lef/$(master).lef)

# LEVELS
# The RTL files of each level are those of its design description. The
# release top is built from release 1.1's copy of the sources (eco/eco.mk),
# and the partition, which release 1.1 did not change, from rtl/.
RELEASE_TOP_DESIGN = build/eco/source/design.json
design_config = $(if $(GRADE),$(GRADE_SOURCE_DIR)/$(if $(filter bluetail_prach,$(1)),design.json,designs/$(1).json),$(if $(filter bluetail_prach,$(1)),$(RELEASE_TOP_DESIGN),designs/$(1).json))
design_files = $(shell test -f $(call design_config,$(1)) && python3 -c 'import json; print(" ".join(json.load(open("$(call design_config,$(1))"))["files"]))')

prach_antenna_LIBS = $(SRAM_SLOW_LIBS)
prach_antenna_LEFS = $(SRAM_LEFS)
prach_antenna_BLACKBOXES =
prach_antenna_CLOCKS = clk_core
prach_antenna_RESETS = rst_core_n

# The top is synthesized with the partition and the PHY as black boxes.
bluetail_prach_LIBS = $(SRAM_SLOW_LIBS) $(wildcard views/sample_link_phy_slow*.lib)
bluetail_prach_LEFS = $(SRAM_LEFS) $(wildcard views/sample_link_phy.lef)
bluetail_prach_BLACKBOXES = prach_antenna sample_link_phy
bluetail_prach_CLOCKS = clk_core hclk
bluetail_prach_RESETS = rst_core_n hresetn

netlist = build/$(1)$(G)/synth/$(1).v

# Layout outputs, as the layout rules name them.
PLACED_PREFIX ?= build/$(1)$(G)/layout/detail_place
placed_def = $(call PLACED_PREFIX,$(1)).def
placed_netlist = $(call PLACED_PREFIX,$(1)).v

-include flow/layout.mk
-include flow/views.mk
-include scripts/checks.mk
-include eco/eco.mk
-include grade/grade.mk
-include low_power/low_power.mk
-include compact/compact.mk
-include tests/unit/units.mk
-include tests/mutants/draws.mk
-include tests/periods/periods.mk

.PHONY: all synth equivalence early signoff ci clean
.PHONY: $(foreach level,$(LEVELS),synth-$(level) equivalence-$(level) early-$(level) bench-$(level))

all: synth

# SYNTHESIS
synth: synth-$(LEVEL)

define synthesis_rules
synth-$(1): $(call netlist,$(1))

$(call netlist,$(1)): $$(call design_files,$(1)) $$(call design_config,$(1)) constraints/$(1)$(G).sdc tools/synth.tcl tools/tools.mk $$($(1)_LIBS) $$($(1)_LEFS)
	rm -rf build/$(1)$(G)/synth
	mkdir -p build/$(1)$(G)/synth
	SYNTH_TOP=$(1) SYNTH_OUT=build/$(1)$(G)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES="$$(call design_files,$(1))" SYNTH_SDC=constraints/$(1)$(G).sdc \
	SYNTH_LIBS="$$($(1)_LIBS)" SYNTH_LEFS="$$($(1)_LEFS)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	$(SYNTH_RUN) > build/$(1)$(G)/synth/synth.log 2>&1 || { tail -20 build/$(1)$(G)/synth/synth.log; exit 1; }
	python3 scripts/unit_cells.py $$@ > build/$(1)$(G)/synth/units.txt
	cat build/$(1)$(G)/synth/units.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

# EQUIVALENCE
# The last netlist of the flow is proved against the RTL: the partition's
# placed netlist, which CI places, and the top's placed netlist where there
# is one, else its synthesized netlist. Scan outputs are left out of both
# designs and scan_en is held low.
prach_antenna_LAST = $(call placed_netlist,prach_antenna)
bluetail_prach_LAST = $(firstword $(wildcard $(call placed_netlist,bluetail_prach)) $(call netlist,bluetail_prach))

equivalence: equivalence-$(LEVEL)

define equivalence_rules
equivalence-$(1): $$($(1)_LAST) $(call netlist,$(1))
	EQUIV_FILES="$$(call design_files,$(1))" EQUIV_LIBS="$(STDCELL_SLOW) $$($(1)_LIBS)" \
	EQUIV_CLOCKS="$$($(1)_CLOCKS)" EQUIV_RESETS="$$($(1)_RESETS)" EQUIV_BLACKBOXES="$$($(1)_BLACKBOXES)" EQUIV_SCAN_PORTS=scan_out \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) \
	$(EQUIV_RUN) $(1) $$($(1)_LAST) build/$(1)$(G)/synth/stages build/$(1)$(G)/equivalence
endef
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

# SIGN-OFF
# An early run judges the same level of the flow, as a DEF once placed.
prach_antenna_EARLY = $(call placed_def,prach_antenna)
bluetail_prach_EARLY = $(firstword $(wildcard $(call placed_def,bluetail_prach)) $(call netlist,bluetail_prach))

early: $(foreach level,$(LEVELS),early-$(level))

define signoff_rules
early-$(1): $$($(1)_EARLY)
	signoff run signoff/$(1)$(G).toml --early $$($(1)_EARLY) --out build/early/$(1)$(G)

bench-$(1): $(call design_config,$(1))
	signoff run signoff/$(1)$(G).toml --only lock,design,bench,coverage,mutants --out build/ci/$(1)$(G)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

# The partition is signed off first, since the top's levels check needs
# its whole run. Each level's run goes to build/signoff/LEVEL. The project's
# own checks, the comparison of the flow's slack with sign-off's and the
# hand-off views follow. The 122.88 MHz grade runs the same steps
# on its own levels with GRADE=122, the low-power revision with
# GRADE=low_power, with its power by unit and over whole slots, and the
# compact derivative with GRADE=compact, as the revision. The four chains
# run side by side, each with its own threads, and each writes its log to
# build/signoff_logs. Every step runs, and the make fails at the end if any
# did.
SIGNOFF_JOBS ?= 4

signoff-%: gds-%
	signoff run signoff/$*$(G).toml -j $(SIGNOFF_JOBS)

RELEASE_STEPS = signoff-prach_antenna signoff-bluetail_prach correlate power-units power-slots \
    floorplan-check-prach_antenna floorplan-check-bluetail_prach keep-out-bluetail_prach checks views
GRADE_STEPS = signoff-prach_antenna signoff-bluetail_prach correlate \
    floorplan-check-prach_antenna floorplan-check-bluetail_prach keep-out-bluetail_prach checks views
LOW_POWER_STEPS = $(GRADE_STEPS) equivalence-prach_antenna equivalence-bluetail_prach power-units power-slots
COMPACT_STEPS = $(LOW_POWER_STEPS)

# SOURCE COPIES
# The release copy in build/eco/source feeds the other three, and a rule
# that renews a copy first deletes it. The copies are therefore made once,
# before the chains start, and the chains run with SOURCES_FROZEN=1, under
# which a copy's rule only checks that it is there (eco/eco.mk,
# grade/grade.mk, low_power/low_power.mk, compact/compact.mk).
.PHONY: sources
sources:
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory grade-sources low-power-sources compact-sources

.PHONY: signoff-release signoff-grade signoff-low-power signoff-compact
signoff-release:
	@failed=""; \
	for step in $(RELEASE_STEPS); do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

signoff-grade: grade-sources
	@failed=""; \
	for step in $(GRADE_STEPS); do \
	    echo "=== $$step (grade $(or $(GRADE),122))"; \
	    $(MAKE) --no-print-directory $$step GRADE=$(or $(GRADE),122) || failed="$$failed $$step"; \
	done; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

signoff-low-power: low-power-sources
	@failed=""; \
	for step in $(LOW_POWER_STEPS); do \
	    echo "=== $$step (low-power revision)"; \
	    $(MAKE) --no-print-directory $$step GRADE=low_power || failed="$$failed $$step"; \
	done; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

signoff-compact: compact-sources
	@failed=""; \
	for step in $(COMPACT_STEPS); do \
	    echo "=== $$step (compact derivative)"; \
	    $(MAKE) --no-print-directory $$step GRADE=compact || failed="$$failed $$step"; \
	done; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

SIGNOFF_CHAINS = release grade low-power compact

signoff:
	@mkdir -p build/signoff_logs
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory sources > build/signoff_logs/sources.log 2>&1 \
	    || { tail -20 build/signoff_logs/sources.log; exit 1; }; \
	pids=""; \
	for chain in $(SIGNOFF_CHAINS); do \
	    $(MAKE) --no-print-directory signoff-$$chain SOURCES_FROZEN=1 > build/signoff_logs/$$chain.log 2>&1 & pids="$$pids $$chain:$$!"; \
	done; \
	failed=""; \
	for entry in $$pids; do \
	    wait $${entry#*:} || failed="$$failed $${entry%%:*}"; \
	done; \
	for chain in $(SIGNOFF_CHAINS); do \
	    echo "=== $$chain (build/signoff_logs/$$chain.log)"; \
	    grep -E '^=== |^SIGNOFF |passed, [0-9]+ failed$$|^failed:|is missing while the chains run' build/signoff_logs/$$chain.log; \
	done; \
	echo "make signoff took $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	[ -z "$$failed" ] || { echo "failed chains:$$failed"; exit 1; }

# CONTINUOUS INTEGRATION
# Every step runs, and the summary line counts the steps that failed.
CI_STEPS = bench-prach_antenna bench-bluetail_prach units-eco \
    place-prach_antenna equivalence-prach_antenna floorplan-check-prach_antenna \
    early-prach_antenna early-bluetail_prach grade-early low-power-early compact-early \
    xcheck-prach_antenna xcheck-bluetail_prach scan-shift-prach_antenna

# The grade's two configurations are read with their design descriptions,
# and judged early on the grade's placed partition and synthesized top.
.PHONY: grade-early
grade-early: grade-sources
	signoff run signoff/prach_antenna_122.toml --only lock,design --out build/ci/prach_antenna_122
	signoff run signoff/bluetail_prach_122.toml --only lock,design --out build/ci/bluetail_prach_122
	$(MAKE) --no-print-directory early-prach_antenna early-bluetail_prach GRADE=122

# The low-power revision's RTL differs from the release's, so its top's bench
# runs with coverage and mutants, and both levels are judged early as the
# grade's are.
.PHONY: low-power-early
low-power-early: low-power-sources
	signoff run signoff/prach_antenna_low_power.toml --only lock,design --out build/ci/prach_antenna_low_power
	$(MAKE) --no-print-directory bench-bluetail_prach early-prach_antenna early-bluetail_prach GRADE=low_power

# The compact derivative's RTL is the revision's, whose bench runs above, so
# its two configurations are read with their design descriptions and its
# levels judged early on its own floorplan.
.PHONY: compact-early
compact-early: compact-sources
	signoff run signoff/prach_antenna_compact.toml --only lock,design --out build/ci/prach_antenna_compact
	signoff run signoff/bluetail_prach_compact.toml --only lock,design --out build/ci/bluetail_prach_compact
	$(MAKE) --no-print-directory early-prach_antenna early-bluetail_prach GRADE=compact

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; \
	    fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf build/prach_antenna build/bluetail_prach build/prach_antenna_122 build/bluetail_prach_122 build/grade build/signoff
	rm -rf build/prach_antenna_low_power build/bluetail_prach_low_power build/low_power build/power build/power_low_power
	rm -rf build/prach_antenna_compact build/bluetail_prach_compact build/compact build/power_compact
