# ORU hand-off views

source flow/scripts/common.tcl
set view $::env(VIEW)
set views [file join $build_dir views]
file mkdir $views

# abstract
if {$view eq "abstract"} {
  read_db [file join $build_dir 6_final.odb]
  write_abstract_lef -bloat_occupied_layers [file join $views oru.lef]
  puts "wrote oru.lef"
  exit
}

# timing model of one corner
# Each corner is written in a session that loads it alone, since with several
# loaded the fast model takes its delays from the slow corner and hides hold
# misses. The model is of functional mode. It has no port budgets, loads or
# derates, which write_timing_model sets aside, and the derates are added to
# its constraints below. It is written without the SDC's input drivers:
# write_timing_model would count the clock driver into every arc, and the
# chip's own driver then comes on top of it. The chip's driver at each pin is
# counted once, into the model's pin capacitance.
define_corners $view
foreach lib $::env([string toupper $view]_LIB_FILES) {
  read_liberty -corner $view $lib
}
read_db [file join $build_dir 6_final.odb]

# model constraints
# The input budgets lose their reference register here. The model does not
# see them, and the margins below then count from a plain clock edge, with
# no pessimism removed against a register that the chip does not have.
set file [open $::env(VIEW_SDC)]
set lines [split [read $file] \n]
close $file
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\M}]
set derates [lsearch -all -inline -regexp $lines {^\s*set_timing_derate\M}]
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set kept [lmap line $kept {regsub {^(set_input_delay .*)-reference_pin \S+ } $line {\1}}]
if {![llength $drivers] || ![llength $derates]} {
  error "$::env(VIEW_SDC) needs set_driving_cell and set_timing_derate lines"
}
set work [file join $build_dir views_model]
file mkdir $work
set model_sdc [file join $work oru_${view}_model.sdc]
set file [open $model_sdc w]
puts $file "# $::env(VIEW_SDC) without its [llength $drivers] set_driving_cell lines and input references, written by views.tcl"
puts -nonewline $file [join $kept \n]
close $file
read_sdc $model_sdc
read_spef -corner $view [file join $views oru_$view.spef]

# Write the model before anything times the design. In a session already
# timed with the derates, the clock-to-output arcs came out 0.1 ns longer at
# the slow corner. The model is kept as written, without the margins below,
# for the fault cases.
set nominal [file join $work oru_${view}_nominal.lib]
write_timing_model -scene $view -library_name oru_$view -cell_name oru $nominal

# supply pins
# write_timing_model gives the supply ports as plain inputs, which the LEF
# has as supplies. Rewrite them as supply pins on the corner's voltage.
set file [open $nominal]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
foreach {name type} {VDD primary_power VSS primary_ground} {
  if {![regsub "pin\\(\"$name\"\\) \{\[^\}\]*\}" $text "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }" text]} {
    error "the model has no pin $name"
  }
}
regsub {nom_voltage\s*:\s*[0-9.]+;} $text "&\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
set file [open $nominal w]
puts -nonewline $file $text
close $file

# constraint arcs of the model
set lines [split $text \n]
set arcs {}
set edges {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
    set clock ""
  } elseif {[regexp {related_pin : "(.+)";} $line -> clock]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    set check [lindex [split $type _] 0]
  } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> rf template]} {
    if {$template ne "scalar" || $check ni {setup hold}} {
      error "the $type constraint of $pin is not a scalar setup or hold"
    }
    dict set arcs $pin $clock $check $rf 1
    dict set edges $pin $rf 1
  }
}

# reset inputs
# write_timing_model gives the recovery and removal checks of a reset input
# as setup and hold. An input whose constraints are all on its rising edge,
# and whose paths all end in the asynchronous group, is an active-low reset
# released on the clock (hresetn), and its constraints are written as recovery
# and removal.
set resets {}
dict for {pin rfs} $edges {
  if {[dict keys $rfs] ne "rise"} continue
  set port [get_ports $pin]
  set any [llength [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]]
  set async [llength [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1 \
    -path_group asynchronous]]
  if {$any && $any == $async} {
    lappend resets $pin
  }
}
puts "views $view: recovery and removal constraints on [expr {[llength $resets] ? [join $resets {, }] : "no input"}]"

