# ECO ON THE ROUTED TOP
# Repairs slew, capacitance, setup and hold on the routed top against the flow's
# own extraction of it, at every corner, and routes the top again. Run 14 met
# setup and slew at global route and missed both in sign-off's extraction: setup
# by 62.8 ps on input port paths, slew on 295 pins (267 of them outputs of fill
# stations 1). The flow's extraction of run 14 read -58.9 ps and 297 pins.
#
# Environment: ECO_INPUT_DB, ECO_SPEF (one file, read for every corner), ECO_SDC,
# ECO_SLICE_LIBS (folder of spu_slice_WC/TC/BC.lib), ECO_OUTPUT_DB,
# ECO_OUTPUT_SDC, ECO_RETRY_DB (where a stopped detailed route is written for
# flow/scripts/top_eco_route.tcl), ECO_REPORT_DIR; optional ECO_SETUP_MARGIN_PS (default 25),
# ECO_HOLD_MARGIN_PS (default 20), ECO_SLEW_MARGIN (percent, default 15),
# ECO_LEAF_SLEW_PS (default 55), ECO_REROUTE (changed or all, default changed),
# ECO_BRANCH_ARRIVAL_PS (default 550), ECO_PORT_ARRIVAL_PS (default: the same),
# ECO_SLICE_PIN_PS (default 265),
# ECO_SLICE_RING_PIN_PS (default 360), ECO_HOLD_RECOVER_PS (default 0: no hold
# buffer is taken out), ECO_HOLD_RECOVER_FLOOR_PS (default 25),
# ECO_HOLD_RECOVER_SPAN_UM (default 10), ECO_LONG_NET_SLEW_PS (default 320),
# ECO_LONG_NET_UPSIZE (default 0: long nets are buffered half way),
# ECO_HOP_MIN_UM (default 400), ECO_HOP_TOP (default 0: only nets that slices
# drive are laid with repeaters), ECO_BRANCH_LATEST_PS (default 0: off),
# ECO_BRANCH_BALANCE (default 1; 0 leaves the register branches as they are)
# and ECO_STATION_HOLD_EXTRA_PS (default 0).

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners {SS TT FF}
set slice_view {SS WC TT TC FF BC}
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
  read_liberty -corner $corner $::env(ECO_SLICE_LIBS)/spu_slice_[dict get $slice_view $corner].lib
}

# DESIGN AND CONSTRAINTS
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
read_parasitics

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc env_or {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set setup_margin [env_or ECO_SETUP_MARGIN_PS 25.0]
# Routing the whole top again after the repairs took up to 31 ps of hold at FF
# from the repaired estimate on run 14 (+6.3 ps repaired, -24.6 ps at sign-off,
# on the reduction lanes). A margin of 35 ps then took setup at SS from +25.0
# to +1.4 ps before routing, through buffers on the input port paths, so hold
# is repaired with 20 ps in hand.
set hold_margin [env_or ECO_HOLD_MARGIN_PS 20.0]
set slew_margin [env_or ECO_SLEW_MARGIN 15]
set leaf_limit [env_or ECO_LEAF_SLEW_PS 55.0]

# FIGURES
set typical [sta::find_scene TT]
proc clock_pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  expr {max([$vertex slew_scenes_string rise $::typical max 0 4], [$vertex slew_scenes_string fall $::typical max 0 4])}
}

proc report_figures {stage} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "top_eco: %s %s setup %.2f ps, hold %.2f ps" $stage $corner \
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
  puts [format "top_eco: %s clock pin slew at TT %.2f ps (%s), %d pins over 60 ps" $stage $worst $worst_pin $over]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set report [sta::redirect_string_end]
  puts [format "top_eco: %s %d slew or capacitance violations" $stage [regexp -all {\(VIOLATED\)} $report]]
}
report_figures before

# FILLERS OUT
remove_fillers

# every placed instance and every net's pins as they stand, to find what the
# edits moved, resized or connected otherwise
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  lsort $pins
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# CLOCK LEAVES
# A leaf net whose clock pins see more than the limit at TT gets a second driver of
# the same size, which takes the half of its sinks that lie farthest from the first.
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
  set half [expr {max(1, [llength $sinks] / 2)}]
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
  set clone [odb::dbInst_create $block [$driver getMaster] clkbuf_topeco_$index]
  set clone_net [odb::dbNet_create $block clknet_topeco_$index]
  $clone_net setSigType CLOCK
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

# PARASITICS OF CHANGED NETS
# Split nets get placement estimates; every other net keeps its extraction. The
# estimate runs once for the whole design to set the estimator up, and the
# extraction is read over it again. Later edits are estimated by the resizer.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_parasitics

# A split leaf can still miss when its sinks lie along a long line, as a gated
# leaf in the strip of run 18 did (114.5 ps, then 89.4 ps after one split), so
# leaves are split again, up to three rounds.
set split_nets {}
set index 0
for {set round 0} {$round < 3} {incr round} {
  set leaf_slew {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set slew [clock_pin_slew $pin]
    if {$slew > $leaf_limit && (![dict exists $leaf_slew $net] || [dict get $leaf_slew $net] < $slew)} {
      dict set leaf_slew $net $slew
    }
  }
  set round_nets {}
  dict for {net slew} $leaf_slew {
    while {[$block findInst clkbuf_topeco_$index] ne "NULL" || [$block findNet clknet_topeco_$index] ne "NULL"} {
      incr index
    }
    set driver [[$net getFirstOutput] getInst]
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {![string match BUF* [[$driver getMaster] getName]] || $sinks < 2} {
      puts "top_eco: clock net [$net getName] ([[$driver getMaster] getName], $sinks sinks) is not split"
      continue
    }
    puts [format "top_eco: round %d, splitting %s (%s, %d sinks), %.1f ps at TT" $round [$net getName] \
      [[$driver getMaster] getName] $sinks $slew]
    lappend round_nets {*}[split_leaf $driver $index]
    incr index
  }
  if {[llength $round_nets] == 0} break
  foreach net [lsort -unique $round_nets] {
    est::estimate_parasitic_net [get_nets [string map {\\ {}} [$net getName]]]
  }
  lappend split_nets {*}$round_nets
}

# CLOCK BRANCHES
# The tree stage sets each register branch's delay chain by the placement
# estimate. In run 20 the routed trunk reached the slices' clock pins at 210.5
# to 215.5 ps at SS, against 273.2 to 278.8 estimated, while the chains' delay
# cells kept their delay: the top's registers came at 454 to 581 ps, and the
# branches with the longest chains were the latest. Each branch is brought to
# ECO_BRANCH_ARRIVAL_PS (late, at SS, from the clk pin), and a branch that holds
# registers of the stream ports to ECO_PORT_ARRIVAL_PS, since the clock report
# holds those within 30 ps of the neighbours' clock (the interface
# specification, Clock arrival), in the routed extraction: delay cells are taken out of
# a late branch's chain, and buffers of about 22 ps added ahead of an early
# branch. The fill pads keep their lead of 40 ps. The slices' clock pins are
# brought to ECO_SLICE_PIN_PS (265 ps late at SS) by buffers behind the
# trunk's leaf buffers: their flops come up to 308.4 ps after the pin (the
# slice's own clock report), so they stay 25 ps inside the 600 ps insertion
# limit, and every slice's sinks with the top's registers within 100 ps.

