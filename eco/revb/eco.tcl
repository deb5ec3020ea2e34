# Revision B metal-only fix

source flow/scripts/common.tcl
set ::clock_tree_built 1
read_corners
read_db $::env(ECO_START)
read_constraints

set block [ord::get_db_block]
if {[info exists ::env(ECO_STOP)]} {
  puts "start setup slack: slow [corner_slack slow max]"
  foreach port {0 1 2 3 4 5 6 7} {
    report_checks -path_delay max -scenes slow -to [get_pins "u_matcher.credit_ok_q\\\[$port\\\]\$_DFF_PN0_/D"] -format end
  }
}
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

# Of a signal's nets, the nearest to a cell that can take one more load
# within the kit's fanout limit of 8. Antenna diodes don't count. Where every
# net is full, the cluster's two inverters (or, once they are lent, those of
# the free cluster nearest the cell) make a copy of the nearest one,
# which takes over that net's functional load with the most setup slack and
# gives the new load its place. Scan pins stay, to leave the chains as they
# are.
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

# A net that runs to a block pin, directly or through a buffer, takes no new
# load. Its whole wire would be taken up and routed again, and slice 3's skip
# event, which runs 1.3 mm to scan_out[8], then broke the antenna rule at the
# pin's buffer (Metal4, a ratio of 291 against 200).
proc reaches_pin {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] &&
        [llength [[pin_net $inst X] getBTerms]]} {
      return 1
    }
  }
  return 0
}

