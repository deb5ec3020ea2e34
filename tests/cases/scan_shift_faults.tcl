# Scan shift check on faulty chains

set source $::env(CHECK_DB)
set folder build/checks/scan_faults
file mkdir $folder
read_db $source
set block [ord::get_db_block]

# Return the next scan flop that a net reaches, through repair buffers.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set found [next_flop [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return {}
}

proc scan_in_load {chain} {
  set inst [next_flop [[[ord::get_db_block] findBTerm scan_in\[$chain\]] getNet]]
  if {$inst eq ""} {
    error "scan_in\[$chain\] reaches no scan flop"
  }
  return [$inst findITerm SCD]
}

proc tie_low {name} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] $name]
  set net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L_LO] connect $net
  return $net
}

# swap the scan inputs of chains 3 and 4
set first [scan_in_load 3]
set second [scan_in_load 4]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
write_db [file join $folder swapped_inputs.odb]
$first disconnect
$second disconnect
$first connect $first_net
$second connect $second_net

# Tie low the scan enable of chain 6's first flop, so that it captures its
# functional input in shift.
set enable [[[scan_in_load 6] getInst] findITerm SCE]
set enable_net [$enable getNet]
$enable disconnect
$enable connect [tie_low fault_enable_tie]
write_db [file join $folder lost_enable.odb]
$enable disconnect
$enable connect $enable_net
odb::dbInst_destroy [$block findInst fault_enable_tie]
odb::dbNet_destroy [$block findNet fault_enable_tie_low]

# Return the clock gate above a flop, through the clock tree.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set driver [lindex [lmap iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }] 0]
    if {$driver eq ""} {
      return {}
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      return $cell
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return {}
    }
    set net [[$cell findITerm A] getNet]
  }
}

# Tie low the test enable of the first clock gate on chain 10, so that its
# registers stop in shift unless their functional enable is high.
set gate {}
set inst [[scan_in_load 10] getInst]
while {$inst ne "" && $gate eq ""} {
  set gate [clock_gate $inst]
  set inst [next_flop [[$inst findITerm Q] getNet]]
}
if {$gate eq ""} {
  error "chain 10 has no gated flop"
}
puts "tying off the test enable of [$gate getName]"
[$gate findITerm SCE] disconnect
[$gate findITerm SCE] connect [tie_low fault_gate_tie]
write_db [file join $folder open_gate.odb]

# Each case must fail the check on its chains, and the check must exit non-zero.
set passed 0
set failed 0
foreach {case chains} {swapped_inputs {3 4} lost_enable {6} open_gate {10}} {
  set database [file join $folder $case.odb]
  set work [file join $folder $case]
  puts "case $case: running the check"
  set status [catch {exec env CHECK_DB=$database CHECK_WORK=$work tclsh signoff/check_scan_shift.tcl} output]
  set missed {}
  foreach chain $chains {
    if {![regexp -line [format {^chain +%d: .*FAIL} $chain] $output]} {
      lappend missed $chain
    }
  }
  if {$status && ![llength $missed]} {
    incr passed
    puts "case $case: failed as it must, on chains $chains"
    puts [join [lsearch -all -inline -regexp [split $output \n] {FAIL}] \n]
  } else {
    incr failed
    puts "case $case: the check did not fail chains $missed"
    puts $output
  }
}

# A chain list one flop short must fail too, with the simulation of the
# swapped case, whose chain 0 is sound.
set work [file join $folder swapped_inputs]
set short [file join $folder short_chain.txt]
set lengths [split [string trim [exec cat $work/chains.txt]] \n]
lassign [lindex $lengths 0] chain length inverted host
lset lengths 0 [list $chain [expr {$length - 1}] $inverted $host]
set file [open $short w]
puts $file [join $lengths \n]
close $file
puts "case short_chain: chain 0 given as $length - 1 flops"
catch {exec $work/obj/simulate +chains=$short} output
if {[regexp -line {^chain +0: .*FAIL.*$} $output line] && [regexp -line {^CHECK FAIL} $output]} {
  incr passed
  puts "case short_chain: failed as it must ($line)"
} else {
  incr failed
  puts "case short_chain: the simulation did not fail chain 0"
  puts $output
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
