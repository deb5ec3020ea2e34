# ORU supply feed points

source flow/scripts/common.tcl
read_db [file join $build_dir 2_4_pdn.odb]

# The chip feeds the block from horizontal TopMetal2 straps, one VDD and VSS
# pair every 100 um with VSS 50 um above VDD, through vias wherever they
# cross the block's upright TopMetal1 straps. Static drop is judged from
# those crossings.
set pitch 100.0
set first_vdd 25.0
set block [ord::get_db_block]
set core [$block getCoreArea]
set bottom [ord::dbu_to_microns [$core yMin]]
set top [ord::dbu_to_microns [$core yMax]]

set output [open signoff/oru_power.toml w]
puts $output "# Supply feed points for static drop, written by flow/scripts/power_sources.tcl"
puts $output "\[power\]"
foreach net {VDD VSS} offset [list $first_vdd [expr {$first_vdd + $pitch / 2}]] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
      set x [expr {([ord::dbu_to_microns [$wire xMin]] + [ord::dbu_to_microns [$wire xMax]]) / 2}]
      lappend straps [format %.2f $x]
    }
  }
  set straps [lsort -real -unique $straps]
  set points {}
  foreach x $straps {
    for {set y [expr {$bottom + $offset}]} {$y < $top} {set y [expr {$y + $pitch}]} {
      lappend points [format {["TopMetal1", %s, %.2f]} $x $y]
    }
  }
  puts "$net: [llength $straps] TopMetal1 straps, [llength $points] feed points"
  puts $output "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $output
