include = "signoff/rance_egr.limits.toml"
design = "design.json"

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
reason = "configuration request, a single hclk flop, synchronised to clk by two flops that are cleared by the core reset"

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
reason = "held configuration, loaded only as the request rises and unchanged while request or acknowledge is up; the core copy loads it under capture = u_request_sync.stage2 and not acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_count_sync.request"]
to = ["u_count_sync.u_request_sync.stage1"]
gated_by = ["u_reset_sync.stage2"]
reason = "snapshot request, a single hclk flop, synchronised to clk by two flops that are cleared by the core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_count_sync.acknowledge"]
to = ["u_count_sync.u_acknowledge_sync.stage1"]
gated_by = ["hresetn"]
reason = "snapshot acknowledge, a single clk flop, synchronised to hclk by two flops that hresetn sets to 1"

[[crossing]]
scheme = "qualified"
from = ["u_count_sync.snapshot_*"]
reason = "counter snapshot, loaded only as the core raises acknowledge and never reset; the hclk copies load it through the clock gate u_count_sync.u_copy_gate, enabled by request and u_acknowledge_sync.stage2 (or hresetn low, which loads zero)"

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
