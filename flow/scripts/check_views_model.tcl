# ORU abstract and timing model in a plain OpenROAD session

set lef $::env(VIEW_LEF)
set label $::env(VIEW_LABEL)

proc result {ok name text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
}

proc base_name {pin} {
  regsub {\[\d+\]$} $pin {} base
  return $base
}

# abstract
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $lef
set master [[ord::get_db] findMaster oru]
if {$master eq "NULL"} {
  error "$lef holds no macro oru"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts "$label: read [file tail $lef], oru is $width x $height um"
puts "FIGURE outline_um ${width}x${height}"

set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $mterm
  } else {
    lappend signals $mterm
  }
}

if {![info exists ::env(VIEW_LIB)]} {
  # sides from the interface document's port tables
  set sides {}
  set widths {}
  set file [open $::env(VIEW_INTERFACE)]
  set header {}
  set row {}
  foreach line [concat [split [read $file] \n] end] {
    if {[regexp {^\s*\* - (.*)$} $line -> cell]} {
      if {[llength $row] && [llength $header]} {
        lassign $row port direction bits side
        dict set sides $port [string tolower $side]
        dict set widths $port $bits
      } elseif {[llength $row] && [lindex $row 0] eq "Port" && [lindex $row 3] eq "Side"} {
        set header $row
      }
      set row [list [string trim $cell "` "]]
    } elseif {[llength $row] && [regexp {^\s+- (.*)$} $line -> cell]} {
      lappend row [string trim $cell "` "]
    } elseif {![regexp {^\s} $line] && [string trim $line] ne ""} {
      if {[llength $row] && [llength $header]} {
        lassign $row port direction bits side
        dict set sides $port [string tolower $side]
        dict set widths $port $bits
      }
      set header {}
      set row {}
    }
  }
  close $file
  puts "$label: the interface places [dict size $sides] ports"

  # ports of the netlist
  set ports {}
  set file [open $::env(VIEW_NETLIST)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
      if {$high eq ""} {
        lappend ports $name
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend ports "$name\[$bit\]"
        }
      }
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
      break
    }
  }
  close $file

  # pins against the netlist and the interface
  set names [lsort [lmap mterm $signals {$mterm getName}]]
  set missing [lmap port [lsort $ports] {expr {$port in $names ? [continue] : $port}}]
  set extra [lmap name $names {expr {$name in $ports ? [continue] : $name}}]
  result [expr {[llength $names] == [llength $ports] && ![llength $missing] && ![llength $extra]}] pins \
    "[llength $names] signal pins for [llength $ports] netlist ports[expr {[llength $missing] ? ", missing [lrange $missing 0 4]" : ""}][expr {[llength $extra] ? ", extra [lrange $extra 0 4]" : ""}]"

  set counts {}
  foreach name $names {
    dict incr counts [base_name $name]
  }
  set wrong {}
  dict for {port bits} $widths {
    if {![dict exists $counts $port] || [dict get $counts $port] != $bits} {
      lappend wrong "$port has [expr {[dict exists $counts $port] ? [dict get $counts $port] : 0}] of $bits bits"
    }
  }
  foreach port [dict keys $counts] {
    if {![dict exists $widths $port]} {
      lappend wrong "$port is not in the interface"
    }
  }
  result [expr {![llength $wrong]}] interface_ports \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "[dict size $counts] ports with the interface's widths"}]

  # sides and layers
  # The specification's section Pins puts north pins on Metal2 and east and
  # west pins on Metal3.
  set layers {north Metal2 east Metal3 west Metal3}
  set misplaced {}
  set tally {}
  foreach mterm $signals {
    set name [$mterm getName]
    set port [base_name $name]
    if {![dict exists $sides $port]} continue
    set side [dict get $sides $port]
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        set x1 [ord::dbu_to_microns [$box xMin]]
        set y1 [ord::dbu_to_microns [$box yMin]]
        set x2 [ord::dbu_to_microns [$box xMax]]
        set y2 [ord::dbu_to_microns [$box yMax]]
        set on {}
        if {$x1 <= 0.0} { lappend on west }
        if {$x2 >= $width} { lappend on east }
        if {$y2 >= $height} { lappend on north }
        if {$y1 <= 0.0} { lappend on south }
        set layer [[$box getTechLayer] getName]
        if {$on ne $side} {
          lappend misplaced "$name on [expr {[llength $on] ? [join $on /] : "no edge"}], not $side"
        } elseif {$layer ne [dict get $layers $side]} {
          lappend misplaced "$name on $layer, not [dict get $layers $side]"
        } else {
          dict incr tally $side
        }
      }
    }
    if {!$shapes} {
      lappend misplaced "$name has no shape"
    }
  }
  result [expr {![llength $misplaced]}] pin_sides \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] "; "] : "west [dict get $tally west], east [dict get $tally east], north [dict get $tally north], each on its side's layer"}]

  # supplies
  # The supply pins are the TopMetal1 straps, and TopMetal2 is left to the chip.
  set wrong {}
  set straps 0
  foreach mterm $supplies {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr straps
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          lappend wrong "[$mterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set supply_names [lsort [lmap mterm $supplies {$mterm getName}]]
  result [expr {$supply_names eq {VDD VSS} && ![llength $wrong]}] supply_pins \
    "[join $supply_names {, }] with $straps straps[expr {[llength $wrong] ? ", [join [lrange $wrong 0 4] {; }]" : " on TopMetal1"}]"

  set obstructed {}
  foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
  }
  result [expr {"TopMetal2" ni $obstructed}] obstructions "on [join [lsort -unique $obstructed] {, }]"
  exit
}

