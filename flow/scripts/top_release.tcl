# RELEASE AFTER GLOBAL PLACEMENT
# The margin blockages go, so that repair buffers can stand anywhere along a bus,
# and the stations become movable for legalization. The channel blockages turn
# soft, and every later legalization hardens them for its run (top_legalize.tcl).
source $::env(TOP_FLOORPLAN_TCL)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set array_south [expr {round([lindex $top_floorplan(array) 1] * $units)}]
set array_north [expr {round([lindex $top_floorplan(array) 3] * $units)}]
set array_east [expr {round([lindex $top_floorplan(array) 2] * $units)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] <= $array_south || [$box yMin] >= $array_north || [$box xMin] >= $array_east} {
    odb::dbBlockage_destroy $blockage
  } else {
    $blockage setSoft
  }
}
foreach window $top_floorplan(windows) {
  set unit [lindex $window 0]
  foreach inst [$block getInsts] {
    if {[string first "$unit/" [$inst getName]] == 0} {
      $inst setPlacementStatus PLACED
    }
  }
}
# The row endpoints (top_stations.tcl) are the other cells fixed there.
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "top_release: [llength [$block getBlockages]] soft channel blockages kept, $released more fixed cells released"

source $::env(FLOW_SCRIPTS)/global_place_checks.tcl
