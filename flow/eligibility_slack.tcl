# Slack at the A-type eligibility inputs

source [file join [file dirname [info script]] common.tcl]
read_libraries
read_db [file join $stage_in $design.odb]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_propagated_clock [all_clocks]
read_spef [file join $stage_in $design.spef]

# Time the worst setup path through each net at SS
set out [open [file join $stage_out eligibility_slack.rpt] w]
puts $out [format "%-18s %-24s %10s  %s" net_label net slack_ps endpoint]
set in [open $::env(ELIGIBILITY_NETS)]
set worst ""
while {[gets $in line] >= 0} {
  lassign $line label name
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    error "eligibility: no net $name"
  }
  set paths [find_timing_paths -through $net -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "eligibility: no timed path through $name"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $out [format "%-18s %-24s %10.1f  %s" $label $name $slack $endpoint]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
close $in
puts $out [format "worst %.1f ps" $worst]
close $out
puts [format "eligibility: worst setup slack through the eligibility inputs %.1f ps at SS" $worst]
