# Setup and hold of one top database in one mode, on its extracted wires

source flow/top/corners.tcl
set_thread_count $::env(THREADS)

read_db $::env(DB)
set ::clock_tree_built 1
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}
# The mode's case settings on the partitions' scan pins draw a warning about
# the partition model, which is expected. Objects that the constraints miss
# stop the run.
with_output_to_variable sdc_log { read_sdc $::env(SDC) }
puts -nonewline $sdc_log
if {[regexp -line {^\[(ERROR [^\]]*|WARNING [^\]]*\].*(not found|matched no|no match).*)$} $sdc_log line]} {
    error "constraints: $line"
}
set_propagated_clock [all_clocks]
report_corners $::env(LABEL)

foreach {check corner} {max slow min slow min fast} {
    set slack [worst_slack -$check -corner $corner]
    if {$slack < 0} {
        error [format "timing: %s %s slack %.1f ps at the %s corner" $::env(LABEL) $check $slack $corner]
    }
}
