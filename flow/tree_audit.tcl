# Clock tree audit

set corner $::env(TREE_CORNER)
set out_dir $::env(TREE_OUT)
set tag tree-audit:$corner
set_thread_count $::env(NUM_CORES)

proc fail {message} {
  puts "$::tag: FAIL, $message"
  exit 1
}

# Check the inputs
set views $::env(TREE_LIBS)
foreach file [list $::env(TREE_DB) $::env(TREE_SPEF) $::env(TREE_SDC) {*}$views] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {$corner ni {TT SS FF}} {
  fail "no session for the corner $corner"
}
file mkdir $out_dir
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir route_settings.tcl]

# Read the corner, the layout and its extracted wires, without the kit's warning on
# timing groups from output ports
suppress_msg 1212
foreach lib $views {
  read_liberty $lib
}
read_db $::env(TREE_DB)
set block [ord::get_db_block]
read_spef $::env(TREE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF
puts "$tag: read $::env(TREE_DB) with [file tail $::env(TREE_SPEF)]"

# Return the kind of a master
proc kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  } elseif {[string match ICG* $name]} {
    return gate
  } elseif {[$master isSequential]} {
    return flop
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
    return buffer
  }
  return logic
}

# Drop the escapes that the database keeps in names
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Return the centre of an instance in um
proc centre {inst} {
  set box [$inst getBBox]
  return [list [format %.3f [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]] \
    [format %.3f [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]]
}

# Return the early and late rising arrival of the clock at a pin in ps, or {- -}
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
    return {- -}
  }
  return [list [format %.2f $early] [format %.2f $late]]
}

# Return the clock pin of a sequential cell, or NULL
proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Return the kind of a path's start or end pin and the clock pin of its cell
proc path_pin {pin} {
  if {[$pin is_top_level_port]} {
    return {port - -}
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [clock_pin $inst]
  if {$iterm eq "NULL"} {
    return [list [kind [$inst getMaster]] - -]
  }
  return [list [kind [$inst getMaster]] {*}[arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]]
}

if {$corner eq "TT"} {

  # Sum the routed wire of a net by layer in um, from the centre line of each path
  proc wire_by_layer {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return [list 0 $lengths]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
      set op [$decoder next]
      if {$op == 12} break
      if {$op in {0 2}} {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } elseif {$op == 1} {
        set layer [[$decoder getLayer] getName]
        set previous [lrange [$decoder getPoint] 0 1]
      } elseif {$op in {6 7}} {
        set layer [[$decoder getLayer] getName]
      } elseif {$op in {4 5}} {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $previous] == 2} {
          dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) + \
            abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
      }
    }
    set total [ord::dbu_to_microns [$wire getLength]]
    dict for {layer length} $lengths {
      dict set lengths $layer [ord::dbu_to_microns $length]
    }
    return [list $total $lengths]
  }

  # Return the pin and wire capacitance of a net in fF, each the mean of its range
  proc net_caps {name} {
    with_output_to_variable text { report_net -digits 4 $name }
    set caps {}
    foreach label {Pin Wire} {
      if {![regexp "$label capacitance: (\[0-9.e+]+)(?:-(\[0-9.e+]+))?" $text -> low high]} {
        fail "no $label capacitance in the report of $name"
      }
      lappend caps [expr {$high eq "" ? $low : ($low + $high) / 2.0}]
    }
    return $caps
  }

  # Walk the clock network from the port through buffers and clock gates
  set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
  set nets_file [open [file join $out_dir tree_nets.tsv] w]
  puts $nets_file [join [list net driver driver_master level gate fanout pin_cap_ff wire_cap_ff wire_um {*}$layers \
    worst_sink_slew_ps] \t]
  set cells_file [open [file join $out_dir tree_cells.tsv] w]
  puts $cells_file [join {instance master kind level gate x_um y_um input_net output_net} \t]
  set sinks_file [open [file join $out_dir tree_sinks.tsv] w]
  puts $sinks_file [join {net instance master pin kind x_um y_um pin_cap_ff slew_ps early_ps late_ps} \t]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set queue [list [list $clock_net $clock_port port 0 none]]
  set seen [dict create]
  set pin_caps [dict create]
  set counts [dict create net 0 buffer 0 gate 0 flop 0 macro 0 logic 0 unrouted 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net driver driver_master level gate
    if {[dict exists $seen [$net getId]]} {
      fail "the clock net [$net getName] is reached twice"
    }
    dict set seen [$net getId] 1
    dict incr counts net
    set fanout 0
    set worst_slew 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr fanout
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set load_kind [kind $master]
      set pin_name [[$iterm getMTerm] getName]
      set key [$master getName]/$pin_name
      if {![dict exists $pin_caps $key]} {
        set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
        dict set pin_caps $key [expr {$lib_pin eq "" ? "-" : [get_property $lib_pin capacitance]}]
      }
      set pin [get_pins [$inst getName]/$pin_name]
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst_slew} {
        set worst_slew $slew
      }
      lassign [arrival $pin] early late
      puts $sinks_file [join [list [plain [$net getName]] [plain [$inst getName]] [$master getName] $pin_name \
        $load_kind {*}[centre $inst] [dict get $pin_caps $key] [format %.2f $slew] $early $late] \t]
      dict incr counts $load_kind
      if {$load_kind in {buffer gate}} {
        set output [expr {$load_kind eq "gate" ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          fail "the clock cell [$inst getName] drives no net"
        }
        set below [expr {$load_kind eq "gate" ? [plain [$inst getName]] : $gate}]
        puts $cells_file [join [list [plain [$inst getName]] [$master getName] $load_kind [expr {$level + 1}] \
          $below {*}[centre $inst] [plain [$net getName]] [plain [[$output getNet] getName]]] \t]
        lappend queue [list [$output getNet] [plain [$inst getName]] [$master getName] [expr {$level + 1}] $below]
      }
    }
    lassign [wire_by_layer $net] total lengths
    if {$total == 0} {
      dict incr counts unrouted
    }
    lassign [net_caps [$net getName]] pin_cap wire_cap
    set by_layer [lmap layer $layers {format %.3f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]}]
    puts $nets_file [join [list [plain [$net getName]] $driver $driver_master $level $gate $fanout \
      [format %.4f $pin_cap] [format %.4f $wire_cap] [format %.3f $total] {*}$by_layer [format %.2f $worst_slew]] \t]
  }
  close $nets_file
  close $cells_file
  close $sinks_file
  puts "$tag: [dict get $counts net] clock nets, [dict get $counts buffer] buffers, [dict get $counts gate] gates,\
    [dict get $counts flop] flop and [dict get $counts macro] macro clock pins, [dict get $counts logic] other loads,\
    [dict get $counts unrouted] nets without wires"

  # Write the settings that the estimates read
  set settings [open [file join $out_dir tree_settings.tsv] w]
  puts $settings "name\tvalue"
  puts $settings "clock_slew_limit_ps\t$clock_slew_limit"
  puts $settings "clock_slew_corner\t$clock_slew_corner"
  puts $settings "clock_buffers\t$clock_buffers"
  puts $settings "clock_root_buffer\t$clock_root_buffer"
  puts $settings "clock_period_ps\t[get_property [lindex [all_clocks] 0] period]"
  close $settings

  # Write the input capacitance of each clock buffer master
  set masters [open [file join $out_dir tree_masters.tsv] w]
  puts $masters "master\tinput_cap_ff"
  foreach master [lsort -unique [list {*}$clock_buffers $clock_root_buffer]] {
    puts $masters "$master\t[get_property [lindex [get_lib_pins */$master/A] 0] capacitance]"
  }
  close $masters
}

