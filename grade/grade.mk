# 122.88 MHZ GRADE
# The grade runs clk_core at 8.138 ns and is otherwise release 1.1. Its
# sources are a copy of release 1.1's (eco/eco.mk) with the grade's own RTL
# patches, if any, in grade/. Its levels build with GRADE=122, which gives
# every build folder, constraint file and configuration the suffix _122
# (Makefile, GRADE); the make targets keep their names.
GRADE_PERIOD = 8.138
GRADE_PATCHES = $(sort $(wildcard grade/*.patch))
GRADE_122_SOURCE_DIR = build/grade/source

# The testbench runs clk_core at the grade's period, as timing does. Its
# STATUS.NO_OCCASION sweep measures the phase of hclk against clk_core at
# each trial, so it runs at any ratio of the two periods.
GRADE_BENCH_PERIOD = $(GRADE_PERIOD)

.PHONY: grade-sources

grade-sources: $(GRADE_122_SOURCE_DIR)/design.json

ifeq ($(SOURCES_FROZEN),1)
$(GRADE_122_SOURCE_DIR)/design.json:
	@echo "$@ is missing while the chains run"; exit 1
else
$(GRADE_122_SOURCE_DIR)/design.json: $(ECO_DESIGN) designs/prach_antenna.json grade/sources.py grade/grade.mk $(GRADE_PATCHES)
	python3 grade/sources.py $(ECO_SOURCE_DIR) $(GRADE_122_SOURCE_DIR) 122 $(GRADE_PERIOD) $(GRADE_BENCH_PERIOD) - $(GRADE_PATCHES)
endif

$(GRADE_122_SOURCE_DIR)/designs/prach_antenna.json: $(GRADE_122_SOURCE_DIR)/design.json
	@test -f $@
