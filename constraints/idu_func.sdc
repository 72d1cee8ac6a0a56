# Levice-IDU functional mode

# Core clock, 952 ps, or 869 ps for the fast part when IDU_PERIOD_PS says so
set period 952
if {[info exists ::env(IDU_PERIOD_PS)]} {
    set period $::env(IDU_PERIOD_PS)
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM macro by 10%, because its Liberty gives a typical corner only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_32x46]

# Scan enable
if {![info exists ::idu_scan_free]} {
    # Hold scan_en low, because shift is timed in its own mode. The flow leaves it
    # free instead (idu_flow.sdc), so that hold repair covers the shift paths too.
    set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset
set_input_delay {*}$outside -max 430 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Fill link
set fill_inputs [get_ports -filter "direction == input" fill_*]
set_input_delay {*}$outside -max 430 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 475 [get_ports fill_ready*]
set_output_delay {*}$outside -min 0 [get_ports fill_ready*]

# Frame update
set_input_delay {*}$outside -max 430 [get_ports frame_*]
set_input_delay {*}$outside -min 0 [get_ports frame_*]

# Response link
set_output_delay {*}$outside -max 475 [get_ports resp_*]
set_output_delay {*}$outside -min 0 [get_ports resp_*]

# Issue ports
set_input_delay {*}$outside -max 430 [get_ports iss_*_ready]
set_input_delay {*}$outside -min 0 [get_ports iss_*_ready]
set issue_outputs [get_ports -filter "direction == output" iss_*]
set_output_delay {*}$outside -max 520 $issue_outputs
set_output_delay {*}$outside -min 0 $issue_outputs

# Load-return pass-through
set_input_delay {*}$outside -max 380 [get_ports load_return_in*]
set_input_delay {*}$outside -min 0 [get_ports load_return_in*]
set_output_delay {*}$outside -max 380 [get_ports load_return_out*]
set_output_delay {*}$outside -min 0 [get_ports load_return_out*]

# Scan ports
set_input_delay {*}$outside -max 430 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 520 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
