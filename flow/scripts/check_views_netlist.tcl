# ORU netlist timing in a plain STA session

set netlist $::env(VIEW_NETLIST)
set spef $::env(VIEW_SPEF)
set sdc $::env(VIEW_SDC)
set label $::env(VIEW_LABEL)

# design and parasitics
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design oru
read_spef $spef
puts "$label: read [file tail $netlist] and [file tail $spef]"

# The project's own SDC takes the mode from SIGNOFF_MODE and measures the
# mean clock arrival itself once the tree is built.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set ::clock_tree_built 1
}
read_sdc $sdc
puts "$label: read [file tail $sdc]"

proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return none
  }
  return [format %.4f [get_property [lindex $ends 0] slack]]
}

# worst slack, in all and at the ports
puts "FIGURE setup_ns [worst max]"
puts "FIGURE hold_ns [worst min]"
puts "FIGURE input_setup_ns [worst max -from [all_inputs -no_clocks]]"
puts "FIGURE input_hold_ns [worst min -from [all_inputs -no_clocks]]"
puts "FIGURE output_setup_ns [worst max -to [all_outputs]]"
puts "FIGURE output_hold_ns [worst min -to [all_outputs]]"

# unconstrained endpoints and other setup problems
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
regexp {(\d+) unconstrained endpoints?} $text -> unconstrained
puts "FIGURE unconstrained $unconstrained"
set problems [regexp -all -line {^Warning:} $text]
puts "FIGURE setup_warnings $problems"

# clock arrival at the reference registers, late and early
foreach {clock name} {core_clk core_reference hclk host_reference} {
  if {![info exists ::$name]} continue
  set vertex [lindex [[set ::$name] vertices] 0]
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    set arrival {}
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "* $clock ^ (clock prop)*" [$path tag]]} {
        lappend arrival [$path arrival]
      }
    }
    $paths finish
    if {[llength $arrival]} {
      puts "FIGURE reference_${clock}_${side}_ns [format %.4f [sta::time_sta_ui [tcl::mathfunc::$side {*}$arrival]]]"
    }
  }
}
puts "$label: done"