proc open_tap {nets inst prefix} {
  set nets [lmap net $nets {expr {[reaches_pin $net] ? [continue] : $net}}]
  if {![llength $nets]} {
    error "every net that [$inst getName] could take runs to a block pin"
  }
  set open [lmap net $nets {expr {[load_count $net] < 8 ? $net : [continue]}}]
  if {[llength $open]} {
    return [nearest_net $open $inst]
  }
  set net [nearest_net $nets $inst]
  set moved {}
  set best -Inf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    if {[[$iterm getMTerm] getName] in {SCD SCE}} continue
    set slack [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$slack > $best} {
      set moved $iterm
      set best $slack
    }
  }
  set low [[ord::get_db_block] findNet ${prefix}_low]
  if {[[[cell ${prefix}_inv_a] findITerm A] getNet] ne $low || [[[cell ${prefix}_inv_b] findITerm A] getNet] ne $low} {
    set prefix [take_clusters [list $inst] 1]
    puts "  $prefix lends its inverters in place of a used cluster"
  }
  set inverted [gate [cell ${prefix}_inv_a] Y ${prefix}_copy_n [list A $net]]
  set copy [gate [cell ${prefix}_inv_b] Y ${prefix}_copy [list A $inverted]]
  connect_pin [$moved getInst] [[$moved getMTerm] getName] $copy
  puts [format "  %s is full: %s/%s (%.3f ns of slack) moves to a copy from %s" [$net getName] \
    [[$moved getInst] getName] [[$moved getMTerm] getName] $best $prefix]
  return $copy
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
# cycle's grant and >= 3 with it. The bits b0 to b5 of credits_next are the
# D inputs of the port's credit counter.
#
# Revision A's last gate on credit_ok is a NAND whose one input is a NAND2
# of the inverted grant g' and b0 (or an A21OI that also takes one of b2 to
# b5), and whose other inputs give credits_next >= 2 from b1 to b5, or an
# A21O with g' and b0 on its AND:
#
#   ok = (g' & b0) | (credits_next >= 2)
#
# The grant has the least slack of these signals, and its path through the
# NAND2 and the last gate stays as it is. The fix moves the b0 input of the
# AND to b1 and gives the last gate's other inputs credits_next >= 3 from one
# spare cluster beside the counter:
#
#   ok = (g' & b1) | (credits_next >= 3)
#
# which is credits_next >= 3 with the grant and b1 | (credits_next >= 3),
# that is credits_next >= 2, without it. Sign-off's equivalence check proves
# the result against the patched RTL.
set ports {}
for {set port 0} {$port < 8} {incr port} {
  set ok_flop [cell "u_matcher.credit_ok_q\\\[$port\\\]\$_DFF_PN0_"]
  set bits {}
  for {set bit 0} {$bit < 6} {incr bit} {
    set index [expr {6 * $port + $bit}]
    lappend bits [pin_net [cell "u_matcher.credits\\\[$index\\\]\$_DFF_PN0_"] D]
  }
  set ok_net [source_net [pin_net $ok_flop D]]
  set old_gate [driver $ok_net]
  foreach net [buffer_tree $ok_net] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[$inst getMaster] getName]] && $inst ne $ok_flop} {
        error "[$ok_net getName] reaches [$inst getName] besides credit_ok_q\[$port\]"
      }
    }
  }

  # the last gate, its grant NAND2 and its other inputs
  # An A21O forms the AND of the grant and b0 itself, on A1 and A2, and takes
  # credits_next >= 2 on B1 uninverted.
  set master [[$old_gate getMaster] getName]
  if {[string match sg13g2_a21o_* $master]} {
    set grant_gate {}
    foreach {data other} {A1 A2 A2 A1} {
      if {[pin_net $old_gate $data] eq [lindex $bits 0] && [pin_net $old_gate $other] ni $bits} {
        set grant_gate [list $old_gate $data]
      }
    }
    if {$grant_gate eq "" || [pin_net $old_gate B1] in $bits} {
      error "credit_ok_q\[$port\]'s last gate [$old_gate getName] is an A21O without the grant and b0 on A1 and A2"
    }
    puts "port $port: credit_ok from [$old_gate getName] ($master), grant and b0 on its AND (b0 on\
      [lindex $grant_gate 1]), credits_next >= 2 on B1"
    dict set ports $port [list $ok_flop $bits $ok_net $old_gate $grant_gate B1 or]
    continue
  }
  if {![regexp {^sg13g2_nand(2|3|3b|4)_} $master]} {
    error "credit_ok_q\[$port\]'s last gate [$old_gate getName] is $master, not a NAND or an A21O"
  }
  set grant_gate {}
  set others {}
  foreach iterm [$old_gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set inst [driver [$iterm getNet]]
    set bit_pin {}
    if {$pin ne "A_N" && $inst ne "" && [string match sg13g2_nand2_* [[$inst getMaster] getName]]} {
      foreach {data other} {A B B A} {
        if {[pin_net $inst $data] eq [lindex $bits 0] && [pin_net $inst $other] ni $bits} {
          set bit_pin $data
        }
      }
    }

    # An A21OI may take the grant and b0 on its AND, with one of b2 to b5 on
    # B1. That bit alone means credits_next >= 4, so it stays in the new rule.
    if {$pin ne "A_N" && $inst ne "" && [string match sg13g2_a21oi_* [[$inst getMaster] getName]] &&
        [pin_net $inst B1] in [lrange $bits 2 5]} {
      foreach {data other} {A1 A2 A2 A1} {
        if {[pin_net $inst $data] eq [lindex $bits 0] && [pin_net $inst $other] ni $bits} {
          set bit_pin $data
        }
      }
    }
    if {$bit_pin ne "" && $grant_gate eq ""} {
      set grant_gate [list $inst $bit_pin]
    } else {
      lappend others $pin
    }
  }
  if {$grant_gate eq ""} {
    error "credit_ok_q\[$port\]'s last gate [$old_gate getName] has no NAND2 or A21OI of b0 and the grant"
  }
  puts "port $port: credit_ok from [$old_gate getName] ($master), grant gate\
    [[lindex $grant_gate 0] getName] (b0 on [lindex $grant_gate 1]), other inputs [join $others {, }]"
  dict set ports $port [list $ok_flop $bits $ok_net $old_gate $grant_gate $others nand]
}

