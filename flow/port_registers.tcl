# Port registers beside their pins

set register_pattern {^(SDFH|DFFH)\w*_ASAP7_75t_(L|R|SL)$}
set repeater_pattern {^(BUFx|HB[0-9]x|INVx)\w*_ASAP7_75t_(L|R|SL)$}

# Registers that an input net reaches through repeaters only, and those repeaters
proc registers_after_pin {net} {
  set registers {}
  set repeaters {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp $::register_pattern $master] && $pin eq "D"} {
        lappend registers $inst
      } elseif {[regexp $::repeater_pattern $master] && $pin eq "A"} {
        lappend repeaters $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return [list $registers $repeaters]
}

# The register that drives an output net through repeaters only, and those repeaters
proc register_before_pin {net} {
  set repeaters {}
  for {set step 0} {$step < 64} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list {} $repeaters]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::register_pattern $master]} {
      return [list [list $inst] $repeaters]
    }
    if {![regexp $::repeater_pattern $master]} {
      return [list {} $repeaters]
    }
    lappend repeaters $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list {} $repeaters]
    }
  }
  return [list {} $repeaters]
}

proc port_exempt {name} {
  foreach pattern $::port_register_exempt {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Measure every port register from its pin, and place each one farther than the
# move distance in the first free row slot at its pin, counting rows inward from the
# core edge, so that the moved registers do not overlap each other. Returns the moved
# instances, held in place.
proc hold_port_registers {pass} {
  global port_register_move port_register_depth port_register_bound site_width row_height report_dir
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set edge [ord::microns_to_dbu 1]
  set measured 0
  set largest_before 0.0
  set moves {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [port_exempt $name]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lassign [registers_after_pin $net] registers repeaters
    } else {
      lassign [register_before_pin $net] registers repeaters
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$pin_y >= [$die yMax] - $edge} {
      set side north
    } elseif {$pin_y <= [$die yMin] + $edge} {
      set side south
    } elseif {$pin_x <= [$die xMin] + $edge} {
      set side west
    } else {
      set side east
    }
    foreach register $registers {
      incr measured
      set box [$register getBBox]
      set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box dx] / 2) - $pin_x)
                                                + abs(([$box yMin] + [$box dy] / 2) - $pin_y)}]]
      set largest_before [expr {max($largest_before, $distance)}]
      if {$distance > $port_register_move} {
        lappend moves [list $name $register $repeaters $side $pin_x $pin_y $distance]
      }
    }
  }
  if {$measured == 0} {
    error "port registers: no port register found"
  }

  set site [ord::microns_to_dbu $site_width]
  set row [ord::microns_to_dbu $row_height]
  set first_row [expr {int(ceil(double([ord::microns_to_dbu $port_register_depth]) / $row))}]
  set taken {}
  set out [open [file join $report_dir port_registers_$pass.rpt] w]
  puts $out "# port register side moved_from_um moved_to_um"
  set largest_after 0.0
  foreach move [lsort -integer -index 4 [lsort -integer -index 5 $moves]] {
    lassign $move name register repeaters side pin_x pin_y distance
    set width [[$register getMaster] getWidth]
    set height [[$register getMaster] getHeight]
    for {set index $first_row} {$index < $first_row + 40} {incr index} {
      if {$side in {north south}} {
        set x [expr {[$core xMin] + round(double($pin_x - $width / 2 - [$core xMin]) / $site) * $site}]
        if {$side eq "north"} {
          set y [expr {[$core yMax] - ($index + 1) * $row}]
        } else {
          set y [expr {[$core yMin] + $index * $row}]
        }
        set low $x
        set high [expr {$x + $width}]
        set key $side/$index
      } else {
        set y [expr {[$core yMin] + round(double($pin_y - $height / 2 - [$core yMin]) / $row) * $row}]
        set step [expr {$index * 4 * $site}]
        if {$side eq "west"} {
          set x [expr {[$core xMin] + $step}]
        } else {
          set x [expr {[$core xMax] - $step - $width}]
        }
        set low $y
        set high [expr {$y + $height}]
        set key $side/$index
      }
      set free 1
      if {[dict exists $taken $key]} {
        foreach interval [dict get $taken $key] {
          if {$low < [lindex $interval 1] && $high > [lindex $interval 0]} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        break
      }
    }
    dict lappend taken $key [list $low $high]
    foreach inst [concat [list $register] $repeaters] {
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
    }
    set after [ord::dbu_to_microns [expr {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]]
    set largest_after [expr {max($largest_after, $after)}]
    puts $out [format "%s %s %s %.1f %.1f" $name [$register getName] $side $distance $after]
  }
  close $out
  puts [format "port registers, pass %d: %d measured, %d moved beside their pins; largest distance %.1f um before, %.1f um after (bound %.1f um)" \
    $pass $measured [llength $moves] $largest_before $largest_after $port_register_bound]
  set held {}
  foreach move $moves {
    lappend held [lindex $move 1] {*}[lindex $move 2]
  }
  return $held
}
