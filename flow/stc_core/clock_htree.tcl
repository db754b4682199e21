# TILE CLOCK H-TREE
# The 16 tile clock pins stand on a regular grid at the tile pitch, each at the
# middle of its tile's west edge. A symmetric H-tree drives them, so that every
# pin sees the same wire and the same buffers from the clk port:
#
#   trunk:  clk port -> htree_input beside it -> htree_trunk -> root
#   root:   in the channel between tile rows 1 and 2, midway between the
#           column pairs {0, 1} and {2, 3}; one tile pitch east and west to
#           the L0 nodes
#   L0 (2): same channel, midway between the columns of its pair; one pitch
#           north and south, over the tiles on M7, to its L1 nodes
#   L1 (4): in the channels between rows 0 and 1 and rows 2 and 3; each drives
#           the four final drivers of its 2 x 2 block, half a pitch east and
#           west along the channel and half a pitch north and south in the
#           channels west of the tiles
#   final (16): in the channel west of each tile, 3 um west of its clock pin
#           and level with it, each driving that pin alone
#
# The pitch is a whole number of sites and rows, so every node snaps to the
# same offset from its grid point. The buffers are placed FIRM and the nets
# and buffers are dont_touch, so that later stages neither move nor resize
# them, and the nets take a non-default rule of double width and spacing.
#
# BAND TAPS
# The band registers hang on four taps, one in the middle of each band, each
# fed from htree_input by its own chain of fixed buffers at most 100 um apart.
# The tree builder builds one short tree below each tap, and clock_tree.tcl
# delays each tap until its registers line up with the tile pins plus the
# tile's own insertion delay. One tree for the whole ring of bands left its
# registers 130 ps apart after balancing, because its branch points fell over
# the tiles.

namespace eval stc_htree {
  variable cell BUFx12_ASAP7_75t_L
}

proc stc_htree::um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The clk pins of the tiles, keyed by their column and row on the pin grid.
proc stc_htree::tile_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "stc_tile"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "clk"} {
        lappend pins $iterm
      }
    }
  }
  if {[llength $pins] != 16} {
    utl::error FLW 900 "Found [llength $pins] tile clock pins, not 16."
  }
  return $pins
}

proc stc_htree::pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Places a buffer with its middle at (x, y) in database units, snapped to the
# site grid and to a row, in that row's orientation, FIRM and dont_touch.
proc stc_htree::place {inst x y} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set left [expr {$x - [$master getWidth] / 2}]
  set bottom [expr {$y - $row_height / 2}]
  set left [expr {[$core xMin] + round(double($left - [$core xMin]) / $site_width) * $site_width}]
  set bottom [expr {[$core yMin] + round(double($bottom - [$core yMin]) / $row_height) * $row_height}]
  set orient ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] == $bottom && [$box xMin] <= $left && [$box xMax] >= $left + [$master getWidth]} {
      set orient [$candidate getOrient]
      break
    }
  }
  if {$orient eq ""} {
    utl::error FLW 901 "No row holds [$inst getName] at ([expr {$left / 1000.0}], [expr {$bottom / 1000.0}]) um."
  }
  # Keep clear of the tiles by at least one row.
  variable tiles
  variable fixed
  set margin [expr {$row_height}]
  foreach box $tiles {
    if {$left + [$master getWidth] > [lindex $box 0] - $margin && $left < [lindex $box 2] + $margin
        && $bottom + $row_height > [lindex $box 1] - $margin && $bottom < [lindex $box 3] + $margin} {
      utl::error FLW 902 "[$inst getName] would stand on or beside a tile."
    }
  }

  # Step aside from well taps and earlier tree buffers in the row, a site at
  # a time, alternating east and west.
  set width [$master getWidth]
  set spans {}
  if {[dict exists $fixed $bottom]} {
    set spans [dict get $fixed $bottom]
  }
  set start $left
  for {set step 1} {$step < 200} {incr step} {
    set clear 1
    foreach span $spans {
      if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
    set sign [expr {$step % 2 ? 1 : -1}]
    set left [expr {$start + $sign * (($step + 1) / 2) * $site_width}]
  }
  if {!$clear} {
    utl::error FLW 907 "No free sites for [$inst getName] near ([expr {$start / 1000.0}], [expr {$bottom / 1000.0}]) um."
  }
  dict lappend fixed $bottom [list $left [expr {$left + $width}]]
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
}

