# Kit views at the slow and fast corners, for the stages from the clock tree on
#
# Hold is repaired at the fast corner and setup at the slow one in the same
# session, so each library set is read for its own corner.

foreach lef $::env(LEFS) {
    read_lef $lef
}
define_corners slow fast
foreach lib $::env(LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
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
proc report_corners {stage} {
    foreach corner {slow fast} {
        set setup [worst_slack -max -corner $corner]
        set setup_total [total_negative_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        set hold_total [total_negative_slack -min -corner $corner]
        puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
            $stage $corner $setup $setup_total $hold $hold_total]
    }
}
