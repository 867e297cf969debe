# Top level l2re_top, revision C0 at 1.1 GHz: sign-off of the timing ECO
# The limits are those of signoff/l2re_top.limits.toml with the main clock's period at 0.9090909 ns. The power
# grid is frozen, so the feed points of A0 hold.
include = ["signoff/l2re_top.power.toml"]
kind = "block"
# The constraint audit of func mode runs longest at C0. At 909.1 ps it passed the command's 60-minute
# time-out in run r4 (STA-1010). At 1/1.1 GHz the timer finds the common period, but the partition's audit
# alone still took over 60 minutes (run a1), so every tool's time-out is tripled here. No limit changes.
patience = 3
kit = "asap7"
cells = 20000
design = "design_c0.json"

# Build folder, and the partition's B0 sign-off report
[vars]
build = "build"
part_report = "build/signoff/l2re_part_c0/report.json"

[limits]
derate_percent = 5
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0

[files]
synth = "$build/l2re_top/synth.v"
def = "$build/l2re_top_c0/final/l2re_top.def"
gds = "$build/l2re_top_c0/final/l2re_top.gds"

# C0's round starts from the routed B0 database and may only swap thresholds, size and buffer. B0's routed
# checkpoint before fill stands as the start, as A0's does for B0. Fill belongs to none of the kept kinds.
[frozen]
start = "$build/l2re_top_b0/eco_2_route.def"
keep = ["logic", "pins", "outline", "clock_tree"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "l2re_part"
lef = "$build/l2re_part_c0/views/l2re_part.lef"
gds = "$build/l2re_part_c0/final/l2re_part.gds"
lib = { slow = "$build/l2re_part_c0/views/l2re_part_slow.lib", typical = "$build/l2re_part_c0/views/l2re_part_typical.lib", fast = "$build/l2re_part_c0/views/l2re_part_fast.lib" }
report = "$part_report"

[[mode]]
name = "func"
sdc = ["flow/sdc/l2re_top.sdc"]
vars = { L2RE_REVISION = "C0" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/l2re_top.sdc"]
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

[[timing.port]]
name = ["st0_*", "st1_*", "st2_*", "st3_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rel_*", "cmp_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["wb_*"]
modes = ["func", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]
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

# Outline at RTL freeze: die 307.15 x 207 um, four partitions in a row with 5.17 um channels
[[goal]]
figure = "die_area_um2"
max = 63581

[[goal]]
figure = "bench_store_hit_rate_pct"
min = 100

[[goal]]
figure = "bench_store_new_page_rate_pct"
min = 50

[[goal]]
figure = "bench_release_first_request_cycles"
max = 16

[[goal]]
figure = "bench_release_overhead_cycles"
max = 40

# Scope release bound in the bench's duplicate-page case
[[goal]]
figure = "bench_duplicate_release_overhead_cycles"
max = 40

# Scope release bound in the bench's early-flush case
[[goal]]
figure = "bench_flush_release_overhead_cycles"
max = 40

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
