# CHECKS
# The simulator command comes from the tool settings as SIM_RUN. Each check
# prints one result line per item and a closing count, and fails on any miss.
CHECK_THREADS = 4

.PHONY: checks scan-shift $(foreach level,$(LEVELS),scan-shift-$(level) xcheck-$(level) correlate-$(level)) xcheck flat-timing correlate

checks: xcheck scan-shift flat-timing

# SCAN SHIFT
# Patterns through every chain of a level's placed netlist, with both clocks
# at the shift period.
scan-shift: $(foreach level,$(LEVELS),scan-shift-$(level))

scan-shift-prach_antenna: $(call placed_netlist,prach_antenna)
	SIM_RUN="$(SIM_RUN)" python3 scripts/scan_shift/scan_shift.py --level prach_antenna --grade "$(GRADE)" --threads $(CHECK_THREADS)

scan-shift-bluetail_prach: $(call placed_netlist,bluetail_prach) $(call placed_netlist,prach_antenna)
	SIM_RUN="$(SIM_RUN)" python3 scripts/scan_shift/scan_shift.py --level bluetail_prach --grade "$(GRADE)" --threads $(CHECK_THREADS)

# FOUR-STATE RESET CHECK
# The RTL of each level from both resets through a short run of traffic, with
# every control output watched for an unknown value.
xcheck: $(foreach level,$(LEVELS),xcheck-$(level))

define xcheck_rule
xcheck-$(1): $(call design_config,$(1))
	SIM_RUN="$(SIM_RUN)" python3 scripts/xcheck/xcheck.py --level $(1) --threads $(CHECK_THREADS) \
	    --design $(call design_config,$(1)) --work build/checks/xcheck/$(1)$(G)
endef
$(foreach level,$(LEVELS),$(eval $(call xcheck_rule,$(level))))

# FLAT TIMING
# Both routed levels in one timer session for each mode and corner, with
# every partition linked as its netlist and given its own parasitics. The
# inputs are each level's sign-off outputs. The functional logs keep the
# corner's name alone and the others take the mode's name in front. A run
# passes only with a clean exit and a closing count without a miss. With
# GRADE set, the grade's own levels, sign-off runs and constraints are timed.
FLAT_TOP_SIGNOFF ?= build/signoff/bluetail_prach$(G)
FLAT_PARTITION_SIGNOFF ?= build/signoff/prach_antenna$(G)
FLAT_CONSTRAINTS ?= constraints
FLAT_OUT ?= build/flat$(G)
FLAT_SCRIPT ?= scripts/flat_timing/flat_timing.tcl
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast typ

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@failed=""; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        log=$(FLAT_OUT)/$$corner.log; \
	        [ $$mode = func ] || log=$(FLAT_OUT)/$${mode}_$$corner.log; \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS) FLAT_GRADE=$(GRADE) \
	        FLAT_TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) FLAT_PARTITION_SIGNOFF=$(FLAT_PARTITION_SIGNOFF) \
	        $(PNR) -no_init -no_splash -exit -threads $(CHECK_THREADS) $(FLAT_SCRIPT) > $$log 2>&1 \
	            && grep -qE '^[0-9]+ passed, 0 failed$$' $$log \
	            || failed="$$failed $$mode/$$corner"; \
	        echo "=== flat timing, $$mode mode, $$corner corner ($$log)"; \
	        grep -E '^(PASS|FAIL) |^clock (sinks|mean) |^group |^(lane|coef|seq|rst|res|sts)_ |^scan_(in|out) |passed, .* failed$$|^Error' $$log; \
	    done; \
	done; \
	[ -z "$$failed" ] || { echo "flat timing failed at:$$failed"; exit 1; }

# SLACK CORRELATION
# The flow's own slack on each routed level, with the SPEF that the corner
# pairs with, at the three worst setup endpoints of a sign-off run at the
# slow corner and the three worst hold endpoints at the fast one. A
# difference over the bound fails.
CORRELATE_SIGNOFF ?= build/signoff
CORRELATE_OUT ?= build/correlate
CORRELATE_BOUND_PS ?= 5

