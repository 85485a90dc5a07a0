# Routed hold settings of the 48 kHz-family speed grade (flow/48k.mk)
#
# Only the markers stage hashes this file, so a change here reruns the grade
# from the markers stage on:
#   ROUTED_HOLD_MARGIN  after the markers stage, each endpoint pin below
#                     0.05 ns of hold slack on the routed database's own
#                     extraction gets a delay cell (flow/hold_eco.tcl). In
#                     run 147 the grade's SRAM clock tap reached SRAM 5 at
#                     0.32 ns of transition, and its address inputs missed
#                     hold by up to 0.21 ns in sign-off

GRADE_HOLD := ROUTED_HOLD_MARGIN=0.05
