engine="abc pdr"
depth=20

# MITER ASSUMPTIONS
# test_mode held at 0
# report_valid rises only while the peak detector searches, and only with
# report_ready.