if {$corner eq "SS"} {

  # Mark the buffers of the scan enable's tree, which the functional mode holds constant
  set scan_tree [dict create]
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] &&
          ![dict exists $scan_tree [$inst getName]]} {
        dict set scan_tree [$inst getName] 1
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }

  # Time the worst setup path through every repair buffer
  set out [open [file join $out_dir tree_repair.tsv] w]
  puts $out [join {instance master scan_enable_tree slack_ps start end start_kind end_kind launch_early_ps
    launch_late_ps capture_early_ps capture_late_ps} \t]
  set buffers 0
  set timed 0
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master] || ![regexp {^(rebuffer|split|load_slew|wire|max_length|fanout)\d} $name]} {
      continue
    }
    incr buffers
    set scan [expr {[dict exists $scan_tree [$inst getName]] ? "yes" : "no"}]
    set paths [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $out [join [list $name $master $scan - - - - - - - - -] \t]
      continue
    }
    incr timed
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lassign [path_pin $start] start_kind launch_early launch_late
    lassign [path_pin $end] end_kind capture_early capture_late
    puts $out [join [list $name $master $scan [format %.2f [get_property $path slack]] [plain [get_full_name $start]] \
      [plain [get_full_name $end]] $start_kind $end_kind $launch_early $launch_late $capture_early $capture_late] \t]
  }
  close $out
  puts "$tag: $buffers repair buffers, $timed of them on a timed setup path"
}

if {$corner eq "FF"} {

  # List every end under the highest margin asked for, with its worst hold path
  set limit $::env(TREE_HOLD_LIST_PS)
  set options [list -path_delay min -group_path_count 1000000 -unique_paths_to_endpoint -slack_max $limit]
  if {[catch {find_timing_paths {*}$options -endpoint_count 1} paths]} {
    set paths [find_timing_paths {*}$options -endpoint_path_count 1]
  }
  set out [open [file join $out_dir tree_hold.tsv] w]
  puts $out [join {end start slack_ps} \t]
  foreach path $paths {
    puts $out [join [list [plain [get_full_name [get_property $path endpoint]]] \
      [plain [get_full_name [get_property $path startpoint]]] [format %.3f [get_property $path slack]]] \t]
  }
  close $out
  set out [open [file join $out_dir tree_hold_settings.tsv] w]
  puts $out "name\tvalue"
  puts $out "listed_under_ps\t$limit"
  puts $out "worst_hold_ps\t[format %.3f [sta::worst_slack -min]]"
  close $out
  puts [format "%s: worst hold %.2f ps, %d ends under %s ps" $tag [sta::worst_slack -min] [llength $paths] $limit]
}
