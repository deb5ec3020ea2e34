# Hand-off view check on faulty views

set source $::env(VIEWS_A)
set folder build/checks/views_faults
file delete -force $folder
file mkdir $folder

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Copy revision A's views as links, and write one changed view in their place.
proc make_case {name {view ""} {text ""}} {
  set views [file join $::folder $name]
  file mkdir $views
  foreach path [glob [file join $::source *]] {
    file link -symbolic [file join $views [file tail $path]] [file normalize $path]
  }
  if {$view ne ""} {
    file delete [file join $views $view]
    set file [open [file join $views $view] w]
    puts -nonewline $file $text
    close $file
  }
  return $views
}

set lef [read_text [file join $source oru.lef]]
regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> width height

proc pin_block {lef pin} {
  set start [string first "  PIN $pin\n" $lef]
  if {$start < 0} {
    error "no pin $pin in the LEF"
  }
  return [string range $lef $start [string first "END $pin\n" $lef $start]]
}

# move desc_valid from the west edge to the east edge
set block [pin_block $lef desc_valid]
regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $block rect x1 y1 x2 y2
set moved [format "RECT  %.3f %s %s %s ;" [expr {$width - ($x2 - $x1)}] $y1 $width $y2]
make_case moved_pin oru.lef [string map [list $block [string map [list $rect $moved] $block]] $lef]

# put a north pin on Metal3
set block [pin_block $lef {time_ns[0]}]
make_case wrong_layer oru.lef [string map [list $block [string map {"LAYER Metal2" "LAYER Metal3"} $block]] $lef]

# leave a timing model out
set views [make_case missing_model]
file delete [file join $views oru_typ.lib]

# use the slow model as write_timing_model gives it, without the derates
set nominal [file join [file dirname $source] views_model oru_slow_nominal.lib]
make_case nominal_model oru_slow.lib [read_text $nominal]

# Each case must fail its own item, and the check must exit non-zero.
set passed 0
set failed 0
foreach {case check steps} {
  moved_pin {A pin_sides} {abstract}
  wrong_layer {A pin_sides} {abstract}
  missing_model {A files} {files}
  nominal_model {A slow model setup} {model}
  moved_pin {B abstract equals A} {same}
} {
  puts "case $case: checking [join $steps {, }]"
  set views [file join $folder $case]
  set environment [list VIEWS_A=$views CHECK_WORK=[file join $folder work_$case]]
  if {$steps eq "same"} {
    set environment [list VIEWS_A=$source VIEWS_B=$views CHECK_WORK=[file join $folder work_$case]]
  }
  set status [catch {exec env {*}$environment tclsh flow/scripts/check_views.tcl {*}$steps 2>@1} output]
  if {$status && [regexp -line "^FAIL $check:.*$" $output line]} {
    incr passed
    puts "case $case: failed as it must ($line)"
  } else {
    incr failed
    puts "case $case: the check did not fail $check"
    puts $output
  }
}
puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
