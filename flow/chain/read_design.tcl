# Kit views and constraints

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# Any warning while the constraints are read stops the run, so that a
# constraint which matches nothing is caught at once
proc read_constraints {sdc} {
    with_output_to_variable sdc_log { read_sdc $sdc }
    puts -nonewline $sdc_log
    if {[regexp -line {^\[(WARNING|ERROR) .*$} $sdc_log line]} {
        error "constraints: $line"
    }
}
