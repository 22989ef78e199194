include = "signoff/xc_top.limits.toml"
design = "designs/xc_top_eco.json"
patience = 6

# The top of the fault-deletion revision is the base top, unchanged, with the ECO
# partition's views; its GDS is merged again with the ECO partition's layout
# (make eco-fault-xc_top).
[files]
synth = "build/xc_top/results/asap7/xc_top/base/1_2_yosys.v"
odb = "build/xc_top/results/asap7/xc_top/eco/6_final.odb"
gds = "build/xc_top/results/asap7/xc_top/eco/6_final.gds"

[frozen]
start = "build/xc_top/results/asap7/xc_top/base/6_final.odb"
keep = ["netlist", "placement", "clock_tree", "pins", "outline"]
reason = "the ECO changes the partition alone"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "xc_port"
lef = "build/xc_port/eco_abstract/xc_port.lef"
gds = "build/xc_port/results/asap7/xc_port/eco/6_final.gds"
lib = { slow = "build/xc_port/eco_abstract/xc_port_slow.lib", fast = "build/xc_port/eco_abstract/xc_port_fast.lib", typical = "build/xc_port/eco_abstract/xc_port_typical.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_core.acknowledge", "u_reg_port.u_front.request"]
reason = "register port handshake: the request enters the clk domain and the acknowledge the reg_clk domain, each through two stages"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n", "rst_n", "core_reset_n"]
reason = "each reset is released through a two-stage synchroniser of its own domain; core_reset_n also tells the register port's reg_clk side that the core is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_front.held_addr", "u_reg_port.u_front.held_write", "u_reg_port.u_front.held_wdata"]
reason = "the request's address, direction and data are held in reg_clk from the request until the acknowledge, and the clk side takes them after its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_core.read_data"]
reason = "read data has no reset and changes only as the acknowledge rises, then holds until the next access ends, and that access starts only after the reg_clk side has dropped the request; the reg_clk side takes it at the edge where its request is open and the synchronised acknowledge and core ready state are both high, so a core reset that clears the acknowledge in flight leaves the data taken unchanged"

[[crossing]]
scheme = "static"
from = ["scan_lockup_*"]
reason = "a scan lockup latch between chains of reg_clk and clk reaches only scan inputs, which scan_en deselects in functional mode; chains shift with both clocks in step"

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
hold = { scan_en = 0, scan_mode = 0, "u_port*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, lockup latches and chains are inserted after synthesis; stitching drives each partition's scan_in from a top chain, and a partition reads scan_in only with scan_en at 1, as the partition's own equiv proves"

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
