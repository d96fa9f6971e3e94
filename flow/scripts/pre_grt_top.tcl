source $::env(FLOW_SCRIPTS)/top_legalize.tcl

# LAYER ADJUSTMENTS
# The platform takes a quarter of every layer's tracks from the global router.
# The top's cells stand only in the strip and the margins, where M4 to M7 carry
# buses past the stations and reach no cell pin, so those layers keep 85% of
# their tracks; M2 and M3, where the cells' pins are reached, keep the quarter.
# With the quarter everywhere, layer assignment overflowed 1,761 M6 edges along
# the margins. At 15% on M4 to M7, the placement at commit 6a940a7 (whose port
# constraints and repairs differ from the earlier runs') left 1,449 M6 edges
# overflowing after layer assignment and a few margin cells under slice 0 in the
# router's 2D grid, and the incremental route after repair stopped on GRT-0116;
# the router asked for 4%. At 10% on M4 to M7 (and, tried alongside, 15% on M4
# and M5 with 5% on M6 and M7) the same placement routes with no overflow.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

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

# TRUNK SPACING
# The trunk's fixed buffers drive long nets along the channels, beside the bus
# wires there. In run 19's routed top, coupling made 23.1 of clock_west_clk's
# 25.6 fF against 3.5 of clock_east_clk's 9.1 fF on the same length, and the
# slices' clock pins spread from 245.9 to 301.1 ps at SS, against 290.6 to
# 294.5 ps in the placement estimate that the tree was balanced by. The trunk's
# nets now keep three times the minimum spacing on every layer. The width stays
# at the minimum: the technology allows only a few wider widths (WIDTHTABLE).
create_ndr -name trunk_spacing -spacing {M2 0.054 M3 0.054 M4 0.072 M5 0.072 M6 0.096 M7 0.096} \
  -width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[$inst getPlacementStatus] ne "FIRM" || ![string match BUF* [[$inst getMaster] getName]]} continue
  if {![string match clock_* [$inst getName]] && ![string match ring_clock_* [$inst getName]]} continue
  assign_ndr -ndr trunk_spacing -net [$net getName]
  incr ruled
}
if {$ruled < 20} {
  error "pre_grt_top: only $ruled trunk nets found for the spacing rule"
}
puts "pre_grt_top: spacing rule on $ruled trunk nets"
