# Yosys maps flops in the stock script. Clock gates must be inferred just ahead of
# that, so dfflibmap is wrapped here; yosys -import keeps a command that already exists.
proc dfflibmap {args} {
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(XC_CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

# REGISTER ARRAYS (XC_SYNTH_WORD_REGISTERS = 1)
# The slang frontend turns an unpacked array written in a for loop into a Yosys
# memory. The stock script's memory passes merge the loop's writes to neighbouring
# elements into wide ports, and memory_map then makes one register per wide word,
# named after its first element: a flop named client_last_port[1] held client 16,
# and sign-off's RTL comparison could not pair such registers. Mapped here, right
# after the design is read and before any port is widened, every element keeps a
# register of its own under its own name. The stock script reads the elaborated
# design with read_rtlil (through read_checkpoint), which is wrapped for this.
proc read_rtlil {args} {
  yosys read_rtlil {*}$args
  if {[info exists ::env(XC_SYNTH_WORD_REGISTERS)] && $::env(XC_SYNTH_WORD_REGISTERS)} {
    yosys proc
    yosys memory -nowiden
  }
}

source $::env(SCRIPTS_DIR)/synth.tcl
