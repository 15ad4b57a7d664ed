engine="smtbmc yices"
depth=12
probes="half_state_0 half_state_1 next_half last_closed_half searched_half occasion_has_half occasion_half
        occasion_discarded set_discard bin word_valid word_bin word mode even_power odd_power combine_valid
        combine_add combine_address read_register_0 read_register_1 write_valid write_address"

# METHOD
# k-induction over the register correspondence in the miter, with the
# relations between the halves, the occasion and the search that both
# copies' ordering checks need, and with each added pair's read landed
# before the pair is combined.
# Every relation is an assertion of the proof, proved by the same induction
# as the outputs, so none of them narrows what is compared.

# MITER ASSUMPTIONS
# test_mode held at 0
# A dump is 1,024 powers on consecutive cycles and starts only while the
# accumulator is idle, and occasions open and close only between dumps.
# Dumps come a repetition apart. One that started a cycle after the last
# would lose its first pair read to the last pair's write, in both copies.
# The peak detector starts on search_ready and reads only between its start
# and its done.
# Both copies share one memory model whose read data leaves on the edge that
# samples a read and holds until the next read, with free contents.
