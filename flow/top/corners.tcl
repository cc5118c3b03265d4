# Kit and partition views at the slow and fast corners

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_lef $::env(CHAIN_LEF)

# Setup is repaired at the slow corner and hold at the fast one in the same
# session, so each corner reads its own kit and partition views
define_corners slow fast
foreach lib [concat $::env(LIBS) [list $::env(CHAIN_LIB)]] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBS_FAST) [list $::env(CHAIN_LIB_FAST)]] {
    read_liberty -corner fast $lib
}

# Any warning while the constraints are read stops the run
proc read_constraints {sdc} {
    with_output_to_variable sdc_log { read_sdc $sdc }
    puts -nonewline $sdc_log
    if {[regexp -line {^\[(WARNING|ERROR) .*$} $sdc_log line]} {
        error "constraints: $line"
    }
}

# Setup and hold at both corners
# The worst setup slack is also given by path group, because the bounds of
# set_max_delay (the resets and the crossings) form a group of their own.
proc report_corners {stage} {
    foreach corner {slow fast} {
        set setup [worst_slack -max -corner $corner]
        set setup_total [total_negative_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        set hold_total [total_negative_slack -min -corner $corner]
        puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
            $stage $corner $setup $setup_total $hold $hold_total]
        set groups {}
        foreach group {clk reg_clk asynchronous {path delay}} {
            set paths [find_timing_paths -path_delay max -corner $corner -path_group [list $group]]
            if {[llength $paths]} {
                lappend groups [format "%s %.1f" $group [sta::time_sta_ui [[lindex $paths 0] slack]]]
            }
        }
        puts "$stage $corner: setup WNS by group (ps): [join $groups {, }]"
    }
}
