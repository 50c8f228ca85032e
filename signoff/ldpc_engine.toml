include = "signoff/ldpc_engine.limits.toml"
design = "designs/ldpc_engine.json"
patience = 4

[files]
synth = "build/engine/synth.v"
odb = "build/engine/final.odb"
gds = "build/engine/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/ldpc_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ldpc_engine_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/ldpc_engine_bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# ENGINE PORT BUDGETS
# Half the period outside for the core ports, which holds in both
# orientations because the mirrored copies see the same wire lengths.
[[timing.port]]
name = "ring*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[coverage.exclude]]
module = "ldpc_fast_update"
text = ["4'd2: result = 4'd9;", "default: result = 4'd0;"]
reason = "inverse() is only applied to the code coefficients h_L[c] of the specification, and none of them is 2 or 0"