proc branch_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return none
  }
  set inst [$driver getInst]
  set name [$inst getName]
  if {$name in {clock_strip clock_south clock_north clock_pad0 clock_pad1 clock_pad4 clock_pad5}
      || [string match clock_strip_band* $name]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return none
  }
  return [branch_input [$input getNet]]
}

proc slow_arrival {pin} {
  # arrivals are searched only on demand, and edits undo the last search
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk SS]} {
    error "top_eco: no arrival of clk at [get_full_name $pin]"
  }
  return [dict get $times clk SS]
}

# The late arrival at SS from the clk pin, as the clock report reads it: the
# largest over the loaded corners, which is the slow one.
proc clk_origin {} {
  sta::worst_slack_cmd max
  get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise
}
proc late_arrival {pin {origin ""}} {
  if {$origin eq ""} {
    set origin [clk_origin]
  }
  expr {([get_property $pin arrival_max_rise] - $origin) * 1e-12}
}

proc branch_groups {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set origin [clk_origin]
  set groups {}
  dict for {pin corners} [dict get $latencies clk] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set input [branch_input $net]
    if {$input eq "none"} {
      error "top_eco: [get_full_name $pin] is not below a register tap or a clock gate"
    }
    dict lappend groups $input [late_arrival $pin $origin]
  }
  return $groups
}

