engine="smtbmc yices"
depth=12
probes="lead_active lead_index lag_index write_index pass_valid read_bank scale_valid read_register_0
        read_register_1 read_request"

# METHOD
# k-induction over the register correspondence in the miter, with the pass
# indices and valids given by the cycles since the pass started, so that no
# pass read meets a write of its bank.
# Every relation is an assertion of the proof, proved by the same induction
# as the outputs, so none of them narrows what is compared.

# MITER ASSUMPTIONS
# test_mode held at 0
# The release's datapath clock gate is open whenever a pass starts or runs,
# and from a correlation request until its scaled word is taken four cycles
# later.
# A step's form changes only in the cycle after its command, commands come
# only while the accumulator is idle, and correlation reads never come
# during a pass.
# Both copies share one memory model whose read data leaves each macro on the
# edge that samples its read and holds until its next read, with free
# contents.
