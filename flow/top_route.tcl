# Chip-level route to the block abstract

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
set block_lef [file join $stage_in $design.lef]
if {[info exists ::env(BLOCK_LEF)]} {
  set block_lef $::env(BLOCK_LEF)
}
if {![file exists $block_lef]} {
  error "top-route: $block_lef is missing"
}

# Read the kit and the abstract
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF) $block_lef] {
  read_lef $lef
}
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  error "top-route: $block_lef holds no macro $design"
}

# Make the top with one instance of the block. The margin is a whole number of every
# layer's track pitch and of the M2 row pattern, so that the block's pins stand on
# the top's tracks.
set margin 17.28
set top [odb::dbBlock_create [odb::dbChip_create $db] ${design}_top]
set block_width [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]
set instance [odb::dbInst_create $top $master u_$design]
$instance setOrigin [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
$instance setPlacementStatus FIRM
puts [format "top-route: die %.2f x %.2f um, %s placed at %.2f %.2f" $die_width $die_height $design $margin $margin]

# Return the block pin's first shape as {layer x1 y1 x2 y2} in the top, in microns
proc pin_shape {mterm} {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set shape [list [$layer getName]]
      foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend shape [expr {[ord::dbu_to_microns $value] + $::margin}]
      }
      return $shape
    }
  }
  error "top-route: pin [$mterm getName] has no shape on a routing layer"
}

# Give every signal pin of the block a net and a port of the same name, with the
# port's pin on the top's edge nearest the block pin, on its track and layer
set pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set net [odb::dbNet_create $top $name]
  [$instance findITerm $name] connect $net
  set port [odb::dbBTerm_create $net $name]
  $port setIoType [$mterm getIoType]
  lassign [pin_shape $mterm] layer x1 y1 x2 y2
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set distances [dict create west $x1 east [expr {$die_width - $x2}] south $y1 north [expr {$die_height - $y2}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  switch $edge {
    west {set x [expr {$width / 2}]}
    east {set x [expr {$die_width - $width / 2}]}
    south {set y [expr {$height / 2}]}
    north {set y [expr {$die_height - $height / 2}]}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr pins
}
puts "top-route: $pins nets from the top's edge to the block's pins"

# Route globally and in detail on the flow's signal layers
set_routing_layers -signal $signal_layers
global_route -congestion_report_file [file join $report_dir top_congestion.rpt]
detailed_route -output_drc [file join $report_dir top_route_drc.rpt] -verbose 1

# Return the number of violations in a router DRC report
proc drc_count {file} {
  set count 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $in
  return $count
}

# Count the violations, the nets without wire and the opens
set drc_file [file join $report_dir top_drc.rpt]
drt::check_drc -output_file $drc_file
set violations [drc_count $drc_file]
set unrouted {}
foreach net [$top getNets] {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set opens [check_wiring]

# Collect the abstract's obstructions by layer, in the top's database units
set offset [ord::microns_to_dbu $margin]
set obstructions [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict lappend obstructions [$layer getName] [list [expr {[$box xMin] + $offset}] [expr {[$box yMin] + $offset}] \
      [expr {[$box xMax] + $offset}] [expr {[$box yMax] + $offset}]]
  }
}

# Return 1 if a box overlaps an obstruction of the layer
proc obstructed {layer x1 y1 x2 y2} {
  if {![dict exists $::obstructions $layer]} {
    return 0
  }
  foreach box [dict get $::obstructions $layer] {
    lassign $box left bottom right upper
    if {$x1 < $right && $left < $x2 && $y1 < $upper && $bottom < $y2} {
      return 1
    }
  }
  return 0
}

# Count the nets whose wire runs over an obstruction of the abstract. The router
# itself lets a wire through any obstruction that overlaps the pin it reaches,
# where a chip router may find no access.
set outline [$instance getBBox]
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set blocked {}
foreach net [$top getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    if {$x2 <= [$outline xMin] || $x1 >= [$outline xMax] || $y2 <= [$outline yMin] || $y1 >= [$outline yMax]} {
      continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    set hit 0
    foreach layer $layers {
      set hit [expr {$hit || [obstructed $layer $x1 $y1 $x2 $y2]}]
    }
    if {$hit} {
      lappend blocked [$net getName]
      break
    }
  }
}
write_def [file join $stage_out ${design}_top.def]
set seconds [expr {[clock seconds] - $start}]
set out [open [file join $report_dir top_route.rpt] w]
puts $out "lef $block_lef\nnets $pins\nrouter_drc $violations\nunrouted_nets [llength $unrouted]\nopens $opens"
puts $out "through_obstructions [llength $blocked]\nrun_s $seconds"
foreach name $unrouted {
  puts $out "unrouted $name"
}
foreach name $blocked {
  puts $out "through_obstruction $name"
}
close $out
puts "top-route: $pins nets, $violations router DRC violations, [llength $unrouted] unrouted nets, $opens opens,\
  [llength $blocked] nets through an obstruction, $seconds s"
foreach name [lrange $blocked 0 9] {
  puts "top-route: $name reaches its pin through an obstruction"
}
if {$pins == 0 || $violations > 0 || [llength $unrouted] > 0 || $opens > 0 || [llength $blocked] > 0} {
  error "top-route: FAILED on $block_lef"
}
puts "top-route: passed, every pin of $block_lef routed from the top's edge"
