# ORU scan chain stitching

source flow/scripts/common.tcl
open_stage 3_2_spares

# OpenROAD's execute_dft_plan makes ports of its own and may end a chain on a
# synchroniser's first stage, so the chains are stitched here onto the RTL's
# scan ports. Chains 0 to 14 take the core_clk flops and chain 15 the hclk
# flops.
set block [ord::get_db_block]
set core_chains 15
set host_chain 15

# Follow a clock pin's net back through clock gates, buffers and inverters
# to its port, and return the port, whether the clock arrives inverted and
# whether it passes a clock gate.
proc clock_source {net} {
  set inverted 0
  set gated 0
  while 1 {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted $gated]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    switch -glob $master {
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        set net [[$driver findITerm CLK] getNet]
        set gated 1
      }
      sg13g2_buf_* {
        set net [[$driver findITerm A] getNet]
      }
      sg13g2_inv_* {
        set net [[$driver findITerm A] getNet]
        set inverted [expr {!$inverted}]
      }
      default {
        error "clock net [$net getName] is driven by $master [$driver getName]"
      }
    }
  }
}

# find the scan flops and their domains
set flops {}
set domain_of {}
set gated_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm Q] getNet] eq "NULL"} {
    [$inst findITerm Q] connect [odb::dbNet_create $block [$inst getName]_q]
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] port inverted gated
  if {$inverted} {
    error "[$inst getName] is clocked on the falling edge of $port"
  }
  if {$port ni {core_clk hclk}} {
    error "[$inst getName] is clocked from port $port"
  }
  lappend flops $inst
  dict set domain_of [$inst getName] $port
  if {$gated} {
    dict set gated_flops [$inst getName] 1
  }
}

# The clock tree also clocks a few small register groups up to 0.8 ns early
# (early_groups in cts.tcl), so they are kept off the chain ends as well.
set early_prefixes {
  u_slice0.desc_local u_slice1.desc_local u_slice2.desc_local u_slice3.desc_local
  u_calendar.delta_q u_regs.commit_index u_slice0.ret_valid
}
foreach inst $flops {
  foreach prefix $early_prefixes {
    if {[string match $prefix* [$inst getName]]} {
      dict set gated_flops [$inst getName] 1
    }
  }
}

# Keep each flop that feeds only the next flop's D right before it in its
# chain, so that a synchroniser's first stage never ends a chain and its
# output reaches nothing but the second stage.
set next {}
set previous {}
foreach inst $flops {
  set net [[$inst findITerm Q] getNet]
  if {[llength [$net getBTerms]]} continue
  set sinks [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $sinks] != 1} continue
  set sink [lindex $sinks 0]
  set target [$sink getInst]
  if {[[$sink getMTerm] getName] ne "D" || ![dict exists $domain_of [$target getName]]} continue
  if {[dict get $domain_of [$target getName]] ne [dict get $domain_of [$inst getName]]} continue
  dict set next [$inst getName] $target
  dict set previous [$target getName] $inst
}

set units {core_clk {} hclk {}}
set placed {}
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $placed $name]} continue
  set start $inst
  while {[dict exists $previous [$start getName]]} {
    set start [dict get $previous [$start getName]]
    if {$start eq $inst} break
  }
  set unit {}
  set member $start
  while {![dict exists $placed [$member getName]]} {
    lappend unit $member
    dict set placed [$member getName] 1
    if {![dict exists $next [$member getName]]} break
    set member [dict get $next [$member getName]]
  }
  dict lappend units [dict get $domain_of [$start getName]] $unit
}

# Order the units along a serpentine of 60 um bands, so that neighbours in a
# chain are neighbours on the die.
proc serpentine {units} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / 60.0)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# cut into chains of even length
proc split_units {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains [lrepeat $count {}]
  set done 0
  set chain 0
  foreach unit $units {
    while {$chain < $count - 1 && $done >= ($chain + 1) * $total / double($count)} {
      incr chain
    }
    lset chains $chain [concat [lindex $chains $chain] [list $unit]]
    incr done [llength $unit]
  }
  return $chains
}

set chains [split_units [serpentine [dict get $units core_clk]] $core_chains]
lappend chains [serpentine [dict get $units hclk]]

# stitch
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

set report [open [file join $build_dir scan_chains.txt] w]
for {set chain 0} {$chain <= $host_chain} {incr chain} {
  set chain_units [lindex $chains $chain]
  if {![llength $chain_units]} {
    error "chain $chain has no flops"
  }

  # The first flop takes scan_in and the last one drives scan_out, so both
  # lie on port paths, whose registers sign-off holds within 0.5 ns of the
  # clock's mean arrival. The tree clocks registers behind a clock gate up
  # to 0.7 ns late (see cts.tcl), and a chain that ended on a walker's
  # gated base register failed that bar by 0.074 ns (run m1). Both ends are
  # therefore on the tree's common timing, neither gated nor early, and the
  # last one's output is no port.
  set position [llength $chain_units]
  while {[incr position -1] >= 0} {
    set last [lindex $chain_units $position end]
    if {![llength [[[$last findITerm Q] getNet] getBTerms]] && ![dict exists $gated_flops [$last getName]]} break
  }
  if {$position < 0} {
    error "chain $chain has no flop on the common clock to end on whose output is no port"
  }
  set chain_units [concat [lreplace $chain_units $position $position] [list [lindex $chain_units $position]]]
  set position -1
  while {[incr position] < [llength $chain_units] - 1} {
    if {![dict exists $gated_flops [[lindex $chain_units $position 0] getName]]} break
  }
  if {$position == [llength $chain_units] - 1} {
    error "chain $chain has no flop on the common clock to start on"
  }
  set chain_units [concat [list [lindex $chain_units $position]] [lreplace $chain_units $position $position]]
  set members [concat {*}$chain_units]
  foreach end [list [lindex $members 0] [lindex $members end]] {
    if {[dict exists $gated_flops [$end getName]]} {
      error "chain $chain starts or ends on the gated or early flop [$end getName]"
    }
  }

  set net [port_net scan_in\[$chain\]]
  foreach inst $members {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $net
    set net [[$inst findITerm Q] getNet]
  }

  # Replace the RTL's tie on scan_out with the chain's last flop.
  set out [$block findBTerm scan_out\[$chain\]]
  set old [$out getNet]
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$inst getName], not a tie cell"
    }
    odb::dbInst_destroy $inst
  }
  $out connect $net
  odb::dbNet_destroy $old

  set domain [dict get $domain_of [[lindex $members 0] getName]]
  puts [format "chain %2d: %5d flops on %s" $chain [llength $members] $domain]
  puts $report "chain $chain $domain [llength $members]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
}
close $report

save_stage 3_3_scan_stitch
