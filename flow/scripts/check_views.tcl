# ORU hand-off view check

set steps [expr {[llength $argv] ? $argv : {files abstract netlist model same}}]
set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 3}]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/views"}]
file mkdir $work

set revisions {}
foreach revision {A B} {
  if {[info exists ::env(VIEWS_$revision)]} {
    dict set revisions $revision $::env(VIEWS_$revision)
  }
}
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set modes {func bist shift}
set tolerance 0.001

set passed 0
set failed 0
proc result {ok name text} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $text"
  } else {
    incr ::failed
    puts "FAIL $name: $text"
  }
}

# Run sessions a few at a time. Each job is a key, its environment and its
# command, and each leaves its log and the FIGURE and PASS/FAIL lines it
# printed.
proc run_sessions {jobs} {
  global figures verdicts
  set ::running 0
  while {[llength $jobs] || $::running} {
    while {[llength $jobs] && $::running < $::threads} {
      set jobs [lassign $jobs job]
      lassign $job key environment command
      puts "running $key"
      set log [open [file join $::work [string map {" " _} $key].log] w]
      set channel [open |[list env {*}$environment {*}$command 2>@1] r]
      fconfigure $channel -blocking 0
      fileevent $channel readable [list session_line $key $channel $log]
      dict set verdicts $key {}
      incr ::running
    }
    vwait ::running
  }
}

proc session_line {key channel log} {
  global figures verdicts
  while {[gets $channel line] >= 0} {
    puts $log $line
    if {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} {
      dict set figures $key $name $value
    } elseif {[regexp {^(PASS|FAIL) } $line]} {
      dict lappend verdicts $key $line
    } elseif {[regexp {^(Warning|Error)} $line]} {
      dict set figures $key warnings [expr {[figure $key warnings] eq "none" ? 1 : [figure $key warnings] + 1}]
    }
  }
  if {[eof $channel]} {
    fconfigure $channel -blocking 1
    set status [catch {close $channel} message]
    close $log
    if {$status} {
      dict lappend verdicts $key "FAIL session: $key stopped ([lindex [split $message \n] end])"
    }
    puts "finished $key"
    incr ::running -1
  }
}

proc figure {key name} {
  if {[dict exists $::figures $key $name]} {
    return [dict get $::figures $key $name]
  }
  return none
}

proc near {first second} {
  expr {[string is double -strict $first] && [string is double -strict $second]
        && abs($first - $second) <= $::tolerance + 1e-9}
}

proc sta_job {key libs netlist spef sdc {mode {}}} {
  set environment [list VIEW_LIBS=$libs VIEW_NETLIST=$netlist VIEW_SPEF=$spef VIEW_SDC=$sdc VIEW_LABEL=$key]
  if {$mode ne ""} {
    lappend environment SIGNOFF_MODE=$mode
  }
  return [list $key $environment [list sta -no_init -no_splash -threads 1 -exit flow/scripts/check_views_netlist.tcl]]
}

proc libs {corner} {
  return $::env([string toupper $corner]_LIB_FILES)
}

set figures {}
set verdicts {}

# files
if {"files" in $steps} {
  dict for {revision views} $revisions {
    set names {oru.gds oru.lef oru.v}
    foreach {corner full} $corners {
      lappend names oru_$corner.spef oru_$corner.lib
    }
    foreach mode $modes {
      lappend names oru_$mode.sdc
    }
    set missing [lmap name $names {
      expr {[file isfile [file join $views $name]] && [file size [file join $views $name]] ? [continue] : $name}
    }]
    result [expr {![llength $missing]}] "$revision files" \
      "[expr {[llength $names] - [llength $missing]}] of [llength $names] views in $views[expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"
  }
}

# abstract against the netlist and the interface
if {"abstract" in $steps} {
  set jobs {}
  dict for {revision views} $revisions {
    lappend jobs [list "$revision abstract" \
      [list VIEW_LEF=[file join $views oru.lef] VIEW_NETLIST=[file join $views oru.v] \
        VIEW_INTERFACE=doc/interface.rst VIEW_LABEL=$revision] \
      [list openroad -no_init -no_splash -exit -threads 1 flow/scripts/check_views_model.tcl]]
  }
  run_sessions $jobs
  dict for {revision views} $revisions {
    foreach line [dict get $verdicts "$revision abstract"] {
      regexp {^(PASS|FAIL) ([^:]+): (.*)$} $line -> verdict name text
      result [expr {$verdict eq "PASS"}] "$revision $name" $text
    }
    if {[figure "$revision abstract" outline_um] eq "none"} {
      result 0 "$revision abstract" "the LEF was not read"
    }
  }
}

