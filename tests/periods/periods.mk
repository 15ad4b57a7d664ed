# NO_OCCASION AT OTHER CLOCK PERIODS
# The run no_occasion of release 1.1's bench at the release's and the grade's
# clk_core periods and two others between 8 and 9 ns, seeds 1 to 3, in the
# simulator. Outside CI and make signoff.
PERIOD_RUNS_PERIODS ?= 8.680 8.138 8.000 8.900
PERIOD_RUNS_SEEDS ?= 1 2 3

.PHONY: no-occasion-periods

no-occasion-periods: $(ECO_DESIGN)
	SIM_RUN="$(SIM_RUN)" python3 tests/periods/no_occasion_periods.py --design $(ECO_DESIGN) \
	    --periods $(PERIOD_RUNS_PERIODS) --seeds $(PERIOD_RUNS_SEEDS) --work build/periods --threads 4
