# Mode constraints for the hand-off

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir route_settings.tcl]
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
set constraints $::env(HANDOFF_SDC)

# Load the routed database at every corner, as the final stage does before it writes
# the functional constraints, so that every mode names the same kind of port
# reference register
define_corners {*}[dict keys $timing_corners]
dict for {corner files} $timing_corners {
  foreach lib $::env($files) {
    read_liberty -corner $corner $lib
  }
}
read_db [file join $stage_in $design.odb]

# Read the mode's constraints alone and write them out resolved
read_sdc $constraints
set_propagated_clock [all_clocks]
set out [file join $stage_out ${design}_$mode.sdc]
write_sdc $out
puts "handoff-sdc: $mode constraints from [file tail $constraints] written to $out"
