# Detailed route

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir route_settings.tcl]
source [file join $flow_dir clock_report.tcl]
set ::clock_tree_built 1
load_corners
set block [ord::get_db_block]
set start [clock seconds]

# Refuse a global route that was made straight after placement
if {[$block findInst macro_clock_root_buffer] eq "NULL"} {
  error "route: $stage_in/$design.odb has no macro clock branch, so it was not routed from the clock tree stage"
}

# Return the global-route overflow summed over the signal layers
proc route_overflow {} {
  set grid [[ord::get_db_block] getGCellGrid]
  set tech [ord::get_db_tech]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  lassign [split $::signal_layers -] bottom top
  set overflow 0.0
  for {set level [[$tech findLayer $bottom] getRoutingLevel]} {$level <= [[$tech findLayer $top] getRoutingLevel]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set excess [expr {[$grid getUsage $layer $column $row] - [$grid getCapacity $layer $column $row]}]
        if {$excess > 0} {
          set overflow [expr {$overflow + $excess}]
        }
      }
    }
  }
  return $overflow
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

# Time the global routes with the ports against the routed tree
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
estimate_parasitics -global_routing
read_sdc [flow_constraints]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "route: global-route overflow %.0f as read" [route_overflow]]
report_corners global_route

# Repair timing at both corners on the global routes
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
repair_shift_hold $hold_margin {estimate_parasitics -global_routing}
detailed_placement
check_placement -verbose

# Route globally again, without leave to overflow
if {[catch {global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file [file join $report_dir congestion.rpt] \
    -guide_file [file join $report_dir route.guide]} message]} {
  puts "route: global route failed: $message"
}
estimate_parasitics -global_routing
set overflow [route_overflow]

# Route globally once more with a smaller reserve where a few edges stay over it,
# because each of those edges still has free tracks
if {$overflow > 0 && $overflow <= $route_retry_overflow} {
  puts [format "route: global-route overflow %.0f after repair, routing again with a smaller reserve" $overflow]
  foreach {layers adjustment} $route_retry_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  if {[catch {global_route -congestion_iterations $route_congestion_iterations \
      -congestion_report_file [file join $report_dir congestion.rpt] \
      -guide_file [file join $report_dir route.guide]} message]} {
    puts "route: global route failed: $message"
  }
  estimate_parasitics -global_routing
  set overflow [route_overflow]
}
lassign [report_corners repaired] setup_wns setup_tns hold_wns hold_tns
puts [format "route: global-route overflow %.0f after repair" $overflow]
report_design_area

# Route in detail only from a clean global route whose timing is nearly met
if {$overflow > 0 || $setup_wns < $route_max_setup_miss || $hold_wns < $route_max_hold_miss} {
  save_stage
  error [format "route: detailed routing not started: overflow %.0f, setup WNS %.1f ps, hold WNS %.1f ps" \
    $overflow $setup_wns $hold_wns]
}
puts "route: detailed routing on $::env(NUM_CORES) threads"
detailed_route -or_seed $route_seed -droute_end_iter $route_iterations \
  -output_drc [file join $report_dir route_drc_first.rpt] -verbose 1
set violations [drc_count [file join $report_dir route_drc_first.rpt]]
puts "route: $violations router DRC violations after detailed routing"

# Time the extracted routes
set extraction [file join $::env(PLATFORM_DIR) $extraction_rules]
set spef [file join $report_dir $design.spef]
extract_parasitics -ext_model_file $extraction
write_spef $spef
read_spef $spef
report_corners routed

# Repair hold on the extracted routes, and route the cells that it adds
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin {*}$routed_hold_options
repair_shift_hold $routed_hold_margin [list read_spef $spef] {*}$routed_hold_options
detailed_placement
global_route -end_incremental
detailed_route -or_seed $route_seed -droute_end_iter $route_iterations \
  -output_drc [file join $report_dir route_drc_repair.rpt] -verbose 1
extract_parasitics -ext_model_file $extraction
write_spef $spef
read_spef $spef
report_corners repaired_routes

# Fill the rows, and check the routes and antennas with the fillers in
filler_placement $filler_cells
global_connect
check_placement -verbose
set drc_file [file join $report_dir route_drc.rpt]
drt::check_drc -output_file $drc_file
set violations [drc_count $drc_file]
set antennas [check_antennas -report_file [file join $report_dir antenna.rpt]]
puts "route: $violations router DRC violations, $antennas antenna violations"

# Report timing and the clock on the extracted routes
extract_parasitics -ext_model_file $extraction
write_spef $spef
read_spef $spef
lassign [report_corners route] setup_wns setup_tns hold_wns hold_tns
set misses [report_clock_tree [file join $report_dir clock.rpt]]
report_design_area

# Write the database, the DEF and both netlists
save_stage
write_verilog -remove_cells $physical_cells [file join $stage_out $design.v]
write_verilog -include_pwr_gnd [file join $stage_out ${design}_physical.v]
set out [open [file join $report_dir route_summary.rpt] w]
puts $out [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nhold_tns_ps %.1f" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
puts $out [format "overflow %.0f\nrouter_drc %d\nantenna %d\nrun_s %d" \
  $overflow $violations $antennas [expr {[clock seconds] - $start}]]
close $out
foreach miss $misses {
  puts "route: clock limit missed, $miss"
}
if {$violations > 0 || [llength $misses] > 0} {
  error "route: $violations router DRC violations and [llength $misses] clock limits missed"
}
