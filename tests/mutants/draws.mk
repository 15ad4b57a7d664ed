# MUTANT DRAWS
# Sign-off draws one set of mutants. These targets draw seeds 1 to 8 (or
# DRAW_SEEDS) on the partition and on the delivered top, each into a folder
# of its own, and print one line a draw: level, seed, caught over all
# modules, caught in control logic. They run outside CI and outside
# make signoff. Run them with make -j to draw side by side, e.g.
#     make -j4 mutant-draws DRAW_JOBS=4
# The listing fails on a draw whose mutants.csv is missing or unparsed,
# not on a draw below the bars, whose survivors are read by hand.
DRAW_SEEDS ?= 1 2 3 4 5 6 7 8
DRAW_JOBS ?= 4
DRAW_DIR ?= build/draws
DRAW_CONFIGS = prach_antenna bluetail_prach
DRAW_FOLDERS = $(foreach config,$(DRAW_CONFIGS),$(foreach seed,$(DRAW_SEEDS),$(DRAW_DIR)/$(config)/seed$(seed)))

.PHONY: mutant-draws mutant-draws-list $(DRAW_FOLDERS)

mutant-draws: $(DRAW_FOLDERS)
	python3 tests/mutants/list_draws.py $(DRAW_FOLDERS)

mutant-draws-list:
	python3 tests/mutants/list_draws.py $(DRAW_FOLDERS)

$(DRAW_DIR)/bluetail_prach/%: $(ECO_DESIGN)

$(DRAW_FOLDERS):
	@mkdir -p $(dir $@)
	signoff run signoff/$(notdir $(patsubst %/,%,$(dir $@))).toml --only mutants \
	    --seed $(patsubst seed%,%,$(notdir $@)) --out $@ -j $(DRAW_JOBS) > $@.log 2>&1 || true
	@test -f $@/mutants/mutants.csv || { echo "no mutants.csv in $@ (see $@.log)"; exit 1; }
