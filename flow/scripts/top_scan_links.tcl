# SCAN LINKS
# The scan ports stand on the south edge beside the strip, and a chain's port or
# the next slice can lie 1,200 um away. Placement repair buffers such a net along
# the straight line over the slices, where no row is free, and the legalizer leaves
# the buffers at the ends of that line with hops of up to 700 um between them. Each
# link is therefore rebuilt here along the margin of its row and the strip, with a
# repeater every 100 um. Every port is gated with scan_en beside its pad buffer, so
# that in functional mode, where scan_en is held low, no path runs through a scan
# port and no timing exception is needed for one. The RTL gates the scan inputs
# of the slices itself: those gates are moved beside their ports and take the
# enable buffers here; the other ports get gates of this script's own.
# The flow sources this file inside a procedure, so the names that the
# procedures below share are declared global.
global block units rows rows_at occupancy track strip_track array_west array_south array_north
global repeater_master repeater_step last_hop
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]
set repeater_master [$db findMaster BUFx4f_ASAP7_75t_L]
set port_master [$db findMaster BUFx4f_ASAP7_75t_L]
set gate_master [$db findMaster AND2x4_ASAP7_75t_L]
set enable_master [$db findMaster BUFx6f_ASAP7_75t_L]
set repeater_step 100.0
set last_hop 20.0

# GEOMETRY
source $::env(TOP_FLOORPLAN_TCL)
lassign $top_floorplan(array) array_west array_south array_east array_north
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($units)}]
set core_south [expr {[$core yMin] / double($units)}]
set core_north [expr {[$core yMax] / double($units)}]
set strip_track [expr {($core_west + $array_west) / 2}]
set track(south) [expr {($core_south + $array_south) / 2}]
set track(north) [expr {($array_north + $core_north) / 2}]

proc region {x y} {
  upvar #0 array_west west array_south south array_north north
  if {$x < $west} {
    return strip
  } elseif {$y <= $south + 1.0} {
    return south
  } elseif {$y >= $north - 1.0} {
    return north
  }
  error "top_scan_links: ($x, $y) lies in neither the strip nor a margin"
}

# The route from one end to the other keeps to the margins and the strip.
proc link_route {from to} {
  upvar #0 strip_track spine track track
  lassign $from from_x from_y
  lassign $to to_x to_y
  set from_region [region $from_x $from_y]
  set to_region [region $to_x $to_y]
  set points [list $from]
  if {$from_region eq $to_region && $from_region eq "strip"} {
    lappend points [list $spine $from_y] [list $spine $to_y]
  } elseif {$from_region eq $to_region} {
    set level $track($from_region)
    lappend points [list $from_x $level] [list $to_x $level]
  } else {
    if {$from_region eq "strip"} {
      lappend points [list $spine $from_y]
    } else {
      lappend points [list $from_x $track($from_region)] [list $spine $track($from_region)]
    }
    if {$to_region eq "strip"} {
      lappend points [list $spine $to_y]
    } else {
      lappend points [list $spine $track($to_region)] [list $to_x $track($to_region)]
    }
  }
  lappend points $to
  return $points
}

proc route_length {points} {
  set length 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# points every step along the route, none closer than the last hop to its end
proc repeater_points {points step tail} {
  set total [route_length $points]
  set result {}
  set walked 0.0
  set next $step
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next <= $walked + $length && $next <= $total - $tail} {
      set fraction [expr {$length > 0 ? ($next - $walked) / $length : 0.0}]
      lappend result [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
      set next [expr {$next + $step}]
    }
    set walked [expr {$walked + $length}]
  }
  return $result
}

# FREE SITES
# One string of 0 and 1 a row segment, one character a site.
set rows {}
set occupancy {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set count [expr {([$box xMax] - [$box xMin]) / $site}]
  lappend rows [list $row [$box xMin] [$box yMin] [$box yMax] $site]
  dict set occupancy [$row getName] [string repeat 0 $count]
}
set rows_at {}
foreach entry $rows {
  dict lappend rows_at [lindex $entry 2] $entry
}