# cluster choice
# A compare's distance is the length of the path through it, from the
# farthest gate of the counter's next state to the cluster and on to the
# last gate. Each port is given its cluster in order of revision A's setup
# slack at the worst counter bit, least first.
proc cell_distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] u v
  return [ord::dbu_to_microns [expr {abs($u - $x) + abs($v - $y)}]]
}

proc output_slack {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    }
  }
}

# Find a cluster for a role within the bound, moving roles that hold one on
# to others where they can (an augmenting path).
proc augment {key bound free owner_var seen_var} {
  upvar $owner_var owner $seen_var seen
  foreach prefix $free {
    if {[dict get $::distance $key $prefix] > $bound || [dict exists $seen $prefix]} continue
    dict set seen $prefix 1
    if {![dict exists $owner $prefix] || [augment [dict get $owner $prefix] $bound $free owner seen]} {
      dict set owner $prefix $key
      return 1
    }
  }
  return 0
}

proc assignable {keys bound free} {
  set owner {}
  foreach key $keys {
    set seen {}
    if {![augment $key $bound $free owner seen]} {
      return 0
    }
  }
  return 1
}

# Take the smallest bound within which every role has a cluster of its own,
# then give the roles in order each its nearest cluster that leaves the later
# roles a complete choice within it.
proc take_roles {keys} {
  set free [lmap cluster $::free_clusters {lindex $cluster 0}]
  set bounds [lsort -real -unique [concat {*}[lmap key $keys {dict values [dict get $::distance $key]}]]]
  set low 0
  set high [expr {[llength $bounds] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[assignable $keys [lindex $bounds $middle] $free]} {
      set high $middle
    } else {
      set low [expr {$middle + 1}]
    }
  }
  set bound [lindex $bounds $low]
  puts [format "  %d roles within %.1f um" [llength $keys] $bound]

  set taken {}
  set later $keys
  foreach key $keys {
    set later [lrange $later 1 end]
    set ranked [lsort -real -index 1 [lmap prefix $free {list $prefix [dict get $::distance $key $prefix]}]]
    foreach entry $ranked {
      lassign $entry prefix farthest
      set rest [lsearch -all -inline -not -exact $free $prefix]
      if {$farthest <= $bound && [assignable $later $bound $rest]} {
        break
      }
    }
    set free $rest
    set ::free_clusters [lsearch -all -inline -not -index 0 $::free_clusters $prefix]
    dict set taken $key $prefix
  }
  return $taken
}

# Rank b2 to b5 of each port by revision A's slack, least first, since the
# NOR2 of the compare below is one stage shorter than its MUX2 and inverter.
set compares {}
set upper_bits {}
foreach port {0 1 2 3 4 5 6 7} {
  lassign [dict get $ports $port] ok_flop bits ok_net old_gate
  set slacks [lmap bit $bits {output_slack [driver $bit]}]
  lappend compares [list $port [tcl::mathfunc::min {*}$slacks]]
  set ranked [lsort -real -index 1 [lmap bit [lrange $bits 2 5] slack [lrange $slacks 2 5] {list $bit $slack}]]
  dict set upper_bits $port [lmap entry $ranked {lindex $entry 0}]
}
set compares [lsort -real -index 1 $compares]
puts "compares by slack: [join [lmap role $compares {format {%d %.2f} {*}$role}] {, }]"
set compares [lmap role $compares {lindex $role 0}]

set distance {}
foreach port $compares {
  lassign [dict get $ports $port] ok_flop bits ok_net old_gate
  foreach cluster $free_clusters {
    set prefix [lindex $cluster 0]
    set spare [cell ${prefix}_nand2]
    set farthest [tcl::mathfunc::max {*}[lmap bit $bits {cell_distance $spare [driver $bit]}]]
    dict set distance $port $prefix [expr {$farthest + [cell_distance $spare $old_gate]}]
  }
}
set clusters [take_roles $compares]

