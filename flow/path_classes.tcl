# Worst paths by class

set signoff_out $::env(SIGNOFF_OUT)
set corner $::env(CORNER)
set mode func
set timing_dir [file join $signoff_out timing $mode $corner]
set sdc_file [file join $timing_dir effective.sdc]
set spef_file [file join $signoff_out parasitics $corner.spef]
set verdict_file [file join $signoff_out report.json]
set netlist $::env(NETLIST)
set out_dir [file join $::env(OUT_DIR) $corner]
set path_count 3
set tolerance 0.001

proc fail {message} {
  puts stderr "path-classes: $::corner: $message"
  exit 1
}

# Check the inputs
set lib_files {}
foreach lib $::env(LIB_FILES) {
  # Take the sign-off command's own copy of a Liberty file where it wrote one, so
  # that both sessions time the same views.
  set copy [file join $signoff_out liberty [string trimleft $lib /]]
  lappend lib_files [expr {[file exists $copy] ? $copy : $lib}]
}
foreach file [list $sdc_file $spef_file $verdict_file $netlist {*}$lib_files] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
file mkdir $out_dir

# Read the sign-off command's worst slacks for this corner
set handle [open $verdict_file]
set verdict [read $handle]
close $handle
foreach check {setup hold} {
  set key ${check}_slack_${mode}_${corner}_ns
  if {![regexp "\"$key\": *(-?\[0-9.eE+-\]+)" $verdict -> signoff_worst($check)]} {
    fail "no $key in $verdict_file"
  }
}

# Read the design, without the kit's warning on timing groups from output ports
puts "path-classes: $corner: reading [llength $lib_files] Liberty files, $netlist"
suppress_msg 1212
foreach lib $lib_files {
  read_liberty $lib
}
read_verilog $netlist
link_design $::env(DESIGN_NAME)

# Constrain and annotate as the sign-off session did. Its SDC is written in ns and
# fF, while the kit's Liberty files, whose units apply by default, are in ps.
puts "path-classes: $corner: reading $sdc_file, $spef_file"
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc_file
set sta_crpr_enabled 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef_file

# Require parasitics on every net that has a load. The unread macro outputs drive
# nothing and are left out of the extraction, so they are not counted.
report_parasitic_annotation -report_unannotated > [file join $out_dir annotation.rpt]
set handle [open [file join $out_dir annotation.rpt]]
set annotation [split [read $handle] \n]
close $handle
if {[llength [lsearch -all -regexp $annotation {^Found \d+ }]] != 2} {
  fail "cannot read the parasitic annotation report"
}
set bare 0
foreach line $annotation {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr bare
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr bare
  }
}
if {$bare > 0} {
  fail "$bare loaded nets lack parasitics, so $netlist is not the netlist that was extracted"
}

# Collect the start and end points of each class. Clock-gate enables count as
# register ends, and the macros as neither registers nor ports.
set macros [get_cells -filter "is_memory == 1" *]
if {[llength $macros] == 0} {
  fail "no memory macro in $netlist"
}
set gates [get_cells -filter "is_clock_gate == 1" *]
set registers {}
foreach cell [all_registers -cells] {
  if {![get_property $cell is_memory]} {
    lappend registers $cell
  }
}
set register_clocks [get_pins -of_objects $registers -filter "is_clock"]
set register_ends [concat $registers $gates]
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_sources} {
    lappend inputs $port
  }
}
puts "path-classes: $corner: [llength $registers] registers ([llength $register_clocks] clock pins),\
  [llength $gates] clock gates, [llength $macros] macros, [llength $inputs] inputs, [llength [all_outputs]] outputs"

set classes [list \
  reg_to_reg [list -from $register_clocks -to $register_ends] \
  in_to_reg [list -from $inputs -to $register_ends] \
  reg_to_out [list -from $register_clocks -to [all_outputs]] \
  into_macros [list -to $macros] \
  out_of_macros [list -from $macros]]

# Report the worst paths of each class, one path an endpoint
proc report_class {name side arguments file} {
  set ends [find_timing_paths -path_delay $side {*}$arguments -group_path_count $::path_count \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "no $side path in class $name"
  }

  # Read the slack before the next search frees the path ends
  set slack [expr {[[lindex $ends 0] slack] * 1e9}]
  report_checks -path_delay $side {*}$arguments -group_path_count $::path_count -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4 > $file
  return $slack
}

set summary [open [file join $out_dir summary.tsv] w]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set class_worst {}
  foreach {name arguments} $classes {
    set slack [report_class $name $side $arguments [file join $out_dir $check.$name.rpt]]
    puts $summary "class\t$check\t$name\t[format %.6f $slack]"
    lappend class_worst $slack
  }

  # Report the worst paths of the whole design
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4 > [file join $out_dir $check.all.rpt]
  set worst [worst_slack -$side]
  puts $summary "worst\t$check\t[format %.6f $worst]\t[format %.6f $signoff_worst($check)]"
  puts "path-classes: $corner: worst $check slack [format %.2f [expr {$worst * 1000}]] ps here,\
    [format %.2f [expr {$signoff_worst($check) * 1000}]] ps in the sign-off run"
  if {abs($worst - $signoff_worst($check)) > $tolerance} {
    fail "worst $check slack differs from the sign-off run's by more than [expr {$tolerance * 1000}] ps"
  }
  if {abs([tcl::mathfunc::min {*}$class_worst] - $worst) > $tolerance} {
    fail "the worst $check path is in none of the classes, see [file join $out_dir $check.all.rpt]"
  }
}
close $summary
puts "path-classes: $corner: done"
