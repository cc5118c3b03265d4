# Top-level clock trees and the repair behind them, at the slow and fast corners

source flow/top/corners.tcl
set_thread_count $::env(THREADS)

read_db $::env(OUT)/place.odb
read_constraints $::env(SDC)
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
report_corners place

# Clock trees
# The trunks run on M5 and above, which have about a third of the resistance
# that the platform gives clock wires.
set_wire_rc -clock -layer M5
# Each partition clock pin is a sink whose insertion delay is the partition's
# own tree, read from the max_clock_tree_path arcs of its timing view. The
# builder balances the pin plus that delay against the spine's registers, so
# the pin is reached early by the partition's insertion delay.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -max_skew $::env(TOP_MAX_SKEW) -max_slew $::env(TOP_MAX_SLEW)

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_corners tree

# Partition clock pins against the spine's registers
# With -include_internal_latency the latency and skew reports add each
# partition's own tree from its view, so they show both levels together.
set block [ord::get_db_block]
foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    puts [format "clock arrival %s: clk register mean %.1f ps, reg_clk register mean %.1f ps" \
        $corner $mean [mean_clock_arrival reg_clk $corner]]
    for {set c 0} {$c < 8} {incr c} {
        with_output_to_variable arrival { report_arrival -scene $corner -digits 1 u_chain$c/clk }
        if {![regexp {\(clk \^\) r (\S+):(\S+)} $arrival -> early late]} {
            error "cts: no clock arrival at u_chain$c/clk"
        }
        puts [format "clock arrival %s: u_chain%d/clk %.1f to %.1f ps, %.1f ps ahead of the register mean" \
            $corner $c $early $late [expr {$mean - ($early + $late) / 2}]]
    }
    report_clock_latency -corner $corner -digits 1 -include_internal_latency
    report_clock_skew -corner $corner -digits 1 -include_internal_latency
}

# Scan chains of the spine in the order of the tree
source flow/chain/scan_restitch.tcl
estimate_parasitics -placement
repair_design

# Setup first, then hold at both corners with a margin for extraction. The
# kit's delay cells are freed for hold alone, so one cell can stand for a
# string of buffers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
source flow/chain/checks.tcl

# Timing and the trees
set reports $::env(OUT)/reports
file mkdir $reports
estimate_parasitics -placement
report_corners cts
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1 -include_internal_latency
    report_clock_latency -corner $corner -digits 1
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $reports/cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    >> $reports/cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(OUT)/cts.odb
write_def $::env(OUT)/cts.def
