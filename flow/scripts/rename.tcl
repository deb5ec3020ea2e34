# ORU name repair on an existing final database

# Bring a final database written before the fixes in spares.tcl and cts.tcl to
# the names those scripts now give, so that no net shares its name with an
# instance. Geometry and connectivity are left as they are.
read_db $::env(RENAME_DB)
set block [ord::get_db_block]
set renamed 0

# spare tie nets
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^(spare_\d+)_tie_(lo|hi)$} $name -> prefix level]} {
    $net rename ${prefix}_[expr {$level eq "lo" ? "low" : "high"}]
    incr renamed
  }
}

# clock split buffers
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {_split_\d+$} $name] && [$block findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
    incr renamed
  }
}
puts "renamed $renamed objects"

write_db $::env(RENAME_DB)
write_def [file rootname $::env(RENAME_DB)].def
write_verilog [file rootname $::env(RENAME_DB)].v
