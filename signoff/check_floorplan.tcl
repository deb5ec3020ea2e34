# ORU floorplan and scan check

set database $::env(CHECK_DB)
puts "checking $database"
read_db $database

set block [ord::get_db_block]
set passed 0
set failed 0
set open 0

# Items that the project lists as open, as rows 'floorplan_ITEM reason' of
# signoff/pending (rows with keys of the project's own, which sign-off leaves
# to the project). A listed item that fails is printed as OPEN and does not
# fail the check; as in sign-off, a listed item that passes fails the check,
# since its row must then be removed.
set pending {}
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set in [open $pending_file]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^floorplan_(\S+)\s+(.*)$} $line -> item reason]} {
      dict set pending $item $reason
    }
  }
  close $in
}
set judged {}

proc result {ok name text} {
  lappend ::judged $name
  if {$ok} {
    if {[dict exists $::pending $name]} {
      incr ::failed
      puts "FAIL $name: $text, but signoff/pending lists it as open; remove the row floorplan_$name"
    } else {
      incr ::passed
      puts "PASS $name: $text"
    }
  } elseif {[dict exists $::pending $name]} {
    incr ::open
    puts "OPEN $name: $text (pending: [dict get $::pending $name])"
  } else {
    incr ::failed
    puts "FAIL $name: $text"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set core [$block getCoreArea]
lassign [box_um $core] core_left core_bottom core_right core_top
set die [$block getDieArea]
lassign [box_um $die] die_left die_bottom die_right die_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && ![$master isFiller]} {
    lappend cells $inst
  }
}

# utilisation
# The outline is set for 56% with spares. Placement repair, the clock tree
# and hold buffers add a few points after this check, and a block above 60%
# leaves too little room for them and for routing on five layers. Below 50%
# the die is larger than its cost target allows.
set cell_area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {100.0 * $cell_area / $core_area}]
result [expr {$utilisation >= 50.0 && $utilisation <= 60.0}] utilisation \
  [format "%.1f%% of the %.0f x %.0f um core (target 56%%, allowed 50%% to 60%%)" $utilisation \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# macros by name
set named {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {(?:bank|slice)\D*(\d)} $name -> number]} {
    dict set named bank$number $inst
  } elseif {[regexp {cal_?([ab])} $name -> half]} {
    dict set named cal_$half $inst
  }
}
result [expr {[llength $macros] == 6 && [dict size $named] == 6}] macros \
  "[llength $macros] macros, named [lsort [dict keys $named]]"

# macro rows, orientation and pins
# North macros stand in R0 and south macros in MX, flush with the core edge,
# so that their pins, all on the master's bottom edge, face the core centre.
set rows {north {bank2 cal_b bank3} south {bank0 cal_a bank1}}
set problems {}
dict for {row labels} $rows {
  set last_x -Inf
  foreach label $labels {
    if {![dict exists $named $label]} {
      lappend problems "$label missing"
      continue
    }
    set inst [dict get $named $label]
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set orient [$inst getOrient]
    if {$row eq "north"} {
      set want R0
      set flush [expr {abs($y2 - $core_top) < 0.01}]
    } else {
      set want MX
      set flush [expr {abs($y1 - $core_bottom) < 0.01}]
    }
    if {$orient ne $want} {
      lappend problems "$label is $orient, not $want"
    }
    if {!$flush} {
      lappend problems "$label is not flush with the $row core edge"
    }
    if {$x1 < $last_x} {
      lappend problems "$label is out of order along the $row edge"
    }
    set last_x $x2

    set pin_y {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      lassign [box_um [$iterm getBBox]] px1 py1 px2 py2
      lappend pin_y [expr {($py1 + $py2) / 2}]
    }
    set centre [expr {($y1 + $y2) / 2}]
    set mean [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
    set core_centre [expr {($core_bottom + $core_top) / 2}]
    if {($mean - $centre) * ($core_centre - $centre) <= 0} {
      lappend problems "$label's pins face away from the core centre"
    }
  }
}
result [expr {![llength $problems]}] macro_placement \
  [expr {[llength $problems] ? [join $problems "; "] : "north R0 and south MX, flush with the core, pins facing the centre"}]

# keep-outs
# Standard cells keep 20 um from every macro. Neighbouring macros of one row
# less than 100 um apart leave a dead corner between them, too narrow for
# logic, and a hard blockage must cover it from the core edge to the halo of
# the deeper macro. Wider channels may carry soft blockages or none.
set halo 20.0
set dead_gap 100.0
set intrusions {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] r1 s1 r2 s2
    if {$r1 < $x2 + $halo - 0.01 && $r2 > $x1 - $halo + 0.01 && $s1 < $y2 + $halo - 0.01 && $s2 > $y1 - $halo + 0.01} {
      lappend intrusions "[$row getName] within $halo um of [$inst getName]"
      break
    }
  }
}