# The SDC is read again before each measurement: on run 20 the branches fed
# along the south margin read 24 to 54 ps later once the SDC had been read
# again than just before, after the edits of a pass.
proc measured_groups {} {
  source $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  branch_groups
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc branch_report {stage groups target} {
  set low 1.0
  set high -1.0
  dict for {input times} $groups {
    set mean [mean_of $times]
    set low [expr {min($low, $mean)}]
    set high [expr {max($high, $mean)}]
  }
  puts [format "top_eco: %s, %d branches, late means %.1f to %.1f ps at SS, wanted %.1f ps" \
    $stage [dict size $groups] [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {$target * 1e12}]]
}

set target [expr {[env_or ECO_BRANCH_ARRIVAL_PS 550.0] * 1e-12}]
set port_target [expr {[env_or ECO_PORT_ARRIVAL_PS [expr {$target * 1e12}]] * 1e-12}]
set pin_target [expr {[env_or ECO_SLICE_PIN_PS 265.0] * 1e-12}]
set pin_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set fine_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set branch_nets {}
set added 0
set buffers_added 0
# A name that the database held when the script began is never used again: a
# delay cell taken out of a chain frees its name, and a new buffer of the same
# master under that name would be locked where it stands when the placement is
# legalized (on run 21's second round it was left on top of a clock gate, and
# the placer's check stopped the round on DPL-0033).
proc new_delay_name {} {
  global added block before
  while {[$block findInst clock_topeco_delay$added] ne "NULL" || [$block findNet clock_topeco_delay${added}_clk] ne "NULL"
         || [dict exists $before clock_topeco_delay$added]} {
    incr added
  }
  set name clock_topeco_delay$added
  incr added
  return $name
}
# buffers ahead of an input pin, at its cell or at the place given; returns the
# nets touched
proc delay_ahead {input count {place {}} {master ""}} {
  global block fine_master buffers_added
  if {$master eq ""} {
    set master $fine_master
  }
  incr buffers_added $count
  set inst [$input getInst]
  set net [$input getNet]
  set touched [list [$net getName]]
  if {[llength $place]} {
    lassign $place x y
  } else {
    lassign [$inst getLocation] x y
  }
  $input disconnect
  for {set index 0} {$index < $count} {incr index} {
    set name [new_delay_name]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend touched [$net getName]
  }
  $input connect $net
  return $touched
}

# SLICE CLOCK PINS
set pin_report {}
foreach pin [get_pins u_slice*/clk] {
  set arrival [late_arrival $pin]
  lappend pin_report [format %.1f [expr {$arrival * 1e12}]]
  set leaf [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  set count [expr {int(round(($pin_target - $arrival) / 18e-12))}]
  if {$count < 1} continue
  # a trunk leaf, or the last of the buffers that an earlier round put behind it
  if {$leaf eq "NULL" || !([string match clock_leaf* [[$leaf getInst] getName]]
                           || [string match clock_topeco_delay* [[$leaf getInst] getName]])} {
    error "top_eco: [get_full_name $pin] is not driven by a trunk leaf"
  }
  # behind the leaf buffer, so that the trunk's long net keeps its extraction
  # BUFx12f, of about 18 ps each: a BUFx2 on the slice's 20 fF clock pin gave it
  # 92.5 ps of slew at TT, against the 60 ps limit
  lappend branch_nets {*}[delay_ahead [sta::sta_to_db_pin $pin] $count [[$leaf getInst] getLocation] $pin_master]
  puts [format "top_eco: %s at %.1f ps late, %d buffers behind %s" [get_full_name $pin] [expr {$arrival * 1e12}] \
    $count [[$leaf getInst] getName]]
}
# SLICES' RING CLOCK PINS
# The ring clock reaches the slices' ring flops 110 to 114 ps after their pin
# (flat clock report of run 20 at SS), the top's own ring registers came at
# 471.8 to 504.2 ps late at SS, and the slices' ring flops at 376.8 to 380.6 ps:
# 127.6 ps of skew in a slice instance's group, against the limit of 100. Each
# slice's ring pin gets BUFx12f behind its ring leaf, as its clk pin does, up to
# ECO_SLICE_RING_PIN_PS (360 ps late at SS), which puts the slices' ring flops
# at about 470 ps.
set ring_target [expr {[env_or ECO_SLICE_RING_PIN_PS 360.0] * 1e-12}]
proc ring_late_arrival {pin} {
  sta::worst_slack_cmd max
  set origin [get_property [sta::get_port_pin [get_ports ring_clk]] arrival_max_rise]
  expr {([get_property $pin arrival_max_rise] - $origin) * 1e-12}
}
# A BUFx12f behind another adds about 13.5 ps (run 20's second round), so the
# pins are measured again after each pass, up to three.
set ring_report [lmap pin [get_pins u_slice*/ring_clk] { format %.1f [expr {[ring_late_arrival $pin] * 1e12}] }]
for {set pass 0} {$pass < 3} {incr pass} {
  set ring_nets {}
  foreach pin [get_pins u_slice*/ring_clk] {
    set arrival [ring_late_arrival $pin]
    set leaf [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    set count [expr {int(round(($ring_target - $arrival) / 13.5e-12))}]
    if {$count < 1} continue
    if {$leaf eq "NULL" || !([string match ring_clock_leaf* [[$leaf getInst] getName]]
                             || [string match clock_topeco_delay* [[$leaf getInst] getName]])} {
      error "top_eco: [get_full_name $pin] is not driven by a ring trunk leaf"
    }
    lappend ring_nets {*}[delay_ahead [sta::sta_to_db_pin $pin] $count [[$leaf getInst] getLocation] $pin_master]
    puts [format "top_eco: pass %d, %s at %.1f ps late, %d buffers behind %s" $pass [get_full_name $pin] \
      [expr {$arrival * 1e12}] $count [[$leaf getInst] getName]]
  }
  if {![llength $ring_nets]} break
  foreach name [lsort -unique $ring_nets] {
    est::estimate_parasitic_net [get_nets [string map {\\ {}} $name]]
  }
  lappend branch_nets {*}$ring_nets
}
foreach name [lsort -unique $branch_nets] {
  est::estimate_parasitic_net [get_nets [string map {\\ {}} $name]]
}
puts "top_eco: slices' clock pins before at $pin_report ps, after at\
  [lmap pin [get_pins u_slice*/clk] { format %.1f [expr {[late_arrival $pin] * 1e12}] }] ps (late, SS)"
puts "top_eco: slices' ring clock pins before at $ring_report ps, after at\
  [lmap pin [get_pins u_slice*/ring_clk] { format %.1f [expr {[ring_late_arrival $pin] * 1e12}] }] ps (late, SS)"

branch_report "branches before" [measured_groups] $target

# PORT REGISTER BRANCHES
# Registers that a stream input reaches, or that reach a stream output, through
# logic alone, as the clock report finds them.
set port_cells {}
set stream_inputs [get_ports {jac_tdata* jac_tvalid jac_tlast p_tdata* p_tvalid p_tlast sp_tready}]
set stream_outputs [get_ports {jac_tready p_tready sp_tdata* sp_tvalid sp_tlast}]
foreach path [find_timing_paths -path_delay max -from $stream_inputs -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {[sta::object_type $pin] eq "Pin" && ![$pin is_top_level_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path [find_timing_paths -path_delay max -to $stream_outputs -group_path_count 100000 \
                -endpoint_path_count 100000 -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {[sta::object_type $pin] eq "Pin" && ![$pin is_top_level_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set port_branches {}
foreach name [dict keys $port_cells] {
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock==1"] {
    set input [branch_input [[sta::sta_to_db_pin $pin] getNet]]
    if {$input ne "none"} {
      dict set port_branches $input 1
    }
  }
}
puts [format "top_eco: %d stream port registers in %d branches, wanted at %.1f ps, the others at %.1f ps" \
  [dict size $port_cells] [dict size $port_branches] [expr {$port_target * 1e12}] [expr {$target * 1e12}]]
set removed 0
# A branch within 12 ps of its arrival can still hold the latest register of
# the top: on run 25 the south margin's branch (fill stations south 0 and 1,
# reduction stations 0 to 3) had its mean 6.9 ps after the agreed arrival and
# its latest register at 571.4 ps (flat clock report at SS), 100.8 ps after
# slice 3's earliest SRAM clock pin, against the limit of 100. With
# ECO_BRANCH_LATEST_PS, a branch whose latest register comes more than that
# after the agreed arrival loses the largest cell of its chain that leaves its
# mean at most 20 ps early, and is not balanced again (a buffer put back in
# would undo it).
set latest_bound [expr {[env_or ECO_BRANCH_LATEST_PS 0] * 1e-12}]
set trimmed {}
proc take_out_delay_cell {cell} {
  set in_net [[$cell findITerm A] getNet]
  set out_net [[$cell findITerm Y] getNet]
  set loads [lmap iterm [$out_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  odb::dbInst_destroy $cell
  foreach iterm $loads {
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
  lappend ::branch_nets [$in_net getName]
}
# Taking a delay cell out also sharpens the slew that the next stage sees, so a
# branch can come earlier than the cell's own delay; on run 20 one pass left
# the fill pads 33 ps early. Each pass is measured again, up to four.
# With ECO_BRANCH_BALANCE = 0 the branches are measured and left as they are
# (the fourth round, which repairs hold alone).
set balance [env_or ECO_BRANCH_BALANCE 1]
for {set pass 0} {$balance && $pass < 4} {incr pass} {
  set changed 0
  set groups [measured_groups]
  dict for {input times} $groups {
    set inst [$input getInst]
    set wanted [expr {[dict exists $port_branches $input] ? $port_target : $target}]
    if {[string match clock_pad? [$inst getName]]} {
      set wanted [expr {$target - 40e-12}]
    }
    set late [expr {[mean_of $times] - $wanted}]
    if {[dict exists $trimmed $input]} continue
    set trim [expr {$latest_bound > 0 && abs($late) <= 12e-12
                    && [tcl::mathfunc::max {*}$times] - $wanted > $latest_bound}]
    if {abs($late) <= 12e-12 && !$trim} continue
    # the chain ahead of the input, nearest first, with each cell's delay
    set chain {}
    set net [$input getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clock_*delay* [[$driver getInst] getName]]} break
      set cell [$driver getInst]
      set delay [expr {[slow_arrival [get_pins [$cell getName]/Y]] - [slow_arrival [get_pins [$cell getName]/A]]}]
      lappend chain [list $cell $delay]
      set net [[$cell findITerm A] getNet]
    }
    set taken 0
    set put 0
    if {$trim} {
      foreach entry [lsort -real -decreasing -index 1 $chain] {
        lassign $entry cell delay
        if {$delay > $late + 20e-12} continue
        puts [format "top_eco: branch %s, latest register at %.1f ps, a cell of %.1f ps out" [$inst getName] \
          [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [expr {$delay * 1e12}]]
        take_out_delay_cell $cell
        dict set trimmed $input 1
        incr taken
        break
      }
      if {!$taken} {
        puts [format "top_eco: branch %s, latest register at %.1f ps, no cell of its chain (%d) fits" [$inst getName] \
          [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [llength $chain]]
        dict set trimmed $input 1
      }
    } elseif {$late > 0} {
      foreach entry [lsort -real -decreasing -index 1 $chain] {
        lassign $entry cell delay
        if {abs($late - $delay) >= abs($late)} continue
        take_out_delay_cell $cell
        set late [expr {$late - $delay}]
        incr taken
      }
    } else {
      # A buffer goes in only where the branch is at least three quarters of
      # a buffer early: on run 23 two branches 12.1 and 14.5 ps early each
      # took one, came 8 to 10 ps late, and their latest registers then stood
      # 101.4 ps after slice 3's earliest SRAM clock pin (the limit is 100).
      set put [expr {int(floor(-$late / 23e-12 + 0.25))}]
      if {$put > 0} {
        lappend branch_nets {*}[delay_ahead $input $put]
      }
    }
    if {$taken || $put} {
      incr removed $taken
      set changed 1
      puts [format "top_eco: pass %d, branch %s, %d registers, mean %.1f ps, wanted %.1f ps, %d of %d delay cells out, %d buffers in" \
        $pass [$inst getName] [llength $times] [expr {[mean_of $times] * 1e12}] [expr {$wanted * 1e12}] $taken [llength $chain] $put]
    }
  }
  if {!$changed} break
  foreach name [lsort -unique $branch_nets] {
    if {[$block findNet $name] ne "NULL"} {
      est::estimate_parasitic_net [get_nets [string map {\\ {}} $name]]
    }
  }
  branch_report "branches after pass $pass" [measured_groups] $target
}
puts "top_eco: $removed delay cells taken out of the register branches, $buffers_added buffers added"
# The balance is judged at SS alone; each branch's mean at FF (midway between
# early and late, as the port budgets count) is printed for the record.
set fast_groups {}
# (at the script's level: the loop's names must not take ::corners)
dict for {fast_pin pin_corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict lappend fast_groups [[branch_input [[sta::sta_to_db_pin $fast_pin] getNet]] getInst] [dict get $pin_corners FF]
}
dict for {inst times} $fast_groups {
  puts [format "top_eco: branch %s, %d registers, mean %.1f ps at FF" [$inst getName] [llength $times] [expr {[mean_of $times] * 1e12}]]
}
# The port budgets count from the registers' mean arrival, which the balance moved.
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach name [lsort -unique $branch_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend split_nets $net
  }
}


# HOLD BUFFERS TAKEN OUT AGAIN
# Hold repair in the tree stage, the global route and each ECO round judged the
# clock as it stood then; the branch balance has moved it since. On run 21's
# result 1,264 of the 11,303 hold buffers lay on paths with 40 ps or more of
# hold slack at their output, and the buffers took 10.04% of the top's cell
# area (the project's limit is under 10%). With ECO_HOLD_RECOVER_PS set, each
# hold buffer whose output has at least that much slack, the largest first, is
# taken out; if any of its loads then has less than ECO_HOLD_RECOVER_FLOOR_PS
# (default 25) of hold slack at any corner, or if the worst setup slack at the
# loads of its input net falls below the setup margin and below what it was, a
# buffer of the same size goes back at its place. Its nets get placement
# estimates, and are routed again below. Trials of this section alone on run
# 21's result (scratch sessions) took 160 buffers out (11.7 um2) and put 2 back
# with a threshold of 45 ps and a floor of 30 ps, and 456 (33.2 um2) with 13
# put back at 40 and 25 ps, leaving the worst slacks at each corner as they were.
# A first version without the setup test read a worst setup slack of -609.8 ps
# after the edits that no path report showed; with the setup slacks read
# before each edit, the same edits read +17.31 ps. Run 22's third round, which
# took 431 buffers out after the repairs, lost 30 to 40 ps of hold once routed
# on input port paths to the Jacobian ingress (-6.8 ps at FF): there a hold
# buffer had driven 21 fF of wire to the register, and its input net's
# estimate after the merge fell short of the route. Only a buffer whose output
# net and whose merged input net each span at most ECO_HOLD_RECOVER_SPAN_UM
# (default 10 um, half the perimeter of their pins' box) is taken out, and the
# section runs ahead of the repairs, so that slew, setup and hold repair judge
# what it left.
set recover_ps [env_or ECO_HOLD_RECOVER_PS 0]
if {$recover_ps > 0} {
  set recover_floor [env_or ECO_HOLD_RECOVER_FLOOR_PS 25.0]
  set recover_span [expr {[env_or ECO_HOLD_RECOVER_SPAN_UM 10.0] * [$block getDbUnitsPerMicron]}]
  proc pins_span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      return 0
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
  }
  set recovered_nets {}
  set hold_index 0
  foreach name [dict keys $before] {
    if {[regexp {(?:^|/)hold([0-9]+)$} $name -> number] && $number >= $hold_index} {
      set hold_index [expr {$number + 1}]
    }
  }
  proc worst_load_slack {loads property} {
    set worst 1e9
    foreach load $loads {
      set value [get_property [get_pins [string map {\\ {}} $load]] $property]
      if {[string is double -strict $value] && $value < $worst} {
        set worst $value
      }
    }
    return $worst
  }
  sta::worst_slack_cmd min
  set candidates {}
  foreach inst [$block getInsts] {
    set leaf [lindex [split [$inst getName] /] end]
    if {![regexp {^hold[0-9]+$} $leaf] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set slack [get_property [get_pins [string map {\\ {}} [$inst getName]]/Y] slack_min]
    if {[string is double -strict $slack] && $slack >= $recover_ps && $slack < 1e6} {
      lappend candidates [list [$inst getName] $slack]
    }
  }
  puts "top_eco: [llength $candidates] hold buffers with $recover_ps ps or more of hold slack at their output"
  set taken 0
  set put_back 0
  set taken_area 0.0
  set units [$block getDbUnitsPerMicron]
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set slack [get_property [get_pins [string map {\\ {}} $name]/Y] slack_min]
    if {![string is double -strict $slack] || $slack < $recover_ps} continue
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} continue
    set loads [lmap iterm [$out_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 0} continue
    set merged [concat [lmap iterm [$in_net getITerms] { if {[$iterm getInst] ne $inst} { set iterm } else continue }] $loads]
    if {[pins_span [$out_net getITerms]] > $recover_span || [pins_span $merged] > $recover_span} continue
    set load_names [lmap iterm $loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    # every load that the input net will drive, and its worst setup slack now
    set net_loads $load_names
    foreach iterm [$in_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
        lappend net_loads [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
      }
    }
    set setup_before [worst_load_slack $net_loads slack_max]
    set master_cell [$inst getMaster]
    set orient [$inst getOrient]
    set master_area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $units / $units}]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm connect $in_net
    }
    odb::dbNet_destroy $out_net
    est::estimate_parasitic_net [get_nets [string map {\\ {}} [$in_net getName]]]
    set worst [worst_load_slack $load_names slack_min]
    set setup_after [worst_load_slack $net_loads slack_max]
    if {$worst < $recover_floor || ($setup_after < $setup_before - 1.0 && $setup_after < $setup_margin)} {
      # the buffer goes back by the database, as it came out: the resizer's own
      # commands refuse nets that the database made or took out after its
      # estimate (EST-0104)
      set prefix [string range $name 0 [string last / $name]]
      while {[$block findInst ${prefix}hold$hold_index] ne "NULL" || [dict exists $before ${prefix}hold$hold_index]
             || [$block findNet ${prefix}net_hold_topeco_$hold_index] ne "NULL"} {
        incr hold_index
      }
      set back [odb::dbInst_create $block $master_cell ${prefix}hold$hold_index]
      $back setOrient $orient
      $back setLocation $x $y
      $back setPlacementStatus PLACED
      set back_net [odb::dbNet_create $block ${prefix}net_hold_topeco_$hold_index]
      [$back findITerm A] connect $in_net
      [$back findITerm Y] connect $back_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $back_net
      }
      foreach net [list $in_net $back_net] {
        est::estimate_parasitic_net [get_nets [string map {\\ {}} [$net getName]]]
      }
      lappend recovered_nets [$back_net getName]
      incr hold_index
      incr put_back
      continue
    }
    lappend recovered_nets [$in_net getName]
    incr taken
    set taken_area [expr {$taken_area + $master_area}]
  }
  puts [format "top_eco: %d hold buffers taken out (%.1f um2), %d put back" $taken $taken_area $put_back]
  report_figures recovered
  # their nets are estimated again below, over the extraction
  foreach name [lsort -unique $recovered_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend split_nets $net
    }
  }
}


# LONG NETS
# repair_design judges a net by its own placement estimate. On run 14 it passed
# the long nets from fill stations 1 to the last two slices of their row, whose
# drivers (INVx2 and INVx3) still missed the slew limit by up to 0.18 ns in
# sign-off's extraction after the ECO. Every net that misses the limit in the
# extraction gets a buffer half way from its driver to the far half of its
# loads, which that buffer then drives. On run 22 the third round buffered the
# 8 nets that missed and routed again; 4 other outputs of fill stations 1, then
# below the limit, came 17 to 25 ps over it once their neighbours were routed
# again. With ECO_LONG_NET_SLEW_PS below the library's 320 ps, a net is judged
# against that figure here, so that such nets are buffered too.
set long_limit [env_or ECO_LONG_NET_SLEW_PS 320.0]
# the nets that miss the limits as loaded (the libraries' own), before the
# tighter figure, which also reaches the slices' pins and the ports, where the
# libraries set none
proc slew_violator_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set report [sta::redirect_string_end]
  set nets {}
  foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 1 && [[sta::sta_to_db_pin $pin] getNet] ne "NULL"} {
      dict set nets [[[sta::sta_to_db_pin $pin] getNet] getName] 1
    }
  }
  return $nets
}
set violator_nets [slew_violator_nets]
if {$long_limit < 320.0} {
  set_max_transition $long_limit [current_design]
}
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set slew_report [sta::redirect_string_end]
if {$long_limit < 320.0} {
  # set_max_transition has no undo; a figure far above any slew leaves the
  # libraries' own limits to rule again. Run 23 set 320 ps here instead, which
  # gave the slices' pins and the ports a limit that no library sets, and the
  # repairs then buffered nets over the slices.
  set_max_transition 1e6 [current_design]
}
set upsize_mode [env_or ECO_LONG_NET_UPSIZE 0]
set long_nets {}
set port_pins 0
set slice_pins 0
set slice_worst 0.0
set slice_worst_pin ""
set slice_driven {}
foreach {line pin_name slew} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    if {[llength [get_ports -quiet $pin_name]] == 1} {
      incr port_pins
    } else {
      puts "top_eco: slew pin $pin_name not found"
    }
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  # In this mode the slices' pins are judged too, though the slice's Liberty
  # view sets them no limit: flat timing, with the slice's own cells behind
  # them, read 47 pins inside slices 2, 3 and 7 over their libraries' limits on
  # run 23 (568.3 ps at worst, on the cells behind fill inputs) and 509 on run
  # 24 (6,868 ps at worst, behind slice 4's ring inputs, whose net from slice 3
  # run 23 had buffered half way). A net that a top cell drives is mended at
  # its driver below; a net that a slice drives is counted apart, and gets a
  # chain of repeaters along the margins and the strip if it is long.
  if {$upsize_mode && [[[$db_pin getInst] getMaster] isBlock]} {
    set net [$db_pin getNet]
    set source [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$source eq "NULL" || [[[$source getInst] getMaster] isBlock]} {
      incr slice_pins
      if {$slew > $slice_worst} {
        set slice_worst $slew
        set slice_worst_pin $pin_name
      }
      if {$source ne "NULL" && [$net getSigType] ne "CLOCK"} {
        dict set slice_driven [$net getName] $net
      }
      continue
    }
  }
  set net [$db_pin getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  if {![dict exists $long_nets [$net getName]] || [lindex [dict get $long_nets [$net getName]] 1] < $slew} {
    dict set long_nets [$net getName] [list $net $slew]
  }
}
if {$upsize_mode} {
  puts [format "top_eco: %d pins over %.0f ps: %d nets driven by top cells, %d pins on nets that slices drive (worst %s, %.1f ps), %d ports" \
    [llength [regexp -all -inline -line {\(VIOLATED\)} $slew_report]] $long_limit [dict size $long_nets] $slice_pins \
    $slice_worst_pin $slice_worst $port_pins]
}

# With ECO_LONG_NET_UPSIZE = 1, a long net is mended where it starts, and no
# cell goes out along it. On run 23 the third round put a buffer half way along
# each of 461 such nets; for the nets that cross the slices that place lay over
# a slice, the legalization moved those buffers, and the repairs' own, to the
# nearest free sites in a channel (nine BUFx16f together between slices 5 and
# 6), and sign-off read 14 pins over the limit where run 21 had read 8. Two of
# the nets were constant (tie cells for slice 2's slice_id bits). Now a net
# that a top cell drives is taken where a pin of a top cell or a slice's input
# pin sees more than the figure (see above); an inverter, buffer or
# flip-flop that drives it takes the smallest size of its kind with at least
# twice its drive, and more where the slew is over 500 ps (the slew over 250
# ps times its drive), or the largest; any other top cell, save the largest inverters and buffers,
# gets a BUFx12f beside it that drives the net; nets from tie cells, from the
# slices' pins and nets with a port are left, unless they miss the limits as
# loaded, and are listed. The cells are resized here and the buffers go in
# after the estimator's set-up below. (A first try of this round judged the
# slices' pins against the figure too, and stopped on EST-0104.)
proc stronger_master {name {ratio 2.0}} {
  set ladders {
    INV {1 2 3 4 5 6 8 11 13}
    BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
    DFFHQN {1 2 3}
  }
  if {![regexp {^(INV|BUF|DFFHQN)x([0-9]+f?)_ASAP7_75t_(R|L|SL)$} $name -> kind size vt]} {
    return ""
  }
  set drive [string trimright $size f]
  set wanted [expr {$kind eq "DFFHQN" ? 3 : $drive * max(2.0, $ratio)}]
  set pick ""
  foreach step [dict get $ladders $kind] {
    set strength [string trimright $step f]
    if {$strength <= $drive} continue
    set pick $step
    if {$strength >= $wanted} break
  }
  if {$pick eq ""} {
    return ""
  }
  set master [[ord::get_db] findMaster ${kind}x${pick}_ASAP7_75t_$vt]
  expr {$master eq "NULL" ? "" : $master}
}

# WAYS ALONG THE MARGINS AND THE STRIP
# A long net's way from its driver to a load, along the south or north margin's
# middle line and the strip's middle line (the spine), as the scan links are
# laid in the placement (flow/scripts/top_scan_links.tcl); repeaters on those
# lines find rows when the placement is legalized.
set units [$block getDbUnitsPerMicron]
set array_west 1e18
set array_south 1e18
set array_north -1e18
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "spu_slice"} continue
  set box [$inst getBBox]
  set array_west [expr {min($array_west, [$box xMin] / double($units))}]
  set array_south [expr {min($array_south, [$box yMin] / double($units))}]
  set array_north [expr {max($array_north, [$box yMax] / double($units))}]
}
set core [$block getCoreArea]
set spine [expr {([$core xMin] / double($units) + $array_west) / 2}]
set track(south) [expr {([$core yMin] / double($units) + $array_south) / 2}]
set track(north) [expr {($array_north + [$core yMax] / double($units)) / 2}]
set middle [expr {($array_south + $array_north) / 2}]
proc hop_region {x y} {
  if {$x < $::array_west} {
    return strip
  }
  expr {$y < $::middle ? "south" : "north"}
}
proc hop_route {from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set from_region [hop_region $from_x $from_y]
  set to_region [hop_region $to_x $to_y]
  set points [list $from]
  if {$from_region eq $to_region && $from_region eq "strip"} {
    lappend points [list $::spine $from_y] [list $::spine $to_y]
  } elseif {$from_region eq $to_region} {
    lappend points [list $from_x $::track($from_region)] [list $to_x $::track($from_region)]
  } else {
    if {$from_region eq "strip"} {
      lappend points [list $::spine $from_y]
    } else {
      lappend points [list $from_x $::track($from_region)] [list $::spine $::track($from_region)]
    }
    if {$to_region eq "strip"} {
      lappend points [list $::spine $to_y]
    } else {
      lappend points [list $::spine $::track($to_region)] [list $to_x $::track($to_region)]
    }
  }
  lappend points $to
  return $points
}
proc hop_length {points} {
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}
# points every step along the way from the first, none nearer its end than the tail
proc hop_points {points step tail {first ""}} {
  set total [hop_length $points]
  set result {}
  set walked 0.0
  set next [expr {$first eq "" ? $step : $first}]
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next <= $walked + $length && $next <= $total - $tail} {
      set fraction [expr {$length > 0 ? ($next - $walked) / $length : 0.0}]
      lappend result [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
      set next [expr {$next + $step}]
    }
    set walked [expr {$walked + $length}]
  }
  return $result
}
proc iterm_um {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / double($::units)}] [expr {$y / double($::units)}]
}

