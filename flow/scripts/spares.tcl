# ORU spare cell clusters

source flow/scripts/common.tcl
open_stage 3_1_global_place

set block [ord::get_db_block]
set reach 120.0
set matcher_pattern u_matcher.*

# Each cluster holds what a metal-only fix of a few gates needs. The tie-low
# cell takes the NAND, NOR and inverter inputs and the tie-high cell the rest,
# which keeps both under the kit's fanout limit of 8 and leaves each level at
# hand for the fix.
set cluster_cells {
  flop  sg13g2_sdfrbpq_1
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  inv_a sg13g2_inv_1
  inv_b sg13g2_inv_1
  mux2  sg13g2_mux2_1
  a21o  sg13g2_a21o_1
  tie_lo sg13g2_tielo
  tie_hi sg13g2_tiehi
}
set tied_low {nand2 {A B} nor2 {A B} inv_a {A} inv_b {A}}
set tied_high {mux2 {A0 A1 S} a21o {A1 A2 B1} flop {D}}

# sample the placeable area
# Samples lie on every second row and every 8 um along it, outside hard
# blockages, so that every cell lies within 8 um of one.
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard_blockages [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}]
lassign $core_box core_left core_bottom core_right core_top
set row_height 3.78
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {round(([ord::dbu_to_microns [$box yMin]] - $core_bottom) / $row_height) % 2} continue
  set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2}]
  for {set x [expr {[ord::dbu_to_microns [$box xMin]] + 4.0}]} {$x < [ord::dbu_to_microns [$box xMax]]} {set x [expr {$x + 8.0}]} {
    set blocked 0
    foreach hard $hard_blockages {
      lassign $hard x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend samples [list $x $y]
    }
  }
}
puts "[llength $samples] samples of the placeable area"

proc distance {a b} {
  lassign $a x y
  lassign $b u v
  return [expr {abs($x - $u) + abs($y - $v)}]
}

# Cover what a set of sites leaves: take the first uncovered sample in scan
# order and put a cluster at the sample within reach of it that covers the
# most uncovered samples.
proc cover {samples sites radius} {
  set uncovered {}
  foreach sample $samples {
    set covered 0
    foreach site $sites {
      if {[distance $sample $site] <= $radius} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend uncovered $sample
    }
  }
  set added {}
  while {[llength $uncovered]} {
    set first [lindex $uncovered 0]
    set near {}
    foreach sample $uncovered {
      if {[distance $sample $first] <= 2 * $radius} {
        lappend near $sample
      }
    }
    set best $first
    set best_count 0
    foreach candidate $samples {
      if {[distance $candidate $first] > $radius} continue
      set count 0
      foreach sample $near {
        if {[distance $sample $candidate] <= $radius} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best_count $count
        set best $candidate
      }
    }
    lappend added $best
    set uncovered [lmap sample $uncovered {
      if {[distance $sample $best] <= $radius} continue
      set sample
    }]
  }
  return $added
}

