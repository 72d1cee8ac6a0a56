# Clock tree, routing and hand-off settings

# Timing corners, each with its own Liberty list
set timing_corners {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5

# Repeat the trunks every 80 um, which brought the register skew from 26 to 19 ps
set clock_buffer_distance 80

# Width of the columns in which the chains of the fast part run their clock groups
set scan_order_column 20.0

# Registers on port paths must stay this close to the mean arrival at every corner,
# and clock pins this sharp at the typical corner
set port_skew_limit 30
set clock_slew_limit 60
set clock_slew_corner typical

# The macro branch is hung on the clock port after the tree. Its latest arrival at
# FF, late derate included, must lead the registers' early mean by this window.
set macro_master fakeram_32x46
set macro_clock_pin clk
set macro_root_buffer BUFx16f_ASAP7_75t_L
set macro_field_buffer BUFx16f_ASAP7_75t_L
set macro_leaf_buffer BUFx16f_ASAP7_75t_L
set clock_pad_buffer BUFx4_ASAP7_75t_L
set clock_pad_limit 8
set macro_advance_corner fast
set macro_advance_min 45
set macro_advance_max 75

# Timing repair. The hold margin sits just under zero, because from zero up the
# repair also pads every end that meets hold narrowly, which took about 2,700 more
# cells here. The route stage keeps its own margin on extracted wires.
set port_buffer BUFx4_ASAP7_75t_L
set hold_margin -0.1
set setup_margin 0
set scan_fanout_limit 64

# Free the scan flops for sizing and the delay cells for hold repair. The common
# list bars SDF* ahead of the scan swap, and *xp* takes the HB cells with it.
set free_scan_flops {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
set route_seed 0
set route_iterations 64
set route_congestion_iterations 100

# The global router of this stage keeps 10% of each layer's tracks in reserve, where
# placement planned with the 25% of settings.tcl. At 25% the repaired tree left about
# a hundred gcell edges over, every one with free tracks.
set route_layer_adjustment {M2-M7 0.10}
set route_retry_overflow 20
set route_retry_adjustment {M2-M7 0.05}
set route_max_setup_miss -20
set route_max_hold_miss -5

# Keep 4 ps of hold on the extracted routes, because sign-off's extraction read up
# to 2.2 ps less hold than the router's on the scan paths. It puts a long wire's
# coupling at the far end, which the fast part's worst ends read 2.0 ps lower.
set routed_hold_margin 4

# Pad only the ends that miss the routed hold margin in the fast part. Otherwise the
# repair keeps more in hand at ends that meet it, which put about a thousand delay
# cells on the issue ports' outputs alone.
set routed_hold_options [expr {$::env(IDU_HOLD_PADDING) eq "missed" ? "-hold_missed_only" : ""}]

# Power recovery of the fast part on the routed layout. Cells go one drive down and
# SLVT cells back to LVT in steps of falling slack while every path keeps 8 ps of setup
# and the routed hold margin. At 5 ps sign-off read the recovered layout's setup 2.6 ps
# worse than the router did.
set recover_margin 8
set recover_tolerance 0.5
set recover_size_steps {120 80 60 45 35 28 22}
set recover_vt_steps {120 80 60 45 35 28 22 17 13 10 8}

# Fill after routing with decaps first and plain fillers in the gaps that remain,
# in both flavours, and check the routes again with the fill in
set filler_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}
set physical_cells [concat TAPCELL_ASAP7_75t_L $filler_cells]

# Hand-off views
set extraction_rules rcx_patterns.rules
set layout_tech KLayout/asap7.lyt
set cell_gds {gds/asap7sc7p5t_28_L_220121a.gds gds/asap7sc7p5t_28_SL_220121a.gds}
set picture_width 640
set picture_limit 300000

# Read a revision's own settings over these too
if {[info exists ::env(IDU_LAYOUT_SETTINGS)] && $::env(IDU_LAYOUT_SETTINGS) ne ""} {
  source $::env(IDU_LAYOUT_SETTINGS)
}

# Read the Liberty of every corner, the previous stage and the flow constraints
proc load_corners {} {
  define_corners {*}[dict keys $::timing_corners]
  dict for {corner files} $::timing_corners {
    foreach lib $::env($files) {
      read_liberty -corner $corner $lib
    }
  }
  read_db [file join $::stage_in $::design.odb]
  load_constraints
  set_wire_rc -clock -layer $::clock_wire_layer
  unset_dont_use $::free_scan_flops
  unset_dont_use $::hold_cells
}

# Write the worst setup and hold over the corners, with the slow corner's setup
# paths and the fast corner's hold paths, and return the slacks
proc report_corners {title} {
  set file [file join $::report_dir ${title}_timing.rpt]
  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]
  set hold_wns [sta::worst_slack -min]
  set hold_tns [sta::total_negative_slack -min]
  set line [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $title $setup_wns $setup_tns $hold_wns $hold_tns]
  puts "$::env(STAGE): $line"
  set out [open $file w]
  puts $out $line
  close $out
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
  return [list $setup_wns $setup_tns $hold_wns $hold_tns]
}
