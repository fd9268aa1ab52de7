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
set_input_delay {*}$outside -min 0 $tone_ports

# FACTORS
set factor_ports [get_ports {fac_valid fac_addr[*] fac_data[*]}]
set_input_delay {*}$outside -max $port_delay(factor) $factor_ports
set_input_delay {*}$outside -min 0 $factor_ports

# LLRS
set llr_ports [get_ports {llr_valid llr_data[*] llr_first}]
set_output_delay {*}$outside -max $port_delay(llr) $llr_ports
set_output_delay {*}$outside -min 0 $llr_ports

# RESET AND TEST
set control_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $port_delay(control) $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $port_delay(control) [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
