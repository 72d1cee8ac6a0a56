# Power on the workload's activity

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir route_settings.tcl]
set stage [file tail [file normalize $stage_in]]
set label $::env(STAGE)

# Stop at once without an activity file, since default toggles would stand in for it
set activity $::env(POWER_ACTIVITY)
if {![file isfile $activity] || [file size $activity] == 0} {
  puts "$label: ERROR no activity file $activity"
  error "no activity file $activity"
}

# Read the typical corner, the stage and the flow constraints
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_db [file join $stage_in $design.odb]
set block [ord::get_db_block]
load_constraints
set_wire_rc -clock -layer $clock_wire_layer
set clock_tree_built [clock_tree_exists]
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Take the stage's extracted wires, else its global routes, else its placement
set spef [file join $stage_in $design.spef]
set routed_nets 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr routed_nets
  }
}
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
} elseif {$stage eq "final"} {
  puts "$label: ERROR the final stage has no $spef"
  error "no $spef"
} elseif {$routed_nets > 0} {
  estimate_parasitics -global_routing
  set parasitics "global routes of $routed_nets nets"
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# Read the activity under the testbench's instance of the design. A SAIF gives toggles
# per period of the SDC's clock, so the constraints must be read first.
set scope $::env(POWER_ACTIVITY_SCOPE)
if {[string match *.vcd $activity]} {
  read_vcd -scope $scope $activity
} else {
  read_saif -scope $scope $activity
}

# Walk the clock network from the port through buffers, inverters and clock gates
set clock_cells [dict create]
set seen [dict create]
set nets [list [[$block findBTerm $clock_port] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend nets [$output getNet]
      }
    }
  }
}

# Sort the cells into classes. Synthesis names a cell _N_ under its unit or after its
# register, so a buffer or inverter named otherwise was added by the layout.
set classes {clock_buffers clock_gates flops hold_cells repair_buffers other_logic physical macros}
foreach class $classes {
  set members($class) {}
}
foreach flavour {L SL other} {
  set flavour_members($flavour) {}
}
set class_file [open [file join $stage_out classes.tsv] w]
puts $class_file "instance\tcell\tclass"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set class macros
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    set class physical
  } elseif {[string match ICG* $master]} {
    set class clock_gates
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    set class flops
  } elseif {[dict exists $clock_cells $name]} {
    set class clock_buffers
  } elseif {[string match spare_* $name]} {
    set class other_logic
  } elseif {[string match HB* $master]} {
    set class hold_cells
  } elseif {[regexp {^(BUF|INV|CKINV)} $master] && ![regexp {(^|\.)_[0-9]+_$} $name]
            && ![string match {*$*} $name]} {
    set class repair_buffers
  } else {
    set class other_logic
  }
  puts $class_file "$name\t$master\t$class"
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    continue
  }
  lappend members($class) $cell
  if {$class in {macros physical}} {
    continue
  }
  if {[string match *_ASAP7_75t_L $master]} {
    lappend flavour_members(L) $cell
  } elseif {[string match *_ASAP7_75t_SL $master]} {
    lappend flavour_members(SL) $cell
  } else {
    lappend flavour_members(other) $cell
  }
}
close $class_file

# Sum the power of cells in mW, as internal, switching, leakage and total
proc power_of {cells} {
  set sums {0.0 0.0 0.0 0.0}
  if {[llength $cells] == 0} {
    return $sums
  }
  set file [file join $::stage_out cells_power.json]
  report_power -instances $cells -format json -digits 6 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  foreach field {internal switching leakage total} index {0 1 2 3} {
    set total 0.0
    foreach {match value} [regexp -all -inline "\"$field\": (\[-+0-9.eE\]+)" $text] {
      set total [expr {$total + $value}]
    }
    lset sums $index [expr {$total * 1e3}]
  }
  return $sums
}

# Count the standard cells' pins by where their activity came from
set annotated 0
set counted 0
set origins [dict create]
foreach class $classes {
  if {$class in {macros physical} || [llength $members($class)] == 0} {
    continue
  }
  foreach pin [get_pins -of_objects $members($class)] {
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    incr counted
    if {$origin in {saif vcd user}} {
      incr annotated
    }
  }
}
set share [expr {$counted > 0 ? double($annotated) / $counted : 0.0}]

# Write the report
set report [open [file join $stage_out power.rpt] w]
puts $report "stage $stage"
puts $report "database_sha256 [lindex [exec sha256sum [file join $stage_in $design.odb]] 0]"
puts $report "clock_tree [expr {$clock_tree_built ? "built" : "ideal"}]"
puts $report "parasitics $parasitics"
puts $report "clock_period_ps [get_property [lindex [all_clocks] 0] period]"
puts $report "activity $activity"
puts $report "activity_scope $scope"
puts $report [format "pins %d annotated %d propagated %d share %.3f" $counted $annotated \
  [expr {$counted - $annotated}] $share]
dict for {origin count} $origins {
  puts $report "pins_from $origin $count"
}
puts $report ""
puts $report [format "%-15s %7s %10s %10s %10s %10s" class cells internal_mw switching_mw leakage_mw total_mw]
set outside {0.0 0.0 0.0 0.0}
foreach class $classes {
  set sums [power_of $members($class)]
  puts $report [format "%-15s %7d %10.4f %10.4f %10.4f %10.4f" $class [llength $members($class)] {*}$sums]
  if {$class ne "macros"} {
    set outside [lmap total $outside value $sums {expr {$total + $value}}]
  }
}
puts $report [format "%-15s %7s %10.4f %10.4f %10.4f %10.4f" outside_macros "" {*}$outside]
puts $report ""
puts $report [format "%-15s %7s %10s" threshold cells leakage_mw]
foreach flavour {L SL other} {
  set sums [power_of $flavour_members($flavour)]
  puts $report [format "%-15s %7d %10.4f" $flavour [llength $flavour_members($flavour)] [lindex $sums 2]]
}
close $report
report_power > [file join $stage_out report_power.rpt]

# Show the report in the log
set handle [open [file join $stage_out power.rpt]]
foreach line [split [string trimright [read $handle]] "\n"] {
  puts "$label: $line"
}
close $handle

# Fail where the activity reaches too few pins, because the rest would be guessed
set minimum $::env(POWER_MIN_ANNOTATED)
if {$share < $minimum} {
  set message [format "%.1f%% of the pins have an activity from %s, under the %.0f%% required" \
    [expr {$share * 100}] [file tail $activity] [expr {$minimum * 100}]]
  puts "$label: ERROR $message"
  error $message
}
puts [format "%s: %.2f mW outside the macros, %.1f%% of the pins annotated" $label [lindex $outside 3] \
  [expr {$share * 100}]]
