# Block timing at the timing model's sample points

# Load one corner alone, as the model was written
set corner $::env(MODEL_CORNER)
foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MODEL_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(MODEL_SDC)
puts "model check: $corner loaded"

# Drop the clock uncertainty, because the models leave it to the chip's constraints
set clock [get_clocks clk]
set_clock_uncertainty 0 $clock
set period [get_property $clock period]

# Read the sample: {state clock-slew {kind port slew-or-load} ...}
set states {}
set sample [open $::env(MODEL_SAMPLE)]
while {[gets $sample line] >= 0} {
  lassign $line kind name value
  if {$kind eq "state"} {
    lappend states [list $name $value {}]
  } else {
    lset states end 2 [concat [lindex $states end 2] [list [list $kind $name $value]]]
  }
}
close $sample

# Return {slack start-arrival end-arrival start end} of the worst path, or {} where
# none is constrained
proc worst_path {args} {
  set worst {}
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
      set points [get_property $path_end points]
      set worst [list $slack \
        [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

set out [open $::env(MODEL_FIGURES) w]
set measured 0
foreach state $states {
  lassign $state state clock_slew ports

  # Set the state's edges and loads, then read the parasitics again, because a port
  # load set after read_spef leaves the driver's delay as it was
  set_input_transition $clock_slew [get_ports clk]
  foreach entry $ports {
    lassign $entry kind name value
    if {$kind eq "input"} {
      set_input_transition $value [get_ports $name]
    } else {
      set_load -pin_load $value [get_ports $name]
    }
  }
  read_spef $::env(MODEL_SPEF)
  puts "model check: $corner, state $state, clock slew $clock_slew ps"

  # Time setup and hold from each input, and the clock-to-output at each output
  foreach entry $ports {
    lassign $entry kind name value
    set port [get_ports $name]
    foreach edge {rise fall} {
      if {$kind eq "input"} {
        set path [worst_path -path_delay max -${edge}_from $port]
        if {[llength $path]} {
          lassign $path slack start end from to
          puts $out [join [list $state setup $edge $name [expr {$period - $slack - $start}] $to] \t]
        }
        set path [worst_path -path_delay min -${edge}_from $port]
        if {[llength $path]} {
          lassign $path slack start end from to
          puts $out [join [list $state hold $edge $name [expr {$start - $slack}] $to] \t]
        }
      } else {
        foreach {side delay} {max late min early} {
          set path [worst_path -path_delay $side -${edge}_to $port]
          if {[llength $path]} {
            lassign $path slack start end from to
            puts $out [join [list $state $delay $edge $name $end $from] \t]
          }
        }
      }
    }
    incr measured
  }
}
close $out
puts "model check: $corner, $measured ports timed"
