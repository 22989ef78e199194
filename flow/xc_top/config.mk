export XC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export XC_ABSTRACT_DIR = $(XC_ROOT)/build/xc_port/abstract

# DESIGN
export PLATFORM         = asap7
export DESIGN_NAME      = xc_top
export DESIGN_NICKNAME  = xc_top
# The RTL file list is the one that sign-off reads; XC_RTL_LIST may name another.
export VERILOG_FILES    = $(if $(XC_RTL_LIST),$(shell cat $(XC_RTL_LIST)),$(shell python3 $(XC_ROOT)/flow/rtl_files.py design.json))
export SDC_FILE         = $(XC_ROOT)/constraints/xc_top.func.sdc
export XC_FLOW          = 1

# HARDENED PARTITION
# The placed partition's abstract; its Liberty also makes xc_port a black box in synthesis.
export ADDITIONAL_LEFS  = $(XC_ABSTRACT_DIR)/xc_port.lef
# The SRAM's Liberty only keeps the partition's own RTL, which synthesis drops, elaborating.
export ADDITIONAL_LIBS  = $(XC_ABSTRACT_DIR)/xc_port_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# CORNERS
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(XC_VIEW_DIR)/xc_port_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(XC_VIEW_DIR)/xc_port_fast.lib

# An abstract written before the partition's own tree gives its clock pin the whole
# clock net (2.9 pF at the slow corner) and, as the clock-tree-path arcs, the spread
# of wire delay across that net (0 to 1,522 ps), not an insertion. The tree builder
# then delayed the register tree by 2,940 buffers (13.8 ns) to match. From the clock
# tree on, the flow reads run-time copies of the corner views in which such a pin
# (over 100 fF) is 5 fF, a BUFx16f input and its wire, with no internal insertion.
# A view written after the partition's tree is copied unchanged. Sign-off reads the
# abstract itself.
XC_VIEW_DIR := $(XC_ROOT)/build/xc_top/views
$(shell python3 $(XC_ROOT)/flow/xc_top/clock_pin_view.py $(XC_ABSTRACT_DIR) $(XC_VIEW_DIR))

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_SCRIPT            = $(XC_ROOT)/flow/synth.tcl
export XC_CLOCK_GATE_MIN_FLOPS = 8
# Register arrays keep one named register per element (flow/synth.tcl).
export XC_SYNTH_WORD_REGISTERS = 1
export ADDER_MAP_FILE          :=
export SYNTH_ARGS              = -noabc

# FLOORPLAN
# Two rows of three partitions (220 x 110 um) around an 85 um spine, with
# channels of 12 um; outline frozen at RTL freeze, core 1.08 um in
export DIE_AREA         = 0 0 680.4 320.49
export CORE_AREA        = 1.08 1.08 679.32 319.41
export FOOTPRINT_TCL    = $(XC_ROOT)/flow/xc_top/pins.tcl
export POST_FLOORPLAN_TCL  = $(XC_ROOT)/flow/scan_swap.tcl
export XC_MACRO_ORIENTATIONS = R0 MX
export MACRO_PLACEMENT_TCL = $(XC_ROOT)/flow/xc_top/macros.tcl
export TAPCELL_TCL      = $(XC_ROOT)/flow/tapcell.tcl
export PDN_TCL          = $(XC_ROOT)/flow/xc_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY    = 0.60
# Ports get BUFx4 buffers. With the HB delay cells freed for hold repair, buffer_ports
# took HB3xp67, the smallest buffer, and repair kept most of them: at global route
# 92 ps at SS on a top output (tx3_data[38]), and 77 ps on average over 573 of the
# partition's port buffers.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(XC_ROOT)/flow/post_global_place.tcl
export XC_SCAN_EXIT_LOCKUP = 0
export XC_SCAN_CHAINS   = 16
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT  = 100
# Slew is repaired to 35% under the limit at every stage. Without a margin, 235 plane
# cell outputs were still over 320 ps after the repair at global route (run o), such
# as INVx2 drivers of fabric inputs across the spine. At 20% the routed top of run p
# kept 11, BUFx2 drivers of u_port2's fab_in pins 190 um away, up to 365.1 ps.
export SLEW_MARGIN      = 35

# CLOCK TREE
# The builder clocks the top's registers and clock gates. The partitions' clock pins
# leave the clock net before it and get their own trunk along the spine after it,
# and the earlier of the two trees is delayed at its root to balance their means.
# Every clock cell is SLVT, as in the partition's tree, so that a balance set at SS
# holds at FF: an LVT stage keeps 0.52 to 0.56 of its SS delay at FF, an SLVT
# BUFx16f 0.56 to 0.58.
export PRE_CTS_TCL      = $(XC_ROOT)/flow/xc_top/pre_cts.tcl
export CTS_BUF_LIST     = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export XC_SDC_FILE      = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = $(XC_ROOT)/flow/xc_top/post_cts.tcl
# Clock leaves whose sinks spread wider (half perimeter) are split after the tree.
export XC_LEAF_SPREAD_UM = 60
# Buffer removal during the repair after the tree left long scan wires at 724 ps of
# slew; the slew repair runs first and its buffers stay.
export SKIP_BUFFER_REMOVAL = 1

# ROUTING
# The technology LEF has no antenna rules, so both repairs find nothing to do here.
# They stay on for a kit view that has them.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Clock nets from M5 up. From M4, global route overflowed at u_port1's fabric pins
# (23 gcells; two M5 pins share a gcell that lies partly inside the partition) and,
# with the register tree off the port net, on the drop over u_port1, which it put
# on M5 through the partition (193 gcells). From M5, the same tree-stage database
# routed globally with no overflow.
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(XC_ROOT)/flow/xc_top/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISH
export PRE_FINAL_REPORT_TCL = $(XC_ROOT)/flow/pre_final_report.tcl
# The routed partition's layout goes into the top's GDS, and its SRAMs have none.
# Until the partition is routed, its cell stays empty in the top's GDS.
XC_PARTITION_GDS       := $(wildcard $(XC_ROOT)/build/xc_port/results/asap7/xc_port/base/6_final.gds)
export ADDITIONAL_GDS   = $(XC_PARTITION_GDS)
export GDS_ALLOW_EMPTY  = $(if $(XC_PARTITION_GDS),fake.*,fake.*|xc_port)
