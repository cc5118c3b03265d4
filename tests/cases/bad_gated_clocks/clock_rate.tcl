# Bad input for the gated clock check: after the run's own activity is read,
# every pin below a clock gate gets its clock's full activity, as a timer that
# ignored the gates would give it. The routed power run goes on unchanged.

rename read_saif read_saif_of_run

proc read_saif {args} {
    read_saif_of_run {*}$args
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
        set output [get_pins -of_objects $gate -filter "direction == output"]
        set clock [lindex [get_property $output clocks] 0]
        set nets [list [get_nets -of_objects $output]]
        set pins [list $output]
        while {[llength $nets] > 0} {
            set next {}
            foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
                if {[string is true [get_property $pin is_hierarchical]]} {
                    continue
                }
                lappend pins $pin
                set cell [get_cells -of_objects $pin]
                if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
                    set buffer_output [get_pins -of_objects $cell -filter "direction == output"]
                    lappend pins $buffer_output
                    lappend next [get_nets -of_objects $buffer_output]
                }
            }
            set nets $next
        }
        set_power_activity -pins $pins -activity 2 -duty 0.5 -clock [get_name $clock]
    }
}

source flow/power/routed.tcl
