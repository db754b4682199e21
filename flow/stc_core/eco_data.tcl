# ROUTED ECO, SECOND ROUND
# Repairs the data paths again on the first round's routed layout, whose clock
# trees are now routed and extracted. The first round timed the clock nets
# that it changed on placement estimates, and its hold repair read
# weight_data[544] into tile (3,0) at +5.0 ps where the extracted layout gave
# -7.4 ps at FF (run stc_core-08). This round changes no clock net, so every
# launch and capture latency that it reads is the extracted one.
#
# Reads the final database of the eco variant and writes 5_route.odb and
# 5_route.sdc of the eco2 variant, from which the flow's final stage and GDS
# run again.
source flow/stc_core/eco_open.tcl

# MARGINS
# The round routes every data net again, and new routes move the slack of an
# unchanged path. In the second round of run stc_core-09, with its clock wires
# also routed again, u_operand_skew.act_q[479], whose input keeps no hold
# buffer, went from +18.6 to -16.6 ps of hold at FF: 8.1 ps from its capture
# clock and 27.9 ps from its data path, 16.4 ps of that on the port's own net
# (20.6 fF routed before, 14.1 fF after); and the pruning unit's setup, +2.8 ps
# after this round's repair on the first round's wires, came out at -21.7 ps
# on other endpoints. The clock wires now stay (eco_close.tcl); the data paths
# keep 25 ps of hold slack at FF after the trim and 15 ps of setup and hold
# after the repair.
set trim_margin 25.0
set setup_margin 15.0

# INPUT HOLD BUFFERS
# The trim keeps the margin of hold slack at FF on each port that it touches.
# A port under 25 ps of setup slack at SS sheds its slowest hold buffers first.
source flow/stc_core/input_trim.tcl
set trim_ports [get_ports -filter "direction==input" {op_* prune_in_* res_credit s_axi_*}]
set trim_plan [stc_core_input_trim_plan $trim_ports $trim_margin 25.0]
set trim_cells {}
set trim_setup {}
foreach row $trim_plan {
  lassign $row port cells hold hold_after setup setup_after
  lappend trim_cells {*}[lmap cell $cells {get_full_name $cell}]
  lappend trim_setup $setup
}
if {[llength $trim_cells]} {
  utl::info FLW 995 [format "ECO: %d hold buffers on %d of %d input ports to remove; worst setup slack on them %.1f ps." \
    [llength $trim_cells] [llength $trim_plan] [llength $trim_ports] [tcl::mathfunc::min {*}$trim_setup]]
  foreach cell $trim_cells {
    stc_core_remove_buffer $cell
  }
}
foreach row [lrange [lsort -real -index 4 $trim_plan] 0 4] {
  lassign $row port cells hold hold_after setup setup_after
  utl::info FLW 996 [format "ECO: %s sheds %d hold buffers: hold %.1f to %.1f ps at FF, setup %.1f to %.1f ps at SS, read before the removal; %.1f and %.1f ps on estimates after it." \
    $port [llength $cells] $hold $hold_after $setup $setup_after \
    [get_property [get_ports $port] slack_min] [get_property [get_ports $port] slack_max]]
}

# REPAIR
source flow/stc_core/hold_padding.tcl
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal -max_buffer_percent 1

# The trimmed chains' nets, as slew and setup repair leave them, are kept
# from the hold repair. Their joined nets are timed on placement estimates,
# which in run stc_core-09 read 18 to 30 ps under the plan's figures from
# extracted delays (op_act[106]: 17.1 ps planned, -11.8 ps estimated), while
# the routed layout gave more than the plan on three of the four ports read
# (op_act[106] +23.0 ps, op_act[154] +29.6 ps) and 20.4 ps less on
# op_act[236] (+5.5 ps). Hold repair on the estimates would put back the
# buffers just taken out.
set trimmed_nets {}
foreach row $trim_plan {
  set port [get_ports [lindex $row 0]]
  lappend trimmed_nets [get_nets [get_full_name $port]]
  foreach link [stc_core_input_chain $port] {
    lappend trimmed_nets [get_nets -of_objects [get_pins -of_objects [lindex $link 0] -filter "direction==output"]]
  }
}
if {[llength $trimmed_nets]} {
  set_dont_touch $trimmed_nets
}
repair_timing -hold -hold_margin $::env(STC_CORE_HOLD_MARGIN) -max_buffer_percent 2
if {[llength $trimmed_nets]} {
  unset_dont_touch $trimmed_nets
}

source flow/stc_core/eco_close.tcl
