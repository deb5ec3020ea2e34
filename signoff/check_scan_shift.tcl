# Scan shift check

set database build/flow/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set work build/checks/scan_shift/[file rootname [file tail $database]]
if {[info exists ::env(CHECK_WORK)]} {
  set work $::env(CHECK_WORK)
}
set threads 4
if {[info exists ::env(CHECK_THREADS)]} {
  set threads [expr {min($::env(CHECK_THREADS), 4)}]
}
set time_limit 1800

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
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

foreach file [list $database $liberty {*}$sram_models] {
  if {![file exists $file]} {
    puts "CHECK FAIL: $file is missing"
    exit 1
  }
}
file delete -force $work
file mkdir $work
set started [clock seconds]

# netlist and chain lengths
set ::env(CHECK_DB) $database
set ::env(CHECK_WORK) $work
step "tracing the chains of $database" $work/netlist.log \
  openroad -no_init -no_splash -exit -threads 1 signoff/check_scan_shift_netlist.tcl
set trace [exec cat $work/netlist.log]
puts [join [lsearch -all -inline -regexp [split $trace \n] {^chain|scan flops}] \n]
set trace_problems unknown
regexp {trace problems: (\d+)} $trace -> trace_problems

# cell models from the Liberty file
step "building cell models" $work/cells.log \
  yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; write_verilog -noattr $work/cells.v"

# simulator
step "verilating with $threads jobs" $work/verilator.log \
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -j $threads --Mdir $work/obj --top-module check_scan_shift -o simulate \
    signoff/check_scan_shift.sv signoff/check_scan_shift_cells.v $work/cells.v $work/oru.v {*}$sram_models

# shift
step "shifting" $work/simulate.log $work/obj/simulate +chains=$work/chains.txt
set result [exec cat $work/simulate.log]
puts [join [lsearch -all -inline -regexp [split $result \n] {^(shifting|chain|CHECK)}] \n]
puts "run time [expr {[clock seconds] - $started}] s"

if {![regexp -line {^CHECK PASS} $result]} {
  puts "scan shift: FAIL"
  exit 1
}
if {$trace_problems ne "0"} {
  puts "scan shift: FAIL, the trace found $trace_problems problems"
  exit 1
}
puts "scan shift: PASS"
