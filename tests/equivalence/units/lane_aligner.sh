runner="lane_aligner.sh split"

# METHOD
# One induction step for each of the 72 write pointer values, after a base
# case from reset. prepare.py keeps each clock gate as a black box and moves
# its enable onto the flops that it gates, so the proof runs on one clock.

# MITER ASSUMPTIONS
# test_mode changes only in reset, and no lane is valid in test mode.
