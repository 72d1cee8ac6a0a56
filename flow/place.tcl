# Placement

source [file join [file dirname [info script]] common.tcl]
load_stage
set block [ord::get_db_block]
set db [ord::get_db]

# Return a port's net, making one for a port that the netlist left unconnected
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap every flop for the scan flop of the same drive. DFFHQN and SDFH both have QN,
# so a swapped flop keeps its function with SE low. A flop with Q gets an inverter.
set scan_enable [port_net scan_en]
set swapped 0
set inverted 0
set unscanned {}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFH(QN|Q)x([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
            && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend unscanned [[$inst getMaster] getName]
  }
}
foreach inst $flops {
  regexp {^DFFH(QN|Q)x([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> output drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if {$net ne "NULL" && $type ne "POWER" && $type ne "GROUND"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D} {
    if {[dict exists $nets $pin]} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$output eq "QN"} {
    if {[dict exists $nets QN]} {
      [$scan_flop findITerm QN] connect [dict get $nets QN]
    }
  } elseif {[dict exists $nets Q]} {
    set inverse [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect $inverse
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
    [$inverter findITerm A] connect $inverse
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  incr swapped
}
global_connect
puts "swapped $swapped flops for scan flops, $inverted of them with an inverter on Q"
if {[llength $unscanned] > 0} {
  puts "not scanned: [llength $unscanned] sequential cells of [lsort -unique $unscanned]"
}

# Keep each load-return stage in its own box on the band, so that the bus runs
# straight across with a full cycle between the stages
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
lassign [load_return_limits] band_low band_high
set stage_index 1
foreach pattern $load_return_stages {
  set centre_x [expr {$core_x0 + $stage_index * $core_width / 3}]
  set name load_return_stage_$stage_index
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region \
    [ord::microns_to_dbu [expr {$centre_x - $load_return_region_width / 2}]] \
    [ord::microns_to_dbu $band_low] \
    [ord::microns_to_dbu [expr {$centre_x + $load_return_region_width / 2}]] \
    [ord::microns_to_dbu $band_high]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no instance matches $pattern"
  }
  puts [format "%s: %d flops at x %.1f um" $name $members $centre_x]
  incr stage_index
}

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Pull the port registers that the placer drew inward back beside their pins and
# place the rest again around them, so that their logic follows. Then measure again,
# since the second placement moves registers that were near enough before, and pull
# those too, for legalization alone.
source [file join $flow_dir port_registers.tcl]
set held [hold_port_registers 1]
global_placement -incremental -timing_driven -routability_driven -density $place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst [hold_port_registers 2] {
  $inst setPlacementStatus PLACED
}

# Add the spare groups ahead of stitching, so that their flops join the chains
source [file join $flow_dir spares.tcl]
foreach inst [insert_spare_groups] {
  $inst setDoNotTouch 1
}

# Stitch the chains by location. Each chain takes a strip of the die from west to
# east, runs south along its west half and back north along its east half, so that
# both of its ends lie near the scan pins at the north edge.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_flops [list $inst $x $y]
  }
}
set scan_flops [lsort -integer -index 1 $scan_flops]
set total [llength $scan_flops]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set strip [lrange $scan_flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set south [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set north [lsort -integer -increasing -index 2 [lrange $strip $half end]]
  set net [port_net "scan_in\[$chain\]"]
  foreach entry [concat $south $north] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
  }

  # Drive the scan output from the chain's last flop in place of its tie
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $north end 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $strip] flops"
}

# Trace each chain from its scan input to its scan output
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  set length 0
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1 || $length > $total} {
      error "scan chain $chain branches or loops at [$net getName]"
    }
    incr length
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  set expected [expr {($chain + 1) * $total / $scan_chains - $chain * $total / $scan_chains}]
  set buffer [$block findInst scan_out_buffer_$chain]
  if {$length != $expected || [[$buffer findITerm A] getNet] ne $net} {
    error "scan chain $chain holds $length of $expected flops or misses scan_out\[$chain\]"
  }
}
puts "every scan chain runs from its scan input to its scan output"

# Remove the tie cells that drove the scan outputs and now drive nothing
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed unused tie cells"
global_connect

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing and fill at the slow corner
estimate_parasitics -placement
report_setup placement [file join $report_dir place_timing.rpt]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
}
set out [open [file join $report_dir place_area.rpt] w]
puts $out [format "instances %d\narea_um2 %.1f\ncore_area_um2 %.1f\nutilization_pct %.2f" $cells $area $core_area [expr {100.0 * $area / $core_area}]]
close $out
puts [format "placed %d instances, %.0f um2, utilization %.1f%%" $cells $area [expr {100.0 * $area / $core_area}]]
report_design_area

save_stage
draw_picture [file join $report_dir place.png] layout
draw_picture [file join $report_dir place_density.png] density
exec python3 [file join $flow_dir unit_map.py] [file join $stage_out $design.def] \
  [file join $report_dir place_units.png] [file join $report_dir place_units.txt] >@stdout 2>@stderr
