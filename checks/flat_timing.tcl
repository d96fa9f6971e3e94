source checks/libraries.tcl
source constraints/slice_budget.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "flat_timing: FAIL ([llength $::failures] failures)"
    exit 1
  }
  puts "flat_timing: PASS"
  exit 0
}

proc read_flat_parasitics {slices} {
  read_spef [required_file FLAT_TOP_SPEF]
  set slice_spef [required_file FLAT_SLICE_SPEF]
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
}

# INPUTS
# One mode and one corner a session. SS is timed for setup and hold, FF for hold.
if {[catch {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  if {$mode ni {func shift}} {
    error "FLAT_MODE must be func or shift, not '$mode'"
  }
  read_corner_libraries $corner
  read_verilog [required_file FLAT_TOP_NETLIST]
  read_verilog [required_file FLAT_SLICE_NETLIST]
  link_design spu_top
  set slices [slice_instances]
  if {[llength $slices] != 8} {
    error "spu_top holds [llength $slices] slice instances, not 8"
  }

  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]

  # FLAT_TOP_SPEF=none tries the script before extraction, and always fails.
  if {![info exists ::env(FLAT_TOP_SPEF)] || $::env(FLAT_TOP_SPEF) eq ""} {
    error "FLAT_TOP_SPEF is not set (give none to try the script without parasitics)"
  }
  set parasitics none
  if {$::env(FLAT_TOP_SPEF) ne "none"} {
    read_flat_parasitics $slices
    set parasitics extracted
  }

  # The SDC offsets the stream ports by the mean clock arrival that it measures,
  # so it is read with the parasitics in place, and they are read again after
  # it because the port loads are timed only from then on.
  set ::clock_tree_built 1
  source constraints/spu_top.sdc
  set_propagated_clock [all_clocks]
  if {$parasitics eq "extracted"} {
    read_flat_parasitics $slices
  }
} message]} {
  fail "cannot set up the design: $message"
  finish
}
puts "flat_timing: mode $mode, corner $corner, parasitics $parasitics"

