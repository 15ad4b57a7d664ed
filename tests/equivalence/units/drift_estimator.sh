engine="abc pdr"
depth=20

# ABSTRACTION
# Each micro-rotation sum and difference becomes an exclusive OR of the same
# operands in both copies. The revision gates the iteration registers but
# leaves the micro-rotation arithmetic as release 1.1 has it.
abstract='s/\([xyzuv]\(_middle\)\?\) [-+] \([xyuv]_[a-z]*_shift\|arctangent\)/\1 ^ \3/g'

# MITER ASSUMPTIONS
# test_mode held at 0
# A partial arrives as two words in consecutive cycles, with no word during
# the next eight iterations.
