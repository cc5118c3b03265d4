# Clock latency, skew and clock-pin slew of one routed level at one corner

set summary [open $::env(SUMMARY) w]
proc note {args} {
    puts $::summary [join $args "\t"]
    flush $::summary
}

set_thread_count $::env(THREADS)
foreach file [concat $::env(LIBS) [list $::env(DB) $::env(SPEF)]] {
    if {![file readable $file]} {
        note problem "missing file $file"
    }
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
# Unannotated drivers, and those of them that have loads. Drivers with no
# load, such as the open outputs of spare gates, have nothing to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loaded 0
set in_list 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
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
    note problem "no annotation report"
    set loaded -1
}
note annotation [llength [get_nets *]] $unannotated $loaded

set ::clock_tree_built 1
with_output_to_variable sdc_log { read_sdc $::env(SDC) }
puts -nonewline $sdc_log
foreach line [split $sdc_log \n] {
    if {[regexp {^\[(WARNING|ERROR) [^\]]+\]} $line] && ![regexp {\.spef:|have no parasitics} $line]} {
        note sdc_message $line
        if {[regexp {not found|matched no|no match} $line]} {
            note problem "constraints: $line"
        }
    }
}
set_propagated_clock [all_clocks]

# Latency of the rising edge at each register's clock pin, late arrival
# less the edge's time. The SRAMs and the partitions are listed apart.
# The partition's timing view models its clk pin as a register clock pin, so
# all_registers returns the partition pins too. They are skipped here and
# noted once, as partitions, below.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master eq "bsc_chain"} {
            continue
        }
        set latency [expr {[get_property $pin arrival_max_rise] - $edge}]
        set slew [get_property $pin slew_max]
        # Spare flops hold no function, so their latency is listed apart
        set kind [expr {$master eq "fakeram_256x64" ? "sram" : "register"}]
        if {[string match spare_g* [get_name [get_cells -of_objects $pin]]]} {
            set kind spare
        }
        note sink $name $kind $latency $slew [get_full_name $pin]
    }
}
foreach pin [get_pins -quiet */clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "bsc_chain"} {
        set latency [get_property $pin arrival_max_rise]
        note sink clk partition $latency [get_property $pin slew_max] [get_full_name $pin]
    }
}
note done 1
close $summary
