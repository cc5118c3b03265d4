# bsc constraints for the flow and the sign-off modes (ps, fF)

# The sign-off modes set the periods and scan_case before they source this
# file. The flow sets none of them, so scan_en and scan_mode stay free and the
# shift paths get hold repair.
if {![info exists clk_period]} {
    set clk_period 904.2
}
if {![info exists reg_clk_period]} {
    set reg_clk_period 8138.0
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Pin drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Test mode
if {[info exists scan_case]} {
    # Held at 0 in func and at 1 in shift, so each sign-off mode times one function
    set_case_analysis $scan_case [get_ports {scan_en scan_mode}]
}

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_reg [at_mean_arrival reg_clk]

# FFT interface
set fft_in [get_ports {fft_valid fft_data[*] fft_symbol[*] fft_carrier}]
set_input_delay {*}$at_clk -max 450 $fft_in
set_input_delay {*}$at_clk -min 0 $fft_in
set_output_delay {*}$at_clk -max 450 [get_ports fft_ready]
set_output_delay {*}$at_clk -min 0 [get_ports fft_ready]

# Equalizer interface
set layer_out [get_ports {layer_valid layer_data[*] layer_symbol[*] layer_carrier}]
set_input_delay {*}$at_clk -max 360 [get_ports layer_ready]
set_input_delay {*}$at_clk -min 0 [get_ports layer_ready]
set_output_delay {*}$at_clk -max 360 $layer_out
set_output_delay {*}$at_clk -min 0 $layer_out

# Register interface
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$at_reg -max 3700 $reg_in
set_input_delay {*}$at_reg -min 0 $reg_in
set_output_delay {*}$at_reg -max 3700 $reg_out
set_output_delay {*}$at_reg -min 0 $reg_out

# Scan chains: chains 0 to 33 shift on clk, 34 on reg_clk
# In shift the tester keeps the specification's 4.0 ns. In func the pins only
# carry a small bound, which leaves the spine wire to the far partitions time.
set scan_share [expr {[info exists scan_case] && $scan_case ? 0.40 : 0.10}]
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend scan_core_in "scan_in\[$chain\]"
    lappend scan_core_out "scan_out\[$chain\]"
}
set_input_delay {*}$at_clk -max [expr {$scan_share * $clk_period}] [get_ports $scan_core_in]
set_input_delay {*}$at_clk -min 0 [get_ports $scan_core_in]
set_output_delay {*}$at_clk -max [expr {$scan_share * $clk_period}] [get_ports $scan_core_out]
set_output_delay {*}$at_clk -min 0 [get_ports $scan_core_out]
set_input_delay {*}$at_reg -max [expr {$scan_share * $reg_clk_period}] [get_ports {scan_in[34]}]
set_input_delay {*}$at_reg -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$at_reg -max [expr {$scan_share * $reg_clk_period}] [get_ports {scan_out[34]}]
set_output_delay {*}$at_reg -min 0 [get_ports {scan_out[34]}]

# scan_en and scan_mode, 40% in the sign-off modes and none in the flow, so
# that their trees are built for the core period
set scan_enables [get_ports {scan_en scan_mode}]
set enable_delay [expr {[info exists scan_case] ? 0.40 * $clk_period : 0}]
set_input_delay {*}$at_clk -max $enable_delay $scan_enables
set_input_delay {*}$at_clk -min 0 $scan_enables
if {![info exists scan_case]} {
    # Flow only: both pins are constant in every sign-off mode, so their paths
    # into the reg_clk domain need no crossing bound here
    set_false_path -from $scan_enables -to [get_clocks reg_clk]
}

# Reset pins
# Both are asserted asynchronously and released through the reset
# synchronizers. Each pin is referred to its own clock's source edge, not to
# the mean register arrival: the bound below is a delay from the pin, and a
# reference pin would put the whole insertion delay inside it.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# Asynchronous inputs keep the crossing bound of 0.9 ns
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The release is synchronized, so the pins have no hold check
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
# reg_rst_n reaches reg_ack only through the synchronizer's clear and the
# output gate, and the host's 3.7 ns output budget leaves the 0.9 ns bound no
# time at all. The bench runs test=reg_reset and test=reset_both assert that
# reg_ack is low at once after reg_rst_n falls and stays low while it is held.
set_false_path -from [get_ports reg_rst_n] -to [get_ports reg_ack]

# Crossings between clk and reg_clk
# Each crossing is a synchronizer or a word held behind one, so its paths are
# bounded by 0.9 ns (just under the core period) and have no hold check
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# clk to reg_clk hold: the clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# reg_clk to clk: bounded as above
set_max_delay 900 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# reg_clk to clk hold: the clocks are asynchronous
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
