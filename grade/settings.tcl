# 122.88 MHZ GRADE
# Layout settings of the grade, sourced after flow/settings.tcl. Only what
# the grade's period needs differs from the release's.
