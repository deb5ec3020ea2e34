# ORU clock tree

source flow/scripts/common.tcl
open_stage 3_4_place

set block [ord::get_db_block]

# build the trees
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold at
# most 8 sinks. The tree builder moves each clock gate to the middle of its
# registers and balances the gated branches against the free ones.
repair_clock_inverters
clock_tree_synthesis \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -repair_clock_nets -no_insertion_delay
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# SRAM clocks
# A read takes 6.9 ns at the slow corner with derates, which leaves its
# capture flop about 0.5 ns with balanced clocks. Each SRAM is therefore
# clocked 0.4 ns ahead of the registers, from a tap higher up its branch and a
# buffer of its own beside its pins. Its address and data inputs have over
# 2 ns to spare, and their hold, up to 1 ns at the slow corner, gains as much.
set sram_lead 0.4
set halo 20.0
set row_height 3.78
set register_mean [mean_clock_arrival core_clk slow]
set sram_target [expr {$register_mean - $sram_lead}]
puts [format "registers' mean clock arrival %.3f ns, SRAM target %.3f ns" $register_mean $sram_target]

foreach macro [macro_insts] {
  set clock_pins [lmap iterm [$macro getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }]

  # Walk up the branch to the first net that the clock reaches in time.
  set tap [[lindex $clock_pins 0] getNet]
  while 1 {
    set driver [driver_of $tap]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set input [[$driver getInst] findITerm A]
    if {[clock_arrival $input] <= $sram_target} {
      set tap [$input getNet]
      break
    }
    set tap [$input getNet]
  }

  # Place the buffer beside the pins, which face the core centre.
  set xs [lmap iterm $clock_pins {
    set box [$iterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
  }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set y [expr {[$box yMin] - [ord::microns_to_dbu [expr {$halo + $row_height}]]}]
  } else {
    set y [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]
  }
  set name [string map {.u_macro ""} [$macro getName]]_clock
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $net
  set old_nets {}
  foreach iterm $clock_pins {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }

  # Remove the branch buffers that now drive nothing.
  foreach old [lsort -unique $old_nets] {
    while {$old ne $tap && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
      set driver [driver_of $old]
      if {$driver eq ""} break
      set upstream [[[$driver getInst] findITerm A] getNet]
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old
      set old $upstream
    }
  }
}
global_connect

# Split any clock net that the builder left above the fanout limit, with
# one buffer for each group of 8 loads in order along the die.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    list [lindex [[$iterm getInst] getLocation] 0] $iterm
  }]
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  puts "splitting [$net getName], [llength $loads] loads"
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lmap entry [lrange $loads $first [expr {$first + 7}]] {lindex $entry 1}]
    set xs [lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]
    set name [$net getName]_split_[expr {$first / 8}]
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] ${name}_buffer]
    $buffer setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
  }
}
global_connect

# legalise the tree buffers and the moved clock gates
detailed_placement
estimate_parasitics -placement
foreach macro [macro_insts] {
  set pin [lindex [lmap iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK CLK}} continue
    set iterm
  }] 0]
  puts [format "%s clocked at %.3f ns" [$macro getName] [clock_arrival $pin]]
}
report_clock_latency -clocks core_clk -scenes slow > [file join $build_dir reports cts_latency.rpt]

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints
report_slack_summary tree

# timing repair at both corners
# A small hold margin covers the difference between placement parasitics
# here and the extracted ones at sign-off.
repair_timing -setup -repair_tns 100 -sequence $setup_moves
report_slack_summary setup_repair
repair_timing -hold -hold_margin 0.03
report_slack_summary hold_repair

detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_slack_summary cts
report_design_area
write_timing_reports cts

save_stage 4_1_cts