# netlist in every mode and corner, and the sign-off figures
if {"netlist" in $steps || "model" in $steps} {
  set jobs {}
  dict for {revision views} $revisions {
    foreach mode [expr {"netlist" in $steps ? $modes : "func"}] {
      foreach {corner full} $corners {
        lappend jobs [sta_job "$revision $mode $corner" [libs $corner] [file join $views oru.v] \
          [file join $views oru_$corner.spef] [file join $views oru_$mode.sdc]]
      }
    }
  }
  run_sessions $jobs
}

if {"netlist" in $steps} {
  dict for {revision views} $revisions {
    # Compare with the sign-off run only where it judged this database.
    set database [file join [file dirname $views] 6_final.odb]
    set report $::env(SIGNOFF_$revision)
    set signoff {}
    if {[file isfile $report] && [file isfile $database]} {
      set file [open $report]
      set text [read $file]
      close $file
      set hash [lindex [exec sha256sum $database] 0]
      if {[string first "\"$hash\"" $text] >= 0} {
        foreach {match key value} [regexp -all -inline {"((?:setup|hold)_slack_\w+_ns)": (-?[0-9.]+)} $text] {
          dict set signoff $key $value
        }
      }
    }
    puts "$revision: netlist slack against sign-off[expr {[dict size $signoff] ? "" : " (no sign-off run of this database)"}]"
    puts [format "  %-6s %-5s %9s %9s %9s %9s %s" mode corner setup sign-off hold sign-off unconstrained]
    set mismatches {}
    set loose {}
    foreach mode $modes {
      foreach {corner full} $corners {
        set key "$revision $mode $corner"
        set setup [figure $key setup_ns]
        set hold [figure $key hold_ns]
        set open [figure $key unconstrained]
        set setup_signoff [expr {[dict exists $signoff setup_slack_${mode}_${full}_ns] ? [dict get $signoff setup_slack_${mode}_${full}_ns] : "none"}]
        set hold_signoff [expr {[dict exists $signoff hold_slack_${mode}_${full}_ns] ? [dict get $signoff hold_slack_${mode}_${full}_ns] : "none"}]
        puts [format "  %-6s %-5s %9s %9s %9s %9s %s" $mode $corner $setup $setup_signoff $hold $hold_signoff $open]
        if {![near $setup $setup_signoff] || ![near $hold $hold_signoff]} {
          lappend mismatches "$mode $corner"
        }
        if {$open ne "0" || [figure $key setup_warnings] ne "0" || [figure $key warnings] ne "none"} {
          lappend loose "$mode $corner"
        }
        foreach line [dict get $verdicts $key] {
          result 0 "$revision netlist" $line
        }
      }
    }
    result [expr {![llength $loose]}] "$revision constrained" \
      [expr {[llength $loose] ? "unconstrained endpoints or warnings in [join $loose {, }]" : "no unconstrained endpoint or warning in any mode or corner"}]
    if {![dict size $signoff]} {
      result 0 "$revision sign-off slack" "no sign-off run of this database to compare with"
    } else {
      result [expr {![llength $mismatches]}] "$revision sign-off slack" \
        [expr {[llength $mismatches] ? "differs by over $tolerance ns or is missing in [join $mismatches {, }]" : "every mode and corner within $tolerance ns"}]
    }
  }
}

