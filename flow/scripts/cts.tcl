# ORU clock tree

source flow/scripts/common.tcl
open_stage 3_4_place

set block [ord::get_db_block]

# build the trees
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold at
# most 8 sinks. The tree builder moves each clock gate to the middle of its
# registers and balances the gated branches against the free ones without
# counting the gates' own subtrees, which clocks the gated registers about
# 0.7 ns late. The slices' head and held registers are gated and take the
# deepest paths of the block from the expected sequence numbers, so they gain
# that time: balanced in full, the tree left -0.32 ns and twice the negative
# slack after repair. A tree of 16-x buffers took 8% of the cell area. One
# of 8-x buffers with wire segments of up to 300 um takes 57,000 um2 in place
# of 118,000 on the same placement, with the same spread of arrivals (0.07 ns
# from the 5th percentile to the median). With 4-x leaves and 400 um it took
# 49,000 um2, but the spread doubled.
repair_clock_inverters
clock_tree_synthesis \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 \
  -buf_list {sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_8 \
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

# Walk up the branch of a clock pin to the first net that the clock reaches
# by the target time.
proc branch_tap {iterm target} {
  set tap [$iterm getNet]
  while 1 {
    set driver [driver_of $tap]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set input [[$driver getInst] findITerm A]
    set tap [$input getNet]
    if {[clock_arrival $input] <= $target} break
  }
  return $tap
}

# Add a clock buffer at (x, y) that takes the net and drives a new one.
proc clock_buffer {net x y name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $output
}

# Move the clock pins to the net and remove the branch buffers that then
# drive nothing.
proc move_clock_pins {clock_pins net tap} {
  set old_nets {}
  foreach iterm $clock_pins {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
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

proc centre {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Hang the clock pins on a buffer of their own at (x, y), fed from the first
# net up their branch that the clock reaches by the target time.
proc lead_branch {clock_pins target x y name} {
  set tap [branch_tap [lindex $clock_pins 0] $target]
  move_clock_pins $clock_pins [clock_buffer $tap $x $y $name] $tap
}

foreach macro [macro_insts] {
  set clock_pins [lmap iterm [$macro getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }]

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
  lead_branch $clock_pins $sram_target $x $y [string map {.u_macro ""} [$macro getName]]_clock
}

# early launch registers
# A few small registers launch most of the deepest paths: each slice's
# stream index of the descriptor in hand (desc_local), the calendar's
# measured time lag, the register file's commit index and the first slice's
# return flag. Each captures its own input with over 0.8 ns to spare, so it
# is clocked ahead of the other registers in the same way, from a buffer
# beside it. Hold repair below pads the inputs that this makes too fast.
set early_groups {
  u_slice0.desc_local 0.8
  u_slice1.desc_local 0.8
  u_slice2.desc_local 0.8
  u_slice3.desc_local 0.8
  u_calendar.delta_q 0.3
  u_regs.commit_index 0.5
  u_slice0.ret_valid 0.2
}
foreach {prefix lead} $early_groups {
  set clock_pins {}
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {![string match $prefix* [$inst getName]] || $clock_pin eq "NULL"} continue
    lappend clock_pins $clock_pin
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $clock_pins] || [llength $clock_pins] > 8} {
    error "$prefix: [llength $clock_pins] registers, 1 to 8 expected"
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lead_branch $clock_pins [expr {$register_mean - $lead}] $x $y [string map {. _} $prefix]_early_clock
}

# expected sequence registers
# Each slice's expected sequence numbers feed one another through the
# descriptor's compare in one cycle, the slices' deepest loop, and the
# general tree's leaves clocked them up to 0.2 ns apart. Each slice's set
# therefore gets a subtree of its own from one tap: a root buffer, a branch
# buffer for each strip of up to 64 registers and a leaf buffer for each 8
# of them. The three levels and their wires take about 0.6 ns, so the set
# is clocked within 20 ps, at the registers' mean.
set group_depth 0.6
proc slice_expected_pins {slice} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {![string match $slice.g_stream*expected_q* [$inst getName]] || $clock_pin eq "NULL"} continue
    set clock_pin
  }]
}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set pins [slice_expected_pins $slice]
  if {![llength $pins]} {
    error "$slice: no expected_q registers"
  }
  set tap [branch_tap [lindex $pins 0] [expr {$register_mean - $group_depth}]]
  lassign [centre $pins] x y
  set root [clock_buffer $tap $x $y ${slice}_expected_clock]

  # Cut the set into strips along x, and each strip into leaves along y.
  set by_x [lsort -integer -index 0 [lmap iterm $pins {list [lindex [[$iterm getInst] getLocation] 0] $iterm}]]
  set strips [expr {([llength $pins] + 63) / 64}]
  set strip_size [expr {([llength $pins] + $strips - 1) / $strips}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lmap entry [lrange $by_x [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]] {
      lindex $entry 1
    }]
    lassign [centre $members] x y
    set branch [clock_buffer $root $x $y ${slice}_expected_clock_$strip]
    set by_y [lsort -integer -index 0 [lmap iterm $members {list [lindex [[$iterm getInst] getLocation] 1] $iterm}]]
    for {set leaf 0} {$leaf * 8 < [llength $by_y]} {incr leaf} {
      set leaf_pins [lmap entry [lrange $by_y [expr {$leaf * 8}] [expr {$leaf * 8 + 7}]] {lindex $entry 1}]
      lassign [centre $leaf_pins] x y
      move_clock_pins $leaf_pins [clock_buffer $branch $x $y ${slice}_expected_clock_${strip}_$leaf] $tap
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
foreach {prefix lead} $early_groups {
  set pin [lindex [lmap inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {![string match $prefix* [$inst getName]] || $clock_pin eq "NULL"} continue
    set clock_pin
  }] 0]
  puts [format "%s clocked at %.3f ns" $prefix [clock_arrival $pin]]
}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set arrivals [lmap iterm [slice_expected_pins $slice] {clock_arrival $iterm}]
  puts [format "%s expected_q clocked at %.3f to %.3f ns" $slice [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals]]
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
