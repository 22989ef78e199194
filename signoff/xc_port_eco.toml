include = "signoff/xc_port.limits.toml"
design = "designs/xc_port_eco.json"
patience = 4

# The flow's build folder of the partition; -D build=FOLDER judges another one.
[vars]
build = "build/xc_port"

# The fault-deletion revision: the patched RTL resynthesized, and the routed base
# database with the functional ECO (make eco-fault-xc_port).
[files]
synth = "$build/results/asap7/xc_port/eco/1_2_yosys.v"
odb = "$build/results/asap7/xc_port/eco/6_final.odb"
gds = "$build/results/asap7/xc_port/eco/6_final.gds"

# The base revision's routed partition, against which the ECO is held.
[frozen]
start = "$build/results/asap7/xc_port/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, where a chain changes clock and at each chain's exit from the partition"

[[allow]]
what = "unread_input"
names = ["cfg_addr[9]", "cfg_addr[10]", "cfg_addr[11]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the shared cfg bus carries the top's 12 address and 32 data bits; the partition decodes 9 address bits, and its registers use data bits 8 and 5 to 0"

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
