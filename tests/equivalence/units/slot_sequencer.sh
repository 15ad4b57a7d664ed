engine="smtbmc yices"
depth=12
probes="frame_slot frame_first frame_last frame_root busy_seen saturated_seen pending since_command state
        occasion_is_open occasion_window_start occasion_window_length_m1 occasion_dump_shift slot_first
        slot_last correlation_shift drop_seen decision_seen stage stage_timer rep_count"

# METHOD
# k-induction over the register correspondence in the miter, with the
# relation between a pending command, the generator's wait and the stage
# timer that both copies' stage-spacing checks need.
# Every relation is an assertion of the proof, proved by the same induction
# as the outputs, so none of them narrows what is compared.

# MITER ASSUMPTIONS
# test_mode held at 0
# The partitions' busy flags move together.
# The generator issues each request's command one to twelve cycles after it.
