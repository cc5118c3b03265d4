# Top-level ECO on the routed database: clock balance, faster hold cells on
# paths that miss setup, and hold that the balanced tree leaves short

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
# The constraints are read after the parasitics, because the port budgets
# count from the register nearest the mean clock arrival on these wires.
proc time_extracted {stage} {
    extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
    write_spef $::env(OUT)/eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(OUT)/eco.spef
    }
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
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
# The partitions can only be made later, so they meet the latest of them or
# the spine, whichever is later. The spine's branches move only when its own
# spread leaves the partitions less than 10 ps of the bound, and then towards
# its upper quartile, or to half the bound below the partitions if that is
# later.
set spine_too [expr {[register_spread clk] > $spread_bound - 10.0}]
set target [register_quantile clk [expr {$spine_too ? 0.75 : 0.5}]]
set partition_target [expr {max($target, [latest_partition clk])}]
if {$spine_too} {
    set target [expr {max($target, $partition_target - $spread_bound / 2)}]
}
puts [format "eco: %d clock buffers of clk below the trunk, spine spread %.1f ps, targets %.1f ps (spine) and %.1f ps (partitions) at the slow corner" \
    [dict size $first_sizes] [register_spread clk] $target $partition_target]
global_route -start_incremental
set touched {}
foreach leaf [balance_branches clk $target $partition_target $first_sizes $spine_too] {
    unset standing([$leaf getName])
    lappend touched [[[$leaf findITerm Y] getNet] getName]
}
puts "eco: [llength $touched] clock buffers resized"
foreach added [delay_partition_pins clk $partition_target] {
    lappend touched [[[$added findITerm A] getNet] getName] [[[$added findITerm Y] getNet] getName]
}

# The port budgets count from the register nearest the mean clock arrival,
# which moves with the tree, so the constraints are read again
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Hold cells on paths that miss setup
# Each failing endpoint takes its hold cells from the flop backwards and
# tries each faster cell in place of one, timed at both corners, until it
# keeps the setup margin. A cell often sits on a net that fans out to other
# endpoints, so hold is judged over the whole design: its worst slack must
# keep the hold margin, or not fall where it was already below. The margins
# allow for the routes and extraction that follow.
set setup_margin 10.0
set hold_margin 5.0
set faster_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx4_ASAP7_75t_L HB2xp67_ASAP7_75t_L
    HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc is_hold_cell {inst} {
    if {![string match hold* [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm Y] getNet]
    expr {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0}
}

set swapped [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 \
        -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [$path_end pin]
    set cells {}
    foreach pin [lreverse [[$path_end path] pins]] {
        set name [get_full_name $pin]
        if {[string match */Y $name]} {
            set inst [$block findInst [string range $name 0 end-2]]
            if {$inst ne "NULL" && [is_hold_cell $inst]} {
                lappend cells $inst
            }
        }
    }
    set before [get_property $endpoint slack_max]
    foreach inst $cells {
        set setup [get_property $endpoint slack_max]
        if {$setup >= $setup_margin} {
            break
        }
        set hold_floor [expr {min([worst_slack -min -corner fast], $hold_margin)}]
        set original [[$inst getMaster] getName]
        set chosen $original
        foreach cell $faster_cells {
            replace_cell [get_cells [$inst getName]] [get_lib_cells */$cell]
            set trial [get_property $endpoint slack_max]
            if {$trial > $setup && [worst_slack -min -corner fast] >= $hold_floor} {
                set chosen $cell
                set setup $trial
            }
        }
        replace_cell [get_cells [$inst getName]] [get_lib_cells */$chosen]
        if {$chosen ne $original} {
            dict set swapped [$inst getName] $original
        }
    }
    set after [get_property $endpoint slack_max]
    puts [format "eco: %s setup %.1f -> %.1f ps with %d hold cells sized" [get_full_name $endpoint] \
        $before $after [llength $cells]]
}

# What the hold cells can't recover is left to sizing the logic on the
# failing paths, with cells kept in place
if {[worst_slack -max -corner slow] < $setup_margin} {
    array unset master_before
    foreach inst [$block getInsts] {
        set master_before([$inst getName]) [[$inst getMaster] getName]
    }
    repair_timing -setup -sequence size -setup_margin $setup_margin
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists master_before($name)] && $master_before($name) ne [[$inst getMaster] getName]} {
            dict set swapped $name $master_before($name)
        }
    }
}
if {[worst_slack -max -corner slow] < 0} {
    error [format "eco: setup misses by %.1f ps after the hold cells and the logic were sized" \
        [expr {-[worst_slack -max -corner slow]}]]
}

# Cells sized for setup lose their standing place and wires
foreach name [dict keys $swapped] {
    unset standing($name)
    lappend touched {*}[pin_nets [$block findInst $name]]
}
puts "eco: [dict size $swapped] hold cells sized for setup"

# Hold that the balanced tree and its new port references leave short,
# mended with delay cells
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 2
set_dont_use $hold_cells
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists standing($name)] && ![dict exists $first_sizes $name] && ![dict exists $swapped $name]} {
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
foreach leaf [balance_branches clk $target $partition_target $first_sizes $spine_too] {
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
