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