foreach port {0 1 2 3 4 5 6 7} {
  lassign [dict get $ports $port] ok_flop bits ok_net old_gate grant_gate others form
  set compare [dict get $clusters $port]
  set gates [lmap bit $bits {cell_distance [cell ${compare}_nand2] [driver $bit]}]
  puts [format "  port %d compare %s: %.1f um from the farthest counter gate (%.1f um in all), %.1f um from %s" \
    $port $compare [tcl::mathfunc::max {*}$gates] [tcl::mathop::+ {*}$gates] \
    [cell_distance [cell ${compare}_nand2] $old_gate] [$old_gate getName]]
  lassign $bits bit0 bit1
  set prefix revb_credit_$port

  # credits_next >= 3 = b2 | b3 | b4 | b5 | (b1 & b0). The two latest of b2
  # to b5 take the NOR2 and the other two the MUX2, whose A1 stays on the
  # tie-high cell, so that it gives their OR.
  lassign [dict get $upper_bits $port] late_a late_b early_a early_b
  set none_late [gate [cell ${compare}_nor2] Y ${prefix}_none_late [list A $late_a B $late_b]]
  set any_early [gate [cell ${compare}_mux2] X ${prefix}_any_early [list A0 $early_a S $early_b]]
  set none_early [gate [cell ${compare}_inv_a] Y ${prefix}_none_early [list A $any_early]]
  set at_least_4 [gate [cell ${compare}_nand2] Y ${prefix}_at_least_4 [list A $none_late B $none_early]]
  set at_least_3 [gate [cell ${compare}_a21o] X ${prefix}_at_least_3 [list A1 $bit1 A2 $bit0 B1 $at_least_4]]

  # The grant gate takes b1 in place of b0.
  lassign $grant_gate grant_nand bit_pin
  connect_pin $grant_nand $bit_pin $bit1

  # The last gate's first other input takes credits_next >= 3, inverted on
  # a plain NAND input; the rest take the cluster's tie cells, so that they
  # drop out of the NAND.
  set first [lindex $others 0]
  if {$first eq "A_N" || $form eq "or"} {
    set ge3 $at_least_3
  } else {
    set ge3 [gate [cell ${compare}_inv_b] Y ${prefix}_below_3 [list A $at_least_3]]
  }
  connect_pin $old_gate $first $ge3
  foreach pin [lrange $others 1 end] {
    connect_pin $old_gate $pin [$block findNet ${compare}_[expr {$pin eq "A_N" ? "low" : "high"}]]
  }
}

# skipped-sequence flag
# STATUS.SKIP_SEEN is set by any slice's skip event and cleared by a STATUS
# write with bit 3 set, in the form of the integrity bit beside it. The
# integrity bit's next state supplies the inverted STATUS write strobe, and
# that strobe's gates give the address decode and the EXECUTE state decode.
# Synthesis keeps the register unit's state in its RTL encoding (IDLE 00,
# EXECUTE 01, CALENDAR 10), so EXECUTE is state[0] and not state[1].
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

# The signal before an inverter, or nothing
proc inverted_net {net} {
  set inst [source_cell $net]
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    return {}
  }
  return [source_net [pin_net $inst A]]
}

