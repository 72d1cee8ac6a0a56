# Slack of the paths through the port registers

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir port_registers.tcl]
read_libraries
read_db [file join $stage_in $design.odb]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_propagated_clock [all_clocks]
read_spef [file join $stage_in $design.spef]
set block [ord::get_db_block]

# Sort the ports and their registers by interface
set interfaces {
  reset {^rst_n$}
  fill {^fill_}
  frame {^frame_}
  response {^resp_}
  issue {^iss_\w+_(op|valid)}
}
set groups {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [port_exempt $name]} {
    continue
  }
  foreach {interface pattern} $interfaces {
    if {![regexp $pattern $name]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      dict lappend groups $interface/in_ports $name
      foreach inst [lindex [registers_after_pin $net] 0] {
        dict lappend groups $interface/in_registers [$inst getName]
      }
    } else {
      set registers [lindex [register_before_pin $net] 0]
      if {[llength $registers] > 0} {
        dict lappend groups $interface/out_ports $name
      }
      foreach inst $registers {
        dict lappend groups $interface/out_registers [$inst getName]
      }
    }
    break
  }
}

# Worst setup slack of the paths that the arguments select, or none
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return none
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# Report each interface: pin to input register, input register onward, into the
# output register, output register to pin
set out [open [file join $stage_out port_slack.rpt] w]
puts $out [format "%-10s %8s %8s %8s %8s %8s %8s" interface ports registers pin_in reg_out reg_in pin_out]
foreach {interface pattern} $interfaces {
  set row {}
  set ports 0
  set registers 0
  foreach kind {in out} {
    if {[dict exists $groups $interface/${kind}_ports]} {
      incr ports [llength [dict get $groups $interface/${kind}_ports]]
    }
    if {[dict exists $groups $interface/${kind}_registers]} {
      incr registers [llength [dict get $groups $interface/${kind}_registers]]
    }
  }
  if {[dict exists $groups $interface/in_ports]} {
    set cells [get_cells [dict get $groups $interface/in_registers]]
    lappend row [worst_slack -from [get_ports [dict get $groups $interface/in_ports]]] [worst_slack -from $cells]
  } else {
    lappend row - -
  }
  if {[dict exists $groups $interface/out_ports]} {
    set cells [get_cells [dict get $groups $interface/out_registers]]
    lappend row [worst_slack -to $cells] [worst_slack -to [get_ports [dict get $groups $interface/out_ports]]]
  } else {
    lappend row - -
  }
  puts $out [format "%-10s %8d %8d %8s %8s %8s %8s" $interface $ports $registers {*}$row]
}
close $out
puts [exec cat [file join $stage_out port_slack.rpt]]
