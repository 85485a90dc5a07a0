# Routed ECO settings of the final revision (flow/final.mk)
#
# Only the ECO stage hashes this file, so a change here reruns the final
# revision from the ECO on:
#   ECO_HOLD_MARGIN   0.1 ns of hold margin in place of 0.05, as in the speed
#                     grade. In run 146 the repair saw every hold path at
#                     +0.060 ns or more, and sign-off then read -0.022 ns on
#                     the path from stem_bit[5] to history[320] at the fast
#                     corner, whose gated clock arrives 0.16 ns after the
#                     mean register that the port budget refers to

FINAL_ECO := ECO_HOLD_MARGIN=0.1
