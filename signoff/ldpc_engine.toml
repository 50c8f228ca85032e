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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the flow puts where a scan chain passes from one clock to the other, so that shift keeps half a cycle of hold margin"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["bist_done_reg", "config_valid_reg", "u_ring_node.copy_ack_reg", "u_ring_node.copy_request_reg", "u_ring_node.dirty_reg"]
reason = "handshake and flag bits between the core clock and the ring clock, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["bist_fail_memory[*]_reg", "bist_fail_reg"]
to = ["u_ring_node.bist_result[*]_reg"]
reason = "the BIST fail flag and failing memory change only at the clock edge at which done rises and hold until the next march ends, so they are steady whenever the synchronized done is high, which is when the ring side loads them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.transfer[*]_reg"]
to = ["fast_limit[*]_reg", "min_max_limit[*]_reg"]
reason = "the ring loads its transfer register as it raises copy_ack, and the core loads the limits from it only once copy_ack has passed its synchronizer, while the transfer register holds"

[[crossing]]
scheme = "static"
from = ["engine_id_q[*]_reg"]
to = ["ring_out_data[*]_reg", "u_ring_node.read_own_reg", "u_ring_node.write_limits_reg"]
reason = "engine_id is tied at the top for each copy, so its register holds one value from the first core clock after power-up, long before the ring is used"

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
