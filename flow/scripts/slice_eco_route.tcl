# DETAILED ROUTING OF THE SLICE ECO
# Routes what the ECO (flow/scripts/slice_eco.tcl) left unrouted, fills the rows,
# connects the supplies and writes the result. The ECO sources this script in
# its own session first. When only the changed nets and their neighbours are
# routed again, the detailed router can stop on DRT-1231 (a pin with no access
# point) on a cell whose nets kept their wires. Each pin that it names then
# loses its nets' wires, with those of every cell within 2 um, and the database
# is written to ECO_RETRY_DB for a new session of this script (flow/flow.mk
# runs up to three), as for the top.
#
# Alone: ECO_ROUTE_DB (the database to route), ECO_OUTPUT_DB, ECO_RETRY_DB and
# ECO_REPORT_DIR.

if {![info exists ::eco_route_in_session]} {
  read_db $::env(ECO_ROUTE_DB)
  set_routing_layers -signal M2-M6 -clock M4-M6
}
set block [ord::get_db_block]

proc eco_signal_net {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# the wires of every net on the instance and on each cell within 2 um of it
proc eco_clear_around {inst} {
  set block [ord::get_db_block]
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  set box [$inst getBBox]
  set cleared 0
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {[$near xMax] + $reach < [$box xMin] || [$near xMin] - $reach > [$box xMax]
        || [$near yMax] + $reach < [$box yMin] || [$near yMin] - $reach > [$box yMax]} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {![eco_signal_net $net]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
  }
  return $cleared
}

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(ECO_REPORT_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set pins [lsort -unique [lmap {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] { set pin }]]
  if {![string match *DRT-1231* $message$route_log] || [llength $pins] == 0} {
    error "slice_eco: detailed route stopped: $message"
  }
  set cleared 0
  foreach pin $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "slice_eco: DRT-1231 names $pin, whose instance $name is not found"
    }
    incr cleared [eco_clear_around $inst]
  }
  write_db $::env(ECO_RETRY_DB)
  puts "slice_eco: detailed route stopped on DRT-1231 at [join $pins {, }]; $cleared wires around them taken out,\
    database written for a new session ($::env(ECO_RETRY_DB))"
  exit 0
}

# FILL AND SUPPLIES
filler_placement {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement

# RESULT
write_db $::env(ECO_OUTPUT_DB)

set violations [drt::detailed_route_num_drvs]
puts "slice_eco: $violations routing violations"
if {$violations > 0} {
  error "slice_eco: detailed routing left $violations violations"
}