# the longest way from a net's driver to one of its loads
proc farthest_load {net} {
  set from [iterm_um [$net getFirstOutput]]
  set far ""
  set far_length -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set length [hop_length [hop_route $from [iterm_um $iterm]]]
    if {$length > $far_length} {
      set far_length $length
      set far [iterm_um $iterm]
    }
  }
  list $far $far_length
}
# ECO_HOP_MIN_UM: a net whose way is longer is laid with repeaters (see
# SLICE-DRIVEN HOPS below); with ECO_HOP_TOP = 1 that holds for nets that top
# cells drive too, which are then not upsized
set hop_min [env_or ECO_HOP_MIN_UM 400.0]
set hop_top [env_or ECO_HOP_TOP 0]
set top_hops {}
set index 0
set upsized 0
set beside 0
set left {}
set swaps {}
set inserts {}
dict for {name entry} $long_nets {
  lassign $entry net slew
  set driver [[$net getFirstOutput] getInst]
  set master_name [[$driver getMaster] getName]
  if {$upsize_mode} {
    set block_driven [[$driver getMaster] isBlock]
    if {[string match TIE* $master_name] || $block_driven || [llength [$net getBTerms]] > 0} {
      if {![dict exists $violator_nets $name]} {
        lappend left "$name ([format %.1f $slew] ps, $master_name)"
        continue
      }
    } else {
      if {$hop_top && [lindex [farthest_load $net] 1] > $hop_min} {
        dict set top_hops $name $net
        continue
      }
      set stronger [stronger_master $master_name [expr {$slew / 250.0}]]
      if {$stronger ne ""} {
        puts [format "top_eco: long net %s, %.1f ps: %s %s to %s" $name $slew [$driver getName] $master_name [$stronger getName]]
        lappend swaps [list $driver $stronger]
        incr upsized
        continue
      }
      if {[regexp {^(INV|BUF)x} $master_name]} {
        lappend left "$name ([format %.1f $slew] ps, $master_name, the largest of its kind)"
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        }
      }
      lassign [$driver getLocation] x y
      puts [format "top_eco: long net %s, %.1f ps: a BUFx12f beside %s (%s), %d loads" $name $slew [$driver getName] \
        $master_name [llength $loads]]
      lappend inserts [list BUFx12f_ASAP7_75t_R $loads $x $y]
      incr beside
      continue
    }
  }
  lassign [far_half $net $driver] moved far_x far_y
  if {[llength $moved] == 0} continue
  set box [$driver getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2 + $far_x) / 2}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2 + $far_y) / 2}]
  set loads [lmap iterm $moved { get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }]
  puts "top_eco: buffering $name, [llength $loads] of [expr {[llength [$net getITerms]] - 1}] loads"
  lappend inserts [list BUFx6f_ASAP7_75t_R $loads $x $y]
}
foreach swap $swaps {
  lassign $swap driver stronger
  $driver swapMaster $stronger
}
foreach entry $left {
  puts "top_eco: long net left as it is: $entry"
}
puts "top_eco: [dict size $long_nets] long nets: $upsized drivers upsized, $beside to be buffered beside their driver,\
  [expr {[llength $inserts] - $beside}] half way, [dict size $top_hops] to be laid with repeaters, [llength $left] left"

