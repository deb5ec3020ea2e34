# Fault cases of the equivalence check: each altered copy of the calendar must
# fail against the working tree's own calendar, and an unaltered copy must pass.
#
# usage: tclsh tests/cases/equiv_faults.tcl   (from the repository's root)

set unit oru_calendar
set source rtl/$unit.sv
set work build/equiv_faults
file mkdir $work

# name, text to find, its replacement, whether the check must pass
set cases {
  unchanged       {}                                              {}                                             1
  cut_compare     {($signed(distance) <= $signed(GAP_W'(MIN_INTERVAL)))} {($signed(distance) < $signed(GAP_W'(MIN_INTERVAL)))} 0
  delta_pair      {{1'b0, delta_d} + {1'b0, delta_q}}             {{1'b0, delta_d} + {1'b0, delta_d}}            0
  tail_step       {- GAP_W'(delta_q)}                             {+ GAP_W'(delta_q)}                            0
  high_sum        {{search_carry_q[1], search_carry_q} + 3'd1}    {{search_carry_q[1], search_carry_q} + 3'd2}   0
}

set in [open $source]
set text [read $in]
close $in

set passed 0
set failed 0
foreach {name find replace must_pass} $cases {
  set copy $work/${name}.sv
  set altered $text
  if {$find ne ""} {
    set at [string first $find $text]
    if {$at < 0} {
      puts "case $name: the text to alter is not in $source"
      incr failed
      continue
    }
    set altered [string replace $text $at [expr {$at + [string length $find] - 1}] $replace]
  }
  set out [open $copy w]
  puts -nonewline $out $altered
  close $out
  set ::env(EQUIV_DIR) $work/$name
  set status [catch {exec tclsh tests/equiv/equiv.tcl HEAD $unit $copy 2>@1} message]
  # Compare the altered copy (gate) with HEAD's file (gold). For the
  # unaltered case HEAD must hold the working tree's calendar.
  set ok [expr {$must_pass ? $status == 0 : $status != 0}]
  puts "case $name: [expr {$status == 0 ? {check passed} : {check failed}}], [expr {$ok ? {as it must} : {WRONG}}]"
  if {$ok} { incr passed } else { incr failed }
}
puts "$passed of [expr {$passed + $failed}] cases as they must be"
exit [expr {$failed > 0}]
