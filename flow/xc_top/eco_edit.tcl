# TOP ECO EDITS
# Sourced by the routed ECO (flow/eco.tcl) ahead of its repair: the entry lockups
# move to their partition's clock leaf (flow/xc_top/lockup_clock.tcl), as the clock
# tree stage now does in a new build. The nets whose pins changed are routed again.
source $::env(XC_ROOT)/flow/xc_top/lockup_clock.tcl
lappend ::xc_eco_nets {*}[xc_reclock_entry_lockups]
