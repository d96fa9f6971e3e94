source checks/libraries.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "clock_slew: FAIL ([llength $::failures] failures)"
    exit 1
  }
  puts "clock_slew: PASS"
  exit 0
}

# CLOCK-PATH LIMITS
# The limit is read from the SDC text, so that a design whose SDC sets none
# needs no layout. A limit in a form this script cannot read is a failure.
if {[catch {
  set sdc [required_file SLEW_SDC]
  set texts {}
  foreach file [lsort -unique [concat [list $sdc] [glob -nocomplain constraints/*.sdc]]] {
    set handle [open $file]
    lappend texts $file [read $handle]
    close $handle
  }
} message]} {
  fail "cannot read the constraints: $message"
  finish
}

set limits {}
foreach {file text} $texts {
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[string index $line 0] eq "#" || ![string match *set_max_transition* $line] || ![string match *-clock_path* $line]} {
      continue
    }
    if {![regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s+(?:-clock_path\s+)?\[(all_clocks|get_clocks\s+([^\]]+))\]\s*$} $line -> value form names]} {
      fail "cannot read the clock-path slew limit in $file: $line"
      continue
    }
    set names [string trim $names "{} "]
    if {$form eq "all_clocks"} {
      set names *
    }
    foreach name $names {
      dict set limits $name $value
    }
    puts "limit from $file: $line"
  }
}
if {[llength $failures]} {
  finish
}
if {![dict size $limits]} {
  puts "clock_slew: the SDC sets no clock-path slew limit, so there is nothing to measure"
  puts "clock_slew: PASS"
  exit 0
}

# LAYOUT
if {[catch {
  set corner $::env(SLEW_CORNER)
  set mode $::env(SLEW_MODE)
  read_corner_libraries $corner
  read_db [required_file SLEW_DB]
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  # SLEW_SPEF=none tries the script before extraction, and always fails.
  set parasitics none
  if {![info exists ::env(SLEW_SPEF)] || $::env(SLEW_SPEF) ne "none"} {
    read_spef [required_file SLEW_SPEF]
    set parasitics extracted
  }
} message]} {
  fail "cannot set up the layout: $message"
  finish
}
puts "clock_slew: [[ord::get_db_block] getName], mode $mode, corner $corner"

# A Tcl error below is a failure of the check, never a silent stop.
if {[catch {
  # CLOCK NETWORK
  # Walk forward from each clock source through buffers, inverters, gates and
  # muxes. Register and macro clock pins end the walk, and ICGs pass only CLK.
  # Macros and hardened blocks end the walk like registers, since only standard
  # combinational cells and ICGs pass the clock on.
  proc is_sink {cell} {
    set master [get_property $cell ref_name]
    return [expr {[regexp {^(SDF|DFF|DHL|DLL)} $master] || ![string match *_ASAP7_75t_* $master]}]
  }

  set pins {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set limit ""
    foreach {pattern value} $limits {
      if {[string match $pattern $clock_name]} {
        set limit $value
      }
    }
    if {$limit eq ""} {
      continue
    }
    set frontier {}
    foreach source [get_property $clock sources] {
      if {[sta::object_type $source] eq "Port"} {
        set source [sta::get_port_pin $source]
      }
      lappend frontier $source
      dict set pins [get_full_name $source] [list $source $clock_name $limit source]
    }
    set depth 0
    while {[llength $frontier] && $depth < 64} {
      set next {}
      foreach driver $frontier {
        foreach load [connected_leaf_pins $driver] {
          if {[get_property $load direction] ne "input"} {
            continue
          }
          set name [get_full_name $load]
          if {[dict exists $pins $name]} {
            continue
          }
          set cell [get_cells -of_objects $load]
          set master [get_property $cell ref_name]
          if {[is_sink $cell]} {
            dict set pins $name [list $load $clock_name $limit sink]
            continue
          }
          if {[string match ICG* $master] && [get_property $load lib_pin_name] ne "CLK"} {
            continue
          }
          dict set pins $name [list $load $clock_name $limit tree]
          foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
            dict set pins [get_full_name $output] [list $output $clock_name $limit tree]
            lappend next $output
          }
        }
      }
      set frontier $next
      incr depth
    }
    if {[llength $frontier]} {
      fail "the walk of $clock_name did not end within 64 levels"
    }
  }

  # SLEW
  set counts {}
  set worst {}
  set over 0
  dict for {name entry} $pins {
    lassign $entry pin clock_name limit kind
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "no slew at $name"
      continue
    }
    dict incr counts "$clock_name $kind"
    if {![dict exists $worst $clock_name] || $slew > [lindex [dict get $worst $clock_name] 0]} {
      dict set worst $clock_name [list $slew $name]
    }
    if {$slew > $limit} {
      incr over
      if {$over <= 10} {
        puts [format "  %s %.1f ps over the %s limit of %s ps" $name $slew $clock_name $limit]
      }
    }
  }
  dict for {key count} $counts {
    puts "pins: $key $count"
  }
  dict for {clock_name entry} $worst {
    lassign $entry slew name
    puts [format "worst slew on %s: %.1f ps at %s" $clock_name $slew $name]
  }
  if {![dict size $worst]} {
    fail "no clock pin was measured"
  }
  if {$over} {
    fail "$over clock pins exceed their clock-path slew limit"
  }
} message]} {
  fail "the check stopped: $message"
}

if {$parasitics ne "extracted"} {
  fail "no extracted parasitics were read, so the slews above are not a result"
}
finish
