# Reset X check

# Icarus cannot elaborate the RTL (variable part selects of packed arrays in
# the slices), so the synthesised netlist is simulated with the kit's cell
# and SRAM models, which keep every flop and word unknown until it is written.
set netlist build/flow/1_synth.v
if {[info exists ::env(CHECK_NETLIST)]} {
  set netlist $::env(CHECK_NETLIST)
}
set work build/checks/reset_x/[file rootname [file tail $netlist]]
if {[info exists ::env(CHECK_WORK)]} {
  set work $::env(CHECK_WORK)
}
set time_limit 900

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $pdk/sg13g2_stdcell/verilog
set sram_models [lmap name {
  RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal
} {file join $pdk sg13g2_sram verilog $name.v}]

# Run one step into its log, under a time limit. A step that fails, or
# cannot start, fails the check.
proc step {name log args} {
  puts "$name (log $log)"
  set start [clock seconds]
  if {[catch {exec timeout $::time_limit {*}$args > $log 2>@1} message]} {
    puts [exec tail -n 20 $log]
    puts "CHECK FAIL: $name did not finish ([lindex [split $message \n] 0])"
    exit 1
  }
  puts "$name: [expr {[clock seconds] - $start}] s"
}

foreach file [list $netlist $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v {*}$sram_models] {
  if {![file exists $file]} {
    puts "CHECK FAIL: $file is missing"
    exit 1
  }
}
file delete -force $work
file mkdir $work
set started [clock seconds]

# The kit's models warn about every ifnone path, which Icarus ignores.
step "compiling $netlist" $work/compile.log \
  iverilog -g2012 -DFUNCTIONAL -o $work/simulate.vvp -s check_reset_x \
    signoff/check_reset_x.sv $netlist {*}$sram_models -l $cells/sg13g2_stdcell.v -l $cells/sg13g2_udp.v

# Both release orders must pass.
set failed 0
foreach {order plusarg} {"hresetn first" +host_first "core_rst_n first" +core_first} {
  set log $work/simulate_[string range $plusarg 1 end].log
  step "simulating, $order" $log vvp -n $work/simulate.vvp $plusarg
  set result [exec cat $log]
  puts [join [lsearch -all -inline -regexp [split $result \n] {^(resets|core_rst_n|hresetn|desc_ready|free_valid|rel_valid|rel_ready|bist_done|bist_fail|hreadyout|hresp|CHECK)}] \n]
  if {![regexp -line {^CHECK PASS} $result]} {
    incr failed
  }
}
puts "run time [expr {[clock seconds] - $started}] s"

if {$failed} {
  puts "reset X: FAIL in $failed of 2 release orders"
  exit 1
}
puts "reset X: PASS"
