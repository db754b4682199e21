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

# INPUT HOLD BUFFERS
# The trim keeps 15 ps of hold slack at FF on each port that it touches, the
# margin that its reading from extracted delays leaves for the joined nets'
# new routes. A port under 25 ps of setup slack at SS sheds its slowest hold
# buffers first.
#
# Routing every data net again moves the slack of paths that the round leaves
# alone: in run stc_core-09, u_operand_skew.act_q[479], whose input has no
# hold buffer, went from +18.6 to -16.6 ps of hold at FF. Run stc_core-10 kept
# the untouched clock nets' wires, trimmed to 25 ps and repaired setup and hold
# to 15 ps, with the trimmed chains kept from the hold repair: the repair put
# in 4,147 hold buffers (the top's share rose to 10.90%), the clk registers'
# mean still moved, by 4.9 ps, and hold came out at -32.9 ps at SS and -20.3 ps
# at FF. This round keeps run stc_core-09's trim and hold margin; the closing
# (eco_close.tcl) now keeps the untouched nets' guides, so that the paths that
# the round leaves alone keep the parasitics that it read.
source flow/stc_core/input_trim.tcl
set trim_ports [get_ports -filter "direction==input" {op_* prune_in_* res_credit s_axi_*}]
set trim_plan [stc_core_input_trim_plan $trim_ports 15.0 25.0]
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
# Setup is repaired to 8 ps: the touched nets are timed on placement
# estimates, and the untouched ones are routed again inside their old guides,
# which moves them by a few ps.
source flow/stc_core/hold_padding.tcl
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 8 -skip_gate_cloning -skip_buffer_removal -max_buffer_percent 1
repair_timing -hold -hold_margin $::env(STC_CORE_HOLD_MARGIN) -max_buffer_percent 2

source flow/stc_core/eco_close.tcl