# matcher region
# The matcher is the most crowded region, and the revision B fixes land
# there, so its clusters are twice as dense. The region is where the middle
# half of its registers lie after global placement.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match $matcher_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
    lappend xs [ord::dbu_to_microns $x]
    lappend ys [ord::dbu_to_microns $y]
  }
}
if {[llength $xs] < 10} {
  error "found [llength $xs] matcher registers by $matcher_pattern"
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set low [expr {int(0.25 * [llength $xs])}]
set high [expr {int(0.75 * [llength $xs])}]
set matcher_box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
puts [format "matcher region (%.1f, %.1f) to (%.1f, %.1f)" {*}$matcher_box]

# Lay a diamond lattice over the band between the macro rows, with a row of
# sites on each edge of the band. Sites spaced px and py apart reach every
# point within (px + py) / 2, so py is fitted to the band and px takes the
# rest of the reach. In the matcher region the sites between lattice points
# are taken too. Of the reach, 8 um go to the sample spacing and 16 um to
# legalisation and the cluster's own width, since a cluster's centre came to
# lie up to 15 um from its site, and the lattice gives up 8 um more to the
# move of each site onto a sample.
set radius [expr {$reach - 24.0}]
set lattice_radius [expr {$radius - 8.0}]
set band_low $core_bottom
set band_high $core_top
foreach inst [macro_insts] {
  set box [$inst getBBox]
  if {[$box yMin] <= [$core yMin]} {
    set band_low [expr {max($band_low, [ord::dbu_to_microns [$box yMax]] + 20.0)}]
  }
  if {[$box yMax] >= [$core yMax]} {
    set band_high [expr {min($band_high, [ord::dbu_to_microns [$box yMin]] - 20.0)}]
  }
}
set band_rows [expr {int(ceil(($band_high - $band_low) / $lattice_radius))}]
set py [expr {($band_high - $band_low) / $band_rows}]
set px [expr {2 * $lattice_radius - $py}]
puts [format "lattice of %.1f by %.1f um over the band from %.1f to %.1f um" $px $py $band_low $band_high]

set sites {}
set extra 0
lassign $matcher_box x1 y1 x2 y2
set first_row [expr {-int(ceil(($band_low - $core_bottom) / $py))}]
set last_row [expr {$band_rows + int(ceil(($core_top - $band_high) / $py))}]
set last_column [expr {int(ceil(($core_right - $core_left) / $px))}]
for {set j $first_row} {$j <= $last_row} {incr j} {
  for {set i 0} {$i <= $last_column} {incr i} {
    set x [expr {min($core_left + $i * $px, $core_right)}]
    set y [expr {$band_low + $j * $py}]
    set in_matcher [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
    if {($i + $j) % 2 && !$in_matcher} continue
    set point [list $x $y]
    set best {}
    set best_distance Inf
    foreach sample $samples {
      set gap [distance $sample $point]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best $sample
      }
    }
    if {$best_distance <= $py / 2} {
      lappend sites $best
      if {($i + $j) % 2} {
        incr extra
      }
    }
  }
}
puts "[llength $sites] clusters on the lattice, $extra of them for the matcher"

set added [cover [lsort -real -index 0 [lsort -real -index 1 $samples]] $sites $radius]
set sites [concat $sites $added]
puts "[llength $added] clusters fill the gaps along macro edges"

# core_clk, scan enable and the core reset
# The reset is the net on most RESET_B pins of flops clocked straight from
# core_clk, followed back through the placer's buffers to its root, so that
# repair buffers the spares with the rest.
proc root_net {net} {
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set resets {}
foreach iterm [$clock_net getITerms] {
  set reset [[$iterm getInst] findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    dict incr resets [[root_net [$reset getNet]] getName]
  }
}
set core_reset [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $resets] 0]]
puts "spare flops reset by [$core_reset getName]"

# create the clusters
# Each cluster's cells stand in one row, centred on its site.
set site_width 0.48
set cluster_width 0.0
foreach {role master} $cluster_cells {
  set cluster_width [expr {$cluster_width + [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]}]
}
set number 0
foreach site $sites {
  lassign $site x y
  set x [expr {$core_left + $site_width * round(($x - $core_left - $cluster_width / 2) / $site_width)}]
  set y [expr {$core_bottom + $row_height * floor(($y - $core_bottom) / $row_height)}]
  set prefix spare_$number
  foreach {role master} $cluster_cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$role]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
  }

  set low_net [odb::dbNet_create $block ${prefix}_low]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  [[$block findInst ${prefix}_tie_lo] findITerm L_LO] connect $low_net
  [[$block findInst ${prefix}_tie_hi] findITerm L_HI] connect $high_net
  dict for {role pins} $tied_low {
    foreach pin $pins {
      [[$block findInst ${prefix}_$role] findITerm $pin] connect $low_net
    }
  }
  dict for {role pins} $tied_high {
    foreach pin $pins {
      [[$block findInst ${prefix}_$role] findITerm $pin] connect $high_net
    }
  }

  set flop [$block findInst ${prefix}_flop]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm RESET_B] connect $core_reset
  [$flop findITerm SCE] connect $scan_enable
  incr number
}
global_connect

# Keep repair off the spare gates. The flops stay free, since the tree
# builder stops on a dont_touch register.
foreach {role master} $cluster_cells {
  if {$role ne "flop"} {
    set_dont_touch [get_cells spare_*_$role]
  }
}

set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
puts [format "%d spare clusters, %.0f um2, %.2f%% of the cell area" $number $spare_area [expr {100 * $spare_area / $cell_area}]]

# Legalise here rather than at placement, because global placement leaves
# some of its buffers inside the macros and their halos, and the clusters
# overlap the cells around them. Chains are then stitched, and reach checked,
# on the rows where the cells stay.
detailed_placement
check_placement

save_stage 3_2_spares
