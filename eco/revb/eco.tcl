# Revision B metal-only fix

source flow/scripts/common.tcl
set ::clock_tree_built 1
read_corners
read_db $::env(ECO_START)
read_constraints

set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

# netlist queries
proc cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

# Step back over repair buffers to the cell that makes the signal.
proc source_cell {net} {
  while 1 {
    set inst [driver $net]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [pin_net $inst A]
  }
}

proc source_net {net} {
  while 1 {
    set inst [driver $net]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [pin_net $inst A]
  }
}

# A signal's net and the nets of the buffers that repair put on it
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [pin_net $inst X]
      }
    }
  }
  return $nets
}

# Of a buffer tree's nets, take the one with a pin nearest the cell.
proc nearest_net {nets inst} {
  lassign [$inst getLocation] x y
  set best {}
  set best_distance Inf
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] u v
      set distance [expr {abs($u - $x) + abs($v - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "[$inst getName] is $master, not $pattern"
  }
}

# spare clusters
# A cluster is free until the fix takes it; it is found by its NAND2.
set free_clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_nand2$} [$inst getName] -> prefix]} {
    lassign [$inst getLocation] x y
    lappend free_clusters [list $prefix $x $y]
  }
}
puts "[llength $free_clusters] spare clusters"

# Clusters are ranked by their summed distance to the cells that they join.
proc take_clusters {insts count} {
  set ranked [lsort -real -index 0 [lmap cluster $::free_clusters {
    lassign $cluster prefix u v
    set distance 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set distance [expr {$distance + abs($u - $x) + abs($v - $y)}]
    }
    list $distance $prefix
  }]]
  set taken {}
  foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
    lassign $entry distance prefix
    lappend taken $prefix
    set ::free_clusters [lsearch -all -inline -not -index 0 $::free_clusters $prefix]
    puts [format "  %s at %.1f um from %s" $prefix [ord::dbu_to_microns $distance] \
      [join [lmap inst $insts {$inst getName}] " and "]]
  }
  return $taken
}

# connections
# Every net whose pins change is noted, so that its wires can be taken up.
set touched {}

# Spare gates are dont_touch, to keep repair off them, so each is freed for
# its change and held again after it.
proc connect_pin {inst pin net} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  $inst setDoNotTouch $held
}

# A net left with its driver alone is taken off that driver, whose output
# then stays open like a spare's.
proc drop_if_unloaded {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict unset ::touched [$net getName]
  puts "  [$net getName] removed"
  odb::dbNet_destroy $net
}

proc gate {inst output name inputs} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  connect_pin $inst $output $net
  dict set ::touched $name 1
  foreach {pin input} $inputs {
    connect_pin $inst $pin $input
  }
  return $net
}

# Take the fill out for routing, as the fill stage put it in after routing;
# the router saw some 14,000 violations against it in a first trial. Its
# cells and places are noted, to be put back unchanged.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
puts "[llength $fill] fill cells taken out"
remove_fillers

global_route -start_incremental

# credit rule
# Each port's credit_ok register takes credits_next >= 2 without this
# cycle's grant and >= 3 with it. The bits of credits_next are the D inputs
# of the port's credit counter, and the grant is the D input of the
# register that feeds the port's rel_valid.
set ports {}
for {set port 0} {$port < 8} {incr port} {
  set ok_flop [cell "u_matcher.credit_ok_q\\\[$port\\\]\$_DFF_PN0_"]
  set bits {}
  for {set bit 0} {$bit < 6} {incr bit} {
    set index [expr {6 * $port + $bit}]
    lappend bits [pin_net [cell "u_matcher.credits\\\[$index\\\]\$_DFF_PN0_"] D]
  }
  set valid_flop [source_cell [pin_net [cell "u_release.rel_valid\\\[$port\\\]\$_DFF_PN0_"] D]]
  expect_master $valid_flop sg13g2_sdfrbpq_*
  set grant [source_net [pin_net $valid_flop D]]
  set grant_gate [driver $grant]
  puts "port $port: grant [$grant getName] from [$grant_gate getName] to [$valid_flop getName]"
  dict set ports $port [list $ok_flop $bits $grant $grant_gate]
}