# Whether a net is the inverted write enable in EXECUTE, either a
# NAND3(host_write, state[0], not state[1]) or an inverter of
# NOR2(not host_write, not NOR2(state[1], not state[0])).
proc write_enable_n {net host_write state_low state_high} {
  set gate [source_cell $net]
  set master [[$gate getMaster] getName]
  if {[string match sg13g2_nand3_* $master]} {
    set inputs [lmap input {A B C} {source_net [pin_net $gate $input]}]
    set inverted [lmap input $inputs {
      set before [inverted_net $input]
      if {$before eq ""} continue
      set before
    }]
    return [expr {$host_write in $inputs && $state_low in $inputs && $inverted eq [list $state_high]}]
  }
  if {![string match sg13g2_inv_* $master]} {
    return 0
  }
  set nor [source_cell [pin_net $gate A]]
  if {![string match sg13g2_nor2_* [[$nor getMaster] getName]]} {
    return 0
  }
  set inputs [lmap input {A B} {inverted_net [pin_net $nor $input]}]
  if {[lsearch -exact $inputs $host_write] < 0} {
    return 0
  }
  set state_n [lindex [lsearch -all -inline -not -exact $inputs $host_write] 0]
  if {$state_n eq ""} {
    return 0
  }
  set state_nor [source_cell $state_n]
  if {![string match sg13g2_nor2_* [[$state_nor getMaster] getName]]} {
    return 0
  }
  set state_inputs [lmap input {A B} {source_net [pin_net $state_nor $input]}]
  set state_inverted [lmap input {A B} {inverted_net [pin_net $state_nor $input]}]
  return [expr {$state_high in $state_inputs && $state_low in $state_inverted}]
}

