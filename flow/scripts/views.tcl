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
# derates, which write_timing_model sets aside. It is written without the
# SDC's input drivers: write_timing_model would count the clock driver into
# every arc, and the chip's own driver then comes on top of it. The model's
# tables take the input transition that the chip gives.
define_corners $view
foreach lib $::env([string toupper $view]_LIB_FILES) {
  read_liberty -corner $view $lib
}
read_db [file join $build_dir 6_final.odb]
set file [open $::env(VIEW_SDC)]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set dropped [expr {[llength $lines] - [llength $kept]}]
if {!$dropped} {
  error "$::env(VIEW_SDC) has no set_driving_cell to leave out"
}
set work [file join $build_dir views_model]
file mkdir $work
set model_sdc [file join $work oru_${view}_model.sdc]
set file [open $model_sdc w]
puts $file "# $::env(VIEW_SDC) without its $dropped set_driving_cell lines, written by views.tcl"
puts -nonewline $file [join $kept \n]
close $file
read_sdc $model_sdc
read_spef -corner $view [file join $views oru_$view.spef]
puts "views $view: setup WNS [corner_slack $view max], hold WNS [corner_slack $view min]"

set model [file join $views oru_$view.lib]
write_timing_model -scene $view -library_name oru_$view -cell_name oru $model

# supply pins
# write_timing_model gives the supply ports as plain inputs, which the LEF
# has as supplies. Rewrite them as supply pins on the corner's voltage.
set file [open $model]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
foreach {name type} {VDD primary_power VSS primary_ground} {
  if {![regsub "pin\\(\"$name\"\\) \{\[^\}\]*\}" $text "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }" text]} {
    error "the model has no pin $name"
  }
}
regsub {nom_voltage\s*:\s*[0-9.]+;} $text "&\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
set file [open $model w]
puts -nonewline $file $text
close $file
puts "wrote oru_$view.lib"
