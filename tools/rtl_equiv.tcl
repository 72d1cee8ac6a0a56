# Synthesis for the RTL equivalence check

# The check pairs registers by name, so this build keeps every register under its
# RTL name and polarity as synth.tcl does. It also fixes the values that the
# language leaves open as the RTL is read, so that two revisions read them alike.
set top $::env(CHECK_TOP)
set out $::env(CHECK_OUT)
file delete -force [file join $out stages] [file join $out $top.v]
file mkdir $out
set_thread_count $::env(CHECK_THREADS)

# Read the slow corner, macro last
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Read the RTL, package first
puts "rtl equivalence: synthesizing [llength $::env(CHECK_RTL)] RTL files into $out"
read_rtl -top $top -undefined fixed $::env(CHECK_RTL)

# Keep registers by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# Constrain with the flow SDC, which also names the clock
read_sdc -read_dir /opt/signoff $::env(CHECK_SDC)

# Keep every instantiated clock gate
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match {*$_*} [get_full_name $cell]]} {
        continue
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build at low effort, since only the function is compared
synthesize -effort low -stages [file join $out stages]
write_netlist -flat -paths [file join $out $top.v]
puts "rtl equivalence: [llength [get_cells *]] cells, [llength $gates] clock gates kept"
