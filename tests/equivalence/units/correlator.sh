engine="abc pdr"
depth=20

# MITER ASSUMPTIONS
# The release's datapath clock gate is open whenever the correlator starts
# or is busy, as the partition's gate is.
