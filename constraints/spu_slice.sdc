source /opt/signoff/sdc.tcl
source constraints/slice_budget.tcl

# MODE
# Sign-off names func or shift. The implementation flow runs the functional
# clocks with scan_en free, so that shift paths also get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "spu_slice.sdc: unknown mode $mode"
}

proc matched_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "spu_slice.sdc: no port matches $pattern"
    }
    lappend found {*}$ports
  }
  return $found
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
# The SRAM and register file views are typical only, so they take twice the cell derate.
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_check $macro_cells

# PORT ELECTRICAL
# The timing views for the top are written without a driving cell, because
# write_timing_model would count the clock port's driver into every arc.
if {![info exists ::env(SLICE_VIEWS)] || $::env(SLICE_VIEWS) ne "1"} {
  set_driving_cell -lib_cell $slice_port_driver [all_inputs]
}
set_load $slice_port_load [all_outputs]

# PORT BUDGETS
set outside(clk) [at_mean_arrival clk]
set outside(ring_clk) [at_mean_arrival ring_clk]
dict for {interface budget} $slice_budget {
  set clock [dict get $budget clock]
  set delay [expr {[dict get $budget share] * $period($clock)}]
  set ports [matched_ports [dict get $budget ports]]
  if {[dict get $budget direction] eq "input"} {
    set_input_delay {*}$outside($clock) -max $delay $ports
    set_input_delay {*}$outside($clock) -min 0 $ports
  } else {
    set_output_delay {*}$outside($clock) -max $delay $ports
    set_output_delay {*}$outside($clock) -min 0 $ports
  }
}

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
