# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps every 2.7 um and M6 straps every 5.4 um. The
# partition's supply pins are its M6 straps, which the top's M7 straps cross.
# At a 5.4 um M5 pitch the worst drop (VSS 0.99% of the 1% limit) stood on the
# rails of the pin channels' top rows, where the strap nearest the macro falls in
# its halo and a clock buffer cluster drew along 3.5 um of M1 and M2 rail. M5 was
# 18% used at global route, so the halved pitch costs little routing.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The macros' supply pins are horizontal M4 bars. M5 straps every 2.7 um over each
# macro pick them up and reach the core's M6 straps.
define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.9
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
