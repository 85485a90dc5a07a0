# Settings of the revision 2 ECO round (flow/r2.mk), hashed by its ECO stage
#   ECO_HOLD_FLOOR  final revision 2 only: each fast-corner hold endpoint below
#                   30 ps in the round's own timing, which reads about 20 ps
#                   below sign-off's, gets a delay cell at its pin, so that
#                   none stays within 30 ps of zero at sign-off (the released
#                   final revision has +8 ps at SRAM 4's write enable)
#   ECO_TAP_SLACK   a tapped net with less setup slack than this is tapped
#                   through a 1x buffer beside its driver

R2_ECO_SETTINGS := ECO_HOLD_FLOOR=0.03 ECO_TAP_SLACK=0.5
GRADE_R2_ECO_SETTINGS := ECO_TAP_SLACK=0.5
