# ORU corner parasitics

# Extraction gives nominal wires. The slow corner takes them at their
# maximum capacitance, 12% over nominal, and the fast corner at their
# minimum, 12% under, as the sign-off timer's max-RC and min-RC corners do;
# with nominal wires at both, the flow's final setup read 0.27 ns better than
# sign-off's on the frozen RTL's layout. Each corner reads a copy of the
# nominal file with its capacitance unit scaled.
proc read_extracted {spef} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set copy "[file rootname $spef]_$corner.spef"
    set in [open $spef]
    set out [open $copy w]
    set scaled 0
    while {!$scaled && [gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+1\s+(\S+)$} $line -> unit]} {
        set line "*C_UNIT $factor $unit"
        set scaled 1
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$scaled} {
      error "$spef has no capacitance unit of 1 to scale"
    }
    read_spef -corner $corner $copy
  }
}
