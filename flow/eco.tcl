# Metal-only change on the routed start

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir route_settings.tcl]
source [file join $flow_dir clock_report.tcl]
set ::clock_tree_built 1
set start [clock seconds]
set changes_file $::env(ECO_CHANGES)

# Check the start's base layers against the released hash before anything else,
# because a rebuilt start that differs would take metal that fits no mask made
exec python3 [file join $::env(PROJECT_ROOT) scripts base_layers.py] [file join $stage_in $design.def] \
  --expect $::env(ECO_START_HASH) >@stdout 2>@stderr

load_corners
set block [ord::get_db_block]
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Record every cell's master, place and orientation
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set before [cell_places]

# Apply the changes: new nets, and pins moved from net to net
set touched [dict create]
set new_nets 0
set moved_pins 0
set in [open $changes_file]
while {[gets $in line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
      }
      odb::dbNet_create $block $name
      dict set touched $name 1
      incr new_nets
    }
    connect {
      lassign $words - inst_name pin net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: no cell $inst_name"
      }
      set iterm [$inst findITerm $pin]
      set net [$block findNet $net_name]
      if {$iterm eq "NULL" || $net eq "NULL"} {
        error "eco: no pin $inst_name/$pin or no net $net_name"
      }
      if {![string match spare_* $inst_name] && ![$iterm isInputSignal]} {
        error "eco: $inst_name/$pin is the output of a cell that is no spare"
      }
      # Spare gates stay under dont_touch, which also bars their rewiring
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      $inst setDoNotTouch $held
      dict set touched $net_name 1
      incr moved_pins
    }
    default {
      error "eco: line not understood: $line"
    }
  }
}
close $in
puts "eco: $new_nets new nets, $moved_pins pins moved, [dict size $touched] nets touched"

# Refuse any cell added, removed, moved, resized or turned
set after [cell_places]
if {[dict size $after] != [dict size $before]} {
  error "eco: [dict size $before] cells before, [dict size $after] after"
}
dict for {name place} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $place} {
    error "eco: cell $name changed"
  }
}
puts "eco: [dict size $after] cells, each with its master, place and orientation unchanged"

# Route the touched nets again: their old wires go, and the global router plans
# them alone before detailed routing joins them to the routes that stay
set extraction [file join $::env(PLATFORM_DIR) $extraction_rules]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -or_seed $route_seed -droute_end_iter $route_iterations \
  -output_drc [file join $report_dir eco_drc_route.rpt] -verbose 1

# Check the routes and antennas, then time the extracted routes
set drc_file [file join $report_dir eco_drc.rpt]
drt::check_drc -output_file $drc_file
set violations 0
set drc [open $drc_file]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $drc
set antennas [check_antennas -report_file [file join $report_dir antenna.rpt]]
puts "eco: $violations router DRC violations, $antennas antenna violations"
set spef [file join $report_dir $design.spef]
extract_parasitics -ext_model_file $extraction
write_spef $spef
read_spef $spef
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
lassign [report_corners eco] setup_wns setup_tns hold_wns hold_tns

# Save, and write the netlist for the checks
save_stage
write_verilog -remove_cells $physical_cells [file join $stage_out $design.v]
set out [open [file join $report_dir eco_summary.rpt] w]
puts $out [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nhold_tns_ps %.1f" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
puts $out [format "new_nets %d\nmoved_pins %d\ntouched_nets %d\nrouter_drc %d\nantenna %d\nrun_s %d" \
  $new_nets $moved_pins [dict size $touched] $violations $antennas [expr {[clock seconds] - $start}]]
close $out
if {$violations > 0} {
  error "eco: $violations router DRC violations"
}
