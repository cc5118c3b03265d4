# Top-level ECO on the routed database: clock balance, hold buffers off paths
# that miss setup, and hold that the balanced tree leaves short

source flow/top/corners.tcl
set_thread_count $::env(THREADS)

read_db $::env(OUT)/route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
lassign [split $::env(TOP_SIGNAL_LAYERS) -] bottom_layer top_layer

# Extracted timing
# The kit has one extraction model, so both corners get the same SPEF. Each
# corner still reads it for itself, because a single read_spef for all
# corners left the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
proc time_extracted {stage} {
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
    write_spef $::env(OUT)/eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(OUT)/eco.spef
    }
    report_corners $stage
}
time_extracted eco_before

# Legal places for new and resized cells, with every other cell locked
proc legalize {} {
    global block standing
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [info exists standing([$inst getName])]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Nets whose pins changed or moved lose their wires and are routed anew
proc route_again {nets} {
    global block bottom_layer top_layer
    set count 0
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $::env(OUT)/reports/eco_drc.rpt -verbose 1
    return $count
}

proc pin_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# Clock balance, round one, on the wires of the routed tree
source flow/top/clock_balance.tcl
array set standing {}
foreach inst [$block getInsts] {
    set standing([$inst getName]) 1
}
set first_sizes [dict create]
foreach branch [clock_branches clk] {
    set buffer [lindex $branch 0]
    dict set first_sizes [$buffer getName] [[$buffer getMaster] getName]
}
set target [register_median clk]
puts [format "eco: %d clock buffers of clk below the trunk, spine register median %.1f ps at the slow corner" \
    [dict size $first_sizes] $target]
global_route -start_incremental
set touched {}
foreach leaf [balance_branches clk $target $first_sizes] {
    unset standing([$leaf getName])
    lappend touched [[[$leaf findITerm Y] getNet] getName]
}
puts "eco: [llength $touched] clock buffers resized"

# The port budgets count from the register nearest the mean clock arrival,
# which moves with the tree, so the constraints are read again
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Hold buffers to remove
# Each failing endpoint gives up buffers from the flop backwards until the
# slow corner gains its miss plus the setup margin, as long as its hold slack
# at the worse corner keeps the hold margin. A buffer's slow-corner delay is
# counted against hold too, which overstates the loss at the fast corner by
# about half. The margins allow for sign-off's own extraction.
set setup_margin 20.0
set hold_margin 20.0

proc worst_arrival {pin} {
    expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

proc is_hold_buffer {inst} {
    if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    expr {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0}
}

set removed {}
set misses [find_timing_paths -path_delay max -corner slow -slack_max 0 \
    -group_path_count 1000 -endpoint_path_count 1]
foreach path_end $misses {
    set endpoint [get_full_name [$path_end pin]]
    set miss [expr {-[sta::time_sta_ui [$path_end slack]]}]
    set hold_room [expr {[get_property [$path_end pin] slack_min] - $hold_margin}]
    set gain 0.0
    set taken {}
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        if {![string match */Y $name]} {
            continue
        }
        set name [string range $name 0 end-2]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![is_hold_buffer $inst]} {
            continue
        }
        if {$name in $removed || $name in $taken} {
            continue
        }
        set delay [expr {[worst_arrival $pin] - [worst_arrival [get_pins $name/A]]}]
        if {$gain + $delay > $hold_room} {
            break
        }
        lappend taken $name
        set gain [expr {$gain + $delay}]
        if {$gain >= $miss + $setup_margin} {
            break
        }
    }
    puts [format "eco: %s misses by %.1f ps, hold room %.1f ps, %d buffers for %.1f ps: %s" \
        $endpoint $miss $hold_room [llength $taken] $gain [join $taken]]
    if {$gain < $miss} {
        error "eco: the hold buffers before $endpoint can't recover its setup miss"
    }
    lappend removed {*}$taken
}

# Edit under incremental global routing
# remove_buffers with no instance strips every buffer in the design, the
# clock trees too, so it is only called with a checked list.
foreach name $removed {
    set inst [$block findInst $name]
    foreach term {A Y} {
        lappend touched [[[$inst findITerm $term] getNet] getName]
    }
}
set cells_before [llength [$block getInsts]]
if {[llength $removed]} {
    remove_buffers {*}[get_cells $removed]
}
set cells_after [llength [$block getInsts]]
if {$cells_before - $cells_after != [llength $removed]} {
    error "eco: removed [expr {$cells_before - $cells_after}] cells, expected [llength $removed]"
}
puts "eco: removed [llength $removed] hold buffers"

# Hold that the balanced tree and its new port references leave short,
# mended with delay cells
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 2
set_dont_use $hold_cells
set added 0
foreach inst [$block getInsts] {
    if {![info exists standing([$inst getName])] && ![dict exists $first_sizes [$inst getName]]} {
        lappend touched {*}[pin_nets $inst]
        incr added
    }
}
puts "eco: added $added hold cells"

legalize
puts "eco: [route_again $touched] nets rerouted"

# Clock balance, round two, on the extracted wires of round one
time_extracted eco_balance
array unset standing
foreach inst [$block getInsts] {
    set standing([$inst getName]) 1
}
global_route -start_incremental
set touched {}
foreach leaf [balance_branches clk $target $first_sizes] {
    unset standing([$leaf getName])
    lappend touched [[[$leaf findITerm Y] getNet] getName]
}
legalize
puts "eco: [route_again $touched] nets rerouted after round two"

set antennas [check_antennas -report_file $::env(OUT)/reports/eco_antenna.rpt]
puts "eco: $antennas antenna violations"

write_db $::env(OUT)/eco.odb
write_def $::env(OUT)/eco.def
write_verilog $::env(OUT)/eco.v

# Timing after the ECO
# Setup at the slow corner and hold at both must be met everywhere.
time_extracted eco_after
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $::env(OUT)/reports/eco_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    >> $::env(OUT)/reports/eco_paths.txt
foreach {check corner} {max slow min slow min fast} {
    set slack [worst_slack -$check -corner $corner]
    if {$slack < 0} {
        error [format "eco: %s slack %.1f ps at the %s corner" $check $slack $corner]
    }
}