# A new buffer driven by net $input, with a new output net.
proc stc_htree::buffer {name input x y {cell ""}} {
  if {$cell eq ""} {
    set cell $stc_htree::cell
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {[$mterm getSigType] eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }
  place $inst $x $y
  return $output
}

proc stc_htree::build {} {
  variable tiles
  variable fixed
  set block [ord::get_db_block]

  # Tiles and the fixed cells of each row, for placing the buffers
  set tiles {}
  set fixed [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "stc_tile"} {
      lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set clock_net [[$block findBTerm clk] getNet]

  # The pin grid: four columns and four rows at one pitch.
  set xs {}
  set ys {}
  foreach iterm [tile_pins] {
    lassign [pin_center $iterm] x y
    if {$x ni $xs} { lappend xs $x }
    if {$y ni $ys} { lappend ys $y }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  if {[llength $xs] != 4 || [llength $ys] != 4} {
    utl::error FLW 903 "The tile clock pins do not form a 4 x 4 grid: x $xs, y $ys."
  }
  set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
  for {set index 1} {$index < 4} {incr index} {
    foreach list [list $xs $ys] {
      if {[lindex $list $index] - [lindex $list [expr {$index - 1}]] != $pitch} {
        utl::error FLW 904 "The tile clock pins are not on one pitch: x $xs, y $ys."
      }
    }
  }
  set half [expr {$pitch / 2}]
  utl::info FLW 905 [format "Tile clock pins on a %.3f um pitch from (%.3f, %.3f) um." \
    [expr {$pitch / 1000.0}] [expr {[lindex $xs 0] / 1000.0}] [expr {[lindex $ys 0] / 1000.0}]]

  # Node positions
  set y_l2 [list [expr {[lindex $ys 0] + $half}] [expr {[lindex $ys 2] + $half}]]
  set x_l1 [list [expr {[lindex $xs 0] + $half}] [expr {[lindex $xs 2] + $half}]]
  set y_l0 [expr {([lindex $y_l2 0] + [lindex $y_l2 1]) / 2}]
  set x_root [expr {([lindex $x_l1 0] + [lindex $x_l1 1]) / 2}]

  # Trunk: a strong buffer beside the port, since the port's driver is weak,
  # and a second one a tile pitch short of the root.
  set port_box [[$block findBTerm clk] getBBox]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set source [buffer htree_input $clock_net [expr {[$port_box xMax] + [um 3.0]}] $port_y BUFx16f_ASAP7_75t_L]
  set trunk [buffer htree_trunk $source [expr {$x_root - $half}] $y_l0]
  set root [buffer htree_root $trunk $x_root $y_l0]

  # Tile pins leave the port net for the L1 nodes.
  set pins [dict create]
  foreach iterm [tile_pins] {
    lassign [pin_center $iterm] x y
    dict set pins [lsearch $xs $x],[lsearch $ys $y] $iterm
  }
  # Each tile pin has a final driver of its own in the channel west of it, the
  # same distance from the pin for all 16. With the four pins of a 2 x 2 block
  # on one L1 net instead, the pins saw 108 to 119 ps of slew at SS (run
  # stc_core-07), which put the tiles' registers 16 ps later than at 30 ps.
  set final_offset 3.0
  set nets [list $trunk $root]
  foreach j {0 1} {
    set l0 [buffer htree_l0_$j $root [lindex $x_l1 $j] $y_l0]
    lappend nets $l0
    foreach k {0 1} {
      set l1 [buffer htree_l1_${j}_$k $l0 [lindex $x_l1 $j] [lindex $y_l2 $k] BUFx24_ASAP7_75t_L]
      lappend nets $l1
      foreach column [list [expr {2 * $j}] [expr {2 * $j + 1}]] {
        foreach row [list [expr {2 * $k}] [expr {2 * $k + 1}]] {
          set iterm [dict get $pins $column,$row]
          lassign [pin_center $iterm] x y
          set final [buffer htree_final_${column}_$row $l1 [expr {$x - [um $final_offset]}] $y]
          lappend nets $final
          $iterm disconnect
          $iterm connect $final
        }
      }
    }
  }

  # BAND TAPS
  set core [$block getCoreArea]
  set array_x0 [tcl::mathfunc::min {*}[lmap box $tiles {lindex $box 0}]]
  set array_y0 [tcl::mathfunc::min {*}[lmap box $tiles {lindex $box 1}]]
  set array_x1 [tcl::mathfunc::max {*}[lmap box $tiles {lindex $box 2}]]
  set array_y1 [tcl::mathfunc::max {*}[lmap box $tiles {lindex $box 3}]]
  set x_west [expr {([$core xMin] + $array_x0) / 2}]
  set x_east [expr {([$core xMax] + $array_x1) / 2}]
  set y_south [expr {([$core yMin] + $array_y0) / 2}]
  set y_north [expr {([$core yMax] + $array_y1) / 2}]
  set x_middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set y_middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set x_feed [expr {([$core xMin] + $x_middle) / 2}]
  set y_channel [expr {$y_l0 - [um 1.62]}]

  # Waypoints of each chain, the last one the tap
  set chains [dict create \
    west [list [list $x_west [expr {$port_y - [um 1.08]}]]] \
    north [list [list $x_west [expr {$port_y + [um 1.08]}]] [list $x_west [expr {($port_y + $y_north) / 2}]] \
      [list $x_west $y_north] [list $x_feed $y_north] [list $x_middle $y_north]] \
    south [list [list $x_west [expr {$port_y - [um 2.16]}]] [list $x_west [expr {($port_y + $y_south) / 2}]] \
      [list $x_west $y_south] [list $x_feed $y_south] [list $x_middle $y_south]]]
  set east [list [list $x_west [expr {$port_y + [um 2.16]}]]]
  foreach fraction {0.18 0.39 0.60 0.80} {
    lappend east [list [expr {round([$core xMin] + $fraction * ([$core xMax] - [$core xMin]))}] $y_channel]
  }
  lappend east [list $x_east $y_middle]
  dict set chains east $east

  set registers [lrange [$clock_net getITerms] 0 end]
  set taps [dict create]
  dict for {band points} $chains {
    set net $source
    set index 0
    foreach point [lrange $points 0 end-1] {
      if {$index} {
        lappend nets $net
      }
      set net [buffer htree_${band}_[incr index] $net {*}$point]
    }
    set tap [buffer htree_${band}_tap $net {*}[lindex $points end]]
    $tap rename clk_band_$band
    dict set taps $band $tap
  }

  # Each register joins the tap of the band that it lies in, or nearest to,
  # except the pruning path's. The pruning unit lies along the south band from
  # the west band's foot to the east band, with its input registers in the
  # west band: in run stc_core-07, 870 of its registers hung on the west tap,
  # 1,182 on the south tap and 43 on the others. Its stage-3 to stage-4 paths
  # then shared only htree_input between launch and capture, and the 5%
  # derates on the rest of 480 to 590 ps of latency made all of its setup
  # (-21.2 ps) and hold misses (-15.4 ps at FF). Every register of the unit and
  # the top's prune_ registers around it join the south tap.
  set shared_taps {{^u_prune\.|^prune_} south}
  set counts [dict create west 0 north 0 south 0 east 0]
  foreach iterm $registers {
    set inst [$iterm getInst]
    if {[string match htree_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list [expr {$x - $array_x0}] west [expr {$array_x1 - $x}] east \
      [expr {$y - $array_y0}] south [expr {$array_y1 - $y}] north]
    set band [lindex [lsort -stride 2 -integer -index 0 $distances] 1]
    foreach {pattern tap} $shared_taps {
      if {[regexp $pattern [$inst getName]]} {
        set band $tap
      }
    }
    $iterm disconnect
    $iterm connect [dict get $taps $band]
    dict incr counts $band
  }
  utl::info FLW 906 "H-tree: [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] htree_*]] buffers in the H-tree and the band chains; registers by band: $counts."

  # The taps, the trunk buffer and the nets in front of them stay free, since
  # clock_tree.tcl inserts delay there.

  # Keep the tree as built: no repair, no resizing, wider and spaced wires.
  create_ndr -name htree_2w2s -width {M2:M7 *2} -spacing {M2:M7 *2}
  foreach net $nets {
    set_dont_touch [get_nets [$net getName]]
    assign_ndr -ndr htree_2w2s -net [$net getName]
  }
  foreach inst [$block getInsts] {
    if {[string match htree_* [$inst getName]] && ![regexp {_tap$|^htree_trunk$} [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

stc_htree::build

# The tree builder builds the band trees below the taps and the aclk tree,
# and nothing else. The taps exist only from here on, so the list joins the
# flow's CTS_ARGS here.
set ::env(CTS_ARGS) "-clk_nets {clk_band_west clk_band_north clk_band_south clk_band_east aclk} $::env(CTS_ARGS)"
