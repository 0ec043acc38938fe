# Rance-EGR limits, from the specification

kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# memory release figures for IR analysis
[power.macro_mw]
fakeram7_64x256 = 2.0
fakeregfile_64x64 = 1.2
fakeregfile_32x46 = 0.6

# scan shift, both clocks at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# core clock, 1.06 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# fabric clock, 250 MHz, asynchronous to the core clock
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# any other functional clock, virtual clocks among them
[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.008, 0.030]

# drivers and loads at every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan shift: every port at 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# shared buffer: read requests and returns
[[timing.port]]
name = ["bufreq*", "bufret*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# egress MAC port buses
[[timing.port]]
name = ["tx*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# descriptors, link reads and write progress
[[timing.port]]
name = ["desc*", "link_*", "wrprog_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AHB-Lite on the fabric clock: half its period
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# any other port, scan ports among them: half its clock's period
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# sustained issue rate on the uniform random bank workload
[[goal]]
figure = "bench_issue_rate"
min = 0.9

# return beat to port bus, when next in order, worst over all runs
[[goal]]
figure = "bench_max_return_latency"
max = 7

# outline fixed at RTL freeze: die 582.552 x 132.300 um from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 77072
