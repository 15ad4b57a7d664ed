engine="smtbmc yices"
depth=20

# MITER ASSUMPTIONS
# None beyond the common environment: inputs and reset change only in the
# low phase of the clock, and the run starts in reset.
