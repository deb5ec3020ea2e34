# ORU scan flop replacement

source flow/scripts/common.tcl
open_stage 2_2_pins

# This must run before the power grid exists, because scan_replace crashes on
# IHP once the grid is built. Chains are stitched by location after global
# placement.
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# join every scan flop to the scan enable
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set enable [$inst findITerm SCE]
  if {[string match sg13g2_sdf* [$master getName]]} {
    $enable connect $scan_enable
    incr scan_flops
  } elseif {[string match sg13g2_df* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
puts "scan flops: $scan_flops"
if {[llength $plain_flops]} {
  error "[llength $plain_flops] flops have no scan equivalent, such as [lindex $plain_flops 0]"
}

save_stage 2_3_scan_replace
