source $::env(TOP_FLOORPLAN_TCL)

# SLICE ARRAY
set block [ord::get_db_block]
set slots {}
foreach slot $top_floorplan(slots) {
  dict set slots [lindex $slot 0] [lrange $slot 1 end]
}
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  if {![dict exists $slots $name]} {
    error "top_macros: no slot for $name"
  }
  lassign [dict get $slots $name] orientation x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "top_macros: $name at $x $y $orientation"
  incr placed
}
if {$placed != [dict size $slots]} {
  error "top_macros: $placed slices placed, [dict size $slots] slots"
}

source $::env(FLOW_SCRIPTS)/check_macros.tcl

# PLACEMENT BLOCKAGES
# Global placement may use only the strip. The channels between slices carry the
# clock trunks and M7, and cells there had drawn the fill and reduction buses
# across the slices, where M1 to M6 are blocked. The margins are kept for the
# buses, with their stations placed by hand. After global placement the margin
# blockages go, so that repair buffers can stand anywhere along a bus.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend boxes [$inst getBBox]
  }
}
set west_edges [lsort -unique -integer [lmap box $boxes {$box xMin}]]
set east_edges [lsort -unique -integer [lmap box $boxes {$box xMax}]]
set south_edges [lsort -unique -integer [lmap box $boxes {$box yMin}]]
set north_edges [lsort -unique -integer [lmap box $boxes {$box yMax}]]
set array_west [lindex $west_edges 0]
set array_east [lindex $east_edges end]
set array_south [lindex $south_edges 0]
set array_north [lindex $north_edges end]
foreach east [lrange $east_edges 0 end-1] west [lrange $west_edges 1 end] {
  odb::dbBlockage_create $block $east $array_south $west $array_north
}
odb::dbBlockage_create $block $array_west [lindex $north_edges 0] $array_east [lindex $south_edges end]
set core [$block getCoreArea]
odb::dbBlockage_create $block $array_west [$core yMin] [$core xMax] $array_south
odb::dbBlockage_create $block $array_west $array_north [$core xMax] [$core yMax]
odb::dbBlockage_create $block $array_east $array_south [$core xMax] $array_north
set units [$block getDbUnitsPerMicron]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts [format "top_macros: placement blockage %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($units)}] \
    [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