# Of the strobe NAND's inputs, the one from a NOR with the buffered inverted
# write enable in EXECUTE is the write enable with misc_hit, and the other is
# the word decode.
set host_write [pin_net [cell "u_regs.host_write\$_DFFE_PP_"] Q]
set state_low [pin_net [cell "u_regs.state\\\[0\\\]\$_DFFE_PN0P_"] Q]
set state_high [pin_net [cell "u_regs.state\\\[1\\\]\$_DFFE_PN0P_"] Q]
set word_two {}
set misc_n {}
set execute {}
foreach pin {A B} {
  set net [pin_net $strobe_gate $pin]
  set inst [driver $net]
  set found 0
  if {[string match sg13g2_nor2_* [[$inst getMaster] getName]]} {
    foreach {enable_pin other_pin} {A B B A} {
      if {[write_enable_n [pin_net $inst $enable_pin] $host_write $state_low $state_high]} {
        set execute $state_low
        set misc_n [pin_net $inst $other_pin]
        set found 1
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
puts "write strobe [$write_strobe_n getName], word decode [$word_two getName],\
  misc_hit inverted [$misc_n getName], EXECUTE from [$state_low getName] and not [$state_high getName]"

set events {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend events [pin_net [cell "u_slice$bank.ev_skip\$_DFF_PN0_"] Q]
}
set data_flop [cell "u_regs.host_wdata\\\[3\\\]\$_DFFE_PP_"]
set data_bit [pin_net $data_flop Q]
set data_next [pin_net $data_flop D]

# The second cluster's A21O joins the command word's own next state, which
# has the least slack of these nets, so that cluster is the one nearest the
# word's register and its next-state gate. The first cluster holds the flag
# and takes the write strobe, which arrives late, so it is the one nearest
# the strobe's gate and the integrity bit that the strobe also clears. The
# third decodes a STATUS read between the two.
set second [take_clusters [list $data_flop [driver $data_next]] 1]
set first [take_clusters [list $integrity_flop $strobe_gate] 1]
set third [take_clusters [list $integrity_flop $data_flop] 1]
set flag_flop [cell ${first}_flop]
set flag [pin_net $flag_flop Q]
puts "SKIP_SEEN in [$flag_flop getName]"

# Each pair of skip events meets in a NOR2 beside the logic that already
# counts them, so that the events' flops drive no long new wire.
set pairs {}
foreach {low high} {0 1 2 3} {
  set trees [list [buffer_tree [lindex $events $low]] [buffer_tree [lindex $events $high]]]
  set loads {}
  foreach net [concat {*}$trees] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
  }
  set cluster [take_clusters $loads 1]
  set nor [cell ${cluster}_nor2]
  set taps [lmap tree $trees {open_tap $tree $nor $cluster}]
  lappend pairs [gate $nor Y revb_skip_none_${low}_$high [list A [lindex $taps 0] B [lindex $taps 1]]]
}
set skip [gate [cell ${first}_nand2] Y revb_skip_any [list A [lindex $pairs 0] B [lindex $pairs 1]]]

# The flag is kept unless a STATUS write carries bit 3: the first cluster's
# MUX2, with A0 on its tie-high cell, gives bit 3 ? write_strobe_n : 1, so
# that the late strobe passes one gate beside the flag. The command word's
# bit, a register output, is taken from the net of its buffer tree nearest
# the MUX2; a direct wire from the register, some 800 um long, broke the antenna
# rule after three rounds of repair.
set data_tap [open_tap [buffer_tree $data_bit] [cell ${first}_mux2] $first]
puts "command word bit 3 taken from [$data_tap getName]"
set strobe_tap [open_tap [buffer_tree $write_strobe_n] [cell ${first}_mux2] $first]
set keep [gate [cell ${first}_mux2] X revb_skip_keep [list S $data_tap A1 $strobe_tap]]
set flag_next [gate [cell ${first}_a21o] X revb_skip_next [list A1 $flag A2 $keep B1 $skip]]
connect_pin $flag_flop D $flag_next

# Read the flag at bit 3 of the command word, which takes the read data in
# EXECUTE unless a new request loads the write data, as the RTL's priority
# has it. Only a STATUS access selects the flag. The request load is the
# input paired with hrdata[3] in the NAND2 or A22OI that takes it into the
# command word; synthesis has given both forms, behind a last NAND or, with
# the units mapped one by one, an O21AI.
set data_gate [driver $data_next]
if {![string match sg13g2_nand* [[$data_gate getMaster] getName]]} {
  expect_master $data_gate sg13g2_o21ai_*
}
set write_data [cell "u_ahb.hrdata\\\[3\\\]\$_DFFE_PP_"]
set request_load {}
foreach iterm [$data_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [source_cell [$iterm getNet]]
  switch -glob [[$inst getMaster] getName] {
    sg13g2_nand2_* {set pairs {A B B A}}
    sg13g2_a22oi_* {set pairs {A1 A2 A2 A1 B1 B2 B2 B1}}
    default continue
  }
  foreach {data_pin load_pin} $pairs {
    if {[source_cell [pin_net $inst $data_pin]] eq $write_data} {
      set request_load [source_net [pin_net $inst $load_pin]]
      set host_pin [[$iterm getMTerm] getName]
      set host_net [$iterm getNet]
    }
  }
}
if {$request_load eq ""} {
  error "no request load beside hrdata[3] in the command word's next state"
}

# The second cluster's NOR2 takes the load and state[1], and so gives
# "no request load and not state[1]". Every net of either tree can be full,
# so the second cluster's inverters make a copy where one is needed.
set request_load [open_tap [buffer_tree $request_load] [cell ${second}_nor2] $second]
puts "request load [$request_load getName]"
set state_high [open_tap [buffer_tree $state_high] [cell ${second}_nor2] $second]
set idle_load_n [gate [cell ${second}_nor2] Y revb_request_load_n [list A $request_load B $state_high]]

# Take the decode nets from their trees, where a net may already be full.
set execute [open_tap [buffer_tree $execute] [cell ${third}_nand2] $third]
set word_two [open_tap [buffer_tree $word_two] [cell ${third}_nand2] $third]
set misc_n [open_tap [buffer_tree $misc_n] [cell ${third}_nor2] $third]
set execute_word_n [gate [cell ${third}_nand2] Y revb_status_execute_n [list A $execute B $word_two]]
set status_execute [gate [cell ${third}_nor2] Y revb_status_execute [list A $execute_word_n B $misc_n]]

# The A21O's B1 moves to the cluster's tie-low cell, which makes it an AND:
# a STATUS read in EXECUTE (state[0] and not state[1]) with no request load.
set status_read [gate [cell ${third}_a21o] X revb_status_read \
  [list A1 $status_execute A2 $idle_load_n B1 [$block findNet ${third}_low]]]
# The flag joins the command word's next state at the data gate's input from
# the host data, which has slack to spare, and not behind the gate, where the
# late read data would pass one more cell (0.3 ns). ORing the flag into a
# NAND's output is ANDing its inverse into one input, and an O21AI's B1 serves
# as one.
if {[string match sg13g2_nand* [[$data_gate getMaster] getName]] || $host_pin eq "B1"} {
  set flag_n [gate [cell ${second}_nand2] Y revb_status_flag_n [list A $status_read B $flag]]
  set host_gated [gate [cell ${second}_a21o] X revb_status_host_3 \
    [list A1 $host_net A2 $flag_n B1 [$block findNet ${second}_low]]]
  connect_pin $data_gate $host_pin $host_gated
  puts "flag joins [$data_gate getName]/$host_pin"
} else {
  set data_with_flag [gate [cell ${second}_a21o] X revb_status_data_3 [list A1 $status_read A2 $flag B1 $data_next]]
  connect_pin $data_flop D $data_with_flag
  puts "flag joins behind [$data_gate getName]"
}

# route the changed nets
set destroyed 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {[load_count $net] > 8} {
    error "$name has [load_count $net] loads, over the fanout limit of 8"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "[dict size $touched] nets changed, $destroyed wires taken up"

# Revision A's setup margin at the slow corner is 6.6 ps. A first routing of
# this fix ran the SKIP_SEEN flag's 800 um net beside a calendar net, whose
# 8.4 fF of new coupling cost 10 ps on its path (-0.003 ns). Changed nets that
# span over 200 um therefore keep three times the layers' spacing.
create_ndr -name revb_spaced -spacing {*3} -width {*1}
set spaced {}
dict for {name unused} $touched {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} continue
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span > 200.0} {
    $net setNonDefaultRule [$block findNonDefaultRule revb_spaced]
    lappend spaced [format "%s (%.0f um)" $name $span]
  }
}
puts "[llength $spaced] nets spaced: [join $spaced {, }]"
global_route -end_incremental

# Stop here for a trial: time the fix on the global routes.
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route"} {
  estimate_parasitics -placement
  puts "trial setup slack: slow [corner_slack slow max], fast [corner_slack fast max]"
  puts "trial hold slack: slow [corner_slack slow min], fast [corner_slack fast min]"
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
  report_checks -path_delay max -scenes slow -group_path_count 4 -endpoint_path_count 1 -fields {cap slew fanout}
  foreach port {0 1 2 3 4 5 6 7} {
    report_checks -path_delay max -scenes slow -to [get_pins "u_matcher.credit_ok_q\\\[$port\\\]\$_DFF_PN0_/D"] -format end
  }
  exit
}

# route the new wires
set_routing_layers -signal Metal1-Metal5
detailed_route -verbose 1 -output_drc [file join $reports eco_drc.rpt]
set file [open [file join $reports eco_drc.rpt]]
puts "eco violations: [regexp -all -line {^\s*violation type:} [read $file]]"
close $file

# antennas
# A diode would be a new cell, and jumpers put into the incremental global
# routes broke three nets' connectivity in the detailed router (DRT-0206).
# A net that breaks the rule takes instead free inputs of spare gates, whose
# gate area lowers the ratio, and is routed again: at a violating pin of a
# spare, a free input of that cluster, and at any other pin, the inverters of
# the free cluster nearest it. The donors' outputs stay open. Antennas left
# after three rounds stop the fix.
proc antenna_nets {report} {
  set file [open $report]
  set found {}
  set net {}
  set pin {}
  foreach line [split [read $file] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net $name
      set pin {}
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line] && $net ne "" && [list $net $pin] ni $found} {
      lappend found [list $net $pin]
    }
  }
  close $file
  return $found
}

