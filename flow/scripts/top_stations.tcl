# STATION PLACEMENT
# Each station's cells are spread over its window in bit order, a column of rows
# at a time, and fixed through global placement. Placed freely, a station sits
# next to the one before it, because its output nets span the slices wherever it is.
source $::env(TOP_FLOORPLAN_TCL)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] getType] eq "BLOCK"} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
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

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $south && [$box yMax] <= $north && [$box xMin] <= $west && [$box xMax] >= $east} {
      lappend rows $row
    }
  }
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
  set columns [expr {int(ceil([llength $cells] / double([llength $rows])))}]
  set pitch [expr {($east - $west) / $columns}]

  set index 0
  foreach inst $cells {
    set row [lindex $rows [expr {$index % [llength $rows]}]]
    set column [expr {$index / [llength $rows]}]
    set y [[$row getBBox] yMin]
    set site [$row getSpacing]
    set width [[$inst getMaster] getWidth]
    set x [expr {$west + (int($column * $pitch) / $site) * $site}]
    set spans [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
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
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    incr index
  }
  puts "top_stations: $unit, [llength $cells] cells in $columns columns of [llength $rows] rows"
}
