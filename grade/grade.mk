# 122.88 MHZ GRADE
# The grade runs clk_core at 8.138 ns and is otherwise release 1.1. Its
# sources are a copy of release 1.1's (eco/eco.mk) with the grade's own RTL
# patches, if any, in grade/. Its levels build with GRADE=122, which gives
# every build folder, constraint file and configuration the suffix _122
# (Makefile, GRADE); the make targets keep their names.
GRADE_PERIOD = 8.138
GRADE_PATCHES = $(sort $(wildcard grade/*.patch))

# The testbench runs clk_core at 8.130 ns, 8 ps faster than the grade. Its
# STATUS.NO_OCCASION sweep starts each trial where clk_core and hclk are in
# phase again, which at 8.138 ns happens only every 81.38 us, and the bench
# stops above 20 us. At 8.130 ns they line up every 16.26 us. The benches
# count cycles, so nothing else changes, and the workload's activity, which
# power is computed from, is 0.1% higher.
GRADE_BENCH_PERIOD = 8.130

.PHONY: grade-sources

grade-sources: $(GRADE_SOURCE_DIR)/design.json

$(GRADE_SOURCE_DIR)/design.json: $(ECO_DESIGN) designs/prach_antenna.json grade/sources.py grade/grade.mk $(GRADE_PATCHES)
	python3 grade/sources.py $(ECO_SOURCE_DIR) $(GRADE_SOURCE_DIR) $(GRADE_PERIOD) $(GRADE_BENCH_PERIOD) $(GRADE_PATCHES)

$(GRADE_SOURCE_DIR)/designs/prach_antenna.json: $(GRADE_SOURCE_DIR)/design.json
	@test -f $@