correlate: $(foreach level,$(LEVELS),correlate-$(level))

$(foreach level,$(LEVELS),correlate-$(level)): correlate-%:
	@mkdir -p $(CORRELATE_OUT)
	@failed=""; \
	for corner in slow fast; do \
	    case $$corner in slow) rc=$(RC_OF_slow);; fast) rc=$(RC_OF_fast);; esac; \
	    log=$(CORRELATE_OUT)/$*$(G).$$corner.log; \
	    FLOW_LEVEL=$* $(GRADE_FLOW_ENV) FLOW_CORNER=$$corner CORRELATE_SIGNOFF=$(CORRELATE_SIGNOFF)/$*$(G) \
	    CORRELATE_DB=build/$*$(G)/layout/final.odb CORRELATE_SPEF=build/$*$(G)/layout/final.$$rc.spef \
	    CORRELATE_SDC=constraints/$*$(G).func.sdc \
	    CORRELATE_BOUND_PS=$(CORRELATE_BOUND_PS) $(PNR) -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	        scripts/correlate_slack.tcl > $$log 2>&1 \
	        && grep -qE '^[0-9]+ passed, 0 failed$$' $$log \
	        || failed="$$failed $$corner"; \
	    echo "=== slack correlation, $*$(G), $$corner corner ($$log)"; \
	    grep -E '^(PASS|FAIL) |^(check|setup|hold) |passed, .* failed$$|^Error' $$log; \
	done; \
	[ -z "$$failed" ] || { echo "slack correlation failed at:$$failed"; exit 1; }

# EXTRA DRC RULES
# The kit's extra rules (its maximal deck) on the delivered top's GDS, which
# the top's sign-off leaves out as a release run does over 10,000 cells.
# They take over an hour on the top, so they run outside make signoff. With
# GRADE set, the grade's top is checked.
DRC_EXTRA_GDS ?= build/bluetail_prach$(G)/layout/final.gds
DRC_EXTRA_OUT ?= build/drc_extra$(G)
DRC_EXTRA_THREADS ?= 4
DRC_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

.PHONY: drc-extra
drc-extra: $(DRC_EXTRA_GDS)
	@rm -rf $(DRC_EXTRA_OUT) && mkdir -p $(DRC_EXTRA_OUT)
	@start=$$(date +%s); \
	klayout -b -r $(DRC_DECKS)/rule_decks/sg13g2_maximal.drc -rd input=$(abspath $<) -rd topcell=bluetail_prach \
	    -rd report=$(abspath $(DRC_EXTRA_OUT))/maximal.lyrdb -rd log=$(abspath $(DRC_EXTRA_OUT))/maximal.log \
	    -rd run_mode=deep -rd threads=$(DRC_EXTRA_THREADS) > $(DRC_EXTRA_OUT)/klayout.log 2>&1 \
	    || { tail -20 $(DRC_EXTRA_OUT)/klayout.log; exit 1; }; \
	echo "extra rules on $< took $$(( ($$(date +%s) - start) / 60 )) minutes"
	python3 scripts/drc_extra/count_markers.py $(DRC_EXTRA_OUT)/maximal.lyrdb

# POWER BY UNIT AND OVER WHOLE SLOTS
# Each level's power from its sign-off run by unit, class and register
# activity, and the power over whole slots of the same workload, from the
# first slot marker to the end of the last slot and over the first series of
# back-to-back slots, measured by sign-off's own power check with a window.
# The windowed top counts each partition at the partition's windowed figure.
# Without GRADE the release's partition and delivered top are read, with
# GRADE set the grade's or revision's levels.
POWER_OUT ?= build/power$(G)
POWER_PARTITION_SIGNOFF ?= build/signoff/prach_antenna$(G)
POWER_TOP_CONFIG ?= bluetail_prach$(G)
POWER_TOP_SIGNOFF ?= build/signoff/$(POWER_TOP_CONFIG)
POWER_SLOTS = $(POWER_OUT)/slots
# The goal on power_mw of the revision and the derivative is judged in the
# window too, from the locked limits, since sign-off's goals check also asks
# for figures that a power run does not measure.
POWER_SLOT_GOAL = $(if $(filter low_power compact,$(GRADE)),--goal signoff/$(1)$(G).limits.toml)

