# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach file {AO_@_nldm_211120.lib.gz INVBUF_@_nldm_220122.lib.gz OA_@_nldm_211120.lib.gz
                  SEQ_@_nldm_220123.lib SIMPLE_@_nldm_211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[string map [list @ ${vt}_$corner] $file]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# DESIGN AND CONSTRAINTS
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

# Parasitics: ECO_SPEF_DIR holds one file a corner (CORNER.spef, as sign-off
# writes them); ECO_SPEF names one file, the flow's own extraction, for all three.
proc read_parasitics {} {
  foreach corner $::corners {
    if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
      read_spef -corner $corner $::env(ECO_SPEF)
    } else {
      read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
  }
}
read_parasitics

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# FIGURES
set typical [sta::find_scene TT]
proc clock_pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  expr {max([$vertex slew_scenes_string rise $::typical max 0 4], [$vertex slew_scenes_string fall $::typical max 0 4])}
}

proc report_figures {stage} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "slice_eco: %s %s setup %.2f ps, hold %.2f ps" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  set worst 0
  set worst_pin ""
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [clock_pin_slew $pin]
    if {$slew > 60.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "slice_eco: %s clock pin slew at TT %.2f ps (%s), %d pins over 60 ps" $stage $worst $worst_pin $over]
  report_check_types -max_slew -max_capacitance -violators
}
report_figures before

# INCREMENTAL ROUTING START
remove_fillers
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# every placed instance as it stands, to find what the edits moved or resized
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set fanout_before {}
foreach net [$block getNets] {
  dict set fanout_before [$net getName] [llength [$net getITerms]]
}

# CLOCK LEAVES
# A leaf net whose clock pins see more than the limit at TT gets a second driver of
# the same size, which takes the half of its sinks that lie farthest from the first.
# Upsizing alone does not serve: the far sinks are held back by the wire, and
# BUFx24 took the worst pin only from 101 to 97 ps.
set leaf_limit [expr {[info exists ::env(ECO_LEAF_SLEW_PS)] ? $::env(ECO_LEAF_SLEW_PS) : 48.0}]

proc far_half {net driver} {
  set box [$driver getBBox]
  set home_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set home_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }

  # seed at the farthest sink
  set far_x $home_x
  set far_y $home_y
  set reach -1
  foreach sink $sinks {
    lassign $sink iterm x y
    set distance [expr {abs($x - $home_x) + abs($y - $home_y)}]
    if {$distance > $reach} {
      set reach $distance
      set far_x $x
      set far_y $y
    }
  }

  # half the sinks, nearer the seed than the driver
  set half [expr {[llength $sinks] / 2}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set ranked {}
    foreach sink $sinks {
      lassign $sink iterm x y
      lappend ranked [list [expr {abs($x - $far_x) + abs($y - $far_y) - abs($x - $home_x) - abs($y - $home_y)}] $sink]
    }
    set moved [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$half - 1}]] { lindex $entry 1 }]
    set far_x [expr {round([tcl::mathop::+ {*}[lmap sink $moved { lindex $sink 1 }]] / double($half))}]
    set far_y [expr {round([tcl::mathop::+ {*}[lmap sink $moved { lindex $sink 2 }]] / double($half))}]
  }
  return [list [lmap sink $moved { lindex $sink 0 }] $far_x $far_y]
}

proc split_leaf {driver index} {
  set block [ord::get_db_block]
  set net [[$driver findITerm Y] getNet]
  lassign [far_half $net $driver] moved far_x far_y

  set clone [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$index]
  set clone_net [odb::dbNet_create $block clknet_split_$index]
  $clone_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $clone_net setNonDefaultRule [$net getNonDefaultRule]
  }
  set source [[$driver findITerm A] getNet]
  [$clone findITerm A] connect $source
  [$clone findITerm Y] connect $clone_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $clone_net
  }
  $clone setLocation $far_x $far_y
  $clone setPlacementStatus PLACED
  return [list $source $net $clone_net]
}

