source $::env(FLOW_SCRIPTS)/top_legalize.tcl

# CLOCK WIRE
# The trunk runs on M5 and above, at 19 ohm/um against the platform's 51.
set_wire_rc -clock -layer M5

# CLOCK TRUNK
# The H-tree is built here by hand: from the clk pin up the central column
# channel to the array's centre, then along the row channel to the four column
# centres, where each leaf drives the clock pins of the two slices beside it.
# Trunk buffers sit fixed in the blocked channels, where only tap cells
# stand, so no later step moves them.
# The flow sources this file inside a procedure, so the names that the
# procedures below share are declared global.
global block units occupied
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_site {x y width} {
  global block occupied
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set site [$row getSpacing]
    set origin [$box xMin]
    set base [expr {$origin + round(($x - $origin) / double($site)) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$base + $step * $site}] [expr {$base - $step * $site}]] {
        set clear [expr {$candidate >= $origin && $candidate + $width <= [$box xMax]}]
        if {$clear && [dict exists $occupied [$box yMin]]} {
          foreach span [dict get $occupied [$box yMin]] {
            if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
              set clear 0
              break
            }
          }
        }
        if {$clear} {
          dict lappend occupied [$box yMin] [list $candidate [expr {$candidate + $width}]]
          return [list $candidate [$box yMin] [$row getOrient]]
        }
      }
    }
    error "pre_cts_top: no free site near $x $y"
  }
  error "pre_cts_top: no row at $y"
}

proc clock_buffer {name master x y input status} {
  global block units
  set inst [odb::dbInst_create $block $master $name]
  lassign [free_site [expr {round($x * $units)}] [expr {round($y * $units)}] [$master getWidth]] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus $status
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc pin_xy {iterm} {
  global units
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "pre_cts_top: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  return [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

# SINKS
set clk_net [[$block findBTerm clk] getNet]
set slice_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clk_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getType] eq "BLOCK"} {
    dict set slice_pins [[$iterm getInst] getName] $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[dict size $slice_pins] != 8} {
  error "pre_cts_top: [dict size $slice_pins] slice clock pins on clk, not 8"
}
puts "pre_cts_top: clk drives 8 slices, [llength $gate_pins] clock gates and [llength $register_pins] registers"
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
}

# TRUNK PLACES
source $::env(TOP_FLOORPLAN_TCL)
set array_south [lindex $top_floorplan(array) 1]
set strip_east [lindex $top_floorplan(array) 0]
set leaves {}
for {set column 0} {$column < 4} {incr column} {
  lassign [pin_xy [dict get $slice_pins u_slice$column]] south_x south_y
  lassign [pin_xy [dict get $slice_pins u_slice[expr {$column + 4}]]] north_x north_y
  lappend leaves [list [expr {($south_x + $north_x) / 2}] [expr {($south_y + $north_y) / 2}]]
}
set row_y [lindex $leaves 0 1]
set west_x [expr {([lindex $leaves 0 0] + [lindex $leaves 1 0]) / 2}]
set east_x [expr {([lindex $leaves 2 0] + [lindex $leaves 3 0]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]
set root_y [expr {$array_south + 1.0}]

# TRUNK
set net [clock_buffer clock_root $trunk_master $centre_x $root_y $clk_net FIRM]
set net [clock_buffer clock_column $trunk_master $centre_x [expr {($root_y + $row_y) / 2}] $net FIRM]
set centre_net [clock_buffer clock_centre $trunk_master $centre_x $row_y $net FIRM]
set net [clock_buffer clock_west $trunk_master [expr {($centre_x + $west_x) / 2}] $row_y $centre_net FIRM]
set west_net [clock_buffer clock_quarter_west $trunk_master $west_x $row_y $net FIRM]
set net [clock_buffer clock_east $trunk_master [expr {($centre_x + $east_x) / 2}] $row_y $centre_net FIRM]
set east_net [clock_buffer clock_quarter_east $trunk_master $east_x $row_y $net FIRM]
for {set column 0} {$column < 4} {incr column} {
  lassign [lindex $leaves $column] x y
  set quarter [expr {$column < 2 ? $west_net : $east_net}]
  set net [clock_buffer clock_leaf$column $trunk_master $x $y $quarter FIRM]
  [dict get $slice_pins u_slice$column] connect $net
  [dict get $slice_pins u_slice[expr {$column + 4}]] connect $net
}

# REGISTER TAPS
# The top's registers are clocked from four taps, each with a tree of its own:
# the strip's registers and its two clock gates from a feed that leaves the west
# quarter and runs along the row channel, the south stations from beside the
# root, and the north stations from a branch up the central column channel.
# One tree over the strip and both margins had spread its registers over 300 ps.
set array_north [lindex $top_floorplan(array) 3]
set core [$block getCoreArea]
set core_south [expr {[$core yMin] / double($units)}]
set core_north [expr {[$core yMax] / double($units)}]
set groups {strip {} south {} north {}}
foreach iterm $register_pins {
  lassign [pin_xy $iterm] x y
  if {$x < $strip_east} {
    dict lappend groups strip $iterm
  } elseif {$y < $array_south} {
    dict lappend groups south $iterm
  } elseif {$y > $array_north} {
    dict lappend groups north $iterm
  } else {
    error "pre_cts_top: register [[$iterm getInst] getName] lies beside a slice"
  }
}
set feed [clock_buffer clock_register_feed $tap_master [expr {$west_x + 3.0}] $row_y $west_net FIRM]
set taps(strip) [clock_buffer clock_strip $tap_master [expr {$strip_east - 4.0}] $row_y $feed PLACED]
set gates [clock_buffer clock_gates $tap_master [expr {$strip_east - 4.0}] [expr {$row_y + 1.0}] $feed PLACED]
set taps(south) [clock_buffer clock_south $tap_master [expr {$centre_x + 6.0}] [expr {$core_south + 4.0}] \
  [[[$block findInst clock_root] findITerm Y] getNet] PLACED]
set net [clock_buffer clock_north_feed $trunk_master $centre_x [expr {($row_y + $array_north) / 2}] $centre_net FIRM]
set taps(north) [clock_buffer clock_north $tap_master [expr {$centre_x + 6.0}] [expr {$core_north - 4.0}] $net PLACED]
dict for {group pins} $groups {
  puts "pre_cts_top: [llength $pins] registers on the $group tap"
  foreach iterm $pins {
    $iterm connect $taps($group)
  }
}
foreach iterm $gate_pins {
  $iterm connect $gates
}
global_connect

# TREE ROOTS
# The tree builder works only below the taps, behind each clock gate and on the
# ring clock, so that the trunk stays as built.
set roots [list [$taps(strip) getName] [$taps(south) getName] [$taps(north) getName] [$gates getName] \
  [[[$block findBTerm ring_clk] getNet] getName]]
foreach iterm $gate_pins {
  lappend roots [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
puts "pre_cts_top: tree roots $roots"
set ::env(CTS_ARGS) [concat [list -clk_nets $roots] $::env(CTS_ARGS)]
