# COMPACT DERIVATIVE
# The top's constraints are the revision's.
source constraints/bluetail_prach.sdc
