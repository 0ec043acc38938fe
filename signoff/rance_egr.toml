include = "signoff/rance_egr.limits.toml"
design = "design.json"

# The flat block holds about 112,000 cells after the tree, so every tool gets
# three times its usual time.
patience = 3

[files]
synth = "build/flow/results/asap7/rance_egr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rance_egr/base/6_final.odb"
gds = "build/flow/results/asap7/rance_egr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rance_egr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rance_egr_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.sv"]

# Clock-domain crossings and asynchronous inputs

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
reason = "rst_n is asynchronous and enters the core only through the two-flop chain u_reset_sync.stage1 and stage2, which asserts and releases the core reset on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request"]
to = ["u_cfg_sync.u_request_sync.stage1"]
gated_by = ["u_reset_sync.stage2"]
reason = "configuration request, a single hclk flop, synchronised to clk by two flops that the core reset sets to 1"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.acknowledge"]
to = ["u_cfg_sync.u_acknowledge_sync.stage1"]
gated_by = ["hresetn"]
reason = "configuration acknowledge, a single clk flop, synchronised to hclk by two flops that hresetn sets to 1"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.held"]
to = ["u_cfg_sync.port_enable", "u_cfg_sync.port_weight"]
reason = "held configuration, loaded only as the request rises and unchanged while request or acknowledge is up; the core copy loads it under capture = u_request_sync.stage2 and not acknowledge, which the core reset holds at 0 until the request has been seen low after the reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_count_sync.request"]
to = ["u_count_sync.u_request_sync.stage1"]
gated_by = ["u_reset_sync.stage2"]
reason = "snapshot request, a single hclk flop, synchronised to clk by two flops that the core reset sets to 1"

[[crossing]]
scheme = "synchroniser"
from = ["u_count_sync.acknowledge"]
to = ["u_count_sync.u_acknowledge_sync.stage1"]
gated_by = ["hresetn"]
reason = "snapshot acknowledge, a single clk flop, synchronised to hclk by two flops that hresetn sets to 1"

[[crossing]]
scheme = "qualified"
from = ["u_count_sync.snapshot_*"]
reason = "counter snapshot, loaded only as the core raises acknowledge and never reset; the core reset sets acknowledge and u_request_sync to 1 without a load, so acknowledge falls only after the request has been seen low and the snapshot stands while acknowledge is up; the hclk copies load it through the clock gate u_count_sync.u_copy_gate, enabled by request and u_acknowledge_sync.stage2 (or hresetn low, which loads zero)"

# Structure

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are treated alike, so only htrans[1] is decoded; AHB-Lite gives bit 0 no other use in a slave without bursts"

# Scan, stitched in the layout

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement, so the RTL leaves scan_in open and scan_out tied low"

# Power: workload activity and bump feed points

