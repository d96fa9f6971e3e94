source $::env(FLOW_SCRIPTS)/top_legalize.tcl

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
