# Top-level placement: the spine's cells, timed against the partitions' views

source flow/chain/read_design.tcl
read_lef $::env(CHAIN_LEF)
read_liberty $::env(CHAIN_LIB)
set_thread_count $::env(THREADS)

read_db $::env(OUT)/floorplan.odb
read_constraints $::env(SDC)
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)

# Global placement
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY) \
    -pad_left 1 -pad_right 1
source flow/top/spares.tcl
source flow/top/scan_stitch.tcl
write_db $::env(OUT)/global_place.odb

# Buffering and repair
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
source flow/chain/checks.tcl

write_db $::env(OUT)/place.odb
write_def $::env(OUT)/place.def
write_verilog $::env(OUT)/place.v

# Timing at the slow corner
set reports $::env(OUT)/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/place_paths.txt

# Worst path outside scan
# The flow times the scan ports and the partitions' scan pins at the core
# clock, while they shift at 10 ns in sign-off, so they are reported apart.
set functional_slack ""
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set ends "[get_full_name [$path startpoint]] [get_full_name [$path endpoint]]"
    if {![string match *scan_* $ends]} {
        set functional_slack [sta::time_sta_ui [$path slack]]
        puts "place: worst slack outside scan [format %.1f $functional_slack] ps, $ends"
        break
    }
}

# Crossings into and out of the partitions
set crossings [open $reports/place_crossings.txt w]
puts $crossings [format "%-9s %10s %10s %10s %10s %10s" partition into "out of" "scan in" "scan out" \
    enables]
for {set c 0} {$c < 8} {incr c} {
    set row [list u_chain$c]
    foreach {direction kind} {input data output data input scan output scan input enable} {
        set pins {}
        foreach pin [get_pins -of_objects [get_cells u_chain$c] -filter "direction == $direction"] {
            set name [get_full_name $pin]
            if {[string match *scan_en $name] || [string match *scan_mode $name]} {
                set pin_kind enable
            } elseif {[string match *scan_* $name]} {
                set pin_kind scan
            } else {
                set pin_kind data
            }
            if {$pin_kind eq $kind} {
                lappend pins $pin
            }
        }
        if {$direction eq "input"} {
            set path [find_timing_paths -path_delay max -to $pins]
        } else {
            set path [find_timing_paths -path_delay max -from $pins]
        }
        lappend row [format %.1f [sta::time_sta_ui [$path slack]]]
    }
    puts $crossings [format "%-9s %10s %10s %10s %10s %10s" {*}$row]
}
close $crossings
set into [get_pins -of_objects [get_cells u_chain*] -filter "direction == input"]
set out_of [get_pins -of_objects [get_cells u_chain*] -filter "direction == output"]
report_checks -path_delay max -to $into -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} > $reports/place_into_partitions.txt
report_checks -path_delay max -from $out_of -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} > $reports/place_out_of_partitions.txt

# Every endpoint constrained. The check comes last, so that a failing run
# still leaves its layout and reports to look at.
with_output_to_variable setup_log {
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
        -unconstrained_endpoints -loops -generated_clocks
}
if {[string trim $setup_log] ne ""} {
    puts $setup_log
    error "place: check_setup found unconstrained or unclocked paths"
}