# Measure each input's required time in the present state of the session:
# through pin slack where the input serves one clock, else by paths to each.
proc required_times {arcs} {
  set times {}
  dict for {pin clocks} $arcs {
    set port [get_ports $pin]
    if {[llength $port] != 1} {
      error "the model's pin $pin is no single port"
    }
    set port_pin [sta::get_port_pin $port]
    foreach rf {rise fall} {
      foreach {check side} {setup max hold min} {
        set arrival [get_property $port_pin arrival_${side}_$rf]
        dict for {clock checks} $clocks {
          if {![dict exists $checks $check $rf]} continue
          if {[dict size $clocks] == 1} {
            set slack [get_property $port_pin slack_${side}_$rf]
          } else {
            set ends [find_timing_paths -${rf}_from $port -to [get_clocks $clock] -path_delay $side \
              -group_path_count 1 -endpoint_path_count 1]
            set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}] 1e30]
          }
          if {abs($slack) > 1e20 || abs($arrival) > 1e20} {
            error "no $check path from $pin ($rf) to $clock"
          }
          # Setup counts slack back from the arrival, hold forward to it.
          set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
          dict set times $pin $clock $check $rf $required
        }
      }
    }
  }
  return $times
}

# Apply the SDC's input drivers to data inputs only. A chip drives the
# clock pins itself, and the model counts its clock tree from an ideal edge.
proc drive_data_inputs {args} {
  set data_names [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  set ports [lmap port [lindex $args end] {expr {[get_full_name $port] in $data_names ? $port : [continue]}}]
  if {[llength $ports]} {
    set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}

# margins for the derates and the input slew
# write_timing_model sets the derates aside, and its constraints are scalars
# taken at an ideal input edge. Raise each constraint by the most that the
# SDC's derates add to its paths, alone and with the SDC's data drivers, so
# that the chip's own derates, which only scale the model's delay arcs, give
# the netlist's slack or less. A chip also sees the clock pin as a lumped
# load where the block's clock net is wired. Its driver into the routed
# core_clk input wire slows the root buffer, which the model, counted from an
# ideal edge at the pin, leaves out: the capture edge came 0.020 ns early
# through the slow model of run p2 and 0.011 ns early through that of p4. So
# every constraint gets 20 ps more.
set clock_pin_margin 0.020
unset_timing_derate
set plain [required_times $arcs]
foreach line $derates {
  uplevel #0 $line
}
set derated [required_times $arcs]
foreach line $drivers {
  uplevel #0 [regsub {^\s*set_driving_cell} $line drive_data_inputs]
}
set driven [required_times $arcs]

set margins {}
set spread {}
dict for {pin clocks} $plain {
  dict for {clock checks} $clocks {
    dict for {check rfs} $checks {
      dict for {rf required} $rfs {
        set margin 0.0
        foreach state [list $derated $driven] {
          set other [dict get $state $pin $clock $check $rf]
          set margin [expr {max($margin, $check eq "setup" ? $required - $other : $other - $required)}]
        }
        set margin [expr {$margin + $clock_pin_margin}]
        dict set margins $pin $clock $check $rf $margin
        dict lappend spread $check $margin
      }
    }
  }
}
foreach check {setup hold} {
  if {[dict exists $spread $check]} {
    set values [dict get $spread $check]
    puts [format "views %s: %s constraints raised by %.3f to %.3f ns (%d values)" $view $check \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
}

# Write the model with each constraint raised, rounded up to the 10 fs that
# the file gives.
set pin ""
set clock ""
set check ""
set raised {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
    set clock ""
    set check ""
  } elseif {[regexp {related_pin : "(.+)";} $line -> clock]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    set check [lindex [split $type _] 0]
    if {$pin in $resets} {
      set line [string map {setup_ recovery_ hold_ removal_} $line]
    }
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> rf]} {
  } elseif {$check in {setup hold} && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head value tail]} {
    set margin [dict get $margins $pin $clock $check $rf]
    set line $head[format %.5f [expr {ceil(($value + $margin) * 1e5 - 1e-6) / 1e5}]]$tail
  }
  lappend raised $line
}
set model [file join $views oru_$view.lib]
set file [open $model w]
puts -nonewline $file [join $raised \n]
close $file
puts "wrote oru_$view.lib"
