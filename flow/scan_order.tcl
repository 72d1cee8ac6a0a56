# Scan chains in clock order

# Return the clock gate above a leaf net, or the clock port's name for a free branch
proc clock_branch {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $::clock_port
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      error "scan order: [$net getName] is driven by [$driver getName] ($master)"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Walk a list of {item x y} from the point nearest x y, always to the nearest next
proc nearest_walk {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $items {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $entry
    lassign $entry item x y
  }
  return $order
}

# Centre of a list of {item x y}
proc centre {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $items {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  set count [llength $items]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Stitch the chains again once the tree is built. Flops that share a leaf net follow
# each other, and the leaves under one clock gate form one run, because a scan-in link
# between two gated branches needs a hold delay cell for the skew between them, while a
# link inside a leaf needs none. Free leaves count as runs of their own.
proc stitch_by_clock {} {
  set block [ord::get_db_block]

  # Group the scan flops by leaf net, and the leaves by branch
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend leaves [[$inst findITerm CLK] getNet] [list $inst $x $y]
  }
  set runs [dict create]
  dict for {net flops} $leaves {
    set branch [clock_branch $net]
    set key [expr {$branch eq $::clock_port ? "free:[$net getName]" : $branch}]
    lassign [centre $flops] x y
    dict lappend runs $key [list $net $x $y]
  }

  # Order the runs along a serpentine of columns, north to south in even columns
  set core [$block getCoreArea]
  set column_width [ord::microns_to_dbu $::scan_order_column]
  set entries {}
  dict for {key nets} $runs {
    lassign [centre $nets] x y
    set column [expr {int(($x - [$core xMin]) / $column_width)}]
    set rank [expr {$column % 2 == 0 ? -$y : $y}]
    lappend entries [list $key $column $rank]
  }
  set entries [lsort -real -index 2 $entries]
  set entries [lsort -integer -index 1 $entries]

  # Walk each run's leaves and each leaf's flops from where the last one ended
  set pin [[$block findBTerm "scan_in\[0\]"] getBBox]
  set x [$pin xMin]
  set y [$pin yMin]
  set order {}
  foreach entry $entries {
    foreach leaf [nearest_walk [dict get $runs [lindex $entry 0]] $x $y] {
      set walk [nearest_walk [dict get $leaves [lindex $leaf 0]] $x $y]
      foreach flop $walk {
        lappend order [lindex $flop 0]
      }
      lassign [lindex $walk end] last x y
    }
  }
  puts "scan order: [llength $order] flops on [dict size $leaves] leaves in [dict size $runs] runs"

  # Free every scan input, with the buffers that repair put ahead of it
  foreach inst $order {
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    $iterm disconnect
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $upstream
    }
  }

  # Stitch the chains in that order
  set total [llength $order]
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set first [expr {$chain * $total / $::scan_chains}]
    set last [expr {($chain + 1) * $total / $::scan_chains - 1}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst [lrange $order $first $last] {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $net
      }
    }
    set buffer [$block findInst scan_out_buffer_$chain]
    if {$buffer eq "NULL"} {
      error "scan order: no scan_out_buffer_$chain"
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}[[lindex $order $last] getLocation]
    $buffer setPlacementStatus PLACED
  }

  # Trace each chain from its scan input to its scan output
  set links 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
      set next {}
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next [$iterm getInst]
        }
      }
      if {[llength $next] == 0} break
      if {[llength $next] > 1 || $length > $total} {
        error "scan order: chain $chain branches or loops at [$net getName]"
      }
      incr length
      set net [[[lindex $next 0] findITerm QN] getNet]
    }
    set expected [expr {($chain + 1) * $total / $::scan_chains - $chain * $total / $::scan_chains}]
    if {$length != $expected || [[[$block findInst scan_out_buffer_$chain] findITerm A] getNet] ne $net} {
      error "scan order: chain $chain holds $length of $expected flops or misses scan_out\[$chain\]"
    }
    incr links $length
  }

  # Count the links that cross from one branch to another
  set crossings 0
  set previous {}
  foreach inst $order {
    set net [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $net ne $previous && [clock_branch $net] ne [clock_branch $previous]} {
      incr crossings
    }
    set previous $net
  }
  puts "scan order: $::scan_chains chains of $links flops restitched, $crossings links cross between branches"
}
