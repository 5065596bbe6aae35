# chondrite_ofe: the specification's limits
kind = "block"
kit = "asap7"

# planned size 50,000 instances; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# crossings and asynchronous inputs
[timing]
max_delay_ns = 1.0

# setup at SS, hold at SS and FF
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# candidate bus, gather unit's bank mux ends its cycle
[[timing.port]]
name = ["cand_valid", "cand_data"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["cand_ready"]
modes = ["func"]
output_ns = [0.0, 0.65]

# flow output
[[timing.port]]
name = ["flow_valid", "flow_data"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["flow_ready"]
modes = ["func"]
input_ns = [0.0, 0.45]

# ahb-lite and interrupt on the fabric clock
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp", "irq"]
modes = ["func"]
output_ns = [0.0, 1.0]

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drive and load of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# macro power for IR analysis
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0

# sustained workload: four streams, one pixel per cycle
[[goal]]
figure = "bench_sustained_pixels_per_cycle"
min = 1.0

# die area of the outline fixed at RTL freeze from 50% starting utilization
[[goal]]
figure = "die_area_um2"
min = 37720
max = 37721
