# Clock tree

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir route_settings.tcl]
source [file join $flow_dir clock_report.tcl]
load_corners
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_corners placed

# Take the macros off the clock, because the tree builder would balance them with the
# registers, and they need an early edge for their 50 ps of hold
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $macro_master && [[$iterm getMTerm] getName] eq $macro_clock_pin} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_pins] macro clock pins taken off [$clock_net getName]"

# Build the register tree from the port at the north centre
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -distance_between_buffers $clock_buffer_distance
set_propagated_clock [all_clocks]
report_cts -out_file [file join $report_dir cts.rpt]
set tree_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_roots [$iterm getInst]
  }
}
if {[llength $tree_roots] != 1} {
  error "cts: the port drives [llength $tree_roots] cells after the tree, where one root was expected"
}
set register_root [lindex $tree_roots 0]
puts "cts: register tree built from [$register_root getName]"

# Group the macro clock pins by macro row and by the pin channel that they face
set groups [dict create]
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set half [ord::microns_to_dbu [expr {$macro_pin_channel / 2}]]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set centre [expr {[$box xMin] - $half}]
  } else {
    set centre [expr {[$box xMax] + $half}]
  }
  dict lappend groups [list [$box yMin] $centre] [list $iterm $y]
}

# Add a clock buffer at a place in dbu, driven by a net, and return its output net.
# The buffer and its net must not share a name, or a SPEF reader takes the net's
# nodes for pins of the buffer.
proc add_clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] ${name}_buffer]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::branch_cells $inst
  lappend ::branch_nets $output
  return $output
}

# Hang the macros on a branch of their own from the clock port: a root buffer by the
# port, a buffer in the middle of each field, and a leaf buffer for each pair of
# macros that face each other across a pin channel
set branch_cells {}
set branch_nets {}
set port_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$port_box yMin] - [ord::microns_to_dbu 2.0]}]
set trunk [add_clock_buffer macro_clock_root $macro_root_buffer $root_x $root_y $clock_net]
set channels [lsort -integer -unique [lmap key [dict keys $groups] {lindex $key 1}]]
set per_field [expr {$macro_columns / 2}]
set leaf_index 0
for {set field 0} {$field * $per_field < [llength $channels]} {incr field} {
  set field_channels [lrange $channels [expr {$field * $per_field}] [expr {($field + 1) * $per_field - 1}]]
  set keys {}
  foreach key [dict keys $groups] {
    if {[lindex $key 1] in $field_channels} {
      lappend keys $key
    }
  }
  set keys [lsort -integer -index 1 [lsort -integer -index 0 $keys]]
  set sum_y 0
  foreach key $keys {
    foreach entry [dict get $groups $key] {
      incr sum_y [lindex $entry 1]
    }
  }
  set field_y [expr {$sum_y / (2 * [llength $keys])}]
  set field_x [expr {([lindex $field_channels 0] + [lindex $field_channels end]) / 2}]
  set field_net [add_clock_buffer macro_clock_field_$field $macro_field_buffer $field_x $field_y $trunk]
  foreach key $keys {
    set pins [dict get $groups $key]
    set sum_y 0
    foreach entry $pins {
      incr sum_y [lindex $entry 1]
    }
    set net [add_clock_buffer macro_clock_leaf_$leaf_index $macro_leaf_buffer [lindex $key 1] \
      [expr {$sum_y / [llength $pins]}] $field_net]
    foreach entry $pins {
      [lindex $entry 0] connect $net
    }
    incr leaf_index
  }
  puts [format "cts: macro clock field %d at x %.1f um drives %d leaves" $field [ord::dbu_to_microns $field_x] [llength $keys]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Balance the two branches at the fast corner. Pad the root of the flop tree while
# the macros lead by too little, and the root of the macro branch while they lead by
# too much, which would cost the setup of the paths into the macros.
lassign [clock_sinks] registers macros
set macro_root [$block findInst macro_clock_root_buffer]
set padding 0
while {$padding < $clock_pad_limit} {
  set lead [expr {[register_early_mean $registers $macro_advance_corner] - [macro_late_arrival $macros $macro_advance_corner]}]
  puts [format "cts: macros lead the flops' early mean by %.1f ps at %s" $lead $macro_advance_corner]
  if {$lead < $macro_advance_min} {
    set late $register_root
  } elseif {$lead > $macro_advance_max} {
    set late $macro_root
  } else {
    break
  }
  set input [[$late findITerm A] getNet]
  [$late findITerm A] disconnect
  set net [add_clock_buffer clock_pad_$padding $clock_pad_buffer $root_x \
    [expr {$root_y - [ord::microns_to_dbu [expr {1.0 + $padding}]]}] $input]
  [$late findITerm A] connect $net
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts "cts: pad buffer $padding put ahead of [$late getName]"
  incr padding
}

# Stitch the chains again by clock leaf where the revision asks for it
if {$::env(IDU_SCAN_ORDER) eq "clock"} {
  source [file join $flow_dir scan_order.tcl]
  stitch_by_clock
  detailed_placement
  estimate_parasitics -placement
}

# Keep the branch as built through the repairs
foreach inst $branch_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $branch_nets {
  set_dont_touch [get_nets [$net getName]]
}

# Time the ports from the mean arrival at the registers from here on
set ::clock_tree_built 1
read_sdc [flow_constraints]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners tree

# Put a buffer behind each input that meets logic, because sign-off wants a cell
# between a switching port and its gates. Timing repair takes such buffers out
# again unless they are kept.
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $net eq $clock_net} continue
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![regexp {^(BUF|HB)} [$master getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ name
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer_$name \
      -net_name port_$name]
    set_dont_touch $buffer
    lappend buffered [$bterm getName]
  }
}
puts "cts: buffers put behind [llength $buffered] inputs that meet logic: $buffered"

# Repair timing at both corners
if {[split_modes]} {
  keep_scan_enable_tree
}
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}[repair_after_tree_options]
repair_shift_hold $hold_margin {estimate_parasitics -placement}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners cts

# Check that the scan enable reaches the flops through a buffer tree
lassign [scan_enable_tree] scan_pins levels widest
puts "cts: scan_en reaches $scan_pins pins through $levels levels, at most $widest loads a net"
if {$levels < 3 || $widest > $scan_fanout_limit} {
  error "cts: scan_en has no buffer tree, $levels levels and up to $widest loads a net"
}

# Report the clock and write the stage
set misses [report_clock_tree [file join $report_dir clock.rpt]]
report_design_area
save_stage
foreach miss $misses {
  puts "cts: clock limit missed, $miss"
}
if {[llength $misses] > 0} {
  error "cts: the clock tree misses [llength $misses] limits, see reports/clock.rpt"
}