# Bumps of 16 um on 50 um rows, VDD and VSS alternating every 25 um along a
# row. The rows at 40 and 90 um are the phase that leaves the block the
# fewest bumps. Each bump feeds the M9 straps under it at four points, which
# make power-sources writes below from the floorplan's grid.
[power]
workload = "test=workload,seed=1"
# Feed points, written by make power-sources from scripts/power_sources.tcl
sources.VDD = [
  ["M9", 10.180, 34.000],
  ["M9", 10.180, 38.000],
  ["M9", 10.180, 42.000],
  ["M9", 10.180, 46.000],
  ["M9", 107.380, 34.000],
  ["M9", 107.380, 38.000],
  ["M9", 107.380, 42.000],
  ["M9", 107.380, 46.000],
  ["M9", 112.780, 34.000],
  ["M9", 112.780, 38.000],
  ["M9", 112.780, 42.000],
  ["M9", 112.780, 46.000],
  ["M9", 118.180, 34.000],
  ["M9", 118.180, 38.000],
  ["M9", 118.180, 42.000],
  ["M9", 118.180, 46.000],
  ["M9", 128.980, 84.000],
  ["M9", 128.980, 88.000],
  ["M9", 128.980, 92.000],
  ["M9", 128.980, 96.000],
  ["M9", 134.380, 84.000],
  ["M9", 134.380, 88.000],
  ["M9", 134.380, 92.000],
  ["M9", 134.380, 96.000],
  ["M9", 139.780, 84.000],
  ["M9", 139.780, 88.000],
  ["M9", 139.780, 92.000],
  ["M9", 139.780, 96.000],
  ["M9", 145.180, 84.000],
  ["M9", 145.180, 88.000],
  ["M9", 145.180, 92.000],
  ["M9", 145.180, 96.000],
  ["M9", 15.580, 34.000],
  ["M9", 15.580, 38.000],
  ["M9", 15.580, 42.000],
  ["M9", 15.580, 46.000],
  ["M9", 155.980, 34.000],
  ["M9", 155.980, 38.000],
  ["M9", 155.980, 42.000],
  ["M9", 155.980, 46.000],
  ["M9", 161.380, 34.000],
  ["M9", 161.380, 38.000],
  ["M9", 161.380, 42.000],
  ["M9", 161.380, 46.000],
  ["M9", 166.780, 34.000],
  ["M9", 166.780, 38.000],
  ["M9", 166.780, 42.000],
  ["M9", 166.780, 46.000],
  ["M9", 182.980, 84.000],
  ["M9", 182.980, 88.000],
  ["M9", 182.980, 92.000],
  ["M9", 182.980, 96.000],
  ["M9", 188.380, 84.000],
  ["M9", 188.380, 88.000],
  ["M9", 188.380, 92.000],
  ["M9", 188.380, 96.000],
  ["M9", 193.780, 84.000],
  ["M9", 193.780, 88.000],
  ["M9", 193.780, 92.000],
  ["M9", 193.780, 96.000],
  ["M9", 20.980, 34.000],
  ["M9", 20.980, 38.000],
  ["M9", 20.980, 42.000],
  ["M9", 20.980, 46.000],
  ["M9", 204.580, 34.000],
  ["M9", 204.580, 38.000],
  ["M9", 204.580, 42.000],
  ["M9", 204.580, 46.000],
  ["M9", 209.980, 34.000],
  ["M9", 209.980, 38.000],
  ["M9", 209.980, 42.000],
  ["M9", 209.980, 46.000],
  ["M9", 215.380, 34.000],
  ["M9", 215.380, 38.000],
  ["M9", 215.380, 42.000],
  ["M9", 215.380, 46.000],
  ["M9", 220.780, 34.000],
  ["M9", 220.780, 38.000],
  ["M9", 220.780, 42.000],
  ["M9", 220.780, 46.000],
  ["M9", 231.580, 84.000],
  ["M9", 231.580, 88.000],
  ["M9", 231.580, 92.000],
  ["M9", 231.580, 96.000],
  ["M9", 236.980, 84.000],
  ["M9", 236.980, 88.000],
  ["M9", 236.980, 92.000],
  ["M9", 236.980, 96.000],
  ["M9", 242.380, 84.000],
  ["M9", 242.380, 88.000],
  ["M9", 242.380, 92.000],
  ["M9", 242.380, 96.000],
  ["M9", 258.580, 34.000],
  ["M9", 258.580, 38.000],
  ["M9", 258.580, 42.000],
  ["M9", 258.580, 46.000],
  ["M9", 263.980, 34.000],
  ["M9", 263.980, 38.000],
  ["M9", 263.980, 42.000],
  ["M9", 263.980, 46.000],
  ["M9", 269.380, 34.000],
  ["M9", 269.380, 38.000],
  ["M9", 269.380, 42.000],
  ["M9", 269.380, 46.000],
  ["M9", 280.180, 84.000],
  ["M9", 280.180, 88.000],
  ["M9", 280.180, 92.000],
  ["M9", 280.180, 96.000],
  ["M9", 285.580, 84.000],
  ["M9", 285.580, 88.000],
  ["M9", 285.580, 92.000],
  ["M9", 285.580, 96.000],
  ["M9", 290.980, 84.000],
  ["M9", 290.980, 88.000],
  ["M9", 290.980, 92.000],
  ["M9", 290.980, 96.000],
  ["M9", 307.180, 34.000],
  ["M9", 307.180, 38.000],
  ["M9", 307.180, 42.000],
  ["M9", 307.180, 46.000],
  ["M9", 31.780, 84.000],
  ["M9", 31.780, 88.000],
  ["M9", 31.780, 92.000],
  ["M9", 31.780, 96.000],
  ["M9", 312.580, 34.000],
  ["M9", 312.580, 38.000],
  ["M9", 312.580, 42.000],
  ["M9", 312.580, 46.000],
  ["M9", 317.980, 34.000],
  ["M9", 317.980, 38.000],
  ["M9", 317.980, 42.000],
  ["M9", 317.980, 46.000],
  ["M9", 328.780, 84.000],
  ["M9", 328.780, 88.000],
  ["M9", 328.780, 92.000],
  ["M9", 328.780, 96.000],
  ["M9", 334.180, 84.000],
  ["M9", 334.180, 88.000],
  ["M9", 334.180, 92.000],
  ["M9", 334.180, 96.000],
  ["M9", 339.580, 84.000],
  ["M9", 339.580, 88.000],
  ["M9", 339.580, 92.000],
  ["M9", 339.580, 96.000],
  ["M9", 344.980, 84.000],
  ["M9", 344.980, 88.000],
  ["M9", 344.980, 92.000],
  ["M9", 344.980, 96.000],
  ["M9", 355.780, 34.000],
  ["M9", 355.780, 38.000],
  ["M9", 355.780, 42.000],
  ["M9", 355.780, 46.000],
  ["M9", 361.180, 34.000],
  ["M9", 361.180, 38.000],
  ["M9", 361.180, 42.000],
  ["M9", 361.180, 46.000],
  ["M9", 366.580, 34.000],
  ["M9", 366.580, 38.000],
  ["M9", 366.580, 42.000],
  ["M9", 366.580, 46.000],
  ["M9", 37.180, 84.000],
  ["M9", 37.180, 88.000],
  ["M9", 37.180, 92.000],
  ["M9", 37.180, 96.000],
  ["M9", 382.780, 84.000],
  ["M9", 382.780, 88.000],
  ["M9", 382.780, 92.000],
  ["M9", 382.780, 96.000],
  ["M9", 388.180, 84.000],
  ["M9", 388.180, 88.000],
  ["M9", 388.180, 92.000],
  ["M9", 388.180, 96.000],
  ["M9", 393.580, 84.000],
  ["M9", 393.580, 88.000],
  ["M9", 393.580, 92.000],
  ["M9", 393.580, 96.000],
  ["M9", 4.780, 34.000],
  ["M9", 4.780, 38.000],
  ["M9", 4.780, 42.000],
  ["M9", 4.780, 46.000],
  ["M9", 404.380, 34.000],
  ["M9", 404.380, 38.000],
  ["M9", 404.380, 42.000],
  ["M9", 404.380, 46.000],
  ["M9", 409.780, 34.000],
  ["M9", 409.780, 38.000],
  ["M9", 409.780, 42.000],
  ["M9", 409.780, 46.000],
  ["M9", 415.180, 34.000],
  ["M9", 415.180, 38.000],
  ["M9", 415.180, 42.000],
  ["M9", 415.180, 46.000],
  ["M9", 42.580, 84.000],
  ["M9", 42.580, 88.000],
  ["M9", 42.580, 92.000],
  ["M9", 42.580, 96.000],
  ["M9", 420.580, 34.000],
  ["M9", 420.580, 38.000],
  ["M9", 420.580, 42.000],
  ["M9", 420.580, 46.000],
  ["M9", 431.380, 84.000],
  ["M9", 431.380, 88.000],
  ["M9", 431.380, 92.000],
  ["M9", 431.380, 96.000],
  ["M9", 436.780, 84.000],
  ["M9", 436.780, 88.000],
  ["M9", 436.780, 92.000],
  ["M9", 436.780, 96.000],
  ["M9", 442.180, 84.000],
  ["M9", 442.180, 88.000],
  ["M9", 442.180, 92.000],
  ["M9", 442.180, 96.000],
  ["M9", 458.380, 34.000],
  ["M9", 458.380, 38.000],
  ["M9", 458.380, 42.000],
  ["M9", 458.380, 46.000],
  ["M9", 463.780, 34.000],
  ["M9", 463.780, 38.000],
  ["M9", 463.780, 42.000],
  ["M9", 463.780, 46.000],
  ["M9", 469.180, 34.000],
  ["M9", 469.180, 38.000],
  ["M9", 469.180, 42.000],
  ["M9", 469.180, 46.000],
  ["M9", 479.980, 84.000],
  ["M9", 479.980, 88.000],
  ["M9", 479.980, 92.000],
  ["M9", 479.980, 96.000],
  ["M9", 485.380, 84.000],
  ["M9", 485.380, 88.000],
  ["M9", 485.380, 92.000],
  ["M9", 485.380, 96.000],
  ["M9", 490.780, 84.000],
  ["M9", 490.780, 88.000],
  ["M9", 490.780, 92.000],
  ["M9", 490.780, 96.000],
  ["M9", 496.180, 84.000],
  ["M9", 496.180, 88.000],
  ["M9", 496.180, 92.000],
  ["M9", 496.180, 96.000],
  ["M9", 506.980, 34.000],
  ["M9", 506.980, 38.000],
  ["M9", 506.980, 42.000],
  ["M9", 506.980, 46.000],
  ["M9", 512.380, 34.000],
  ["M9", 512.380, 38.000],
  ["M9", 512.380, 42.000],
  ["M9", 512.380, 46.000],
  ["M9", 517.780, 34.000],
  ["M9", 517.780, 38.000],
  ["M9", 517.780, 42.000],
  ["M9", 517.780, 46.000],
  ["M9", 533.980, 84.000],
  ["M9", 533.980, 88.000],
  ["M9", 533.980, 92.000],
  ["M9", 533.980, 96.000],
  ["M9", 539.380, 84.000],
  ["M9", 539.380, 88.000],
  ["M9", 539.380, 92.000],
  ["M9", 539.380, 96.000],
  ["M9", 544.780, 84.000],
  ["M9", 544.780, 88.000],
  ["M9", 544.780, 92.000],
  ["M9", 544.780, 96.000],
  ["M9", 555.580, 34.000],
  ["M9", 555.580, 38.000],
  ["M9", 555.580, 42.000],
  ["M9", 555.580, 46.000],
  ["M9", 560.980, 34.000],
  ["M9", 560.980, 38.000],
  ["M9", 560.980, 42.000],
  ["M9", 560.980, 46.000],
  ["M9", 566.380, 34.000],
  ["M9", 566.380, 38.000],
  ["M9", 566.380, 42.000],
  ["M9", 566.380, 46.000],
  ["M9", 58.780, 34.000],
  ["M9", 58.780, 38.000],
  ["M9", 58.780, 42.000],
  ["M9", 58.780, 46.000],
  ["M9", 64.180, 34.000],
  ["M9", 64.180, 38.000],
  ["M9", 64.180, 42.000],
  ["M9", 64.180, 46.000],
  ["M9", 69.580, 34.000],
  ["M9", 69.580, 38.000],
  ["M9", 69.580, 42.000],
  ["M9", 69.580, 46.000],
  ["M9", 80.380, 84.000],
  ["M9", 80.380, 88.000],
  ["M9", 80.380, 92.000],
  ["M9", 80.380, 96.000],
  ["M9", 85.780, 84.000],
  ["M9", 85.780, 88.000],
  ["M9", 85.780, 92.000],
  ["M9", 85.780, 96.000],
  ["M9", 91.180, 84.000],
  ["M9", 91.180, 88.000],
  ["M9", 91.180, 92.000],
  ["M9", 91.180, 96.000],
]
sources.VSS = [
  ["M9", 104.680, 84.000],
  ["M9", 104.680, 88.000],
  ["M9", 104.680, 92.000],
  ["M9", 104.680, 96.000],
  ["M9", 110.080, 84.000],
  ["M9", 110.080, 88.000],
  ["M9", 110.080, 92.000],
  ["M9", 110.080, 96.000],
  ["M9", 115.480, 84.000],
  ["M9", 115.480, 88.000],
  ["M9", 115.480, 92.000],
  ["M9", 115.480, 96.000],
  ["M9", 12.880, 84.000],
  ["M9", 12.880, 88.000],
  ["M9", 12.880, 92.000],
  ["M9", 12.880, 96.000],
  ["M9", 120.880, 84.000],
  ["M9", 120.880, 88.000],
  ["M9", 120.880, 92.000],
  ["M9", 120.880, 96.000],
  ["M9", 131.680, 34.000],
  ["M9", 131.680, 38.000],
  ["M9", 131.680, 42.000],
  ["M9", 131.680, 46.000],
  ["M9", 137.080, 34.000],
  ["M9", 137.080, 38.000],
  ["M9", 137.080, 42.000],
  ["M9", 137.080, 46.000],
  ["M9", 142.480, 34.000],
  ["M9", 142.480, 38.000],
  ["M9", 142.480, 42.000],
  ["M9", 142.480, 46.000],
  ["M9", 158.680, 84.000],
  ["M9", 158.680, 88.000],
  ["M9", 158.680, 92.000],
  ["M9", 158.680, 96.000],
  ["M9", 164.080, 84.000],
  ["M9", 164.080, 88.000],
  ["M9", 164.080, 92.000],
  ["M9", 164.080, 96.000],
  ["M9", 169.480, 84.000],
  ["M9", 169.480, 88.000],
  ["M9", 169.480, 92.000],
  ["M9", 169.480, 96.000],
  ["M9", 18.280, 84.000],
  ["M9", 18.280, 88.000],
  ["M9", 18.280, 92.000],
  ["M9", 18.280, 96.000],
  ["M9", 180.280, 34.000],
  ["M9", 180.280, 38.000],
  ["M9", 180.280, 42.000],
  ["M9", 180.280, 46.000],
  ["M9", 185.680, 34.000],
  ["M9", 185.680, 38.000],
  ["M9", 185.680, 42.000],
  ["M9", 185.680, 46.000],
  ["M9", 191.080, 34.000],
  ["M9", 191.080, 38.000],
  ["M9", 191.080, 42.000],
  ["M9", 191.080, 46.000],
  ["M9", 207.280, 84.000],
  ["M9", 207.280, 88.000],
  ["M9", 207.280, 92.000],
  ["M9", 207.280, 96.000],
  ["M9", 212.680, 84.000],
  ["M9", 212.680, 88.000],
  ["M9", 212.680, 92.000],
  ["M9", 212.680, 96.000],
  ["M9", 218.080, 84.000],
  ["M9", 218.080, 88.000],
  ["M9", 218.080, 92.000],
  ["M9", 218.080, 96.000],
  ["M9", 228.880, 34.000],
  ["M9", 228.880, 38.000],
  ["M9", 228.880, 42.000],
  ["M9", 228.880, 46.000],
  ["M9", 234.280, 34.000],
  ["M9", 234.280, 38.000],
  ["M9", 234.280, 42.000],
  ["M9", 234.280, 46.000],
  ["M9", 239.680, 34.000],
  ["M9", 239.680, 38.000],
  ["M9", 239.680, 42.000],
  ["M9", 239.680, 46.000],
  ["M9", 245.080, 34.000],
  ["M9", 245.080, 38.000],
  ["M9", 245.080, 42.000],
  ["M9", 245.080, 46.000],
  ["M9", 255.880, 84.000],
  ["M9", 255.880, 88.000],
  ["M9", 255.880, 92.000],
  ["M9", 255.880, 96.000],
  ["M9", 261.280, 84.000],
  ["M9", 261.280, 88.000],
  ["M9", 261.280, 92.000],
  ["M9", 261.280, 96.000],
  ["M9", 266.680, 84.000],
  ["M9", 266.680, 88.000],
  ["M9", 266.680, 92.000],
  ["M9", 266.680, 96.000],
  ["M9", 282.880, 34.000],
  ["M9", 282.880, 38.000],
  ["M9", 282.880, 42.000],
  ["M9", 282.880, 46.000],
  ["M9", 288.280, 34.000],
  ["M9", 288.280, 38.000],
  ["M9", 288.280, 42.000],
  ["M9", 288.280, 46.000],
  ["M9", 29.080, 34.000],
  ["M9", 29.080, 38.000],
  ["M9", 29.080, 42.000],
  ["M9", 29.080, 46.000],
  ["M9", 293.680, 34.000],
  ["M9", 293.680, 38.000],
  ["M9", 293.680, 42.000],
  ["M9", 293.680, 46.000],
  ["M9", 304.480, 84.000],
  ["M9", 304.480, 88.000],
  ["M9", 304.480, 92.000],
  ["M9", 304.480, 96.000],
  ["M9", 309.880, 84.000],
  ["M9", 309.880, 88.000],
  ["M9", 309.880, 92.000],
  ["M9", 309.880, 96.000],
  ["M9", 315.280, 84.000],
  ["M9", 315.280, 88.000],
  ["M9", 315.280, 92.000],
  ["M9", 315.280, 96.000],
  ["M9", 320.680, 84.000],
  ["M9", 320.680, 88.000],
  ["M9", 320.680, 92.000],
  ["M9", 320.680, 96.000],
  ["M9", 331.480, 34.000],
  ["M9", 331.480, 38.000],
  ["M9", 331.480, 42.000],
  ["M9", 331.480, 46.000],
  ["M9", 336.880, 34.000],
  ["M9", 336.880, 38.000],
  ["M9", 336.880, 42.000],
  ["M9", 336.880, 46.000],
  ["M9", 34.480, 34.000],
  ["M9", 34.480, 38.000],
  ["M9", 34.480, 42.000],
  ["M9", 34.480, 46.000],
  ["M9", 342.280, 34.000],
  ["M9", 342.280, 38.000],
  ["M9", 342.280, 42.000],
  ["M9", 342.280, 46.000],
  ["M9", 358.480, 84.000],
  ["M9", 358.480, 88.000],
  ["M9", 358.480, 92.000],
  ["M9", 358.480, 96.000],
  ["M9", 363.880, 84.000],
  ["M9", 363.880, 88.000],
  ["M9", 363.880, 92.000],
  ["M9", 363.880, 96.000],
  ["M9", 369.280, 84.000],
  ["M9", 369.280, 88.000],
  ["M9", 369.280, 92.000],
  ["M9", 369.280, 96.000],
  ["M9", 380.080, 34.000],
  ["M9", 380.080, 38.000],
  ["M9", 380.080, 42.000],
  ["M9", 380.080, 46.000],
  ["M9", 385.480, 34.000],
  ["M9", 385.480, 38.000],
  ["M9", 385.480, 42.000],
  ["M9", 385.480, 46.000],
  ["M9", 39.880, 34.000],
  ["M9", 39.880, 38.000],
  ["M9", 39.880, 42.000],
  ["M9", 39.880, 46.000],
  ["M9", 390.880, 34.000],
  ["M9", 390.880, 38.000],
  ["M9", 390.880, 42.000],
  ["M9", 390.880, 46.000],
  ["M9", 396.280, 34.000],
  ["M9", 396.280, 38.000],
  ["M9", 396.280, 42.000],
  ["M9", 396.280, 46.000],
  ["M9", 407.080, 84.000],
  ["M9", 407.080, 88.000],
  ["M9", 407.080, 92.000],
  ["M9", 407.080, 96.000],
  ["M9", 412.480, 84.000],
  ["M9", 412.480, 88.000],
  ["M9", 412.480, 92.000],
  ["M9", 412.480, 96.000],
  ["M9", 417.880, 84.000],
  ["M9", 417.880, 88.000],
  ["M9", 417.880, 92.000],
  ["M9", 417.880, 96.000],
  ["M9", 434.080, 34.000],
  ["M9", 434.080, 38.000],
  ["M9", 434.080, 42.000],
  ["M9", 434.080, 46.000],
  ["M9", 439.480, 34.000],
  ["M9", 439.480, 38.000],
  ["M9", 439.480, 42.000],
  ["M9", 439.480, 46.000],
  ["M9", 444.880, 34.000],
  ["M9", 444.880, 38.000],
  ["M9", 444.880, 42.000],
  ["M9", 444.880, 46.000],
  ["M9", 45.280, 34.000],
  ["M9", 45.280, 38.000],
  ["M9", 45.280, 42.000],
  ["M9", 45.280, 46.000],
  ["M9", 455.680, 84.000],
  ["M9", 455.680, 88.000],
  ["M9", 455.680, 92.000],
  ["M9", 455.680, 96.000],
  ["M9", 461.080, 84.000],
  ["M9", 461.080, 88.000],
  ["M9", 461.080, 92.000],
  ["M9", 461.080, 96.000],
  ["M9", 466.480, 84.000],
  ["M9", 466.480, 88.000],
  ["M9", 466.480, 92.000],
  ["M9", 466.480, 96.000],
  ["M9", 482.680, 34.000],
  ["M9", 482.680, 38.000],
  ["M9", 482.680, 42.000],
  ["M9", 482.680, 46.000],
  ["M9", 488.080, 34.000],
  ["M9", 488.080, 38.000],
  ["M9", 488.080, 42.000],
  ["M9", 488.080, 46.000],
  ["M9", 493.480, 34.000],
  ["M9", 493.480, 38.000],
  ["M9", 493.480, 42.000],
  ["M9", 493.480, 46.000],
  ["M9", 504.280, 84.000],
  ["M9", 504.280, 88.000],
  ["M9", 504.280, 92.000],
  ["M9", 504.280, 96.000],
  ["M9", 509.680, 84.000],
  ["M9", 509.680, 88.000],
  ["M9", 509.680, 92.000],
  ["M9", 509.680, 96.000],
  ["M9", 515.080, 84.000],
  ["M9", 515.080, 88.000],
  ["M9", 515.080, 92.000],
  ["M9", 515.080, 96.000],
  ["M9", 520.480, 84.000],
  ["M9", 520.480, 88.000],
  ["M9", 520.480, 92.000],
  ["M9", 520.480, 96.000],
  ["M9", 531.280, 34.000],
  ["M9", 531.280, 38.000],
  ["M9", 531.280, 42.000],
  ["M9", 531.280, 46.000],
  ["M9", 536.680, 34.000],
  ["M9", 536.680, 38.000],
  ["M9", 536.680, 42.000],
  ["M9", 536.680, 46.000],
  ["M9", 542.080, 34.000],
  ["M9", 542.080, 38.000],
  ["M9", 542.080, 42.000],
  ["M9", 542.080, 46.000],
  ["M9", 558.280, 84.000],
  ["M9", 558.280, 88.000],
  ["M9", 558.280, 92.000],
  ["M9", 558.280, 96.000],
  ["M9", 56.080, 84.000],
  ["M9", 56.080, 88.000],
  ["M9", 56.080, 92.000],
  ["M9", 56.080, 96.000],
  ["M9", 563.680, 84.000],
  ["M9", 563.680, 88.000],
  ["M9", 563.680, 92.000],
  ["M9", 563.680, 96.000],
  ["M9", 569.080, 84.000],
  ["M9", 569.080, 88.000],
  ["M9", 569.080, 92.000],
  ["M9", 569.080, 96.000],
  ["M9", 61.480, 84.000],
  ["M9", 61.480, 88.000],
  ["M9", 61.480, 92.000],
  ["M9", 61.480, 96.000],
  ["M9", 66.880, 84.000],
  ["M9", 66.880, 88.000],
  ["M9", 66.880, 92.000],
  ["M9", 66.880, 96.000],
  ["M9", 7.480, 84.000],
  ["M9", 7.480, 88.000],
  ["M9", 7.480, 92.000],
  ["M9", 7.480, 96.000],
  ["M9", 83.080, 34.000],
  ["M9", 83.080, 38.000],
  ["M9", 83.080, 42.000],
  ["M9", 83.080, 46.000],
  ["M9", 88.480, 34.000],
  ["M9", 88.480, 38.000],
  ["M9", 88.480, 42.000],
  ["M9", 88.480, 46.000],
  ["M9", 93.880, 34.000],
  ["M9", 93.880, 38.000],
  ["M9", 93.880, 42.000],
  ["M9", 93.880, 46.000],
]
