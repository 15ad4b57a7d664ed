engine="abc pdr"
depth=20
library="synchronizer"

# MITER ASSUMPTIONS
# test_mode held at 0
# The request word is compared only while the request is up, when the core
# side reads it.
