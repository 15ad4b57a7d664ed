engine="smtbmc yices"
depth=12
probes="butterfly_active butterfly_index stage primary_bank butterfly_valid arrival_valid write_index zero_active
        zero_index read_register_0 read_register_1 twiddle_1 lower_1 lower_2 lower_3"

# METHOD
# k-induction over the register correspondence in the miter, with each read
# traced to the butterfly or profile request that made it.
# Every relation is an assertion of the proof, proved by the same induction
# as the outputs, so none of them narrows what is compared.

# MITER ASSUMPTIONS
# test_mode held at 0
# The release's datapath clock gate is open whenever the engine starts or
# is busy, and from a profile request until its word is taken three cycles
# later.
# Both copies share one memory model whose read data leaves each macro on the
# edge that samples its read and holds until its next read, with free
# contents.
