# Top level l2re_top: implementation side of the sign-off
include = ["signoff/l2re_top.limits.toml", "signoff/l2re_top.power.toml"]
design = "design.json"

[files]
synth = "build/l2re_top/synth.v"
def = "build/l2re_top/final/l2re_top.def"
gds = "build/l2re_top/final/l2re_top.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "l2re_part"
lef = "build/l2re_part/views/l2re_part.lef"
gds = "build/l2re_part/final/l2re_part.gds"
lib = { slow = "build/l2re_part/views/l2re_part_slow.lib", typical = "build/l2re_part/views/l2re_part_typical.lib", fast = "build/l2re_part/views/l2re_part_fast.lib" }
report = "build/signoff/l2re_part/report.json"

[[mode]]
name = "func"
sdc = ["flow/sdc/l2re_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/l2re_top.sdc"]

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
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_part*"]
reason = "both resets go to each partition's reset pins unsynchronised; each partition releases them through its own reset synchronisers, which its own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through the reset synchronisers"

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
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lock-up latches are added after synthesis; the layout threads the top's own segment in ahead of partition 0, so the partitions' scan inputs differ from the RTL's; they feed only scan inputs, which are ignored while scan_en is 0"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lock-up latches where a scan chain changes clock tree"


# Scope release bound in the bench's duplicate-page case
# The specification's bound of D + 40 cycles holds for every scope release, also when a page is held in a
# partition's buffer and in its summary at once.
[[goal]]
figure = "bench_duplicate_release_overhead_cycles"
max = 40

# Scope release bound in the bench's early-flush case
[[goal]]
figure = "bench_flush_release_overhead_cycles"
max = 40
