# ORU hand-off reference registers

source flow/scripts/common.tcl
set corner $::env(VIEW)

# load one corner alone, as each timing view is written
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db [file join $build_dir 6_final.odb]
read_spef -corner $corner [file join $build_dir views oru_$corner.spef]

# Read the functional constraints, which pick the register of each clock
# nearest its mean arrival, and print the choice.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  lassign [::clock_arrival::measure $clock] name pins means
  puts [format "%s %s %s mean arrival %.3f ns" $corner $clock $pin [sta::time_sta_ui [dict get $means $corner]]]
}