# The ratio is that of the wire which reaches the violating pin's gate before
# it reaches the driver, so gate area added at another end of the net does
# not lower it. A violating pin of a cell that is not a spare takes the two
# inverters of the free cluster nearest it, within the fanout limit of 8.
proc add_near_donor {net inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance Inf
  foreach cluster $::free_clusters {
    lassign $cluster prefix u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $prefix
    }
  }
  if {$best eq ""} {
    return 0
  }
  set added {}
  foreach role {inv_a inv_b} {
    if {[load_count $net] >= 8} break
    set donor [[ord::get_db_block] findInst ${best}_$role]
    connect_pin $donor A $net
    lappend added [$donor getName]/A
  }
  if {![llength $added]} {
    return 0
  }
  set ::free_clusters [lsearch -all -inline -not -index 0 $::free_clusters $best]
  puts [format "  %s takes %s, %.1f um from %s" [$net getName] [join $added " and "] \
    [ord::dbu_to_microns $best_distance] [$inst getName]]
  return 1
}

# A net with no spare gate on it takes the second inverter of the free cluster
# nearest its farthest load, whose gate area lowers the ratio there.
proc add_far_donor {net} {
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {![llength $loads] || [llength $loads] >= 8} {
    return 0
  }
  lassign [[driver $net] getLocation] x y
  set far ""
  set far_distance -1
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$distance > $far_distance} {
      set far_distance $distance
      set far [$iterm getInst]
    }
  }
  lassign [$far getLocation] x y
  set best ""
  set best_distance Inf
  foreach cluster $::free_clusters {
    lassign $cluster prefix u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $prefix
    }
  }
  if {$best eq ""} {
    return 0
  }
  set donor [[ord::get_db_block] findInst ${best}_inv_b]
  connect_pin $donor A $net
  set ::free_clusters [lsearch -all -inline -not -index 0 $::free_clusters $best]
  puts [format "  %s takes %s/A, %.1f um from %s" [$net getName] [$donor getName] \
    [ord::dbu_to_microns $best_distance] [$far getName]]
  return 1
}

