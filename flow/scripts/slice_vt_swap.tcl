# LIBRARIES
# Slew limits bind at the slow corner, which is the only one read here.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file {AO_@_nldm_211120.lib.gz INVBUF_@_nldm_220122.lib.gz OA_@_nldm_211120.lib.gz
                SEQ_@_nldm_220123.lib SIMPLE_@_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list @ ${vt}_SS] $file]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN, CONSTRAINTS, PARASITICS
read_db $::env(SWAP_DB)
set block [ord::get_db_block]
read_spef $::env(SWAP_SPEF)
set ::clock_tree_built 1
source $::env(SWAP_SDC)
set_propagated_clock [all_clocks]

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set name [lindex $line 0]
    if {[string first / $name] > 0 && [string match "*VIOLATED*" $line]} {
      lappend pins $name
    }
  }
  return $pins
}

# SWAP
# A driver whose net breaks a load's slew limit takes the SLVT flavour of its
# cell. The flavours share one footprint and one set of pin shapes, so the
# routed wires stay as they are and only the GDS changes.
set pins [slew_violators]
puts "slice_vt_swap: [llength $pins] pins over their slew limit at SS"
set swapped {}
foreach name $pins {
  set pin [get_pins $name]
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[dict exists $swapped [$driver getName]] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
    set faster [[ord::get_db] findMaster ${stem}SL]
    if {$faster eq "NULL"} {
      error "slice_vt_swap: $master has no SLVT flavour"
    }
    $driver swapMaster $faster
    dict set swapped [$driver getName] "$master -> ${stem}SL"
    puts "slice_vt_swap: [$driver getName] $master -> ${stem}SL (load $name)"
  }
}
set left [slew_violators]
puts "slice_vt_swap: [dict size $swapped] drivers swapped, [llength $left] pins still over"
if {[llength $left]} {
  report_check_types -max_slew -violators
}

write_db $::env(SWAP_OUTPUT_DB)
