# Floorplan check on faulty layouts

set source $::env(CHECK_DB)
set folder [file join [file dirname $source] cases]
file mkdir $folder
read_db $source
set block [ord::get_db_block]

# turn bank2 to the south row's orientation
set bank [lindex [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {(?:bank|slice)\D*2} [$inst getName]]} continue
  set inst
}] 0]
$bank setPlacementStatus PLACED
$bank setOrient MX
write_db [file join $folder rotated_macro.odb]
$bank setOrient R0
$bank setPlacementStatus FIRM

# move a descriptor pin from the west to the east edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm desc_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set left [$box xMin]
set width [expr {[$box xMax] - [$box xMin]}]
set bottom [$box yMin]
set top [$box yMax]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] $top
write_db [file join $folder moved_pin.odb]

# put the pin back
odb::dbBox_destroy [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin $layer $left $bottom [expr {$left + $width}] $top

# open the dead corners
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
write_db [file join $folder open_corner.odb]

# break a chain between two flops
set chained [lmap inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data eq "NULL" || [$data getNet] eq "NULL" || [llength [[$data getNet] getBTerms]]} continue
  set data
}]
set data [lindex $chained 0]
set net [$data getNet]
$data disconnect
write_db [file join $folder broken_chain.odb]
$data connect $net

# draw a supply strap on TopMetal2, which is left to the chip
set supply [$block findNet VDD]
set strap [odb::dbSWire_create $supply ROUTED]
set top_metal [[[ord::get_db] getTech] findLayer TopMetal2]
odb::dbSBox_create $strap $top_metal [$die xMin] [$die yMin] [expr {[$die xMin] + 10000}] [$die yMax] STRIPE
write_db [file join $folder top_strap.odb]
odb::dbSWire_destroy $strap

# remove the spare clusters within 160 um of the core centre
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {abs($x - $core_x) + abs($y - $core_y) < [ord::microns_to_dbu 160.0]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {!$removed} {
  error "no spare cell near the core centre"
}
write_db [file join $folder missing_spares.odb]

# Each case must fail its own check, and the check must exit non-zero.
set passed 0
set failed 0
foreach {case check} {
  rotated_macro macro_placement
  moved_pin pin_sides
  open_corner keep_outs
  broken_chain scan_chains
  top_strap routing_layers
  missing_spares spares
} {
  set database [file join $folder $case.odb]
  set status [catch {exec env CHECK_DB=$database openroad -no_init -no_splash -exit signoff/check_floorplan.tcl} output]
  if {$status && [regexp -line "^FAIL $check:.*$" $output line]} {
    incr passed
    puts "case $case: failed as it must ($line)"
  } else {
    incr failed
    puts "case $case: the check did not fail $check"
    puts $output
  }
}
# A row of the pending list over an item that passes must fail the check, as
# a stale row does in sign-off.
set stale [file join $folder stale_pending]
set out [open $stale w]
puts $out "floorplan_macro_placement listed although it passes"
close $out
set status [catch {exec env CHECK_DB=$source CHECK_PENDING=$stale openroad -no_init -no_splash -exit signoff/check_floorplan.tcl} output]
if {$status && [regexp -line {^FAIL macro_placement:.*remove the row.*$} $output line]} {
  incr passed
  puts "case stale_pending: failed as it must ($line)"
} else {
  incr failed
  puts "case stale_pending: the check did not fail macro_placement"
  puts $output
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
