include = "signoff/xc_port.limits.toml"
design = "designs/xc_port.json"
patience = 4

[files]
synth = "build/xc_port/results/asap7/xc_port/base/1_2_yosys.v"
odb = "build/xc_port/results/asap7/xc_port/base/6_final.odb"
gds = "build/xc_port/results/asap7/xc_port/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/xc_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xc_port.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, lockup latches and chains are inserted after synthesis"
