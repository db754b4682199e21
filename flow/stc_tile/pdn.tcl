# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# CORE GRID
# The tile draws about 45 mA (30 mW at 0.7 V) over 5,100 um2 of core, and its
# static drop budget is 1% of the supply, 7 mV on each net. The top feeds the
# M6 straps through via stacks at most 20 um apart along each strap, and a
# strap of pitch P, width W and sheet resistance R drops J * P * R / W * 50 um2
# between two stacks. At the mean J of 9 uA/um2 and 0.38 ohm/sq, M6 straps of
# 0.544 um (the widest of the width table) at 5.4 um drop 1.7 mV.
# Below M6 the drop is set by the rails and vias under the dense multiplier
# and tree slices, where the current runs well above the mean. The placed
# tile at 64.5 mW (input activity 0.2, TT) fed along its whole M6 straps dropped
# 18.7 mV with M5 straps at 5.4 um, 9.6 mV at 2.7 um and 8.1 mV at 1.8 um
# (VSS, the worse net). Scaled to 30 mW, 1.8 um gives 3.8 mV, or 5.5 mV with
# the M6 share, which leaves a fifth of the budget.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
