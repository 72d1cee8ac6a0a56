# Spare cell groups

# Return the centre of a list of instances in microns
proc instances_centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $insts]
  return [list [ord::dbu_to_microns [expr {int($sum_x / $count)}]] [ord::dbu_to_microns [expr {int($sum_y / $count)}]]]
}

# Tell whether a point in microns lies on a macro or its halo
proc on_macro {x y} {
  set margin [ord::microns_to_dbu $::macro_halo]
  set point_x [ord::microns_to_dbu $x]
  set point_y [ord::microns_to_dbu $y]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$point_x > [$box xMin] - $margin && $point_x < [$box xMax] + $margin
        && $point_y > [$box yMin] - $margin && $point_y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

# Place one group of spare cells in a row from a point in microns. Gate inputs and
# the flop's D are tied low by the group's own tie cell. The flop stays off
# dont_touch, so that the tree builder takes it as a sink and the chains take it.
# Gates take the given threshold flavour; flop and tie stay LVT, because the SLVT
# set has no sequential library.
proc add_spare_group {group x y flavour} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock_net [[$block findBTerm $::clock_port] getNet]
  set enable_net [[$block findBTerm scan_en] getNet]
  set tie [odb::dbInst_create $block [$db findMaster ${::spare_tie}_ASAP7_75t_L] spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm $::spare_tie_pin] connect $tie_net
  set cells [list $tie]
  foreach {kind cell count} $::spare_kinds {
    set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
    if {[$master isSequential]} {
      set master [$db findMaster ${cell}_ASAP7_75t_L]
    }
    for {set index 0} {$index < $count} {incr index} {
      set name spare_${group}_${kind}
      if {$count > 1} {
        append name _$index
      }
      set inst [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq "SE"} {
          $iterm connect $enable_net
        } elseif {$pin ne "SI"} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  # Lay the group along the row from its point, for legalization to settle
  set left [ord::microns_to_dbu $x]
  set bottom [ord::microns_to_dbu [expr {$y - fmod($y, $::row_height)}]]
  foreach inst $cells {
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    set left [expr {$left + [[$inst getMaster] getWidth]}]
  }
  return $cells
}

# Place the spare groups: a grid over the standard-cell area, then groups beside
# the A-type eligibility logic of dispersal control and beside the configuration
# unit. Return the gates and tie cells, which the caller holds by dont_touch.
proc insert_spare_groups {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set y0 [ord::dbu_to_microns [$core yMin]]
  set width [ord::dbu_to_microns [$core dx]]
  set height [ord::dbu_to_microns [$core dy]]
  set columns [expr {int(round($width / $::spare_pitch))}]
  set rows [expr {int(round($height / $::spare_pitch))}]
  set step_x [expr {$width / $columns}]
  set step_y [expr {$height / $rows}]
  set places {}

  # Grid
  set grid 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * $step_x}]
      set y [expr {$y0 + ($row + 0.5) * $step_y}]
      if {[on_macro $x $y]} {
        continue
      }
      lappend places [format "r%dc%02d" $row $column] $x $y L
      incr grid
    }
  }

  # Eligibility logic: for each thread, the cells outside the window within a few
  # levels of logic after the class bits of its window entries (the position
  # multiplexers and the split), in groups along the longer side of their extent
  lassign $::spare_class_bits low_bit high_bit
  for {set thread 0} {$thread < $::spare_threads} {incr thread} {
    set nets {}
    foreach inst [$block getInsts] {
      if {![regexp {^u_window\.g_thread\[(\d+)\]\.g_entry\[\d+\]\.data\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> owner bit]
          || $owner != $thread || $bit < $low_bit || $bit > $high_bit} {
        continue
      }
      set net [[$inst findITerm QN] getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
    set readers [dict create]
    for {set level 0} {$level < $::spare_logic_depth} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set reader [$iterm getInst]
          if {![$iterm isInputSignal] || [[$reader getMaster] isSequential] || [dict exists $readers [$reader getName]]
              || [regexp {^u_(window|bundle_buffer|fill|crossbar)\.} [$reader getName]]} {
            continue
          }
          dict set readers [$reader getName] $reader
          foreach output [$reader getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
    if {[dict size $readers] < $::spare_thread_groups} {
      error "spares: only [dict size $readers] cells follow the class bits of thread $thread"
    }
    set xs {}
    set ys {}
    foreach reader [dict values $readers] {
      lassign [$reader getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted {}
    foreach reader [dict values $readers] {
      lappend sorted [list $reader [lindex [$reader getLocation] $axis]]
    }
    set sorted [lsort -integer -index 1 $sorted]
    set total [llength $sorted]
    for {set part 0} {$part < $::spare_thread_groups} {incr part} {
      set members {}
      foreach entry [lrange $sorted [expr {$part * $total / $::spare_thread_groups}] [expr {($part + 1) * $total / $::spare_thread_groups - 1}]] {
        lappend members [lindex $entry 0]
      }
      lassign [instances_centre $members] x y
      lappend places lane$thread$part $x $y SL
    }
  }
  set lane_groups [expr {$::spare_threads * $::spare_thread_groups}]

  # Configuration unit, groups side by side at its centre
  set config {}
  foreach inst [$block getInsts] {
    if {[string match u_config.* [$inst getName]]} {
      lappend config $inst
    }
  }
  if {[llength $config] == 0} {
    error "spares: no configuration unit cells"
  }
  lassign [instances_centre $config] x y
  for {set index 0} {$index < $::spare_config_groups} {incr index} {
    lappend places config$index $x [expr {$y + ($index - ($::spare_config_groups - 1) / 2.0) * 4 * $::row_height}] L
  }

  # Place the groups
  set held {}
  set flops 0
  foreach {group x y flavour} $places {
    foreach inst [add_spare_group $group $x $y $flavour] {
      if {[[$inst getMaster] isSequential]} {
        incr flops
      } else {
        lappend held $inst
      }
    }
  }
  puts [format "spares: %d groups (%d on a %.1f x %.1f um grid, %d lane, %d configuration), %d cells, %d flops" \
    [expr {[llength $places] / 4}] $grid $step_x $step_y $lane_groups $::spare_config_groups \
    [expr {[llength $held] + $flops}] $flops]
  return $held
}
