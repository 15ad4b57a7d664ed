# LOW-POWER REVISION
# The revision keeps release 1.1's function at 115.2 MHz and changes only
# logic, clock gating and their placement. Its sources are a copy of
# release 1.1's (eco/eco.mk) in which each file of low_power/rtl/ replaces
# the unit of the same name. Its levels build with GRADE=low_power, which
# gives every build folder, constraint file and configuration the suffix
# _low_power (Makefile, GRADE).
LOW_POWER_PERIOD = 8.680
LOW_POWER_SOURCE_DIR = build/low_power/source
LOW_POWER_UNITS = $(sort $(wildcard low_power/rtl/*.v))

.PHONY: low-power-sources

low-power-sources: $(LOW_POWER_SOURCE_DIR)/design.json

ifeq ($(SOURCES_FROZEN),1)
$(LOW_POWER_SOURCE_DIR)/design.json:
	@echo "$@ is missing while the chains run"; exit 1
else
$(LOW_POWER_SOURCE_DIR)/design.json: $(ECO_DESIGN) designs/prach_antenna.json grade/sources.py low_power/low_power.mk $(LOW_POWER_UNITS)
	python3 grade/sources.py $(ECO_SOURCE_DIR) $(LOW_POWER_SOURCE_DIR) low_power $(LOW_POWER_PERIOD) $(LOW_POWER_PERIOD) low_power/rtl
endif

$(LOW_POWER_SOURCE_DIR)/designs/prach_antenna.json: $(LOW_POWER_SOURCE_DIR)/design.json
	@test -f $@

# UNIT EQUIVALENCE
# Changed units against release 1.1's, each a sequential proof that must
# finish, with its settings in tests/equivalence/units/UNIT.sh
# (tests/equivalence/README.rst). They run outside CI.
LOW_POWER_PROOFS = $(basename $(notdir $(wildcard tests/equivalence/units/*.sh)))
EQUIVALENCE_JOBS ?= 4

.PHONY: low-power-equivalence
low-power-equivalence: $(ECO_DESIGN) $(LOW_POWER_SOURCE_DIR)/design.json
	@for unit in $(LOW_POWER_PROOFS); do \
	    start=$$(date +%s); \
	    JOBS=$(EQUIVALENCE_JOBS) tests/equivalence/run.sh $$unit > build/equivalence_$$unit.log 2>&1 \
	        || { tail -20 build/equivalence_$$unit.log; exit 1; }; \
	    echo "$$unit: $$(tail -1 build/equivalence_$$unit.log), $$(($$(date +%s) - start)) s"; \
	done