# SLICE-DRIVEN HOPS
# A slice drives some long nets itself: the ring from slice 3 (south row, east)
# to slice 4 (north row, west) runs about 1,000 um from one output to one input,
# and flat timing of run 24 read 2,797 to 6,868 ps behind slice 4's nine ring
# inputs. With ECO_LONG_NET_UPSIZE = 1, each net that a slice drives and that
# the long-net figure caught above, where the way from its driver to its
# farthest load along the margins and the strip is longer than ECO_HOP_MIN_UM
# (default 400 um), is laid again along that way with a BUFx4f every 100 um:
# the repeaters go on the margin's or the strip's middle line (see WAYS above).
# Flat timing of run 25 then read 469 pins inside the slices over their slew
# limit, 359 of them behind fill_data inputs of slices 2, 3, 6 and 7, on nets
# of 150 to 370 um from fill stations 1 whose drivers the round had upsized to
# INVx13 and BUFx24 (up to 1,332 ps at slice 3's rst, whose path missed setup
# by 9.3 ps with 439 ps in the wire), and 47 behind ring inputs on the 206 um
# nets between neighbouring slices: the wires' resistance, not the drivers,
# set those slews. With ECO_HOP_TOP = 1 the nets that top cells drive are laid
# alike. Each load takes the driver or the repeater nearest to it, and the
# chain ends at the last repeater that drives a load. The first repeater of
# each net comes 50 to 100 um from its driver, in steps of 10 um from net to
# net, so that the chains of a bus do not pile their repeaters on one spot.
set hops 0
set hop_cells 0
set hop_nets [dict merge $slice_driven $top_hops]
if {$upsize_mode && [dict size $hop_nets]} {
  set hop_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set hop_index 0
  dict for {name net} $hop_nets {
    set from [iterm_um [$net getFirstOutput]]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {![llength $loads] || [llength [$net getBTerms]]} {
      puts "top_eco: net $name has a port or no load, and is not laid again"
      continue
    }
    lassign [farthest_load $net] far far_length
    if {$far_length <= $hop_min} continue
    set points [hop_points [hop_route $from $far] 100.0 20.0 [expr {100.0 - 10.0 * ($hops % 6)}]]
    # each load to the nearest source: 0 is the driver, k the k-th repeater
    set sources [linsert $points 0 $from]
    set taken {}
    set last 0
    foreach iterm $loads {
      lassign [iterm_um $iterm] load_x load_y
      set best 0
      set best_distance 1e18
      for {set k 0} {$k < [llength $sources]} {incr k} {
        lassign [lindex $sources $k] x y
        set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lappend taken [list $iterm $best]
      set last [expr {max($last, $best)}]
    }
    set source_nets [list $net]
    foreach point [lrange $points 0 [expr {$last - 1}]] {
      while {[$block findInst hop_topeco_$hop_index] ne "NULL" || [dict exists $before hop_topeco_$hop_index]
             || [$block findNet net_hop_topeco_$hop_index] ne "NULL"} {
        incr hop_index
      }
      set repeater [odb::dbInst_create $block $hop_master hop_topeco_$hop_index]
      lassign $point x y
      $repeater setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect [lindex $source_nets end]
      set source [odb::dbNet_create $block net_hop_topeco_$hop_index]
      [$repeater findITerm Y] connect $source
      lappend source_nets $source
      lappend split_nets $source
      incr hop_index
      incr hop_cells
    }
    foreach entry $taken {
      lassign $entry iterm k
      if {$k == 0} continue
      $iterm disconnect
      $iterm connect [lindex $source_nets $k]
    }
    lappend split_nets $net
    incr hops
    puts [format "top_eco: %s net %s, %.0f um along the margins, %d repeaters, %d loads" \
      [expr {[dict exists $slice_driven $name] ? "slice-driven" : "top-driven"}] $name $far_length $last [llength $loads]]
  }
}
puts "top_eco: $hops long nets laid with $hop_cells repeaters ([dict size $slice_driven] slice-driven and\
  [dict size $top_hops] top-driven nets taken)"

# TIE CELLS BESIDE THE SLICES
# The three slice_id inputs of slice 2 took their constants from tie cells that
# the placement had left in the strip, 570 um away: flat timing of run 25 read
# 1,216 to 1,515 ps at the cells behind them, the worst slews in the design,
# and the round above leaves constant nets alone. With ECO_LONG_NET_UPSIZE = 1,
# a tie cell that drives only one slice input, more than 50 um from it, is
# moved to 2 um outside the slice's edge nearest that pin, and the legalization
# below finds it a site.
set tie_moves 0
if {$upsize_mode} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} continue
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
      lassign [iterm_um $iterm] pin_x pin_y
      lassign [iterm_um $driver] tie_x tie_y
      if {abs($pin_x - $tie_x) + abs($pin_y - $tie_y) <= 50.0} continue
      set tie [$driver getInst]
      set width [expr {[[$tie getMaster] getWidth] / double($units)}]
      set height [expr {[[$tie getMaster] getHeight] / double($units)}]
      set west [expr {$pin_x - [$box xMin] / double($units)}]
      set east [expr {[$box xMax] / double($units) - $pin_x}]
      set south [expr {$pin_y - [$box yMin] / double($units)}]
      set north [expr {[$box yMax] / double($units) - $pin_y}]
      set nearest [expr {min($west, $east, $south, $north)}]
      if {$nearest == $south} {
        set x $pin_x
        set y [expr {[$box yMin] / double($units) - 2.0 - $height}]
      } elseif {$nearest == $north} {
        set x $pin_x
        set y [expr {[$box yMax] / double($units) + 2.0}]
      } elseif {$nearest == $west} {
        set x [expr {[$box xMin] / double($units) - 2.0 - $width}]
        set y $pin_y
      } else {
        set x [expr {[$box xMax] / double($units) + 2.0}]
        set y $pin_y
      }
      $tie setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
      $tie setPlacementStatus PLACED
      lappend split_nets $net
      incr tie_moves
      puts [format "top_eco: tie cell %s for %s/%s moved from (%.1f, %.1f) to (%.1f, %.1f)" [$tie getName] \
        [$inst getName] [[$iterm getMTerm] getName] $tie_x $tie_y $x $y]
    }
  }
}
puts "top_eco: $tie_moves tie cells moved beside the slices"

