# Top-level global routing and the repair on its routes

source flow/top/corners.tcl
set_thread_count $::env(THREADS)

read_db $::env(OUT)/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# Signals stay on M2 to M7, because M8 and M9 carry the supply alone
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) $::env(TOP_LAYER_ADJUSTMENT)
set reports $::env(OUT)/reports
file mkdir $reports
global_route -verbose -congestion_report_file $reports/congestion.rpt
report_wire_length -global_route -summary
estimate_parasitics -global_routing
report_corners global_route

# Repair on the global routes, which are then mended where cells moved
# Hold is judged on the placement's estimates, as after the clock tree. The
# global routes price the spine's clock trunks 130 to 170 ps late and its two
# main branches 54 ps apart, where the routed tree has them 15 ps apart, and
# hold repair on them put 825 buffers on paths that then missed setup.
global_route -start_incremental
repair_design
repair_timing -setup
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
set_dont_use $hold_cells

# Port buffers
# Sign-off wants a buffer between each switching port and the logic. The
# repairs leave most ports with one, and the rest get theirs here, after the
# last repair. The clock ports lead into their trees, and the supply ports
# are left out.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {clk reg_clk}} {
        continue
    }
    set bare ""
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|HB)} [$master getName]]} {
            set bare [$master getName]
        }
    }
    if {$bare ne ""} {
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_SL \
            -buffer_name port_buffer -net_name port_net
        puts "global route: [$bterm getName] meets $bare and gets a port buffer"
    }
}
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_corners repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(OUT)/global_route.odb
