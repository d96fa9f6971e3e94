source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[llength $::env(CORNERS)] != 1} {
  error "write_views: one corner a session, got $::env(CORNERS)"
}
set view_corner $::env(CORNERS)
set view_design $::env(DESIGN_NAME)

# PARASITICS
proc read_view_parasitics {} {
  if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
  } else {
    estimate_parasitics -placement
  }
}
read_view_parasitics

# CONSTRAINTS
# The views are written from the block's own SDC as it stands after the tree,
# with one corner loaded and no driving cell on the inputs. The top's SDC
# measures the clock arrival as it is read, so the parasitics come first, and
# they are read again after it because loads set later are timed only then.
set ::env([dict get {spu_slice SLICE_VIEWS spu_top TOP_VIEWS} $view_design]) 1
# The SDC sets names of its own (mode, corner and others), so these differ.
set view_mode ""
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  set view_mode $::env(VIEW_MODE)
  set ::env(SIGNOFF_MODE) $view_mode
}
set ::clock_tree_built 1
source $::env(SPU_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_view_parasitics

# VIEWS
# The slice's views come from its implementation mode, the top's Liberty from
# its functional mode, and the top's SDC from each mode in turn.
file mkdir $::env(VIEW_DIR)
if {$view_mode eq "" || $view_mode eq "func"} {
  write_timing_model -library_name ${view_design}_$view_corner -cell_name $view_design \
    $::env(VIEW_DIR)/${view_design}_$view_corner.lib
  if {$view_corner eq "WC"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$view_design.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEW_DIR)/$view_design.v
  }
}
if {$view_mode ne ""} {
  write_sdc -no_timestamp $::env(VIEW_DIR)/${view_design}_${view_mode}_$view_corner.sdc
}
puts "write_views: $view_design $view_mode $view_corner written to $::env(VIEW_DIR)"
