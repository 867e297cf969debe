# Partition l2re_part, revision C0 at 1.1 GHz: sign-off of the timing ECO
# The limits are those of signoff/l2re_part.limits.toml with the main clock's period at 0.9090909 ns.
kind = "block"
# The constraint audit of func mode runs longest at C0. At 909.1 ps it passed the command's 60-minute
# time-out in run r4 (STA-1010). At 1/1.1 GHz the timer finds the common period, but the partition's audit
# alone still took over 60 minutes (run a1), so every tool's time-out is tripled here. No limit changes.
patience = 3
kit = "asap7"
cells = 40000
design = "designs/l2re_part_c0.json"

# Build folder, for a build outside the project
[vars]
build = "build"

[limits]
derate_percent = 5
ir_drop_pct = 1.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0

[files]
synth = "$build/l2re_part/synth.v"
def = "$build/l2re_part_c0/final/l2re_part.def"
gds = "$build/l2re_part_c0/final/l2re_part.gds"

# C0's round starts from the routed B0 database and may only swap thresholds, size and buffer. B0's routed
# checkpoint before fill stands as the start, as A0's does for B0. Fill belongs to none of the kept kinds.
[frozen]
start = "$build/l2re_part_b0/eco_2_route.def"
keep = ["logic", "pins", "outline", "clock_tree"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/l2re_part.sdc"]
vars = { L2RE_REVISION = "C0" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/l2re_part.sdc"]
vars = { L2RE_REVISION = "C0" }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9090909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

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

# Outline at RTL freeze: die 72.16 x 150.16 um, from 56% utilisation of the core outside the SRAMs
[[goal]]
figure = "die_area_um2"
max = 10836
