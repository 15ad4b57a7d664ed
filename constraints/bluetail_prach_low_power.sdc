# LOW-POWER REVISION
# The top's constraints are the release's. Clock-gating setup and hold at
# each gate come from the gate cell's own timing arcs.
source constraints/bluetail_prach.sdc
