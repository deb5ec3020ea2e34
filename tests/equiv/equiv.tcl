# Sequential equivalence of one RTL unit between a reference commit and the
# working tree, by Yosys (equiv_make, equiv_simple and equiv_induct over two
# cycles). Registers and outputs are matched by name; a register that only
# one side has is left free in the first cycle, which covers a register
# that holds a term one cycle early.
#
# The reset is held inactive (rst_n at 1) in both designs. Yosys models an
# asynchronous reset as a synchronous one, under which a register without
# reset that takes a reset register's value one cycle early differs in the
# cycle after a reset, which no real reset allows. Reset behaviour is
# checked by the bench's resets run and the four-state reset check instead.
#
# usage: tclsh tests/equiv/equiv.tcl REF UNIT [GATE_FILE]
#   REF        commit whose rtl/UNIT.sv is the reference
#   UNIT       module and file name, for example oru_calendar
#   GATE_FILE  the new source (default rtl/UNIT.sv)
# The result is the exit code: 0 only for "Equivalence successfully proven".

if {[llength $argv] < 2} {
  puts stderr "usage: tclsh tests/equiv/equiv.tcl REF UNIT \[GATE_FILE\]"
  exit 2
}
lassign $argv ref unit gate
if {$gate eq ""} {
  set gate rtl/$unit.sv
}
set work [expr {[info exists ::env(EQUIV_DIR)] ? $::env(EQUIV_DIR) : "build/equiv"}]
file mkdir $work
set gold $work/${unit}_gold.sv
if {[catch {exec git show $ref:rtl/$unit.sv > $gold} message]} {
  puts stderr "equiv: cannot read rtl/$unit.sv at $ref: $message"
  exit 1
}
if {![file exists $gate]} {
  puts stderr "equiv: $gate does not exist"
  exit 1
}

set common [list rtl/oru_pkg.sv rtl/oru_clock_gate.sv rtl/oru_add.sv tests/equiv/clock_gate_model.v]
set script $work/${unit}.ys
set out [open $script w]
foreach {side file} [list gold $gold gate $gate] {
  puts $out "read_slang --top $unit [join $common { }] $file"
  puts $out "hierarchy -top $unit"
  puts $out "proc; flatten; opt_clean"
  puts $out "rename $unit $side"
  puts $out "design -stash $side"
}
puts $out "design -copy-from gold -as gold gold"
puts $out "design -copy-from gate -as gate gate"
puts $out "delete -port gold/w:rst_n gate/w:rst_n"
foreach side {gold gate} {
  puts $out "cd $side"
  puts $out "connect -set rst_n 1'1"
  puts $out "cd .."
}
puts $out "opt -fast"
puts $out "async2sync"
puts $out "equiv_make gold gate equiv"
puts $out "hierarchy -top equiv"
puts $out "equiv_simple -seq 2"
puts $out "equiv_induct -seq 2"
puts $out "equiv_status"
close $out

set log $work/${unit}.log
set status [catch {exec yosys -q -l $log -s $script 2>@1} message]
set text ""
if {[file exists $log]} {
  set in [open $log]
  set text [read $in]
  close $in
}
set counts ""
regexp {Of those cells (\d+) are proven and (\d+) are unproven} $text counts proven unproven
if {$status == 0 && [string match "*Equivalence successfully proven!*" $text] && $counts ne "" && $unproven == 0} {
  puts "equiv: $unit at $ref and $gate are equivalent ($proven of $proven cells proven), log $log"
  exit 0
}
if {$counts ne ""} {
  puts "equiv: FAIL, $unproven of [expr {$proven + $unproven}] cells unproven, log $log"
} else {
  puts "equiv: FAIL, no verdict from Yosys ([string range $message 0 300]), log $log"
}
exit 1
