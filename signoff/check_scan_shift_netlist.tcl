# Scan netlist and chain lengths

set database $::env(CHECK_DB)
set folder $::env(CHECK_WORK)
puts "reading $database"
read_db $database
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Follow a clock pin back through buffers, inverters and clock gates to its
# port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set input [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    if {[$cell findITerm $input] eq "NULL"} break
    set net [[$cell findITerm $input] getNet]
  }
  return none
}

# count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# Walk each chain back from scan_out to the scan_in port that feeds it. Repair
# may have put buffers, delay cells or inverters on the shift path, so those
# are passed and their inversions counted.
set lengths [open [file join $folder chains.txt] w]
set chained 0
set problems 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm scan_out\[$chain\]]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set inverted 0
  set source none
  set clocks {}
  while {$net ne "NULL"} {
    set start [lmap port [$net getBTerms] {
      if {[$port getIoType] ne "INPUT"} continue
      $port getName
    }]
    if {[llength $start]} {
      set source [lindex $start 0]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set source "undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match sg13g2_sdf* $master]} {
      incr length
      if {$pin eq "Q_N"} {
        set inverted [expr {!$inverted}]
      }
      lappend clocks [clock_port $inst]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      set source "$master [$inst getName]"
      break
    }
    if {$length > $scan_flops} {
      set source "a loop"
      break
    }
  }
  incr chained $length
  set clocks [lsort -unique $clocks]
  set clock [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : [join $clocks +]}]
  puts [format "chain %2d: %4d flops on %s from %s%s" $chain $length $clock $source \
    [expr {$inverted ? ", inverted" : ""}]]
  if {$source ne "scan_in\[$chain\]" || $clock ni {core_clk hclk}} {
    incr problems
  }
  puts $lengths "$chain $length $inverted [expr {$clock eq "hclk"}]"
}
close $lengths
puts "$chained of $scan_flops scan flops lie on a chain"
if {$chained != $scan_flops} {
  incr problems
}

# Drop the physical cells, which have no function, and write the netlist.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match sg13g2_decap_* [$master getName]]
      || [string match sg13g2_antenna* [$master getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Verilator refuses a net named as an instance, as the spare ties are.
set renamed 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] || [$block findInst [$net getName]] eq "NULL"} continue
  $net rename [$net getName]_net
  incr renamed
}
puts "renamed $renamed nets that share an instance name"
write_verilog [file join $folder oru.v]
puts "wrote [file join $folder oru.v]"

# Structural problems are reported, and the simulation judges the chains.
puts "trace problems: $problems"
