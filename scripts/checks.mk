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
	SIM_RUN="$(SIM_RUN)" python3 scripts/scan_shift/scan_shift.py --level prach_antenna --threads $(CHECK_THREADS)

scan-shift-bluetail_prach: $(call placed_netlist,bluetail_prach) $(call placed_netlist,prach_antenna)
	SIM_RUN="$(SIM_RUN)" python3 scripts/scan_shift/scan_shift.py --level bluetail_prach --threads $(CHECK_THREADS)

# FOUR-STATE RESET CHECK
# The RTL of each level from both resets through a short run of traffic, with
# every control output watched for an unknown value.
xcheck: $(foreach level,$(LEVELS),xcheck-$(level))

$(foreach level,$(LEVELS),xcheck-$(level)): xcheck-%:
	SIM_RUN="$(SIM_RUN)" python3 scripts/xcheck/xcheck.py --level $* --threads $(CHECK_THREADS)

# FLAT TIMING
# Both routed levels in one timer session for each mode and corner, with
# every partition linked as its netlist and given its own parasitics. The
# inputs are each level's sign-off outputs. The functional logs keep the
# corner's name alone and the others take the mode's name in front. A run
# passes only with a clean exit and a closing count without a miss. The top
# is the one delivered, as changed by metal after release.
FLAT_TOP_SIGNOFF ?= build/signoff/bluetail_prach_metal_eco
FLAT_PARTITION_SIGNOFF ?= build/signoff/prach_antenna
FLAT_CONSTRAINTS ?= constraints
FLAT_OUT ?= build/flat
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
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS) \
	        FLAT_TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) FLAT_PARTITION_SIGNOFF=$(FLAT_PARTITION_SIGNOFF) \
	        $(PNR) -no_init -no_splash -exit -threads $(CHECK_THREADS) $(FLAT_SCRIPT) > $$log 2>&1 \
	            && grep -qE '^[0-9]+ passed, 0 failed$$' $$log \
	            || failed="$$failed $$mode/$$corner"; \
	        echo "=== flat timing, $$mode mode, $$corner corner ($$log)"; \
	        grep -E '^(PASS|FAIL) |^clock sinks |^group |^(lane|coef|seq|rst|res|sts)_ |^scan_(in|out) |passed, .* failed$$|^Error' $$log; \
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
	    log=$(CORRELATE_OUT)/$*.$$corner.log; \
	    FLOW_LEVEL=$* FLOW_CORNER=$$corner CORRELATE_SIGNOFF=$(CORRELATE_SIGNOFF)/$* \
	    CORRELATE_DB=build/$*/layout/final.odb CORRELATE_SPEF=build/$*/layout/final.$$rc.spef \
	    CORRELATE_BOUND_PS=$(CORRELATE_BOUND_PS) $(PNR) -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	        scripts/correlate_slack.tcl > $$log 2>&1 \
	        && grep -qE '^[0-9]+ passed, 0 failed$$' $$log \
	        || failed="$$failed $$corner"; \
	    echo "=== slack correlation, $*, $$corner corner ($$log)"; \
	    grep -E '^(PASS|FAIL) |^(check|setup|hold) |passed, .* failed$$|^Error' $$log; \
	done; \
	[ -z "$$failed" ] || { echo "slack correlation failed at:$$failed"; exit 1; }
