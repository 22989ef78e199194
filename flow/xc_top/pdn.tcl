# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5, M6 and M7. The M7 straps run across the whole
# die, over the partitions too, and are the top's supply pins.
#
# M7 PITCH
# Each partition's supply pins are M6 stripes across its width, and a partition's
# current enters the top's grid along them. The partition columns stand 225.12 um
# apart, 21 times 10.72 um, so at a pitch of 10.72 um one pair of M7 straps (VSS
# 0.336 um west of a pin stripe's middle, VDD 0.336 um east of it) crosses the
# middle of every partition's pins: VSS centres lie at 1.08 + 6.476 + k * 10.72 um
# and VDD centres 0.672 um further east. At 10.8 um the nearest strap was up to
# 4.34 um along the 0.288 um stripe from the middle, about 26 mV of drop in that
# stripe (the routed top of run h).
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.72 -offset 6.476
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6-M7 via arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# PARTITION GRID
# The partitions' M6 straps are their supply pins; the top's M7 straps cross them.
# Rows end 1 um from a partition, and the core straps end at this halo. At 1 um in y
# the M5 straps stopped 0.055 um beyond the last rail under a north partition (and
# over a south one), too short for the via stack, so that rail had vias only in the
# channels: 31.7 mV on VDD and 29.8 mV on VSS in those rows (routed top of run o).
# A halo of 0.5 um in y carries the straps over that rail.
define_pdn_grid -name partition -macro -cells xc_port -voltage_domains CORE \
  -orient {R0 MX} -halo {1.0 0.5 1.0 0.5} -grid_over_pg_pins
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
