# Hapuku-DSP base revision: one flat level, modes func and shift
include = "signoff/hapuku_dsp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/hapuku_dsp.v"
odb = "build/final/hapuku_dsp.odb"
gds = "build/final/hapuku_dsp.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; the RTL ties scan_out low and leaves scan_in unread"
