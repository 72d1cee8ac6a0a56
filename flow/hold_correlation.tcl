# Hold correlation

# Read the views, at one corner as sign-off does or at the flow's three
set root $::env(PROJECT_ROOT)
set scene [expr {$::env(HOLD_CORNERS) eq "three" ? "fast" : ""}]
if {$::env(HOLD_CORNERS) eq "three"} {
  define_corners slow fast typical
  foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(HOLD_LIBS) typical $::env(TYPICAL_LIB_FILES)] {
    foreach lib $files {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(HOLD_DB)
puts "hold correlation: [llength $::env(HOLD_LIBS)] fast views, $::env(HOLD_CORNERS) corner(s), $::env(HOLD_DB)"

# Read the parasitics, once for every corner or once for each. Both sides' files
# use the divider /.
proc read_parasitics {} {
  if {$::env(HOLD_SPEF) eq ""} {
    return
  }
  if {$::env(HOLD_SPEF_CORNERS) eq "each" && $::scene ne ""} {
    foreach corner {slow fast typical} {
      read_spef -corner $corner $::env(HOLD_SPEF)
    }
  } else {
    read_spef $::env(HOLD_SPEF)
  }
}
read_parasitics

# Read the functional constraints on the built tree, as both sides do
set ::clock_tree_built 1
set ::env(IDU_PERIOD_PS) 869
cd $root
source [file join $root constraints idu_func.sdc]
set_propagated_clock [all_clocks]
if {[info commands sta::set_analysis_type_cmd] ne ""} {
  sta::set_analysis_type_cmd on_chip_variation
}
read_parasitics

# Change one factor against the constraints as read
if {$::env(HOLD_DERATE) eq "off"} {
  foreach side {early late} {
    set_timing_derate -$side -cell_delay 1.0
    set_timing_derate -$side -net_delay 1.0
    set_timing_derate -$side -cell_delay 1.0 [get_lib_cells */fakeram_32x46]
  }
}
if {$::env(HOLD_UNCERTAINTY) ne ""} {
  set_clock_uncertainty -hold $::env(HOLD_UNCERTAINTY) [get_clocks clk]
}
if {$::env(HOLD_CRPR) eq "off"} {
  sta::set_crpr_enabled 0
}

# Report the worst hold, the worst ends and the named ends
set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
set report [open $::env(HOLD_OUT).txt w]
set worst inf
set ends {}
foreach path [find_timing_paths -path_delay min {*}$scenes -group_path_count 20 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set worst [expr {min($worst, $slack)}]
  set end [get_full_name [get_property $path endpoint]]
  lappend ends $end
  puts $report [format "end %.2f %s from %s" $slack $end [get_full_name [get_property $path startpoint]]]
}
foreach end $::env(HOLD_ENDS) {
  set path [lindex [find_timing_paths -path_delay min {*}$scenes -to [get_pins $end]] 0]
  puts $report [format "named %.2f %s" [get_property $path slack] $end]
}
puts $report [format "worst %.2f" $worst]

# List every end under the given hold slack, for comparing two sessions end by end
if {$::env(HOLD_LIST_UNDER) ne ""} {
  set listed 0
  foreach path [find_timing_paths -path_delay min {*}$scenes -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $::env(HOLD_LIST_UNDER)] {
    puts $report [format "listed %.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    incr listed
  }
  puts "hold correlation: $listed ends under $::env(HOLD_LIST_UNDER) ps listed"
}
puts [format "hold correlation: worst hold %.2f ps at %s" $worst [lindex $ends 0]]
close $report

# Write the worst two paths and the named ends in full, with the wires apart
report_checks -path_delay min {*}$scenes -group_path_count 2 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 2 > $::env(HOLD_OUT).rpt
foreach end $::env(HOLD_ENDS) {
  report_checks -path_delay min {*}$scenes -to [get_pins $end] -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 2 >> $::env(HOLD_OUT).rpt
}
