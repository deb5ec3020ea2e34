# ORU stage helpers

set build_dir $::env(FLOW_BUILD)
set sdc_file flow/constraints/oru.sdc
set_thread_count $::env(FLOW_THREADS)

# Setup repair leaves out rebuffering, which strings a side load with dozens
# of one-input buffers that a later path through it then pays for.
set setup_moves unbuffer,sizeup,swap,clone,split

proc read_corners {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

proc read_constraints {} {
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Once the tree is built, the SDC counts port budgets from the registers'
  # mean clock arrival, which needs wire parasitics to measure.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
  }
  read_sdc $::sdc_file

  # Keep repair off the clock gates and the bus holder, as synthesis does.
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

proc open_stage {stage} {
  read_corners
  read_db [file join $::build_dir $stage.odb]
  read_constraints
}

proc save_stage {stage} {
  write_db [file join $::build_dir $stage.odb]
  puts "saved $stage.odb"
}

proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc corner_slack {corner side} {
  set scene [sta::find_scene $corner]
  return [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
}

proc corner_tns {corner side} {
  set scene [sta::find_scene $corner]
  return [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

proc write_timing_reports {stage} {
  set reports [file join $::build_dir reports]
  file mkdir $reports
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew cap input_pin fanout} \
      -digits 3 > [file join $reports ${stage}_setup_$corner.rpt]
    report_checks -scenes $corner -path_delay min -group_path_count 10 -fields {slew cap input_pin fanout} \
      -digits 3 > [file join $reports ${stage}_hold_$corner.rpt]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports ${stage}_electrical.rpt]
  set file [open [file join $reports ${stage}_electrical.rpt]]
  puts "$stage electrical violations: [regexp -all {VIOLATED} [read $file]]"
  close $file
}

proc report_slack_summary {stage} {
  foreach corner {slow fast} {
    puts "$stage $corner: setup WNS [corner_slack $corner max] TNS [corner_tns $corner max],\
      hold WNS [corner_slack $corner min] TNS [corner_tns $corner min]"
  }
}
