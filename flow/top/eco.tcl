# Top-level ECO that takes hold buffers off routed paths still missing setup

source flow/top/corners.tcl
set_thread_count $::env(THREADS)

read_db $::env(OUT)/route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_DIR)/setRC.tcl

# Extracted timing
# The kit has one extraction model, so both corners get the same SPEF. Each
# corner still reads it for itself, because a single read_spef for all
# corners left the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
proc time_extracted {stage} {
    extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
    write_spef $::env(OUT)/eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(OUT)/eco.spef
    }
    report_corners $stage
}
time_extracted eco_before

# Hold buffers to remove
# Each failing endpoint gives up buffers from the flop backwards until the
# slow corner gains its miss plus the setup margin, as long as its hold slack
# at the worse corner keeps the hold margin. A buffer's slow-corner delay is
# counted against hold too, which overstates the loss at the fast corner by
# about half. The margins allow for sign-off's own extraction.
set setup_margin 20.0
set hold_margin 20.0
set block [ord::get_db_block]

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
global_route -start_incremental

set touched {}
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

# Legalize with every standing cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the nets that lost a driver or a load
set rerouted 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental

lassign [split $::env(TOP_SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::env(OUT)/reports/eco_drc.rpt -verbose 1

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