# The grant arrives late, so the MUX2 that it selects takes, for each port
# in turn, the free cluster nearest the grant's gate and the credit_ok
# register, and is joined to the nearest net of the grant's buffer tree.
# The comparison takes a second cluster.
dict for {port entry} $ports {
  lassign $entry ok_flop bits grant grant_gate
  dict lappend ports $port [take_clusters [list $ok_flop $grant_gate] 1]
}
dict for {port entry} $ports {
  lassign $entry ok_flop bits grant grant_gate near
  dict lappend ports $port [take_clusters [list $ok_flop] 1]
}

dict for {port entry} $ports {
  lassign $entry ok_flop bits grant grant_gate near far
  lassign $bits bit0 bit1 bit2 bit3 bit4 bit5
  set grant [nearest_net [buffer_tree $grant] [cell ${near}_mux2]]
  set prefix revb_credit_$port
  set low_pair [gate [cell ${far}_nor2] Y ${prefix}_none_2_3 [list A $bit2 B $bit3]]
  set high_pair [gate [cell ${near}_nor2] Y ${prefix}_none_4_5 [list A $bit4 B $bit5]]
  set above_3 [gate [cell ${far}_nand2] Y ${prefix}_at_least_4 [list A $low_pair B $high_pair]]
  set at_least_3 [gate [cell ${far}_a21o] X ${prefix}_at_least_3 [list A1 $bit1 A2 $bit0 B1 $above_3]]

  # The MUX2's A1 stays on its tie-high cell, which makes it an OR.
  set at_least_2 [gate [cell ${far}_mux2] X ${prefix}_at_least_2 [list A0 $above_3 S $bit1]]
  set next [gate [cell ${near}_mux2] X ${prefix}_next [list A0 $at_least_2 A1 $at_least_3 S $grant]]
  set old_next [pin_net $ok_flop D]
  connect_pin $ok_flop D $next
  drop_if_unloaded $old_next
}

# skipped-sequence flag
# STATUS.SKIP_SEEN is set by any slice's skip event and cleared by a STATUS
# write with bit 3 set, in the form of the integrity bit beside it. The
# integrity bit's next state supplies the inverted STATUS write strobe, and
# that strobe's gates give the address decode and the EXECUTE state bit.
set integrity_flop [cell "u_regs.integrity\$_DFF_PN0_"]
set integrity_next [driver [pin_net $integrity_flop D]]
expect_master $integrity_next sg13g2_nand2_*
set hold_gate {}
foreach pin {A B} {
  set candidate [driver [pin_net $integrity_next $pin]]
  if {[string match sg13g2_o21ai_* [[$candidate getMaster] getName]]} {
    set hold_gate $candidate
  }
}
if {$hold_gate eq ""} {
  error "no O21AI in the integrity bit's next state"
}
set write_strobe_n [pin_net $hold_gate A2]
set strobe_gate [driver $write_strobe_n]
expect_master $strobe_gate sg13g2_nand2_*

# Of the strobe NAND's inputs, the one from a NOR with a buffered
# NAND(host_write, state) is the write enable with misc_hit, and the other is
# the word decode.
set host_write [pin_net [cell "u_regs.host_write\$_DFFE_PP_"] Q]
set word_two {}
set misc_n {}
set execute {}
foreach pin {A B} {
  set net [pin_net $strobe_gate $pin]
  set inst [driver $net]
  set found 0
  if {[string match sg13g2_nor2_* [[$inst getMaster] getName]]} {
    foreach {enable_pin other_pin} {A B B A} {
      set enable_gate [source_cell [pin_net $inst $enable_pin]]
      if {![string match sg13g2_nand2_* [[$enable_gate getMaster] getName]]} continue
      foreach {write_pin state_pin} {A B B A} {
        if {[pin_net $enable_gate $write_pin] eq $host_write} {
          set execute [pin_net $enable_gate $state_pin]
          set misc_n [pin_net $inst $other_pin]
          set found 1
        }
      }
    }
  }
  if {!$found} {
    set word_two $net
  }
}
if {$word_two eq "" || $misc_n eq "" || $execute eq ""} {
  error "the STATUS write strobe's gates are not as expected"
}
expect_master [driver $execute] sg13g2_sdfrbpq_*
puts "write strobe [$write_strobe_n getName], word decode [$word_two getName],\
  misc_hit inverted [$misc_n getName], EXECUTE [$execute getName]"

