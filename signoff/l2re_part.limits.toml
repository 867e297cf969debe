# PARAGONITE-L2RE partition l2re_part: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000

[limits]
derate_percent = 5
ir_drop_pct = 1.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0416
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

# Outline at RTL freeze: die 72.16 x 150.16 um, from 56% utilisation of the core outside the SRAMs
[[goal]]
figure = "die_area_um2"
max = 10836
