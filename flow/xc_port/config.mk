export XC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export PLATFORM         = asap7
export DESIGN_NAME      = xc_port
export DESIGN_NICKNAME  = xc_port
# The RTL file list is the one that sign-off reads; XC_RTL_LIST may name another.
export VERILOG_FILES    = $(if $(XC_RTL_LIST),$(shell cat $(XC_RTL_LIST)),$(shell python3 $(XC_ROOT)/flow/rtl_files.py designs/xc_port.json))
export SDC_FILE         = $(XC_ROOT)/constraints/xc_port.func.sdc
export XC_FLOW          = 1

# SRAM MACRO
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY  = fake.*

# CORNERS
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Typical view for the abstract only; the flow repairs at the slow and fast corners.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_SCRIPT            = $(XC_ROOT)/flow/synth.tcl
export XC_CLOCK_GATE_MIN_FLOPS = 8
export ADDER_MAP_FILE          :=
export SYNTH_ARGS              = -noabc

# FLOORPLAN
# Outline of 220.104 x 110.16 um (1:2), frozen at RTL freeze; core 1.08 um inside
# it on the site grid
export DIE_AREA         = 0 0 220.104 110.16
export CORE_AREA        = 1.08 1.08 219.024 109.08
export FOOTPRINT_TCL    = $(XC_ROOT)/flow/xc_port/pins.tcl
export POST_FLOORPLAN_TCL  = $(XC_ROOT)/flow/scan_swap.tcl
export XC_MACRO_ORIENTATIONS = R0 MY
export MACRO_PLACEMENT_TCL = $(XC_ROOT)/flow/xc_port/macros.tcl
export TAPCELL_TCL      = $(XC_ROOT)/flow/tapcell.tcl
export PDN_TCL          = $(XC_ROOT)/flow/xc_port/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
# A denser placement keeps the adaptation loop's wires short: at 0.62 the loop
# spread over the north band and global route read -141 ps at SS, at 0.75 -56 ps.
export PLACE_DENSITY    = 0.75
# Ports get BUFx4 buffers. With the HB delay cells freed for hold repair, buffer_ports
# took HB3xp67, the smallest buffer, and repair kept most of them: at global route
# 92 ps at SS on a top output (tx3_data[38]), and 77 ps on average over 573 of the
# partition's port buffers.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L
# The output FIFO's handshake logic is held in rows 12 um wide under its pins
# through global placement.
export PRE_GLOBAL_PLACE_TCL = $(XC_ROOT)/flow/xc_port/pre_global_place.tcl
export XC_HANDSHAKE_WIDTH = 12
export POST_GLOBAL_PLACE_TCL = $(XC_ROOT)/flow/post_global_place.tcl
export XC_SCAN_EXIT_LOCKUP = 1
export XC_SCAN_CHAINS   = 8
# Margins: the routed partition of 8750815 lost 30 ps of setup from global route to
# extracted parasitics (-56.2 to -86.2 ps) and missed hold by 13.1 ps at FF with a
# 10 ps margin (runs: detailed routing record of the partition).
export HOLD_SLACK_MARGIN  = 20
export SETUP_SLACK_MARGIN = 20
export TNS_END_PERCENT  = 100
# Slew is repaired to 30% under the limit after the tree and after global route
# (20% at placement). Build p, repaired to the limit itself, kept 4 pins over
# 320 ps at SS and 23 at FF after routing, up to 353.6 ps.
export SLEW_MARGIN      = 30

# CLOCK TREE
# SLVT BUFx16f throughout, clock wires estimated on M5. On one placement, the raw
# tree reached the ungated registers at 318 to 342 ps at SS in LVT and 272 to 295 ps
# in SLVT (with the sign-off derates), and LVT left the hierarchy's latest sink near
# 650 ps. The SRAMs join the register tree after it is built, at the mean arrival
# of the registers that drive them.
export XC_SDC_FILE      = $(SDC_FILE)
export CTS_BUF_LIST     = BUFx16f_ASAP7_75t_SL
export PRE_CTS_TCL      = $(XC_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = $(XC_ROOT)/flow/post_cts.tcl

# ROUTING
# The technology LEF has no antenna rules and the kit no diode, so the router's
# antenna repair rounds would find nothing to do.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINISH
export PRE_FINAL_REPORT_TCL = $(XC_ROOT)/flow/pre_final_report.tcl
