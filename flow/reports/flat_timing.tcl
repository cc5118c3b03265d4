# Flat timing of bsc and its partitions at one corner and one mode

set summary [open $::env(SUMMARY) w]
proc note {args} {
    puts $::summary [join $args "\t"]
    flush $::summary
}

# Anything that can't be read is noted, and the summary fails the run on it
proc problem {text} {
    note problem $text
    puts "flat timing: $text"
}

set_thread_count $::env(THREADS)
note corner $::env(CORNER)
note mode $::env(MODE)

foreach file [concat $::env(LEFS) $::env(LIBS) [list $::env(TOP_NETLIST) $::env(CHAIN_NETLIST) \
        $::env(TOP_SPEF) $::env(CHAIN_SPEF)]] {
    if {![file readable $file]} {
        problem "missing file $file"
    }
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHAIN_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier bsc

# Partition copies and unlinked cells
# The link gives every copy after the first a module of its own, named
# bsc_chain_<instance>.
set partitions {}
foreach inst [get_cells -hierarchical -filter "is_hierarchical == true" *] {
    set name [get_full_name $inst]
    if {[get_property $inst ref_name] in [list bsc_chain bsc_chain_$name]} {
        lappend partitions $name
    }
}
set partitions [lsort -dictionary $partitions]
note partitions [llength $partitions] [join $partitions " "]
if {[llength $partitions] != $::env(CHAIN_COPIES)} {
    problem "[llength $partitions] partitions linked, not $::env(CHAIN_COPIES)"
}
set leaves [get_cells -hierarchical -filter "is_hierarchical == false" *]
set unlinked {}
foreach inst $leaves {
    set master [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    if {[get_property $inst liberty_cell] in {"" NULL}} {
        lappend unlinked "[get_full_name $inst] ($master)"
    }
}
note instances [llength $leaves]
note unlinked [llength $unlinked] [join [lrange $unlinked 0 9] ", "]
if {[llength $unlinked]} {
    problem "[llength $unlinked] cells have no timing view, first [lindex $unlinked 0]"
}

# Parasitics, one copy of the partition's for each instance
read_spef $::env(TOP_SPEF)
foreach inst $partitions {
    read_spef -path $inst $::env(CHAIN_SPEF)
}

# Unannotated drivers, and those of them that have loads
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set nets [llength [get_nets -hierarchical *]]
set unannotated 0
set loaded 0
set in_list 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set in_list 1
        continue
    }
    if {[regexp {^Found} $line]} {
        set in_list 0
        continue
    }
    if {$in_list && [regexp {^\s+(\S+)$} $line -> name]} {
        incr unannotated
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr loaded
        }
    }
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    problem "no annotation report"
}
note annotation $nets $unannotated $loaded

# Messages while constraints are read. The parasitics' own warnings come out
# at the first timing update, which reading the constraints starts, so they
# are kept apart.
proc check_messages {log} {
    foreach line [split $log \n] {
        if {![regexp {^\[(WARNING|ERROR) [^\]]+\]} $line]} {
            continue
        }
        if {[regexp {\.spef:|have no parasitics} $line]} {
            note spef_message $line
            continue
        }
        note sdc_message $line
        if {[regexp {not found|matched no|no match} $line]} {
            problem "constraints: $line"
        }
    }
}

# Constraints of the mode, with the clock trees built, so that the port
# budgets count from the mean register arrival
set ::clock_tree_built 1
with_output_to_variable sdc_log { read_sdc $::env(SDC) }
puts -nonewline $sdc_log
check_messages $sdc_log

# The top's constraints leave the SRAMs out, as the top has none of its own.
# They get the partition's derate here, because they have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    with_output_to_variable extra_log { read_sdc $::env(EXTRA_SDC) }
    puts -nonewline $extra_log
    check_messages $extra_log
}
set_propagated_clock [all_clocks]

# set_load on the output ports is timed wrongly until the SPEF is read again
read_spef $::env(TOP_SPEF)

proc path_line {kind path} {
    note $kind [format %.2f [get_property $path slack]] [get_full_name [$path startpoint]] \
        [get_full_name [$path endpoint]] [$path path_group]
}

proc worst_path {kind paths} {
    set ranked [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
    if {[llength $ranked]} {
        path_line $kind [lindex $ranked 0 1]
    }
}

# Whole design
foreach {kind side} {setup max hold min} {
    note $kind [worst_slack -$side] [total_negative_slack -$side] [sta::endpoint_violation_count $side]
    worst_path worst_$kind [find_timing_paths -path_delay $side -group_path_count 1]
}

# The reset pins' bounds
set resets [get_ports {rst_n reg_rst_n}]
set paths [find_timing_paths -path_delay max -from $resets -group_path_count 1]
set paths [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths]
if {![llength $paths]} {
    problem "no timed path from the reset pins"
} else {
    path_line reset [lindex $paths 0]
}

# Paths through a partition's ports, five of each kind with one per endpoint
set ports [get_pins [lmap inst $partitions { string cat $inst /* }]]
foreach {kind side} {cross_setup max cross_hold min} {
    set paths [find_timing_paths -path_delay $side -through $ports -group_path_count 5 -endpoint_path_count 1]
    set ranked [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
    foreach entry [lrange $ranked 0 4] {
        path_line $kind [lindex $entry 1]
    }
}

# Hold inside each copy
foreach inst $partitions {
    set cells [get_cells $inst/*]
    set paths [find_timing_paths -path_delay min -from $cells -to $cells -group_path_count 1]
    set ranked [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
    if {[llength $ranked]} {
        path_line inside_hold [lindex $ranked 0 1]
    } else {
        problem "no hold path inside $inst"
    }
}

# Clock latency at every register clock pin, late arrival of the rising edge
# less the edge's time, per clock and group: the top's own registers, the
# partitions' registers pooled and per copy, and the SRAMs and the spare
# flops of both levels apart
proc tally {key latency pin} {
    if {![dict exists $::groups $key]} {
        dict set ::groups $key [list 1 $latency $latency $latency $pin $pin]
        return
    }
    lassign [dict get $::groups $key] count low high sum low_pin high_pin
    if {$latency < $low} {
        set low $latency
        set low_pin $pin
    }
    if {$latency > $high} {
        set high $latency
        set high_pin $pin
    }
    dict set ::groups $key [list [incr count] $low $high [expr {$sum + $latency}] $low_pin $high_pin]
}

set clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clocks $name
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set ::groups [dict create]
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
        set latency [expr {[get_property $pin arrival_max_rise] - $edge}]
        set pin_name [get_full_name $pin]
        set owner [lindex [split $pin_name /] 0]
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
            tally sram $latency $pin_name
        } elseif {[string match spare_g* [lindex [split $pin_name /] end-1]]} {
            tally spare $latency $pin_name
        } elseif {$owner in $partitions} {
            tally partitions $latency $pin_name
            tally $owner $latency $pin_name
        } else {
            tally top $latency $pin_name
        }
    }
    dict for {key values} $::groups {
        lassign $values count low high sum low_pin high_pin
        set kind [expr {$key in {top partitions sram spare} ? "latency" : "copy_latency"}]
        note $kind $name $key $count [format %.2f $low] [format %.2f $high] [format %.2f [expr {$sum / $count}]] \
            $low_pin $high_pin
    }
}
note clocks {*}$clocks

note done 1
close $summary
