source $::env(FLOW_SCRIPTS)/top_legalize.tcl

# LAYER ADJUSTMENTS
# The platform takes a quarter of every layer's tracks from the global router.
# The top's cells stand only in the strip and the margins, where M4 to M7 carry
# buses past the stations and reach no cell pin, so those layers keep 85% of
# their tracks; M2 and M3, where the cells' pins are reached, keep the quarter.
# With the quarter everywhere, layer assignment overflowed 1,761 M6 edges along
# the margins.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# CLOCK RULES
# The tree builder gives its upper nets a rule of double spacing. With the
# slices' area closed to the global router's layer assignment, the router then
# turns the rules off one net at a time, ten overflow iterations each, so they
# are taken off here.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "pre_grt_top: rule taken off $cleared clock nets"
