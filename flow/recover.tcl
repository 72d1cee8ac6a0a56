# Power recovery on the routed layout

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir route_settings.tcl]
source [file join $flow_dir clock_report.tcl]
set ::clock_tree_built 1
load_corners
set block [ord::get_db_block]
set start [clock seconds]
set extraction [file join $::env(PLATFORM_DIR) $extraction_rules]
set spef [file join $report_dir $design.spef]

# Return the cells, their area and the SLVT and hold delay cells among them
proc cell_census {} {
  set cells 0
  set area 0.0
  set slvt 0
  set delay 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || $name in $::physical_cells} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match HB* $name] && ![string match spare_* [$inst getName]]} {
      incr delay
    }
  }
  return [list $cells $area $slvt $delay]
}

# Return the number of violations in a router DRC report
proc drc_count {file} {
  set count 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $in
  return $count
}

# Extract, and time the routes with the extracted wires
proc time_routes {title} {
  extract_parasitics -ext_model_file $::extraction
  write_spef $::spef
  read_spef $::spef
  return [report_corners $title]
}

# Route the cells that a repair changed, and time them again
proc route_changes {title} {
  detailed_placement
  global_route -end_incremental
  detailed_route -or_seed $::route_seed -droute_end_iter $::route_iterations \
    -output_drc [file join $::report_dir route_drc_$title.rpt] -verbose 1
  return [time_routes $title]
}

# Return the pins over their slew or load limit
proc electrical_violators {} {
  set file [file join $::report_dir electrical.rpt]
  report_check_types -max_slew -max_capacitance -violators > $file
  set pins {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $in
  return $pins
}

proc electrical_misses {} {
  return [llength [electrical_violators]]
}

# Return the swapped cells that drive a net with a pin over its slew or load limit,
# and forget them
proc swapped_on_violators {} {
  upvar swapped swapped
  set back {}
  foreach name [electrical_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
      set cell [string map {\\ {}} [get_full_name [get_cells -of_objects $driver]]]
      if {[dict exists $swapped $cell]} {
        lappend back [list $cell [dict get $swapped $cell]]
        dict unset swapped $cell
      }
    }
  }
  return $back
}

# Return the worst setup slack at a cell's outputs
proc output_slack {inst} {
  set slack inf
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
  }
  return $slack
}

# Swap cells to another master, each given as {instance master}
proc swap_masters {pairs} {
  foreach pair $pairs {
    replace_cell [lindex $pair 0] [lindex $pair 1]
  }
}

# Return the swapped cells on the paths that end under a slack, or loading a net of
# such a path, and forget them. A smaller load speeds up its driver, so a swap can
# shorten a hold path that it is not on.
proc swapped_on_paths {kind slack} {
  upvar swapped swapped
  set back {}
  foreach path [find_timing_paths -path_delay $kind -slack_max $slack -group_path_count 10000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cells [get_cells -quiet -of_objects $pin]
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set cells [concat $cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]]
      }
      foreach cell $cells {
        set name [string map {\\ {}} [get_full_name $cell]]
        if {[dict exists $swapped $name]} {
          lappend back [list $name [dict get $swapped $name]]
          dict unset swapped $name
        }
      }
    }
  }
  return $back
}

# Swap cells with slack to the master that the chooser names, those with the most
# slack first. A step swaps every cell whose outputs keep more than the step's slack,
# then takes back the swaps on the paths that end under the setup margin or the hold
# margin until none does. Where no swapped cell lies on such a path, as when a smaller
# cell speeds up its driver, the whole step is taken back, unless the path misses by
# less than the tolerance.
proc recover_cells {title margin hold_margin steps chooser} {
  set block [ord::get_db_block]
  set kept 0
  set margin [expr {min($margin, [sta::worst_slack -max])}]
  set hold_margin [expr {min($hold_margin, [sta::worst_slack -min])}]
  foreach step $steps {
    set batch {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master in $::physical_cells || [$inst isDoNotTouch]} continue
      set target [$chooser $inst $master]
      if {$target ne "" && [output_slack $inst] > $step} {
        lappend batch [list [$inst getName] $master $target]
      }
    }
    swap_masters [lmap entry $batch {list [lindex $entry 0] [lindex $entry 2]}]
    set swapped [dict create]
    foreach entry $batch {
      dict set swapped [lindex $entry 0] [lindex $entry 1]
    }
    set taken_back 0
    set back [swapped_on_violators]
    swap_masters $back
    incr taken_back [llength $back]
    while {[sta::worst_slack -max] < $margin || [sta::worst_slack -min] < $hold_margin} {
      set back [concat [swapped_on_paths max $margin] [swapped_on_paths min $hold_margin]]
      if {[llength $back] == 0 && [sta::worst_slack -max] >= $margin - $::recover_tolerance
          && [sta::worst_slack -min] >= $hold_margin - $::recover_tolerance} {
        break
      }
      if {[llength $back] == 0} {
        dict for {name master} $swapped {
          lappend back [list $name $master]
        }
        set swapped [dict create]
      }
      if {[llength $back] == 0} {
        error "recover: setup or hold under its margin with every $title swap taken back"
      }
      swap_masters $back
      incr taken_back [llength $back]
    }
    incr kept [dict size $swapped]
    puts [format "recover: %d cells %s above %s ps of slack, %d taken back, setup WNS %.1f ps, hold WNS %.1f ps" \
      [llength $batch] $title $step $taken_back [sta::worst_slack -max] [sta::worst_slack -min]]
  }
  return $kept
}

