# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit models fakeram_256x128 at the typical corner only, so its arcs carry twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# The flow's SDC asks for a margin (constraints/reference_margin.tcl); sign-off's modes take none.
if {![info exists port_margin]} {
    set port_margin 0
} elseif {$port_margin eq "auto"} {
    set port_margin [reference_margin $outside]
    puts "port margin for several corners: $port_margin ps"
}
set early [expr {-$port_margin}]

set scan_budget [expr {0.30 * $clk_period}]
if {$port_budgets eq "shift"} {
    set observation_budget $scan_budget
    set factor_budget $scan_budget
    set llr_budget $scan_budget
} else {
    set observation_budget 375
    set factor_budget 470
    set llr_budget 330
}

# OBSERVATIONS
set observation_inputs [get_ports {obs_valid obs_data[*] obs_cfg obs_first}]
set_input_delay {*}$outside -max [expr {$observation_budget + $port_margin}] $observation_inputs
set_input_delay {*}$outside -min $early $observation_inputs
set_output_delay {*}$outside -max [expr {$observation_budget + $port_margin}] [get_ports obs_ready]
set_output_delay {*}$outside -min $early [get_ports obs_ready]

# FACTOR LOADS
set factor_inputs [get_ports {fac_valid fac_data[*] fac_first fac_last}]
set_input_delay {*}$outside -max [expr {$factor_budget + $port_margin}] $factor_inputs
set_input_delay {*}$outside -min $early $factor_inputs
set_output_delay {*}$outside -max [expr {$factor_budget + $port_margin}] [get_ports fac_ready]
set_output_delay {*}$outside -min $early [get_ports fac_ready]

# LLR WORDS
set llr_outputs [get_ports {llr_valid llr_data[*] llr_first}]
set_output_delay {*}$outside -max [expr {$llr_budget + $port_margin}] $llr_outputs
set_output_delay {*}$outside -min $early $llr_outputs
set_input_delay {*}$outside -max [expr {$llr_budget + $port_margin}] [get_ports llr_ready]
set_input_delay {*}$outside -min $early [get_ports llr_ready]

# SCAN AND TEST
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max [expr {$scan_budget + $port_margin}] $test_inputs
set_input_delay {*}$outside -min $early $test_inputs
set_output_delay {*}$outside -max [expr {$scan_budget + $port_margin}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $early [get_ports {scan_out[*]}]

# RESET
# rst_n clears the synchronizer's stages asynchronously. Its assertion must reach them within one period,
# so that path is bounded by the period and has no hold check.
set reset_clears [get_pins {u_reset.stage_first*/RESETN u_reset.stage_second*/RESETN}]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_clears
set_false_path -hold -from [get_ports rst_n] -to $reset_clears

# RESET BYPASS
# With test_mode at 1, or free in the flow, rst_n also passes the bypass straight to the top's synchronous
# resets and the reset pipeline, as data on clk, so there it is timed like a scan port, hold included.
if {$reset_bypass} {
    set_input_delay {*}$outside -max [expr {$scan_budget + $port_margin}] [get_ports rst_n]
    set_input_delay {*}$outside -min $early [get_ports rst_n]
}
