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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the flow puts where a scan chain passes from one clock to the other, so that shift keeps half a cycle of hold margin"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["config_valid_reg", "u_dispatcher.g_bist[*].done_reg", "u_ring_master.copy_ack_reg", "u_ring_master.copy_request_reg", "u_ring_master.dirty_reg", "u_ring_master.start_request_reg", "u_ring_master.start_seen_reg"]
reason = "handshake and flag bits between the core clock and the ring clock, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.sync_stage_one_reg", "u_reset_sync.sync_stage_two_reg"]
reason = "the asynchronous reset pin enters only the reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_dispatcher.g_bist[*].fail_reg"]
to = ["u_ring_master.status_fail[*]_reg"]
reason = "each engine's BIST fail flag changes only at the clock edge at which its done rises and holds until that engine's next march ends, so it is steady whenever the synchronized done is high, which is when the ring side loads it"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.transfer_reg"]
to = ["dispatch_hold_reg"]
reason = "the ring loads its transfer register as it raises copy_ack, and the core loads dispatch_hold from it only once copy_ack has passed its synchronizer, while the transfer register holds"

# The lockup latches' paths into the engines' scan chain 3, whose first
# flops are on the ring clock, pass through the engines' scan_in pins, from
# which the engines' timing views have no arcs; this check sees no crossing
# there. They carry data only in shift, where both clocks come from the
# tester at 100 MHz, and flat timing times them in that mode.

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_engine_*/scan_in*" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL passes the engine chains straight through, so the engines' scan inputs differ in shift only and are held in the functional comparison"

[[coverage.exclude]]
module = "ldpc_fast_update"
text = ["4'd2: result = 4'd9;", "default: result = 4'd0;"]
reason = "inverse() is only applied to the code coefficients h_L[c] of the specification, and none of them is 2 or 0"

[[coverage.exclude]]
module = "ldpc_ring_master"
text = ["end else if (reset_returned) begin"]
reason = "the ring reset passes one register in each of the four engine nodes, so a ring reset of the specified minimum of 4 ring_clk cycles is already back at the top node in the first cycle after it ends there, and reset_returned is never low with both resets high"