# DONE AND READY LINES
# Each slice's done port runs to the control block in the strip through a chain
# of repeaters (BUFx12f and BUFx16f in RVT) and a gate. Flat timing counts the
# top's part of a slice output path from the mean register arrival against the
# slice budget (60% of the period, 640 ps), and on run 21 the done ports of
# slices 3 and 7, the farthest from the strip, used 770.7 and 774.9 ps: their
# paths met setup only because the control block's registers are clocked early.
# In a scratch session on run 21's result, the same cells in SLVT took 172 and
# 176 ps off those two paths at SS (BUFx24 in SLVT instead gave only 94 and 99).
# Every slice's done chain, up to and with its first cell that is not a
# buffer, takes the SLVT flavour of its cells. On run 23 the ready port of
# slice 7 then used 707.9 ps of its 640 (the done ports were within), and its
# line is the same chain of BUFx12f repeaters, so the ready lines are treated
# alike.
set done_swaps 0
foreach pin [get_pins {u_slice*/done u_slice*/ready}] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getInst]
        break
      }
    }
    if {$next eq "NULL"} break
    set name [[$next getMaster] getName]
    if {[regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL fast]} {
      set master [[ord::get_db] findMaster $fast]
      if {$master ne "NULL"} {
        $next swapMaster $master
        incr done_swaps
      }
    }
    if {![string match BUF* $name]} break
    set net [[$next findITerm Y] getNet]
  }
}
puts "top_eco: $done_swaps cells on the slices' done and ready lines in SLVT"