.PHONY: power-units power-slots
power-units:
	@mkdir -p $(POWER_OUT)
	python3 scripts/power_units.py $(POWER_PARTITION_SIGNOFF) --title "prach_antenna$(G), whole run" \
	    --registers $(POWER_OUT)/prach_antenna.registers.tsv > $(POWER_OUT)/prach_antenna.units.rst
	python3 scripts/power_units.py $(POWER_TOP_SIGNOFF) --block prach_antenna=$(POWER_PARTITION_SIGNOFF) \
	    --title "$(POWER_TOP_CONFIG), whole run" \
	    --registers $(POWER_OUT)/bluetail_prach.registers.tsv > $(POWER_OUT)/bluetail_prach.units.rst
	@cat $(POWER_OUT)/prach_antenna.units.rst $(POWER_OUT)/bluetail_prach.units.rst

power-slots:
	@mkdir -p $(POWER_SLOTS)
	@for window in slots back_to_back; do \
	    option=$$([ $$window = back_to_back ] && echo --back-to-back); \
	    python3 scripts/power_window.py signoff/prach_antenna$(G).toml $(POWER_PARTITION_SIGNOFF) \
	        $(POWER_SLOTS)/$$window/prach_antenna$(G).toml $$option || exit 1; \
	    signoff run $(POWER_SLOTS)/$$window/prach_antenna$(G).toml --only power \
	        --out $(POWER_SLOTS)/$$window/prach_antenna > $(POWER_SLOTS)/$$window/prach_antenna.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|ERROR|N/A) |^figures|^SIGNOFF' $(POWER_SLOTS)/$$window/prach_antenna.log; \
	    [ $$status -eq 0 ] || exit 1; \
	    python3 scripts/power_window.py signoff/$(POWER_TOP_CONFIG).toml $(POWER_TOP_SIGNOFF) \
	        $(POWER_SLOTS)/$$window/$(POWER_TOP_CONFIG).toml --block prach_antenna=$(POWER_SLOTS)/$$window/prach_antenna $$option || exit 1; \
	    signoff run $(POWER_SLOTS)/$$window/$(POWER_TOP_CONFIG).toml --only power \
	        --out $(POWER_SLOTS)/$$window/bluetail_prach > $(POWER_SLOTS)/$$window/bluetail_prach.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|ERROR|N/A) |^figures|^SIGNOFF' $(POWER_SLOTS)/$$window/bluetail_prach.log; \
	    [ $$status -eq 0 ] || exit 1; \
	    python3 scripts/power_units.py $(POWER_SLOTS)/$$window/prach_antenna --title "prach_antenna$(G), $$window" \
	        $(call POWER_SLOT_GOAL,prach_antenna) > $(POWER_OUT)/prach_antenna.$$window.rst || exit 1; \
	    python3 scripts/power_units.py $(POWER_SLOTS)/$$window/bluetail_prach --block prach_antenna=$(POWER_SLOTS)/$$window/prach_antenna \
	        --title "$(POWER_TOP_CONFIG), $$window" $(call POWER_SLOT_GOAL,bluetail_prach) > $(POWER_OUT)/bluetail_prach.$$window.rst || exit 1; \
	    head -4 $(POWER_OUT)/prach_antenna.$$window.rst $(POWER_OUT)/bluetail_prach.$$window.rst; \
	    grep -h '^goal:' $(POWER_OUT)/prach_antenna.$$window.rst $(POWER_OUT)/bluetail_prach.$$window.rst || true; \
	done
