# wire capacitance per corner
# Sign-off times each corner on the extraction's capacitance times a corner factor (its SPEF
# unit), and a block that sets wire_cap_scale gets the same factors on its estimates and on its
# extracted wires.
proc corner_option {corner} {
  global kit_corner
  expr {[llength $kit_corner] > 1 ? [list -corner $corner] : {}}
}

proc scale_wire_estimates {} {
  global kit_platform kit_corner wire_cap_scale
  set rules [open $kit_platform/setRC.tcl]
  set lines [split [read $rules] \n]
  close $rules
  foreach corner $kit_corner {
    set scale [dict get $wire_cap_scale $corner]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc -layer|set_wire_rc)\s} $line] || ![regexp {\-capacitance\s+(\S+)} $line - capacitance]} {
        continue
      }
      set scaled [regsub {\-capacitance\s+\S+} $line "-capacitance [expr {$capacitance * $scale}]"]
      eval $scaled [corner_option $corner]
    }
  }
}

proc scaled_spef {spef corner} {
  global wire_cap_scale
  set source [open $spef]
  set text [read $source]
  close $source
  if {![regsub {\*C_UNIT\s+1\s+PF} $text "*C_UNIT [dict get $wire_cap_scale $corner] PF" text]} {
    error "$spef has no capacitance unit of 1 PF to scale"
  }
  set scaled [file rootname $spef]_$corner.spef
  set target [open $scaled w]
  puts -nonewline $target $text
  close $target
  return $scaled
}

proc extracted_parasitics {spef} {
  global kit_platform kit_corner wire_cap_scale
  if {![info exists wire_cap_scale]} {
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing
    return
  }
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  write_spef $spef

  # Sign-off reads the constraints once the parasitics are in, so that port budgets count from
  # the clock arrivals on extracted wires, and then the parasitics again, because a port's load
  # from the constraints reaches a net only when its parasitics are read after it.
  read_scaled_parasitics $spef
  if {[llength [info procs read_modes]] && [info exists ::block_modes]} {
    read_modes $::block_modes
    read_scaled_parasitics $spef
  }
}

# every scene of each corner, those of the later modes too
proc read_scaled_parasitics {spef} {
  global kit_corner
  foreach corner $kit_corner {
    set scaled [scaled_spef $spef $corner]
    if {[llength $kit_corner] == 1} {
      read_spef $scaled
      continue
    }
    foreach scene [get_scenes *] {
      set name [get_name $scene]
      if {$name eq $corner || [string match *_$corner $name]} {
        read_spef -corner $name $scaled
      }
    }
  }
}
