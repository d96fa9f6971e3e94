# Every ASAP7 Liberty file repeats warning 1212 thousands of times.
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}

# CORNER LIBRARIES
# SS and FF Liberty of the three threshold flavours the flow maps to, and the
# macros' single typical view, which the SDC derates by 10%.
proc read_corner_libraries {corner} {
  if {$corner ni {SS FF}} {
    error "corner must be SS or FF, not '$corner'"
  }
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {L R SL} {
    set vt_name [expr {$vt eq "L" ? "LVT" : $vt eq "R" ? "RVT" : "SLVT"}]
    lappend files $lib_dir/asap7sc7p5t_AO_${vt_name}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt_name}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt_name}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt_name}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64} {
    lappend files $lib_dir/$macro.lib
  }
  foreach file $files {
    if {![file readable $file]} {
      error "missing Liberty file $file"
    }
    read_liberty $file
  }
}

# INPUT FILES
proc required_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    error "$variable names $path, which cannot be read"
  }
  return $path
}

# LEAF PINS ON A NET
# A net seen from one level of a hierarchical netlist holds only that level's
# pins, so the leaf pins are gathered across the whole connected net of a pin.
proc connected_leaf_pins {pin_or_net} {
  set pins {}
  if {$pin_or_net eq "" || $pin_or_net eq "NULL"} {
    return {}
  }
  set iterator [$pin_or_net connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_hierarchical] && ![$pin is_top_level_port]} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

# SLICE INSTANCES
# The top also holds tie cells named after the slice they feed (u_slice0_14), so
# the instances are picked by their exact names.
proc slice_instances {} {
  set slices {}
  foreach cell [get_cells u_slice*] {
    if {[regexp {^u_slice[0-7]$} [get_full_name $cell]]} {
      lappend slices $cell
    }
  }
  return $slices
}
