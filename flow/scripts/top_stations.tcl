# STATION PLACEMENT
# Each station's cells are spread over its window in bit order, a column of rows
# at a time, and fixed through global placement. Placed freely, a station sits
# next to the one before it, because its output nets span the slices wherever it is.
# A register stands in one row with the cells on its input and output (the
# inverter behind each QN), and the registers follow the slice pins' order:
# valid, kind, addr, data, then the carried reset. Sorted by name alone, the
# inverters filled the first columns in an order of their own, so that every
# bit ran across its window twice.

# Register groups of one station: each register with the station's cells that
# drive its D input or read its output, in the order of the bus bits.
proc station_key {unit inst} {
  set name [string range [$inst getName] [string length "$unit/"] end]
  regsub {\$.*$} $name {} name
  set bit 0
  if {![regexp {^([A-Za-z_]+)\[(\d+)\]$} $name -> base bit]} {
    set base $name
  }
  set rank [lsearch -exact {out_valid out_kind out_addr out_data rst_out} $base]
  if {$rank < 0} {
    set rank 5
  }
  return [list $rank $bit $name]
}

proc station_groups {unit cells} {
  set members {}
  foreach inst $cells {
    dict set members $inst 1
  }
  set keyed {}
  foreach inst $cells {
    if {[[$inst getMaster] isSequential]} {
      lappend keyed [list {*}[station_key $unit $inst] $inst]
    }
  }
  if {![llength $keyed]} {
    error "top_stations: $unit has no register"
  }
  set taken {}
  set groups {}
  foreach entry [lsort -command {apply {{a b} {
      foreach i {0 1} {
        set d [expr {[lindex $a $i] - [lindex $b $i]}]
        if {$d} { return $d }
      }
      string compare [lindex $a 2] [lindex $b 2]
    }}} $keyed] {
    set flop [lindex $entry 3]
    dict set taken $flop 1
    set before {}
    set after {}
    foreach iterm [$flop getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isClocked] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $flop || ![dict exists $members $inst] || [dict exists $taken $inst]} continue
        if {[[$inst getMaster] isSequential]} continue
        dict set taken $inst 1
        if {[$iterm isOutputSignal]} {
          lappend after $inst
        } else {
          lappend before $inst
        }
      }
    }
    lappend groups [list {*}$before $flop {*}$after]
  }
  foreach inst $cells {
    if {![dict exists $taken $inst]} {
      lappend groups [list $inst]
    }
  }
  return $groups
}
# Cells of one group stand side by side in a row of the window, the groups
# filling its rows from the south, a column at a time, around cells already placed.
proc place_groups {unit groups west south east north} {
  global top_occupied
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $south && [$box yMax] <= $north && [$box xMin] <= $west && [$box xMax] >= $east} {
      lappend rows $row
    }
  }
  if {![llength $rows]} {
    error "top_stations: no row under the window of $unit"
  }
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
  set columns [expr {int(ceil([llength $groups] / double([llength $rows])))}]
  set pitch [expr {($east - $west) / $columns}]

  set index 0
  foreach group $groups {
    set row [lindex $rows [expr {$index % [llength $rows]}]]
    set column [expr {$index / [llength $rows]}]
    set y [[$row getBBox] yMin]
    set site [$row getSpacing]
    set width 0
    foreach inst $group {
      incr width [[$inst getMaster] getWidth]
    }
    set x [expr {$west + (int($column * $pitch) / $site) * $site}]
    set spans [expr {[dict exists $top_occupied $y] ? [dict get $top_occupied $y] : {}}]
    while {1} {
      set clear 1
      foreach span $spans {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
          set clear 0
          set x [expr {$west + (([lindex $span 1] - $west + $site - 1) / $site) * $site}]
          break
        }
      }
      if {$clear} break
    }
    if {$x + $width > $east} {
      error "top_stations: $unit does not fit its window"
    }
    dict lappend top_occupied $y [list $x [expr {$x + $width}]]
    foreach inst $group {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
    incr index
  }
  return [list $columns [llength $rows]]
}

source $::env(TOP_FLOORPLAN_TCL)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set ::top_occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] getType] eq "BLOCK"} continue
  set box [$inst getBBox]
  dict lappend ::top_occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

foreach window $top_floorplan(windows) {
  lassign $window unit west south east north
  lassign [lmap value [lrange $window 1 end] {expr {round($value * $units)}}] west south east north
  set named {}
  foreach inst [$block getInsts] {
    if {[string first "$unit/" [$inst getName]] == 0} {
      lappend named [list [$inst getName] $inst]
    }
  }
  if {![llength $named]} {
    error "top_stations: no cell of $unit"
  }
  set cells [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
  set groups [station_groups $unit $cells]
  lassign [place_groups $unit $groups $west $south $east $north] columns rows
  puts "top_stations: $unit, [llength $groups] groups of [llength $cells] cells in $columns columns of $rows rows"
}

# ROW ENDPOINTS
# The strip's registers that capture one slice's output (TOP_ROW_ENDPOINTS, one
# bit a slice) stand in the strip's corner on the slice's row, in its last 6 um
# beside the array, south for slices 0 to 3 and north for 4 to 7, each with the
# cell that drives its D input. Placed
# by the strip's other logic, ready_q[3] stood 270 um up the strip, so the
# buffers of its net were put on the straight line over the slices and then
# legalized to both ends of it, leaving one unbuffered hop of 440 um (-135.7 ps).
set array_west [expr {round([lindex $top_floorplan(array) 0] * $units)}]
set array_south [expr {round([lindex $top_floorplan(array) 1] * $units)}]
set array_north [expr {round([lindex $top_floorplan(array) 3] * $units)}]
set core [$block getCoreArea]
set slices [llength $top_floorplan(slots)]
set ends [dict create south {} north {}]
foreach prefix $::env(TOP_ROW_ENDPOINTS) {
  set found 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "$prefix\\\[" $name] != 0 && [string first "$prefix\[" $name] != 0} continue
    if {![[$inst getMaster] isSequential]} continue
    if {![regexp {\[(\d+)\\?\]} [string range $name [string length $prefix] end] -> slice]} {
      error "top_stations: no slice index in $name"
    }
    if {$slice >= $slices} {
      error "top_stations: $name names slice $slice of $slices"
    }
    set group [list $inst]
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL"} {
      foreach iterm [$data getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && ![[$driver getMaster] isSequential] && [$driver getPlacementStatus] ne "FIRM"} {
          set group [list $driver $inst]
        }
      }
    }
    dict lappend ends [expr {$slice < $slices / 2 ? "south" : "north"}] [list $slice $name $group]
    incr found
  }
  if {$found != $slices} {
    error "top_stations: $found registers named $prefix, not $slices"
  }
}
foreach side {south north} {
  set groups [lmap entry [lsort -dictionary -index 1 [dict get $ends $side]] {lindex $entry 2}]
  set west [expr {$array_west - round(6 * $units)}]
  if {$side eq "south"} {
    place_groups "the south row's endpoints" $groups $west [$core yMin] $array_west $array_south
  } else {
    place_groups "the north row's endpoints" $groups $west $array_north $array_west [$core yMax]
  }
  puts "top_stations: [llength $groups] endpoint registers of the $side row at the strip's $side end"
}
