source checks/libraries.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "clock_report: FAIL ([llength $::failures] failures)"
    exit 1
  }
  puts "clock_report: PASS"
  exit 0
}

proc stop {message} {
  fail $message
  finish
}

# INPUTS
# CLOCK_LEVEL spu_slice reads CLOCK_DB in openroad or CLOCK_SLICE_NETLIST in sta.
# CLOCK_LEVEL spu_top reads CLOCK_TOP_NETLIST and CLOCK_SLICE_NETLIST flat in sta,
# with CLOCK_TOP_SPEF and CLOCK_SLICE_SPEF read once for every slice instance.
set insertion_limit 600.0
set skew_limit 100.0
set port_window 30.0
set fanout_limit 100

if {[catch {
  set level $::env(CLOCK_LEVEL)
  set corner $::env(CLOCK_CORNER)
  if {$level ni {spu_slice spu_top}} {
    error "CLOCK_LEVEL must be spu_slice or spu_top, not '$level'"
  }
  read_corner_libraries $corner

  set parasitics {}
  if {$level eq "spu_slice"} {
    if {[info exists ::env(CLOCK_DB)] && $::env(CLOCK_DB) ne ""} {
      if {[info commands read_db] eq ""} {
        error "CLOCK_DB needs openroad"
      }
      read_db [required_file CLOCK_DB]
    } else {
      read_verilog [required_file CLOCK_SLICE_NETLIST]
      link_design spu_slice
    }
    set sdc constraints/spu_slice.sdc
    set spef_variable CLOCK_SPEF
  } else {
    read_verilog [required_file CLOCK_TOP_NETLIST]
    read_verilog [required_file CLOCK_SLICE_NETLIST]
    link_design spu_top
    set sdc constraints/spu_top.sdc
    set spef_variable CLOCK_TOP_SPEF
  }

  # CONSTRAINTS
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]

  # PARASITICS
  # A SPEF named none runs without parasitics so that the script can be tried
  # before extraction, and the result is then a FAIL whatever the figures.
  if {![info exists ::env($spef_variable)] || $::env($spef_variable) eq ""} {
    error "$spef_variable is not set (give none to try the script without parasitics)"
  }
  if {$::env($spef_variable) eq "none"} {
    set parasitics none
  } else {
    read_spef [required_file $spef_variable]
    if {$level eq "spu_top"} {
      set slice_spef [required_file CLOCK_SLICE_SPEF]
      foreach instance [slice_instances] {
        read_spef -path [get_full_name $instance] $slice_spef
      }
    }
    set parasitics extracted
  }
} message]} {
  stop "cannot set up the design: $message"
}
puts "clock_report: $level at $corner, parasitics $parasitics"

