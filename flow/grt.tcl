# Global route

source [file join [file dirname [info script]] common.tcl]
load_stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layers adjustment} $grt_layer_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Leave the clock to the tree builder where no tree has been built yet
global_route -verbose -allow_congestion -skip_large_fanout_nets $skip_fanout \
  -congestion_report_file [file join $report_dir congestion.rpt] \
  -guide_file [file join $report_dir route.guide]

# Dump every gcell's capacity and usage, one line a layer and row
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set out [open [file join $report_dir gcells.txt] w]
puts $out "grid_x [join [lmap x [$grid getGridX] {ord::dbu_to_microns $x}]]"
puts $out "grid_y [join [lmap y [$grid getGridY] {ord::dbu_to_microns $y}]]"
set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  }
}
lassign [split $signal_layers -] bottom_layer top_layer
set first [[$tech findLayer $bottom_layer] getRoutingLevel]
set last [[$tech findLayer $top_layer] getRoutingLevel]
for {set level $first} {$level <= $last} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set direction [string index [$layer getDirection] 0]
  for {set row 0} {$row < $rows} {incr row} {
    set capacity {}
    set usage {}
    for {set column 0} {$column < $columns} {incr column} {
      lappend capacity [$grid getCapacity $layer $column $row]
      lappend usage [$grid getUsage $layer $column $row]
    }
    puts $out "layer [$layer getName] $direction $row [join $capacity ,] [join $usage ,]"
  }
}
close $out

# Judge the crossbar and load-return bands, and draw the congestion map
set core [$block getCoreArea]
set bands [list crossbar [ord::dbu_to_microns [$core yMin]] [expr {[ord::dbu_to_microns [$core yMin]] + $crossbar_band}] \
  load_return {*}[load_return_limits]]
exec python3 [file join $flow_dir congestion_map.py] [file join $report_dir gcells.txt] \
  [file join $report_dir congestion.png] [file join $report_dir bands.rpt] {*}$bands >@stdout 2>@stderr

# Time the slow corner on the routes
estimate_parasitics -global_routing
report_setup global_route [file join $report_dir grt_timing.rpt]

save_stage
