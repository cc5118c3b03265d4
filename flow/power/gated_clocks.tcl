# Gated clock branches
#
# Every clock gate's output is followed through the clock buffers below it to
# the clock pins that it drives. Each pin's activity is written as the power
# run holds it, in transitions per ns, so that a check can hold the gated
# branches to the simulated activity of their gate.

proc write_gated_clocks {file_name} {
    set out [open $file_name w]
    puts $out "# gate NAME NET CLOCK PERIOD_NS DENSITY DUTY ORIGIN INPUT_DENSITY INPUT_ORIGIN"
    puts $out "# pin GATE PIN KIND DENSITY DUTY ORIGIN (density in transitions per ns)"
    set gates 0
    set pins 0
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
        set gate_name [get_full_name $gate]
        set output [get_pins -of_objects $gate -filter "direction == output"]
        set net [get_nets -of_objects $output]
        set clock [lindex [get_property $output clocks] 0]
        if {$clock eq ""} {
            set clock_name none
            set period 0
        } else {
            set clock_name [get_name $clock]
            set period [expr {[get_property $clock period] * 1e-3}]
        }
        lassign [get_property $output activity] density duty origin
        set input [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
        lassign [get_property $input activity] input_density input_duty input_origin
        puts $out "gate $gate_name [get_full_name $net] $clock_name $period [format %.6e [expr {$density * 1e-9}]] $duty $origin\
            [format %.6e [expr {$input_density * 1e-9}]] $input_origin"
        incr gates

        # Buffers and inverters pass the branch on, any other cell ends it
        set nets [list $net]
        while {[llength $nets] > 0} {
            set next {}
            foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
                if {[string is true [get_property $pin is_hierarchical]]} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
                    set kind buffer
                    lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                } else {
                    set kind sink
                }
                lassign [get_property $pin activity] density duty origin
                puts $out "pin $gate_name [get_full_name $pin] $kind [format %.6e [expr {$density * 1e-9}]] $duty $origin"
                incr pins
            }
            set nets $next
        }
    }
    puts $out "# end, $gates gates and $pins pins"
    close $out
    puts "gated clocks written $gates gates $pins pins"
}
