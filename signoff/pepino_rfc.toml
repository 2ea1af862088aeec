# Pepino-RFC, flat, one level
include = "signoff/pepino_rfc.limits.toml"
design = "design.json"
patience = 3

# The build that is judged; -D layout=place judges the placed design, and
# -D results=FOLDER a copy of a build
[vars]
layout = "final"
results = "build/pepino_rfc"

[files]
synth = "$results/1_synth.v"
def = "$results/$layout.def"
gds = "$results/final.gds"

# Restricted library, built by library/make_library.tcl
[[corner]]
name = "SS"
lib = ["build/lib/*_SS_restricted.lib"]

[[corner]]
name = "TT"
lib = ["build/lib/*_TT_restricted.lib"]

[[corner]]
name = "FF"
lib = ["build/lib/*_FF_restricted.lib"]

[[mode]]
name = "func"
sdc = ["constraints/pepino_rfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pepino_rfc_shift.sdc"]

# The kit ships no model of this macro
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Clock-domain crossings and asynchronous inputs
# Chain 15 ends on a ring-domain flop at scan_out, which only scan shift reads.
[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out"]
reason = "scan_out carries the last flop of the ring_clk chain, and only scan shift reads it, with both clocks at 100 MHz"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.sync_q0", "u_core_reset_sync.sync_q1", "u_ring_reset_sync.sync_q0", "u_ring_reset_sync.sync_q1"]
reason = "each reset is released through its own two-flop synchronizer"

# The NoC side takes the ring reset through a synchronizer in clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.sync_q1"]
to = ["u_ring_reset_noc_sync.sync_q0"]
reason = "the ring reset synchronizer's second flop reaches the NoC side only through the NoC side's own two-flop synchronizer in clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_axi_slave.*", "u_header_cache.*", "u_range_table.*", "u_status_snapshot.*", "u_axi_master.u_response_router.*", "u_axi_master.u_write_arbiter.pending_q*", "u_axi_master.u_write_arbiter.last_source_q*", "u_axi_master.u_read_arbiter.last_grant_q*", "gen_lane*"]
reason = "these are the registers that the core reset clears: the assertion reaches their synchronous resets at once through the synchronizer's set, so each samples it within a cycle while the interface holds the reset for at least four; the release comes from the synchronizer's clocked output"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_ring_node.*"]
reason = "ring_rst_n reaches the ring node's registers through the ring synchronizer's set, so each samples the assertion within a ring_clk cycle while the interface holds the reset for at least four; the release comes from the synchronizer's clocked output"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.enable_q", "u_ring_node.request_q", "u_status_snapshot.acknowledge_q"]
reason = "each descriptor enable and both halves of the snapshot handshake pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_status_snapshot.busy_hold_q", "u_status_snapshot.enable_hold_q"]
reason = "the snapshot words hold still from the request to the acknowledge, and the ring side loads them only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.base_q", "u_ring_node.limit_q", "u_ring_node.header_base_q", "u_ring_node.budget_q", "u_ring_node.depth10_q"]
reason = "a descriptor's fields can change only while it is disabled, and the range table uses them only behind that descriptor's synchronized enable"

# Coverage
[[coverage.exclude]]
module = "lane_decoder"
text = ["if (ctx_beats[c] != 2'd2) begin"]
reason = "A context takes at most two payload beats, and dec_data_last (the NoC's RLAST) clears its request for data on the last of them. A third beat needs a NoC that returns more beats than the payload read's ARLEN of 0 or 1, which AXI4 does not allow."

[[coverage.exclude]]
module = "slave_*"
text = ["lane_q <= lane_q == LANE_WIDTH'(LANES - 1) ? '0 : lane_q + 1'b1;"]
reason = "With LANES = 1 the lane turn counter is a single bit that only ever holds lane 0, and its increment arm cannot be reached. With more lanes it is reached."
