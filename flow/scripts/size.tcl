# ORU cell count by unit

yosys -import

# read the kit's cells and the hierarchical netlist
foreach lib $::env(LIB_FILES) {
  read_liberty -lib $lib
}
read_verilog $::env(SIZE_NETLIST)
hierarchy -check -top oru

# Fold each unit's wrappers into it, and the top's reset synchronizers into
# the top. The synthesized netlist marks every module to be kept.
setattr -mod -unset keep_hierarchy *
set units {}
foreach line [split [tee -q -s result.string ls] "\n"] {
  set name [string trim $line]
  if {[regexp {^oru_(\w+)\$oru\.u_\w+$} $name -> kind] && $kind ne "reset_sync"} {
    lappend units $name
    setattr -mod -set keep_hierarchy 1 $name
  }
}
if {[llength $units] != 17} {
  error "expected 17 units below oru, found [llength $units]"
}
flatten

# Count the cells of a selection inside one module.
proc count {module pattern} {
  set text [tee -q -s result.string select -count "$module/$pattern"]
  if {![regexp {(\d+) objects} $text -> number]} {
    error "no count for $module: $text"
  }
  return $number
}

# Logic cells are all cells but buffers, tie cells and delay cells, as in the
# sign-off size check.
set buffers {t:sg13g2_buf_* t:sg13g2_tie* t:sg13g2_dlygate*}
set output [open $::env(SIZE_REPORT) w]
set heading [format "%-12s %8s %8s %8s %8s" unit flops gates logic buffers]
puts $heading
puts $output $heading
set totals {0 0 0 0}
foreach module [concat oru [lsort -dictionary $units]] {
  set all [count $module t:sg13g2_*]
  set other 0
  foreach pattern $buffers {
    incr other [count $module $pattern]
  }
  set flops [count $module t:sg13g2_df*]
  set logic [expr {$all - $other}]
  set row [list $flops [expr {$logic - $flops}] $logic $other]
  set totals [lmap total $totals value $row {expr {$total + $value}}]
  regsub {^oru_\w+\$oru\.u_} $module {} label
  set line [format "%-12s %8d %8d %8d %8d" $label {*}$row]
  puts $line
  puts $output $line
}
set line [format "%-12s %8d %8d %8d %8d" total {*}$totals]
puts $line
puts $output $line
close $output