# A Tcl error below is a failure of the check, never a silent stop.
if {[catch {
  # SLACK
  set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]
  foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      fail "no $check paths were timed"
      continue
    }
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    puts [format "%s %s %s: worst slack %.1f ps, total negative slack %.1f ps" $check $mode $corner $worst $total]
    if {$worst < 0} {
      fail [format "%s slack %.1f ps in %s at %s" $check $worst $mode $corner]
    }

    # Paths that cross a slice boundary, either way.
    set boundary [get_pins -of_objects $slices]
    set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1]
    if {![llength $crossing]} {
      fail "no $check path crosses a slice boundary"
    }
    puts "worst $check paths across a slice boundary:"
    foreach path $crossing {
      puts [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }

  # STREAM PORTS
  # The worst slack of the paths from the stream inputs and to the stream
  # outputs, which the SDC times against the neighbours' clock, for each check
  # of this mode and corner. A miss among them is already a miss of the worst
  # slack above; here each direction is named with its figure. A direction with
  # no timed path fails.
  set stream_inputs [get_ports {jac_tdata* jac_tvalid jac_tlast p_tdata* p_tvalid p_tlast sp_tready}]
  set stream_outputs [get_ports {jac_tready p_tready sp_tdata* sp_tvalid sp_tlast}]
  if {[info exists ::env(FLAT_STREAM_PORTS)] && $::env(FLAT_STREAM_PORTS) eq "none"} {
    # tries the script on a design without stream ports, and always fails
    set stream_inputs {}
    set stream_outputs {}
  }
  foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    foreach {direction ports} [list from $stream_inputs to $stream_outputs] {
      set paths {}
      if {[llength $ports]} {
        set paths [find_timing_paths -path_delay $side -$direction $ports -group_path_count 1 -endpoint_path_count 1]
      }
      if {![llength $paths]} {
        fail "no $check path runs $direction a stream port in $mode at $corner"
        continue
      }
      set path [lindex $paths 0]
      puts [format "stream ports %s %s %s %s: worst slack %.1f ps, %s -> %s" $check $direction $mode $corner \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }

  # SLEW BEHIND THE SLICE PINS
  # The slice's Liberty view sets no transition or capacitance limit on its
  # pins, so neither the top's repairs nor a check of the top with that view
  # judges the nets between a slice pin and the top. Flat, the cells behind
  # those pins are the library's, with the library's limits: every pin inside
  # a slice instance is held to them here, in each mode and corner.
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set slew_report [sta::redirect_string_end]
  set inside {}
  set parsed 0
  foreach {line pin_name limit slew} [regexp -all -inline -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
    incr parsed
    if {[string match u_slice* $pin_name]} {
      lappend inside [list $pin_name $limit $slew]
    }
  }
  set violated [regexp -all -line {\(VIOLATED\)} $slew_report]
  if {$violated != $parsed} {
    fail "the slew report holds [expr {$violated - $parsed}] violation lines that this check cannot read"
  }
  puts [format "slew %s %s: %d pins over their limit inside the slices (%d in the whole design)" $mode $corner \
    [llength $inside] $violated]
  if {[llength $inside]} {
    set ranked [lsort -real -decreasing -index 2 $inside]
    foreach entry [lrange $ranked 0 9] {
      lassign $entry pin_name limit slew
      puts [format "  %8.1f ps (limit %.1f)  %s" $slew $limit $pin_name]
    }
    lassign [lindex $ranked 0] pin_name limit slew
    fail [format "slew over the limit at %d pins inside the slices in %s at %s, worst %s %.1f ps" \
      [llength $inside] $mode $corner $pin_name $slew]
  }

  # SLICE PORT BUDGETS
  # The slice SDC gives the outside part of a port path as a share of the period,
  # counted from the mean clock arrival at the slice's registers. Flat, the part
  # used is the arrival at the slice's input loads, or the period less the
  # required time at the slice's output driver, from that same mean arrival.
  proc mean_register_arrivals {} {
    set sums {}
    set counts {}
    foreach pin [all_registers -clock_pins] {
      if {![regexp {^(u_slice[0-7])/} [get_full_name $pin] -> slice]} {
        continue
      }
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        continue
      }
      set key "$slice [get_name [lindex $clocks 0]]"
      dict incr counts $key
      dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $arrival}]
    }
    set means {}
    dict for {key total} $sums {
      dict set means $key [expr {$total / [dict get $counts $key]}]
    }
    return $means
  }

  proc boundary_leaves {slice port direction} {
    set leaves {}
    foreach pin [connected_leaf_pins [get_pins $slice/$port]] {
      if {![string match $slice/* [get_full_name $pin]]} {
        continue
      }
      if {[get_property $pin direction] eq $direction} {
        lappend leaves $pin
      }
    }
    return $leaves
  }

  proc worst_of {pin property} {
    set values {}
    foreach edge {rise fall} {
      set value [get_property $pin ${property}_$edge]
      if {[string is double -strict $value] && abs($value) < 1e9} {
        lappend values $value
      }
    }
    return $values
  }

  if {$corner eq "SS"} {
    puts [format "%-14s %-9s %-9s %9s %9s %9s" group slice port budget used margin]
    set overruns 0
    set references [mean_register_arrivals]
    dict for {group budget} $slice_budget {
      # Scan ports carry data only in shift, and the functional ports only in func.
      if {[string match scan_* $group] != ($mode eq "shift")} {
        puts [format "%-14s judged in the other mode" $group]
        continue
      }
      set clock [dict get $budget clock]
      set direction [dict get $budget direction]
      set allowed [expr {[dict get $budget share] * [get_property [get_clocks $clock] period]}]
      foreach slice $slices {
        set slice_name [get_full_name $slice]
        if {![dict exists $references "$slice_name $clock"]} {
          fail "no timed $clock registers in $slice_name"
          continue
        }
        set reference [dict get $references "$slice_name $clock"]
        set worst_used ""
        set worst_port ""
        set constant 0
        set unloaded 0
        foreach pattern [dict get $budget ports] {
          foreach pin [get_pins -quiet $slice_name/$pattern] {
            set port [string range [get_full_name $pin] [string length $slice_name/] end]
            set leaves [boundary_leaves $slice_name $port [expr {$direction eq "input" ? "input" : "output"}]]
            # An input that the slice leaves unread has no path to budget.
            if {![llength $leaves]} {
              incr unloaded
              continue
            }
            foreach leaf $leaves {
              set arrivals [worst_of $leaf arrival_max]
              if {![llength $arrivals]} {
                incr constant
                continue
              }
              if {$direction eq "input"} {
                set used [expr {[tcl::mathfunc::max {*}$arrivals] - $reference}]
              } else {
                set required {}
                foreach edge {rise fall} {
                  set arrival [get_property $leaf arrival_max_$edge]
                  set slack [get_property $leaf slack_max_$edge]
                  if {[string is double -strict $slack] && abs($slack) < 1e9} {
                    lappend required [expr {$arrival + $slack}]
                  }
                }
                if {![llength $required]} {
                  incr constant
                  continue
                }
                set clock_period [get_property [get_clocks $clock] period]
                set used [expr {$clock_period + $reference - [tcl::mathfunc::min {*}$required]}]
              }
              if {$worst_used eq "" || $used > $worst_used} {
                set worst_used $used
                set worst_port $port
              }
            }
          }
        }
        if {$worst_used eq ""} {
          # A tied or case-held port carries no transition in this mode.
          puts [format "%-14s %-9s %-9s %9.1f %9s %9s  (%d untimed loads, %d ports unread, constant in %s)" \
            $group $slice_name - $allowed - - $constant $unloaded $mode]
          if {$group ne "static"} {
            fail "$group ports of $slice_name are untimed in $mode"
          }
          continue
        }
        set margin [expr {$allowed - $worst_used}]
        set note [expr {$unloaded ? "  ($unloaded ports unread inside)" : ""}]
        puts [format "%-14s %-9s %-9s %9.1f %9.1f %9.1f%s" $group $slice_name $worst_port $allowed $worst_used $margin $note]
        if {$margin < 0} {
          incr overruns
        }
      }
    }
    if {$overruns} {
      fail "$overruns slice port groups use more than their budget flat"
    }
  }
} message]} {
  fail "the check stopped: $message"
}

if {$parasitics ne "extracted"} {
  fail "no extracted parasitics were read, so the figures above are not a result"
}
finish
