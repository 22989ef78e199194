include = "signoff/xc_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/xc_top/results/asap7/xc_top/base/1_2_yosys.v"
odb = "build/xc_top/results/asap7/xc_top/base/6_final.odb"
gds = "build/xc_top/results/asap7/xc_top/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "xc_port"
lef = "build/xc_port/abstract/xc_port.lef"
gds = "build/xc_port/results/asap7/xc_port/base/6_final.gds"
lib = { slow = "build/xc_port/abstract/xc_port_slow.lib", fast = "build/xc_port/abstract/xc_port_fast.lib", typical = "build/xc_port/abstract/xc_port_typical.lib" }

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, where a chain changes clock and ahead of each partition's chain"

[[mode]]
name = "func"
sdc = ["constraints/xc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xc_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, lockup latches and chains are inserted after synthesis"

# SCAN PORTS IN FUNCTIONAL MODE
# The requirements give scan ports no budget in func mode, where scan_en is 0.
[[timing.port]]
name = ["scan_in*", "scan_en", "scan_mode"]
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.200]
