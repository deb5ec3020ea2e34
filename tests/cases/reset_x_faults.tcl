# Reset X check on netlists with a reset removed

set source build/flow/1_synth.v
if {[info exists ::env(CHECK_NETLIST)]} {
  set source $::env(CHECK_NETLIST)
}
set folder build/checks/reset_x_faults
file mkdir $folder
set file [open $source]
set original [read $file]
close $file

# Tie high the reset pin of every flop whose instance name starts with the
# prefix, in a copy of the netlist.
proc drop_reset {text prefix} {
  set pattern [format {(\n\s*sg13g2_\w+\s+\\?)(%s[^ ]*)(\s*\([^;]*\.RESET_B\()[^)]*\)} [string map {. \\.} $prefix]]
  set count [regsub -all $pattern $text {\1\2\3 1'b1)} result]
  if {!$count} {
    error "no flop named $prefix* with a reset"
  }
  puts "tied $count resets of $prefix* high"
  return $result
}

set passed 0
set failed 0
foreach {case prefix outputs} {
  core_sync_unreset u_core_rst_sync. {desc_ready free_valid rel_valid rel_ready bist_done bist_fail}
  free_count_unreset u_ingress.free_count_q {free_valid desc_ready}
} {
  set netlist [file join $folder $case.v]
  set file [open $netlist w]
  puts -nonewline $file [drop_reset $original $prefix]
  close $file

  puts "case $case: running the check"
  set status [catch {exec env CHECK_NETLIST=$netlist CHECK_WORK=[file join $folder $case] \
    tclsh signoff/check_reset_x.tcl} output]
  set lines [lsearch -all -inline -regexp [split $output \n] {^\w+ FAIL}]
  set named [lmap line $lines {
    if {[lindex $line 0] ni $outputs} continue
    set line
  }]
  if {$status && [llength $named]} {
    incr passed
    puts "case $case: failed as it must"
    puts [join $lines \n]
  } else {
    incr failed
    puts "case $case: the check did not fail any of $outputs"
    puts $output
  }
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
