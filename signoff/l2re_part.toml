# Partition l2re_part: implementation side of the sign-off
include = "signoff/l2re_part.limits.toml"
design = "designs/l2re_part.json"

[files]
synth = "build/l2re_part/synth.v"
def = "build/l2re_part/final/l2re_part.def"
gds = "build/l2re_part/final/l2re_part.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/l2re_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/l2re_part.sdc"]

# Port budgets of the partition, derived from the top's in the specification
[[timing.port]]
name = ["st_*"]
modes = ["func", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cmd_*", "rec_*", "node_id*"]
modes = ["func", "shift"]
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan chain ends: shift mode carries the pattern; in func mode the chains hold no data
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

# Clock-domain crossings of the ring bridge
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through the reset synchronisers"

[[crossing]]
scheme = "static"
from = ["node_id"]
reason = "tied at the top to the partition's number, so it never changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_bridge.request", "u_ring_node.u_bridge.acknowledge", "u_ring_node.u_bridge.main_ready"]
reason = "four-phase request and acknowledge of the ring bridge, and the main domain's ready level"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame"]
reason = "the frame's write bit, address and data are loaded before the request rises and change only after the ring side has seen the acknowledge, after it has ended the request because the main domain dropped ready, or at a ring reset; the main side captures them within four clk cycles of the request, before the next ring edge, and after a main reset it captures nothing until it is ready again, 64 clk cycles later, when the ended request has dropped"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_bridge.read_hold"]
reason = "read data is loaded only in the cycle that raises the acknowledge and has no reset, so it holds until the next access's capture, which waits for the ring side to drop this request, also across a main reset"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lock-up latches are added after synthesis"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lock-up latches where a scan chain changes clock tree"

[[allow]]
what = "unread_input"
names = ["st_addr[0]", "st_addr[1]", "st_addr[2]", "st_addr[3]", "st_addr[4]"]
reason = "the sector within a segment, which the summary does not track"
