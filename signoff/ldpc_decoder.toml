include = "signoff/ldpc_decoder.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name = "ldpc_engine"
lef = "build/engine/ldpc_engine.lef"
gds = "build/engine/final.gds"
lib = { slow = "build/engine/ldpc_engine_SS.lib", fast = "build/engine/ldpc_engine_FF.lib", typical = "build/engine/ldpc_engine_TT.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/ldpc_decoder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ldpc_decoder_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/ldpc_decoder_bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL passes the engine chains straight through"
