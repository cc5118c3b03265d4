# bsc_chain clock tree and the repair behind it, at the slow and fast corners

source flow/chain/corners.tcl
source $::env(PLAN)
set_thread_count $::env(THREADS)

read_db $::env(OUT)/place.odb
read_constraints $::env(SDC)
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal $plan_signal_layers -clock $plan_clock_layers
set_dont_use $::env(DONT_USE)
set_opt_config -keep_sizing_vt 1
estimate_parasitics -placement
report_corners place

# Clock tree
# The platform prices clock wires at its average layer. The tree's trunks run
# on M5, which has about a third of that resistance.
set_wire_rc -clock -layer M5
# One Vt for the whole tree, so that the corners move its branches alike.
# The skew bound keeps the builder from spending skew on timing. The slew aim
# holds at the slow corner, which keeps the typical one well under its 60 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
source flow/spare_clocks.tcl
set spare_pairs [spare_clocks_off [ord::get_db_block]]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers -max_skew 20 -max_slew 60
spare_clocks_on [ord::get_db_block] $spare_pairs

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_corners tree

# SRAM clock pins against the registers' mean arrival
# The builder puts the SRAMs on the register tree itself, and they arrive
# within the registers' spread, so their clock pins stay where they are.
set block [ord::get_db_block]
foreach corner {slow fast} {
    puts [format "clock arrival %s: register mean %.1f ps" $corner [mean_clock_arrival clk $corner]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            with_output_to_variable arrival { report_arrival -scene $corner -digits 1 "[$inst getName]/clk" }
            regexp {\(clk \^\) r (\S+)} $arrival -> rise
            puts "clock arrival $corner: [$inst getName] $rise ps"
        }
    }
}

set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Scan chains in the order of the tree
source flow/chain/scan_restitch.tcl
estimate_parasitics -placement
repair_design

# Setup first, then hold at both corners with a margin
# The margin covers extraction against these estimates, and flat timing at
# the top, which read a block's hold a few picoseconds worse. The kit's delay
# cells are freed for hold alone, so one cell can stand for a string of buffers.
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
source flow/chain/checks.tcl

# Timing and the tree
estimate_parasitics -placement
report_corners cts
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1
    report_clock_latency -corner $corner -digits 1
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $::env(OUT)/cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    >> $::env(OUT)/cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(OUT)/cts.odb
write_def $::env(OUT)/cts.def
