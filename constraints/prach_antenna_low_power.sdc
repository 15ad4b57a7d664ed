# LOW-POWER REVISION
# The partition's constraints are the release's, with release 1.1's port
# budgets. Clock-gating setup and hold at each gate come from the gate
# cell's own timing arcs.
source constraints/prach_antenna.sdc