set hard_boxes {}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    lappend hard_boxes [box_um [$blockage getBBox]]
  }
}

proc under_hard {x y} {
  foreach box $::hard_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 - 0.01 && $x <= $x2 + 0.01 && $y >= $y1 - 0.01 && $y <= $y2 + 0.01} {
      return 1
    }
  }
  return 0
}

# Probe each dead corner on a 2 um grid, edges included.
set dead_corners {}
set open_corners {}
dict for {row labels} $rows {
  foreach left_label [lrange $labels 0 end-1] right_label [lrange $labels 1 end] {
    if {![dict exists $named $left_label] || ![dict exists $named $right_label]} continue
    lassign [box_um [[dict get $named $left_label] getBBox]] a1 b1 a2 b2
    lassign [box_um [[dict get $named $right_label] getBBox]] c1 d1 c2 d2
    set gap [expr {$c1 - $a2}]
    if {$gap >= $dead_gap} continue
    if {$row eq "north"} {
      set bottom [expr {min($b1, $d1) - $halo}]
      set top $core_top
    } else {
      set bottom $core_bottom
      set top [expr {max($b2, $d2) + $halo}]
    }
    set name [format "%s to %s (%.0f um)" $left_label $right_label $gap]
    lappend dead_corners $name
    set steps_x [expr {max(1, int(ceil($gap / 2.0)))}]
    set steps_y [expr {max(1, int(ceil(($top - $bottom) / 2.0)))}]
    set covered 1
    for {set i 0} {$i <= $steps_x && $covered} {incr i} {
      for {set j 0} {$j <= $steps_y} {incr j} {
        set x [expr {$a2 + $gap * $i / $steps_x}]
        set y [expr {$bottom + ($top - $bottom) * $j / $steps_y}]
        if {![under_hard $x $y]} {
          set covered 0
          break
        }
      }
    }
    if {!$covered} {
      lappend open_corners $name
    }
  }
}
set corner_text [expr {[llength $dead_corners] ? [join $dead_corners ", "] : "none"}]
if {[llength $open_corners]} {
  set corner_text "[join $open_corners {, }] not under a hard blockage"
}
result [expr {![llength $intrusions] && ![llength $open_corners]}] keep_outs \
  [format "halos of %.0f um%s, dead corners %s, %d hard and %d soft blockages" $halo \
    [expr {[llength $intrusions] ? " broken ([join $intrusions {; }])" : " clear"}] $corner_text \
    [llength $hard_boxes] $soft]

# pin sides
# Pins stand on their side of the plan, away from the macros along it.
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {[string match desc_* $name] || [string match free_* $name]} {
    set side west
  } elseif {[string match rel_* $name]} {
    set side east
  } else {
    set side north
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x1 y1 x2 y2
      set on [switch $side {
        west {expr {abs($x1 - $die_left) < 0.01}}
        east {expr {abs($x2 - $die_right) < 0.01}}
        north {expr {abs($y2 - $die_top) < 0.01}}
      }]
      if {!$on} {
        lappend misplaced "$name is not on the $side edge"
        continue
      }
      foreach inst $macros {
        lassign [box_um [$inst getBBox]] m1 n1 m2 n2
        if {$side eq "north" && $n2 >= $core_top - 0.01 && $x2 > $m1 - $halo && $x1 < $m2 + $halo} {
          lappend misplaced "$name faces [$inst getName]"
        }
        if {$side ne "north" && $y2 > $n1 - $halo && $y1 < $n2 + $halo
            && (($side eq "west" && $m1 <= $core_left + 0.01) || ($side eq "east" && $m2 >= $core_right - 0.01))} {
          lappend misplaced "$name faces [$inst getName]"
        }
      }
    }
  }
}
result [expr {![llength $misplaced]}] pin_sides \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] "; "] : "every signal pin on its side, clear of the macros"}]

