# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# CORE GRID
# The core draws about 0.5 W at 0.7 V, 0.71 A, and the top's share of the static
# drop is 2% of the supply, 14 mV on each net. Bumps on M9 feed each net at most
# 40 um apart. Over the array the load is about 5 uA/um2.
#   M8 and M9, 1.6 um straps 8 um apart on each net, 0.35 ohm/sq, a bump every
#   fifth strap: a resistor mesh of one 40 um cell gives 5.0 mV, 10 um apart 5.8 mV
#   M7, 0.544 um straps 10.8 um apart, 0.39 ohm/sq, fed by M8 every 8 um: 0.3 mV
# In the bands the M5 straps stand 2.16 um apart and the M6 straps 5.4 um on
# each net. At 10.8 um for both, the placed pruning unit's corner dropped 79 mV
# with every M9 strap fed, because its rails and the thin M5 straps carry the
# current of a dense corner a long way. As set here the worst drop is 13.8 mV
# there, 7 mV at the tiles' pins and 0.6 mV on average (0.45 W in the tiles,
# 50 mW in the cells by area). The M7 straps also give every M6 strap of a tile
# a via stack at least every 10.8 um, inside the 20 um that the tile's own drop
# assumes.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the deck's cut spacing above M6, so the
# cuts are set apart: 78 nm on V6 and V7, 114 nm on V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tiles' power pins are their M6 straps, joined to the M7 straps above.
# The core grid keeps 1 um from each tile's edge. Without that halo the M6
# strap at 98.14 um, 0.13 um above the south tile row's north edge, and the M5
# straps joined to it ended beside the tiles' M5 pins: run stc_core-03's
# detailed routing stopped with 184 of its 218 violations along that edge.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells stc_tile -halo {1.0 1.0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