# timing model behind a wrapper, against the netlist's port paths
# The model must never give more slack than the netlist at the same ports,
# on either side of the block. It may give less: the wrapper takes each
# budget from the reference register's late or early arrival, and so loses
# the pessimism that the netlist removes along the shared clock path. A
# model more than 0.5 ns below the netlist is taken as broken.
set model_pessimism 0.5
if {"model" in $steps} {
  set jobs {}
  dict for {revision views} $revisions {
    foreach {corner full} $corners {
      set reference {}
      foreach clock {core_clk hclk} {
        foreach side {max min} {
          dict set reference ${clock}_$side [figure "$revision func $corner" reference_${clock}_${side}_ns]
        }
      }
      set folder [file join $work $revision$corner]
      file mkdir $folder
      lappend jobs [list "$revision model $corner" \
        [list VIEW_LEF=[file join $views oru.lef] VIEW_LIB=[file join $views oru_$corner.lib] \
          VIEW_CELL_LIB=[lindex [libs $corner] 0] VIEW_SDC=[file join $views oru_func.sdc] \
          VIEW_REFERENCE=$reference VIEW_WORK=$folder "VIEW_LABEL=$revision $corner"] \
        [list openroad -no_init -no_splash -exit -threads 1 flow/scripts/check_views_model.tcl]]
    }
  }
  run_sessions $jobs
  dict for {revision views} $revisions {
    puts "$revision: functional mode through the Liberty model and through the netlist"
    puts [format "  %-5s %-7s %9s %9s %9s %9s %s" corner ports "setup" "netlist" "hold" "netlist" unconstrained]
    foreach {corner full} $corners {
      set key "$revision model $corner"
      set netlist "$revision func $corner"
      foreach side {input output} {
        puts [format "  %-5s %-7s %9s %9s %9s %9s %s" $corner ${side}s \
          [figure $key model_${side}_setup_ns] [figure $netlist ${side}_setup_ns] \
          [figure $key model_${side}_hold_ns] [figure $netlist ${side}_hold_ns] [figure $key model_unconstrained]]
      }
      foreach line [dict get $verdicts $key] {
        regexp {^(PASS|FAIL) ([^:]+): (.*)$} $line -> verdict name text
        result [expr {$verdict eq "PASS"}] "$revision $corner $name" $text
      }
      foreach check {setup hold} {
        set texts {}
        set faults {}
        foreach side {input output} {
          set model [figure $key model_${side}_${check}_ns]
          set port [figure $netlist ${side}_${check}_ns]
          lappend texts "${side}s $model against $port ns"
          if {![string is double -strict $model] || ![string is double -strict $port]} {
            lappend faults "no figure at the ${side}s"
          } elseif {$model > $port} {
            lappend faults "optimistic at the ${side}s by [format %.4f [expr {$model - $port}]] ns"
          } elseif {$port - $model > $model_pessimism} {
            lappend faults "over $model_pessimism ns below the netlist at the ${side}s"
          }
        }
        result [expr {![llength $faults]}] "$revision $corner model $check" \
          "[join $texts {, }][expr {[llength $faults] ? ", [join $faults {, }]" : ", never above the netlist"}]"
      }
    }
  }
}

# revision B's abstract against revision A's
if {"same" in $steps} {
  set files [lmap revision {A B} {file join [dict get $revisions $revision] oru.lef}]
  if {[catch {exec diff {*}$files} difference]} {
    set lines [split $difference \n]
    result 0 "B abstract equals A" "[llength [lsearch -all -regexp $lines {^[<>]}]] lines differ, first [lindex $lines 0]"
  } else {
    result 1 "B abstract equals A" "the two LEFs are identical"
  }
}

# hand-off against project constraints, on revision A
if {"sdc" in $steps} {
  set views [dict get $revisions A]
  set jobs {}
  foreach mode $modes {
    foreach corner {slow fast} {
      lappend jobs [sta_job "project $mode $corner" [libs $corner] [file join $views oru.v] \
        [file join $views oru_$corner.spef] flow/constraints/oru.sdc $mode]
      lappend jobs [sta_job "hand-off $mode $corner" [libs $corner] [file join $views oru.v] \
        [file join $views oru_$corner.spef] flow/constraints/handoff/oru_$mode.sdc]
    }
  }
  run_sessions $jobs
  set names {setup_ns hold_ns unconstrained input_setup_ns input_hold_ns output_setup_ns output_hold_ns}
  puts "project SDC / hand-off SDC on revision A"
  puts [format "  %-6s %-5s %s" mode corner [join [lmap name $names {format %17s $name}] ""]]
  foreach mode $modes {
    foreach corner {slow fast} {
      set cells {}
      set same 1
      foreach name $names {
        set project [figure "project $mode $corner" $name]
        set handoff [figure "hand-off $mode $corner" $name]
        lappend cells [format %17s "$project/$handoff"]
        if {$name in {setup_ns hold_ns unconstrained} && !($project eq $handoff || [near $project $handoff])} {
          set same 0
        }
      }
      puts [format "  %-6s %-5s %s" $mode $corner [join $cells ""]]
      result $same "hand-off $mode $corner" "worst setup, worst hold and unconstrained endpoints as in the project SDC"
    }
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
