# Layout procs for every stage

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

# Read a revision's own layout settings over the shared ones
if {[info exists ::env(IDU_LAYOUT_SETTINGS)] && $::env(IDU_LAYOUT_SETTINGS) ne ""} {
  source $::env(IDU_LAYOUT_SETTINGS)
}

set design $::env(DESIGN_NAME)
set stage_in $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
set report_dir [file join $stage_out reports]
file mkdir $report_dir
set_thread_count $::env(NUM_CORES)

proc read_libraries {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

# Read the previous stage with its timing views and constraints. Once a clock tree
# drives the registers, port delays count from the mean clock arrival.
proc load_stage {} {
  read_libraries
  read_db [file join $::stage_in $::design.odb]
  set ::clock_tree_built [clock_tree_exists]
  load_constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Tell whether the clock port drives a buffer, which only the tree builder adds
proc clock_tree_exists {} {
  set net [[[ord::get_db_block] findBTerm $::clock_port] getNet]
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc load_constraints {} {
  if {[split_modes]} {
    set_mode func
  }
  read_sdc [flow_constraints]
  source [file join $::env(PLATFORM_DIR) setRC.tcl]

  # Give M8 and M9 the extraction rules' resistance, which the platform leaves at 0.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  set_dont_use $::env(DONT_USE_CELLS)
}

# Tell whether the flow times the functional mode as sign-off does, with scan_en held
# low once the tree is built, and repairs shift hold in a pass of its own
proc split_modes {} {
  expr {[info exists ::env(IDU_FLOW_MODES)] && $::env(IDU_FLOW_MODES) eq "split"}
}

# Return the constraints of the flow. Placement leaves scan_en free in every case, so
# that repair builds its buffer tree.
proc flow_constraints {} {
  if {[split_modes] && [info exists ::clock_tree_built] && $::clock_tree_built} {
    return $::env(FUNC_SDC)
  }
  return $::env(FLOW_SDC)
}

# Keep the scan enable's buffer tree as placement built it. With scan_en held low,
# repair takes its nets for constants and merged them past the fanout limit.
proc keep_scan_enable_tree {} {
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  set buffers 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      $net setDoNotTouch 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          $inst setDoNotTouch 1
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  puts "$::env(STAGE): scan_en tree of $buffers buffers kept"
}

# Return the router's own options for the repair after the tree, from its hook
proc repair_after_tree_options {} {
  if {$::env(IDU_PLACE_AGAIN) eq "yes"} {
    return {}
  }
  if {![info exists ::env(LAYOUT_HOOKS)] || ![file exists $::env(LAYOUT_HOOKS)]} {
    error "$::env(STAGE): IDU_PLACE_AGAIN is $::env(IDU_PLACE_AGAIN), but no LAYOUT_HOOKS file gives the router's options"
  }
  source $::env(LAYOUT_HOOKS)
  return [repair_options_after_tree $::env(IDU_PLACE_AGAIN)]
}

# Repair hold in the shift mode at the fast corner, where the flow splits the modes
proc repair_shift_hold {margin parasitics args} {
  if {![split_modes]} {
    return
  }
  if {![info exists ::shift_scene]} {
    set_mode shift
    read_sdc $::env(SHIFT_SDC)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
    set_propagated_clock [all_clocks]

    # Read the constraints again on the propagated tree, because the register that
    # port budgets count from is picked as the SDC is read. Picked on the ideal clock,
    # it put 506 delay cells on the input paths in shift alone.
    read_sdc $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
    set_mode func
    set ::shift_scene shift_fast

    # Give the new scene the stage's wires, which it does not share until they are
    # estimated or read again. Without them the shift clock arrived 45 ps early, and
    # the pass put about a thousand delay cells on links that met hold.
    {*}$parasitics
  }
  repair_timing -hold -hold_margin $margin {*}$args
  puts [format "%s: hold WNS %.1f ps after the shift hold pass" $::env(STAGE) [sta::worst_slack -min]]
}

# Return the load-return band, centred at mid-height unless that would reach the
# macro rows, in which case it is moved down to clear them
proc load_return_limits {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
  set high [expr {$middle + $::load_return_band / 2}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set clear [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - $::macro_halo}]
      set high [expr {min($high, $clear)}]
    }
  }
  return [list [expr {$high - $::load_return_band}] $high]
}

proc save_stage {} {
  write_db [file join $::stage_out $::design.odb]
  write_def [file join $::stage_out $::design.def]
  puts "saved $::stage_out/$::design.odb and .def"
}

# Draw a picture from the DEF, since the router draws none
proc draw_picture {png mode} {
  set ::env(PICTURE_DEF) [file join $::stage_out $::design.def]
  set ::env(PICTURE_PNG) $png
  set ::env(PICTURE_MODE) $mode
  set ::env(QT_QPA_PLATFORM) offscreen
  set script [file join $::flow_dir picture.tcl]
  if {[catch {exec openroad -gui -no_splash -threads 1 $script 2>@1} output]} {
    puts $output
    error "picture $png failed"
  }
  if {![file exists $png]} {
    error "picture $png was not written"
  }
  puts "picture $png"
}

proc report_setup {title file} {
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps" $title $wns $tns]
  set out [open $file w]
  puts $out [format "%s setup WNS %.1f ps TNS %.1f ps" $title $wns $tns]
  close $out
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
}
