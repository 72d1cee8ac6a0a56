# Delay cells and clock arrivals

set mode $::env(AUDIT_MODE)
set corner $::env(AUDIT_CORNER)
set out_dir $::env(AUDIT_OUT)
set spef $::env(AUDIT_SPEF)
set sdc $::env(AUDIT_SDC)
set layout [expr {[info exists ::env(AUDIT_DB)] ? $::env(AUDIT_DB) : $::env(AUDIT_NETLIST)}]
set tag power-audit:$mode:$corner
set_thread_count $::env(NUM_CORES)

proc fail {message} {
  puts "$::tag: FAIL, $message"
  exit 1
}

# Check the inputs
set views $::env(AUDIT_LIBS)
if {![string match *.odb $layout]} {
  lappend views {*}$::env(AUDIT_LEFS)
}
foreach file [list $layout $spef $sdc {*}$views] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
file mkdir $out_dir

# Read the corner's Liberty and the layout, without the kit's warning on timing
# groups from output ports
suppress_msg 1212
foreach lib $::env(AUDIT_LIBS) {
  read_liberty $lib
}
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  foreach lef $::env(AUDIT_LEFS) {
    read_lef $lef
  }
  read_verilog $layout
  link_design $::env(DESIGN_NAME)
}
set block [ord::get_db_block]
puts "$tag: read $layout"

# Annotate the extracted wires, then constrain the mode. Port budgets count from the
# register nearest the mean clock arrival, which is picked on the propagated tree as
# the SDC is read.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts [format "%s: worst hold %.1f ps, worst setup %.1f ps" $tag [sta::worst_slack -min] [sta::worst_slack -max]]

# Return the kind of a master
proc kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  } elseif {[string match ICG* $name]} {
    return gate
  } elseif {[$master isSequential]} {
    return flop
  } elseif {[regexp {^HB\d} $name]} {
    return delay
  } elseif {[regexp {^(BUF|INV|CKINV)} $name]} {
    return buffer
  } elseif {[$master getType] ne "CORE"} {
    return physical
  }
  return logic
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

# Return {gate buffers} above a clock net: the nearest clock gate that drives it
# through buffers, or none, and the buffers passed on the way
proc gate_above {net} {
  if {[dict exists $::gate_of [$net getId]]} {
    return [dict get $::gate_of [$net getId]]
  }
  set found {none 0}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set kind [kind [$inst getMaster]]
    if {$kind eq "gate"} {
      set found [list [$inst getName] 0]
    } elseif {$kind in {buffer delay}} {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lassign [gate_above [$input getNet]] gate buffers
        set found [list $gate [expr {$buffers + 1}]]
      }
    } else {
      set found [list "driven by [$inst getName]" 0]
    }
  }
  dict set ::gate_of [$net getId] $found
  return $found
}

# Drop the escapes that the database keeps in names
proc plain {name} {
  return [string map {\\ {}} $name]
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

# Write every sequential cell with its clock net, gate, enable and arrival
set gate_of [dict create]
set out [open [file join $out_dir clock_${mode}_$corner.tsv] w]
puts $out "instance\tmaster\tkind\tclock_net\tgate\tbuffers\tenable_net\tearly_ps\tlate_ps"
set counts [dict create flop 0 gate 0 macro 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind $master]
  if {$kind ni {flop gate macro}} continue
  set iterm [clock_pin $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has no clock net"
  }
  set net [$iterm getNet]
  lassign [gate_above $net] gate buffers
  if {[string match "driven by *" $gate]} {
    fail "the clock of [$inst getName] is $gate, which is no buffer or clock gate"
  }
  set enable -
  if {$kind eq "gate"} {
    set enable [[$inst findITerm ENA] getNet]
    set enable [expr {$enable eq "NULL" ? "-" : [$enable getName]}]
  }
  lassign [arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] early late
  puts $out [join [list [plain [$inst getName]] [$master getName] $kind [plain [$net getName]] [plain $gate] $buffers \
    [plain $enable] $early $late] \t]
  dict incr counts $kind
}
close $out
puts "$tag: [dict get $counts flop] flops, [dict get $counts gate] clock gates and [dict get $counts macro] macros with their clock arrivals"

# Return the pins that a cell's output reaches through buffers and delay cells
proc loads_after {inst} {
  set found {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach bterm [$net getBTerms] {
      lappend found [plain [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[kind [$load getMaster]] in {buffer delay}} {
        set next [[$load findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        lappend found [plain [$load getName]]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $found
}

# Write the worst hold path through each delay cell: its start and end, their clock
# arrivals, and the cells on the way. Spare cells drive nothing and are left out.
set out [open [file join $out_dir delay_${mode}_$corner.tsv] w]
puts $out [join {cell master slack_ps arrival_ps start end start_master end_master launch_ps capture_ps own_delay_ps
  delay_cells logic_cells} \t]
set cells 0
set timed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[kind $master] ne "delay" || [string match spare_* [$inst getName]]} continue
  incr cells
  set name [plain [$inst getName]]
  set output [get_pins [$inst getName]/Y]
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    set loads [loads_after $inst]
    set end [expr {[llength $loads] > 0 ? [lindex $loads 0] : "-"}]
    puts $out [join [list $name [$master getName] - - - $end - - - - - - -] \t]
    continue
  }
  incr timed
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_master port
  set end_master port
  set launch -
  set capture -
  if {![$start is_top_level_port]} {
    set start_inst [$start instance]
    set start_odb [sta::sta_to_db_inst $start_inst]
    set start_master [[$start_odb getMaster] getName]
    set iterm [clock_pin $start_odb]
    if {$iterm ne "NULL"} {
      set launch [lindex [arrival [get_pins [get_full_name $start_inst]/[[$iterm getMTerm] getName]]] 0]
    }
  }
  if {![$end is_top_level_port]} {
    set end_inst [$end instance]
    set end_odb [sta::sta_to_db_inst $end_inst]
    set end_master [[$end_odb getMaster] getName]
    set iterm [clock_pin $end_odb]
    if {$iterm ne "NULL"} {
      set capture [lindex [arrival [get_pins [get_full_name $end_inst]/[[$iterm getMTerm] getName]]] 1]
    }
  }

  # Count the cells on the data path and take this cell's own delay
  set points [get_property $path points]
  set arrival [format %.2f [get_property [lindex $points end] arrival]]
  set own -
  set delay_cells 0
  set logic_cells 0
  set input_arrival {}
  foreach point $points {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set point_inst [$pin instance]
    if {[get_property $pin direction] ne "output"} {
      if {[get_full_name $point_inst] eq $name} {
        set input_arrival [get_property $point arrival]
      }
      continue
    }
    set point_kind [kind [[sta::sta_to_db_inst $point_inst] getMaster]]
    if {$point_kind eq "delay"} {
      incr delay_cells
    } elseif {$point_kind eq "logic"} {
      incr logic_cells
    }
    if {[get_full_name $point_inst] eq $name && $input_arrival ne ""} {
      set own [format %.2f [expr {[get_property $point arrival] - $input_arrival}]]
    }
  }
  puts $out [join [list $name [$master getName] [format %.2f [get_property $path slack]] $arrival \
    [get_full_name $start] [get_full_name $end] $start_master $end_master $launch $capture $own $delay_cells \
    $logic_cells] \t]
}
close $out
puts "$tag: $cells delay cells, $timed of them on a timed hold path"
