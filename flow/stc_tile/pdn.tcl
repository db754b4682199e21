# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# CORE GRID
# The tile draws about 45 mA (30 mW at 0.7 V) over 5,000 um2 of core, so
# J = 9 uA/um2, and its static drop budget is 1% of the supply, 7 mV on each
# net. The top feeds the M6 straps through via stacks at most 20 um apart
# along each strap. A strap of pitch P and width W on a sheet resistance R,
# fed every L, drops J * P * R / W * L^2 / 8 at its midpoint:
#   M6, 0.38 ohm/sq, P = 5.4 um, W = 0.544 um, L = 20 um: 1.7 mV
#   M5, 0.46 ohm/sq, P = 5.4 um, W = 0.12 um, L = 5.4 um: 0.7 mV
#   M1 and M2 rails in parallel, 28 ohm/um, 0.54 um of cells each, L = 5.4 um: 0.5 mV
#   via stacks from M2 to M5 with single cuts, 26 uA each through 46 ohm: 1.2 mV
# The sum of 4.1 mV leaves 40% of the budget. M6 takes the widest strap of
# its width table, because the drop between the top's via stacks dominates.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
