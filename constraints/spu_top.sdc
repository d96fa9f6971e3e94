source /opt/signoff/sdc.tcl

# MODE
# Sign-off names func or shift. The implementation flow runs the functional
# clocks with scan_en free, so that shift paths also get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "spu_top.sdc: unknown mode $mode"
}

proc matched_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "spu_top.sdc: no port matches $pattern"
    }
    lappend found {*}$ports
  }
  return $found
}

proc chain_ports {name first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "${name}\[$chain\]"
  }
  return $names
}

# CLOCKS
set period(clk) 1066.67
set period(ring_clk) 10000.0
if {$mode eq "shift"} {
  set period(clk) 10000.0
}
create_clock -name clk -period $period(clk) [matched_ports clk]
create_clock -name ring_clk -period $period(ring_clk) [matched_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST MODE
# scan_en is held low in functional mode and high in shift mode, as the tester drives it.
if {$mode eq "func"} {
  set_case_analysis 0 [matched_ports scan_en]
}
# scan_en is held high through every shift cycle.
if {$mode eq "shift"} {
  set_case_analysis 1 [matched_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The slice SRAMs and register files have a typical view only, so they take twice
# the cell derate. They are loaded only when the slices are timed flat.
set macro_cells [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $macro_cells]} {
  set_timing_derate -early 0.90 -cell_delay $macro_cells
  set_timing_derate -late 1.10 -cell_delay $macro_cells
  set_timing_derate -late 1.10 -cell_check $macro_cells
}

# PORT ELECTRICAL
# The timing views for the chip are written without a driving cell, because
# the block that drives each input brings its own.
if {![info exists ::env(TOP_VIEWS)] || $::env(TOP_VIEWS) ne "1"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
}
set_load 10.0 [all_outputs]

# NEIGHBOURS' CLOCK
# The stream ports are timed against the clock of the PCG engine and the
# linearization block, which are balanced to 600 ps of insertion at SS. At FF
# their trees are taken to shrink as this block's own does (run 26: port
# registers at 388.5 ps against 555.5 ps at SS), so 420 ps. Each stream delay is
# offset by that arrival less our own mean, only ever toward the harder check:
# a -max never falls below its budget and a -min never rises above 0. With
# several corners in one session the worst offsets of all of them apply. The
# typical corner is timed from our own mean.
set neighbour_arrival(slow) 600.0
set neighbour_arrival(fast) 420.0

proc corner_role {name} {
  if {[llength [sta::scenes]] == 1 && [info exists ::env(SIGNOFF_ROLE)]} {
    return $::env(SIGNOFF_ROLE)
  }
  switch -regexp -- $name {
    {^(SS|WC)} { return slow }
    {^(FF|BC)} { return fast }
    {^(TT|TC)} { return typical }
  }
  error "spu_top.sdc: corner $name has no known role; set SIGNOFF_ROLE"
}

set neighbour_later 0.0
set neighbour_earlier 0.0
foreach neighbour_scene [sta::scenes] {
  set own_arrival [mean_clock_arrival clk $neighbour_scene]
  # before the tree every register sits at the clock edge
  if {$own_arrival == 0.0} {
    continue
  }
  set neighbour_role [corner_role $neighbour_scene]
  if {![info exists neighbour_arrival($neighbour_role)]} {
    continue
  }
  set neighbour_offset [expr {$neighbour_arrival($neighbour_role) - $own_arrival}]
  set neighbour_later [expr {max($neighbour_later, $neighbour_offset)}]
  set neighbour_earlier [expr {min($neighbour_earlier, $neighbour_offset)}]
}

# PORT BUDGETS
# Delays are the functional budgets in ps, and shift mode keeps the same share of
# its period. scan_en holds still through a whole shift, so it brings no
# transition within a cycle and is timed from the clock edge. The tester takes
# 30% of a shift cycle at the scan ports and the slices take 40% of it, which
# leaves 30% (3 ns) for the repeaters along the strip and the margins.
set scale [expr {$period(clk) / 1066.67}]
set outside(clk) [at_mean_arrival clk]
set outside(ring_clk) [at_mean_arrival ring_clk]
set top_budget [list \
  {jac_tdata[*] jac_tvalid jac_tlast}     clk      input  587.0  stream \
  {jac_tready}                            clk      output 587.0  stream \
  {p_tdata[*] p_tvalid p_tlast sp_tready} clk      input  427.0  stream \
  {sp_tdata[*] sp_tvalid sp_tlast}        clk      output 480.0  stream \
  {p_tready}                              clk      output 480.0  stream \
  {ring_in_data[*] ring_in_valid}         ring_clk input  5000.0 own \
  {ring_out_data[*] ring_out_valid}       ring_clk output 5000.0 own \
  {scan_en}                               clk      input  0.0    own \
  [chain_ports scan_in 2 105]              clk      input  320.0  own \
  [chain_ports scan_out 2 105]             clk      output 320.0  own \
  [chain_ports scan_in 0 1]               ring_clk input  3000.0 own \
  [chain_ports scan_out 0 1]              ring_clk output 3000.0 own \
]
foreach {patterns clock direction delay reference} $top_budget {
  if {$clock eq "clk"} {
    set delay [expr {$delay * $scale}]
  }
  set later 0.0
  set earlier 0.0
  if {$reference eq "stream"} {
    set later $neighbour_later
    set earlier $neighbour_earlier
  }
  set ports [matched_ports $patterns]
  if {$direction eq "input"} {
    set_input_delay {*}$outside($clock) -max [expr {$delay + $later}] $ports
    set_input_delay {*}$outside($clock) -min $earlier $ports
  } else {
    set_output_delay {*}$outside($clock) -max [expr {$delay - $earlier}] $ports
    set_output_delay {*}$outside($clock) -min [expr {-$later}] $ports
  }
}

# FLOW MODE
# The layout flow leaves scan_en free, so that shift paths get hold repair. Setup
# from scan_en and the scan ports is then timed at the shift period in shift mode
# and has no path in func mode, so the flow does not size it for one functional cycle.
if {$mode eq "flow"} {
  set_false_path -setup -from [matched_ports {scan_en scan_in[*]}]
  set_false_path -setup -to [matched_ports {scan_out[*]}]
}

# RESETS
set_input_delay 0 -clock clk [matched_ports rst_n]
set_input_delay 0 -clock ring_clk [matched_ports ring_rst_n]
# rst_n is asynchronous at the pin and reaches only its synchronizer, so it is
# bounded by one clk period and has no hold check.
set_max_delay -ignore_clock_latency -from [matched_ports rst_n] $period(clk)
# Hold of the raw reset is covered by its synchronizer.
set_false_path -hold -from [matched_ports rst_n]
# ring_rst_n is asynchronous at the pin and reaches only its synchronizer, so it
# is bounded by one clk period, the shorter one, and has no hold check.
set_max_delay -ignore_clock_latency -from [matched_ports ring_rst_n] $period(clk)
# Hold of the raw ring reset is covered by its synchronizer.
set_false_path -hold -from [matched_ports ring_rst_n]

# CROSSINGS
# clk and ring_clk are asynchronous, and every crossing passes spu_sync or
# spu_handshake. Each crossing path is bounded by the shorter period and has no hold check.
set crossing_bound [expr {min($period(clk), $period(ring_clk))}]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $crossing_bound
# Reverse direction of the same crossings, bounded alike.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $crossing_bound
# A synchronizer samples the crossing asynchronously, so hold has no meaning here.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Reverse direction, for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
