# DRIVERS AND LOADS
# Views for the top are written with ideal_drivers set, because
# write_timing_model would add the drivers' delay, the clock's too, to every
# arc of the view.
if {![info exists ::ideal_drivers] || !$::ideal_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets 10% on both sides.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# TONES
set tone_ports [get_ports {tone_valid tone_data[*] tone_addr[*] tone_cfg[*] tone_first}]
set_input_delay {*}$outside -max $port_delay(tone) $tone_ports
set_input_delay {*}$outside -min $port_early(input) $tone_ports

# FACTORS
set factor_ports [get_ports {fac_valid fac_addr[*] fac_data[*]}]
set_input_delay {*}$outside -max $port_delay(factor) $factor_ports
set_input_delay {*}$outside -min $port_early(input) $factor_ports

# LLRS
set llr_ports [get_ports {llr_valid llr_data[*] llr_first}]
set_output_delay {*}$outside -max $port_delay(llr) $llr_ports
set_output_delay {*}$outside -min $port_early(output) $llr_ports

# RESET
set_input_delay {*}$outside -max $port_delay(reset) [get_ports rst_n]
set_input_delay {*}$outside -min $port_early(input) [get_ports rst_n]

# TEST
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $port_delay(test) $test_inputs
set_input_delay {*}$outside -min $port_early(input) $test_inputs
set_input_delay {*}$outside -max $port_delay(scan_in) [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $port_early(input) [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $port_delay(scan_out) [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $port_early(output) [get_ports {scan_out[*]}]
