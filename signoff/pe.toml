include = "signoff/pe.limits.toml"
design = "designs/pe.json"

[files]
synth = "build/pe/synth.v"
odb = "build/pe/final.odb"
gds = "build/pe/final.gds"

# Modes, main one first
[[mode]]
name = "func"
sdc = ["sdc/pe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/pe_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/pe_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/pe_mbist.sdc"]

# Port budgets, derived in doc/timing.rst; the link, configuration and MBIST
# ports face the same top flops in every mode, shift included
[[timing.port]]
name = ["in*_valid", "in*_data*"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["in*_credit"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["in*_up", "out*", "rst_n", "cfg_*", "mbist_*"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SRAM macros, with our own plain-overwrite models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement, so the RTL ties the chain outputs low"

# Allowed structures
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the PE has no asynchronous reset to hold off in test, so test_mode only keeps its test interface the same as the strip's"