proc add_donor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^(spare_\d+)_} [[$iterm getInst] getName] -> prefix]} continue
    set low [[ord::get_db_block] findNet ${prefix}_low]
    foreach {role pin} {inv_b A inv_a A nor2 A nor2 B nand2 A nand2 B} {
      set donor [[ord::get_db_block] findInst ${prefix}_$role]
      if {[[$donor findITerm $pin] getNet] eq $low} {
        connect_pin $donor $pin $net
        puts "  [$net getName] takes [$donor getName]/$pin"
        return 1
      }
    }
  }
  return 0
}

for {set round 1} {$round <= 3} {incr round} {
  set report [file join $reports eco_antennas_$round.rpt]
  check_antennas -report_file $report
  set violations [antenna_nets $report]
  set nets [lsort -unique [lmap violation $violations {lindex $violation 0}]]
  puts "antenna round $round: [llength $nets] nets break the rule at [llength $violations] pins"
  if {![llength $nets]} break
  if {$round == 3} {
    error "antennas left after three rounds: $violations"
  }
  global_route -start_incremental
  set ::touched {}
  foreach violation $violations {
    lassign $violation name pin
    set net [$block findNet $name]
    set inst [$block findInst [lindex [split $pin /] 0]]
    if {$inst ne "NULL" && ![regexp {^spare_\d+_} [$inst getName]]} {
      if {![add_near_donor $net $inst]} {
        puts "  $name has no free cluster or fanout left near $pin"
      }
    } elseif {![add_donor $net] && ![add_far_donor $net]} {
      puts "  $name has no spare gate at its far end"
    }
  }

  # The donor's tie net loses a pin, so its wires go too.
  dict for {name unused} $::touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -verbose 1 -output_drc [file join $reports eco_drc_$round.rpt]
}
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
