# Endpoints under a slack bound at SS on a sign-off run

set signoff_out $::env(SIGNOFF_OUT)
set timing_dir [file join $signoff_out timing func SS]
set bound [expr {$::env(WORK_LIST_SLACK) / 1000.0}]

# Read the design as the sign-off session did, with its own Liberty copies
suppress_msg 1212
foreach lib $::env(LIB_FILES) {
  set copy [file join $signoff_out liberty [string trimleft $lib /]]
  read_liberty [expr {[file exists $copy] ? $copy : $lib}]
}
read_verilog [file join $signoff_out layout final.v]
link_design $::env(DESIGN_NAME)
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc [file join $timing_dir effective.sdc]
read_spef [file join $signoff_out parasitics SS.spef]
puts "endpoints: worst setup slack [format %.1f [expr {[worst_slack -max] * 1000}]] ps"

# Write one row an endpoint
set ends [find_timing_paths -path_delay max -slack_max $bound -group_path_count 1000000 -endpoint_path_count 1]
set out [open [file join $::env(OUT_DIR) work_list.tsv] w]
puts $out "slack_ps\tstart\tend"
foreach end $ends {
  puts $out [format "%.1f\t%s\t%s" [expr {[get_property $end slack] * 1000}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $out
puts "endpoints: [llength $ends] under $::env(WORK_LIST_SLACK) ps"
