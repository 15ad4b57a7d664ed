engine="smtbmc yices"
depth=24

# ABSTRACTION
# The x and y sums of each stage become exclusive ORs of the same operands
# in both copies. The revision gates the stage registers but keeps each
# stage's arithmetic as release 1.1 has it.
abstract='s/\([xy]_[a-z]*\) [-+] (/\1 ^ (/g'

# MITER ASSUMPTIONS
# test_mode held at 0
# The stage registers are compared only with the valid that their readers
# wait for.