# timing model
read_liberty $::env(VIEW_CELL_LIB)
read_liberty $::env(VIEW_LIB)
set cell [lindex [get_lib_cells */oru] 0]
set model_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
puts "$label: read [file tail $::env(VIEW_LIB)] with [llength $model_pins] pins"

# Liberty bits against the abstract
set names [lsort [lmap mterm $signals {$mterm getName}]]
set buses [lsort -unique [lmap pin $model_pins {expr {[string match {*\[*} $pin] ? [base_name $pin] : [continue]}}]]
set bits [lmap pin $model_pins {expr {$pin in $buses ? [continue] : $pin}}]
result [expr {$bits eq $names}] model_pins "[llength $bits] Liberty pins for [llength $names] LEF pins"

# wrapper
# A top that only passes every signal through to one oru instance, so that
# the model is timed as a chip sees it.
set buses {}
foreach mterm $signals {
  set name [$mterm getName]
  set base [base_name $name]
  set index -1
  regexp {\[(\d+)\]$} $name -> index
  dict set buses $base direction [string tolower [$mterm getIoType]]
  dict set buses $base high [expr {max($index, [expr {[dict exists $buses $base high] ? [dict get $buses $base high] : -1}])}]
}
set wrapper [file join $::env(VIEW_WORK) oru_wrapper.v]
set file [open $wrapper w]
puts $file "module oru_wrapper ([join [dict keys $buses] {, }]);"
dict for {base fields} $buses {
  set range [expr {[dict get $fields high] >= 0 ? "\[[dict get $fields high]:0\] " : ""}]
  puts $file "  [dict get $fields direction] $range$base;"
}
puts $file "  oru u_oru ([join [lmap base [dict keys $buses] {string cat . $base ( $base )}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design oru_wrapper

# hand-off SDC
# Replace each reference register by its clock arrival in the netlist
# session, since the model has no inner pins: late arrival for launch and
# early for capture.
set arrival $::env(VIEW_REFERENCE)
set file [open $::env(VIEW_SDC)]
set constraints [file join $::env(VIEW_WORK) oru_wrapper.sdc]
set out [open $constraints w]
foreach line [split [read $file] \n] {
  if {[regexp {^set (core|host)_reference } $line]} continue
  if {[regexp {^(set_(input|output)_delay) -clock (\S+) -reference_pin \S+ -(max|min) (\S+) (.*)$} $line \
         -> command direction clock side value ports]} {
    if {$direction eq "input"} {
      set value [expr {$value + [dict get $arrival ${clock}_$side]}]
    } else {
      set value [expr {$value - [dict get $arrival ${clock}_[expr {$side eq "max" ? "min" : "max"}]]}]
    }
    set line [format "%s -clock %s -%s %.4f %s" $command $clock $side $value $ports]
  } elseif {[regexp {^[^#]*-reference_pin} $line]} {
    error "no rule for the reference in: $line"
  }
  puts $out $line
}
close $file
close $out
read_sdc $constraints
puts "$label: read [file tail $::env(VIEW_SDC)] with the reference arrivals"

proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return none
  }
  return [format %.4f [get_property [lindex $ends 0] slack]]
}

# worst slack, in all and at the ports, as in the netlist session
puts "FIGURE model_setup_ns [worst max]"
puts "FIGURE model_hold_ns [worst min]"
puts "FIGURE model_input_setup_ns [worst max -from [all_inputs -no_clocks]]"
puts "FIGURE model_input_hold_ns [worst min -from [all_inputs -no_clocks]]"
puts "FIGURE model_output_setup_ns [worst max -to [all_outputs]]"
puts "FIGURE model_output_hold_ns [worst min -to [all_outputs]]"

with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
regexp {(\d+) unconstrained endpoints?} $text -> unconstrained
puts "FIGURE model_unconstrained $unconstrained"
puts $text

# worst paths, for the log
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