# The estimator is set up again over the new nets and cells, since the
# resizer refuses a state in which the database changed after it (EST-0104 on
# run 18's second round, and on a first try of this round, whose resized
# drivers came after the set-up). The long nets' buffers go in after it.
estimate_parasitics -placement
read_parasitics
foreach net [lsort -unique $split_nets] {
  est::estimate_parasitic_net [get_nets [string map {\\ {}} [$net getName]]]
}
report_figures split
foreach insert $inserts {
  lassign $insert buffer_cell loads x y
  insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name slewbuf_topeco_$index \
    -net_name net_slew_topeco_$index
  incr index
}
puts "top_eco: $index long nets buffered"

# SLEW AND CAPACITANCE
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
report_figures repaired

# SETUP, THEN HOLD
repair_timing -setup -setup_margin $setup_margin -verbose
report_figures setup
# The reduction stations' registers capture the slices' red_data. Flat timing
# of run 23 across both levels read hold at FF 8 ps below sign-off's on those
# paths (-0.2 ps from u_slice0 into u_red_station0, where sign-off, with the
# slice's Liberty view, read +7.9 ps at worst), since the view's one arc per
# port cannot hold the slice's own clock path to each port register. With
# ECO_STATION_HOLD_EXTRA_PS, those registers' clock pins take that much more
# hold uncertainty while hold is repaired, and lose it before the constraints
# are written.
set station_extra [env_or ECO_STATION_HOLD_EXTRA_PS 0]
set station_pins {}
if {$station_extra > 0} {
  foreach pin [all_registers -clock_pins] {
    if {[string match u_red_station* [get_full_name $pin]]} {
      lappend station_pins $pin
    }
  }
  if {![llength $station_pins]} {
    error "top_eco: no register clock pins in the reduction stations"
  }
  # the constraints' own hold uncertainty, which a pin's figure replaces
  set_clock_uncertainty -hold [expr {10.0 + $station_extra}] $station_pins
  puts "top_eco: [llength $station_pins] reduction station registers repaired with [expr {$hold_margin + $station_extra}] ps of hold margin"
}
repair_timing -hold -hold_margin $hold_margin -verbose
if {[llength $station_pins]} {
  unset_clock_uncertainty -hold $station_pins
}
report_figures hold