proc mark_sites {x_min x_max y} {
  upvar #0 rows_at rows_at occupancy occupancy
  if {![dict exists $rows_at $y]} {
    return
  }
  foreach entry [dict get $rows_at $y] {
    lassign $entry row row_min row_y row_top site
    set sites [string length [dict get $occupancy [$row getName]]]
    set first [expr {max(0, ($x_min - $row_min) / $site)}]
    set last [expr {min($sites - 1, ($x_max - $row_min + $site - 1) / $site - 1)}]
    if {$last < $first} continue
    dict set occupancy [$row getName] [string replace [dict get $occupancy [$row getName]] $first $last \
      [string repeat 1 [expr {$last - $first + 1}]]]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  mark_sites [$box xMin] [$box xMax] [$box yMin]
}

# The legal site nearest a point, in the strip and margins only.
proc place_near {inst x y} {
  upvar #0 rows rows occupancy occupancy units units array_west west array_south south array_north north
  set width [[$inst getMaster] getWidth]
  set target_x [expr {round($x * $units)}]
  set target_y [expr {round($y * $units)}]
  set best {}
  set best_cost 1e18
  foreach entry $rows {
    lassign $entry row row_min row_y row_top site
    set height [expr {$row_top - $row_y}]
    set row_cost [expr {abs($row_y + $height / 2 - $target_y)}]
    if {$row_cost >= $best_cost} continue
    set row_min_um [expr {$row_min / double($units)}]
    if {$row_min_um >= $west && $row_y > $south * $units && $row_top < $north * $units} continue
    set sites [dict get $occupancy [$row getName]]
    set count [expr {($width + $site - 1) / $site}]
    set needle [string repeat 0 $count]
    set wanted [expr {max(0, min([string length $sites] - $count, round(($target_x - $row_min) / double($site))))}]
    foreach start [list [string first $needle $sites $wanted] [string last $needle $sites [expr {$wanted + $count - 1}]]] {
      if {$start < 0} continue
      set site_x [expr {$row_min + $start * $site}]
      set cost [expr {$row_cost + abs($site_x - $target_x)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $row $site_x $row_y]
      }
    }
  }
  if {$best eq ""} {
    error "top_scan_links: no free site for [$inst getName] near ($x, $y)"
  }
  lassign $best row site_x site_y
  $inst setOrient [$row getOrient]
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  mark_sites $site_x [expr {$site_x + $width}] $site_y
}

# LINK TRACING
proc is_buffer {inst} {
  expr {[[$inst getMaster] getType] ne "BLOCK" && [string match BUF* [[$inst getMaster] getName]]}
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iterm_xy {iterm} {
  upvar #0 units units
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

proc port_xy {bterm} {
  upvar #0 units units
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# The loads behind a net's buffers, left as they are.
proc trace_ends {net} {
  set ends {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend ends {*}[trace_ends [[$inst findITerm Y] getNet]]
    } else {
      lappend ends $iterm
    }
  }
  return $ends
}

# Takes out the buffers from a source net down to the first load that is no
# buffer, and returns those loads, now on the source net.
proc strip_buffers {source} {
  upvar #0 block block
  set removed 0
  while {1} {
    set loads [input_loads $source]
    set chain {}
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [llength [input_loads [[$inst findITerm Y] getNet]]] > 0} {
        lappend chain $iterm
      }
    }
    if {[llength $chain] == 0} {
      return [list $loads $removed]
    }
    foreach iterm $chain {
      set inst [$iterm getInst]
      set output [[$inst findITerm Y] getNet]
      set moved [input_loads $output]
      odb::dbInst_destroy $inst
      foreach load $moved {
        $load disconnect
        $load connect $source
      }
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
}

# The buffers between a driver and a port, taken out from the port's side.
proc strip_to_port {bterm} {
  set port_net [$bterm getNet]
  set removed 0
  while {1} {
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set inst [$driver getInst]
    set source [[$inst findITerm A] getNet]
    set others [input_loads $port_net]
    odb::dbInst_destroy $inst
    # the port moves up to the buffer's input net
    $bterm connect $source
    foreach load $others {
      $load disconnect
      $load connect $source
    }
    if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
      odb::dbNet_destroy $port_net
    }
    set port_net $source
    incr removed
  }
  return [list $port_net $removed]
}

proc new_cell {master name x y input} {
  upvar #0 block block
  set inst [odb::dbInst_create $block $master $name]
  place_near $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output
  return [list $inst $output]
}

# A chain of repeaters from a net along a route; returns the last net.
proc lay_repeaters {net points name} {
  upvar #0 repeater_master master repeater_step step last_hop tail
  set index 0
  foreach point [repeater_points $points $step $tail] {
    lassign [new_cell $master ${name}_repeater_$index {*}$point $net] inst net
    incr index
  }
  return [list $net $index]
}

# The net of scan_en, or a net behind buffers from it.
proc from_enable {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# An AND gate of the RTL at a scan input: the load whose other input comes from
# scan_en. Returns that other input pin, or nothing.
proc rtl_gate_enable {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK" || ![string match AND2x* [[$inst getMaster] getName]]} {
    return {}
  }
  foreach other [$inst getITerms] {
    if {$other eq $iterm || ![$other isInputSignal]} continue
    if {[from_enable [$other getNet]]} {
      return $other
    }
  }
  return {}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "top_scan_links: [$inst getName] has no output"
}

# Buffers of the scan_en tree left without a load once the gates take their
# enable from the buffers here.
proc sweep_enable_tree {net} {
  set removed 0
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {![is_buffer $inst]} continue
    set output [[$inst findITerm Y] getNet]
    incr removed [sweep_enable_tree $output]
    if {[llength [input_loads $output]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  return $removed
}

# ENABLE
# The gates take scan_en from buffers of their own beside the ports.
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "top_scan_links: no scan_en port"
}
set enable_source [$enable_port getNet]
set enable_loads [input_loads $enable_source]
if {[llength $enable_loads] == 1 && [is_buffer [[lindex $enable_loads 0] getInst]]} {
  set enable_source [[[[lindex $enable_loads 0] getInst] findITerm Y] getNet]
}
set gate_pins {}

# LINKS
set links 0
set rtl_gates 0
set repeaters 0
set stripped 0
set slice_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend slice_insts $inst
  }
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $name all direction chain]} continue
  set port_point [port_xy $bterm]
  if {$direction eq "in"} {
    lassign [strip_buffers [$bterm getNet]] ends removed
    if {[llength $ends] != 1} {
      error "top_scan_links: $name reaches [llength $ends] loads, not one"
    }
    set end [lindex $ends 0]
    set enable_pin [rtl_gate_enable $end]
    $end disconnect
    lassign [new_cell $port_master scan_in_${chain}_buffer {*}$port_point [$bterm getNet]] buffer net
    if {$enable_pin ne ""} {
      # the RTL's gate: beside the port, then the link from its output
      set gate [$end getInst]
      $end connect $net
      $gate swapMaster $gate_master
      place_near $gate {*}$port_point
      $enable_pin disconnect
      lappend gate_pins [list $enable_pin [lindex $port_point 0]]
      set net [[output_iterm $gate] getNet]
      lassign [strip_buffers $net] ends more
      if {[llength $ends] != 1} {
        error "top_scan_links: the gate of $name reaches [llength $ends] loads, not one"
      }
      set end [lindex $ends 0]
      $end disconnect
      incr removed $more
      incr rtl_gates
    } else {
      lassign [new_cell $gate_master scan_in_${chain}_gate {*}$port_point $net] gate net
      lappend gate_pins [list [$gate findITerm B] [lindex $port_point 0]]
    }
    lassign [lay_repeaters $net [link_route $port_point [iterm_xy $end]] scan_in_${chain}] net count
    $end connect $net
  } else {
    lassign [strip_to_port $bterm] source removed
    set driver [$source getFirstOutput]
    if {$driver eq "NULL"} {
      error "top_scan_links: $name has no driver"
    }
    # the port leaves the driver's net for the gate's buffer
    set port_net [odb::dbNet_create $block ${name}_port]
    $bterm connect $port_net
    lassign [lay_repeaters $source [link_route [iterm_xy $driver] $port_point] scan_out_${chain}] net count
    lassign [new_cell $gate_master scan_out_${chain}_gate {*}$port_point $net] gate net
    lappend gate_pins [list [$gate findITerm B] [lindex $port_point 0]]
    set buffer [odb::dbInst_create $block $port_master scan_out_${chain}_buffer]
    place_near $buffer {*}$port_point
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  incr links
  incr repeaters $count
  incr stripped $removed
}