# Return the LVT twin of an SLVT cell
proc lvt_twin {inst master} {
  if {[string match *_ASAP7_75t_SL $master]} {
    return [regsub {_SL$} $master _L]
  }
  return ""
}

# Return the next smaller drive of a logic cell or buffer, where the kit has one that
# the flow may use. Flops keep theirs, because their clock pins load the tree's leaves
# and a smaller flop moves the clock of its neighbours. Clock gates, delay cells and
# the clock tree keep theirs too.
proc smaller_drive {inst master} {
  if {![regexp {^([A-Z][A-Za-z0-9]*?)x([0-9]+)(f?)_ASAP7_75t_(L|SL)$} $master -> family drive fast vt]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|ICG|HB|TAP|FILL|DECAP|TIE)} $family]
      || [regexp {^(clkbuf|clkload|macro_clock|clock_pad|port_buffer|scan_out_buffer)} [$inst getName]]} {
    return ""
  }
  set best ""
  set best_drive 0
  if {[dict exists $::drives $family$fast,$vt]} {
    foreach candidate [dict get $::drives $family$fast,$vt] {
      lassign $candidate size name
      if {$size < $drive && $size > $best_drive} {
        set best $name
        set best_drive $size
      }
    }
  }
  return $best
}

# Collect the drives of each cell family that the flow may use
set drives [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Z][A-Za-z0-9]*?)x([0-9]+)(f?)_ASAP7_75t_(L|SL)$} $name -> family drive fast vt]} continue
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      dict lappend drives $family$fast,$vt [list $drive $name]
    }
  }
}

time_routes routed
set before [cell_census]
puts [format "recover: %d cells, %.1f um2, %d SLVT, %d hold delay cells before" {*}$before]

# Give the setup slack above the margin back to power, first with smaller cells and
# then with LVT in place of SLVT. The router's own recovery was taken back at every
# margin from 6 to 2 ps on these layouts, because it ends a fraction of a picosecond
# under the margin that it aims at.
remove_fillers
global_route -start_incremental
set smaller [recover_cells down-sized $recover_margin $routed_hold_margin $recover_size_steps smaller_drive]
puts "recover: $smaller cells down-sized"
set to_lvt [recover_cells "to LVT" $recover_margin $routed_hold_margin $recover_vt_steps lvt_twin]
puts "recover: $to_lvt SLVT cells returned to LVT"

# Mend the slews and loads that the take-back left, such as one of an earlier step
set electrical [electrical_misses]
if {$electrical > 0} {
  puts "recover: $electrical slew and load limits missed after the swaps, repaired"
  repair_design
}
route_changes recovered

# Repair hold on the extracted routes again, with the route stage's margin
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin {*}$routed_hold_options
repair_shift_hold $routed_hold_margin [list read_spef $::spef] {*}$routed_hold_options
route_changes repaired

# Fill the rows, and check the routes and antennas with the fillers in
filler_placement $filler_cells
global_connect
check_placement -verbose
set drc_file [file join $report_dir route_drc.rpt]
drt::check_drc -output_file $drc_file
set violations [drc_count $drc_file]
set antennas [check_antennas -report_file [file join $report_dir antenna.rpt]]
puts "recover: $violations router DRC violations, $antennas antenna violations"

# Report timing, the clock and the census on the extracted routes
lassign [time_routes recover] setup_wns setup_tns hold_wns hold_tns
set electrical [electrical_misses]
puts "recover: $electrical slew and load limits missed on the extracted routes"
set misses [report_clock_tree [file join $report_dir clock.rpt]]
set after [cell_census]
puts [format "recover: %d cells, %.1f um2, %d SLVT, %d hold delay cells after" {*}$after]
report_design_area

# Write the database, the DEF and both netlists
save_stage
write_verilog -remove_cells $physical_cells [file join $stage_out $design.v]
write_verilog -include_pwr_gnd [file join $stage_out ${design}_physical.v]
set out [open [file join $report_dir recover_summary.rpt] w]
puts $out "down_sized $smaller"
puts $out "slvt_to_lvt $to_lvt"
foreach {name value} [list cells_before [lindex $before 0] cells_after [lindex $after 0] \
    area_before_um2 [lindex $before 1] area_after_um2 [lindex $after 1] \
    slvt_before [lindex $before 2] slvt_after [lindex $after 2] \
    delay_cells_before [lindex $before 3] delay_cells_after [lindex $after 3]] {
  puts $out "$name $value"
}
puts $out [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nhold_tns_ps %.1f" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
puts $out [format "router_drc %d\nantenna %d\nrun_s %d" $violations $antennas [expr {[clock seconds] - $start}]]
close $out
foreach miss $misses {
  puts "recover: clock limit missed, $miss"
}
if {$violations > 0 || [llength $misses] > 0 || $electrical > 0} {
  error "recover: $violations router DRC violations, [llength $misses] clock limits and $electrical slew and load limits missed"
}