# LEGALIZE
# Only new, moved and resized cells may move, so every other placed cell is locked for the
# placer and released after it. The top's cells keep to the strip and margins,
# which the slices' halos and blockages already bound.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lrange [dict get $before $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Only the nets whose pins the edits changed keep no wire, with those of every
# cell within 2 um of a new, moved or resized cell, whose pin access the new
# cells can take. The other nets keep their detailed wires, and with them the
# delays that the repairs were judged on. On run 14 a full reroute moved hold at
# FF by up to 31 ps and setup at SS by up to 53 ps from the repaired figures.
# An earlier partial reroute there found changed nets by their pin count, which
# misses a net that loses one pin and gains another (a repair that takes out a
# buffer with one load does that), and it stopped on DRT-0206 with kept wires on
# three nets that reached none of one of their pins. Nets are now compared pin
# by pin. With ECO_REROUTE = all, every signal wire is
# taken out. The layers and adjustments are those of pre_grt_top.tcl.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed_cells $inst
  }
}
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
set units [$block getDbUnitsPerMicron]
set reach [expr {2 * $units}]
set bin_width [expr {5 * $units}]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  dict lappend bins [list $y [expr {$x / $bin_width}]] $inst
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $changed_cells {
  set box [$inst getBBox]
  foreach dy [list [expr {-$row_height}] 0 $row_height] {
    set y [expr {[$box yMin] + $dy}]
    for {set bin [expr {([$box xMin] - $reach) / $bin_width - 1}]} {$bin <= ([$box xMax] + $reach) / $bin_width} {incr bin} {
      if {![dict exists $bins [list $y $bin]]} continue
      foreach neighbour [dict get $bins [list $y $bin]] {
        set other [$neighbour getBBox]
        if {[$other xMax] + $reach < [$box xMin] || [$other xMin] - $reach > [$box xMax]} continue
        foreach iterm [$neighbour getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set reroute [$net getName] $net
          }
        }
      }
    }
  }
}
if {[env_or ECO_REROUTE changed] eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "top_eco: [llength $changed_cells] cells new, moved or resized; [dict size $reroute] nets to route, $destroyed wires taken out"
# Clock nets keep to M4 and above, as in the flow's own global route (the
# platform's fastroute.tcl, MIN_CLK_ROUTING_LAYER = M4), and as the estimate of
# the new clock nets assumes (set_wire_rc -clock -layer M5). Run 20's second
# round let them onto M2 and M3: its full route put the trunk's long nets there
# (clock_west_clk 100.9 um on M2, against 102.7 um on M4 in the first route),
# the slices' clock pins came 57 ps later at SS than the repairs had assumed,
# and hold at FF missed by 39 ps.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
pin_access
# On run 14 a fresh global route with ten congestion iterations ended with 982
# overflowing M6 edges along the margins (the first route had none after its
# incremental repairs). It gets more iterations here, and what overflow is left
# goes on to the detailed router, whose violations stop the routing script.
global_route -congestion_iterations 50 -congestion_report_file $::env(ECO_REPORT_DIR)/congestion_eco.rpt \
  -allow_congestion -verbose

# The constraints as the repairs left them; routing changes none of them.
write_sdc -no_timestamp $::env(ECO_OUTPUT_SDC)

# DETAILED ROUTING, FILL AND RESULT (flow/scripts/top_eco_route.tcl), in this
# session first. If the router stops on DRT-1231, that script takes out the
# named pins' nets and their neighbours' too and writes the database for a
# session of its own (see flow/flow.mk).
set ::eco_route_in_session 1
source [file join [file dirname [info script]] top_eco_route.tcl]
