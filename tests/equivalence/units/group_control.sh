engine="abc pdr"
depth=20

# ABSTRACTION
# The angle and drift differences become the same exclusive OR in both
# copies. The revision gates the registers that hold theta and delta but
# computes each difference as release 1.1 does, so equal operands still give
# equal results.
abstract='s/\(theta\|delta\) - \(theta\|delta\)_previous/\1 ^ \2_previous/'

# MITER ASSUMPTIONS
# test_mode held at 0
