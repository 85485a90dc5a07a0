# Parasitics of the detailed routes, in a session of their own
#
# Extraction rewrites the routes in the session (the router's patches are
# dropped and some wires come back off the grid), so the stage that repairs
# and routes again reads the SPEF written here.

source flow/openroad.tcl

set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "droute"}]
set out $build/eco
file mkdir $out

read_db $build/$stage/$design.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out/nominal.spef

# Sign-off takes the slow corner at 1.12 times the nominal capacitance and the
# fast corner at 0.88 times, so the ECO times the same.
exec python3 scripts/scale_spef.py $out/nominal.spef $out/slow.spef 1.12
exec python3 scripts/scale_spef.py $out/nominal.spef $out/fast.spef 0.88
