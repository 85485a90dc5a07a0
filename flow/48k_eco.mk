# Routed ECO settings of the 48 kHz-family speed grade (flow/48k.mk)
#
# Only the ECO stage hashes this file, so a change here reruns the grade from
# the ECO on (run 127):
#   ECO_HOLD_MARGIN   0.1 ns of hold margin in place of 0.05, since the
#                     extraction read register paths 0.065 ns shorter than the
#                     estimate that the repair works on (run 126)
#   ECO_GATE_BUFFERS  an 8x buffer beside each clock gate whose output the
#                     router took the long way (over 0.3 ns of slew)
#   ECO_SRAM_CLOCK_TAP  an SRAM whose read paths have less than 0.1 ns of
#                     setup slack on the extracted routes takes its clock
#                     earlier up the tree (run 146)
#   ECO_HOLD_RECOVERY the SRAM clock taps are made before the repair, and
#                     after it a delay cell whose paths keep the hold margin
#                     on the extracted routes with a smaller cell in its place
#                     takes it (run 147)

GRADE_ECO := ECO_HOLD_MARGIN=0.1 ECO_GATE_BUFFERS=1 ECO_SRAM_CLOCK_TAP=0.1 ECO_HOLD_RECOVERY=1
