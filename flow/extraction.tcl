# EXTRACTION
# The database keeps the wire estimate's cut resistances, a tenth of the
# technology LEF's, so the LEF's values are set again before each extraction.
proc set_cut_resistances {} {
  global cut_resistances
  set tech [ord::get_db_tech]
  dict for {layer resistance} $cut_resistances {
    [$tech findLayer $layer] setResistance $resistance
  }
}

# A copy of a SPEF file whose unit line scales every ground and coupling
# capacitance by factor, with the resistances left nominal. The router has no
# adjust_rc, and sign-off scales its own extraction the same way.
proc scale_spef {source target factor} {
  set reader [open $source r]
  set writer [open $target w]
  fconfigure $reader -translation binary
  fconfigure $writer -translation binary
  set scaled 0
  while {[gets $reader line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      if {$line ne "*C_UNIT 1 PF"} { error "unexpected capacitance unit in $source: $line" }
      puts $writer "*C_UNIT $factor PF"
      set scaled 1
      break
    }
    puts $writer $line
  }
  if {!$scaled} { error "no capacitance unit in $source" }
  fcopy $reader $writer
  close $reader
  close $writer
}

# A nominal SPEF read at each timing corner's capacitance.
proc read_corner_spefs {spef folder} {
  global corner_capacitance
  dict for {corner factor} $corner_capacitance {
    set scaled [file join $folder [file rootname [file tail $spef]]_$corner.spef]
    scale_spef $spef $scaled $factor
    read_spef -corner $corner $scaled
    file delete $scaled
  }
}

# Extraction with nominal wires into spef, then each timing corner read at its
# own capacitance from a scaled copy.
proc extract_corners {spef} {
  global platform_dir corner_capacitance
  set_cut_resistances
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_corner_spefs $spef [file dirname $spef]
}
