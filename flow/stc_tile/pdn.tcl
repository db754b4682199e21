# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# CORE GRID
# The tile draws about 45 mA (30 mW at 0.7 V), and its static drop budget is
# 1% of the supply, 7 mV on each net. The top feeds the M6 straps through via
# stacks at most 20 um apart along each strap. With J the current per unit
# area, a strap of pitch P and width W on a sheet resistance R, fed every L,
# drops J * P * R / W * L^2 / 8 at the midpoint. At J = 6 uA/um2:
#   M6, R = 0.38 ohm/sq, P = 5.4 um, W = 0.288 um, L = 20 um: 2.2 mV
#   M5, R = 0.46 ohm/sq, P = 5.4 um, W = 0.12 um, L = 5.4 um: 0.5 mV
#   M1 and M2 rails in parallel, 28 ohm/um, 0.54 um of cells each, L = 5.4 um: 0.3 mV
#   via stacks from M2 to M5, about 1 mV
# which is about 4 mV, so the grid keeps 40% of the budget in hand. Halving the
# M6 pitch would only save 1 mV for another 12% of M6.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