set leaf_slew {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set slew [clock_pin_slew $pin]
  if {$slew > $leaf_limit && (![dict exists $leaf_slew $net] || [dict get $leaf_slew $net] < $slew)} {
    dict set leaf_slew $net $slew
  }
}
# An earlier round's copies keep their names, so numbering goes on past them.
set split_nets {}
set index 0
dict for {net slew} $leaf_slew {
  while {[$block findInst clkbuf_split_$index] ne "NULL" || [$block findNet clknet_split_$index] ne "NULL"} {
    incr index
  }
  set driver [[$net getFirstOutput] getInst]
  puts [format "slice_eco: splitting %s (%s, %d sinks), %.1f ps at TT" [$net getName] \
    [[$driver getMaster] getName] [expr {[llength [$net getITerms]] - 1}] $slew]
  lappend split_nets {*}[split_leaf $driver $index]
  incr index
}

# PARASITICS OF CHANGED NETS
# The nets that were split get placement estimates, and every other net keeps its
# extracted parasitics. The estimate is run once for the whole design to set the
# estimator up, and the extraction is then read over it again. Edits made after
# this point are estimated by the resizer itself.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_parasitics
foreach net [lsort -unique $split_nets] {
  est::estimate_parasitic_net [get_nets [string map {\\ {}} [$net getName]]]
}
report_figures split

# DATA SLEW
# The margin keeps pins that sit just under the limit from crossing it once their
# nets are routed again.
repair_design -slew_margin 5

# The resizer leaves a few long buffered nets whose far loads miss the limit in the
# extraction while its own estimate of the net passes. The far half of such a net's
# loads is moved behind a buffer of the driver's size.
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set slew_report [sta::redirect_string_end]
set slew_nets {}
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    puts "slice_eco: [$net getName] misses the slew limit and has no buffer to split"
    continue
  }
  dict set slew_nets [$net getName] $net
}
set index 0
dict for {name net} $slew_nets {
  set driver [[$net getFirstOutput] getInst]
  lassign [far_half $net $driver] moved x y
  set loads [lmap iterm $moved { get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }]
  puts "slice_eco: splitting $name, [llength $loads] of [expr {[llength [$net getITerms]] - 1}] loads"
  insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name slewbuf_split_$index \
    -net_name net_split_$index
  incr index
}
report_figures repaired

# HOLD
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 4.0}]
repair_timing -hold -hold_margin $hold_margin
report_figures held

# LEGALIZE
# Only new and resized cells may move, so every other placed cell is locked for the
# placer and released after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
# A net keeps its detailed wire unless one of its pins was added, removed or moved.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $fanout_before $name]
      || [dict get $fanout_before $name] != [llength [$net getITerms]])} {
    dict set changed $name $net
  }
}
# A cell placed or resized beside an unchanged one can take its pins' access
# points, and the router then stops on DRT-1231 for that pin. The wires of every
# cell within 2 um of a changed cell are therefore routed again too.
set units [$block getDbUnitsPerMicron]
set reach [expr {2 * $units}]
set bins {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict lappend bins [list $y [expr {$x / (5 * $units)}]] $inst
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $inst
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $moved {
  set box [$inst getBBox]
  foreach dy [list [expr {-$row_height}] 0 $row_height] {
    set y [expr {[$box yMin] + $dy}]
    for {set bin [expr {([$box xMin] - $reach) / (5 * $units) - 1}]} {$bin <= ([$box xMax] + $reach) / (5 * $units)} {incr bin} {
      if {![dict exists $bins [list $y $bin]]} continue
      foreach neighbour [dict get $bins [list $y $bin]] {
        set other [$neighbour getBBox]
        if {[$other xMax] + $reach < [$box xMin] || [$other xMin] - $reach > [$box xMax]} continue
        foreach iterm [$neighbour getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
          }
        }
      }
    }
  }
}

# With ECO_REROUTE = all, every signal wire is taken out and routed again along
# the incremental global route's guides, as the first full route was.
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}

set destroyed 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "slice_eco: [dict size $changed] changed nets, $destroyed wires taken out"

# ROUTING
global_route -end_incremental -congestion_report_file $::env(ECO_REPORT_DIR)/congestion_eco.rpt

# The constraints as the repairs left them; routing changes none of them.
write_sdc -no_timestamp $::env(ECO_OUTPUT_SDC)

# DETAILED ROUTING, FILL AND RESULT (flow/scripts/slice_eco_route.tcl), in this
# session first. If the router stops on DRT-1231, that script takes out the
# named pins' nets and their neighbours' too and writes the database for a
# session of its own (see flow/flow.mk).
set ::eco_route_in_session 1
source [file join [file dirname [info script]] slice_eco_route.tcl]
