source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# The views are written from the block's own SDC as it stands after the tree,
# with one corner loaded and no driving cell on the inputs.
if {[llength $::env(CORNERS)] != 1} {
  error "write_views: one corner a session, got $::env(CORNERS)"
}
set corner $::env(CORNERS)
set ::env(SLICE_VIEWS) 1
set ::clock_tree_built 1
source $::env(SPU_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PARASITICS
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# VIEWS
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name spu_slice_$corner -cell_name spu_slice $::env(VIEW_DIR)/spu_slice_$corner.lib
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/spu_slice.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEW_DIR)/spu_slice.v
}
puts "write_views: $corner written to $::env(VIEW_DIR)"
