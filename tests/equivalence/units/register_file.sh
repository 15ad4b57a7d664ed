engine="smtbmc yices"
depth=12
library="synchronizer"
probes="settle ready acknowledge_register enable phy_enable lane_enable start length_m1 shift limit
        threshold_register window_length window_count sticky no_occasion rep_cycles occasions groups
        angle response read_strobe"

# METHOD
# k-induction over the register correspondence in the miter: each register
# of the revision equals release 1.1's in every cycle, and the response does
# from the first read on.
# Every relation is an assertion of the proof, proved by the same induction
# as the outputs, so none of them narrows what is compared.

# MITER ASSUMPTIONS
# test_mode held at 0
# The read data is compared while the acknowledge of a read is up, the
# direction being the one sampled on the edge that raised the acknowledge.