# Links between slices, which only the ring_clk chain has.
foreach inst $slice_insts {
  foreach iterm [$inst getITerms] {
    if {![string match scan_out* [[$iterm getMTerm] getName]]} continue
    set source [$iterm getNet]
    if {$source eq "NULL"} continue
    set ends [trace_ends $source]
    if {[llength $ends] != 1 || [[[[lindex $ends 0] getInst] getMaster] getType] ne "BLOCK"} {
      continue
    }
    lassign [strip_buffers $source] ends removed
    set end [lindex $ends 0]
    $end disconnect
    set name [string map {/ _ [ _ ] {}} "[$inst getName]_[[$iterm getMTerm] getName]"]
    lassign [lay_repeaters $source [link_route [iterm_xy $iterm] [iterm_xy $end]] $name] net count
    $end connect $net
    incr links
    incr repeaters $count
    incr stripped $removed
  }
}

# enable buffers, each for the gates of one stretch of the edge
set gate_pins [lsort -real -index 1 $gate_pins]
set group_size 28
set groups 0
for {set first 0} {$first < [llength $gate_pins]} {incr first $group_size} {
  set group [lrange $gate_pins $first [expr {$first + $group_size - 1}]]
  set middle [lindex $group [expr {[llength $group] / 2}] 1]
  lassign [new_cell $enable_master scan_gate_enable_$groups $middle [expr {$core_south + 1.0}] $enable_source] buffer net
  foreach entry $group {
    [lindex $entry 0] connect $net
  }
  incr groups
}

set swept [sweep_enable_tree [$enable_port getNet]]
puts "top_scan_links: $links links rebuilt, $stripped buffers taken out, $repeaters repeaters, [llength $gate_pins] port gates ($rtl_gates of the RTL) on $groups enable buffers, $swept unloaded enable buffers taken out"
detailed_placement
check_placement