set events {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend events [pin_net [cell "u_slice$bank.ev_skip\$_DFF_PN0_"] Q]
}
lassign $events event0 event1 event2 event3
set data_flop [cell "u_regs.host_wdata\\\[3\\\]\$_DFFE_PP_"]
set data_bit [pin_net $data_flop Q]
set data_next [pin_net $data_flop D]

lassign [take_clusters [list $integrity_flop $data_flop] 3] first second third
set flag_flop [cell ${first}_flop]
set flag [pin_net $flag_flop Q]
puts "SKIP_SEEN in [$flag_flop getName]"
set low_pair [gate [cell ${first}_nor2] Y revb_skip_none_0_1 [list A $event0 B $event1]]
set high_pair [gate [cell ${second}_nor2] Y revb_skip_none_2_3 [list A $event2 B $event3]]
set skip [gate [cell ${first}_nand2] Y revb_skip_any [list A $low_pair B $high_pair]]
set write_strobe [gate [cell ${first}_inv_a] Y revb_status_write [list A $write_strobe_n]]
set keep [gate [cell ${second}_nand2] Y revb_skip_keep [list A $write_strobe B $data_bit]]
set flag_next [gate [cell ${first}_a21o] X revb_skip_next [list A1 $flag A2 $keep B1 $skip]]
connect_pin $flag_flop D $flag_next

# Read the flag at bit 3 of the command word, which takes the read data in
# EXECUTE unless a new request loads the write data, as the RTL's priority
# has it. Only a STATUS access selects the flag. The request load is the
# other input of the NAND2 that takes hrdata[3] into the command word.
set data_gate [driver $data_next]
expect_master $data_gate sg13g2_nand3_*
set write_data [cell "u_ahb.hrdata\\\[3\\\]\$_DFFE_PN0P_"]
set request_load {}
foreach pin {A B C} {
  set inst [driver [pin_net $data_gate $pin]]
  if {![string match sg13g2_nand2_* [[$inst getMaster] getName]]} continue
  foreach {data_pin load_pin} {A B B A} {
    if {[source_cell [pin_net $inst $data_pin]] eq $write_data} {
      set request_load [source_net [pin_net $inst $load_pin]]
    }
  }
}
if {$request_load eq ""} {
  error "no request load beside hrdata[3] in the command word's next state"
}
puts "request load [$request_load getName]"

set execute_word_n [gate [cell ${third}_nand2] Y revb_status_execute_n [list A $execute B $word_two]]
set status_execute [gate [cell ${third}_nor2] Y revb_status_execute [list A $execute_word_n B $misc_n]]
set request_load_n [gate [cell ${third}_inv_a] Y revb_request_load_n [list A $request_load]]

# The A21O's B1 moves to the cluster's tie-low cell, which makes it an AND.
set status_read [gate [cell ${third}_a21o] X revb_status_read \
  [list A1 $status_execute A2 $request_load_n B1 [$block findNet ${third}_low]]]
set data_with_flag [gate [cell ${second}_a21o] X revb_status_data_3 [list A1 $status_read A2 $flag B1 $data_next]]
connect_pin $data_flop D $data_with_flag

# route the changed nets
set destroyed 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "[dict size $touched] nets changed, $destroyed wires taken up"
global_route -end_incremental

# Antennas are not repaired here. A diode would be a new cell, and jumpers
# put into the incremental global routes broke three nets' connectivity in
# the detailed router (DRT-0206). The routed wires are checked below, and
# what breaks the rule is reported.
set_routing_layers -signal Metal1-Metal5
detailed_route -verbose 1 -output_drc [file join $reports eco_drc.rpt]
check_antennas -report_file [file join $reports eco_antennas.rpt]
set file [open [file join $reports eco_drc.rpt]]
puts "eco violations: [regexp -all -line {^\s*violation type:} [read $file]]"
close $file
if {![design_is_routed]} {
  error "some nets are not routed"
}

# put the fill back, and check that it is the same
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set refill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend refill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
if {[lsort $refill] ne [lsort $fill]} {
  error "the fill differs from revision A's: [llength $refill] cells against [llength $fill]"
}
puts "[llength $refill] fill cells back in revision A's places"

save_stage 6_1_fill
