include = "signoff/xc_port.limits.toml"
design = "designs/xc_port.json"
patience = 4

# The flow's build folder of the partition; -D build=FOLDER judges another one.
[vars]
build = "build/xc_port"

[files]
synth = "$build/results/asap7/xc_port/base/1_2_yosys.v"
odb = "$build/results/asap7/xc_port/base/6_final.odb"
gds = "$build/results/asap7/xc_port/base/6_final.gds"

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

# PORT BUDGETS
# The partition's own budgets, derived in constraints/xc_port.func.sdc from the
# top's data path; the locked limits give none for the partition.
[[timing.port]]
name = ["tx_ready"]
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["rx*"]
modes = ["func"]
input_ns = [0.0, 0.385]

[[timing.port]]
name = ["tx*"]
modes = ["func"]
output_ns = [0.0, 0.385]

[[timing.port]]
name = ["fab_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["cfg_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
