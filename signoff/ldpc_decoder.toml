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

[[coverage.exclude]]
module = "ldpc_fast_update"
text = ["4'd2: result = 4'd9;", "default: result = 4'd0;"]
reason = "inverse() is only applied to the code coefficients h_L[c] of the specification, and none of them is 2 or 0"

[[coverage.exclude]]
module = "ldpc_ring_master"
text = ["end else if (reset_returned) begin"]
reason = "the ring reset passes one register in each of the four engine nodes, so a ring reset of the specified minimum of 4 ring_clk cycles is already back at the top node in the first cycle after it ends there, and reset_returned is never low with both resets high"