# routing layers
# Signals use Metal1 to Metal5, the grid Metal1, Metal5 and TopMetal1, and
# TopMetal2 is left to the chip.
set tech [[ord::get_db] getTech]
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set layer_problems {}
set top_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {$top_layer eq "NULL" || [$top_layer getName] ni $allowed} {
  lappend layer_problems "routing reaches level [$block getMaxRoutingLayer]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed} {
        lappend layer_problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] ni {Metal1 Metal5 TopMetal1}} {
          lappend layer_problems "[$net getName] strap on [[$wire getTechLayer] getName]"
          break
        }
      }
    }
    continue
  }
  if {[llength [$net getSWires]]} {
    lappend layer_problems "special wiring on signal net [$net getName]"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $allowed} {
        lappend layer_problems "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
result [expr {![llength $layer_problems]}] routing_layers \
  [expr {[llength $layer_problems] ? [join [lrange [lsort -unique $layer_problems] 0 4] "; "] : "signals up to [$top_layer getName], grid on Metal1, Metal5 and TopMetal1, nothing on TopMetal2"}]

# spare cells
# Every standard cell's centre lies within 120 um (Manhattan) of a spare
# cluster's centre, and the clusters make up about 2% of the cell area
# (1.5% to 3% passes).
set clusters {}
set spare_area 0.0
set logic_area 0.0
set others {}
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set logic_area [expr {$logic_area + $area}]
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set centre [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
    dict lappend clusters $number $centre
    set spare_area [expr {$spare_area + $area}]
  } else {
    lappend others $centre
  }
}
set cluster_centres {}
dict for {number points} $clusters {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lappend cluster_centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Bin the cluster centres on a 120 um grid, so that each cell looks only at
# the clusters in its own and the neighbouring bins.
set bins {}
foreach centre $cluster_centres {
  lassign $centre x y
  dict lappend bins [expr {int($x / 120.0)}],[expr {int($y / 120.0)}] $centre
}
set worst 0.0
set worst_at {}
foreach centre $others {
  lassign $centre x y
  set column [expr {int($x / 120.0)}]
  set row [expr {int($y / 120.0)}]
  set nearest Inf
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [expr {$column + $i}],[expr {$row + $j}]
      if {![dict exists $bins $key]} continue
      foreach cluster [dict get $bins $key] {
        lassign $cluster u v
        set nearest [expr {min($nearest, abs($x - $u) + abs($y - $v))}]
      }
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_at $centre
  }
}
set share [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0.0}]
result [expr {[dict size $clusters] > 0 && $worst <= 120.0 && $share >= 1.5 && $share <= 3.0}] spares \
  [format "%d clusters, %.2f%% of the cell area, farthest cell %.1f um from a cluster (at %.0f, %.0f)" \
    [dict size $clusters] $share $worst {*}[expr {[llength $worst_at] ? $worst_at : {0 0}}]]

# scan chains
# Sixteen chains run from scan_in to scan_out: 0 to 14 on core_clk and 15 on
# hclk. None crosses a domain, none ends on a synchroniser's first stage, and
# every scan flop, spares included, is in exactly one.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Return the scan inputs and scan outputs that a net reaches, through the
# buffers and delay cells that repair puts on it. Other ports are left out,
# since a flop in a chain may drive a functional output too.
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]
              || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      set output [lindex [lmap term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set term
      }] 0]
      lappend found {*}[scan_loads [$output getNet]]
    }
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set input [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return unknown
}

set chain_problems {}
set seen {}
set chain_lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set want [expr {$chain < 15 ? "core_clk" : "hclk"}]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set members {}
  while 1 {
    set loads [scan_loads $net]
    set next {}
    foreach load $loads {
      if {![string match scan_out* $load]} {
        set next $load
      }
    }
    if {$next eq ""} break
    if {[dict exists $seen [$next getName]]} {
      lappend chain_problems "[$next getName] is reached twice"
      break
    }
    dict set seen [$next getName] $chain
    lappend members $next
    set net [[$next findITerm Q] getNet]
  }
  if {"scan_out\[$chain\]" ni $loads} {
    lappend chain_problems "chain $chain does not reach scan_out\[$chain\]"
  }
  if {![llength $members]} {
    lappend chain_problems "chain $chain is empty"
    continue
  }
  foreach inst $members {
    set domain [clock_port $inst]
    if {$domain ne $want} {
      lappend chain_problems "chain $chain holds [$inst getName] on $domain"
      break
    }
  }
  set last [lindex $members end]
  set source [driver_of [[$last findITerm D] getNet]]
  if {$source ne "" && [string match sg13g2_*df* [[[$source getInst] getMaster] getName]]
      && [clock_port [$source getInst]] ne [clock_port $last]} {
    lappend chain_problems "chain $chain ends on the synchroniser stage [$last getName]"
  }
  lappend chain_lengths [llength $members]
}
set unchained 0
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
    incr unchained
  }
}
if {$unchained} {
  lappend chain_problems "$unchained scan flops in no chain"
}
result [expr {![llength $chain_problems]}] scan_chains \
  [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 4] "; "] : "16 chains of [lrange $chain_lengths 0 14] flops on core_clk and [lindex $chain_lengths 15] on hclk"}]

foreach item [dict keys $pending] {
  if {$item ni $judged} {
    incr failed
    puts "FAIL pending: signoff/pending lists floorplan_$item, which this check does not judge"
  }
}
puts "$passed passed, $failed failed, $open open"
if {$failed} {
  exit 1
}
