# Hand-off views

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir route_settings.tcl]
source [file join $flow_dir clock_report.tcl]
set ::clock_tree_built 1
load_corners
set block [ord::get_db_block]

# Time the functional mode, with scan_en held low
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set extraction [file join $::env(PLATFORM_DIR) $extraction_rules]

# Write the database and the DEF first, because extraction drops the router's patches
save_stage

# Stream the layout with the cells' own layouts, beside the rest of the stage, since
# it reads only the DEF just written and the kit's files. The kit has no GDS of the
# macro, so the macro stays an empty cell, a black box, as the kit's own flow streams it.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set arguments [list --def [file join $stage_out $design.def] \
  --tech [file join $::env(PLATFORM_DIR) $layout_tech] --abstract $macro_master \
  --out [file join $stage_out $design.gds]]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
  lappend arguments --lef $lef
}
foreach gds $cell_gds {
  lappend arguments --gds [file join $::env(PLATFORM_DIR) $gds]
}
# (a pipe to its input, which it does not read, whose close waits for it and fails
# with it)
set gds_log [file join $report_dir gds_merge.log]
set gds_channel [open |[list $python [file join $flow_dir gds_merge.py] {*}$arguments >& $gds_log] w]

# Write the abstract with every layer in use blocked over the die, then open each
# signal pin and its way to the edge, because the blocked layers cover the pins too.
# The other nets' metal inside the openings stays blocked, as an abstract of the
# true shapes draws it.
set blocked_lef [file join $report_dir ${design}_blocked.lef]
set shapes_lef [file join $report_dir ${design}_shapes.lef]
write_abstract_lef -bloat_occupied_layers $blocked_lef
write_abstract_lef -bloat_factor 0 $shapes_lef
exec $python [file join [file dirname $flow_dir] scripts abstract_pins.py] --tech-lef $::env(TECH_LEF) \
  $blocked_lef $shapes_lef [file join $stage_out $design.lef] >@stdout 2>@stderr
file delete $shapes_lef

# Extract once, since the kit's rules hold a single process corner for all three
extract_parasitics -ext_model_file $extraction
write_spef [file join $stage_out $design.spef]
read_spef [file join $stage_out $design.spef]

# Read the constraints again on the extracted wires, because the register that port
# budgets count from is picked as the SDC is read, nearest the mean clock arrival
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_corners final
set misses [report_clock_tree [file join $report_dir clock.rpt]]
foreach miss $misses {
  puts "final: clock limit missed, $miss"
}

# Write the constraints and the netlist
write_sdc [file join $stage_out $design.sdc]
write_verilog -remove_cells $physical_cells [file join $stage_out $design.v]

# Write the model constraints without port drivers, because the model would count
# the clock port's driver into every arc
set model_sdc [file join $report_dir ${design}_model.sdc]
set in [open [file join $stage_out $design.sdc]]
set out [open $model_sdc w]
set dropped 0
while {[gets $in line] >= 0} {
  if {[string match "set_driving_cell*" $line]} {
    incr dropped
  } else {
    puts $out $line
  }
}
close $in
close $out
puts "final: model constraints without $dropped set_driving_cell lines"

# Write a timing model for each corner, each in a session of its own
dict for {corner files} $timing_corners {
  set ::env(MODEL_CORNER) $corner
  set ::env(MODEL_LIBS) $::env($files)
  set ::env(MODEL_DB) [file join $stage_out $design.odb]
  set ::env(MODEL_SDC) $model_sdc
  set ::env(MODEL_SPEF) [file join $stage_out $design.spef]
  set ::env(MODEL_LIB) [file join $stage_out ${design}_$corner.lib]
  exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    [file join $flow_dir timing_model.tcl] >@stdout 2>@stderr
  if {![file exists $::env(MODEL_LIB)]} {
    error "final: no timing model for $corner"
  }
}

# Wait for the layout stream, which ran beside the views
if {[catch {close $gds_channel} message]} {
  error "final: GDS merge failed ($message), log $gds_log"
}
set handle [open $gds_log]
puts -nonewline [read $handle]
close $handle
puts "final: GDS written"

# Draw the layout, and shrink the picture where it is too large for the README
set picture [file join $report_dir layout.png]
draw_picture $picture layout
if {[file size $picture] > $picture_limit} {
  exec convert $picture -resize $picture_width -colors 128 $picture
}
if {[file size $picture] > $picture_limit} {
  error "final: layout picture of [file size $picture] bytes"
}
puts "final: layout picture of [file size $picture] bytes"
