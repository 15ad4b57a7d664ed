# UNIT BENCHES
# The benches in tests/unit run against the reference model, on the frozen
# sources or on release 1.1's patched copy. The register file bench takes
# the simulator command from SIM_RUN. Each run prints one line per bench and
# a closing count, and fails on any miss. UNIT_SOURCE points the frozen run
# at another copy of rtl/ and model/.
UNIT_THREADS = 4
UNIT_SOURCE ?= .
UNIT_WORK ?= build/units

# This file must be included after eco/eco.mk, because make expands a
# prerequisite when it reads the rule.
$(if $(ECO_DESIGN),,$(error tests/unit/units.mk is included before eco/eco.mk))

.PHONY: units units-eco

units:
	SIM_RUN="$(SIM_RUN)" python3 tests/unit/run_units.py --source $(UNIT_SOURCE) --work $(UNIT_WORK) --threads $(UNIT_THREADS)

units-eco: $(ECO_DESIGN)
	SIM_RUN="$(SIM_RUN)" python3 tests/unit/run_units.py --source $(ECO_SOURCE_DIR) --work build/units_eco --threads $(UNIT_THREADS)
