engine="abc pdr"
depth=20

# ABSTRACTION
# Each of the four products becomes the exclusive OR of its operands,
# repeated to the product's width, in both copies. The revision changes only
# when the operand registers load and keeps release 1.1's multiplications,
# so operands that agree still give equal products.
abstract='s/\(x_[a-z]*\) \* \(c_[a-z]*\)/{2{\1 ^ \2}}/'

# MITER ASSUMPTIONS
# The release's datapath clock gate is open in the cycle of each enable and
# in the two after it, as the partition's gate is. Products are compared
# three cycles after each enable, when the partition takes them.