# A Tcl error below is a failure of the check, never a silent stop.
if {[catch {
  # SINKS
  # Flop clock pins come from the timer's register list and macro clock pins from
  # the Liberty clock flag, because the timer lists only one clock pin of a register file.
  set macro_cells [get_cells -hierarchical -quiet -filter "ref_name=~fake*" *]
  set macro_pins [get_pins -quiet -of_objects $macro_cells -filter "is_clock==1"]
  set macro_names {}
  foreach pin $macro_pins {
    dict set macro_names [get_full_name $pin] 1
  }
  set flop_pins {}
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $macro_names [get_full_name $pin]]} {
      lappend flop_pins $pin
    }
  }
  puts [format "sinks: %d flop clock pins, %d macro clock pins on %d macros" \
    [llength $flop_pins] [llength $macro_pins] [llength $macro_cells]]
  if {[llength $flop_pins] == 0} {
    stop "no register clock pins found"
  }

  # TREE PRESENCE
  # An unbuilt tree leaves one net driving thousands of sinks, and its
  # propagated latency would be taken as a real figure.
  set loads {}
  foreach pin [concat $flop_pins $macro_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      fail "[get_full_name $pin] has no clock net"
      continue
    }
    dict incr loads [get_full_name $net]
  }
  set unbuilt 0
  dict for {net count} $loads {
    if {$count > $fanout_limit} {
      incr unbuilt
      if {$unbuilt <= 5} {
        puts "  net $net drives $count clock pins"
      }
    }
  }
  if {$unbuilt} {
    fail "no clock tree: $unbuilt clock nets drive more than $fanout_limit clock pins"
  }

  # ARRIVALS
  # Insertion counts from the rising edge at the block clock port, so a driving
  # cell in the SDC does not enter the figure.
  proc port_arrival {clock} {
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} {
      error "clock $clock has [llength $sources] sources"
    }
    set source [lindex $sources 0]
    if {[sta::object_type $source] eq "Port"} {
      set source [sta::get_port_pin $source]
    }
    return [get_property $source arrival_max_rise]
  }

  set groups {}
  set owners {}
  set unclocked 0
  foreach {kind pins} [list flop $flop_pins macro $macro_pins] {
    foreach pin $pins {
      set name [get_full_name $pin]
      set clocks {}
      foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
      }
      if {[llength $clocks] != 1} {
        incr unclocked
        if {$unclocked <= 5} {
          puts "  $name is reached by [llength $clocks] clocks ($clocks)"
        }
        continue
      }
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
        fail "$name has no clock arrival ($late, $early)"
        continue
      }
      set owner top
      if {[regexp {^(u_slice[0-7])/} $name -> instance]} {
        set owner $instance
      } elseif {$level eq "spu_slice"} {
        set owner slice
      }
      dict lappend groups [list [lindex $clocks 0] $owner $kind] [list $name $late $early]
      dict set owners [lindex $clocks 0] $owner 1
    }
  }
  if {$unclocked} {
    fail "$unclocked clock pins are reached by no clock or by several"
  }

  proc summary {entries} {
    set values {}
    foreach entry $entries {
      lappend values [lindex $entry 1]
    }
    if {![llength $values]} {
      return {0 0 0 0}
    }
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {$total / [llength $values]}]]
  }

  # INSERTION AND SKEW
  # Skew is taken over the late arrivals of a slice instance's sinks together
  # with the top's own sinks on the same clock, flops and macros alike.
  puts [format "%-9s %-9s %-6s %7s %9s %9s %9s %9s" clock owner sinks count min max mean skew]
  foreach clock {clk ring_clk} {
    if {![dict exists $owners $clock]} {
      fail "no sinks on $clock"
      continue
    }
    if {[catch {port_arrival $clock} origin]} {
      fail "cannot read the arrival at the $clock port: $origin"
      continue
    }
    set top_entries {}
    foreach kind {flop macro} {
      if {[dict exists $groups [list $clock top $kind]]} {
        lappend top_entries {*}[dict get $groups [list $clock top $kind]]
      }
    }
    foreach owner [lsort [dict keys [dict get $owners $clock]]] {
      set all_entries $top_entries
      foreach kind {flop macro} {
        set entries {}
        if {[dict exists $groups [list $clock $owner $kind]]} {
          set entries [dict get $groups [list $clock $owner $kind]]
        }
        if {$owner ne "top"} {
          lappend all_entries {*}$entries
        }
        lassign [summary $entries] count low high mean
        if {$count == 0} {
          puts [format "%-9s %-9s %-6s %7d" $clock $owner $kind 0]
          continue
        }
        puts [format "%-9s %-9s %-6s %7d %9.1f %9.1f %9.1f" $clock $owner $kind $count \
          [expr {$low - $origin}] [expr {$high - $origin}] [expr {$mean - $origin}]]
        if {$high - $origin > $insertion_limit} {
          fail [format "%s %s %s insertion %.1f ps exceeds %.0f ps" $clock $owner $kind \
            [expr {$high - $origin}] $insertion_limit]
        }
      }
      lassign [summary $all_entries] count low high mean
      set skew [expr {$high - $low}]
      puts [format "%-9s %-9s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $clock $owner all $count \
        [expr {$low - $origin}] [expr {$high - $origin}] [expr {$mean - $origin}] $skew]
      if {$skew > $skew_limit} {
        fail [format "%s %s skew %.1f ps exceeds %.0f ps" $clock $owner $skew $skew_limit]
      }
    }

    # Slice clock pins, whose spread is part of the skew above. A hierarchical
    # pin has no arrival of its own, so the first cell inside the slice stands for it.
    if {$level eq "spu_top"} {
      foreach instance [slice_instances] {
        set name [get_full_name $instance]
        set first ""
        foreach pin [connected_leaf_pins [get_pins $name/$clock]] {
          if {![string match $name/* [get_full_name $pin]] || [get_property $pin direction] ne "input"} {
            continue
          }
          set arrival [get_property $pin arrival_min_rise]
          if {[string is double -strict $arrival] && abs($arrival) < 1e9 && ($first eq "" || $arrival < $first)} {
            set first $arrival
          }
        }
        if {$first eq ""} {
          fail "no arrival at the $clock pin of $name"
          continue
        }
        puts [format "%-9s %-9s clock pin arrival %.1f ps" $clock $name [expr {$first - $origin}]]
      }
    }
  }

  # PORT REGISTERS
  # Registers that a clk port reaches, or that reach one, through logic alone.
  # Each must sit within the window of the neighbours' arrival at the corner,
  # given in CLOCK_PORT_TARGET (ps), which the stream ports are timed against.
  if {$level eq "spu_top"} {
    set inputs [get_ports {jac_tdata* jac_tvalid jac_tlast p_tdata* p_tvalid p_tlast sp_tready}]
    set outputs [get_ports {jac_tready p_tready sp_tdata* sp_tvalid sp_tlast}]
    set registers {}
    set from_inputs [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $from_inputs {
      set pin [get_property $path endpoint]
      if {[sta::object_type $pin] eq "Pin" && ![$pin is_top_level_port]} {
        set cell [get_cells -of_objects $pin]
      dict set registers [get_full_name $cell] $cell
      }
    }
    set to_outputs [find_timing_paths -path_delay max -to $outputs -group_path_count 100000 \
      -endpoint_path_count 100000 -unique_paths_to_endpoint]
    foreach path $to_outputs {
      set pin [get_property $path startpoint]
      if {[sta::object_type $pin] eq "Pin" && ![$pin is_top_level_port]} {
        set cell [get_cells -of_objects $pin]
      dict set registers [get_full_name $cell] $cell
      }
    }
    set origin [port_arrival clk]
    set arrivals {}
    foreach cell [dict values $registers] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
        lappend arrivals [list [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $origin}]]
      }
    }
    lassign [summary $arrivals] count low high mean
    if {$count == 0} {
      fail "no port registers found on the clk ports"
    } else {
      puts [format "port registers: %d on clk, arrival min %.1f max %.1f mean %.1f ps" $count $low $high $mean]
      if {![info exists ::env(CLOCK_PORT_TARGET)] || ![string is double -strict $::env(CLOCK_PORT_TARGET)]} {
        fail "no neighbours' arrival given in CLOCK_PORT_TARGET for $corner"
      } else {
        set target $::env(CLOCK_PORT_TARGET)
        set strays 0
        foreach entry $arrivals {
          lassign $entry name arrival
          if {abs($arrival - $target) > $port_window} {
            incr strays
            if {$strays <= 5} {
              puts [format "  %s at %.1f ps" $name $arrival]
            }
          }
        }
        puts [format "port registers: target %.1f ps, window %.0f ps, %d outside" $target $port_window $strays]
        if {$strays} {
          fail "$strays port registers lie more than $port_window ps from $target ps"
        }
      }
    }
  } else {
    puts "port registers: judged at the top only"
  }
} message]} {
  fail "the check stopped: $message"
}

if {$parasitics ne "extracted"} {
  fail "no extracted parasitics were read, so the figures above are not a result"
}
finish
