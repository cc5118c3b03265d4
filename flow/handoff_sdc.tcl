# Reference pins of one level and mode, or its stand-alone SDC read back, at the slow and fast corners

set summary [open $::env(SUMMARY) w]
proc note {args} {
    puts $::summary [join $args "\t"]
    flush $::summary
}

proc problem {text} {
    note problem $text
    puts "hand-off constraints: $text"
}

set role $::env(ROLE)
set files [list $::env(SDC) $::env(SPEF)]
if {$role eq "resolve"} {
    lappend files $::env(DB)
} else {
    lappend files $::env(NETLIST)
}
if {[info exists ::env(CHAIN_LEF)]} {
    lappend files $::env(CHAIN_LEF) $::env(CHAIN_LIB) $::env(CHAIN_LIB_FAST)
}
foreach file $files {
    if {![file readable $file]} {
        problem "missing file $file"
        close $summary
        exit 1
    }
}

# Kit views, and the partition's at the top
if {[info exists ::env(CHAIN_LEF)]} {
    source flow/top/corners.tcl
} else {
    source flow/chain/corners.tcl
}
set_thread_count $::env(THREADS)

if {$role eq "resolve"} {
    read_db $::env(DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}
read_spef $::env(SPEF)

# Record the answers of at_mean_arrival
# The constraints source the sign-off command's SDC file themselves, and each
# source defines its procedures afresh, so at_mean_arrival is wrapped again
# after every source.
# The wrapper only notes the answer and hands it on unchanged.
namespace eval handoff {
    variable resolved {}
    variable wrapper {
        set words [::handoff::at_mean_arrival $clock]
        ::handoff::record $clock $words
        return $words
    }
}

proc handoff::record {clock words} {
    variable resolved
    set named {}
    foreach {key value} $words {
        if {$key eq "-reference_pin"} {
            set value [get_full_name $value]
        }
        lappend named $key $value
    }
    if {[dict exists $resolved $clock] && [dict get $resolved $clock] ne $named} {
        problem "at_mean_arrival $clock answered both [dict get $resolved $clock] and $named"
    }
    dict set resolved $clock $named
}

proc handoff::wrap {args} {
    variable wrapper
    if {[info procs ::at_mean_arrival] eq "" || [info body ::at_mean_arrival] eq $wrapper} {
        return
    }
    rename ::at_mean_arrival ::handoff::at_mean_arrival
    proc ::at_mean_arrival {clock} $wrapper
}

# Warnings of the timer, those about the parasitics kept apart
# at_mean_arrival times the design while the project's constraints are read, so a
# warning of the first timing update comes out inside read_sdc there, and
# only at the second SPEF read with a stand-alone file.
proc handoff::messages {kind log} {
    foreach line [split $log \n] {
        if {![regexp {^\[(WARNING|ERROR) [^\]]+\]} $line]} {
            continue
        }
        if {[regexp {\.spef:|have no parasitics} $line]} {
            note spef_message $line
        } else {
            note $kind $line
        }
    }
}

# Constraints on the built trees, at_mean_arrival wrapped wherever it is defined
if {$role eq "resolve"} {
    set ::clock_tree_built 1
    trace add execution source leave handoff::wrap
}
with_output_to_variable sdc_log { read_sdc $::env(SDC) }
puts -nonewline $sdc_log
handoff::messages sdc_message $sdc_log
if {$role eq "resolve"} {
    trace remove execution source leave handoff::wrap
    dict for {clock words} $handoff::resolved {
        note resolved $clock {*}$words
    }
}

# set_load on the output ports is timed wrongly until the SPEF is read again
with_output_to_variable timing_log {
    if {$role eq "resolve"} {
        set_propagated_clock [all_clocks]
    }
    read_spef $::env(SPEF)
    worst_slack -max
}
puts -nonewline $timing_log
handoff::messages timing_message $timing_log

# Clocks and worst slacks, also of the port paths, which the reference pins move
foreach clock [all_clocks] {
    note clock [get_name $clock] [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]
}

proc worst_of {paths} {
    set values [lmap path $paths { get_property $path slack }]
    if {![llength $values]} {
        return none
    }
    format %.4f [tcl::mathfunc::min {*}$values]
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach corner {slow fast} {
    foreach {kind side} {setup max hold min} {
        note slack $kind $corner all [format %.4f [worst_slack -$side -corner $corner]]
        note slack $kind $corner inputs \
            [worst_of [find_timing_paths -from $inputs -path_delay $side -corner $corner -group_path_count 1]]
        note slack $kind $corner outputs \
            [worst_of [find_timing_paths -to $outputs -path_delay $side -corner $corner -group_path_count 1]]
    }
}
note done
close $summary
