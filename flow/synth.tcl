# Yosys maps flops in the stock script. Clock gates must be inferred just ahead of
# that, so dfflibmap is wrapped here; yosys -import keeps a command that already exists.
proc dfflibmap {args} {
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(XC_CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
