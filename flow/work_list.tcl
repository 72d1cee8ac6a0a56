# Failing endpoints at SS

source [file join [file dirname [info script]] common.tcl]

load_stage
estimate_parasitics -placement
set block [ord::get_db_block]
set tree [expr {$::clock_tree_built ? "propagated" : "ideal"}]
puts "work-list: [file tail $stage_in] database, $tree clocks, setup WNS [format %.1f [sta::worst_slack -max]] ps"

# Location of a pin's instance, or of a port, in um
proc pin_place {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Write one row an endpoint: slack, cells, cell and wire delay and span
set ends [find_timing_paths -path_delay max -slack_max $::env(WORK_LIST_SLACK) -group_path_count 1000000 \
  -endpoint_path_count 1 -sort_by_slack]
set out [open [file join $stage_out work_list.tsv] w]
puts $out "slack_ps\tstart\tend\tcells\tcell_ps\twire_ps\tspan_um"
foreach end $ends {
  set points [get_property $end points]
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - [lindex $previous 1]}]
      if {[get_property [lindex $previous 0] direction] eq "output" || [get_property [lindex $previous 0] is_port]} {
        set wire_delay [expr {$wire_delay + $step}]
      } else {
        set cell_delay [expr {$cell_delay + $step}]
        incr cells
      }
    }
    set previous [list $pin $arrival]
  }
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  lassign [pin_place $start] x0 y0
  lassign [pin_place $finish] x1 y1
  set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  puts $out [format "%.1f\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" [get_property $end slack] $start $finish \
    $cells $cell_delay $wire_delay $span]
}
close $out
puts "work-list: [llength $ends] endpoints under $::env(WORK_LIST_SLACK) ps in [file join $stage_out work_list.tsv]"

# Write the full worst paths in ns for the summary to read
set out [open [file join $stage_out clocks.txt] w]
puts $out $tree
close $out
set_cmd_units -time ns -capacitance fF
report_checks -path_delay max -group_path_count [expr {max(1, [llength $ends])}] -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4 > [file join $stage_out worst.rpt]
