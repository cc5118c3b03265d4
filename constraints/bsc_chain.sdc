# bsc_chain constraints for the flow and the sign-off modes (ps, fF)

# The sign-off modes set clk_period and scan_case before they source this
# file. The flow sets neither, so scan_en and scan_mode stay free and the
# shift paths get hold repair.
if {![info exists clk_period]} {
    set clk_period 904.2
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays carry 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Pin drivers and loads
# The timing views are written without drivers, because the view would count
# the driver into every arc and the top's own cells drive these pins.
if {![info exists timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Test mode
if {[info exists scan_case]} {
    # Held at 0 in func and at 1 in shift, so each sign-off mode times one function
    set_case_analysis $scan_case [get_ports {scan_en scan_mode}]
}

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

# Port budgets: the share of the period spent outside the partition

# in_*, 60%: launched by the top's stage-1 register, then up to 700 um of spine
set subcarrier_in [get_ports {in_valid in_data[*] in_symbol[*] in_carrier}]
set_input_delay {*}$at_clk -max [expr {0.60 * $clk_period}] $subcarrier_in
set_input_delay {*}$at_clk -min 0 $subcarrier_in

# out_data, 60%: the top's first adder level and its register follow the pin
set_output_delay {*}$at_clk -max [expr {0.60 * $clk_period}] [get_ports {out_data[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {out_data[*]}]

# sol_* inputs, 60%: the top's bus register drives all partitions across the spine
set solver_in [get_ports {sol_sel sol_req sol_write sol_addr[*] sol_wdata[*]}]
set_input_delay {*}$at_clk -max [expr {0.60 * $clk_period}] $solver_in
set_input_delay {*}$at_clk -min 0 $solver_in

# sol_rdata, 70%: the top ORs the eight partitions' words into a return register up to 700 um away
set_output_delay {*}$at_clk -max [expr {0.70 * $clk_period}] [get_ports {sol_rdata[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {sol_rdata[*]}]

# rst_n, 50%: registered in the top, but its tree here reaches every register
set_input_delay {*}$at_clk -max [expr {0.50 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$at_clk -min 0 [get_ports rst_n]

# scan_in and scan_out, 50% in shift for the tester and the top's wires. In
# func and the flow 25%, the top's small scan pin bound and up to 700 um of spine.
set scan_share [expr {[info exists scan_case] && $scan_case ? 0.50 : 0.25}]
set_input_delay {*}$at_clk -max [expr {$scan_share * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$at_clk -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$at_clk -max [expr {$scan_share * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {scan_out[*]}]

# scan_en and scan_mode, 50%: the top's tree across the spine takes the other half
set scan_enables [get_ports {scan_en scan_mode}]
set_input_delay {*}$at_clk -max [expr {0.50 * $clk_period}] $scan_enables
set_input_delay {*}$at_clk -min 0 $scan_enables
